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
the base functional constraints with the new port delays, and times it at
sign-off's corner parasitics of the base. It places the pins on Metal4 at a
pitch of 4.8 um, in the base order from ``smp_valid`` to ``smp_tag[1]``,
running east from x = 109.9 um so that the row is centred over the west band.
The cell on each port net (the input buffers ``input51`` to ``input73`` and
``output130`` for ``smp_ready``) is moved to the top row under its pin and
joins the sample-in region. Every other cell is locked, so the legalizer
moves only these. The wires of the 24 port nets and the 24 nets behind their
cells are removed and routed again incrementally. The layout is then
extracted as sign-off extracts it, and repair on those parasitics found no
slew, capacitance, setup or hold violation, so no cell was added or resized,
and nothing was routed a second time. Fill and the supply connections end the
script.

Without the sample-in region, the legalizer placed the moved cells below it,
up to 361 um from their pins, because the region keeps other cells out. Hold
repair with the base margin added hundreds of hold buffers on paths that the
ECO had not touched. The script therefore adds the moved cells to the region
and repairs hold only where it fails. On the correlated figures no endpoint
fails (worst 0.146 ns at fast), so the decision stands and adds nothing.

Results
=======

Slack at the ECO budgets on sign-off's corner parasitics, with setup at the
slow corner and hold at the fast one, from the ECO script of commit 9aa0202:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, base (ns)
     - setup, ECO (ns)
     - hold, base (ns)
     - hold, ECO (ns)
   * - sample-in inputs
     - 2.716
     - 2.583
     - 0.160
     - 0.147
   * - ``smp_ready``
     - 2.654
     - 2.761
     - 0.191
     - 0.164
   * - ``llr_ready``
     - 1.452
     - 1.452
     - 0.161
     - 0.161
   * - LLR outputs
     - 2.023
     - 2.023
     - 0.224
     - 0.224

The sample-in inputs lose 0.133 ns where 0.19 ns was allowed for the wire to
the moved pins, because the port cells moved with the pins and the longer
wire is driven by them. The LLR paths were not touched, so their slack is
that of the base at the new budgets.

.. list-table::
   :header-rows: 1

   * - cells (fill left out)
     - count
   * - cells of the base
     - 42,960
   * - added
     - 0
   * - moved
     - 24
   * - resized or removed
     - 0
   * - budget for added and moved cells (4%)
     - 1,718
   * - flops added
     - 0

``make eco-budget`` counts these from the two DEF files, and
``make eco-budget-bad`` shows that it fails a copy of the ECO layout in which
one flop is renamed, which reads as an added flop:

.. code-block:: text

   FAIL: flop u_sample_in.smp_ready_copy (sg13g2_sdfrbpq_1) is added
   eco budget: FAIL

No clock cell moved, and the sign-off ``frozen`` check holds the logic, the
clock tree, placement, pins and pin order against the base but for the 24
sample-in pins and their 24 port cells. The ECO netlist equals the base
netlist but for the fill cells, so the scan shift and reset simulations of
the base hold for it. The clock check gives the base figures at both corners
(insertion 1.821 ns and skew 0.236 ns at the slow corner).

Sign-off
========

The first runs of the ECO configuration, on the base of commit 5df2128,
passed 30 checks each but never ended in SIGNOFF PASS: the first lacked the
record, and the second failed on the pending row that the first had called
for.

The ECO built from the correlated base in a clean clone of 150f30e failed
``frozen`` alone, because the rebuilt base buffers ``smp_tag[1]`` by
``input73`` where the old base had a hold buffer, so the moved cell was not
in the configuration's list of changes:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 189 s
           fail placement: 1 changes: input73 (was 238.08 1186.92 MX, is 109.92 1428.84 MX)
           fail listed: 1 frozen.except names that match no change: hold12209

With the list naming ``input73``, the whole run of ``make eco-signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 9aa0202 ended in SIGNOFF PASS,
and the clock check and the change budget passed on the same layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 158 s
           note: placement: frozen.except allows 24 changes
   PASS  drc          3 of 3 items passed, 1322 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   added or moved 24 of at most 1718 (4%)
   flops added 0
   eco budget: pass

The sign-off figures are a setup slack of 1.135 ns at the slow corner and a
hold slack of 0.146 ns at the fast one, against 1.135 ns and 0.147 ns for the
base.

What was not checked
====================

The kit's strict antenna deck was not run on the ECO's GDS, the DRC deck left
density out, and the scan shift and reset simulations were not run again,
because the netlist is unchanged.

On the metal-only revision (release 1.7)
========================================

