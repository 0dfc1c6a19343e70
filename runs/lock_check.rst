==========
Lock check
==========

In release 1.3 every later pass trains and starts from the frequency that the
pass before it ended with, so a pass that ends at a false frequency hands it
on (design review, CL-1). The metal-only revision of the base adds the lock
check of the specification (Equalizer, Lock check). A pass whose slicer
distance over symbols 1,527 to 2,038 reaches 114,688 hands on the acquired
frequency instead, where the acquisition is on and its kept run was below the
same limit. This record gives the reference model's distances behind the
limit, the case that shows CL-1, the acquisition condition (design review,
LC-1), the cases at the limit (LC-3), and the revision's bench and synthesis.

Distances
=========

The draws are bursts of the carrier acceptance draw (three slots, single
path), each run with the acquisition on and off and with two passes, the
second on zero extrinsics. A pass is in lock at a bit error rate of at most
0.05. The check fires on a pass at or above the limit whose kept acquisition
run was below it, and a firing on a pass in lock is a false alarm. The
per-burst lines are in ``runs/lock_check/`` (``tuning_13.txt`` and
``d60000_SNR.txt``)::

    python3 model/lock_check.py --snr 13 --seeds 1000-1299 2000-2199 3000-3199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 13 --seeds 60000-60199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 17 --seeds 60000-60199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 12 --seeds 60000-60199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 11 --seeds 60000-60199 --passes 2 --jobs 3

.. list-table:: Slicer distance of the lock check
   :header-rows: 1

   * - draw
     - acquisition
     - passes in lock
     - median
     - highest
     - in lock at the limit
     - out of lock
     - lowest out of lock
   * - tuning seeds, 13 dB
     - on
     - 1,398
     - 87,966
     - 108,392
     - 0
     - 2
     - 129,505
   * - tuning seeds, 13 dB
     - off
     - 1,390
     - 87,955
     - 108,052
     - 0
     - 10
     - 87,907
   * - seeds 60000 to 60199, 13 dB
     - on
     - 400
     - 88,979
     - 106,712
     - 0
     - 0
     -
   * - seeds 60000 to 60199, 13 dB
     - off
     - 396
     - 88,959
     - 108,102
     - 0
     - 4
     - 90,401
   * - seeds 60000 to 60199, 17 dB
     - on
     - 400
     - 58,771
     - 73,725
     - 0
     - 0
     -
   * - seeds 60000 to 60199, 17 dB
     - off
     - 400
     - 58,791
     - 73,525
     - 0
     - 0
     -
   * - seeds 60000 to 60199, 12 dB
     - on
     - 400
     - 97,987
     - 114,082
     - 0
     - 0
     -
   * - seeds 60000 to 60199, 12 dB
     - off
     - 388
     - 97,708
     - 115,217
     - 1
     - 12
     - 120,821
   * - seeds 60000 to 60199, 11 dB
     - on
     - 350
     - 106,247
     - 119,511
     - 15
     - 50
     - 110,327
   * - seeds 60000 to 60199, 11 dB
     - off
     - 316
     - 105,998
     - 120,823
     - 11
     - 84
     - 110,932

At 13 dB and above no pass in lock reached the limit. The passes out of lock
that ended at a false frequency lie from 126,977 to 134,609. Two out-of-lock passes lie
below the limit, and both turned their decisions by a quarter at the right
frequency: the second pass of seed 1058 (87,907, ending at -49.2 against a
residual of -49.6) and the first pass of seed 60006 without the acquisition
(90,401). The check cannot see such a pass. Distances on the tuning seeds at
13 dB, in bins of 8,192:

.. list-table::
   :header-rows: 1

   * - from
     - in lock, on
     - out of lock, on
     - in lock, off
     - out of lock, off
   * - 73,728
     - 8
     - 0
     - 12
     - 0
   * - 81,920
     - 933
     - 0
     - 928
     - 1
   * - 90,112
     - 344
     - 0
     - 340
     - 0
   * - 98,304
     - 109
     - 0
     - 107
     - 0
   * - 106,496
     - 4
     - 0
     - 3
     - 0
   * - 114,688
     - 0
     - 0
     - 0
     - 0
   * - 122,880
     - 0
     - 2
     - 0
     - 5
   * - 131,072
     - 0
     - 0
     - 0
     - 4

