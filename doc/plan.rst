Yankton-CHE design plan
=======================

Yankton-CHE is the pilot channel estimator and maximal-ratio combiner of a four-antenna DVB-T demodulator. Each
antenna branch receives the FFT output of one OFDM symbol as a burst of one carrier per cycle, estimates the channel from
the scattered pilots, and attaches a channel estimate and a reliability weight to every carrier. The top combines the
four branches carrier by carrier and hands the result to the demapper. The block runs on one clock of 100 MHz in IHP
SG13G2. Each branch is one instance of the hardened partition ``che_branch``, and the top level ``che_top`` holds the
shared pilot-sign generator, the combiner, the register port and the long buses between them.

The RTL was frozen at commit ``0bc2f16``. From then on an RTL change needs a reason from a report, a review or a
failing test. The branch enable (release 1.1) and the symbol count (release 1.3) were made as ECOs on the routed top and
merged into the RTL at the next respin, releases 1.2 and 1.4. Release 1.4 also changes the partition's RTL to lower its
power under load, with every port unchanged (section Power recovery).

What is seen at the ports and registers, and the outcome wherever requests meet, is in the interface specification
(``doc/interface.rst``). This document gives the function, the arithmetic, the latency and the physical plan. The
review findings and the cases that each one added are in ``doc/design_review.rst``.

Levels, clock and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``che_top``
     - one instance on the chip
   * - partition
     - ``che_branch``
     - instances ``u_branch0`` (west) to ``u_branch3`` (east)
   * - clock
     - ``clk``
     - 10 ns in mode ``func``, 40 ns in mode ``shift``
   * - reset
     - ``rst_n``
     - active low, asserted asynchronously, released through a two-stage synchronizer in the top
   * - modes
     - ``func``, ``shift``
     - ``func``: ``scan_en`` = 0 and ``test_mode`` = 0; ``shift``: both 1

There is one clock domain. The partition receives ``clk`` through its clock gate in the top, and the synchronized reset,
so its own reset input is timed as a recovery and removal path. In ``test_mode`` the top passes ``rst_n`` around the
synchronizer, so that shifting never resets a flip-flop.

Symbols, bursts and carriers
----------------------------

A symbol starts in the cycle in which ``fft_symbol_start`` is sampled high. The mode (``fft_mode``, 1 for 8K) is sampled
in the same cycle and holds for the symbol. The carrier count ``K`` is 1,705 in 2K mode and 6,817 in 8K mode.

For each branch separately, a burst starts with the symbol start if that branch's valid is high in the same cycle. The
burst then takes one carrier per cycle while the valid stays high. Carrier ``k`` of the burst is the one that arrives
``k`` cycles after the symbol start. The burst is complete when it has taken ``K`` carriers. It ends early when the valid
is low, or a new symbol start arrives, before the count is reached. A new symbol start always begins a new symbol, and
its cycle is carrier 0 of the new burst.

A valid carrier that does not belong to a burst (before the first symbol start, after a complete burst, after an early
end, or on a branch whose valid was low at the symbol start) is dropped. It produces no output and sets that branch's
``OUTSIDE`` status flag. A symbol start with the branch's valid low gives that branch no burst for the symbol.

Every carrier of a burst produces exactly one output of its branch, early ends included.

Carrier positions and pilots
----------------------------

A carrier ``k`` has the position ``q = floor(k / 3)`` and the phase ``p = k mod 3``. The 2K mode has 569 positions and
the 8K mode 2,273. Each symbol has a pilot phase ``l`` (0 to 3), and carrier ``k`` is a scattered pilot when ``p = 0``
and ``q mod 4 = l``. The age of position ``q`` in a symbol of phase ``l`` is ``a = (l - q) mod 4``: the number of symbols
since its last pilot, 0 in a symbol in which it holds one.

The top counts symbol starts modulo 4. Each symbol start takes the counter's value as its phase, and the counter then
steps by one. The counter is 0 after reset. A load of the pilot phase (register ``COMMAND``) gives the next symbol start
the phase in register ``PILOT_PHASE`` and the counter continues from it.

Pilot sign
~~~~~~~~~~

The pilot of carrier ``k`` is transmitted with the sign ``s_k = 1 - 2 w_k`` and a boost of 4/3. The sequence ``w_k``
is the one of "Digital Video Broadcasting (DVB); Framing structure, channel coding and modulation for digital
terrestrial television" (clause 4.5.2, generator x^11 + x^2 + 1, all ones at carrier 0), written here as a recurrence:

- ``w_k = 1`` for ``k`` = 0 to 10
- ``w_k = w_(k-11) XOR w_(k-9)`` for ``k`` >= 11

The top generates ``w_k`` once for all branches. Carrier ``k`` of every branch arrives ``k`` cycles after the shared
symbol start, so the top indexes the sequence by the cycle count since the symbol start and sends ``w_k`` along with
each carrier as ``in_pilot_sign``. The first values are 1 for ``k`` = 0 to 10, 0 for ``k`` = 11 to 19, and 1 for
``k`` = 20 and 21.

Number formats
--------------

All signed values are two's complement. ``floor`` is rounding toward minus infinity, which is an arithmetic right shift
for a division by a power of two. ``satN(x)`` clamps ``x`` to the signed N-bit range, ``-2^(N-1)`` to ``2^(N-1) - 1``.
``usatN(x)`` clamps to 0 to ``2^N - 1``.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - received carrier ``Y`` (I, Q)
     - 12 + 12
     - signed
   * - pilot observation ``x`` (I, Q)
     - 9 + 9
     - signed
   * - time-filtered value ``T`` (I, Q)
     - 10 + 10
     - signed
   * - channel estimate ``H`` (I, Q)
     - 10 + 10
     - signed
   * - noise estimate ``N``
     - 10
     - unsigned
   * - weight shift ``s``
     - 4
     - unsigned, 15 means zero weight

Branch processing
-----------------

Each branch works through four steps on its own stream. The arithmetic below applies to I and Q separately unless it
says otherwise.

