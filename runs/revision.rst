===========================================
Spare cells and the metal-only revision
===========================================

Release 1.4 puts spare cells into the base, so that a fault found after the
base layers are made can be fixed in metal, and makes the first such fix: the
lock check of the carrier loop (specification, Lock check), as a revision of
the routed base. This record gives what the spares cost the base, how the
revision was wired, and what it left. Figures are those of the flow at the
commit named with each run and, where marked, of the sign-off runs of
release 1.4 (run record Sign-off of release 1.4).

Spare cells in the base
=======================

The islands of the specification (Spare cells) are placed in the scan stage,
after the first placement and before the chains are ordered, so the spare
flops join the chains by location, and are fixed before the timing-driven
placement. 29 islands were placed, 10 of them in the closer boxes, with 679
cells and 6,902 um2. The layout log of the scan stage reads::

  spares: closer pitch over (1089, 253, 1375, 558)
  spares: closer pitch over (1808, 330, 2128, 534)
  spares: closer pitch over (1127, -19, 1405, 720)
  spares: no room for an island at (780, 561)
  ...
  spares: 29 islands, 10 of them closer, 679 cells with ties, 10 flops, 6902 um2

The pitches were chosen for a spare area of about 1% of the routed cells:
220 and 160 um gave 29 islands and 6,902 um2, 200 and 150 um gave 35 and
8,056 um2, and 240 and 150 um gave 23 and 5,748 um2 with only 13 islands
outside the closer boxes.

Routed standard-cell area of the base by kind (``scripts/area_record.py`` on
``9_final.v``), in um2:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3
     - release 1.4
   * - flops (scan)
     - 359,469
     - 359,502
   * - load-enable multiplexers
     - 27,630
     - 27,463
   * - logic
     - 222,440
     - 221,836
   * - clock tree and clock gates
     - 19,115
     - 18,300
   * - repair buffers
     - 51,204
     - 51,366
   * - hold padding
     - 6,991
     - 7,876
   * - ties and antenna diodes
     - 1,413
     - 1,424
   * - spare cells with their ties
     -
     - 6,902
   * - total, utilization
     - 688,262, 52.0%
     - 694,668, 52.2%

The spare flops are counted with the spares. The ten spare flops are clocked
by ``clk`` and sit in the chains (``scan: 5639 flops on clk``, ten more than
before).

The clock tree
--------------

With the islands fixed in the logic, the tree builder took a different
course. It kept the tree to the buffer family alone (``CTS-0934``: the tree
keeps to the families of ``sg13g2_buf_1``, which add 16% to its latency), with
991 buffers where release 1.3 had 1,340 buffers and inverters. Insertion at
the slow corner rose from 1.953 to 2.194 ns and skew from 0.233 to 0.258 ns.
The port budgets count from the mean register arrival, so every port path
whose capture register clocks early against that mean lost slack: the
extrinsic input (``ext_valid`` to ``ext_ready``) fell from 0.912 to 0.557 ns
and became the block's worst path, and the ECO headroom of ``llr_ready`` from
2.028 and 1.228 ns to 1.696 and 0.896 ns, all above their limits. A run
without the spare flops kept the buffer family too (latency 2.03 to 2.25 ns),
so the flops are not the cause.

A run that named the inverters to the tree builder as well (``-buf_list``
with ``sg13g2_inv_1`` to ``_16``) brought insertion back to 1.946 ns and
setup at slow to 0.931 ns, but the tree of 1,308 cells raised the power on
the workload to 27.055 mW (clock tree 6.036 mW), 1.9% above release 1.3's
26.54 mW against the 1% that the release allows. That setting was not kept.

The metal-only revision
=======================

``flow/fix.tcl`` reads the routed base, finds the nets by register name, and
wires for each new gate the nearest unused spare of its kind to the gate's
inputs, then destroys the wires of every touched net and routes them again
incrementally, with every other wire kept. The score bit of the issue bank
takes its window through the bank's own hold select, the second input of the
gate that keeps the register's value. The layout log reads::

  fix: hold select of the score bit is net9731
  fix: 60 spare gates wired, 179 nets touched
  cells of the base: 41749, changed or removed 0, added 0, spares used 60

.. list-table::
   :header-rows: 1

   * - function
     - spare gates
     - islands
   * - pass window on the score bit
     - 3 NOR, 4 AND, 1 OR
     - 15, 20
   * - pass distance at or above 114,688
     - 4 NOR, 4 AND, 1 NAND
     - 16, 17
   * - kept acquisition distance below 114,688
     - 4 NOR, 6 AND
     - 5, 12, 13, 16
   * - drain decode and hand-on select, three select buffers
     - 2 NOR, 4 AND, 3 buffers
     - 6, 14, 15
   * - ``loop_freq`` load, one multiplexer a bit
     - 24 multiplexers
     - 0, 6, 7, 10, 11, 14, 15, 19