The check fired on no pass of the tuning draw, with the acquisition on or
off. Seed 3020, whose residual of +101.4 is beyond the acquisition's reach,
has both passes out of lock, but its kept acquisition run ended at 132,555,
so its second pass now starts where the first ended (0.5038 either way).
Without the acquisition the option changes nothing, as the specification
states.

Below 13 dB the passes in lock reach the limit (design review, LC-2). At
12 dB the highest with the acquisition on is 114,082 (seed 60053), 606 below
it, and the check fired on no pass. Without the acquisition one pass in lock
reached it (seed 60053, 115,217). At 11 dB 15 passes in lock with the
acquisition on reached the limit, and the check fired on 10, where the kept
acquisition run was below the limit too. These are false alarms, but in every
one the first pass, which starts from the acquired frequency, was in lock, and
the next pass moved by at most 0.0025 (seed 60080, 0.0375 to 0.0400). On
seeds 60000 to 60039, 8 of the 80 passes with the acquisition on reached the
limit: six at the right frequency with bit error rates from 0.0507 to 0.0533,
and both passes of seed 60026.
At 11 dB most passes out of lock by the 0.05 measure are at the right
frequency, just above that rate::

    acquisition on: 350 passes in lock, distance median 106247, highest 119511, 15 at or above 114688
    acquisition on: 50 passes out of lock, distance lowest 110327, highest 129508, 5 below 114688
    acquisition on: the check fires on 10 passes in lock (false alarms) and 0 out of lock

.. list-table:: Firings of the check, with the acquisition on
   :header-rows: 1

   * - draw
     - on a pass in lock
     - on a pass out of lock
   * - tuning seeds, 13 dB
     - 0
     - 0
   * - seeds 60000 to 60199, 13 dB
     - 0
     - 0
   * - seeds 60000 to 60199, 12 dB
     - 0
     - 0
   * - seeds 60000 to 60199, 11 dB
     - 10
     - 0

Without the acquisition the check cannot fire, and it fired on no pass of
any of these draws.

The acceptance draw runs first passes only, so the lock check cannot change
its figures. The run with the option on gave the per-burst lines and verdicts
of ``runs/carrier_acceptance/d60000_v12_13.txt`` and ``d60000_v12_17.txt``
unchanged (PASS at both)::

    python3 model/acceptance.py --snr 13 --count 200 --seed 60000 --jobs 3 --known --second --hand-on

CL-1 case
=========

Zero extrinsics cannot drive a later pass out of lock, because a later pass
on them repeats the pass before it with hard feedback. The case
``lock_handed_on`` of ``eco/cases`` therefore misleads the second pass. It is
one slot at 17 dB with an echo of 0.55 + 0.3j one symbol late, and the
first delivery carries every extrinsic at full magnitude with a random sign.
The second delivery is zero. The acquisition kept -38.6 phase units a symbol.

.. list-table:: lock_handed_on, bit error rate and distance by pass
   :header-rows: 1

   * - pass
     - release 1.3
     - revision
     - distance
     - start frequency, 1.3 / revision
   * - 0
     - 0.0291
     - 0.0291
     - 68,341
     - -38.6 / -38.6
   * - 1
     - 0.3438
     - 0.3438
     - 127,557
     - -38.7 / -38.7
   * - 2
     - 0.4488
     - 0.0291
     - 130,247 / 68,341
     - -52.9 / -38.6

``FREQ`` reads -16,417 after the burst in release 1.3 and -9,919 in the
revision. The case ``lock_kept`` is the same signal with both deliveries
zero. Its passes stay in lock (0.0291, 0.0283, 0.0299) at distances near
68,000, the check does not fire, and its outcome is that of release 1.3. The
model tests ``test_lock_check_hands_on_the_acquired_frequency`` and
``test_lock_check_keeps_a_pass_in_lock`` hold both.

