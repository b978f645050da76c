004 Product stage path and the partition's output budget
========================================================

Commits ``28911a5`` (before), ``0bc2f16`` and ``1cec419`` (after), 2026-12-23, ``che_top`` placed at the slow corner
with an ideal clock. Each branch's product stage takes the partition's 48-bit output bus in the strip above the
partition and forms ``conj(H) * Y`` and ``abs(H)^2``. The output budget of the partition (``out_*``, 7.0 ns) assumed
that the whole 10 x 12 bit product came before the first register.

Before the split, the worst path ran from ``u_branch1``'s pin to the full-width product register:

.. code-block:: text

   Startpoint: u_branch1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_product1.product_qi[20]$_DFF_PP0_
   pin arrival 0.883 ns, data arrival 8.671 ns, slack 0.680 ns

The RTL then split each multiplier at bit 6 of the received value into two half-width partial products, added in the
next cycle (commit ``c060832``). Placed the same way, the worst path reached a partial-product register at 8.130 ns.
Both numbers come from a placement that was under no pressure on this path: with slack in hand, the placer spread the
multiplier's gates over 1,100 um of strip.

To find what the top can reach, we held the path from the partition's ``out_data`` pins to the first registers of the
product stage to 5.7 ns (``set_max_delay``, in a scratch run only) and placed and repaired the top again:

.. list-table::
   :header-rows: 1

   * - product stage
     - unheld, worst arrival (ns)
     - held, pin to register input (ns)
   * - full width (``28911a5`` RTL, this flow)
     - 8.671
     - 6.19 (missed by 1.14)
   * - split at bit 6 (``1cec419``)
     - 8.608
     - 4.73 (met, 0.30 spare)

Budget
------

Pin to register input 4.73 ns, setup of the scan flip-flop 0.47 ns and clock skew 0.30 ns give 5.50 ns, which we round
up to 6.0 ns for routing (commit ``68ff8c2``). The partition now keeps 3.7 ns for its output registers, which sit at the
pins. The routed partition's clock-to-output, clock latency included, is 1.49 ns at the slow corner (run 007). The
budget is in ``constraints/che_branch.ports.sdc`` and the ``out_*`` entry of ``signoff/che_branch.toml``.

The top is still timed against the partition's views, not held to the budget: its placed paths from the pins run to
8.6 ns where nothing presses them. That is within the period with the views' clock-to-output, and flat timing across
both levels will show whether it stays so.