With the touched nets kept on Metal3 to Metal5, the router rerouted 450 nets
in all (sign-off ``frozen`` of the release run), the 179 touched ones and
271 neighbours, among them leaf nets of the clock tree, on Metal1 to Metal5
and their vias; the first routing, on every signal layer, had moved 217. No
cell of the base was added, removed, moved or resized, the clock tree's
cells and sinks, the pins and the outline are those of the base, and
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged (sign-off
``frozen``). The router reported no violation and no antenna fault, so no
diode, which would be a new cell, was needed.

Timing of the new paths at sign-off's corner parasitics, from the stage's
reports: the ``loop_freq`` D pins kept 0.954 ns of setup slack at slow in
the first routing and 0.754 ns on Metal3 to Metal5, where the base has 1.928
ns, because each bit's multiplexer stands up to 230 um away in its island,
and 0.296 ns of hold at fast in the first routing. No cell was added on the
phase update of the loop, but with the new nets routed on Metal1 to Metal5
its worst path (``error_q[4][11]`` to ``loop_phase[27]``) read 0.778 ns
against the base's 0.800 ns: its launch and capture clocks each arrived
0.006 ns later, and its data 0.028 ns later, in steps of 1 to 5 ps over
eight of its 40 stages. The extracted capacitance of seven of its nets grew
by 0.1 to 0.7 fF beside the new wires, and the router moved one of them
(``_06119_``). Three attempts followed, each a run of the stage with the
phase path timed at sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - routing of the touched nets
     - phase update, slow (ns)
     - path of that figure
     - ``loop_freq`` D, slow (ns)
   * - base, no revision
     - 0.800
     - ``error_q[4][11]`` to ``loop_phase[27]``
     - 1.928
   * - Metal1 to Metal5 (first run)
     - 0.778
     - ``error_q[4][11]`` to ``loop_phase[27]``
     - 0.954
   * - double spacing (``create_ndr -spacing *2``) on the touched nets
     - 0.781
     - the phase update, path not recorded
     - 1.036
   * - Metal3 to Metal5, kept off the phase logic's lower wiring
     - 0.786
     - ``error_q[4][11]`` to ``loop_phase[27]``
     - 0.754
   * - both
     - not read
     - The 0.558 ns recorded for this attempt is the block's worst path,
       ``ext_valid`` to ``u_ext_in.ext_ready``, not the phase update.
     - not read

The rows of the base, the first routing and Metal3 to Metal5 were read again
on rebuilt layouts, with the phase update and the ``loop_freq`` D pins timed
alone by the worst-path script on the parasitics of a sign-off run of each
layout (run record Worst paths by group, Release 1.4). Every figure of these
three rows came out as in the table. The base and Metal3 to Metal5 were built
by ``make gds`` and ``make fix`` at commit dbfd55a. The first routing was
rebuilt at commit 48e85dd, whose stage routes the touched nets on every
signal layer, by the make target ``build/dabih_teq_fix/9_final.odb`` on the
same base. It gave the layout of the revision's first sign-off run (e81c95f3
by MD5). Sign-off's slack at ``loop_phase[27]`` is 0.801, 0.779 and 0.787 ns
on the three layouts.

The settings of the double-spacing attempt are not in the repository, so
neither it nor the attempt with both settings could be rebuilt. The 0.781 ns
of the double spacing stays as it was recorded for the phase update, whose
path in that run was not recorded. The 0.558 ns first recorded for both
settings lies within 2 ps of the extrinsic input's slack on every rebuilt
layout (0.557 ns on the base, 0.556 ns on both routings of the revision),
while the phase update read 0.778 to 0.800 ns on all of them. It is therefore
the block's worst path, and the phase update of that attempt is unknown. The
message of commit 9ad07ad gives the same 0.558 ns for both together.

The revision keeps the touched nets on Metal3 to Metal5 (commit 9ad07ad), the
better of the two attempts whose phase update was read, and still lengthens
the phase update by 0.014 ns, against the rule that it must not. That item
stays open. The revision also lengthens the rotation stage of the equalizer's
front, from ``u_dfe.fill[12]`` to ``g_turn_serial.product[18]``, by 0.130 ns
(0.786 to 0.656 ns at sign-off), because the pass window's NOR gate adds a
load of 18 fF to the flop of ``fill[12]``. It is the block's second path on
the revision (run record Worst paths by group, Release 1.4). The block's
worst path stays the extrinsic input. The reroute moved clock leaf wires,
which put insertion at 2.201 ns and skew at 0.261 ns (own clock check of the
release run).