Pilot extraction
~~~~~~~~~~~~~~~~

At a pilot carrier the observation removes the sign and the boost and scales the result to 9 bits::

    x0 = sat9(floor((3 * s_k * Y + 8) / 16))

Restart and the symbol count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch keeps a symbol count ``m`` that starts at 0 on a restart and steps by one, to at most 15, at every later
symbol start. A symbol start restarts the branch (``m = 0``) when any of these holds:

- it is the first symbol start after reset
- the top sends ``in_restart`` with it (a restart command or a pilot-phase load)
- its mode differs from the mode of the previous symbol start
- the previous symbol gave this branch no complete burst (an early end, or no burst at all)

Nothing stored before a restart is used after it, so the pilot buffer is never cleared.

Pilot buffer
~~~~~~~~~~~~

The buffer holds one 64-bit word for each position, in three single-port 1024x64 banks. Position ``q`` lives in bank
``q mod 3`` at address ``floor(q / 3)``, so at most 758 words of a bank are used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - ``x1``, the newest stored observation (I 17:9, Q 8:0)
   * - 35:18
     - ``x2``, the one before
   * - 53:36
     - ``x3``, the oldest
   * - 63:54
     - ``N``, the noise estimate

The symbol count tells how many fields of a word are valid. With ``a' = a`` for ``a > 0`` and ``a' = 4`` for
``a = 0``, the latest stored pilot of position ``q`` is from symbol ``m - a'``, and

- the number of valid observations is ``n = 0`` when ``m < a'``, else ``n = min(3, floor((m - a') / 4) + 1)``
- the stored noise is valid when ``m - a' >= 4``

Fields beyond ``n``, and an invalid noise field, are forced to zero before any multiplier or the smoothing, so power-up
contents never reach an output. A symbol with ``m = 0`` marks nothing valid and issues no reads.

Each position is read once in every symbol with ``m >= 1``, before its carrier ``3q`` is filtered. A position that holds
a pilot in this symbol is then written twice with a bit mask: its history (bits 53:0, the new word ``{x2, x1, x0}``)
a few cycles after carrier ``3q``, with its invalid fields already forced to zero, and its noise (bits 63:54) when the
noise update ends. The history is written in every
symbol, ``m = 0`` included. The noise is written only when a noise update takes place (below).

The bank ports serve one access a cycle. In a steady stream the banks take turns: a bank is read once every nine cycles,
the history write of carrier ``3q`` falls three cycles after the read of its bank and the noise write eight cycles
after, which never meets a read of the same bank. At a symbol boundary the next symbol's reads can meet the last writes
of the previous symbol on one bank, so each bank has a two-entry write queue and a read wins the port.

A read of a position never meets a pending write to the same address. A position is read again only in a later symbol.
A complete burst is at least 1,705 carriers long, far more than the write delay, and a burst that ends early makes the
next symbol a restart, which issues no reads. An assertion in the pilot buffer checks that no read address matches a
queued or issuing write on the same bank.

Time filter
~~~~~~~~~~~

At every carrier ``3q`` the time filter forms ``T_q``, the value of position ``q`` in the current symbol, from up to
four observations::

    T = sat10(floor((c0 * x0 + c1 * x1 + c2 * x2 + c3 * x3 + 32) / 64))

``x0`` is this symbol's observation when ``a = 0``, and 0 otherwise. ``x1`` to ``x3`` are the stored fields, with the
invalid ones forced to zero. The coefficients are chosen by the filter type (``in_time_filter``, latched at the symbol
start), the age ``a`` and the count ``n`` of valid stored observations.

Linear filter (``in_time_filter`` = 0). It takes this symbol's pilot where there is one, and otherwise extrapolates
along the line through the two newest stored observations.

.. list-table::
   :header-rows: 1

   * - ``a``
     - ``n`` = 0
     - ``n`` = 1
     - ``n`` = 2 or 3
   * - 0
     - 64, 0, 0, 0
     - 64, 0, 0, 0
     - 64, 0, 0, 0
   * - 1
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 80, -16, 0
   * - 2
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 96, -32, 0
   * - 3
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 112, -48, 0

Four-tap Wiener filter (``in_time_filter`` = 1). The sets are fixed and smooth over the stored observations. Each set
sums to 64, so a constant channel passes unchanged.

.. list-table::
   :header-rows: 1

   * - ``a``
     - ``n`` = 0
     - ``n`` = 1
     - ``n`` = 2
     - ``n`` = 3
   * - 0
     - 64, 0, 0, 0
     - 44, 20, 0, 0
     - 40, 18, 6, 0
     - 38, 16, 8, 2
   * - 1
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 72, -8, 0
     - 0, 70, -4, -2
   * - 2
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 80, -16, 0
     - 0, 78, -10, -4
   * - 3
     - 0, 0, 0, 0
     - 0, 64, 0, 0
     - 0, 88, -24, 0
     - 0, 86, -16, -6

The four numbers in each cell are ``c0, c1, c2, c3``.

Frequency interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The estimate of carrier ``k = 3q + p`` is a polyphase FIR over ``F`` neighbouring positions, ``F = FREQ_TAPS`` (3 to 5,
set to 5 after the first synthesis). The window always ends at position ``q + 2``, so the estimate waits for the same carrier whatever the tap
count::

    H = sat10(floor((sum over t = 0 .. F-1 of f(e, p, t) * T_j(t) + 32) / 64))
    j(t) = clamp(q + t - (F - 3), 0, Qlast)

``e`` is the echo-delay setting latched at the symbol start, and ``Qlast = floor((L - 1) / 3)`` for a burst of ``L``
carriers (``L = K`` when it is complete). Clamping the position to the band takes the edge value for positions outside
it, at both band edges and at an early end. This gives the edge sets: the coefficients of the taps that fall outside add
to the tap of the edge position.

