=====================================
Samples of other tags at the sample port
=====================================

Release 1.9 mends a fault of the sample port in the metal-only revision,
the ECO of the next stepping and Dabih-TEQ4 (design review, TF-1). This
record gives the fault, the mend in the RTL and in the revision's spare
cells, and the runs that laid out and signed off the three layouts again.
The base keeps the fault. Figures are those of the sign-off runs with
``--record`` at commit 37c3f19 (revision and ECO) and 47c39f5 (Dabih-TEQ4),
which wrote their rows of ``runs/signoff.csv``, and of the flow's logs of
the same layouts.

Fault
=====

At full sample rate the block held samples of every tag while the front
end estimated timing and frequency after a preamble. The tag filter was the
preamble's (``in_ready = !(state == ESTIMATE && in_tag == burst_tag)``), and
it sat behind the two-entry skid buffer of ``teq_sample_in``, which passes
samples of every tag in their order. A sample of the burst's tag at the
buffer's head during the estimation was held there, the samples of other
tags behind it could not pass it, and ``smp_ready`` fell for every tag once
two entries waited.

The bench showed it with the case ``other_tags`` (one slot on tag 0 at
27 dB, ``PASS_COUNT``, ``TRAIN_ROUNDS`` and ``ACQ_STEP`` at 0, peak at
``p = 578``) and samples of tags 0, 1 and 2 offered in turn at every edge,
on the revision's RTL without the mend (``make fix-other-tags-bad``)::

  ERROR 16739.866 ns: other_tags: a sample of tag 2 waited 116 cycles at a low smp_ready from cycle 1941 (edge 1749 after bst_start), at most 1 allowed

The six bursts that follow, with other tags in 70% of the offers, held
samples of other tags for 113 to 117 cycles at two lanes and up to 119 at
four. The new wait check also fails the back-pressure run (seed 1) on that
RTL, where a sample of tag 3 waited 115 cycles in the case
``lock_handed_on``.

Mend
====

``eco/other_tags.patch`` keeps samples whose tag differs from the burst's
out of the port flops' valid, so that only samples of the burst's tag enter
the skid buffer, and raises ``smp_ready`` for one cycle where a sample of
another tag waits at the port. The burst's tag changes only when the pass
control accepts a start, while the skid buffer is empty, so the buffer
cannot overflow; a proof of ``teq_sample_in`` by k-induction in the review
showed both properties, and the bench's overflow assertion stayed quiet in
every run. With the mend the directed case's longest wait is one cycle, and
``smp_ready`` is low for 112 cycles of the burst, from edge 1,751, with
samples of the burst's tag waiting.

The revision wires the same logic from seven spare gates of the routed base,
in the two islands nearest the sample port flops (``flow/fix.tcl``)::

  fix: burst_tag[0] taken from net1697
  fix: tag_differ_0 on spare_28_15 (sg13g2_xor2_1)
  fix: burst_tag[1] taken from net6170
  fix: tag_differ_1 on spare_24_15 (sg13g2_xor2_1)
  fix: tag_match on spare_28_6 (sg13g2_nor2_1)
  fix: port_valid_next on spare_28_8 (sg13g2_and2_1)
  fix: other_waiting on spare_28_5 (sg13g2_nor2_1)
  fix: other_held on spare_28_7 (sg13g2_and2_1)
  fix: ready_next on spare_28_9 (sg13g2_or2_1)
  fix: 67 spare gates wired, 199 nets touched

The burst's tag comes from the pass control's flops at (1229, 507) um, about
1.7 mm from the sample port flops at (207, 1209) um. The flops already drive
a buffered copy of each bit, through two inverters, to the preamble's own
tag compare at (290, 1117) um, and the stage taps that copy, which leaves
about 170 um of new wire. The old valid of a taken sample fed both the
``port_valid`` flop and the ``smp_ready`` logic (an ``a21oi``), and both
loads move to the filtered valid, as the patch has it. Sign-off's
equivalence check passed the revision's routed netlist against the patched
RTL.

Layouts
=======