Acquisition condition
=====================

In its first form the check handed on the acquired frequency whatever the
acquisition's own distance. Where the acquisition kept a false frequency, the
first pass fails from it, and on zero or uninformative extrinsics a second pass
from the same frequency repeats it bit for bit. The end frequency of the
failed pass often recovers instead. The check now fires only where the kept
run's distance (``best_distance``) is below the limit as well.

The draw is one slot at 17 dB behind the echo of ``lock_handed_on``, with the
link drawn from each seed, seeds 7000 to 7039. A burst recovers where its last
pass is below 0.1. The zero draw has two passes and a zero delivery, and the
misled draw three passes with a misled first delivery and a zero second. The
per-burst lines are in ``runs/lock_check/echo_17_*.txt``, those ending in
``_before`` from the model of commit a43608c, before the condition::

    python3 model/hand_on_echo.py --snr 17 --seeds 7000-7039 --deliveries zero --jobs 3
    python3 model/hand_on_echo.py --snr 17 --seeds 7000-7039 --deliveries misled --passes 3 --jobs 3

.. list-table:: Echo draw at 17 dB, bursts recovered of 40
   :header-rows: 1

   * - deliveries
     - release 1.3
     - check, first form
     - check, now
   * - zero, two passes
     - 13
     - 10
     - 13
   * - misled, three passes
     - 12
     - 13
     - 14

In the zero draw the first form lost seeds 7002, 7003 and 7034, whose kept
acquisition runs ended at 124,592, 126,679 and 125,853::

    seed 7003 base 0.3790 0.0632 distances 134791 92636 revision 0.3790 0.3790 distances 134791 134791 handed on CHANGED
    seed 7003 acquisition distance 126679 base 0.3790 0.0632 distances 134791 92636 revision 0.3790 0.0632 distances 134791 92636

The condition costs two recoveries of the first form in the misled draw,
seeds 7014 (acquisition at 122,722) and 7039 (117,771). Their acquired
frequency was right, and their first pass was in lock, but the kept run
ended above the limit. The other two recoveries (7024 and 7036) remain.

The flat draw at 11 dB shows the same on seed 60026 (three slots). Its kept
acquisition run ended at 130,617 and its first pass at 0.4454. The second
pass recovers to 0.0989 from the first pass's end frequency, as in release
1.3, where the first form repeated the first pass at 0.4454 (``lock_check.py
--snr 11 --seeds 60026 --acquisition on`` on the model of commit a43608c).

The case ``lock_false_acquisition`` is seed 7003 of the zero draw. Its second
pass equals that of release 1.3 at 0.0632, and the model test
``test_lock_check_keeps_a_false_acquisition_out`` holds it. The CL-1 case
still fires, because its kept run ended at 92,829.

Cases at the limit
==================

Before this change no case lay near the limit, and any limit from 68,342 to
127,148 passed the revision's bench (design review, LC-3). Three cases now
bound it. Each is a burst of the carrier acceptance draw with three slots.

.. list-table::
   :header-rows: 1

   * - case
     - draw
     - kept acquisition run
     - pass distances
     - check
   * - ``lock_limit_below``
     - 12 dB, seed 60053, one pass
     - 113,987
     - 114,082
     - does not fire
   * - ``lock_limit_above``
     - 11 dB, seed 60153, one pass
     - 105,323
     - 114,916
     - fires, ``FREQ`` -5,470 against -6,156
   * - ``lock_limit_margin``
     - 13 dB, seed 1108, two passes, zero delivery
     - 97,019
     - 107,690, 108,392
     - does not fire

Because the kept run is compared with the same limit, a lowered limit also
holds the check back. A limit from 105,324 down therefore changes
``lock_limit_above`` (its acquisition run is then above it), and a limit from
97,020 to 108,392 fires on ``lock_limit_margin``. A limit above 114,916
changes ``lock_limit_above``. Limits from 108,393 to 114,687 and from 114,689
to 114,916 pass the bench. ``lock_limit_below`` only catches a limit from
113,988 to 114,082. Every single wrong bit of 8 to 23 of the limit falls in
the caught ranges, while bits 0 to 7 are below the resolution of the cases.
The implementation from spare cells compares bits 23 to 14 only.

