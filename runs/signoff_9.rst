=======================
Sign-off of release 1.4
=======================

Release 1.4 adds spare cells to the base and builds the metal-only revision
with the lock check on the routed base (run record Spare cells and the
metal-only revision). The three layouts were signed off in clean clones with
``SIGNOFF_FLAGS=--record``, in pieces so that the base and the revision ran
side by side on seven pinned threads each: the base at commit 08a6c66, its
own checks, the ECO at commit 2518957, and the revision at commit 16ea1c5
(``make fix-signoff``). Every clone rebuilt the base byte for byte
(``9_final.odb`` 7e587626 by MD5), and the revision's layout was that of the
working tree (e81c95f3).

Base
====

::

   SIGNOFF PASS dabih_teq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=33598 ... cell_area_um2=6.9467e+05 ... power_mw=26.697 period_ns=8.138 setup_slack_ns=0.55739 hold_slack_ns=0.1479 ...
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1462 s

The worst setup path is ``ext_valid`` to ``u_ext_in.ext_ready`` at slow
(0.557 ns), and the worst hold ``cfg_wdata[1]`` to
``u_cfg_port.port_wdata[1]`` at fast (0.148 ns). The ``rtl`` check left 451
of 19,297 compare points to random cycles. Power on the workload is 26.697
mW, of which the clock tree takes 5.763 mW, the registers 13.142, the logic
4.951 and the SRAMs 2.840. The project's own checks passed: insertion 2.194
ns and skew 0.258 ns at slow, utilization 52.2%, ten spare flops on the
chains, ECO headroom on ``llr_ready`` 1.696 and 0.896 ns, the reset
simulation (923 checks) and the scan flush (9 chains).

ECO
===

A first ECO run failed ``frozen``, because its list of exceptions named the
antenna diode on ``smp_q[6]``, which moves with its pin but which the check
does not count as a changed cell::

   FAIL  frozen       6 of 7 items passed, 207 s
           fail listed: 1 frozen.except names that match no change: ANTENNA_3

With the diode taken off the list, the ECO passed::

   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It moved 25 cells (the 24 port buffers that ``frozen`` counts, and the diode), added none and
rerouted 48 nets; power is 26.718 mW, slack as the base's.

Metal-only revision
===================

::

   SIGNOFF PASS dabih_teq_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1468 s

``frozen`` found no change of the base layers, the placement, the clock
tree's cells, the pins, their order, the outline and the layers above
Metal5, and 217 rerouted nets; ``equiv`` proved the layout equal to the
resynthesized patched RTL (33,812 cells by sign-off's count). Its own draw
of mutants caught 27 of 30 and every control mutant; the survivors are all
12 and 15, as in the base, and all 19, which ``tb/pending`` lists. Power is
26.681 mW, with 5.768 mW in the clock tree. The project's own checks passed
on its layout: insertion 2.205 ns and skew 0.266 ns, utilization 52.2%, ECO
headroom 1.690 and 0.890 ns, and both netlist simulations.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base
     - ECO
     - revision
   * - func, slow (setup / hold, ns)
     - 0.557 / 0.364
     - 0.557 / 0.364
     - 0.556 / 0.376
   * - func, typ
     - 1.327 / 0.228
     - 1.327 / 0.228
     - 1.326 / 0.242
   * - func, fast
     - 1.767 / 0.148
     - 1.767 / 0.148
     - 1.767 / 0.148
   * - shift, slow
     - 7.028 / 0.364
     - 7.028 / 0.364
     - 7.028 / 0.376
   * - power on the workload (mW), clock tree
     - 26.697, 5.763
     - 26.718, 5.763
     - 26.681, 5.768

Release runs
============

``--release`` runs in clean clones, in the same pieces: the base, its own
checks and the ECO at commit a73ac0c, and the revision at commit 9ad07ad,
which keeps the revision's new nets on Metal3 to Metal5 to shorten the
phase update again (run record Spare cells and the metal-only revision) and
changes no input of the base or the ECO. Both clones rebuilt the base byte
for byte (7e587626); the revision's layout is 67734320::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dabih_teq_fix: 31 passed; not applicable: rebuilt, levels, faults

The record check held every figure within 2% of ``runs/signoff.csv`` on all
three; for the revision, whose rows come from the routing on every signal
layer, setup reads 0.5562 against 0.5560 ns, power 26.683 against 26.681
mW and wire 2.2296 against 2.2292 m. The revision's release run rerouted 450
nets, gave insertion 2.201 ns and skew 0.261 ns, ECO headroom 1.694 and
0.894 ns, and hold at typ 0.240 ns, every other slack as in the table; the
project's own checks passed on all three. The hand-off views are written
and read back apart from sign-off (``make handoff``).
