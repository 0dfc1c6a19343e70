==========
Dabih-TEQ4
==========

Dabih-TEQ4 is the RTL of release 1.3 with ``LANES`` at 4, laid out by the
base's flow with the settings of ``flow/dabih_teq4.tcl`` (``make teq4``,
build folder ``build/dabih_teq4``). Synthesis gives 43,378 cells without
the SRAMs, 6,090 of them registers, and 651,000 um2. Its estimate keeps
0.08 ns of slack, on the path from the operand register ``lane_opd_i`` into
the first multiplier stage of lane 1. Release 1.5 laid it out for the
current stepping; release 1.6 lays the same netlist out again for the next
stepping's top (section Next stepping). The sections Outline to Bench and
mutants describe release 1.5's layout unless they say otherwise.

Outline
=======

A first run placed the netlist on a trial core of 5,536 sites by 391 rows,
with the base's regions and an 89 um wider centre column. Placement held
778,435 um2 of standard cells (1,979,235 um2 with the SRAMs), spares
included. The base grew by 1.056 from placement (657,788 um2) to routing
(694,688 um2) in release 1.4. At that factor and 52% the core needs
3,890,000 um2, and at 1.8:1 it is 5,513 sites by 389 rows, 2,646.24 by
1,470.42 um. The routed layout came to 826,423 um2 of cells, 52.10% of the
core, against the 822,100 um2 expected, and release 1.6's to 824,039 um2,
52.0%.

The trial placement's worst paths were the ``llr_ready`` inputs (-0.130 ns),
timed against the 5.0 ns that the base's flow adds to keep room for its ECO,
0.5 ns beyond the next stepping's 4.5 ns, so they kept about 0.37 ns at 4.5
ns. The release 1.5 flow read the block's budgets alone. The next worst
were the rotation stage's registered step (0.177 ns) and the sign-LMS update
of lane 1 (0.232 ns).

.. figure:: dabih_teq4_layout.png

   Routed layout of Dabih-TEQ4 for the next stepping, 2,666 by 1,493 um at
   1.5 um a pixel (``make teq4-picture`` on the layout of the record run at
   commit 18dc889), with the sample-in pins on the north edge over the west
   band.

.. figure:: dabih_teq4_units.png

   The same layout with the cells coloured by unit, in the colours of the
   base's picture (specification, Floorplan).

   The four lanes (cyan) fill the south band under the centre column and the
   west end of the extrinsic stack, with the lane sum and the slicer at their
   east end. The sample port (red) lies in its strip under the north pins,
   and the extrinsic port (lime) and the demapper's output stage (maroon) in
   their strips at the east pins. The 33 islands of spare cells are the black
   bars (specification, Four-lane derivative). Release 1.5's pictures stand
   in its commit.

Spare cells
===========

The spare cells follow the base's rule on the derivative's first placement
(specification, Four-lane derivative). The larger south band and the wider
box of the pass control and the registers give more islands. Counts and
area by kind in the routed netlists of release 1.5 (cells named
``spare_``); release 1.6's first placement gives 33 islands, 14 of them
closer, with 791 cells and 8,201 um2:

.. list-table::
   :header-rows: 1

   * - cell
     - base, count
     - base, um2
     - Dabih-TEQ4, count
     - Dabih-TEQ4, um2
   * - ``sg13g2_mux2_1``
     - 78
     - 1,415
     - 114
     - 2,068
   * - ``sg13g2_and2_1``
     - 78
     - 708
     - 114
     - 1,034
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 58 each
     - 1,158
     - 76 each
     - 1,518
   * - ``sg13g2_xor2_1``
     - 29
     - 421
     - 38
     - 552
   * - ``sg13g2_a22oi_1``
     - 29
     - 316
     - 38
     - 414
   * - ``sg13g2_buf_2``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
     - 29 each
     - 1,052
     - 38 each
     - 1,380
   * - ``sg13g2_sdfrbpq_1``
     - 10
     - 635
     - 19
     - 1,207
   * - tie cells (``sg13g2_tielo``, ``sg13g2_tiehi``)
     - 155, 10
     - 1,198
     - 209, 19
     - 1,655
   * - total
     - 679 in 29 islands
     - 6,902
     - 931 in 38 islands
     - 9,825

Area
====

Routed standard-cell area by kind in um2, from ``scripts/area_record.py`` on
the routed netlists of the base of release 1.4 (run record Spare cells and
the metal-only revision) and of the derivative's record run at commit
f219f69:

.. list-table::
   :header-rows: 1

   * - kind
     - base of release 1.4
     - Dabih-TEQ4
   * - flops with scan
     - 359,502
     - 387,344
   * - load-enable multiplexers
     - 27,463
     - 27,080
   * - logic
     - 221,836
     - 309,134
   * - clock tree and clock gates
     - 18,300
     - 20,100
   * - repair buffers
     - 51,366
     - 60,405
   * - hold padding
     - 7,876
     - 11,128
   * - ties and antenna diodes
     - 1,424
     - 1,408
   * - spare cells with their ties
     - 6,902
     - 9,825
   * - total
     - 694,668
     - 826,423

