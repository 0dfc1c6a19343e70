===================
Second sign-off run
===================

The second whole run was started by ``make signoff`` from a clean build. Its
layout had the halos over the SRAM pin edges, the clock tree at 250 um and a
skew limit of 0.15 ns, and the repair on extracted wires after detailed
routing. It ran for 27 minutes:

.. code-block:: text

   FAIL  bench        run/test=passes: BENCH FAIL, after: ERROR 973.700 ns: cfg_rdata
         changed from 0000 to 0003 with no read acknowledged
   PASS  drc          3 of 3 items passed, 1624 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dabih_teq (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The DRC markers of rule NW.b1 are gone, and every layout check passed. The
testbench failed on the RTL and on both netlists alike, in six of its runs,
with ``cfg_rdata`` changing after a write. The testbench had just gained that
check of the register interface, and the RTL change that holds ``cfg_rdata``
between reads came in while the run was going. Coverage and mutants stop
where the testbench fails. This is no fault of the layout, and the next run
is on the corrected RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, slow (ns)
     - 0.842
     - 0.673
   * - hold slack, fast (ns)
     - 0.063
     - 0.129
   * - clock latency and skew, sign-off's (ns)
     - 2.096 and 0.318
     - 2.463 and 0.238
   * - port skew (ns)
     - 0.213
     - 0.113
   * - DRC markers
     - 2
     - 0
   * - cell area (um2), utilization
     - 665,578, 51.4%
     - 664,812, 51.3%

The own checks that followed ran on a layout rebuilt from the RTL that had
changed, with the distance between clock buffers already raised to 800 um.
Their clock, layout and simulation checks passed, and the headroom check
failed on ``llr_ready``:

.. code-block:: text

   group      side    ports                                     eco slack base slack
   llr        from    llr_ready                                     0.333      1.133 FAIL

The record Headroom for the next stepping has the diagnosis. Note that ``make signoff`` rebuilds
a stage whose inputs change during the run, so the own checks may see another
layout than the sign-off command when the sources move under it.
