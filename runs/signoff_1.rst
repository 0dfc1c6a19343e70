==================
First sign-off run
==================

The first whole sign-off run took the routed layout of the first complete flow
at two lanes: the clock tree at 250 um between buffers and a skew limit of
0.3 ns, hold repaired with a margin of 0.15 ns before detailed routing and
none after it. It ran for 26 minutes, most of them in the DRC deck's extra
rules, and ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 538 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 1563 s
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
           (different net) is 1.8 um' at (1947.12, 709.54) in dabih_teq, (722.48, 709.54) in dabih_teq
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dabih_teq: run once with --record, and commit it
   SIGNOFF FAIL dabih_teq (not signed off): 27 passed; failed: mutants, drc, record

Timing, electrical limits, routing, antennas, the power grid, IR drop, LVS,
equivalence and the netlist simulations passed. The 512 SRAM data outputs,
listed under ``[[timing.macro_pin]]``, were held to the constraints' design
limit of 0.3 pF.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - 0.842 ns
   * - hold slack, func and shift, fast
     - 0.063 ns
   * - clock latency and skew (sign-off's, registers only)
     - 2.096 and 0.318 ns
   * - port skew
     - 0.213 ns
   * - cell area, utilization
     - 665,578 um2, 51.4%
   * - IR drop
     - 0.07%
   * - power
     - 28.0 mW

Both DRC markers lie 2.2 um above the pin edge of a lower SRAM of a pair
(MX, pins facing north), 391 um from the SRAM's west end, in the two stacks
alike. In both places an ``sg13g2_or2_1`` stood in the first row above the
SRAM, flipped (FS), so its n-well faced the SRAM's own n-well across less than
the 1.8 um of p-well that rule NW.b1 asks for. The halos kept cells off the
backs and ends of the SRAMs only. The fix extends each halo 5 um over the pin
edge, which keeps the first row along the pins free.

The mutation score is the testbench's, and is listed as an open item. The
``record`` check needs ``runs/signoff.csv``, which the next run writes with
``--record``.
