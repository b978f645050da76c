Yankton-CHE interface specification
===================================

Yankton-CHE takes four FFT streams on its west edge, one carrier per cycle and branch, and delivers one combined
carrier per cycle on its east edge, 25 cycles later. A request and acknowledge register port on the north edge sets the
filters and commands restarts. Everything runs on ``clk``, and every input is sampled, and every output is driven, by a
register next to its pin on the rising edge. The function behind the ports is in the design plan (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 100 MHz in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test: ``rst_n`` bypasses the synchronizer
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chains; chains 0 to 7 run through the partitions (branch ``b`` on ``2b`` and ``2b + 1``), 8 to 11 through the top
   * - ``fft0_data`` to ``fft3_data``
     - in
     - 24 each
     - received carrier of branch 0 to 3, I in 23:12 and Q in 11:0
   * - ``fft0_valid`` to ``fft3_valid``
     - in
     - 1 each
     - the branch's carrier is valid
   * - ``fft_symbol_start``
     - in
     - 1
     - this cycle starts a symbol, shared by all branches
   * - ``fft_mode``
     - in
     - 1
     - 1 for 8K, 0 for 2K; sampled with ``fft_symbol_start``
   * - ``cmb_data``
     - out
     - 56
     - combined carrier: numerator I 55:38, numerator Q 37:20, denominator 19:6, reliability 5:0
   * - ``cmb_valid``
     - out
     - 1
     - ``cmb_data`` holds a combined carrier
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - read data, valid while ``reg_ack`` is high after a read

The FFT streams have no backpressure. Between bursts the block idles with its clock gates closed.

Timing at the ports
-------------------

The timing budgets count from the mean clock arrival at the port registers: the FFT inputs arrive 4.0 ns after the
edge, the demapper needs ``cmb_*`` 4.5 ns before the edge, and the register port has 5.5 ns both ways, because the
control processor sits across the die.

A carrier sampled on the west edge at rising edge ``t`` leaves on ``cmb_data`` with ``cmb_valid`` high from edge
``t + 24``, so the demapper samples it at edge ``t + 25``. The latency is 25 cycles for every branch, mode and setting.
``cmb_valid`` is high in the cycle of a carrier when at least one branch has a carrier of a burst in it. ``cmb_data`` is
0 in cycles when ``cmb_valid`` is low.

Bursts
------

A symbol starts with ``fft_symbol_start`` high, and a branch's burst is the run of cycles from that cycle on in which
its valid stays high, up to 1,705 carriers (2K) or 6,817 (8K). The next symbol start may come in the cycle after the last
carrier, so 8K symbols can follow back to back: 6,817 combined carriers in 6,817 cycles.

The outcomes at the edges of a burst are these.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - valid low in mid-burst
     - the burst ends early; every carrier taken so far is output, the estimate uses the edge value of the last
       position, the branch's ``EARLY_END`` flag is set and the branch restarts at the next symbol start
   * - symbol start in mid-burst
     - the old burst ends early as above, and the new symbol starts in that cycle (its carrier 0)
   * - valid high with no burst open
     - the carrier is dropped (no output) and the branch's ``OUTSIDE`` flag is set
   * - symbol start with a branch's valid low
     - that branch has no burst in the symbol and restarts at the next symbol start; its later valids in the symbol
       are dropped as above
   * - branches with different valids
     - each branch adds its own carriers; a cycle in which some but not all branches have a carrier of a burst sets
       ``DISAGREE`` (carriers dropped outside a burst count as none)
   * - mode change at a symbol start
     - every branch restarts with that symbol
   * - the first three symbols after a restart
     - the branch's carriers are output with weight shift 15 and add nothing to the combined carrier

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake. The processor raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it sees ``reg_ack`` high. The block performs the access exactly once and raises
``reg_ack``, with ``reg_rdata`` valid for a read. It holds ``reg_ack`` until it samples ``reg_req`` low and then drops
it. The processor raises the next request only after it has seen ``reg_ack`` low. Every request performs exactly one
access, however long the processor holds ``reg_req``.

The block raises ``reg_ack`` at the rising edge after the one that first samples ``reg_req`` high, and drops it at the
rising edge after the one that first samples ``reg_req`` low. A write takes effect in the registers at the
edge at which ``reg_ack`` rises, and a read returns the registers as they were just before that edge. ``reg_rdata`` keeps
the value read, unchanged, until ``reg_ack`` falls. It is 0 when ``reg_ack`` is low and after a write.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - read
     - 15:0 = 0xC4E1
     - 0xC4E1
   * - 0x01
     - ``CONFIG``
     - read, write
     - 0 time filter (0 linear, 1 Wiener); 2:1 echo delay; 5:3 noise shift
     - 0x0023
   * - 0x02
     - ``PILOT_PHASE``
     - read, write
     - 1:0 phase to load
     - 0x0000
   * - 0x03
     - ``COMMAND``
     - read, write
     - 0 restart; 1 load pilot phase
     - 0x0000
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear
     - 3:0 ``OUTSIDE`` of branch 0 to 3; 7:4 ``EARLY_END`` of branch 0 to 3; 8 ``DISAGREE``
     - 0x0000
   * - 0x05
     - ``SYMBOL``
     - read
     - 1:0 phase of the last symbol start; 2 its mode; 4:3 ``COUNT`` (release 1.3)
     - 0x0000
   * - 0x06
     - ``BRANCH_ENABLE``
     - read, write
     - 3:0 enable of branch 0 to 3
     - 0x000F

Bits not listed read as 0 and ignore writes. An address not listed reads as 0, ignores writes and is acknowledged like
any other.

Writing 1 to a ``COMMAND`` bit makes it pending, and it reads as 1 until the next symbol start takes it. A pending bit
clears at the edge after the one that samples ``fft_symbol_start``, the same edge at which ``SYMBOL`` changes. Only that
symbol start takes a pending bit, and a symbol start sampled at the next edge finds it taken. A pending restart restarts every branch at that symbol start. A pending load gives that symbol start the phase in
``PILOT_PHASE`` (read at that symbol start) and also restarts every branch. Writing 0 to a pending bit leaves it
pending.

The ``STATUS`` flags are sticky. Writing 1 to a flag clears it, unless the same edge sets it again, in which case it
stays set. ``OUTSIDE`` and ``EARLY_END`` are set at the edge after the one that samples the carrier, the low valid or the
symbol start that causes them. ``DISAGREE`` is set at the edge from which the combined carrier of that cycle is
presented on ``cmb_data``, 24 edges after its inputs are sampled. A symbol start with a branch's valid low sets no flag
for that branch unless it cuts an open burst.

When requests meet
~~~~~~~~~~~~~~~~~~

Settings take effect at a symbol start: ``CONFIG``, the pilot phase and the commands reach the branches with the
carrier of a symbol start, never in mid-symbol. A write whose ``reg_ack`` rises at or before the edge that samples
``fft_symbol_start`` applies to that symbol. A write whose ``reg_ack`` rises later applies to the next symbol start.
``SYMBOL`` changes at the edge after the one that samples ``fft_symbol_start``.

A flag event and a read of ``STATUS`` at the same edge: the read returns the value before the edge, and the flag is set
after it.

Branch enable
~~~~~~~~~~~~~

``BRANCH_ENABLE`` takes a branch out of the combination, for an antenna that is switched off or known to be faulty,
without a restart. It takes effect at a symbol start under the rule above: a write whose ``reg_ack`` rises at or before
the edge that samples ``fft_symbol_start`` applies to that symbol, and a later one to the next. Every cycle from a
symbol start up to the next one uses the enable sampled for that symbol start. Cycles before the first symbol start
after reset carry no carrier of a burst, so no enable applies to them. Symbol starts may follow each other by one cycle, and each symbol's enable still meets exactly
that symbol's carriers.

- A branch disabled for a symbol adds nothing to any combined carrier of that symbol. Its reliability, numerator and
  denominator terms are zero, as in the first three symbols after a restart, and the other branches' terms are
  unchanged to the bit.
- The disabled branch's partition runs on. While its stream keeps delivering full bursts, its pilot history and noise
  estimate keep updating, so its carriers are combined from the first symbol for which it is enabled again.
- A disabled branch whose stream stops (valid low at a symbol start) restarts under the rules of the table of bursts.
  Once it is enabled with bursts again it contributes from its fourth symbol, like any restarted branch, and its
  ``OUTSIDE`` and ``EARLY_END`` flags are set as for an enabled branch.
- ``DISAGREE`` judges the enabled branches only. It is set for a cycle in which some but not all of the branches
  enabled for that cycle's symbol have a carrier of a burst. A silent disabled branch therefore never sets it.
- ``cmb_valid`` and the latency do not change. ``cmb_valid`` is high when any branch, enabled or not, has a carrier
  of a burst in the cycle. With every branch disabled, each such carrier comes out with ``cmb_valid`` high and
  ``cmb_data`` 0, and ``DISAGREE`` is never set.

Symbol count (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``SYMBOL`` bits 4:3 hold ``COUNT``, the number of symbol starts that the block has taken since
reset, modulo 4. The processor reads it between symbols to see whether a symbol start came since its last read, and
how many (up to three) it missed. In releases 1.0 to 1.2 these bits read as 0.

- ``COUNT`` steps by one at the edge after the one that samples ``fft_symbol_start``, the same edge at which the phase
  and mode of ``SYMBOL`` change. Every symbol start that the block takes steps it, whatever the branch enable, the
  mode, the branches' bursts or a pending command.
- Symbol starts sampled at two edges in a row step it twice, once at each of the two following edges.
- ``rst_n`` clears it. The restart and load commands leave it alone, also when they are pending at the symbol start
  that takes them.
- A symbol start sampled while ``rst_n`` is low or at the first two edges after it rises is ignored like every other
  input and does not count. One sampled at the third edge counts.
- A read whose ``reg_ack`` rises at the edge at which ``COUNT`` steps returns the value before that edge, as for every
  register. ``reg_rdata`` holds the value read until ``reg_ack`` falls, however often ``COUNT`` steps meanwhile.
- Writes to ``SYMBOL`` are ignored, ``COUNT`` included.

Reset
-----

``rst_n`` low clears the block at once: ``cmb_valid`` and ``reg_ack`` fall, every carrier in flight is lost, the
registers return to their reset values (``BRANCH_ENABLE`` to 0xF), pending commands are dropped, the phase counter returns to 0 and every branch
restarts at its next symbol start. ``rst_n`` must stay low for at least two rising edges of ``clk``.

The block ignores every input while ``rst_n`` is low and at the first two rising edges after it rises. The first input
that it takes, a carrier, a symbol start or a register request, is the one sampled at the third rising edge after
``rst_n`` rises. A burst that was open when reset came is not resumed: its later carriers are outside a burst until the
next symbol start. ``reg_ack`` is low during reset, and a request that is still high at the third rising edge after
``rst_n`` rises is taken as a new request and performed once.

Scan
----

With ``test_mode`` and ``scan_en`` high the clock gates pass the clock and the twelve chains shift at 25 MHz. Chains 0
to 7 run through the partitions and chains 8 to 11 through the top's own flip-flops. ``rst_n`` then goes around the
synchronizer, so holding it high keeps every flip-flop out of reset while shifting.
