=======================
Sign-off of release 1.9
=======================

Release 1.9 gives the metal-only revision, the ECO of the next stepping and
Dabih-TEQ4 the sample port's tag filter, and keeps the base of release 1.4.
A new clone of commit a803d7c, with no build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` on this machine's 15 cores. It built the base, the
revision and the ECO on CPUs 0 to 7 and the derivative beside them on CPUs 8
to 14, all with 8 threads, in about 280 s, then ran the four sign-off runs
side by side on four cores each (CPUs 0-3, 4-7, 8-10 and 11-14) with ``make
handoff`` beside them, checked each layout's RTL views against its run's
record, and ran the project's own checks. The whole run took 2,612 s (43.5
minutes) and ended with exit code 0. The sign-off runs took longer than
release 1.8's (mutants up to 2,226 s and DRC up to 1,581 s of a run,
against 1,323 and 984 s); nothing recorded here explains the difference.

The clone rebuilt every layout byte for byte as its record run: the base
(``9_final.odb`` 7e587626 by MD5, as in releases 1.4 to 1.8), the revision
(13477045), the ECO (728a598b; DEF 0c9e913c) and the derivative (1b873169;
DEF 242c1aad).

Verdicts
========

::

   SIGNOFF PASS dabih_teq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   hand-off views and pin comparisons passed, log build/signoff/handoff.log
   pass rtl: 21 files at 4 lanes in build/dabih_teq4/views/rtl, each with its header and the content of build/dabih_teq4/src/design.json, which its committed source and patches give
   pass record: the 21 files are those that the sign-off run of build/signoff/dabih_teq4 read (verdict PASS)

The ``lock`` check had nothing to compare in the clone, which has no copy of
the locked limits beside it, and so was not applicable there. In the working
checkout at the same commit,
``signoff run --only lock`` passed on all four configurations (2, 1, 1 and
2 items). Every run passed its ``record`` check (20 of 20 figures within 2%
of ``runs/signoff.csv``): the base against release 1.4's figures, the
revision and the ECO against their record runs at commit 37c3f19, and the
derivative against its record run at commit 47c39f5. The RTL views of all
four layouts matched their runs' records (21 files each, at 2, 2, 2 and 4
lanes).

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
     - 26 of 30 (all 4 survives)
     - 20 of 20
     - 99.75%, 99.27%
   * - revision
     - 26 of 30 (all 4 survives)
     - 20 of 20
     - 99.75%, 99.27%
   * - Dabih-TEQ4
     - 27 of 30 (mutant 3 set aside)
     - 20 of 20
     - 99.75%, 99.26%

The own checks passed on all four: insertion and skew at slow 2.194 and
0.258 ns (base), 2.201 and 0.261 ns (revision and ECO), 2.226 and 0.283 ns
(derivative); the floorplan check with each layout's pin sides; the
headroom for the next stepping on the base (1.696 and 0.896 ns, least at
``llr_ready``) and the revision (the same at ``llr_ready``, sample inputs
1.750 and 0.950 ns); the ECO's change budget against the revision; every
derivative port flop in its strip; the derivative's port inputs padded only
to the margin (least hold 0.112 ns at ``bst_start``) and the three cells of
its bad case failed; the reset and scan simulations of each netlist.

Not run
=======

- CI ran on its own clean clone after this run, of commit 6abb63a, which
  changes documents only against a803d7c (passed in 586 s), not inside it.
- No separate DRC or LVS run on the streamed DEF, as release 1.8 made.
