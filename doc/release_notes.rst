=============
Release notes
=============

Release 1.9
===========

Release 1.9 mends the sample port of the metal-only revision, the ECO of the
next stepping and Dabih-TEQ4: a sample of another tag than the open burst's
now waits at most one cycle, where it could wait with the burst's samples for
up to 119 cycles while the front end estimated timing and frequency (review
TF-1). The revision takes the mend from seven spare gates, the ECO is built
again on the routed revision, and Dabih-TEQ4 is laid out again from its RTL
with the mend. The base is delivered as it is and keeps the fault. The
interface description and the specification now give the register port's
transfer time, the start gap, the training's length, a stopped ``cfg_clk``,
the steps of an acquisition run and the carrier loop's start phase as the
design has them. Releases 1.0 to 1.8 stay buildable from their commits.

Release 1.9 is commit a803d7c. ``make signoff SIGNOFF_FLAGS=--release`` in a
new clone of that commit, with no build folder, gave SIGNOFF PASS on the
base (29 checks), the ECO (30), the revision (30) and the derivative (29),
each within 2% of its recorded figures, wrote and read back the hand-off
views of all four with their RTL, and the project's own checks passed on
all four, in 43.5 minutes on 15 cores (run record Sign-off of release 1.9).
Every layout rebuilt byte for byte as its record run, the base as in
release 1.4. The clone held no copy of the locked limits, so its ``lock``
check compared nothing; in the working checkout it passed on all four. CI
(``.ci/run`` with an empty ``HOME``) passed on a new clone of commit 6abb63a
in 586 s.

RTL change after the freeze
---------------------------

The fault lay between two units. The tag filter was the preamble's, behind
the two-entry skid buffer of ``teq_sample_in``, which passes samples of
every tag in their order, so a sample of the burst's tag held at the
buffer's head during the estimation kept the samples of other tags behind
it, and ``smp_ready`` fell for all of them (run record Samples of other tags
at the sample port). ``eco/other_tags.patch`` keeps samples of other tags out
of the port flops' valid and raises ``smp_ready`` for one cycle where one
waits. It enters as the lock check did, by a patch of the copies of the
revision and the derivative, with a patch of their bench
(``eco/other_tags_bench.patch``), so ``rtl/`` stays the frozen RTL of the
base. The RTL of each layout, which its hand-off views carry:

.. list-table::
   :header-rows: 1

   * - layout
     - built from
     - ``ID``
   * - base
     - ``rtl/`` as frozen in release 1.3, two lanes
     - 0x7E01
   * - metal-only revision
     - the base's routed layout, rewired to ``rtl/`` with the lock check and
       the tag filter, two lanes
     - 0x7E01
   * - ECO of the next stepping
     - the revision's routed layout, and so the revision's RTL
     - 0x7E01
   * - Dabih-TEQ4
     - ``rtl/`` with the lock check, the tag filter and ``ID`` patches,
       ``LANES`` = 4
     - 0x7E41

A channelizer that offers a sample of the burst's tag during the estimation
still holds its own stream behind it until the estimation ends, because a
valid/ready port must hold an offered sample (review TF-2). At the channels'
own sample rate, one sample in 800 cycles, that never happens.

The revision and the ECO
------------------------

The revision wires the filter from seven spare gates next to the sample
port flops (two XOR, two NOR, two AND and one OR gate), with the burst's
tag taken from the buffered copy that already reaches the preamble's own
tag compare, and adds, removes or moves no cell. The ECO is built again on
it with the same 25 moved cells. Figures from their record runs at commit
37c3f19:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - spare gates wired, nets rerouted by the revision
     - 60, 450
     - 67, 570
   * - setup and hold slack, revision and ECO (ns)
     - 0.556, 0.148
     - 0.556, 0.148
   * - revision's sample inputs at 3.3 and 4.1 ns (own check, DR-8)
     - 3.106, 2.306 ns
     - 1.750, 0.950 ns
   * - ECO's sample inputs at 4.1 ns
     - 2.261 ns
     - 0.857 ns
   * - least slack kept for the ECO at the base's budgets (DR-8)
     - 1.694 ns at ``llr_ready``
     - 1.694 ns at ``llr_ready``
   * - power on the workload, revision and ECO (mW)
     - 26.68, 26.70
     - 26.69, 26.71
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

Dabih-TEQ4
----------

