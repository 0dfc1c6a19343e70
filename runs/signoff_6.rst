==========================
Sign-off of release 1.1
==========================

Release 1.1 adds the carrier loop to the equalizer (specification,
Carrier loop). Both layouts were rebuilt from that RTL and signed off from a
clean clone: ``make signoff SIGNOFF_FLAGS=--record`` at commit 657b094
synthesizes, lays out and streams the base, runs the sign-off command and
the project's own checks on it, and then builds the ECO of the next stepping
from the routed base and signs it off with its own checks. The run took 68
minutes on eight pinned threads; in each of its two sign-off runs the DRC
deck (31 and 32 minutes) set the length. The
layouts are byte for byte those of a clone of commit 83c42d1, which has the
same RTL, constraints and flow (``9_final.odb`` and ``9_final.def`` of the
base have the same MD5 sums).

Base
====

::

   SIGNOFF PASS dabih_teq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=38210 ... cell_area_um2=7.2048e+05 ... power_mw=29.907 period_ns=8.138 setup_slack_ns=0.81394 hold_slack_ns=0.14563 ...
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  goals        4 of 4 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - base
   * - setup slack, func, slow / typ / fast (ns)
     - 0.814 / 1.746 / 2.044
   * - hold slack, func, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.855 / 7.363 / 7.643
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
   * - worst setup path, slow
     - ``u_dfe.error_q[4][11]`` to ``u_dfe.loop_phase[26]``, the carrier loop's phase update
   * - worst hold path, fast
     - ``cfg_wdata[3]`` to ``u_cfg_port.port_wdata[3]``
   * - port skew of ``clk``, slow (ns)
     - 0.049
   * - cells, synthesized (sign-off's count)
     - 38,210; 36,193 without buffers and ties
   * - routed cell area (um2), utilization
     - 720,482; 52.9%
   * - die (um)
     - 2,577.12 by 1,443.96 (3,721,258 um2)
   * - IR drop, VDD / VSS
     - 0.064% / 0.054%
   * - power on the workload (mW)
     - 29.9
   * - coverage, lines / branches
     - 99.74% / 99.23%
   * - mutants caught, all / control
     - 26 of 30 (86.7%) / 19 of 20 (95%)

The ``rtl`` check proved every output, SRAM input, clock and reset, and left
444 of its 18,877 compare points to 20,000 random cycles, all next states of
arithmetic registers (408 of 18,223 in release 1.0).

The project's own checks passed on the same layout:

::

   pass clk func/slow: 5476 sinks (8 SRAMs), insertion 1.952 ns (limit 2.7), skew 0.186 ns (limit 0.6)
   pass clk func/fast: 5476 sinks (8 SRAMs), insertion 0.794 ns (limit 2.7), skew 0.092 ns (limit 0.6)
   pass outline: core 2556.96 by 1421.28 um, aspect 1.80, long edges north and south
   pass utilization: 52.9% of the core (cells and SRAMs), routed band 51 to 53%, routed target 52%
   pass topmetal2: TopMetal2: 0 wires, 0 pin shapes, 0 supply shapes, 0 fill shapes, 0 cell masters (routed), ...
   llr        from    llr_ready                                     1.301      2.101 pass
   llr        to      llr_valid llr_data[*] llr_last                2.001      2.801 pass
   reset_xprop_tb: 923 passed, 0 failed
   scan_shift_tb: 9 passed, 0 failed

The ECO headroom check (review finding DR-8) keeps at least 1.3 ns of slack
on the sample-in and LLR-out paths at the base budgets, and 0.5 ns at the
next stepping's. ``llr_ready`` has 2.101 ns and 1.301 ns. This record first
compared the second figure with the first limit and called it 1 ps above
it; the check's own columns, as printed above, are the slack at the next
stepping's budgets and then at the base budgets (corrected with release
1.2).

ECO
===

::

   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... cell_area_um2=7.2048e+05 ... power_mw=29.921 period_ns=8.138 setup_slack_ns=0.81394 hold_slack_ns=0.14563 ...
   PASS  frozen       7 of 7 items passed, 293 s
   PASS  drc          3 of 3 items passed, 1931 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.814 / 1.746 / 2.044
   * - hold slack, func, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.855 / 7.363 / 7.643
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.146 / 0.245 / 0.430
   * - cells added, moved, removed
     - 0, 24, 0 (4% allows 1,858), no flop added, no clock cell moved
   * - utilization, die, power
     - 52.9%, 3,721,258 um2, 29.9 mW

The worst paths of the ECO are those of the base: the carrier loop for setup
and a register-port input for hold, neither of which the ECO touches. The
clock check gives the base figures on the ECO layout (insertion 1.952 ns,
skew 0.186 ns at slow), and ``make eco-budget`` passed.

Against release 1.0
===================

Setup slack at slow falls from 1.135 ns to 0.814 ns, because the loop's
phase update is now the longest path (run record Worst paths by group). Hold
is unchanged within 2 ps. The routed cell area grows by 46,226 um2 (6.9%)
and the utilization from 51.6% to 52.9%, inside the band of 51% to 53% on
the same outline and die. Power on the workload rises from 28.0 mW to
29.9 mW.

Every lane count
================

``make lanes-check`` in the working tree at commit 657b094 ran the twelve
bench runs at every ``LANES`` from 2 to 6 against the model's cases: 5 lane
counts, 0 failed runs. The workload's figures:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - pass cycles a symbol
     - times ``LANES``
     - turnaround (cycles)
   * - 2
     - 8.0000
     - 16.0
     - 20
   * - 3
     - 5.3333
     - 16.0
     - 19
   * - 4
     - 4.0000
     - 16.0
     - 19
   * - 5
     - 3.2000
     - 16.0
     - 19
   * - 6
     - 2.6667
     - 16.0
     - 19

Release runs
============

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit b96dab4,
which holds the figures of the run above in ``runs/signoff.csv``, rebuilt
both layouts byte for byte (MD5 df828a82 and 217dcb02) and signed them off
under the release bars, where nothing may be open and the ``record`` check
compares every main figure with ``runs/signoff.csv``:

::

   PASS  drc          3 of 3 items passed, 620 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   eco budget: pass
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on both layouts in the same run (clock
checks, layout targets, ECO headroom, ``reset_xprop_tb: 923 passed, 0
failed``, ``scan_shift_tb: 9 passed, 0 failed``). The kit's extra DRC rules,
which a release run leaves out at this size, passed in the recording run on
the same layouts. The release run took 25 minutes.
