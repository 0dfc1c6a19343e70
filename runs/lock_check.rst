==========
Lock check
==========

In release 1.3 every later pass trains and starts from the frequency that the
pass before it ended with, so a pass that ends at a false frequency hands it
on (design review, CL-1). The metal-only revision of the base adds the lock
check of the specification (Equalizer, Lock check). A pass whose slicer
distance over symbols 1,527 to 2,038 reaches 114,688 hands on the acquired
frequency instead, where the acquisition is on. This record gives the
reference model's distances behind the limit, the case that shows CL-1, and
the revision's bench and synthesis.

Distances
=========

The draws are bursts of the carrier acceptance draw (three slots, single
path), each run with the acquisition on and off and with two passes, the
second on zero extrinsics. A pass is in lock at a bit error rate of at most
0.05. The per-burst lines are in ``runs/lock_check/`` (``tuning_13.txt``,
``d60000_13.txt`` and ``d60000_17.txt``)::

    python3 model/lock_check.py --snr 13 --seeds 1000-1299 2000-2199 3000-3199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 13 --seeds 60000-60199 --passes 2 --jobs 3
    python3 model/lock_check.py --snr 17 --seeds 60000-60199 --passes 2 --jobs 3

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

No pass in lock reached the limit. The passes out of lock that ended at a
false frequency lie from 126,977 to 134,609. Two out-of-lock passes lie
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

With the acquisition on, the check fired on seed 3020 alone, whose residual
of +101.4 is beyond the acquisition's reach. Both its passes fail, at 0.5038
in the second pass without the hand-on and 0.5019 with it, where the second
pass repeats the first. Without the acquisition the option changes nothing,
as the specification states.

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

Revision bench and synthesis
============================

``make fix-bench`` copies the RTL, the bench and the base cases, applies
``eco/lock_check.patch`` and ``eco/bench.patch``, adds ``eco/cases`` and runs
the bench. Every LLR, tap and ``FREQ`` is compared with the model run with
the option on. Of the base cases, the option changes ``carrier_round`` (its
first pass fails, so the second starts from the acquired frequency) and
``window_edge`` (``FREQ`` after its failed single pass), whose revised
copies replace them.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make fix-bench``, revision
     - lock, design and bench pass, 16 of 16 runs
   * - the same bench with the base RTL in the copy
     - runs ``carrier`` and ``bursts`` fail (``carrier_round`` with 1,864
       LLR mismatches, ``lock_handed_on`` without its passing line, past the
       bench's print limit, and ``window_edge`` on ``FREQ``)
   * - ``signoff run signoff/dabih_teq.toml --only lock,design,bench``, base
     - lock, design and bench pass, 16 of 16 runs

The assertion ``a_drain_holds_loop`` of the patch held in every run: no run
start and no shift, so no loop update of ``loop_freq``, falls into the drain
of a pass, where the hand-on loads it.

``make fix-cells`` synthesizes both from their RTL:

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
     - 33,826
     - 5,657
     - 1,741,473
     - 0.19

The revision adds no register. The 220 added cells include the synthesis's
restructuring and buffering across the whole flat netlist, so they bound the
patch's logic from above rather than measure it.

Not run
=======

Coverage, mutants, gate-level simulation, equivalence and any layout step
were not run on the revision, and the metal-only implementation from spare
cells is not part of this repository. The distances were drawn on the single
path of the acceptance draw, and no multipath draw was run against the limit.