From release 1.7 ``make eco`` starts from the routed revision
(``build/dabih_teq_fix``) instead of the routed base, so that the next
stepping keeps the lock check (specification, Floorplan, ECO of the next
stepping). The script, its constraints and its steps are those above; only
the database and the parasitics that it reads are the revision's. The ECO's
sign-off configuration reads the revision's patched RTL, bench and cases and
its synthesized netlist, and its ``frozen`` check starts from the revision's
routed DEF. The figures below come from the layout built at commit 2c2a6cb
(``9_final.odb`` 2d58bcc0 by MD5) and its sign-off run at that commit
(``signoff run signoff/dabih_teq_eco.toml``, 7 threads, SIGNOFF PASS with 31
checks), and from the record run at commit a451737 on the same layout. From
commit 847d6cd the stage sets ``dont_touch`` on the revision's spare gates
and its 60 ``fix_*`` nets before its repair (design review, DQ-29); the
layout rebuilt with it has the same DEF, GDS and netlist by MD5 (8fbd5443,
e310ecf6, 47e14a30), and only the database differs (95d7bfa5), by the
flags.

Ports at the next stepping's budgets, from the ECO script on sign-off's
corner parasitics (setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, revision (ns)
     - setup, ECO (ns)
     - hold, revision (ns)
     - hold, ECO (ns)
   * - sample-in inputs
     - 2.327
     - 2.261
     - 0.214
     - 0.225
   * - ``smp_ready``
     - 2.714
     - 2.766
     - 0.192
     - 0.179
   * - ``llr_ready``
     - 0.915
     - 0.915
     - 0.276
     - 0.276
   * - LLR outputs
     - 2.002
     - 2.002
     - 0.172
     - 0.172

The worst-path script on the parasitics of the ECO's sign-off run (``make
worst-paths-eco``) gives, at slow, 2.262 ns for the sample-in inputs,
2.786 ns for ``smp_ready``, 0.915 ns for ``llr_ready``, 2.002 ns for the LLR
outputs and 0.556 ns for the extrinsic input, which is the block's worst
path as on the revision.

Changes against the revision, by the project's count (``make eco-budget``)
and by sign-off's (``frozen``):

.. list-table::
   :header-rows: 1

   * - cells (fill left out)
     - project
     - sign-off
   * - cells of the revision
     - 41,749
     -
   * - added
     - 0
     - 0
   * - moved
     - 25
     - 24
   * - resized or removed
     - 0
     - 0
   * - budget for added and moved cells (4%)
     - 1,669
     -
   * - flops added
     - 0
     -
   * - nets rerouted
     -
     - 48

The project counts the antenna diode ``ANTENNA_3`` on ``smp_q[6]`` as moved,
sign-off does not. The moved cells are the same 25 as those of release 1.6's
ECO on the base, by name (compared from both DEF pairs of the release 1.6
clean run and of this layout), and the repair after the reroute again added
nothing. None of the revision's 60 wired spare gates moved.

The carrier loop's paths, timed by ``make lock-check-paths`` at slow on the
parasitics of each layout's sign-off run (the revision's from the release 1.6
clean run, whose layout this revision equals byte for byte):

.. list-table::
   :header-rows: 1

   * - path group
     - revision (ns)
     - ECO (ns)
   * - phase update (to ``loop_phase``)
     - 0.786
     - 0.786
   * - ``loop_freq`` D pins
     - 0.754
     - 0.754
   * - lock check (``distance`` to ``loop_freq``)
     - 2.685
     - 2.685
   * - rotation stage (to ``g_turn_serial``)
     - 0.655
     - 0.655

The ECO leaves the revision's carrier loop as it is. The revision's losses
against the base (phase update 0.014 ns, rotation stage 0.130 ns; run record
Spare cells and the metal-only revision) remain in the ECO.

Sign-off of the ECO on the revision: setup slack 0.556 / 1.326 / 1.767 ns
at slow / typical / fast in ``func`` (worst path the extrinsic input) and
7.028 / 7.458 / 7.709 ns in ``shift``; hold 0.376 / 0.240 / 0.148 ns in
both modes. The bench ran the base cases and the revision's own (lock cases
and the two slip draws) on the revision's RTL, ``gatesim`` ran them on the
revision's synthesized netlist and the ECO's routed netlist, ``equiv``
proved the routed netlist equal to the revision's synthesized one, and
``rtl`` compared that netlist with the patched RTL (5,222 of 5,667 register
next states proved, the rest left to 64 random runs of 20,000 cycles, with no
difference). Coverage 99.75% of lines and
99.27% of branches; mutants 27 of 30 and 20 of 20 control, with all 12, 15
and 19 surviving as in the revision's draw (the proof of ``make
fix-carry-proof`` covers 19). The clock check gives insertion 2.201 ns and
skew 0.261 ns at slow (0.978 and 0.196 ns at fast), the revision's. Power
on the workload is 26.704 mW, of which the clock tree takes 5.767 mW
(21.6%), and the workload's burst takes 68,955 nJ in 2.582 ms, against
26.683 mW and 68,901 nJ for the revision and 26.718 mW and 68,991 nJ for
release 1.6's ECO on the base.

Not checked here: the reset and scan simulations were not run on the ECO
netlist, which equals the revision's but for fill; the hold figure of the
worst-path script at fast (0.118 ns, ``u_cfg_port.u_req_sync.q`` to
``scan_out[4]`` in ``func``) is an output that sign-off does not time in
``func``, and it was not traced further.