Dabih-TEQ4 is laid out again from its RTL with the filter. Two faults of the
new routed database are mended by the finish stage, which resizes named
cells and routes named nets again before the fill: the router's Metal1
access to the Q pin of ``u_dfe.tap_q[2][2]``, which broke the spacing rule on
one of sign-off's check grids, is routed again from Metal2 up, and three
delay cells that the estimate stages had put on the filter's paths from the
sample inputs are taken down to the margin that ``make port-inputs`` holds.
Figures from its record run at commit 47c39f5:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - cells, synthesized and placed
     - 43,319 and 52,925
     - 42,918 and 52,462
   * - spare cells, islands, area (um2)
     - 959 in 39 islands, 10,150
     - 910 in 37 islands, 9,633
   * - routed standard-cell area (um2), utilization
     - 830,008, 52.2%
     - 824,086, 52.0%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.742 / 1.820 / 2.107
     - 0.662 / 1.926 / 2.162
   * - hold slack, func, slow / typ / fast (ns)
     - 0.343 / 0.207 / 0.112
     - 0.303 / 0.189 / 0.112
   * - sample-in, ``llr_ready`` and extrinsic inputs, setup at slow (ns)
     - 2.592, 1.310, 1.306
     - 2.130, 1.461, 1.532
   * - carrier loop at slow: phase update, ``loop_freq`` D, lock check, rotation stage (ns)
     - 1.940, 2.103, 4.087, 0.806
     - 2.039, 2.253, 3.546, 0.685
   * - farthest port flop from its pin, sample / LLR / extrinsic (um)
     - 167 / 148 / 82
     - 174 / 143 / 89
   * - clock insertion and skew at slow, own check (ns)
     - 2.140, 0.211
     - 2.226, 0.283
   * - power on the workload, of which the clock tree (mW)
     - 33.94, 6.60 (19.4%)
     - 33.77, 6.70 (19.8%)
   * - energy of the workload's burst
     - 56.23 uJ in 1.657 ms
     - 55.95 uJ in 1.657 ms (-18.8% against the base's 68.94 uJ)
   * - coverage, lines and branches
     - 99.75%, 99.26%
     - 99.75%, 99.26%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Documents
---------

Each figure below was measured at the ports in the simulator, on the frozen
RTL and on the revision's copy at two lanes, and on the derivative's copy at
four and six lanes, with benches that the project does not keep.

- Register port: ``cfg_ack`` rises at the fourth or fifth ``cfg_clk`` edge
  after ``cfg_req`` rises and falls at the fourth after it falls, so a
  requester clocked by ``cfg_clk`` sees it low at the tenth or eleventh
  edge. The first request after ``cfg_rst_n`` rises is acknowledged at the
  eighth or ninth edge, and after ``rst_n`` alone by the eighth.
  ``cfg_clk`` may stop while ``cfg_rst_n`` is low or no transfer is open.
- Sample port: samples of the burst's tag taken at the edge that samples
  ``bst_start`` and at the next are not counted, and every one from the
  second edge on is. The earlier text allowed four edges.
- Extrinsic port and specification, Schedule and throughput: where a
  decoder phase ends sooner than the training, the next pass's first LLR
  beat leaves 1,633 cycles after the last one at two lanes and the reset
  settings (720 at four lanes, 552 at six), not 512, and the specification
  gives the training's length in ``LANES`` and ``TRAIN_ROUNDS``.
- The first LLR of the first pass leaves 31,151 cycles after the burst's
  last counted sample at the reset settings, 1,712 with ``ACQ_STEP`` at 0,
  at any sample rate.
- An acquisition run updates the feedforward taps with ``MU_PASS``, and the
  carrier loop's ``phi`` starts a run at ``(first - 7) w0 mod 2^32``.

Other changes
-------------

- The revision's bench fails any run in which a sample of another tag waits
  more than one cycle at a low ``smp_ready``, and its bursts run ends with
  the samples of other tags during the estimation (case ``other_tags``,
  ``+test=other_tags`` alone). ``make fix-other-tags-bad`` (in CI) runs it on
  the RTL without the mend, where it must fail on that check.
- The finish stage resizes the cells of ``resize_cells`` and routes again the
  nets of ``reroute_nets`` on the routed database before the fill. Only
  Dabih-TEQ4 names any.
- The bad case of ``make port-inputs`` names cells of this release's
  derivative.
- Review rows TF-1 to TF-4 record the review of this release.

Known limitations
-----------------

- The base keeps the fault of TF-1: during the estimation a sample of
  another tag behind a waiting sample of the burst's tag waits with it, up
  to 119 cycles a burst.
- A channelizer that offers a sample of the burst's tag during the
  estimation holds its own stream behind it (TF-2).
- ``ID`` cannot tell the base from the revision or the ECO, although their
  sample ports now differ (ID-1, DQ-33).
- The revision's and the ECO's draws keep all 4 as a survivor, a change that
  only scan mode shows, which the sign-off command's analysis no longer sets
  aside on the patched RTL (``tb/pending``); 26 of 30 are caught, the bar's
  least.
- The ECO's sample inputs keep 0.857 ns at 4.1 ns, 1.40 ns less than in
  release 1.8, on the tag filter's path into ``smp_ready``.
- The derivative's SRAM inputs carry 224 padding cells from the estimate
  stages, 203 of them beyond the margin, counted and not held (152 and 93
  in release 1.8).
- The derivative's finish stage names the cells and the net that it mends
  on this layout. A layout built from other RTL or settings must
  name its own.
- The limitations of release 1.8 stand.

Release 1.8
===========

Release 1.8 completes the next stepping's hand-off. Dabih-TEQ4's route stage
pads a port input only to the margin that sign-off's parasitics ask, which
brings its extrinsic input back above release 1.6's figure. The hand-off set
of each of the four layouts carries the RTL that the layout is built from,
and Dabih-TEQ4 reads its own ``ID``. The bench of the revision, with the lock
cases, now runs on the patched RTL at every lane count from 2 to 6. The base,
the revision and the ECO are those of release 1.7, rebuilt byte for byte.
Releases 1.0 to 1.7 stay buildable from their commits.

Release 1.8 is commit e1c184b. ``make signoff SIGNOFF_FLAGS=--release`` in a
new clone of that commit, with no build folder, gave SIGNOFF PASS on the
base (30 checks), the ECO (31), the revision (31) and the derivative (30),
each within 2% of its recorded figures, wrote and read back the hand-off
views of all four with their RTL, and the project's own checks passed on
all four, in 25.7 minutes on 15 cores (run record Sign-off of release
1.8). The base, the revision and the ECO rebuilt byte for byte, and the
derivative as in its recording run.

RTL change after the freeze
---------------------------

Dabih-TEQ4's RTL changes again after the freeze of release 1.3: its ``ID``
reads 0x7E41, with a lane code of 4 in bits 7 to 4, where the base, the
revision and the ECO read 0x7E01. Host software could not tell four lanes
from two (review DQ-33). The derivative had not yet gone to a top. The
value enters as the lock check did, by a patch of the derivative's copy of
``rtl/`` (``eco/teq4_id.patch``) with a patch of its bench copy that expects
it (``eco/teq4_bench.patch``), so ``rtl/`` stays the frozen RTL of the base
and the revision. The RTL of each layout, which its hand-off views now
carry:

.. list-table::
   :header-rows: 1

   * - layout
     - built from
     - ``ID``
   * - base
     - ``rtl/`` as frozen in release 1.3, two lanes
     - 0x7E01
   * - metal-only revision
     - the base's routed layout, rewired to ``rtl/`` with the lock check
       patch, two lanes
     - 0x7E01
   * - ECO of the next stepping
     - the revision's routed layout, and so the revision's RTL
     - 0x7E01
   * - Dabih-TEQ4
     - ``rtl/`` with the lock check and ``ID`` patches, ``LANES`` = 4
     - 0x7E41

Software can tell Dabih-TEQ4 from the two-lane parts by ``ID``, but not the
base from the revision or the ECO.

Dabih-TEQ4's extrinsic input
----------------------------

In release 1.7 both of the route stage's hold repairs padded the extrinsic
input's buffer. The router's repair, at its 0.15 ns margin on its own
extraction, did not read the raised port hold of the earlier stages and
made it a ``sg13g2_dlygate4sd2_1``. The last repair, on sign-off's
parasitics, also pads ends that meet its margin, and made it a
``sg13g2_dlygate4sd3_1`` at 0.150 ns of hold. The derivative's router repair
now reads the raised start, which covers every data input, and its last
repair pads only the ends that miss the margin (run record Dabih-TEQ4, Port
input padding). ``make port-inputs`` fails a delay cell or hold buffer in a
port input's fan-out that a smaller size or its removal would leave 0.01 ns
above the margin, and runs in ``make teq4-checks`` with its bad case.

Figures of sign-off, from the derivative's recording run on the files of
commit d796a62 and the release run, against release 1.7's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - RTL
     - frozen RTL with the lock check, ``LANES`` = 4
     - the same with its own ``ID``
   * - cells, synthesized and placed
     - 43,163 and 52,563
     - 43,319 and 52,925
   * - spare cells, islands, area (um2)
     - 847 in 36 islands, 8,646
     - 959 in 39 islands, 10,150, all free
   * - routed standard-cell area (um2), utilization
     - 826,016, 52.1%
     - 830,008, 52.2%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.731 / 1.547 / 1.908
     - 0.742 / 1.820 / 2.107
   * - hold slack, func, slow / typ / fast (ns)
     - 0.411 / 0.249 / 0.143
     - 0.343 / 0.207 / 0.112
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.972 / 7.430 / 7.682
     - 6.883 / 7.384 / 7.666
   * - sample-in, ``llr_ready`` and extrinsic inputs, setup at slow (ns)
     - 2.293, 1.503, 0.912
     - 2.592, 1.310, 1.306
   * - least hold of a data input at fast, padding cells beyond the margin
     - 0.155 ns, 33
     - 0.112 ns, none
   * - carrier loop at slow: phase update, ``loop_freq`` D, lock check, rotation stage (ns)
     - 2.216, 2.273, 3.084, 0.854
     - 1.940, 2.103, 4.087, 0.806
   * - farthest port flop from its pin, sample / LLR / extrinsic (um)
     - 123 / 157 / 85
     - 167 / 148 / 82
   * - clock insertion and skew at slow, own check (ns)
     - 1.950, 0.225
     - 2.140, 0.211
   * - power on the workload, of which the clock tree (mW)
     - 34.11, 6.80 (19.9%)
     - 33.94, 6.60 (19.4%)
   * - energy of the workload's burst
     - 56.51 uJ in 1.657 ms
     - 56.23 uJ in 1.657 ms (-18.4% against the base's 68.94 uJ)
   * - coverage, lines and branches
     - 99.75%, 99.26%
     - 99.75%, 99.26%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The extrinsic input keeps 1.306 ns, above release 1.6's 1.249 ns, with
0.112 ns of hold at fast, the least of any data input. ``llr_ready`` lost
0.19 ns on the changed placement. The base's and the ECO's flows pad their
port inputs in the same way (84 and 85 padding cells beyond the margin,
the extrinsic input at 0.557 and 0.556 ns); that is the reason for the
next build of the base and is not applied to the released layouts.

Other changes
-------------

- ``make handoff`` writes each layout's RTL into ``views/rtl`` with a header
  that names its committed source, patches and lane count, and fails a set
  that differs from the RTL that the layout's sign-off read (ten bad sets).
  ``make signoff`` repeats the check against each run's record once the
  runs end.
- ``make teq4-id-bad`` (in CI) fails the derivative's register run with the
  base's ``ID``, which the bench now also reads after the register run's
  bursts in every part.
- ``make lanes-check-patched`` runs the revision's bench with the lock cases
  on the patched RTL at every ``LANES`` from 2 to 6 (60 of 60 runs pass),
  with its bad case, and ``make lanes-check`` now fails when a run fails.
- The patches of the revision's and the derivative's copies stand in make
  variables (``FIX_PATCHES``, ``TEQ4_PATCHES``).
- Review rows HR-1 to HR-6, RV-1, RV-2, ID-1 and ID-2 record the review of
  this release.

Known limitations
-----------------

- The base and the ECO keep port input padding beyond the margin, and their
  extrinsic input keeps 0.556 to 0.557 ns. A trial build of the base with
  the derivative's rule left one sample-in input 0.001 ns under the hold
  margin, which the next base build must look at.
- The SRAM inputs' padding from the earlier stages is counted and not held:
  93 of 152 padding cells on their worst hold paths would still leave
  0.11 ns with a smaller size or none.
- Each data input of the derivative keeps the hold margin with less to
  spare than in release 1.7 (0.112 ns at the least, against 0.155 ns).
- The ``ID`` cannot tell the base from the revision or the ECO, and its lane
  code is a constant of the four-lane patch (ID-1).
- The derivative's mutant 3 is set aside by sign-off and caught by no case;
  all 12, all 15 and all 19 survive in the ECO's and the derivative's draws
  (``tb/pending``).
- Nine bins of the derivative that qualify for a spare island get none.
- The other limitations of release 1.7 stand, but for the extrinsic input,
  the hand-off RTL, the ``ID`` of the derivative and the lane counts of the
  patched RTL.

Release 1.7
===========

Release 1.7 carries the lock check of the metal-only revision (review CL-1)
into both parts of the next stepping. The next stepping's ECO starts from
the routed revision instead of the routed base, with the same move of the
``smp_*`` pins to the north edge, the same budgets (sample in 4.1 ns, LLR
4.5 ns) and the revision's wired spare gates kept (specification, Floorplan,
ECO of the next stepping). Dabih-TEQ4 is synthesized and laid out again
from the frozen RTL with the revision's lock check, at four lanes, on the
outline, bands, stacks, port strips, pins, spare-cell rule and clock-tree
cell list of release 1.6 (specification, Four-lane derivative). The base and
the revision are those of release 1.4, rebuilt byte for byte. Releases 1.0
to 1.6 stay buildable from their commits.

Release 1.7 is commit f4338b2. ``make signoff SIGNOFF_FLAGS=--release`` in a
new clone of that commit, with no build folder, gave SIGNOFF PASS on the
base (30 checks), the ECO (31), the revision (31) and the derivative (30),
each within 2% of its recorded figures, wrote and read back the hand-off
views of all four, and the project's own checks passed on all four, in
28.2 minutes on 15 cores (run record Sign-off of release 1.7). The base and
the revision rebuilt byte for byte, and the ECO and the derivative as in
their record runs at commit a451737.

RTL change after the freeze
---------------------------

Dabih-TEQ4's RTL changes after the freeze of release 1.3: it takes the lock
check of the metal-only revision, with the revision's function and limit,
for review CL-1, because a next stepping takes every fix of the stepping
before it. The derivative had not yet gone to a top. The change enters as
the revision's own patch (``eco/lock_check.patch``) applied to a copy of
``rtl/`` in the derivative's build folder, so ``rtl/`` stays the frozen RTL
of the base and the revision. The RTL of each layout:

.. list-table::
   :header-rows: 1

   * - layout
     - built from
   * - base
     - ``rtl/`` as frozen in release 1.3, two lanes
   * - metal-only revision
     - the base's routed layout, rewired to ``rtl/`` with the lock check
       patch, two lanes
   * - ECO of the next stepping
     - the revision's routed layout, and so the revision's RTL
   * - Dabih-TEQ4
     - ``rtl/`` with the lock check patch, ``LANES`` = 4

The ECO on the revision
-----------------------

Sign-off's bench, ``gatesim``, ``equiv`` and ``rtl`` of the ECO now run
against the revision's patched RTL and netlist, with the revision's own
cases, and its ``frozen`` check starts from the revision's routed layout.
Figures from the ECO's sign-off and record runs (commits 2c2a6cb and
a451737), against release 1.6's ECO on the base:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - starts from
     - the routed base
     - the routed revision
   * - cells added, moved (project / sign-off)
     - 0, 25 / 24
     - 0, 25 / 24, the same cells
   * - setup slack, func, slow / typ / fast (ns)
     - 0.557 / 1.327 / 1.767
     - 0.556 / 1.326 / 1.767
   * - hold slack, func, slow / typ / fast (ns)
     - 0.364 / 0.228 / 0.148
     - 0.376 / 0.240 / 0.148
   * - setup slack, shift, slow / typ / fast (ns)
     - 7.028 / 7.458 / 7.709
     - 7.028 / 7.458 / 7.709
   * - sample-in inputs, ``llr_ready``, LLR outputs at slow, the ECO
       script on sign-off's corner parasitics (ns)
     - 2.263, 0.916, 2.022
     - 2.261, 0.915, 2.002
   * - carrier loop at slow: phase update, ``loop_freq`` D, rotation stage (ns)
     - 0.800, 1.928, 0.785
     - 0.786, 0.754, 0.655 (the revision's)
   * - clock insertion and skew at slow, own check (ns)
     - 2.194, 0.258
     - 2.201, 0.261
   * - power on the workload, of which the clock tree (mW)
     - 26.72, 5.76
     - 26.70, 5.77 (21.6%)
   * - energy of the workload's burst
     - 68.99 uJ in 2.582 ms
     - 68.96 uJ in 2.582 ms
   * - synthesized cells (sign-off's count)
     - 33,598 (the base's)
     - 33,812 (the revision's)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20

Dabih-TEQ4 with the lock check
------------------------------

Figures of sign-off, from the derivative's sign-off and record runs
(commits 7a41c77 and a451737), against release 1.6's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - RTL
     - frozen RTL, ``LANES`` = 4
     - frozen RTL with the lock check, ``LANES`` = 4
   * - cells, synthesized and placed
     - 43,378 and 52,442
     - 43,163 and 52,563
   * - spare cells, islands, area (um2)
     - 791 in 33 islands, 8,201
     - 847 in 36 islands, 8,646, all free
   * - routed standard-cell area (um2), utilization
     - 824,039, 52.0%
     - 826,016, 52.1%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.751 / 1.745 / 2.039
     - 0.731 / 1.547 / 1.908
   * - hold slack, func, slow / typ / fast (ns)
     - 0.402 / 0.246 / 0.147
     - 0.411 / 0.249 / 0.143
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.804 / 7.341 / 7.635
     - 6.972 / 7.430 / 7.682
   * - sample-in, ``llr_ready`` and extrinsic inputs, setup at slow (ns)
     - 2.271, 1.501, 1.249
     - 2.293, 1.503, 0.912
   * - carrier loop at slow: phase update, ``loop_freq`` D, lock check, rotation stage (ns)
     - 2.018, 2.253, no such path, 0.831
     - 2.216, 2.273, 3.084, 0.854
   * - farthest port flop from its pin, sample / LLR / extrinsic (um)
     - 158 / 144 / 88
     - 123 / 157 / 85
   * - clock insertion and skew at slow, own check (ns)
     - 2.005, 0.215
     - 1.950, 0.225
   * - power on the workload, of which the clock tree (mW)
     - 33.96, 6.83
     - 34.11, 6.80 (19.9%)
   * - energy of the workload's burst
     - 56.26 uJ in 1.657 ms
     - 56.51 uJ in 1.657 ms (-18.0% against the base's 68.94 uJ)
   * - bench at four lanes
     - the base's twelve runs
     - the same runs with the revision's lock cases, all passing
   * - coverage, lines and branches
     - 99.75%, 99.26%
     - 99.75%, 99.26%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20

Other changes
-------------

- The floorplan check takes each layout's pin sides from its own table and
  fails a setting that disagrees; the derivative's settings with the
  sample-in pins west are a bad case (in CI), and the ECO's layout is
  checked with its north pins (``make eco-checks``).
- ``make signoff`` runs ``make handoff`` beside the sign-off runs, so a clean
  checkout writes and reads back the views of all four layouts and compares
  the derivative's sample-in pins with the ECO's.
- The revision's bench runs ``lock_limit_below`` and ``lock_handed_on`` under
  LLR back-pressure; a copy with the pass distance summed in stalled cycles
  now fails (``make teq4-stalled-distance-bad``), and a four-lane copy
  without the check fails the carrier run (``make teq4-no-check-bad``), both
  in CI.
- The ECO stage keeps the revision's spare gates and nets out of its repair
  (``dont_touch``); the revision's patches are applied without fuzz.
- ``make lock-check-paths`` times the carrier loop's groups that the check
  touches.
- Review rows DQ-23 to DQ-35 record the review of the changed plan.

Known limitations
-----------------

- The derivative's extrinsic input keeps 0.912 ns, 0.337 ns less than in
  release 1.6, because its input buffer became a delay cell of 0.602 ns
  that leaves 0.263 ns of hold at fast (DQ-25). The route stage's hold
  repairs made it, most likely the first, at 0.15 ns on working parasitics;
  which one was not isolated.
- The ECO inherits the revision's losses on the carrier loop (phase update
  0.014 ns, rotation stage 0.130 ns) and its leftover spares near
  ``loop_freq`` (SP-1).
- ``rtl/`` models the base only; the RTL of the revision, the ECO and the
  derivative is written by their builds (DQ-24), and the hand-off views
  carry no RTL. The ``ID`` register reads the same in all four parts
  (DQ-33).
- The derivative's mutant 3 is set aside by sign-off and caught by no case;
  all 12, all 15 and all 19 survive in the ECO's and the derivative's draws
  (``tb/pending``).
- The bench with the check runs at two and four lanes only (DQ-35).
- Seven bins of the derivative that qualify for a spare island get none.
- The other limitations of release 1.6 stand, but for the derivative's
  missing lock check and its ten bins without islands.

Release 1.6
===========

Release 1.6 lays Dabih-TEQ4 out again from its netlist for the top of the
next stepping, which moves the channelizer north and the decoder one
position east (specification, Four-lane derivative). Its sample-in pins
stand on the north edge over the west band at the positions that the base's
ECO gives them, its functional constraints are the next stepping's budgets
(sample in 4.1 ns, LLR 4.5 ns), and its locked limits hold a die area of
3,900,000 to 4,060,000 um2. The port flops of the sample, extrinsic and LLR
ports stand in strips at their pins, with the gates from each input pin to
its flops. The RTL, the outline, the bands, the SRAM stacks, the spare-cell
rule and the clock tree's cell list are release 1.5's. The base, the ECO and
the revision are those of release 1.4, rebuilt byte for byte. Release 1.5's
derivative, laid out for the current stepping, went to no top and stays
buildable from commit 6616e36.

Release 1.6 is commit 0a6cdc7. ``make signoff SIGNOFF_FLAGS=--release`` in a new
clone of that commit, with no build folder, gave SIGNOFF PASS on the base
(30 checks), the ECO (31), the revision (31) and the derivative (30), each
within 2% of its recorded figures, and the project's own checks passed on
all four, in 25.0 minutes (run record Sign-off of release 1.6). The base,
the ECO and the revision rebuilt byte for byte, and the derivative as in its
record run.

Dabih-TEQ4
----------

Figures of sign-off, from the derivative's record run at commit 18dc889,
against release 1.5's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - sample-in pins
     - west edge, y = 1,472.94 down to 1,376.34 um
     - north edge, x = 109.92 to 220.32 um, as after the base's ECO
   * - budgets, sample in and LLR
     - 3.3 and 3.7 ns
     - 4.1 and 4.5 ns
   * - cells, synthesized and placed
     - 43,378 and 52,955
     - 43,378 and 52,442
   * - spare cells, area (um2)
     - 931 in 38 islands, 9,825
     - 791 in 33 islands, 8,201
   * - routed standard-cell area (um2), utilization
     - 826,423, 52.1%
     - 824,039, 52.0%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.640 / 1.720 / 2.034
     - 0.751 / 1.745 / 2.039
   * - hold slack, func, fast / typ / slow (ns)
     - 0.148 / 0.246 / 0.403
     - 0.147 / 0.246 / 0.402
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.764 / 7.313 / 7.626
     - 6.804 / 7.341 / 7.635
   * - ``llr_ready``, extrinsic and sample-in inputs, setup at slow (ns)
     - 0.759 (at 4.5 ns), 1.161, 3.098 (at 3.3 ns)
     - 1.501, 1.249, 2.271
   * - farthest port flop from its pin, sample / LLR / extrinsic (um)
     - 382 / 448 / 396
     - 158 / 144 / 88
   * - clock insertion and skew at slow, own check (ns)
     - 2.283, 0.251
     - 2.005, 0.215
   * - power on the workload, of which the clock tree (mW)
     - 34.38, 7.12
     - 33.96, 6.83
   * - energy of the workload's burst, length of its run
     - 56.96 uJ, 1.657 ms
     - 56.26 uJ, 1.657 ms (-18.4% against the base's 68.94 uJ)

The ``llr_ready`` path of release 1.5 ran 420 um of wire from the pin to its
buffer and its gates and flops stood 350 um north of the pin, by the
demapper. Its flops and gates now stand in the strip at the pins, and the
tree and global-route stages leave the port inputs' hold padding to the
last repair, so the routed path keeps 1.501 ns at 4.5 ns (run record
Dabih-TEQ4, Next stepping). The worst path is the lane sum (0.750 ns).

Other changes
-------------

- The floorplan check holds the sample-in pins on the edge that the
  settings name and over the west band, and fails one put back on the west
  edge (``make teq4-floorplan-check-bad``, in CI).
- ``make port-flops`` reports each port flop's distance from its pin, and
  for the derivative fails a flop outside its strip (in CI on the placed
  derivative with its bad case, and in ``make teq4-checks``).
- ``make teq4-compare-pins`` holds the derivative's sample-in pins to the
  ECO's in the hand-off pin lists (``make handoff``).
- ``make signoff`` builds the derivative beside the base on CPUs 8 to 14
  (``make layouts``), with the same thread count.
- The README is shortened to the design, one picture, the targets, the
  status and the build; the other pictures stand in the specification and
  the run record Dabih-TEQ4.
- Review rows DQ-5, DQ-7, DQ-11 and DQ-12 close, and DQ-13 to DQ-22 record
  the review of the changed plan.

Known limitations
-----------------

- The base's and the ECO's port flops stay 280 to 440 um from their pins
  (base: sample in 443 um, ``llr_ready`` 416 um, extrinsic in 417 um);
  the base is rebuilt byte for byte and not laid out again.
- The derivative's inputs at their pins need hold padding at the last
  repair: ``ext_valid`` takes a delay cell of 0.301 ns and ``ext_last`` and
  ``llr_ready`` hold buffers, and hold at fast is 0.149 ns on ``llr_ready``
  and 0.157 ns on the extrinsic input.
- The burst port flops of the derivative are not held at their pins; the
  burst ports keep 2.72 ns or more.
- The derivative's preamble detector stands partly between the stacks
  (464 of its 2,084 flops), as the base's in three clusters.
- Ten bins of the derivative that qualify for a spare island get none, on
  the south ends of the stacks and their west edges.
- The derivative has no lock check, and its mutant 3 survives as in release
  1.5; mutants all 12, all 15 and control 110 survive at two and four lanes
  (``tb/pending``).
- The other limitations of release 1.5 stand, but for DQ-5, DQ-7, DQ-11
  and DQ-12, which close.

Release 1.5
===========

Release 1.5 adds Dabih-TEQ4, a second block built from the frozen RTL of
release 1.3 with ``LANES`` at 4 and nothing else changed (specification,
Four-lane derivative). A pass takes 4 cycles a symbol instead of 8, so a
station that runs more bursts through one equalizer needs half the
equalizer time a burst. Its ports, clocks, modes, port budgets, layers,
registers, scan, clock gating and spare cells are the base's. It does not
carry the lock check of the metal-only revision, because that check exists
only as a metal-only change of the base and a patch of its RTL, while the
derivative takes the frozen RTL. The base, the ECO of the next stepping and
the metal-only revision are those of release 1.4, rebuilt byte for byte.

Release 1.5 is commit 6616e36. ``make signoff`` builds the four layouts
and signs them off side by side; ``make teq4`` builds the derivative alone
from ``flow/dabih_teq4.tcl`` over the base's settings. Releases 1.0 to 1.4
stay buildable from commits c4f1a3f, b96dab4, 07b9ce4, 2d1a6a8 and 9ad07ad.

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
6616e36 gave SIGNOFF PASS on the base (30 checks), the ECO (31), the
revision (31) and the derivative (30), each within 2% of its recorded
figures, and the project's own checks passed on all four, in 27.5 minutes
(run record Sign-off of release 1.5).

Dabih-TEQ4
----------

The outline was derived from the first placement at 52% and 1.8:1: the die
is 2,666.40 by 1,493.10 um (3,981,202 um2), against 2,577.12 by 1,443.96
um for the base, with the pins on the base's edges in the base's order. The
clock tree is built from buffers and inverters of drive 4, 8 and 16. The
figures are sign-off's, from the derivative's record run at commit f219f69:

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.4)
     - Dabih-TEQ4
   * - cells, synthesized and placed
     - 33,598 and 41,741
     - 43,378 and 52,955
   * - spare cells, area (um2)
     - 679 in 29 islands, 6,902
     - 931 in 38 islands, 9,825
   * - routed standard-cell area (um2), utilization
     - 694,668, 52.2%
     - 826,423, 52.1%
   * - setup slack, func, slow / typ / fast (ns)
     - 0.557 / 1.327 / 1.767
     - 0.640 / 1.720 / 2.034
   * - hold slack, func, fast / typ / slow (ns)
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.246 / 0.403
   * - setup slack, shift, slow / typ / fast (ns)
     - 7.028 / 7.458 / 7.709
     - 6.764 / 7.313 / 7.626
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.246 / 0.403
   * - clock insertion and skew at slow, own check (ns)
     - 2.194, 0.258
     - 2.283, 0.251
   * - pass cycles a symbol, turnaround (cycles)
     - 8, 20
     - 4, 19
   * - power on the workload, of which the clock tree (mW)
     - 26.70, 5.76
     - 34.38, 7.12
   * - energy of the workload's burst, length of its run
     - 68.94 uJ, 2.582 ms
     - 56.96 uJ, 1.657 ms
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The derivative's energy for the workload's burst is 17% below the base's.
Its power is 29% higher, but the burst's run is 36% shorter, because every
pass takes half the cycles while the sample capture and the decoder's
phases keep their pace. Its routed area by kind is given in the run record
Dabih-TEQ4.

Other changes
-------------

- The cause of release 1.4's buffer-only clock tree in the base is traced
  (run record Clock tree of ``clk``). The base keeps that tree.
- The worst-paths record covers release 1.4's base and revision and the
  derivative, and the revision record says which path each figure of its
  routing attempts is. The revision also lengthens the rotation stage by
  0.130 ns, which is now recorded.
- Mutant 19 of the revision's draw is shown by a proof to change nothing
  (``make fix-carry-proof``, in CI); sign-off still counts it a survivor.
- ``make signoff`` runs the four sign-off runs side by side; CI also runs
  the derivative's bench, floorplan check and early sign-off.

Known limitations
-----------------

- The derivative's locked limits hold no die area; the floorplan check holds
  its aspect and utilization band (review DQ-5).
- The derivative serves the current stepping; the next stepping's ECO of the
  sample-in pins is made for the base only (DQ-7).
- The derivative's extrinsic port flops stand 320 to 350 um from their
  pins, not at them (DQ-12). On the flow's extraction at the slow corner the
  extrinsic input keeps 1.161 ns and ``ext_ready`` 1.280 ns (run record
  Dabih-TEQ4).
- Ten bins of the derivative that qualify for a spare island get none, against
  five in the base (SP-3). The derivative's east band has no island below
  y = 998 um, so its extrinsic capture flops are 296 um from the nearest one,
  and the base has the same gap (DQ-11).
- The base keeps release 1.4's tree of buffers and is not rebuilt with a
  designed cell list for its tree.
- At four lanes mutant 3, a bit of the soft mapper that only scan mode
  shows, survives the sign-off bench, because the command's analysis gives
  no answer there; the base's draw sets the same change aside.
- Mutants all 12, all 15 and control 110 survive the sign-off bench at two
  and four lanes, and the bench catches control 110 at three lanes only. The
  SRAM pin check (``make sram-pins``) catches all 15, but the sign-off bench
  cannot carry it. All 31 is equivalent by arithmetic. The revision's all 19
  is shown by the project's proof to change nothing, where sign-off's own
  proof gives no answer (``tb/pending``).
- With the acquisition off, seeds 1058 and 3141 stay strict expected
  failures of the model test ``test_pass_after_a_slip_starts_without_it``,
  with and without the lock check (run record Lock check). On zero
  extrinsics their second pass repeats the first from its start frequency,
  which is the preamble estimate, and from its end frequency alike. The end
  frequency stays the one handed on, because in the model it rescued other
  failed first passes, which a pass from the preamble estimate repeats
  (specification, Equalizer, Lock check).
- The lock check fires on 10 of 350 passes in lock at 11 dB. Its acquisition
  condition gives up two recoveries of its first form on the misled echo
  draw (seeds 7014 and 7039), and its CL-1 case, ``lock_handed_on``, is one
  echo burst at 17 dB (run record Lock check).
- The release equivalence check is not part of CI. Three wrong enables
  behind the equalizer's pass, tried as its bad case, gave no answer, and so
  did a run with the registers paired one to one (run record Sign-off of
  release 1.3).
- The flow holds no power and area recovery on the global routes, because
  the recovery gave back area on one database and nothing on databases that
  differed only in untouched detail (run record Area record of release
  1.3). None of the setup slack lost between releases 1.2 and 1.3 was
  recovered (run record Worst paths by group).
- The sign-off ``rtl`` check leaves 451 of 19,297 compare points of the base
  and 520 of 20,596 of the derivative to random cycles (run record Sign-off
  of release 1.5).
- The reset simulation cannot show a glitch of the ``test_mode`` selection
  itself (integration notes, Test). Scan is checked by a flush of every
  chain, not by test patterns. The spare cells are not simulated beyond the
  netlist simulations of the whole block.
- The derivative holds 43,378 cells without the SRAMs, and synthesis at six
  lanes gives 52,660 with them (run record First synthesis and the lane
  count), both under the ceiling of 62,000.
- The other limitations of release 1.4 stand.

Release 1.4
===========

Release 1.4 puts 679 spare cells into the base, in 29 islands over the
placed logic, denser around the carrier loop, the acquisition, the pass
control and the registers (specification, Spare cells), and makes the first
fix with them as a metal-only revision of the base: the lock check of the
carrier loop (specification, Equalizer, Lock check; review CL-1 and LC-1 to
LC-3). With the acquisition on, a pass whose slicer distance over its
symbols 1,527 to 2,038 reaches 114,688 hands the next pass the acquisition's
frequency in place of its own end frequency, where the run that the
acquisition kept was below that limit. The base and the next stepping's ECO
keep the function of release 1.3 at every port and register; the revision
changes only what ``FREQ`` reads after a pass whose lock check fires
(integration notes, Spare cells and the metal-only revision).

Release 1.4 is commit 9ad07ad. The three layouts, the base, the ECO of the
next stepping and the metal-only revision, are rebuilt by ``make signoff``:
the base and the ECO from the RTL of release 1.3, frozen as of commit
2d41150, and the revision by a stage on the routed base that rewires 60
spare gates, their nets on Metal3 to Metal5, checked for equivalence against the RTL
with the patch of ``eco/``. Each is handed off with its views (``make
handoff``). The next stepping's ECO does not carry the lock check. Releases
1.0 to 1.3 stay buildable from commits c4f1a3f, b96dab4, 07b9ce4 and
2d1a6a8.

Area and power
--------------

Routed standard-cell area of the base by kind, in um2 (run record Spare
cells and the metal-only revision), and power on the workload at the
signed-off period, sign-off's figures in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - flops with scan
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
   * - power of the base, of which the clock tree
     - 26.54, 5.68
     - 26.70, 5.76

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - revision
   * - setup slack, func, slow / typ / fast (ns)
     - 0.557 / 1.327 / 1.767
     - 0.557 / 1.327 / 1.767
     - 0.556 / 1.326 / 1.767
   * - hold slack, func, fast / typ / slow (ns)
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.240 / 0.376
   * - setup slack, shift, slow / typ / fast (ns)
     - 7.028 / 7.458 / 7.709
     - 7.028 / 7.458 / 7.709
     - 7.028 / 7.458 / 7.709
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.228 / 0.364
     - 0.148 / 0.240 / 0.376
   * - clock insertion and skew at slow, own check (ns)
     - 2.194, 0.258
     - 2.194, 0.258
     - 2.201, 0.261
   * - ECO headroom on ``llr_ready`` at the base and the next stepping's
       budgets (ns)
     - 1.696, 0.896
     -
     - 1.694, 0.894
   * - cells changed against the base
     -
     - 0 added and 25 moved, no flop added
     - none; 60 spare gates rewired, 450 nets rerouted
   * - power on the workload, of which the clock tree (mW)
     - 26.70, 5.76
     - 26.72, 5.76
     - 26.68, 5.77

The worst setup path of the base and the revision is the extrinsic input,
``ext_valid`` to ``ext_ready``: the tree builder kept the tree of the base
with spares to buffers alone and its insertion grew by 0.24 ns, which the
port budgets follow (run record Spare cells and the metal-only revision).

Function
--------

The bench passes on the base, sign-off's ``bench``, ``gatesim``, ``equiv``
and ``rtl`` checks pass on all three layouts, and the revision's bench runs
every base case and eight more (``eco/cases``) on the patched RTL and passes
(``make fix-bench``). In the reference model the lock check never fired on a
pass in lock at 13 and 12 dB; on the echo channel at 17 dB it decodes as many
bursts as the base with zero deliveries and two more with misled ones (run
record Lock check).

Known limitations
-----------------

- With the acquisition off, the lock check does nothing, and seeds 1058 and
  3141 at 13 dB still fail their second pass, because with zero extrinsics
  a second pass repeats the first from any frequency that the block knows.
- The lock check fires on passes in lock from about 11 dB down, and its
  bench does not separate a limit between 108,393 and 114,916 from the
  right one.
- The revision's new wires lengthen the carrier loop's phase update by
  0.014 ns (0.786 against 0.800 ns at slow), although no cell was added on
  it; three routing attempts did not keep it at 0.800 ns.
- The revision used 24 of the 28 spare multiplexers near ``loop_freq``, so a
  second fix of that kind must reach farther islands.
- The limitations of release 1.3 stand: first-pass slips at 13 dB, AQ-6,
  AQ-7, the mean criterion, no multipath draw, the preamble estimate's bias,
  the preamble detector in three clusters, the ``rtl`` check's random
  points, no metal density check, and the SRAMs as black boxes. The release
  equivalence check's bad case now ends in a difference, but a wrong enable
  in a bank that only a pass reaches is not shown to be found.
- Three mutants survive the sign-off bench besides one equivalent by
  arithmetic (``tb/pending``).
- The design holds 33,598 cells at two lanes, 8% above the planned 31,000,
  with 679 spare cells placed on top.

Release 1.3
===========

Release 1.3 brings the routed utilization of the base and the ECO back into
the band of 51% to 53%, from 53.4% in release 1.2 to 52.0%, in the outline
of release 1.0. The function at the ports is unchanged at every ``LANES``:
the model, the testbench and its cases are those of release 1.2. Twenty-two
register banks that held their value through a multiplexer on each flop now
load on clocks gated by their enables, through ``teq_clock_gate`` with
``scan_en`` as test enable (specification, Clocks, resets and test), and the
SRAMs' tied pins share tie cells in groups of up to eight. Every port and
its budget, the registers and their reset values, ``LANES`` = 2, the pass
cycles, the turnaround, the one-cycle decision feedback and full scan are as
in release 1.2.

Release 1.3 is commit 2d1a6a8. Both revisions, the base and the ECO
of the next stepping, are rebuilt from the RTL of release 1.3, frozen as of
commit 2d41150, by ``make signoff``, and each is handed off with its views
(``make handoff``) in the same folders as release 1.0. Releases 1.0, 1.1 and
1.2 stay buildable from commits c4f1a3f, b96dab4 and 07b9ce4.

Area and power
--------------

Routed standard-cell area of the base by kind, in um2 (run record Area
record of release 1.3), and power on the workload at the signed-off period,
sign-off's figures in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - flops with scan
     - 359,449
     - 359,469
   * - load-enable multiplexers
     - 70,589
     - 27,630
   * - logic
     - 218,568
     - 222,440
   * - clock tree and clock gates
     - 18,525
     - 19,115
   * - repair buffers
     - 59,398
     - 51,204
   * - hold padding
     - 3,317
     - 6,991
   * - ties and antenna diodes
     - 10,516
     - 1,413
   * - total, utilization
     - 740,362, 53.4%
     - 688,262, 52.0%
   * - cells, synthesized at two lanes
     - 39,137
     - 33,598
   * - power, of which the clock tree
     - 30.7, 6.8
     - 26.5, 5.7

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.805 / 1.564 / 1.930
     - 0.805 / 1.564 / 1.930
   * - hold slack, func, fast / typ / slow (ns)
     - 0.145 / 0.239 / 0.359
     - 0.145 / 0.239 / 0.359
   * - setup slack, shift, slow / typ / fast (ns)
     - 7.080 / 7.486 / 7.723
     - 7.080 / 7.486 / 7.723
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.145 / 0.239 / 0.359
     - 0.145 / 0.239 / 0.359
   * - clock insertion and skew at slow, own check (ns)
     - 1.953, 0.233
     - 1.953, 0.233
   * - ECO headroom on ``llr_ready`` at the base and the next stepping's
       budgets (ns)
     - 2.028, 1.228
     -
   * - cells added and moved against the base
     -
     - 0 and 24, no flop added
   * - power on the workload (mW)
     - 26.5
     - 26.6

Function
--------

The locked bench passes at every ``LANES`` from 2 to 6 (``make
lanes-check``), sign-off's ``bench``, ``gatesim``, ``equiv`` and ``rtl``
checks pass on both revisions, and ``make equivalence-release`` proves the
synthesized netlist of release 1.3 equal to the RTL of release 1.2, with the
clock gates read as the enables they replace.

Known limitations
-----------------

- The limitations of release 1.2 on carrier tracking stand: first-pass slips
  at 13 dB (about one in 8,000), the later-pass hand-on of a false lock
  (CL-1), the high-gain case of the acquisition (AQ-6), no case with equal
  slicer distances (AQ-7), the mean criterion, no multipath draw and the
  bias of the preamble estimate.
- The bad case of the release equivalence check ends with no answer, not
  with a difference, so that check is not shown to find a wrong gate
  enable.
- The preamble detector lies in three clusters of the layout, which cost
  wire (78 nets, 54.9 mm) but no timing; a region for it overflowed global
  routing.
- The sign-off ``rtl`` check leaves 450 of 19,297 compare points to random
  cycles. Metal density is not checked, the SRAMs are black boxes to DRC and
  LVS, and scan is checked by a flush of every chain.
- Four mutants survive the locked bench (``tb/pending``).
- The design holds 33,598 cells at two lanes, 8% above the planned 31,000.

Release 1.2
===========

Release 1.2 adds a frequency acquisition ahead of the first pass. Release 1.1
slipped about one three-slot burst in 200 at 13 dB, where the preamble
estimate left a residual that the carrier loop, started from it, did not
acquire. In release 1.2 three short loop runs over the first 1,024 data
symbols, from the preamble estimate and from 50 phase units a symbol on
either side of it, each after a training of its own, give the first pass the
end frequency of the run with the least slicer distance, and every pass
behind an acquisition starts in the loop's second gear stage (specification,
Carrier loop). The one-cycle decision feedback, ``LANES`` = 2, the pass
cycles, the turnaround, every port and its budget and the register handshake
are as in release 1.1. The acquisition sends no LLR and delays the first
pass's first LLR by about 29,400 cycles (0.24 ms) at two lanes.

Release 1.2 is commit 07b9ce4. Both revisions, the base and the ECO of
the next stepping, are rebuilt from the RTL of release 1.2, frozen as of
commit e02dd7f, by ``make signoff``, and each is handed off with its views
(``make handoff``) in the same folders as release 1.0. Releases 1.0 and 1.1
stay buildable from commits c4f1a3f and b96dab4.

New register (specification, Registers; integration notes, Registers):

.. list-table::
   :header-rows: 1

   * - register
     - address
     - reset
     - meaning
   * - ``ACQ_STEP``
     - 0x11
     - 50
     - spacing of the acquisition's start frequencies in phase units a
       symbol; 0 turns the acquisition off and gives the first pass of
       release 1.1

Carrier tracking
----------------

From the reference model, 200 three-slot bursts at each signal-to-noise
ratio, offsets uniform over +-0.001 cycles a sample, seeds 60000 to 60199,
run once on the final settings (run record Carrier acceptance draw):

.. list-table::
   :header-rows: 1

   * - release, SNR
     - lost
     - slipped
     - first pass above 0.05
     - mean bit error rate
     - ratio to the twins without offset
     - verdict
   * - 1.0, 13 dB
     - 0
     - 7
     - 144
     - 0.3251
     - 0.992
     - FAIL
   * - 1.1, 13 dB
     - 0
     - 1
     - 3
     - 0.0181
     - 0.906
     - FAIL, one slip
   * - 1.2, 13 dB
     - 0
     - 0
     - 0
     - 0.0114
     - 0.999
     - PASS
   * - 1.0, 17 dB
     - 0
     - 10
     - 66
     - 0.1409
     - 1.076
     - FAIL
   * - 1.1, 17 dB
     - 0
     - 0
     - 0
     - 0.00032
     - 1.056
     - PASS
   * - 1.2, 17 dB
     - 0
     - 0
     - 0
     - 0.00031
     - 1.025
     - PASS

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
3acc04a gave SIGNOFF PASS on the base (29 checks) and the ECO (30), and the
project's own checks passed on both layouts, with the routed utilization
reported as pending (run record Sign-off of release 1.2). Commit 07b9ce4
records its figures. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of 07b9ce4 rebuilt both layouts
byte for byte and gave SIGNOFF PASS under the release bars: 30 checks on the
base and 31 on the ECO, the ``record`` check among them holding every main
figure to the recording run. The project's own checks passed on both layouts
in the same run, with the utilization pending. Commits after 07b9ce4 change
documents only. A release run leaves the kit's extra DRC rules out above
10,000 cells; they passed in the recording run on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.807 / 1.774 / 2.072
     - 0.807 / 1.774 / 2.072
   * - hold slack, func, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
     - 0.140 / 0.244 / 0.413
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.994 / 7.440 / 7.697
     - 6.994 / 7.440 / 7.697
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
     - 0.140 / 0.244 / 0.413
   * - clock insertion and skew at slow, own check (ns)
     - 1.694, 0.204
     - 1.694, 0.204
   * - cells, synthesized at two lanes
     - 39,137
     - 39,137
   * - utilization, die area
     - 53.4% (pending), 3,721,258 um2
     - 53.4% (pending), 3,721,258 um2
   * - cells added and moved against the base
     -
     - 0 and 24, no flop added
   * - power on the workload (mW)
     - 30.7
     - 30.7

Known limitations
-----------------

- The routed utilization is 53.4%, above the band of 51% to 53%, since the
  acquisition was added in the outline of release 1.1 (pending, design
  review AQ-3).
- One first pass in 8,000 still slips at 13 dB on the model's tuning and
  review seeds, where the residual lies beyond the acquisition's reach of
  about 100 phase units a symbol.
- A later pass that loses lock hands its false frequency to the next pass
  (design review, CL-1, open for the later passes).
- With loop gains far above their reset values the acquisition can hand a
  wrong frequency to every pass; turn it off then (design review, AQ-6).
- The acceptance's mean criterion compares bursts with twins that carry the
  same residual, so it does not tell the releases apart at 13 dB. No draw
  measures the loss over multipath channels.
- The sign-off ``rtl`` check leaves 462 of 19,297 compare points, next
  states of arithmetic registers, to random cycles.
- Metal density is not checked, because the block has no metal fill. The
  SRAMs are black boxes to DRC and LVS. Scan is checked by a flush of every
  chain, not by test patterns.
- The design holds 39,137 cells at two lanes, 26% above the planned 31,000.

Release 1.1
===========

Release 1.1 adds carrier tracking. Release 1.0 lost most three-slot bursts at
the operating signal-to-noise ratio of 13 dB, because only the equalizer's
sign-LMS taps followed the frequency residual that the preamble estimate
leaves. Release 1.1 rotates each symbol as it enters the feedforward window
by a decision-directed phase and frequency loop on the equalizer's output,
started from the preamble estimate, with each later pass starting from the
frequency that the pass before it ended with (specification, Carrier loop).
The one-cycle decision feedback, ``LANES`` = 2, the pass cycles, the
turnaround, every port and its budget and the register handshake are as in
release 1.0.

Release 1.1 is commit b96dab4. Both revisions, the base and the ECO of the
next stepping, are rebuilt from the RTL of release 1.1, frozen as of commit
771f231, by ``make signoff``, and each is handed off with its views
(``make handoff``) in the same folders as release 1.0. Release 1.0 stays
buildable from commit c4f1a3f.

New registers (specification, Registers; integration notes, Registers):

.. list-table::
   :header-rows: 1

   * - register
     - address
     - reset
     - meaning
   * - ``LOOP_KP``
     - 0x0D
     - 2
     - proportional share of the loop; 15 turns it off
   * - ``LOOP_KI``
     - 0x0E
     - 8
     - integral share of the loop; 15 turns it off
   * - ``MU_PASS``
     - 0x0F
     - 9
     - feedforward step of the taps in the passes
   * - ``FREQ``
     - 0x10
     - 0
     - the loop's frequency, read only

Carrier tracking
----------------

From the reference model, 200 three-slot bursts at each signal-to-noise
ratio, offsets uniform over +-0.001 cycles a sample, seeds 10000 to 10199
(run record Carrier acceptance draw):

.. list-table::
   :header-rows: 1

   * - release, SNR
     - lost
     - slipped
     - first pass above 0.05
     - mean bit error rate
     - ratio to the twins without offset
     - verdict
   * - 1.0, 13 dB
     - 0
     - 10
     - 138
     - 0.3129
     - 1.000
     - FAIL
   * - 1.1, 13 dB
     - 0
     - 1
     - 1
     - 0.0124
     - 1.018
     - FAIL, one slip
   * - 1.0, 17 dB
     - 0
     - 10
     - 53
     - 0.1076
     - 1.060
     - FAIL
   * - 1.1, 17 dB
     - 0
     - 0
     - 0
     - 0.00024
     - 0.981
     - PASS

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
657b094 gave SIGNOFF PASS on the base (29 checks) and the ECO (30), and the
project's own checks passed on both layouts (run record Sign-off of release
1.1). Commit b96dab4 records its figures. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of b96dab4 rebuilt both layouts
byte for byte and gave SIGNOFF PASS under the release bars, with nothing
open: 30 checks on the base and 31 on the ECO, the ``record`` check among
them holding every main figure to the recording run. The project's own
checks passed on both layouts in the same run. Commits after b96dab4 change
documents only. A release run leaves the kit's extra DRC rules out above
10,000 cells; they passed in the recording run on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.814 / 1.746 / 2.044
     - 0.814 / 1.746 / 2.044
   * - hold slack, func, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
     - 0.146 / 0.245 / 0.430
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.855 / 7.363 / 7.643
     - 6.855 / 7.363 / 7.643
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
     - 0.146 / 0.245 / 0.430
   * - clock insertion and skew at slow, own check (ns)
     - 1.952, 0.186
     - 1.952, 0.186
   * - cells, synthesized at two lanes
     - 38,210
     - 38,210
   * - utilization, die area
     - 52.9%, 3,721,258 um2
     - 52.9%, 3,721,258 um2
   * - cells added and moved against the base
     -
     - 0 and 24, no flop added
   * - power on the workload (mW)
     - 29.9
     - 29.9

Known limitations
-----------------

- Carrier acceptance at 13 dB fails by one slip in 200 bursts: a burst whose
  preamble estimate was 31 phase units a sample off was not acquired in the
  first pass, and decoded in the second.
- A first pass that fails can lock to a false frequency, which the next pass
  starts from (design review, CL-1, open).
- The acceptance's mean criterion compares bursts with twins that carry the
  same residual, so it does not tell release 1.0 from 1.1 at 13 dB. No draw
  measures the loss over multipath channels.
- The ECO headroom on ``llr_ready`` is 1.301 ns against the 1.3 ns needed.
  Corrected with release 1.2: 1.301 ns is the slack at the next stepping's
  budgets, whose limit is 0.5 ns; at the base budgets it is 2.101 ns against
  1.3 ns, so this was no limitation.
- The sign-off ``rtl`` check leaves 444 of 18,877 compare points, next
  states of arithmetic registers, to random cycles.
- Metal density is not checked, because the block has no metal fill. The
  SRAMs are black boxes to DRC and LVS. Scan is checked by a flush of every
  chain, not by test patterns.
- The design holds 38,210 cells at two lanes, 23% above the planned 31,000.

Release 1.0
===========

Release 1.0 delivers Dabih-TEQ as two routed revisions of one flat hard macro
in IHP SG13G2 at 122.88 MHz: the base, and the ECO of the next stepping,
which moves the 24 sample-in pins to the north edge and raises the sample-in
and LLR-out budgets to 4.1 ns and 4.5 ns. Both are built from the same RTL,
frozen as of commit ecce171, by ``make signoff``, and each is handed off with
its views (``make handoff``).

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - views
   * - base
     - ``build/dabih_teq/9_final.odb`` and ``.def``
     - ``build/dabih_teq/views``
   * - ECO of the next stepping
     - ``build/dabih_teq_eco/9_final.odb`` and ``.def``
     - ``build/dabih_teq_eco/views``

Each view set holds the GDS, the LEF abstract, timing models at the slow and
fast corners, the netlist with and without supplies, SPEF at maximum,
minimum and nominal RC, the constraints of both modes and the pin order. The
integration notes give the outline, pins, supplies, clocks, resets and test
sequence that the top must keep, among them that ``test_mode`` changes only
while both resets are asserted and that TopMetal2 is left to the top.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
1b562ab gave SIGNOFF PASS on both revisions under the release bars, with
nothing open: 30 checks on the base and 31 on the ECO, the ``record`` check
among them holding every main figure to the recorded closure runs. The
project's own checks passed on both layouts in the same run. Commits after
1b562ab change documents only. A release run leaves the kit's extra DRC
rules out above 10,000 cells, so those rules were last run in the closure
runs, which passed them on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow corner (ns)
     - 1.135
     - 1.135
   * - hold slack, fast corner (ns)
     - 0.147
     - 0.146
   * - clock insertion and skew at slow, own check (ns)
     - 1.821, 0.236
     - 1.821, 0.236
   * - utilization, die area
     - 51.6%, 3,721,258 um2
     - 51.6%, 3,721,258 um2
   * - cells added and moved against the base
     -
     - 0 and 24, no flop added
   * - power on the workload (mW)
     - 28.0
     - 28.0

Known limitations
-----------------

- Bursts whose frequency residual after the preamble estimate exceeds about
  12 phase units a sample are lost, because only the equalizer taps track
  the residual.
- The sign-off ``rtl`` check leaves 408 of 18,223 compare points, next
  states of arithmetic registers, to random cycles. The equivalence job
  proves the outputs and SRAM pins of the placed netlist, not those points
  one by one.
- Metal density is not checked, because the block has no metal fill. The
  SRAMs are black boxes to DRC and LVS. Scan is checked by a flush of every
  chain, not by test patterns.
- The design holds 34,824 cells at two lanes, 12% above the planned 31,000.
