==============================
ECO of the next stepping
==============================

The next stepping moves the 24 sample-in pins from the north end of the west
edge to the north edge, and raises the sample-in budget to 4.1 ns and the
LLR-out budget to 4.5 ns. ``make eco`` applies the change to the routed base
database, which stays as it was delivered, and writes the ECO layout into
``build/dabih_teq_eco``. ``make eco-signoff`` runs the sign-off command on its
own configuration and then the clock check of the base on the ECO layout.

The ECO script reads the base database with the ECO constraints, which are
the base functional constraints with the new port delays. It places the pins
on Metal4 at a pitch of 4.8 um, in the base order from ``smp_valid`` to
``smp_tag[1]``, running east from x = 109.9 um so that the row is centred over
the west band. The cells on each port net (the input buffer or hold delay,
``output130`` for ``smp_ready``, and seven antenna diodes) are moved to the
top row under their pin and join the sample-in region. Every other cell is
locked, so the legalizer moves only these, by at most 3.8 um from their
targets. The wires of the 24 port nets and the 24 nets behind their cells are
removed and routed again incrementally. Repair on the extracted wires then
found no slew, capacitance, setup or hold violation, so no cell was added or
resized, and nothing was routed a second time. Fill and the supply
connections end the script.

Without the sample-in region, the legalizer placed the moved cells below it,
up to 361 um from their pins, because the region keeps other cells out. Hold
repair with the base margin of 0.15 ns added 480 hold buffers on paths that the ECO had
not touched. The script therefore adds the moved cells to the region and
repairs hold only where it fails.

Results
=======

Slack is the router's, on its own extraction, at the ECO budgets, with setup
at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, base (ns)
     - setup, ECO (ns)
     - hold, base (ns)
     - hold, ECO (ns)
   * - sample-in inputs
     - 2.435
     - 2.402
     - 0.181
     - 0.196
   * - ``smp_ready``
     - 2.852
     - 2.884
     - 0.224
     - 0.212
   * - ``llr_ready``
     - 1.495
     - 1.495
     - 0.185
     - 0.185
   * - LLR outputs
     - 2.071
     - 2.071
     - 0.272
     - 0.272

The sample-in inputs lose 0.033 ns where 0.19 ns was allowed for the wire to
the moved pins, because the port cells moved with the pins and the longer
wire is driven by them. The worst sample-in path ends at a port flop about
240 um below its pin:

.. code-block:: text

   Startpoint: smp_q[9] (input port clocked by clk)
   Endpoint: u_sample_in.port_entry[19]$_DFF_PP0_
        4.100    5.765 v input external delay
        0.791    6.566 v input70/X (sg13g2_dlygate4sd3_1)
                 2.402   slack (MET)

The LLR paths were not touched, so their slack is that of the base at the new
budgets.

.. list-table::
   :header-rows: 1

   * - cells (fill left out)
     - count
   * - cells of the base
     - 42,188
   * - added
     - 0
   * - moved
     - 31
   * - resized or removed
     - 0
   * - budget for added and moved cells (4%)
     - 1,687
   * - flops added
     - 0

``make eco-budget`` counts these from the two DEF files, and
``make eco-budget-bad`` shows that it fails a copy of the ECO layout in which
one flop is renamed, which reads as an added flop:

.. code-block:: text

   FAIL: flop u_sample_in.smp_ready_copy (sg13g2_sdfrbpq_1) is added
   eco budget: FAIL

The sign-off command counts 24 cells moved and 49 nets rerouted, because it
leaves the antenna diodes out. The ECO netlist equals the base netlist but
for the fill cells, so the scan shift and reset simulations of the base hold
for it. The clock check gives the base figures at both corners (insertion
1.731 ns and skew 0.192 ns at the slow corner).

Sign-off
========

The whole run of the ECO configuration took 27 minutes on eight threads,
nearly all of it in the DRC deck, which ran beside the other checks. Every
check passed but ``record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 100 s
   PASS  sdc          21 of 21 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 218 s
           note: placement: frozen.except allows 24 changes
   PASS  lvs          10 of 10 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1634 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dabih_teq_eco: run once with --record, and commit it
   SIGNOFF FAIL dabih_teq_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The sign-off figures are a setup slack of 0.823 ns at the slow corner and a
hold slack of 0.083 ns at the fast one, the same as the base's.

A second whole run, with ``--record``, on the ECO layout rebuilt by the final
script, wrote the ECO's 18 rows into the record and passed the same 30
checks. It failed only on the pending row for the missing record, which the
first run had called for and which is now removed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 187 s
   PASS  lvs          10 of 10 items passed, 554 s
   PASS  drc          3 of 3 items passed, 1617 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row dabih_teq_eco:record:run: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dabih_teq_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A run that ends with SIGNOFF PASS on the ECO configuration, with the record
in place, has not been made yet, so the ECO is not signed off.

What was not checked
====================

The kit's strict antenna deck was not
run on the ECO's GDS, the DRC deck left density out, and the scan shift and reset simulations were not run
again, because the netlist is unchanged.