Clock tree
==========

The first full run used the base's tree settings. The tree builder kept to
buffers alone and reported that this choice lengthened the tree:

.. code-block:: text

   [INFO CTS-0934] ... the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
   [WARNING CTS-0946] These families add 28 % to the latency of the tree.
   [INFO CTS-0901]  Latency 2247.9 - 2802.6 ps, skew 554.7 ps, ...

The own clock check then failed: 2.741 ns of insertion against the limit of
2.7 ns, with 0.455 ns of skew. Six cell lists were built on the same
placement (the derivative's at commit 0ebeaad), each from a settings file
outside the repository that read ``flow/dabih_teq4.tcl`` and set
``cts_buffers``, and each was run from the tree through routing. Insertion
and skew are the own clock check's at the slow corner, setup and hold the
flow's at sign-off's corner parasitics. The tree's power is the router's estimate at global
route with its default switching activity, which compares the trees but is
not the workload's power.

.. list-table::
   :header-rows: 1

   * - cells
     - tree cells
     - tree area (um2)
     - insertion (ns)
     - skew (ns)
     - setup, slow (ns)
     - hold, fast (ns)
     - tree power (mW)
   * - the tree builder's own (``buf_1`` to ``buf_16``)
     - 1,190
     - 21,593
     - 2.741
     - 0.455
     - 0.746
     - 0.129
     - 6.86
   * - ``buf_4``, ``buf_8``, ``buf_16``
     - 1,160
     - 20,524
     - 2.534
     - 0.435
     - 0.757
     - 0.148
     - 7.00
   * - ``buf_2`` to ``buf_16``, ``inv_2`` to ``inv_16``
     - 1,216
     - 18,131
     - 2.421
     - 0.467
     - 0.861
     - 0.148
     - 6.73
   * - ``buf_8``, ``buf_16``
     - 1,073
     - 26,398
     - 2.385
     - 0.260
     - 0.891
     - 0.148
     - 8.30
   * - ``inv_4``, ``inv_8``, ``inv_16``
     - 1,290
     - 20,619
     - 1.869
     - 0.482
     - 0.209
     - 0.145
     - 6.65
   * - ``buf_4``, ``buf_8``, ``buf_16``, ``inv_4``, ``inv_8``, ``inv_16``
     - 1,251
     - 19,082
     - 2.283
     - 0.251
     - 0.640
     - 0.148
     - 6.98
   * - ``buf_8``, ``buf_16``, ``inv_8``, ``inv_16``
     - 1,093
     - 24,300
     - 2.022
     - 0.335
     - 0.714
     - 0.148
     - 7.92

The four inverters of drive 2 to 16, which gave the base's placement its
shortest tree (run record Clock tree of ``clk``), stopped the tree builder
on this placement with ``CTS-0900`` (the tree does not reach its root).
Inverters of drive 4 to 16 gave the shortest tree, but the extrinsic input fell from
1.136 to 0.210 ns. In that path the capture clock reached
``u_ext_in.ext_ready`` at 1.339 ns, against the mean arrival of 1.554 ns
from which the input budget counts. Large buffers alone gave the most setup
slack, 0.25 ns more than the list taken, and little skew, at 19% more tree
power and 38% more tree area than the list taken, and with 0.08 to 0.09 ns
less on the extrinsic and ``llr_ready`` inputs. The mixed list of drive 4 to
16 was taken, as the best balance of the four figures the tree is judged
by: insertion, skew, the port paths and power. It has the least skew, 0.46
ns less insertion than the builder's own tree, port slacks of at least
1.16 ns, within 0.22 ns of the builder's own tree (table below), and tree
area and power within 2% of the builder's own. Its setup slack is the lowest of the
lists that meet the margins, again on the lane sum, and leaves 0.23 ns above
the margin of 0.41 ns.

Port paths at the slow corner on the flow's extraction (ns):

.. list-table::
   :header-rows: 1

   * - cells
     - extrinsic in
     - ``ext_ready``
     - ``llr_ready``
     - LLR out
     - sample in
   * - the tree builder's own
     - 1.136
     - 1.311
     - 1.527
     - 2.873
     - 3.197
   * - ``buf_2`` to ``buf_16``, ``inv_2`` to ``inv_16``
     - 1.156
     - 1.247
     - 1.714
     - 2.704
     - 3.230
   * - ``buf_8``, ``buf_16``
     - 1.073
     - 1.373
     - 1.481
     - 2.754
     - 3.162
   * - drive 4 to 16, both kinds (taken)
     - 1.161
     - 1.280
     - 1.559
     - 2.653
     - 3.098

The derivative's full flow with the list in its settings (commit f219f69)
rebuilt the experiment's layout exactly (same DEF by MD5).

Lane sum
========

After routing, the worst path is the lane sum for four of the six lists,
from a lane's product register (``prod_r``, ``prod_i`` or ``prod_valid``)
to ``u_dfe.y0_r`` or ``y0_i``, and so it was at global route with the
builder's own tree. With inverters alone it is the extrinsic input, and with
both kinds of drive 2 to 16 the rotation stage (``run_state`` to
``g_turn_parallel.sine``). The placer put the sum at the east end of the lanes, by the slicer
and towards the demapper, about 600 um from lanes 0 and 1. A region that
held the sum's registers (``acc_*``, ``y0_*``, ``sum_*``, 84 cells) in a box
between the two lane pairs was tried with the large-buffer tree, from a
region added to the floorplan stage for that run and not kept. It lost
slack at every stage and was stopped after global routing:

.. list-table::
   :header-rows: 1

   * - placement of the sum
     - after the tree (ns)
     - global route (ns)
     - overflow before rerouting
   * - free
     - 0.730
     - 0.294
     - 536
   * - in a box between the lane pairs
     - 0.407
     - 0.084
     - 1,235

Held in the middle, the sum pulled the slicer and the decision feedback
with it, away from the demapper, and the lanes' products and the feedback
crowded one place.

Bench and mutants
=================

The bench, its 21 cases and the twelve runs are the base's, run at four
lanes. Sign-off's ``bench`` passed every run (4.0 cycles a symbol, 19 cycles
of turnaround), coverage reached 99.75% of lines and 99.26% of branches,
and the mutant draw at four lanes caught 27 of 30 and 19 of 20 control
mutants, with one more proved equivalent. Survivors 12, 15 and control 110
are those of the base (``tb/pending``); control 110 is caught at three
lanes only.

