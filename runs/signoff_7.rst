==========================
Sign-off of release 1.2
==========================

Release 1.2 adds the frequency acquisition ahead of the first pass
(specification, Carrier loop). Both layouts were rebuilt from that RTL and
signed off from clean clones with ``make signoff SIGNOFF_FLAGS=--record``,
which synthesizes, lays out and streams the base, runs the sign-off command
and the project's own checks on it, and then builds the ECO of the next
stepping from the routed base and signs it off with its own checks.

The first recording run, at commit 5d5d83f, gave SIGNOFF PASS on the base,
and the ECO's ``frozen`` check then failed 2 of its 7 items::

   fail placement: 2 changes: hold12825 (was 56.64 1186.92 MX, is 205.92 1428.84 MX), input57 (was 84.48 1186.92 MX, is 148.32 1428.84 MX)
   fail listed: 2 frozen.except names that match no change: hold11758, input69

The rebuilt base gives two of the 24 sample-in port buffers, which the ECO
moves under their pins, other names than release 1.1's, and the ECO's
configuration lists the buffers by name. With the new names (commit
3acc04a) ``signoff run --only frozen`` passed 7 of 7 on the same layouts,
and that run was stopped. The second recording run, at commit 3acc04a, is
the run of this record. It took 53 minutes on eight pinned threads,
and built layouts that are byte for byte those of the first (``9_final.odb``
of the base a634aa13, of the ECO 968bb1eb, by MD5).

Base
====

::

   SIGNOFF PASS dabih_teq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=39137 ... cell_area_um2=7.4036e+05 ... power_mw=30.724 period_ns=8.138 setup_slack_ns=0.80735 hold_slack_ns=0.13952 ...
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  goals        4 of 4 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - base
   * - setup slack, func, slow / typ / fast (ns)
     - 0.807 / 1.774 / 2.072
   * - hold slack, func, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.994 / 7.440 / 7.697
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
   * - worst setup path, slow
     - ``u_dfe.fill[11]`` to ``u_dfe.loop_phase[28]``, the carrier loop's phase update
   * - worst hold path, fast
     - ``ext_last`` to ``u_ext_in.out_last``
   * - port skew of ``clk``, slow (ns)
     - 0.047
   * - cells, synthesized (sign-off's count)
     - 39,137; 37,029 without buffers and ties
   * - routed cell area (um2), utilization
     - 740,362; 53.4%
   * - die (um)
     - 2,577.12 by 1,443.96 (3,721,258 um2)
   * - IR drop, worst rail
     - 0.096%
   * - power on the workload (mW)
     - 30.7
   * - coverage, lines / branches
     - 99.75% / 99.27%
   * - mutants caught, all / control
     - 26 of 30 (86.7%) / 19 of 20 (95%)

The ``rtl`` check proved every output, SRAM input, clock and reset, and left
462 of its 19,297 compare points to 20,000 random cycles, all next states of
arithmetic registers (444 of 18,877 in release 1.1). The worst paths come
from ``make worst-paths`` on the same layout and parasitics (run record Worst
paths by group).

The project's own checks passed on the same layout, with the utilization
pending:

::

   pass clk func/slow: 5616 sinks (8 SRAMs), insertion 1.694 ns (limit 2.7), skew 0.204 ns (limit 0.6)
   pass clk func/fast: 5616 sinks (8 SRAMs), insertion 0.701 ns (limit 2.7), skew 0.081 ns (limit 0.6)
   pass outline: core 2556.96 by 1421.28 um, aspect 1.80, long edges north and south
   PENDING utilization: 53.4% of the core (cells and SRAMs), routed band 51 to 53%, routed target 52%
        53.4% is above the band with the acquisition of release 1.2 in the outline of release 1.1 (design review AQ-3), pending up to 54%
   pass topmetal2: TopMetal2: 0 wires, 0 pin shapes, 0 supply shapes, 0 fill shapes, 0 cell masters (routed), ...
   0 failed, 1 pending
   llr        from    llr_ready                                     1.367      2.167 pass
   llr        to      llr_valid llr_data[*] llr_last                1.965      2.765 pass
   reset_xprop_tb: 923 passed, 0 failed
   scan_shift_tb: 9 passed, 0 failed

The utilization is the one figure outside its target. The acquisition adds
927 cells in synthesis and 19,880 um2 of routed cells, and the change kept
the outline of release 1.1, so the share rose from 52.9% to 53.4%, above the
band of 51% to 53% (design review, AQ-3). It is listed as pending. The ECO
headroom on ``llr_ready`` is 2.167 ns at the base budgets against the 1.3 ns
needed, and 1.367 ns at the next stepping's against 0.5 ns (2.101 and 1.301
ns in release 1.1, whose record compared the second figure with the first
limit).

ECO
===

::

   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... cell_area_um2=7.4036e+05 ... power_mw=30.737 period_ns=8.138 setup_slack_ns=0.80735 hold_slack_ns=0.13952 ...
   PASS  frozen       7 of 7 items passed, 176 s
   PASS  drc          3 of 3 items passed, 1404 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.807 / 1.774 / 2.072
   * - hold slack, func, fast / typ / slow (ns)
     - 0.140 / 0.244 / 0.413
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.994 / 7.440 / 7.697
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.140 / 0.244 / 0.413
   * - cells added, moved, removed
     - 0, 24, 0 (4% allows 1,919), no flop added, no clock cell moved
   * - utilization, die, power
     - 53.4%, 3,721,258 um2, 30.7 mW

The worst setup and fast hold paths of the ECO are those of the base. Its
hold at slow and typ is 4 and 7 ps below the base's, on the moved sample-in
port ``smp_q[0]`` into ``u_sample_in.port_entry[10]`` (0.413 and 0.244 ns in
sign-off's timing of the ECO). The clock check gives the base figures on the
ECO layout (insertion 1.694 ns, skew 0.204 ns at slow), and ``make
eco-budget`` passed. The floorplan check runs on the base only; the ECO
keeps its cell area.

Against release 1.1
===================

Setup slack at slow falls from 0.814 ns to 0.807 ns on the same carrier loop
path, and hold at fast from 0.146 ns to 0.140 ns, on the extrinsic input.
The clock tree's insertion at slow falls from 1.952 ns to 1.694 ns and its
skew rises from 0.186 ns to 0.204 ns. The routed cell area grows by 19,880
um2 (2.8%) and the utilization from 52.9% to 53.4%. Power on the workload
rises from 29.9 mW to 30.7 mW.

Every lane count
================

``make lanes-check`` in the working tree at commit 5d5d83f, whose RTL is
that of release 1.2, ran the twelve bench runs at every ``LANES`` from 2 to
6 against the model's cases: 5 lane counts, 0 failed runs. The workload's
figures:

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

The figures are those of release 1.1 at every lane count, because the
acquisition runs before the first pass and outside both measures.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 07b9ce4,
which records the figures above, took 25 minutes and rebuilt both layouts
byte for byte (MD5 a634aa13 and 968bb1eb)::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

The release DRC leaves the kit's extra rules out above 10,000 cells
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``); they passed in the recording run on the same layouts. The
project's own checks passed in the same run, with the utilization pending.
