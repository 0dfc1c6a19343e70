=======================
Sign-off of release 1.8
=======================

Release 1.8 lays Dabih-TEQ4 out again with its own ``ID`` and the route
stage's hold rule for port inputs, puts each layout's RTL into its hand-off
views, and keeps the base, the revision and the ECO of release 1.7. A new
clone of commit e1c184b, with no build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` on this machine's 15 cores. It built the base, the
revision and the ECO on CPUs 0 to 7 and the derivative beside them on CPUs 8
to 14, all with 8 threads, in 162 s, then ran the four sign-off runs side by
side on four cores each (CPUs 0-3, 4-7, 8-10 and 11-14) with ``make
handoff`` beside them, checked each layout's RTL views against its run's
record, and ran the project's own checks. The whole run took 1,541 s (25.7
minutes) and ended with exit code 0.

The clone rebuilt the base (``9_final.odb`` 7e587626 by MD5), the revision
(67734320) and the ECO (95d7bfa5; DEF 8fbd5443) byte for byte as in release
1.7, and the derivative as the layout of its recording run (3bafbf5f; DEF
93221a92).

Verdicts
========

::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   hand-off views and pin comparisons passed, log build/signoff/handoff.log
   pass rtl: 21 files at 4 lanes in build/dabih_teq4/views/rtl, each with its header and the content of build/dabih_teq4/src/design.json, which its committed source and patches give
   pass record: the 21 files are those that the sign-off run of build/signoff/dabih_teq4 read (verdict PASS)

Every run passed its ``record`` check (20 of 20 figures within 2% of
``runs/signoff.csv``): the base and the revision against release 1.4's
figures, the ECO against its record run of release 1.7, and the derivative
against its recording run of this release. DRC took 804 to 984 s of each
run, and the mutants 1,050 to 1,323 s. The RTL views of all four layouts
matched their runs' records (21 files each, at 2, 2, 2 and 4 lanes).

.. list-table::
   :header-rows: 1

   * - layout
     - mutants, all
     - control
     - coverage, lines and branches
   * - base
     - 27 of 30
     - 19 of 20
     - 99.75%, 99.27%
   * - ECO
     - 27 of 30
     - 20 of 20
     - 99.75%, 99.27%
   * - revision
     - 27 of 30
     - 20 of 20
     - 99.75%, 99.27%
   * - Dabih-TEQ4
     - 27 of 30 (mutant 3 set aside)
     - 20 of 20
     - 99.75%, 99.26%

The derivative's bench copy expects ``ID`` 0x7E41 and the others 0x7E01,
read after power-on, after each reset, with ``test_mode`` high and after
the register run's bursts.

The hand-off run wrote the views of all four layouts with their RTL, read
each back, held every port of each timing model within 0.02 ns of flat
timing at both corners, compared the ECO's pins with the base's and the
derivative's sample-in pins with the ECO's, and failed each of its bad
cases, the ten bad sets of RTL views among them.

The own checks passed on all four: insertion and skew at slow 2.194 and
0.258 ns (base), 2.201 and 0.261 ns (revision and ECO), 2.140 and 0.211 ns
(derivative); the floorplan check with each layout's pin sides; the
headroom for the next stepping on the base and the revision; the ECO's
change budget against the revision; every derivative port flop in its
strip (farthest 167 um); the derivative's port-input padding, with its bad
case failing on all three cells; the reset simulation and the scan flush of
every chain of the base, the revision and the derivative.

Figures of this release
=======================

The derivative, from its sign-off run of this release (setup / hold, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow 1.08 V 125 C
     - typ 1.20 V 25 C
     - fast 1.32 V -40 C
   * - func
     - 0.742 / 0.343
     - 1.820 / 0.207
     - 2.107 / 0.112
   * - shift
     - 6.883 / 0.343
     - 7.384 / 0.207
     - 7.666 / 0.112

Power on the workload: derivative 33.940 mW, of which the clock tree 6.601
mW, and 56,227 nJ a burst; base 26.697 mW (68,937 nJ), ECO 26.704 mW (68,955
nJ), revision 26.683 mW (68,901 nJ). The port and carrier-loop paths of the
derivative are in the run record Dabih-TEQ4 (Port input padding) and the
worst paths of release 1.8.
