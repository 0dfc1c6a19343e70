==================
Third sign-off run
==================

The third whole run was started by ``make signoff`` from a clean build, on
the flow as it now stands: halos over the SRAM pin edges, the clock tree at
800 um between buffers with a skew limit of 0.15 ns, the flow-only port
margins for the next stepping, and the repair on extracted wires after
detailed routing. The flow took under a minute to the GDS, sign-off 26
minutes and the own checks one more. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1533 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabih_teq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - 0.823 ns
   * - hold slack, func and shift, fast
     - 0.083 ns
   * - clock latency and skew, sign-off's
     - 1.661 and 0.159 ns
   * - port skew
     - 0.065 ns
   * - clock slew at the registers, typical
     - 73 ps
   * - cell area, utilization
     - 666,048 um2, 51.4%
   * - wire, vias
     - 2,173,344 um, 311,101
   * - power, IR drop
     - 27.8 mW, 0.06%
   * - DRC markers, router markers
     - 0, 0

The flow's own figures by stage, with the port margins in the constraints
(so the sample-in and LLR-out paths read 1.3 ns worse than under the block's
budgets):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router markers
     - cell area (um2)
   * - placement (ideal clocks)
     - 0.333
     - 0
     -
     - 0.099 (placement density)
     -
     - 642,024
   * - clock tree and repair
     - 0.926
     - 0
     - 0.150
     -
     -
     - 658,217
   * - global route and repair
     - 0.930
     - 0
     - 0.150
     - 0
     -
     - 665,852
   * - detailed route and repair, extracted
     - 0.924
     - 0
     - 0.151
     - 
     - 0 (one ring of wire on a Metal1 net left)
     - 666,048
   * - sign-off
     - 0.823
     - 0
     - 0.083
     -
     - 0 DRC
     - 666,048

The own checks then passed on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, every register and SRAM clock pin
     - 1.731 and 0.192 ns at slow, 0.768 and 0.084 ns at fast, alike in func
       and shift (limits 2.7 and 0.6 ns)
   * - clock slew
     - no limit on clock paths in the constraints, so nothing to hold
   * - layout
     - 51.4% utilization, core 2,556.96 by 1,421.28 um (1.80), chains,
       pins, macros, halos and layers met
   * - headroom at 4.1 and 4.5 ns
     - least base slack 2.295 ns (``llr_ready``), 0.5 ns needed at the new
       budgets and 1.3 ns at the base ones
   * - reset simulation
     - 401 samples of the eight control outputs, none unknown
   * - scan shift simulation
     - all nine chains flushed (656, 656, 656, 657, 657, 655, 656, 657 and
       49 flops)

Every bad case of ``tests/cases`` failed its check, as it must
(``make checks-bad``). Some things were not judged. Metal density was not
checked, because the block has no metal fill. The SRAMs are black boxes to
DRC and LVS. The SRAM data outputs are held to the design limit of 0.3 pF by
sign-off and to the data sheet's 64 fF by the flow itself (7.3 fF at most).
The scan chains were not proved equivalent, only flushed. Hold has 83 ps at
the fast corner, which is thin against a top-level clock that differs from
this block's.

After the run, the GDS writer was set to leave out time stamps, so the same
DEF now gives the same file, and the finish stage was given the check of the
SRAM output loads on extracted wires that placement already had. The DEF that
was signed off is unchanged by either, and the own checks gave the same
figures again after the extraction in the finish stage and the checks went
through a SPEF file, as OpenROAD itself times extracted wires. A run of
``signoff --only drc,lvs`` on the GDS without time stamps passed both.