The bench with ``LOCK_LIMIT`` at 98,304 (bit 14 cleared) in a copy of the RTL
patch failed, and so did the bench with the first form of the check:

.. list-table::
   :header-rows: 1

   * - RTL patch in the copy
     - result of ``make fix-bench``
   * - ``LOCK_LIMIT`` 98,304
     - runs ``carrier`` and ``ext_cases`` fail, ``lock_limit_above`` on
       ``FREQ`` (e7f4 read, eaa2 expected) and ``lock_limit_margin`` with
       5,333 LLR mismatches
   * - ``hand_on`` without the acquisition condition
     - runs ``carrier`` and ``bursts`` fail, ``carrier_round`` with 1,864 LLR
       mismatches and ``window_edge`` on ``FREQ``

The model tests were spoiled the same way in a working copy. Without the
condition in the model, ``test_lock_check_keeps_a_false_acquisition_out`` and
``test_revision_changes_no_base_case`` fail. With the model's limit at 98,304,
``test_lock_check_near_the_limit`` fails for ``lock_limit_above`` and
``lock_limit_margin``. ``python3 -m pytest -q model`` passes 151 tests, with
the four strict expected failures of the slip seeds 1058 and 3141.

Revision bench and synthesis
============================

``make fix-bench`` copies the RTL, the bench and the base cases, applies
``eco/lock_check.patch`` and ``eco/bench.patch``, adds ``eco/cases`` and runs
the bench. Every LLR, tap and ``FREQ`` is compared with the model run with
the option on. The option changes no base case. ``carrier_round`` and
``window_edge``, whose revised copies the first form needed, have kept
acquisition runs at 128,351 and 139,756, so the check does not fire on them.
The carrier run holds ``lock_false_acquisition``, ``lock_limit_below`` and
``lock_limit_above``, and the ext_cases run ``lock_limit_margin``, which
keeps the bench at 12 runs. The carrier run, now the longest, took 3.2 s of
wall time and the ext_cases run 1.8 s, against the limit of 40 s a run.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make fix-bench``, revision
     - lock, design and bench pass, 16 of 16 items
   * - the same bench with the base RTL in the copy
     - run ``carrier`` fails, ``lock_handed_on`` with 2,015 LLR mismatches.
       The line of ``lock_limit_above`` on ``FREQ`` falls past the bench's
       print limit.
   * - ``signoff run signoff/dabih_teq.toml --only lock,design,bench``, base
     - lock, design and bench pass, 16 of 16 items (not run again, because
       this change leaves the base untouched)

The assertion ``a_drain_holds_loop`` of the patch held in every run: no run
start and no shift, so no loop update of ``loop_freq``, falls into the drain
of a pass, where the hand-on loads it.

``make fix-cells`` synthesizes both from their RTL, the revision with the
acquisition condition:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - synthesis estimate of the clock margin (ns)
   * - base
     - 33,606
     - 5,657
     - 1,739,393
     - 0.12
   * - revision
     - 33,820
     - 5,657
     - 1,741,382
     - 0.24

The revision adds no register. The 214 added cells include the synthesis's
restructuring and buffering across the whole flat netlist, so they bound the
patch's logic from above rather than measure it.

Not run
=======

Coverage, mutants, gate-level simulation, equivalence and any layout step
were not run on the revision after this change. The spare-cell stage of the
layout (``flow/fix.tcl``) still wires the first form of the check, without
the compare of ``best_distance[23:14]`` with 7, so its netlist no longer
matches the patched RTL. Equivalence of that netlist with the patched RTL was
not run and is expected to fail until the stage adds the compare. The distances were drawn on
the single path of the acceptance draw, and no multipath draw was run against
the limit apart from the echo draw at 17 dB. The echo draw's figures for the
first form come from the older model, run with the present script.
