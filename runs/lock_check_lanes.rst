=====================================
Lock check at every lane count
=====================================

The lock check reaches the ECO and Dabih-TEQ4 as the revision's patch of the
RTL, and the ECO runs it at two lanes and the derivative at four. The lane
count is a parameter of the package, and the specification accepts 2 to 6
lanes, so the patched RTL must hold at each of them. ``make lanes-check``
repeated the bench at every lane count on the frozen RTL only, with the
base's bench and cases (design review, DQ-35).

``make lanes-check-patched`` runs ``scripts/lanes_check.py`` on the
revision's copy in ``build/dabih_teq_fix/src``, which ``make fix`` and
``make teq4`` build with the same commands: ``rtl/`` with
``eco/lock_check.patch``, the bench with ``eco/bench.patch``, both applied
with ``--fuzz=0``, and the cases of ``tests/cases`` and ``eco/cases``. The
script replaces ``LANES`` in a copy of the package and runs the twelve bench
runs in Verilator for each count. The derivative's ``ID`` patch is left out,
so every run expects 0x7E01. The derivative's own copy, with that patch, is
the sign-off bench of ``make teq4-bench`` at four lanes. From release 1.9 the
copy also takes the tag filter and its bench patch, and the results of that
release stand in the run record Samples of other tags at the sample port.

Results
=======

Run with the scripts, patches and cases of commit b3dc350, on four pinned cores, in 4.2
minutes (Verilator 5.046)::

    build/dabih_teq_fix/src/design.json: 5 lane counts, 0 failed runs

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - bench runs passed
     - pass cycles a symbol
     - turnaround (cycles)
   * - 2
     - 12 of 12
     - 8.0000
     - 20
   * - 3
     - 12 of 12
     - 5.3333
     - 19
   * - 4
     - 12 of 12
     - 4.0000
     - 19
   * - 5
     - 12 of 12
     - 3.2000
     - 19
   * - 6
     - 12 of 12
     - 2.6667
     - 19

``make lanes-check`` on the frozen RTL, with the base's bench and cases,
ran again at the same commit with the changed script and the bench's added
``ID`` read: 5 lane counts, 0 failed runs, with the same workload figures.

Every count passes the carrier run with the five lock cases, the extrinsic
run with the two slip draws and the case at the limit's margin, and both
back-pressure runs with ``lock_limit_below`` and ``lock_handed_on`` under
random ``llr_ready``. The workload figures are those of the frozen RTL.

Bad input
=========

``make lanes-check-patched-bad`` copies the revision's RTL, applies
``tests/cases/stalled_distance.patch`` (the pass distance summed in stalled
cycles too, design review DQ-23) and runs the script at four lanes. Both
back-pressure runs fail, the script exits 1 and the target finds the failed
run::

    LANES 4  +test=backpressure +seed=1   FAIL
           ERROR 1293713.700 ns: lock_limit_below: FREQ reads faf0, expected f9fa
    failed: LANES 4 +test=backpressure +seed=1: BENCH FAIL
    build/stalled_distance/src/design.json: 1 lane counts, 2 failed runs

Before this change ``make lanes-check`` piped the script into ``tee``, whose
exit status make took, so a failed run did not fail the target. Both targets
now keep the script's status. With the bad copy behind the same pipe, the
shell returned 1.

Not run
=======

- The four-state simulator and gate-level netlists at any count other than
  two and four. Only the RTL was simulated here.
- The patched copy with the derivative's ``ID`` at counts other than four.
  The patch sets a constant for four lanes, so such a copy would read 0x7E41
  at every count.
- Coverage and mutants at three, five and six lanes.
- Neither target runs in CI, because each takes minutes.