.. list-table:: Revision and ECO, release 1.8 and 1.9 (slack in ns at slow, hold at fast, sign-off's figures)
   :header-rows: 1

   * - figure
     - revision 1.8
     - revision 1.9
     - ECO 1.8
     - ECO 1.9
   * - spare gates wired, nets rerouted
     - 60, 450
     - 67, 570
     - as the revision
     - as the revision
   * - setup, hold (func)
     - 0.556, 0.148
     - 0.556, 0.148
     - 0.556, 0.148
     - 0.556, 0.148
   * - sample in at 3.3 and 4.1 ns on the revision's layout (own check, DR-8)
     - 3.106, 2.306
     - 1.750, 0.950
     -
     -
   * - ``llr_ready`` at 3.7 and 4.5 ns, the least of the DR-8 groups
     - 1.694, 0.894
     - 1.694, 0.894
     -
     -
   * - sample in at 4.1 ns (the ECO stage's report on sign-off's parasitics)
     -
     -
     - 2.261
     - 0.857
   * - cells moved by the ECO (sign-off's count)
     -
     -
     - 24
     - 24
   * - power on the workload, clock tree (mW)
     - 26.68, 5.77
     - 26.69, 5.77
     - 26.70, 5.77
     - 26.71, 5.77
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

The ECO moves the same 25 cells as before. Its sample inputs lose 1.40 ns,
which is the new path from ``smp_tag[1]`` through the input buffer, now in
the top row under the north pin, to the XOR gate by the old port flops and
four more gates into ``smp_ready``'s flop. It keeps 0.857 ns at 4.1 ns, and
the block's worst path stays the extrinsic input.

The revision's draw now keeps all 4 as a survivor, ``b_mean_r[5]`` of the
soft mapper cleared while ``a_valid`` is low, which only scan mode shows
(Dabih-TEQ4's mutant 3 of release 1.5). Its earlier draws set it aside by
the sign-off command's scan-mode rule, whose analysis did not finish on the
patched RTL. It stands in ``tb/pending``.

Dabih-TEQ4
==========

Dabih-TEQ4 was synthesized and laid out again from its copy of the RTL with
the patch, with the settings of release 1.8. Synthesis gave 42,918 cells
against 43,319. Two faults of that layout needed a change of the finish
stage, each an ECO on the routed database.

Its first sign-off run failed the routing check with one fault::

  FAIL  routing      5 of 6 items passed, 1564 s
          fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_dfe.tap_q[2][2] at 1592.745 322.260 um

The router had reached the Q pin of that flop on Metal1, jogged east to a
via at the flop's edge, and added three patches of 25 to 55 nm beside the
wire. Its own check, on its gcell grid, had passed the route. The router's
check run again on grids of 29, 37 and 46 um found the fault on the 37 um
grid only. Routing the net again as it was gave the same access and the same
fault. Routed again with Metal2 as its lowest layer, the net reaches its pins
by vias, only its wiring changes among 52,383 nets, and the three grids find
nothing around it. The finish stage now does that for the nets of the
setting ``reroute_nets`` (commit f22ffe7), and the second sign-off run
passed every check, routing included.

Its own checks then failed ``make port-inputs``. The tree and global-route
stages had padded the tag filter's new paths from ``smp_tag`` and
``smp_valid`` to ``port_valid`` and ``smp_ready`` on estimates, and the
raised start of the estimate constraints, which keeps them from padding the
input pins, does not reach paths that pass through logic::

  FAIL port smp_tag[0]: hold19975 sg13g2_dlygate4sd2_1 holds 0.227, 0.188 as sg13g2_dlygate4sd1_1
  FAIL port smp_tag[0]: hold19986 sg13g2_dlygate4sd3_1 holds 0.277, 0.160 as sg13g2_dlygate4sd2_1
  FAIL port smp_tag[1]: hold19985 sg13g2_dlygate4sd3_1 holds 0.266, 0.151 as sg13g2_dlygate4sd2_1

A timing trial at fast on the routed database took, one step at a time, the
cell whose next smaller size kept the most hold, until none kept 0.11 ns:

.. list-table::
   :header-rows: 1

   * - cell
     - before
     - after
     - hold at fast through it, after
   * - ``hold19975`` (``port_valid`` D)
     - ``sg13g2_dlygate4sd2_1``
     - ``sg13g2_buf_1``
     - 0.136 ns
   * - ``hold19985`` (``smp_tag[1]``)
     - ``sg13g2_dlygate4sd3_1``
     - ``sg13g2_dlygate4sd1_1``
     - 0.112 ns
   * - ``hold19986`` (``smp_tag[0]``)
     - ``sg13g2_dlygate4sd3_1``
     - ``sg13g2_dlygate4sd1_1``
     - 0.121 ns

The finish stage swaps the cells of ``resize_cells`` in place, since each
smaller cell fits the larger one's site, and routes their nets again with
those of ``reroute_nets`` (commit 47c39f5). On the rebuilt layout ``make
port-inputs`` passes, with the least hold of a data input 0.112 ns at
``bst_start``, and so does ``make teq4-checks``. The base, the revision and
the ECO name no cell or net, and they rebuilt byte for byte. The check's bad
case named cells of release 1.8's layout, and now pads ``input39``
(``ext_valid``), ``hold20272`` (``ext_llr[3]``) and ``fanout13888``, a buffer
in ``llr_ready``'s fan-out off its worst hold path; each still fails.

.. list-table:: Dabih-TEQ4, release 1.8 and 1.9 (sign-off's figures; ports, carrier loop and clock from the project's own reports on sign-off's parasitics)
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - cells, synthesized and placed
     - 43,319 and 52,925
     - 42,918 and 52,462
   * - spare islands, cells, area (um2)
     - 39, 959, 10,150
     - 37, 910, 9,633
   * - routed standard-cell area (um2), utilization
     - 830,008, 52.2%
     - 824,086, 52.0%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.742 / 1.820 / 2.107
     - 0.662 / 1.926 / 2.162
   * - hold slack, func, slow / typ / fast (ns)
     - 0.343 / 0.207 / 0.112
     - 0.303 / 0.189 / 0.112
   * - sample in, ``llr_ready``, extrinsic in, setup at slow (ns)
     - 2.592, 1.310, 1.306
     - 2.130, 1.461, 1.532
   * - ``smp_ready``, LLR out, ``ext_ready`` at slow (ns)
     - 2.816, 2.404, 1.726
     - 2.885, 2.324, 1.619
   * - least hold of a data input at fast
     - 0.112 ns (``ext_llr[3]``)
     - 0.112 ns (``bst_start``)
   * - SRAM inputs' padding cells, beyond the margin
     - 152, 93
     - 224, 203
   * - carrier loop: phase update, ``loop_freq`` D, lock check, rotation stage (ns)
     - 1.940, 2.103, 4.087, 0.806
     - 2.039, 2.253, 3.546, 0.685
   * - farthest port flop from its pin, sample / LLR out / extrinsic (um)
     - 167 / 101 / 82
     - 174 / 68 / 89
   * - clock insertion and skew at slow (ns)
     - 2.140, 0.211
     - 2.226, 0.283
   * - power on the workload, clock tree (mW)
     - 33.94, 6.60
     - 33.77, 6.70
   * - energy of the workload's burst
     - 56.23 uJ
     - 55.95 uJ
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The lane sum stays the worst setup path (lane 1's products into
``u_dfe.y0_i[12]``), 0.080 ns shorter of slack on synthesis's new choices.
The sample inputs lose 0.46 ns to the tag filter's path from ``smp_tag[1]``
into ``smp_ready``. The mutant draw keeps 12, 15 and 19 as survivors and sets
mutant 3 aside, as in release 1.8.

Lane counts
===========

The fault showed at every lane count, so ``make lanes-check-patched`` ran
the revision's bench, with the wait check in every run and the samples of
other tags in the bursts run, on the revision's copy at ``LANES`` 2 to 6
(files of commit 47c39f5, Verilator 5.046)::

  build/dabih_teq_fix/src/design.json: 5 lane counts, 0 failed runs

All 60 runs passed, with the same pass cycles a symbol and turnaround as in
release 1.8 (8, 5.33, 4, 3.2 and 2.67 cycles; 20, 19, 19, 19 and 19).

Not checked
===========

- The base's sample port is not changed and keeps the fault. Its bench has
  no wait check, which its layout would fail.
- A channelizer that offers a sample of the burst's tag during the
  estimation holds its own stream behind it, which the wait check does not
  see (design review, TF-2). The bench's channelizer stand-in does so in the
  directed case, where 112 cycles pass without a sample of another tag
  taken.
- The review's proof and netlist evaluation were made outside the project
  and are not kept.