Before the revision was wired to the patched RTL, random evaluation of the
touched registers' next states against the resynthesized patched RTL (3,000
states, then 1,500 in the hand-on states) found no difference, and sign-off's
``equiv`` then proved it. A first run of the stage showed a difference on
every ``loop_freq`` bit: that run had been overwritten by a rebuild of the
base in the revision's folder, which the make rules of the revision now keep
apart.

Mutants
=======

The revision's own draw in the sign-off run of release 1.4 (run record
Sign-off of release 1.4) caught 27 of 30 and every control mutant. All 12
and 15 survive as in the base. All 19 is ``u_preamble.finish_carry`` stuck
at 0 where step 2'd2 of the start-phase sum reads it as the carry of its
addition. Step 2'd1 clears that register
one step earlier, and it is not written again before step 2'd2, so the carry
is already 0 there and the mutant changes no output. The sign-off command
proved the same mutant equivalent in every draw of the base and the ECO from
release 1.1 on. On the revision its proof gave no answer, so the command
counts it as a survivor. A run of the mutants check alone on the revision
at commit 4483bf2 (``signoff run signoff/dabih_teq_fix.toml --only mutants``,
one thread, 1,186 s) drew the same mutants and gave the same result, 27 of 30
and 20 of 20 with all 12, 15 and 19 surviving::

  note: survivor 19 (all): .../src/rtl/teq_preamble.sv:727: u_preamble.finish_carry stuck at 0 in '2'd2: begin', in the logic of u_preamble.finish_carry

No bench case can catch an equivalent mutant, so none was added to
``eco/cases``, and ``tb/pending`` keeps the row with this reason.

``make fix-carry-proof`` binds an assertion into a copy of the preamble
(``tests/preamble_carry.sv``): out of reset, ``finish_carry`` is 0 whenever
``finish`` is 2. ``state``, ``peak`` and ``cordic_done`` are cut free, so
the proof holds for any sequence of them. The copy leaves out the
preamble's three concurrent assertions, which the formal front end does not
read, and its clock gates are modelled as always open. The registers under
proof are clocked by ``clk`` itself, so that model does not touch them. Both
targets of the proof run in CI.

.. list-table::
   :header-rows: 1

   * - copy of the revision's RTL
     - run
     - result
   * - as patched
     - ``make fix-carry-proof``
     - proved by k-induction at depth 4, in about 1 s
   * - step 2'd1 leaves the carry set (``tests/cases/finish_carry_kept.patch``)
     - ``make fix-carry-proof-bad``
     - assertion fails at step 3 of the base case, as it must
   * - mutant 19 exactly, the carry read in step 2'd2 tied to 0
       (``tests/cases/revision_19.patch``)
     - ``make fix-bench-copy PATCH=tests/cases/revision_19.patch RUN=...``
       with each of the twelve runs of the bench
     - ``BENCH PASS`` in all twelve
   * - the carry written in step 2'd2 cleared, so the start phase comes out
       one unit of 2^-16 cycle low (``tests/cases/start_phase_low.patch``)
     - ``make fix-start-phase-bad`` (``+test=workload``)
     - ``BENCH FAIL``, 19,462 of 24,448 LLR beats and 16 of the 32 tap values
       wrong

The last row is the change that ``tb/pending`` first gave as the mutant's
effect. The bench already catches it, and the workload run shows the
first wrong beat at data symbol 9 of the first pass::

  ERROR 380500.328 ns: workload: LLR beat 9 (pass 0, data symbol 9) expected last 0 data 407cdf, got last 0 data 407d1f

Left for later fixes
====================

The revision leaves 54 multiplexers, 60 AND, 57 NAND and 45 NOR gates, 58
inverters, 29 each of the OR, AOI, OAI and XOR gates, 26 buffers and all 10
flops. Within 300 um of ``loop_freq`` only 4 multiplexers remain (Spare
cells, review SP-1).

Not checked
===========

The spare cells are not simulated with their inputs tied (they are constant
and have no load), and the islands' reach was judged by distance only. The
revision's new gates were not given a timing margin of their own beyond the
sign-off limits.

The proof of mutant 19 covers the preamble alone and the one register that
the mutant reads. The copy with the start phase one unit low was run with
``+test=workload`` only, and the copy with mutant 19 in the simulator only,
not in the sign-off bench's simulator.
