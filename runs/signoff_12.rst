=======================
Sign-off of release 1.7
=======================

Release 1.7 builds the next stepping's ECO on the routed metal-only
revision and lays Dabih-TEQ4 out again from its RTL with the lock check,
beside the base and the revision of release 1.4. A new clone of commit
f4338b2, with no build folder, ran ``make signoff SIGNOFF_FLAGS=--release``
on this machine's 15 cores. It built the base, the revision and the ECO on
CPUs 0 to 7 and the derivative beside them on CPUs 8 to 14, all with 8
threads, in 186 s, then ran the four sign-off runs side by side on four
cores each (CPUs 0-3, 4-7, 8-10 and 11-14) with ``make handoff`` beside
them, followed by the project's own checks. The whole run took 1,690 s
(28.2 minutes) and ended with exit code 0.

The clone rebuilt the base (``9_final.odb`` 7e587626 by MD5) and the
revision (67734320) byte for byte as released, the ECO as the layout of its
record run with the revision's wiring held by ``dont_touch`` (95d7bfa5; DEF
8fbd5443), and the derivative as the layout of its record run (12249a5c;
DEF 63c86826).

Verdicts
========

::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   hand-off views and pin comparisons passed, log build/signoff/handoff.log

Every run passed its ``record`` check (20 of 20 figures within 2% of
``runs/signoff.csv``): the base and the revision against release 1.4's
figures, the ECO and the derivative against their record runs at commit
a451737. The derivative's ``goals`` check held its die area of
3,981,202 um2 inside the locked 3,900,000 to 4,060,000 um2. DRC took 628 to
1,117 s of each run, and the mutants 1,114 to 1,442 s.

The ECO's and the revision's bench, ``gatesim`` and mutants ran with the
changed back-pressure run of the revision's bench (lock cases under random
``llr_ready``); the derivative's too. The draws gave:

.. list-table::
   :header-rows: 1

   * - layout
     - mutants, all
     - control
     - survivors
     - coverage, lines and branches
   * - base
     - 27 of 30
     - 19 of 20
     - as in release 1.4
     - 99.75%, 99.27%
   * - ECO
     - 27 of 30
     - 20 of 20
     - 12, 15, 19
     - 99.75%, 99.27%
   * - revision
     - 27 of 30
     - 20 of 20
     - 12, 15, 19
     - 99.75%, 99.27%
   * - Dabih-TEQ4
     - 27 of 30 (3 set aside)
     - 20 of 20
     - 12, 15, 19
     - 99.75%, 99.26%

The hand-off run wrote the views of all four layouts, read each back, held
every port of each timing model within 0.02 ns of flat timing at both
corners, compared the ECO's pins with the base's (24 sample-in pins moved,
110 kept) and the derivative's sample-in pins with the ECO's (all 24 at
the ECO's positions), and failed each of its bad cases.

The own checks passed on all four: insertion and skew at slow 2.194 and
0.258 ns (base), 2.201 and 0.261 ns (revision and ECO), 1.950 and 0.225 ns
(derivative); the floorplan check with each layout's pin sides, the ECO's
included; the headroom for the next stepping on the base and the revision; the ECO's change
budget against the revision (0 added, 25 moved of at most 1,669); every
derivative port flop in its strip; the reset simulation and the scan flush
of every chain of the base, the revision and the derivative.

Figures of this release
=======================

The ECO and the derivative, from their sign-off runs of this release
(setup / hold, ns):

.. list-table::
   :header-rows: 1

   * - layout, mode
     - slow 1.08 V 125 C
     - typ 1.20 V 25 C
     - fast 1.32 V -40 C
   * - ECO, func
     - 0.556 / 0.376
     - 1.326 / 0.240
     - 1.767 / 0.148
   * - ECO, shift
     - 7.028 / 0.376
     - 7.458 / 0.240
     - 7.709 / 0.148
   * - Dabih-TEQ4, func
     - 0.731 / 0.411
     - 1.547 / 0.249
     - 1.908 / 0.143
   * - Dabih-TEQ4, shift
     - 6.972 / 0.411
     - 7.430 / 0.249
     - 7.682 / 0.143

Power on the workload: ECO 26.704 mW (68,955 nJ a burst), derivative
34.112 mW (56,512 nJ). The port and carrier-loop paths are in the run
records ECO of the next stepping (On the metal-only revision) and
Dabih-TEQ4 (Lock check).

Not checked
===========

The run took its figures from one clean clone on this machine. The
hand-off run shared CPUs 0 to 7 with the sign-off runs of the base and the
ECO. No run was made with fewer cores than ``SIGNOFF_CPUS`` name.