Mutant 3 clears bit 5 of the soft mapper's ``b_mean_r`` in every cycle in
which ``a_valid`` is low. The register changes only while ``b_valid`` is
low, and an output queue entry takes ``push_entry`` only on a push while
``scan_en`` is low, so no output changes. All twelve bench runs pass with it
at four lanes, although the workload run clears a set bit 26,224 times. The
same change is the base's all 4, which the two-lane draw sets aside by the
sign-off command's rule for changes that only scan mode shows, with a proof
of 0.02 s. At four lanes that analysis gave no answer within its 18 s limit,
and a larger ``patience`` does not raise that limit. The bench names its
cases itself and holds ``scan_en`` low, so no case can catch the mutant, and
it stays in ``tb/pending``. No proof of the project's own decides it: a
property proof of the soft mapper and a bounded search were stopped after 20
and 15 minutes without an answer, and a comparison of the soft mapper with
and without the mutant on random inputs found no difference in 1.2 million
cycles with ``scan_en`` low, and 16,039 differing cycles with it high.

.. list-table::
   :header-rows: 1

   * -
     - two lanes (base)
     - four lanes
   * - verdict of this change
     - all 4, set aside
     - all 3, survived
   * - all draw
     - 27 of 30, one equivalent, one set aside
     - 27 of 30, one equivalent
   * - control draw
     - 19 of 20
     - 19 of 20

Next stepping (release 1.6)
===========================

Release 1.6 lays the derivative out again from its netlist for the next
stepping's top (specification, Four-lane derivative, Ports): the sample-in
pins on the north edge at the ECO's positions, the next stepping's budgets
as the functional constraints, and the port flops at their pins. Figures in
this section are from the derivative's record run at commit 18dc889 unless
a trial is named. Trials were judged at placement with ideal clocks, at the
next stepping's budgets (4.5 ns on ``llr_ready``, 5.3 ns on the extrinsic
input), with ``make path-detail`` and ``make port-flops``, and the last two
after routing.

The ``llr_ready`` path
----------------------

On release 1.5's placement the path from ``llr_ready`` kept 1.203 ns at
4.5 ns. Its cause was the place of its cells, not their number: the pin's
buffer stood 421 um from the pin, and the load-enable gates and the LLR
port flops 350 um north of it, by the top of the back region, where the
demapper's own valid (``arrive``) comes from:

.. code-block:: text

   release 1.5, placement                 delay (ns)
   llr_ready port at (2666, 755)           0.108
   wire 421 um to input40/A                0.010
   input40 sg13g2_buf_1 at (2592, 1102)    0.163
   _69374_ nand2b_1 at (2587, 1102)        0.230   port_free
   _69375_ nand2_1 at (2574, 1102)         0.318
   _69376_ inv_2, rebuffer4048, 4049       0.597   enable, fan-out 6 to 8
   _75033_ a22oi_1, _75034_ o21ai_1        0.364   data select
   u_demapper.llr_last D at (2574, 1079)           slack 1.203

A first trial put only the port flops into a strip at the pins. The flops
moved, but the gates between pin and flops were drawn halfway to the
demapper, and the path grew to seven cells and 1,415 um of wire (276 um to
the buffer, 472 um to the enable at (2606, 1102), 470 um back to the data
select and 197 um to the flop), 0.631 ns. The gates from the pin to its
flops and the pin's buffer then joined the strip (76 gates of
``llr_ready``), which keeps the path inside it:

