=======================
Sign-off of release 1.5
=======================

Release 1.5 adds the four-lane derivative Dabih-TEQ4 beside the base, the
ECO of the next stepping and the metal-only revision of release 1.4. A clean
clone of commit 6616e36 ran ``make signoff SIGNOFF_FLAGS=--release``, which
built the four layouts one after the other and then ran the four sign-off
runs side by side on four cores each (CPUs 0-3, 4-7, 8-10 and 11-14),
followed by the project's own checks. The whole run took 1,652 s (27.5
minutes) and ended with exit code 0. The clone rebuilt the base
(``9_final.odb`` 7e587626 by MD5), the ECO (cf2edc2e) and the revision
(67734320) as released, and the derivative as in its record run at commit
f219f69 (e0d1194c).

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
derivative's record run.

Dabih-TEQ4
==========

::

   figures: bench_pass_cycles_per_symbol=4 bench_lanes=4 bench_turnaround_cycles=19 synth_cells=43378
     die_area_um2=3.9812e+06 core_area_um2=3.8911e+06 cell_area_um2=8.2642e+05 power_mw=34.382
     period_ns=8.138 setup_slack_ns=0.64009 hold_slack_ns=0.14835 ...
   PASS  bench        16 of 16 items passed, 651 s
   PASS  slack        39 of 39 items passed, 741 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  lvs          10 of 10 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  goals        5 of 5 items passed, 0 s
           note: survivor 3 (all): rtl/teq_soft_mapper.sv:249: u_soft_mapper.b_mean_r[5] stuck at 0 in 'if (a_valid) begin', ...
           note: survivor 12 (all): rtl/teq_sample_in.sv:63: u_sample_in.skid_count is never reset
           note: survivor 15 (all): rtl/teq_sram_512x64.sv:12: u_ext_store.u_bank_0.read stuck at 1 at pin A_REN ...
           note: survivor 110 (control): rtl/teq_dfe.sv:1159: 'y_write && lag == 2'(m)' inverted, ...

The ``rtl`` check left 520 of 20,596 compare points to 20,000 random
cycles, among them the lanes' first multiplier stages (451 of 19,297 in the
base). Power on the workload is 34.382 mW, of which the clock tree takes
7.123 mW, and the workload's burst takes 56,959 nJ in 1.657 ms. The
project's own checks passed: insertion 2.283 ns and skew 0.251 ns at slow
(0.975 and 0.113 ns at fast), every layout target of the floorplan check,
the reset simulation (923 checks) and the scan flush of all nine chains.

Base, ECO and revision
======================

The three layouts gave release 1.4's figures again: setup 0.557, 0.557 and
0.556 ns at slow, hold 0.148 ns at fast, power 26.697, 26.718 and 26.683 mW.
The ECO's and the revision's ``frozen`` checks passed (7 and 10 items). The
own checks passed on all three: insertion 2.194, 2.194 and 2.201 ns with
skew 0.258, 0.258 and 0.261 ns, the headroom for the next stepping on the
base and the revision, the ECO's change budget (0 added, 25 moved of 1,669
allowed), and both simulations.

Not checked
===========

The run took its figures from one clean clone on this machine. No run was
made with fewer cores than the sets of ``SIGNOFF_CPUS`` name.