The sets come from a raised-cosine windowed sinc whose bandwidth follows the echo delay (0.55, 0.70, 0.85 and 1.0 of the
pilot grid's Nyquist band for settings 0 to 3), rounded so that each phase sums to 64. ``scripts/interp_coefficients.py``
computes them. Each row gives ``f(e, p, 0)`` to ``f(e, p, F-1)``.

.. list-table:: ``FREQ_TAPS`` = 4 (taps at ``q-1`` to ``q+2``)
   :header-rows: 1

   * - ``e``
     - ``p`` = 0
     - ``p`` = 1
     - ``p`` = 2
   * - 0
     - 14, 36, 14, 0
     - 5, 34, 24, 1
     - 1, 24, 34, 5
   * - 1
     - 11, 43, 11, -1
     - 1, 40, 25, -2
     - -2, 25, 40, 1
   * - 2
     - 6, 53, 6, -1
     - -3, 45, 25, -3
     - -3, 25, 45, -3
   * - 3
     - 0, 64, 0, 0
     - -6, 51, 22, -3
     - -3, 22, 51, -6

.. list-table:: ``FREQ_TAPS`` = 3 (taps at ``q`` to ``q+2``)
   :header-rows: 1

   * - ``e``
     - ``p`` = 0
     - ``p`` = 1
     - ``p`` = 2
   * - 0
     - 50, 14, 0
     - 38, 26, 0
     - 24, 37, 3
   * - 1
     - 54, 10, 0
     - 40, 24, 0
     - 24, 39, 1
   * - 2
     - 59, 5, 0
     - 43, 22, -1
     - 22, 44, -2
   * - 3
     - 64, 0, 0
     - 46, 19, -1
     - 19, 48, -3

.. list-table:: ``FREQ_TAPS`` = 5 (taps at ``q-2`` to ``q+2``)
   :header-rows: 1

   * - ``e``
     - ``p`` = 0
     - ``p`` = 1
     - ``p`` = 2
   * - 0
     - -1, 15, 36, 15, -1
     - -1, 7, 32, 25, 1
     - 0, 1, 24, 32, 7
   * - 1
     - -2, 12, 44, 12, -2
     - -1, 2, 39, 26, -2
     - 0, -2, 26, 38, 2
   * - 2
     - -2, 7, 54, 7, -2
     - 0, -4, 47, 26, -5
     - 0, -5, 26, 47, -4
   * - 3
     - 0, 0, 64, 0, 0
     - 1, -8, 51, 24, -4
     - 0, -4, 24, 52, -8

Noise tracker
~~~~~~~~~~~~~

The noise of a position is measured at its pilots, as the residual of the new observation against a prediction from the
stored ones. The prediction is the newest stored observation ``x1``, which never contains the pilot being measured, so
the residual holds the noise of two independent observations and the channel's change over four symbols. A noise update
takes place at every pilot carrier with ``m >= 4``, which is when ``x1`` is valid::

    r = x0 - x1                                   (I and Q, 10 bits)
    P = usat10(floor((r_I^2 + r_Q^2) / 32))

When the stored noise is not valid (``m`` = 4 to 7), the update stores ``N' = P``. Otherwise it smooths with the shift
``sh`` (``in_noise_shift``, 0 to 7, latched at the symbol start) and a dither ``d`` that keeps the truncation unbiased::

    N' = N + floor((P - N + d) / 2^sh)

``d`` is the low ``sh`` bits of the branch's dither register (0 when ``sh`` = 0). The dither register has 15 bits, is
all ones after reset, and is not touched by a restart. After every noise update, in carrier order, also one that stores ``N' = P``, it steps once:
``dither <= {dither[13:0], dither[14] ^ dither[13]}``. ``d`` is taken before the step. ``N'`` always lies in 0 to 1023.

Weight
~~~~~~

The weight of carriers ``3q`` to ``3q + 2`` comes from the noise of position ``q`` as a right shift ``s``:

- ``s = 15`` (zero weight) in the first three symbols after a restart (``m <= 2``), in which some positions have no
  observation yet
- otherwise, when position ``q`` has a noise update in this symbol (``a = 0`` and ``m >= 4``), ``s = g(N')`` with the new
  value ``N'``
- otherwise, when the stored noise is valid, ``s = g(N)``
- otherwise ``s = 6``, the default

``g(N)`` is 0 for ``N`` <= 1 and ``floor(log2(N))`` above, so 0 to 9.

The new noise is still on its way to the bank when the weight of its position's carriers is formed, so the weight stage
takes it from the noise tracker. This is the bypass register of "A High-Speed Integrated Circuit Scratchpad Memory"
(System Organization), and it acts at every pilot of every symbol.

Branch output
~~~~~~~~~~~~~

Each carrier of a burst leaves the branch as one 48-bit word with ``out_valid``. In a cycle in which ``out_valid`` is
low, ``out_data`` is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:36
     - received I, as it arrived
   * - 35:24
     - received Q
   * - 23:14
     - estimate ``H`` I
   * - 13:4
     - estimate ``H`` Q
   * - 3:0
     - weight shift ``s``

Combiner
--------

For every branch ``b`` whose output is valid in a cycle, and whose shift ``s_b`` is not 15, the branch product stage
above its partition forms::

    A_b = floor((H_I * Y_I + H_Q * Y_Q) / 2^s_b)
    B_b = floor((H_I * Y_Q - H_Q * Y_I) / 2^s_b)
    E_b = floor((H_I^2 + H_Q^2) / 2^s_b)

A branch whose output is not valid, or whose shift is 15, adds nothing. The four-way sum at the east end forms the
combined carrier.

.. list-table::
   :header-rows: 1

   * - bits of ``cmb_data``
     - field
     - value
   * - 55:38
     - numerator I
     - ``sat18(floor(sum A_b / 128))``
   * - 37:20
     - numerator Q
     - ``sat18(floor(sum B_b / 128))``
   * - 19:6
     - denominator
     - ``usat14(floor(sum E_b / 128))``
   * - 5:0
     - reliability
     - ``usat6(sum of (15 - s_b))`` over the contributing branches

At these widths only the denominator can saturate: the numerator sums fit 25 bits and the reliability sum is at most
60. ``cmb_valid`` is high when any branch's output is valid. With no contributing branch the combined carrier is all zeros
with ``cmb_valid`` high. A cycle in which some but not all branch outputs are valid sets the status flag ``DISAGREE``.

Latency
-------

Latency is a fixed number of cycles from valid in to valid out, the same for every branch, mode and tap count. A
carrier sampled at the west port at rising edge ``t`` is presented on ``cmb_data`` from edge ``t + 24`` and sampled by
the demapper at edge ``t + 25``: the latency is 25 cycles against the limit of 27.

Branch ``b`` passes ``b`` bus stations on its way east to its partition and ``3 - b`` on its way from its product stage
to the sum, three in all, so every branch has the same count.

.. list-table::
   :header-rows: 1

   * - section
     - registers
   * - west port register (always clocked)
     - 1
   * - bus stations, in and out together
     - 3
   * - partition, input register to output register inclusive
     - 17
   * - branch product stage (above each partition)
     - 2
   * - four-way sum (east end)
     - 1
   * - east port register
     - 1
   * - total
     - 25

Inside the partition, counted from carrier ``3q`` in the input register (cycle 0), the bank's port registers hold the
read of position ``q`` in cycle 1, and the read data is registered beside the bank at the end of cycle 2. Extraction
takes cycles 1 and 2. The bank multiplexer and the forcing of invalid fields take cycle 3, where the time filter also
chooses its coefficients. Its partial products take cycle 4 and its sum cycle 5, so ``T_(q+2)`` is formed at the end of
cycle 11. The interpolator clamps its taps in cycle 12, forms partial products in cycle 13, sums them in cycle 14 and
saturates in cycle 15. The noise update takes cycles 4 to 7 (residual, power, difference with dither, smoothing) and the
weight cycle 8, after which it waits for the estimate. The output register is cycle 16. Every partition port is
registered at the pin, so the read is formed from the input register and not from the pins. Two cycles of the latency
limit are spare.

Clocking, wake and reset
------------------------

The clock pin is in the middle of the north edge. Five clock gates sit next to the root: one for each partition and one
for the top's stations, product stages, sum and east port. The west port registers, the wake logic, the register port and
the reset synchronizer stay ungated. From release 1.4 the partition also has gates of its own below its idle gate, for
register groups that load only when their value is used (section Power recovery). Every clock gate passes the clock
while ``scan_en`` is high.

The wake enable is high in each cycle in which a west port register holds a valid or a symbol start, in the 32 cycles
after the last such cycle, and while the synchronized reset is asserted, so that every register behind a gate also sees
clock edges under reset. The enable is formed from the port registers in the same cycle, so the first gated register
after the port gets its edge. 32 cycles cover the 24 registers behind the port and the two-entry write queues of the
pilot buffer.

``rst_n`` clears every control register at once and is released through the two-stage synchronizer. Its minimum length
is two rising edges of ``clk`` while it is low, which covers the synchronizer and every pipeline valid, the register
handshake and the wake counter, since all of them clear asynchronously. Every flip-flop is cleared by the synchronized
reset, data registers included; only the SRAM contents keep their values. The first input that the block takes after reset is the one sampled
at the third rising edge after ``rst_n`` rises, as the interface specification states.

Register-controlled settings reach the partitions with the symbol start. The in buses carry the mode, pilot phase and
configuration register values in every cycle and ``in_restart`` only with a symbol start, and a partition takes them
only in the cycle of ``in_symbol_start``. The bus stations delay them with the carrier, so every partition switches
settings on the same carrier.

``che_branch`` is specified only for the inputs that ``che_top`` drives. Nothing arrives at the first rising edge after
its ``rst_n`` rises, ``in_restart`` comes only with ``in_symbol_start``, and each ``in_symbol_start`` carries an
``in_pilot_phase`` one more, modulo 4, than the one before, except the first after reset and one with ``in_restart``.
Other input sequences are not allowed.

Size
----

The specification estimates about 16,000 cells for a partition and 19,000 for the top. The locked limits give
``cells`` = 32,000 and 38,000, twice these estimates, as a ceiling on the synthesized netlist, because synthesis
settings alone move the count by half. We keep the estimates as the plan's figure and report the measured counts against
both.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - ceiling (locked ``cells``)
     - synthesized, logic cells
     - placed at the end of layout
   * - ``che_branch``
     - 16,000
     - 32,000
     - 13,459
     - 17,799
   * - ``che_top``
     - 19,000
     - 38,000
     - 15,500
     - 20,035

The synthesized figure leaves out buffers and ties, as sign-off counts it. The placed figure counts every cell but the
filler cells: the partition's hold cells (about 1,200, most on the SRAM inputs), the top's boundary antenna diodes
(about 1,000) and the spare cells (340 in the partition, 289 in the top) come after synthesis. The counts are
sign-off's in release 1.2 (``runs/016-release-1.2.rst``).

Floorplan
---------

The four partitions sit in a row along the south edge, ``u_branch0`` in the west, with plain channels of 20 um between
them. The top's logic fills a strip along the north edge, and every partition has its signal pins on Metal4 along its
own north edge, facing the strip. The FFT streams enter on the west edge of the strip, the combined carrier leaves on its
east edge, and the register port, clock, reset and test pins sit on its north edge.

::

   north edge: reg_*, clk (middle), rst_n, test_mode, scan
   +------------------------------------------------------------------------------+
   | west port  st  P0 | st  P1  gates, wake, regs | st  P2 | P3  sum, east port   |  strip
   +------------------+--+------------------+--+------------------+--+------------+
   | u_branch0        |  | u_branch1        |  | u_branch2        |  | u_branch3  |
   |  logic band      |  |                  |  |                  |  |            |
   |  A (MX)   |strip |  |                  |  |                  |  |            |
   |  B (R0)   |      |  |                  |  |                  |  |            |
   |  channel  |      |  |                  |  |                  |  |            |
   |  C (MX)   |      |  |                  |  |                  |  |            |
   +------------------+--+------------------+--+------------------+--+------------+
   west edge: fft*                                               east edge: cmb*

Partition
~~~~~~~~~

The three banks (784.48 by 336.46 um each) stack on the partition's west side. Bank A is mirrored (MX) so that its pins
face the logic band along the north edge, and banks B (R0) and C (MX) face each other across a channel of standard-cell
rows that holds their pin registers and hold cells. A strip of logic down the east side joins the channel to the band.
Each bank has a halo of 10 um.

The outline follows from the first synthesis (``runs/002-partition-outline.rst``). The floorplan script counts every
flip-flop as its scan twin, adds the 830 hold cells of the bank inputs (two delay cells on each of the 138 inputs of
three banks, finding DR-7), divides by the target utilization of 52% and adds the banks with their halos. With five
interpolator taps that gives 291,830 um2 of cells and 13,554 um2 of hold cells over 587,276 um2 of free area, 51.9%,
and a die of 977.28 by 1,466.64 um at a height-to-width ratio of 1.50. The east strip is then 175 um wide. The channel
between B and C is 120 um tall, because at 70 um the global route overflowed into the banks' pin rows. The wires from
the east end of each bank's pin row turn into the strip at the bank's east corners, so rows within 40 um of each east
corner, outside the halo, are kept free of cells (20 um before release 1.4).

Top
~~~

The strip holds the top's own logic at 56%, so its height follows from the top's synthesized area over the width of the
four partitions and their channels (``runs/005-strip-quarters.rst``). A product stage sits above each partition, and only
the four-way sum and the east port at the east end, so that no quarter of the strip is much fuller than another
(finding DR-5). The bus stations of each segment sit above their partition, the output stations in the middle of the
segment. Branch ``b``'s in bus passes stations above partitions 0 to ``b - 1`` and ends above partition ``b``. Its out
bus leaves the product stage above partition ``b`` and passes stations above partitions ``b + 1`` to 3 on its way to the
sum. The stations and the two ends of the strip are held in placement regions; the product stages are left to the
placer, which keeps each over its own partition because its inputs come from that partition's pins
(``runs/005-strip-quarters.rst``).

The long buses run in the strip on Metal3 and Metal5 and never cross a partition. The banks block Metal1 to Metal4 over
most of each partition, and a feedthrough would need identical pins on every instance, so there are none.

Power grid
~~~~~~~~~~

Inside the partition, Metal1 rails feed the rows, Metal5 straps (1.6 um wide, 50.4 um apart) cross the banks' Metal4
supply pins, and TopMetal1 straps (2.2 um wide, 75.6 um apart) are the partition's supply pins. The top's TopMetal2 straps
(4.0 um wide, 60 um apart) cover the die and drop onto the partitions' TopMetal1 straps and onto the strip's own grid.
The chip's grid meets the TopMetal2 straps at the west and east edges.

The static drop limit of 3% is shared between the levels, 1.5% in the partition and 1.5% in the top, since their drops
add.

Clock structure
~~~~~~~~~~~~~~~

The clock pin is in the middle of the north edge, and the five clock gates sit next to it, so that the idle target costs
one gate delay at the root and not a gate at every register group. The partition's own gates of release 1.4 sit in
its tree below the partition's gate and add a gate delay only to the registers that they hold. The partitions' trees are built inside the
partitions. The top's tree balances the partitions' clock pins against its own registers with the latency that the
partitions' timing views give, because every path between a partition and the strip has a gate at both ends. The tree
is built on placement estimates and balanced a second time on the top's global routes, because the strip's long clock
nets come out later, and unevenly, once they are routed.

The port budgets below allow 0.30 ns of clock spread between the registers at the two ends of a crossing. We hold every
flip-flop of both levels to it, at the slow and at the fast corner, on the flat routed design with extracted
parasitics, where a partition's register sees the top's arrival at the partition's clock pin plus the partition's own
tree. The figure leaves out OCV, since every budget already counts 5% derate on its cells. The SRAMs' clock pins are
not held to it, because no port path of either level ends at an SRAM.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized reset, after the test-mode multiplexer, drives two buffers beside the synchronizer and nothing else.
One drives the four partitions' ``rst_n`` pins along the strip, and the top's own reset tree (about 2,080 flip-flops)
is built below the other. The partitions' reset therefore never waits for the strip's tree, and its budget below counts
only the synchronizer, the multiplexer and the route along the strip. The layout places both buffers at the
multiplexer before the timing-driven placement and keeps them from repair.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at its pin. The budgets count from the mean clock arrival at the partition's
registers, at the slow corner with 5% derate. Where the strip's registers sit right above the partition, the budget is
derived from the segment. Where the routed top takes longer, the budget is the routed top's figure with margin, and
the partition is closed to it. ``make check-port-budgets`` holds every pin of the four routed instances to these
budgets at both corners.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - derivation
   * - ``in_mode``, ``in_restart``, ``in_pilot_sign``, ``in_pilot_phase``, ``in_time_filter``, ``in_echo_delay``,
       ``in_noise_shift``
     - 0.0 to 5.5
     - ``u_branch0`` has no station, so it takes these fields straight from the logic that forms them from the symbol
       start: the symbol start goes from the west port register to the register port above ``u_branch1`` and comes back
       as the restart and phase, 4.48 in release 1.4's routed top, rounded up
   * - ``in_valid``, ``in_data``, ``in_symbol_start``
     - 0.0 to 1.5
     - strip register clock-to-output 0.31, one buffer and 280 um of wire 0.21, skew 0.30: 0.82, rounded up for a second
       repeater and slow slews
   * - ``out_*``
     - 0.0 to 8.0
     - each bit fans out across the product stage, whose first register takes a half-width partial product of the
       bus: 7.18 with that register's setup and clock in release 1.4's routed top, rounded up. The partition keeps 1.7
       for its output registers at the pins
   * - ``rst_n``
     - 0.0 to 2.5
     - timed as recovery and removal, on a net of its own from a buffer beside the synchronizer: synchronizer
       clock-to-output 0.31, test-mode multiplexer 0.25, 2,200 um of repeated Metal5 0.90, skew 0.30: 1.76, rounded up
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.0 to 5.5
     - unregistered between the top's pins and the partition's: the tester's 4.0 at the top's pins, a tenth of the
       40 ns shift period, and the top's pin buffer and route, 0.53 at most in release 1.4, rounded up

Branch enable
-------------

``BRANCH_ENABLE`` (0x06) lets the control processor take a branch out of the combination without a restart. Its
rules are in the interface specification. The change is in the top alone, and ``che_branch`` is unchanged by it. It
came in release 1.1 as an ECO on release 1.0's routed top (``runs/014-release-1.1.rst``), and from release 1.2 it is
part of the RTL.

Logic
~~~~~

The register sits in ``u_register_port`` on ``clk``, beside ``CONFIG``. A module of its own, ``che_enable_line``,
takes its value at each symbol start, as the partitions take ``CONFIG``, and delays it in step with the carriers on
the gated clock. A carrier in the west port at cycle t leaves the partition of branch b at t + 17 + b (b in-bus
stations) and meets the combiner at t + 22. The enable of cycle t is held from t + 1 and shifts one stage a cycle, so
stage 15 + b feeds the product stage of branch b and stage 20 the combiner: 21 stages of 4 bits, 88 flip-flops with
the held enable, and 92 with the register.

- A disabled branch's product stage loads the weight shift 15 into ``first_shift``, which already means "no
  contribution", so its reliability, numerator and denominator terms are 0 and nothing else changes.
- The combiner sets ``DISAGREE`` when an enabled branch has a carrier and another enabled branch has none.
  ``cmb_valid`` stays the OR of all four valids.

Because every symbol start samples the enable again and every stage moves each cycle, symbol starts one cycle apart
each get their own enable. The line runs on the top's gated clock, which closes 32 cycles after the last input, later
than the 22 cycles that the last enable needs.

Spare cells
-----------

From release 1.2 both levels carry clusters of spare cells, so that a later fix can be made in metal alone. Both
levels are laid out again from the merged RTL for it, with the outlines, floorplan and clock structure of release
1.0.

Outlines
~~~~~~~~

The floorplan scripts still derive each outline from synthesis as above, but they take release 1.0's figures as
settings (partition core 969.60 um by 386 rows, top core 423 rows) and report the derived ones beside them. The
locked die areas hold those outlines, and with the branch enable merged the derivation would give the top a 424th
row, 6,403,762 um2 against the goal of 6,388,800 um2 (finding SP-4).

Cluster
~~~~~~~

A cluster holds the usual mix for small logic fixes: two ``nand2_1``, two ``nor2_1``, two ``inv_1``, one
``a21oi_1``, one ``o21ai_1``, one ``xor2_1``, one ``mux2_1``, one ``buf_4`` and two ``sdfrbp_1``, with two
``tielo`` and two ``tiehi``. That is 17 cells and 272.2 um2. The thirteen logic cells have 32 inputs, and the kit's
Liberty allows a tie output a fanout of 8, so each tie level takes two tie cells. The cells are named
``spare_<cluster>_<cell>`` (``spare_4_nand2_1``, ``spare_4_tielo_1``).

- Every input is tied through the cluster's own tie cells. The flip-flops have clock, scan enable and both data
  inputs low and reset asserted, so their outputs are 0 in simulation and they draw no clock power. The logic cells
  are tied high (NAND, NOR, inverters, AOI, OAI) or low (XOR, mux, buffer).
- Outputs are left open. No spare is on a clock tree or a scan chain.
- A cluster stands on three rows and is 24.96 um wide. The partition's and the strip's rails climb to the TopMetal1
  straps in via columns 37.8 um apart, VDD and VSS in turn, and a cluster must stand between two of them. On two rows
  it would be 37 um wide.

Grid
~~~~

The clusters are placed by ``flow/spares.tcl``, a stage between the grid and the scan swap, and fixed there, so the
placer works round them and every run puts them in the same places. The stage reads the rows and keep-outs of the
database.

- Keep-outs: signal pins and 20 um round them, placed cells and placement regions and 5 um round them, the banks'
  corner blockages and 40 um round them (the pin rows' wires turn into the strip there), and the via columns of the
  straps with 1 um. A cluster also needs a free row above and below it, and its rows must reach 10 um past it at
  either end, which keeps it off the channel edges and the halos.
- A lattice of at most 240 um (partition) or 250 um (top) covers the rows' extent. Its columns reach both ends of the
  rows, so that the partition's east column has its clusters at the die edge, clear of the wires that run north
  beside the banks. Centred in that column they overflowed the global route by 13 tracks. A lattice point that falls
  on a row takes the nearest spot where a cluster fits, and points over the banks drop out.
- Every site must then lie within 250 um (Manhattan) of a cluster's centre, and the level must hold at least 16
  clusters. While either fails, a cluster is added within reach of the farthest site, at the spot that brings the
  most sites still out of reach within it.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - on the lattice
     - farthest site (um)
     - spare area (um2)
     - utilization without spares
     - added by spares
   * - ``che_branch``
     - 20
     - 11
     - 244.8
     - 5,443
     - 52.2%
     - 0.94 points
   * - ``che_top``
     - 17
     - 17
     - 227.3
     - 4,627
     - 56.2%
     - 0.96 points

The routed partition of run 016 with its clusters in magenta, each cell drawn at least 6 pixels square (the top's
picture is in the README):

.. image:: images/che_branch_routed.png
   :width: 50%

The table is run 016's: utilization from ``make check-targets`` at the macro stage (scan twins and the partition's
hold cells counted), the spares' share of the rows from each level's ``reports/spares.rpt``, and the farthest site
from ``make check-spares``.

In the flow
~~~~~~~~~~~

Spares are marked dont_touch, so repairs, resizing and buffer removal leave them alone. Every step that finds cells by
master or by load leaves ``spare_*`` out by name: the scan stitch and its clean-up of unloaded ties and buffers, the
flow's check of its constraints (a tied clock pin has no clock), the floorplan check's chain count and the clock
spread's list of registers. Any other unchained or unclocked register still fails those checks. ``make check-spares``
reads each level's final DEF and fails on a missing cluster or cell, a site farther than 250 um, an input not on the
cluster's tie cells, an output that drives anything, or a spare on a clock or scan net.

Using a spare
~~~~~~~~~~~~~

A fix that takes a spare flip-flop clocks it from the tree of the logic that it joins, a gated leaf of that logic or,
for the register port, the wake logic and the west port, the ungated tree. The clock reaches it through the
cluster's ``buf_4`` as a leaf of its own, fed from the net above the nearest leaf buffer of that tree. Reset and scan
enable come from the nearest flip-flop of the same logic, and the flip-flop joins the end of the nearest chain, ahead
of its output buffer. All of it is wiring on the metal layers, with the tie connections cut, and the fix's sign-off
judges the new leaf's slew and hold. A spare clocked from the nearest gated leaf alone would lose register writes,
since the gates close 32 cycles after the last input (finding SP-5).

Symbol count
------------

Release 1.3 added ``COUNT`` to ``SYMBOL`` (bits 4:3, the symbol starts taken since reset, modulo 4). The rules are
in the interface specification. It was a metal-only ECO on release 1.2's routed and filled top, made from the top's
spare cells, and the first use of the procedure above. Its RTL, model and bench change was a patch that make applied
to a copy of the sources, so that make still rebuilt 1.2, and ``che_branch`` was 1.2's. From release 1.4 the count is
part of the RTL, the model and the bench (commit ``894bad9``), and the ECO stage, its sign-off configuration and its
checks have left the head. The rest of this section records how the ECO was made.

Logic
~~~~~

In the RTL the count is a two-bit register of ``u_register_port`` that steps with the symbol start strobe of the west
port, the strobe that also loads the phase and mode, and ``rst_n`` clears it. In release 1.3 it was built in metal from
13 spare cells of clusters 3 and 4, the two nearest the register port:

- bit 0 toggles through the XOR on the strobe;
- bit 1 toggles on the strobe and bit 0, through a NAND, an inverter and the mux, which selects between the
  flip-flop's Q and Q_N;
- for ``reg_rdata`` bits 3 and 4, an AOI21 and an inverter each OR the term into the D input of the read data register.
  The term is the count bit ANDed with the register's own load strobe (the read access that loads ``reg_rdata``) and
  the ``SYMBOL`` address select, both taken from the register port's decode, so that it is present only in the cycle in
  which a read loads the register. An address select alone would OR a later count into a value held while
  ``reg_ack`` is high (finding MO-1). The two nets are found in 1.2's netlist by their function of the port registers
  (by a script of the ECO stage), and an inverter and a NOR combine them;
- the cluster's ``buf_4`` is the flip-flops' own leaf of the ungated clock, fed from the net above the nearest
  ungated leaf buffer. Reset and scan enable come from the trees of the ``SYMBOL`` phase register's own nets, and the
  stage refuses a tie net there (finding MO-4). The flip-flops join chain 8 after its last flip-flop, ahead of the
  repair and output buffers that carry it to ``scan_out[8]``.

The used spares keep their names, and ``eco/spares_used.tsv`` lists them with their use. Every check that leaves
``spare_*`` out by name reads that list (finding MO-3 did not arise, see below).

Start and layers
~~~~~~~~~~~~~~~~

The base layers of a metal-only change must be those of the released 1.2, not of a rebuild that happens to differ, so
the release's checksums are committed in ``eco/release_1.2.checksums``: both levels' final DEFs, and each layer of the
merged GDS as a digest of its shapes. The ECO copied 1.2's final top as its start only once both DEFs matched, and the
mask list compares the GDS only after the old one matches too (finding MO-2).

The change may draw on Metal1 to Metal4 and Via1 to Via3. Via4 and above, filler cells and every placement are
1.2's. Detailed routing with its top layer lowered to Metal4 on the whole database would route anew every net with
wire above it (2,088 nets), so the new wires are routed in a scratch session in which every other net is special,
with its shapes as special wires that the router keeps clear of and never moves. The touched nets' wires are then
spliced into the start's DEF. Three more rules keep the upper masks:

- a net that gains or loses a pin is routed anew whole, so only nets whose wires stay below Via4 may take a new
  load (the first feed of the clock leaf had a Metal5 trunk wire);
- nets of 1.2 whose Metal1 or Metal2 wires pass over a used spare shut in its pins, which were open in 1.2, so they
  are routed anew too when they stay below Via4;
- the chain is cut after its last flip-flop, not at the output buffer, so that the long wire to the port keeps its
  Metal5.

Fill on Metal1 to Metal4 is drawn again by the same fill script, clear of the new wires, and the fill of the other
layers is copied from 1.2's GDS. Should the route not close below Via4, Via4 and Metal5 are freed together, since a
wire cannot reach Metal5 through a frozen Via4 (finding MO-5).

Checks
~~~~~~

The ECO's sign-off configuration included the top's locked limits, took ``files.synth`` from synthesis of the patched
copy, and held ``[frozen]`` with the start's DEF, ``keep = ["ports", "base_layers", "pins", "pin_order", "outline"]``
and Metal5 and above in ``layers``. A check of its own held the frozen figures (nothing moved or resized, added or
removed) and the partition files against those that 1.2's runs read, and ``make mask-list`` named every layer that
changed. Every own check of 1.2 ran on the ECO top with the used-spare list. The release-start check and the mask list
stay in the project as tools for a later metal-only change, with their bad inputs in ``make check``.

Power recovery
--------------

Release 1.4 is a respin of both levels from the RTL, with the symbol count merged, that lowers the power under
sustained load. That power sets the tuner module's thermal budget, and release 1.2 drew 101.21 mW in sign-off's
workload run (run 016). Clock, modes, ports, port budgets, latency, outlines, floorplan, bus stations and the clock
structure of the idle target stay as they are, and so does the function. The testbench and the reference model are
locked for the release, so that they cannot move with the logic, and sign-off's lock check holds them unchanged.

Baseline
~~~~~~~~

The symbol count is merged into the RTL, the model and the bench first, in a commit of its own (``894bad9``, the merged
baseline), and the ECO stage of release 1.3 leaves the head with it. The merged bench and model equal the locked ones,
and the merged register port equals the patched copy that release 1.3 signed off. The merged baseline alone is laid
out at both levels. Sign-off's power of that layout, summed by unit from its per-instance power, is the baseline
against which every change below is judged.

Changes for power
~~~~~~~~~~~~~~~~~

All three changes are in ``che_branch``. Each one gates a group of registers whose value nothing uses in most cycles.

- Data delay. The received carrier waits 14 cycles, from stage 1 to stage 15, for its estimate. The 14-stage shift
  register moved 25 bits a stage every carrier. The 24 data bits are now an addressed buffer of 13 words and an output
  register. A slot counter (0 to 12) picks the word that is written at each edge, and at the same edge the old contents
  of that word, written 13 edges before, go into the output register. The delay stays exactly 14 cycles, and only one
  word is clocked a cycle. The valid bit keeps its 14-stage line, because it masks the output register, and with the
  valid in the buffer sign-off's proof that a missing reset of the time filter's coefficient changes no output did not
  finish in its time.
- Write queue. The two queue entries (130 flip-flops a bank) are read only below the entry count, so their gate opens
  only when a write is left waiting (``next_count != 0``). The port registers stay on the partition clock. A gate on the
  port's write data and mask (128 flip-flops a bank), open only for the write that goes out next, saved about 1.5 mW a
  partition more but was left out. Sign-off's draw at the top then held a mutant that inverts the clock at that gate's
  clock pin. It moves the registers' load to the falling edge, which a bench without delays cannot see, and it left the
  top one mutant short of its bar (run 018).
- Read data registers. A bank is read at most once in nine cycles, so each bank's read data register (64 flip-flops)
  loads only in the cycle after that bank took a read. The flag ``read_taken`` is a register of
  ``port_enable & ~port_write``, and it opens the register's own gate.

The new gates follow these rules:

- Every gate is a ``che_clock_gate`` instance in the RTL (kit cell ``sg13g2_slgcp_1``). Synthesis infers none.
- The reset is ORed into the enable, as for the idle gates. A gate-level run from a random start can hold the reset
  low with no clock edge, and a gate shut during reset would leave its registers at random values (finding PR-2).
- ``scan_en`` is the test enable, so the gated registers shift in mode ``shift``.
- Each gate holds at least 8 flip-flops (the smallest group is a data-delay word of 24) and sits below the partition's
  idle gate. The clock spread across both levels stays within 0.30 ns.
- An enable held on gives back the baseline's behaviour, in which the registers load every cycle. A mutant that holds
  an enable on therefore changes no output (finding PR-1).

Placement
~~~~~~~~~

With the gated registers placed, the global route of the partition was two or three tracks short at the east
corners of banks A and B.
The partition's placement is now routability-driven as well as timing-driven, and the keep-outs at the banks' east
corners grew from 20 to 40 um (section Floorplan, Partition). The top's placement is unchanged.

Function
~~~~~~~~

In mode ``func`` (``scan_en`` and ``test_mode`` at 0) no change alters any port of either level on any cycle, valid or
not. The locked bench drives only its own cases, and the equivalence checker compares each netlist with the new RTL,
so neither can show this alone (finding PR-5). A lockstep simulation (``make check-lockstep``) runs the merged
baseline's RTL and the current RTL side by side under one ``che_top`` and compares, in four states from time 0,
every output of the top and every port of ``u_branch0`` to ``u_branch3`` one nanosecond after each clock edge. It runs
the locked bench's twelve runs unchanged and eight random runs of 200,000 cycles each, with traffic, early ends,
one-carrier bursts, 2K and 8K changes, restarts, branch enables, register accesses and resets in mid-traffic. In mode
``shift`` the chains are stitched anew, so ``scan_out`` differs, and only the scan checks judge it.

Each change is run with ``signoff run --only mutants`` at both levels before it lands, and lands only with both of
sign-off's mutant bars met at both levels (at least 26 of the 30 drawn mutants caught, and 14 of 20 in control
logic). A survivor in power logic
is listed with a check of its own that kills it, and the draw is never moved (finding PR-1).

Targets
~~~~~~~

- Sign-off's ``power_mw`` of ``che_top`` (all levels, typical corner, the workload run and period of release 1.2) is at
  most 91.0 mW, 10% below release 1.2, with each level's share reported.
- Both levels' ``[power]`` tables stay as in release 1.2. ``workload_ns``, equal to release 1.2's, and
  ``workload_energy_nj`` are reported beside ``power_mw`` (finding PR-3).
- Setup slack at the slow corner stays at least +0.6 ns in the partition and +0.5 ns at the top and in flat timing,
  and power recovery by sizing, where it is used, stops there. The partition's floor is higher because its worst path
  reads about 0.07 ns less in flat timing than in its own sign-off (finding PR-4).
- ``FREQ_TAPS`` stays 5, as the locked model has it, and no function is cut for power (finding PR-6).
- Everything else holds as in release 1.2: SIGNOFF PASS at both levels in every mode, hold at both corners, a latency
  of 25 cycles on every branch, 6,817 cycles for an 8K symbol, the outlines, channels and spare clusters, 12 scan
  chains, static IR drop, the strict antenna deck and the idle ratio.

``make signoff`` builds and signs off ``che_branch`` and ``che_top`` alone. The release run writes release 1.4's
checksums (``make release-checksums RELEASE_CHECKSUMS=eco/release_1.4.checksums``), which the release-start check and
the mask list read by default, so that a later metal-only change starts from them (finding PR-7).