.. code-block:: text

   release 1.6, placement                 delay (ns)
   llr_ready port at (2666, 755)           0.013
   wire 30 um to input40/A                 0.000
   input40 sg13g2_buf_1 at (2643, 762)     0.111
   _69374_ nand2b_2 at (2640, 765)         0.182   port_free
   _69381_ nor2b_1 at (2620, 777)          0.280
   _69382_ inv_1 at (2619, 784)            0.291   enable, 43 um to the select
   _69433_ a22oi_1, _69435_ o21ai_1        0.325   data select
   u_demapper.llr_data[14] D at (2606, 845)        slack 1.808

Routed, a trial with the same placement rule kept only 0.791 ns on sign-off's
slow parasitics, against release 1.5's 0.759 ns. The wire was gone (55 um
to the buffer, against 420 um), but the tree stage's hold repair, at its
margin of 0.15 ns on placement estimates, had made the pin's buffer a delay
cell (``sg13g2_dlygate4sd3_1``, 0.616 ns at slow), because the flops now
stand at the pin and the minimum input delay is 0 ns. Hold at fast was then
0.332 ns, three times the margin of 0.10 ns. The extrinsic input was padded
the same way (0.675 ns on ``ext_last``'s buffer) and kept 0.986 ns, below
release 1.5's 1.161 ns. The tree and global-route stages of the derivative
now time the hold of these inputs from 0.25 ns, and only the last repair, on
sign-off's parasitics, pads them to the margin. With that the routed path
keeps 1.501 ns and the extrinsic input 1.249 ns (sign-off's parasitics,
``make teq4-worst-paths``):

.. code-block:: text

   release 1.6, routed, sign-off's slow parasitics   delay (ns)
   llr_ready port at (2666, 755)                      0.014
   input40 sg13g2_buf_1 at (2643, 762), 30 um          0.117
   hold17814 sg13g2_buf_1 at (2639, 769)               0.108   hold pad
   _69374_ nand2b_2, _69381_ nor2b_1, _69382_ inv_1    0.774   port_free, enable
   _69433_ a22oi_1, _69435_ o21ai_1                    0.346   data select
   u_demapper.llr_data[14] D at (2606, 845)           slack 1.501
   launch at the mean arrival 1.887, capture 1.719, setup 0.354, 163 um of wire

Hold at fast is then 0.149 ns on ``llr_ready`` and 0.157 ns on the
extrinsic input. The extrinsic input's worst path is ``ext_valid`` to the
ready flop, through a ``sg13g2_dlygate4sd2_1`` of 0.301 ns at the pin and a
hold buffer of 0.153 ns before the flop.

Port flops
----------

Manhattan distance from each pin's centre to its flops' centres, the
farthest of each group (``make port-flops`` on the routed layouts; for
``llr_ready`` every flop that it reaches):

.. list-table::
   :header-rows: 1

   * - group
     - base, release 1.4 (um)
     - Dabih-TEQ4, release 1.5 (um)
     - Dabih-TEQ4, release 1.6 (um)
   * - sample in
     - 443.3
     - 381.7
     - 158.1
   * - ``smp_ready``
     - 413.0
     - 365.5
     - 152.4
   * - LLR out
     - 277.2
     - 385.2
     - 111.6
   * - ``llr_ready``
     - 416.2
     - 447.8
     - 143.8
   * - extrinsic in
     - 417.2
     - 395.5
     - 88.3
   * - ``ext_ready``
     - 372.3
     - 370.3
     - 39.3

Every port flop of the derivative stands in its strip, which the check
holds (``PORT_FLOP_REGIONS=1``). The farthest flops of the sample and LLR
groups stand at the other end of their strip from their pin, because the
strips are as long as the pin rows. The base's port flops are not moved: the
base is rebuilt byte for byte.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial (placement, ideal clocks)
     - ``llr_ready`` (ns)
     - extrinsic in (ns)
     - farthest port flop, sample / LLR / extrinsic (um)
   * - release 1.5's placement
     - 1.203
     - 1.498
     - 398 / 448 / 396
   * - one strip at the east pins for the port flops alone, 40 um deep
     - not timed
     - not timed
     - 398 / 161 / 177
   * - two strips split at the middle, 50 um deep; sample strip 60 um
       deep across the west band
     - 0.631
     - 0.937
     - 118 / 167 / 69
   * - and the gates from each input pin with the pin's buffer in the strips
     - 1.726
     - 1.741
     - 181 / 149 / 60
   * - and the sample strip cut to the pins and 40 um each side
     - 1.768
     - 1.813
     - 161 / 137 / 65
   * - and the back region ending at the east strips; routed: 0.791 and
       0.986 ns
     - 1.743
     - 1.762
     - 161 / 137 / 65
   * - and the inputs' hold padded at the last repair only, strips 70 um
       deep (release 1.6); routed: 1.501 and 1.249 ns
     - 1.808
     - 1.759
     - 158 / 144 / 88

In the one-strip trial the ready flop and the valid flop of the extrinsic
port went to the strip's north end, by the deinterleaver, 150 to 177 um from
their pins, so the strip was split at the middle of the edge. The fifth
trial was routed and sent to sign-off, whose ``placement`` check failed:

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 61 s
           fail legal: check_placement: region placement (238): _69374_, _69375_ and 236 more

The east strips lay inside the back region's box, and the legalizer gives a
place that two regions share to one of them, so 238 cells, the gates of
the LLR strip among them, read as outside their region. The back region now
ends where the east strips begin. That layout then passed sign-off (29
checks) and is the routed trial above. At 50 um the LLR strip was filled to
71% of its rows, above the placer's density of 0.7, so the strips were made
70 um deep for the last trial.

Constraints
-----------

The flow times the derivative at the next stepping's budgets
(``constraints/eco_func.sdc``) with no later budget on top, because the
trial placements kept 1.7 ns or more on ``llr_ready`` and on the extrinsic
input at these budgets, with ideal clocks, more than four times the 0.41 ns
that the block keeps.

Not checked
===========

The tree lists were compared on one placement, and their power by the
router's default activity, not on the workload. Global routing overflow was
cleared by the router's rerouting passes in every run and is not compared
further.

Lock check (release 1.7)
========================

Release 1.7 builds the derivative from the frozen RTL with the revision's
lock check (specification, Four-lane derivative). ``make teq4`` copies
``rtl/``, the bench and the cases into ``build/dabih_teq4/src``, applies
``eco/lock_check.patch`` and ``eco/bench.patch`` without fuzz, adds the
revision's cases and sets ``LANES`` to 4, and synthesizes and lays out that
copy with the settings of release 1.6. Figures in this section come from the
layout built at commit 2c2a6cb (``9_final.odb`` 12249a5c by MD5) and its
sign-off run at commit 7a41c77 (``signoff run signoff/dabih_teq4.toml``,
7 threads, SIGNOFF PASS with 30 checks), with timing on that run's
parasitics unless the flow's own figures are named.

Bench, coverage and mutants
---------------------------

Sign-off's bench ran the twelve runs of the base on the patched RTL at four
lanes, with the revision's cases in the carrier run (lock handed on, kept,
false acquisition, below and above the limit) and in the extrinsic run
(the two slip draws and the case at the limit's margin): every run ended in
``BENCH PASS``, and ``gatesim`` passed all twelve on the synthesized and the
routed netlist from four starts each. Coverage reached 99.75% of lines
(2,023 of 2,028) and 99.26% of branches (810 of 816).

.. list-table::
   :header-rows: 1

   * - draw at four lanes
     - release 1.6, without the check
     - release 1.7, with the check
   * - all
     - 27 of 30
     - 27 of 30 (12, 15 and 19 survive, 3 set aside)
   * - control
     - 19 of 20
     - 20 of 20 (96 proved equivalent)

The draw changed with the RTL. Mutant 3, the soft mapper's ``b_mean_r[5]``
cleared while ``a_valid`` is low, is drawn again, and the command's
scan-mode analysis now finishes and sets it aside, where at release 1.6 it
gave no answer; no case catches it (``tb/pending``). Mutant 19 is the
revision's (``u_preamble.finish_carry``), which ``make fix-carry-proof``
shows to change nothing; the derivative's preamble is the revision's file
unchanged. Mutants 12 and 15 survive as in every draw of the base. One
mutant lies on a line that the patch rewrites: control 106, ``shift`` stuck
at 0 in ``start_run || shift`` of the loop registers' update, caught by
``+test=reset_cfg``, as in the revision's draw.

Two bad copies show that the bench tells the check from a broken one at four
lanes, each run in the simulator on a copy of the patched RTL:

.. list-table::
   :header-rows: 1

   * - copy
     - make target
     - result
   * - the patch taken out again (``rtl/`` at four lanes)
     - ``make teq4-no-check-bad``, ``+test=carrier``
     - ``BENCH FAIL``: ``lock_handed_on`` gives 2,015 wrong LLR beats in
       its third pass and 16 wrong taps
   * - the pass distance summed in stalled cycles too
       (``tests/cases/stalled_distance.patch``, design review DQ-23)
     - ``make teq4-stalled-distance-bad``, ``+test=backpressure +seed=1``
     - ``BENCH FAIL``: ``lock_limit_below`` under back-pressure reads
       ``FREQ`` faf0 where f9fa is expected

The second copy passed every run of the bench until the back-pressure run
took ``lock_limit_below`` and ``lock_handed_on`` under random ``llr_ready``
(``eco/bench.patch``); it was found by the review of this release. The
stalled copy and the real RTL were first run with the changed bench in the
simulator, on copies made from the working tree on top of commit 02ea7ed:
the real RTL passed both back-pressure seeds at two and at four lanes.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - cells at synthesis (sign-off's count)
     - 43,378
     - 43,163
   * - cells placed, fill left out
     - 52,442
     - 52,563
   * - cell area
     - 824,039 um2
     - 826,016 um2
   * - utilization (own floorplan check)
     - 52.0%
     - 52.1%
   * - spare islands, closer, cells, flops, area
     - 33, 14, 791, 14, 8,201 um2
     - 36, 13, 847, 13, 8,646 um2
   * - bins without an island
     - 10
     - 7
   * - insertion and skew at slow (own clock check)
     - 2.005 / 0.215 ns
     - 1.950 / 0.225 ns
   * - insertion and skew at fast
     - 0.841 / 0.092 ns
     - 0.819 / 0.081 ns
   * - power on the workload, clock tree
     - 33.962 mW, 6.829 mW (20.1%)
     - 34.112 mW, 6.805 mW (19.9%)
   * - energy of the workload's burst
     - 56,263 nJ in 1.657 ms
     - 56,512 nJ in 1.657 ms
   * - IR drop on VDD
     - 0.046%
     - 0.040%

The die is unchanged, 3,981,202 um2 inside the goal of 3,900,000 to
4,060,000 um2. The tree's share is the power of the instances that
sign-off's power run groups as the clock (``power/clocks.log``), summed
from its ``power/instances.tsv``.

Slack of the sign-off run (ns, setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - 0.731 / 0.411
     - 1.547 / 0.249
     - 1.908 / 0.143
   * - shift
     - 6.972 / 0.411
     - 7.430 / 0.249
     - 7.682 / 0.143

The worst path at slow is the lane sum (``g_lane[1].u_lane.prod_i[1]`` to
``u_dfe.y0_i[0]``), at typical and fast the extrinsic input.

Ports at the next stepping's budgets (``make teq4-worst-paths``, slow):
sample-in inputs 2.293 ns, ``smp_ready`` 2.885 ns, ``llr_ready`` 1.503 ns,
LLR outputs 2.338 ns, extrinsic inputs 0.912 ns, ``ext_ready`` 1.595 ns.
Every port flop stands in its strip (``make port-flops``): the farthest
sample-in flop 123.1 um from its pin, ``smp_ready`` 95.7 um, the LLR
outputs 70.0 um, ``llr_ready`` 157.4 um, the extrinsic inputs 84.6 um and
``ext_ready`` 38.9 um.

The extrinsic input lost 0.337 ns against release 1.6 (1.249 ns). Its path
from ``ext_valid`` is four cells, and the first is the input buffer
``input39``, a ``sg13g2_dlygate4sd3_1`` of 0.602 ns at slow in the routed
layout, where release 1.6 had a ``sg13g2_dlygate4sd2_1`` of 0.301 ns. The
hold at fast on that input is 0.263 ns against the margin of 0.10 ns, so the
padding is larger than hold needs. ``input39`` is a ``sg13g2_buf_1`` in the
global-route database of both releases and a delay cell in the route
stage's database (``8_route.odb``, read in the router). The route stage
repairs hold twice: first to 0.15 ns on its working parasitics, then to
0.10 ns on sign-off's. Before the first repair the worst hold endpoint of
this layout was an extrinsic port flop (``u_ext_in.out_llr[4]``, 0.024 ns),
where in release 1.6 it was a sample-in port flop (0.002 ns); the first
repair inserted 125 hold buffers in two rounds, and the last 117. Which of the two
resized ``input39``, and why it took the larger cell, was not isolated,
since the stage keeps no database between them. The tree and global-route
stages' raised hold start for these inputs (``estimate_port_hold.sdc``) does
not reach the route stage's first repair, whose 0.15 ns margin is the likely
cause; giving that repair the same raised start, or the sign-off margin for
the port inputs, is a change of the flow that this release did not try. The
input keeps more than twice the 0.41 ns target, and the item stays listed
(design review, DQ-25).

The lock check's paths
----------------------

``make lock-check-paths`` times the carrier loop's groups at slow in
``func`` on each layout's sign-off parasitics; release 1.6's layout and
parasitics are those of that release's clean run, in a clone of 0a6cdc7:

.. list-table::
   :header-rows: 1

   * - path group
     - release 1.6 (ns)
     - release 1.7 (ns)
   * - whole design
     - 0.750
     - 0.731
   * - phase update (to ``loop_phase``)
     - 2.018
     - 2.216
   * - ``loop_freq`` D pins
     - 2.253
     - 2.273
   * - lock check (``distance`` to ``loop_freq``)
     - no such path
     - 3.084
   * - rotation stage (to ``g_turn_parallel``)
     - 0.831
     - 0.854

At four lanes the loop's paths keep more than two nanoseconds at slow, and
the check's comparator and the multiplexer in front of ``loop_freq`` left
them no shorter than in release 1.6, so nothing was changed for them. At two lanes the revision's wiring from spare cells costs
the phase update 0.014 ns and the rotation stage 0.130 ns (run record Spare
cells and the metal-only revision); the derivative synthesizes the check
into its logic and has neither loss.

Pictures of this layout: ``dabih_teq4_layout.png`` and
``dabih_teq4_units.png`` (``make teq4-picture``).

Not checked
-----------

The bench at three, five and six lanes was not run with the check in make;
the review of this release ran the carrier and extrinsic runs there by hand.
The preamble detector's flops between the stacks were not counted again on
this layout. The ``ID`` register is the base's.

Port input padding (release 1.8)
================================

Release 1.7 left the extrinsic input at 0.912 ns at slow, behind an input
buffer ``input39`` that the route stage had turned into a
``sg13g2_dlygate4sd3_1``, with 0.263 ns of hold at fast against the margin
of 0.10 ns (DQ-25). The route stage was run again from release 1.7's
global-route database with a report of every data input after each of its
repairs, in the router, on the flow's own wires and then on sign-off's
corner parasitics. Before detailed routing ``ext_valid`` had 0.02 ns of hold
on the real minimum input delay of 0 ns. The stage's two repairs both
padded it:

- The router's repair after detailed routing pads hold to 0.15 ns on its
  own extraction. The raised hold start of the tree and global-route stages
  (``estimate_port_hold.sdc``) was not read in this stage, so the repair
  saw the port at 0 ns and made ``input39`` a ``sg13g2_dlygate4sd2_1``
  (0.162 ns on its extraction, 0.150 ns on sign-off's).
- The last repair, on sign-off's parasitics with the margin of 0.10 ns,
  found no end that missed it, but it also pads ends that meet the margin
  narrowly ("endpoints meet hold too narrowly for coupling and variation",
  160 of them, 117 hold buffers and 16 resized cells). It made ``input39`` a
  ``sg13g2_dlygate4sd3_1``, 0.264 ns of hold, for 0.308 ns of setup.

Each part was changed alone and then both, on the same database (route
stage only, figures at the end of the stage on sign-off's parasitics; in
these trials the raised start was read before detailed routing, where the
flow now reads it after, ahead of the router's repair):

.. list-table::
   :header-rows: 1

   * - route stage
     - ``input39``
     - ``ext_valid`` setup at slow (ns)
     - hold at fast (ns)
   * - release 1.7
     - ``dlygate4sd3_1``
     - 0.913
     - 0.263
   * - router's repair with the raised port hold
     - ``dlygate4sd3_1``
     - 1.059
     - 0.264
   * - last repair without padding of met ends
     - ``dlygate4sd2_1``
     - 1.221
     - 0.150
   * - both
     - ``dlygate4sd1_1``
     - 1.453
     - 0.112

With only the router's repair changed, the last repair took ``ext_valid``
from 0.062 ns to 0.264 ns, far past its margin. With only the padding of
met ends turned off, the router's delay cell stays. Both changes are needed.

The same rule fails on other port inputs. The estimate constraint raised
the sample, extrinsic and ``llr_ready`` inputs only, so the tree and
global-route stages padded the burst and scan inputs on estimates to
0.15 ns: four hold buffers on ``bst_slots`` and ``bst_start`` that sign-off's
parasitics do not need (0.13 to 0.15 ns without them), and delay cells on
``scan_in[3]`` to ``scan_in[8]``.

The derivative's flow now gives every data input (sample, extrinsic,
``llr_ready``, burst, register and scan) the raised start of 0.25 ns in the
tree and global-route stages and in the router's repair, and its last
repair pads only the ends that miss the margin (``hold_pad_met_ends`` = 0 in
``flow/dabih_teq4.tcl``). The base's settings are unchanged, and the base,
the revision and the ECO rebuilt byte for byte after the change
(``9_final.odb`` 7e587626, 67734320 and 95d7bfa5).

The derivative was laid out with the changed flow from release 1.7's copy
of the RTL first, and signed off with the sign-off configuration of commit
c200aed on eight cores in 26.6 minutes: SIGNOFF PASS, 30 checks, setup 0.750
ns at slow and hold 0.106 ns at fast, the extrinsic input 1.387 ns
(``ext_llr[1]``) and ``ext_valid`` 1.436 ns with 0.117 ns of hold on the
flow's extraction. That layout was then replaced by the one with the new
``ID``, whose figures follow.

``make port-inputs`` checks the rule on a routed layout with its own
extraction, one corner a session. It times every data input at fast and
slow and tries each delay cell and hold buffer in a data input's fan-out to
the first registers, on the worst path through that cell. It fails a delay
cell whose next smaller size (``sg13g2_dlygate4sd3_1`` to ``sd2`` to
``sd1`` to ``sg13g2_buf_1``) still leaves the margin and 0.01 ns on that
path, and a hold buffer that leaves as much without its own delay. The
0.01 ns are twice the largest change of an input's hold, 0.006 ns, that the
routes after the last repair made. It finds 33 such cells in release 1.7's
derivative, ``input39`` among them (0.149 ns as ``sd2``), and it fails the
new layout with three cells made the largest delay cell (``make
teq4-port-inputs-bad``): ``input39`` again, the delay cell of
``ext_llr[3]``, which keeps 0.112 ns as the ``sd2`` of the layout, and a
hold buffer of ``llr_ready`` that lies off that input's worst hold path.

Port inputs by interface, worst setup at slow at the next stepping's
budgets and worst hold at fast, with the padding cells in their fan-out
(``make port-inputs``, flow extraction, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - interface
     - release 1.7 setup / hold (ns)
     - padding
     - release 1.8 setup / hold (ns)
     - padding
   * - sample in (23)
     - 2.293 / 0.212
     - 23 ``sd3``
     - 2.592 / 0.135
     - 22 ``sd3``, 1 buffer
   * - ``llr_ready``
     - 1.503 / 0.155
     - 1 ``sd1``
     - 1.310 / 0.126
     - 1 buffer
   * - extrinsic in (7)
     - 0.912 / 0.195
     - 6 ``sd3``, 1 ``sd2``, 3 buffers
     - 1.306 / 0.112
     - 7 ``sd2``, 1 buffer
   * - burst (5)
     - 3.263 / 0.184
     - 1 ``sd3``, 4 buffers
     - 3.437 / 0.116
     - 2 ``sd3``, 2 ``sd2``
   * - register (26)
     - 21.162 / 0.232
     - none
     - 21.168 / 0.137
     - none
   * - scan in (9)
     - 3.041 / 0.181
     - 4 ``sd3``, 2 ``sd2``
     - 2.982 / 0.115
     - 2 ``sd3``, 1 ``sd2``, 1 buffer

The extrinsic and ``llr_ready`` inputs one by one (setup at slow / hold at
fast in ns, and the padding cells in each input's fan-out):

.. list-table::
   :header-rows: 1

   * - input
     - release 1.7
     - padding
     - release 1.8
     - padding
   * - ``ext_valid``
     - 0.912 / 0.263
     - ``input39`` ``sd3``, a buffer
     - 1.328 / 0.127
     - ``input39`` ``sd2``
   * - ``ext_llr[0]``
     - 1.349 / 0.242
     - ``input34`` ``sd3``
     - 1.540 / 0.121
     - a ``sd2`` on its flop's branch
   * - ``ext_llr[1]``
     - 1.405 / 0.221
     - ``input35`` ``sd3``
     - 1.561 / 0.115
     - a ``sd2`` on its flop's branch
   * - ``ext_llr[2]``
     - 1.373 / 0.236
     - ``input36`` ``sd3``
     - 1.498 / 0.133
     - a ``sd2`` on its flop's branch
   * - ``ext_llr[3]``
     - 1.418 / 0.217
     - ``input37`` ``sd3``
     - 1.570 / 0.112
     - a ``sd2`` on its flop's branch
   * - ``ext_llr[4]``
     - 1.430 / 0.214
     - ``input38`` ``sd3``
     - 1.486 / 0.139
     - a ``sd2`` on its flop's branch
   * - ``ext_last``
     - 1.320 / 0.195
     - a ``sd2``, two buffers
     - 1.306 / 0.120
     - ``input33`` ``sd2``, a buffer
   * - ``llr_ready``
     - 1.503 / 0.155
     - a ``sd1``
     - 1.310 / 0.126
     - a buffer

In release 1.7 every ``ext_llr`` input buffer was a ``sd3`` that delayed
every branch; in release 1.8 the padding stands on the branch to the port
flop alone, and the other branches keep their setup.

Release 1.8's figures are those of the layout with the derivative's own
``ID`` (run record Dabih-TEQ4 with its own ID), so the netlist and the
placement differ from release 1.7's beside the flow. The extrinsic input
keeps 1.306 ns, above release 1.6's 1.249 ns, with 0.112 ns of hold. Each
input now keeps the margin with less to spare, 0.112 ns at the least, where
release 1.7 kept 0.155 ns. ``llr_ready`` lost 0.19 ns against release 1.7
on the changed placement, and keeps more than three times the 0.41 ns
target.

The SRAM inputs, whose padding sets the margin of 0.10 ns, keep 0.118 ns at
fast (0.143 ns in release 1.7, when the last repair also padded their met
ends). Their padding comes from the tree and global-route stages and the
router's repair at 0.15 ns, whose parasitics read their hold 0.03 to 0.04 ns
better than sign-off's, so it was left as it is. The check counts it and
does not hold it: of 152 padding cells on the SRAM inputs' worst hold
paths, 93 would still leave 0.11 ns with the next smaller size or without
their delay, on paths with 2.8 ns of setup or more. That padding costs area
only, and it stays open.

The base shows the same fault. Its tree and global-route stages pad every
data input to 0.15 ns on estimates, and its last repair pads met ends:
``make port-inputs`` finds 84 padding cells beyond the margin on its routed
layout, and its extrinsic input keeps 0.557 ns at slow at its own budget of
5.3 ns, behind five ``sd3`` and two ``sd2`` cells. The ECO's own stages
repair only ends that fail and add no padding, so the ECO keeps the base's
cells (85 beyond the margin, one more where a moved sample-in pin
lengthened a wire) and its extrinsic input keeps 0.556 ns. A trial build of
the base with the derivative's rule, outside the release, gave the
extrinsic input 1.268 ns and the whole block 0.717 ns of setup (base: 0.416
ns), but one sample-in input ended at 0.099 ns of hold, 0.001 ns under the
margin, once the last repair's nets were routed again. The rule is the
reason for the next build of the base, which must look at that input; the
released base, revision and ECO are not laid out again.
