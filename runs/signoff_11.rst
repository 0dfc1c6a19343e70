=======================
Sign-off of release 1.6
=======================

Release 1.6 lays Dabih-TEQ4 out again for the next stepping's top, beside
the base, the ECO of the next stepping and the metal-only revision of
release 1.4. A new clone of commit 0a6cdc7, with no build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``. It built the base with its ECO and
revision on CPUs 0 to 7 and the derivative beside them on CPUs 8 to 14, all
with 8 threads, then ran the four sign-off runs side by side on four cores
each (CPUs 0-3, 4-7, 8-10 and 11-14), followed by the project's own checks.
The layouts were built in 169 s. The whole run took 1,499 s (25.0 minutes) and ended with
exit code 0. Release 1.5's run of 1,652 s also started in a new clone with
an empty build folder, and built the layouts one after the other. The clone rebuilt the base
(``9_final.odb`` 7e587626 by MD5), the ECO (cf2edc2e) and the revision
(67734320) as released, and the derivative as in its record run at commit
18dc889 (``9_final.odb`` f4f747aa, ``9_final.def`` cde2ab09).

Verdicts
========

::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run passed its ``record`` check (20 of 20 figures within 2% of
``runs/signoff.csv``), so the figures of the README stand: those of release
1.4's record runs for the base, the ECO and the revision, and those of the
derivative's record run at commit 18dc889. The derivative's ``goals`` check
held its die area to the locked 3,900,000 to 4,060,000 um2. DRC took 689 to
770 s of each run, and the mutants 1,040 to 1,276 s. The base, the ECO and
the revision gave release 1.4's figures again, and the own checks passed on
all four: the headroom for the next stepping on the base and the revision,
the ECO's change budget, the derivative's pin sides and port strips, and
both simulations.

Dabih-TEQ4
==========

The record run at commit 18dc889 (8 cores, 29 checks, the ``record`` check
writing the figures) gave:

::

   figures: bench_pass_cycles_per_symbol=4 bench_lanes=4 bench_turnaround_cycles=19 synth_cells=43378
     die_area_um2=3.9812e+06 core_area_um2=3.8911e+06 cell_area_um2=8.2404e+05 wire_length_um=2.4391e+06
     power_mw=33.962 period_ns=8.138 setup_slack_ns=0.75062 hold_slack_ns=0.14663 ...
   PASS  placement    3 of 3 items passed, 75 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  lvs          10 of 10 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dabih_teq4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode and corner, setup / hold in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow 1.08 V 125 C
     - typ 1.20 V 25 C
     - fast 1.32 V -40 C
   * - func
     - 0.751 / 0.402
     - 1.745 / 0.246
     - 2.039 / 0.147
   * - shift
     - 6.804 / 0.403
     - 7.341 / 0.246
     - 7.635 / 0.147

The worst setup path at slow is the lane sum (``g_lane[1].u_lane.prod_i[1]``
to ``u_dfe.y0_i[4]``); at typical and fast it is the extrinsic input
(``ext_valid`` to the ready flop). The goals check held the die area of
3,981,202 um2 between 3,900,000 and 4,060,000 um2. The ``rtl`` check left
520 of 20,596 compare points to random cycles, as in release 1.5. The IR
drop is 0.046% on VDD. Power on the workload is 33.962 mW, of which the
clock tree (the instances that sign-off's power run groups as the clock)
takes 6.829 mW, 20.1%, and the workload's burst takes 56,263 nJ in
1.657 ms. The project's own checks passed: insertion 2.005 ns and skew
0.215 ns at slow (0.841 and 0.092 ns at fast), every layout target of the
floorplan check with the sample-in pins on the north edge, every port flop
in its strip, the reset simulation and the scan flush of all nine chains.

Not checked
===========

The run took its figures from one clean clone on this machine. No run was
made with fewer cores than the sets of ``SIGNOFF_CPUS`` name. The
derivative's hand-off views were written and read back in the working tree
(``make teq4-check-views``, ``make teq4-compare-pins``), not in the clean
clone.
