==========================
Sign-off of release 1.3
==========================

Release 1.3 brings the routed utilization back into its band without a
change at the ports: 22 more clock gates in place of hold multiplexers on
the widest register banks, and shared tie cells at the SRAMs' tied pins
(run record Area record of release 1.3). Both layouts were rebuilt and
signed off from a clean clone of commit 5a29628 with ``make signoff
SIGNOFF_FLAGS=--record``, which synthesizes, lays out and streams the base,
runs the sign-off command and the project's own checks on it, and then
builds the ECO of the next stepping from the routed base and signs it off
with its own checks. The run took 47 minutes on eight pinned threads and
built the layouts that the working tree held byte for byte (``9_final.odb``
of the base c9d60e54, of the ECO 4a095684, by MD5).

Base
====

::

   SIGNOFF PASS dabih_teq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=33598 ... cell_area_um2=6.8826e+05 ... power_mw=26.541 period_ns=8.138 setup_slack_ns=0.80468 hold_slack_ns=0.14498 ...
   PASS  lvs          10 of 10 items passed, 458 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1311 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, func, slow / typ / fast (ns)
     - 0.807 / 1.774 / 2.072
     - 0.805 / 1.564 / 1.930
   * - hold slack, func, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
     - 0.145 / 0.239 / 0.359
   * - setup slack, shift, slow / typ / fast (ns)
     - 6.994 / 7.440 / 7.697
     - 7.080 / 7.486 / 7.723
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.140 / 0.251 / 0.417
     - 0.145 / 0.239 / 0.359
   * - worst setup path, slow
     - ``u_dfe.fill[11]`` to ``u_dfe.loop_phase[28]``
     - ``u_dfe.fill[4]`` to ``u_dfe.loop_phase[29]``, the carrier loop's
       phase update
   * - cells, synthesized (sign-off's count)
     - 39,137
     - 33,598
   * - routed cell area (um2), utilization
     - 740,362; 53.4%
     - 688,262; 52.0%
   * - clock insertion and skew over every register and SRAM clock pin,
       slow, own check (ns)
     - 1.694, 0.204
     - 1.953, 0.233
   * - port skew of ``clk``, slow (ns)
     - 0.047
     - 0.068
   * - IR drop, worst rail
     - 0.096%
     - 0.050%
   * - wire length (m)
     - 2.35
     - 2.20
   * - coverage, lines / branches
     - 99.75% / 99.27%
     - 99.75% / 99.27%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Power on the workload at the signed-off period, sign-off's figures in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2
     - release 1.3
   * - clock tree
     - 6.79 (22.1%)
     - 5.68 (21.4%)
   * - registers
     - 15.86
     - 13.10
   * - logic
     - 5.23
     - 4.91
   * - SRAMs
     - 2.84
     - 2.84
   * - total
     - 30.72
     - 26.54

The gated banks no longer clock on the cycles in which they hold, so the
registers' share falls by 2.76 mW and the tree's by 1.11 mW. The tree's
insertion at slow rises by 0.26 ns with the gates in its branches, and its
skew by 0.03 ns; both stay under their limits of 2.7 and 0.6 ns.

The ``rtl`` check proved every output, SRAM input, clock and reset, and left
450 of its 19,297 compare points to 20,000 random cycles, next states of
arithmetic registers (462 in release 1.2). The mutants that survived are
all 12, 15 and 31 and control 110, as in release 1.2, and are listed in
``tb/pending`` with the reason of each. The changed RTL redrew all 1 as
``u_preamble.fraction[3]`` stuck at 0, which the bench catches (release
1.2's all 1 survived); all 4, release 1.2's all 5, was set aside by the
command's rule, and all 19 and control 96 were proved equivalent.

The project's own checks passed on the same layout:

::

   pass clk func/slow: 5616 sinks (8 SRAMs), insertion 1.953 ns (limit 2.7), skew 0.233 ns (limit 0.6)
   pass clk func/fast: 5616 sinks (8 SRAMs), insertion 0.825 ns (limit 2.7), skew 0.140 ns (limit 0.6)
        clock slew not checked in func/slow, because the constraints set no slew limit on clock paths
   pass utilization: 52.0% of the core (cells and SRAMs), routed band 51 to 53%, routed target 52%
   pass chains: 9 chains of 701, 701, 701, 701, 701, 701, 701, 701, 49 flops, every flop a scan flop on one chain
   floorplan and scan targets met
   llr        from    llr_ready                                     1.228      2.028 pass
   llr        to      llr_valid llr_data[*] llr_last                1.969      2.769 pass
   reset_xprop_tb: 923 passed, 0 failed
   scan_shift_tb: 9 passed, 0 failed

The ECO headroom on ``llr_ready`` is 2.028 ns at the base budgets against
the 1.3 ns needed, and 1.228 ns at the next stepping's against 0.5 ns
(2.167 and 1.367 ns in release 1.2). Where the 0.14 ns went was not
traced; the LLR port flops keep their load multiplexer (design review,
CG-1).

ECO
===

::

   SIGNOFF PASS dabih_teq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... cell_area_um2=6.8826e+05 ... power_mw=26.559 period_ns=8.138 setup_slack_ns=0.80468 hold_slack_ns=0.14498 ...
   PASS  frozen       7 of 7 items passed, 164 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
   * - setup slack, func, slow / typ / fast (ns)
     - 0.805 / 1.564 / 1.930
   * - hold slack, func, fast / typ / slow (ns)
     - 0.145 / 0.239 / 0.359
   * - setup slack, shift, slow / typ / fast (ns)
     - 7.080 / 7.486 / 7.723
   * - hold slack, shift, fast / typ / slow (ns)
     - 0.145 / 0.239 / 0.359
   * - cells added, moved, removed
     - 0, 24, 0 (4% allows 1,650), no flop added, no clock cell moved
   * - utilization, die, power
     - 52.0%, 3,721,258 um2, 26.6 mW

The ECO moves the 24 sample-in port buffers, named ``input51`` to
``input73`` and ``hold13569`` in the rebuilt base, which the ECO's frozen
list now gives (commit 181f256). Its slack at every corner and mode is that
of the base, and the clock check gives the base's figures on the ECO
layout. ``make eco-budget`` passed.

Every lane count
================

``make lanes-check`` in the working tree at commit 2d41150, whose RTL is
that of release 1.3, ran the twelve bench runs at every ``LANES`` from 2 to
6 against the model's cases: 5 lane counts, 0 failed runs, with the
workload figures of release 1.2 (8.0000 pass cycles a symbol and a
turnaround of 20 cycles at two lanes, 2.6667 and 19 at six).

Equivalence with release 1.2
============================

``make equivalence-release`` at commit 368e83d proved the synthesized
netlist of release 1.3 equal to the RTL of release 1.2 in 36 s, with the
clock gates read as the enables they replace, scan shifting held off and
the scan outputs left out::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ... clock_gates: as_enables ...; boxes, compared at their pins alone: 8

Registers were compared free: a run with registers paired one to one gave
no answer, because the reference leaves some registers unnamed, and it gave
no answer on release 1.3's netlist against its own RTL either. The placed
netlist is proved against release 1.3's own RTL by ``make equivalence`` in
CI and by sign-off's ``equiv`` check.

Bad case
--------

The first bad case of the target, in which both read words of the
equalizer load on every read, ended with no answer (exit 2) rather than
with a difference: run at commit 368e83d on three threads, its search used
up its share of the budget at 1,842 s of 2,400 without finding the fault.
The target accepted no answer as well as a difference, so the check was
never seen to fail. The read buffer loads only during a pass, which a run
reaches after a burst has been detected, captured and trained, and the
search found no run that reaches it.

Wrong enables were therefore tried on patched copies of the 1.3 RTL, each
synthesized and checked on two threads with a limit of 900 s. The search
refutes the enables of the front end, which a burst reaches from the ports,
and finds nothing within the limit for those behind the pass.

.. list-table::
   :header-rows: 1

   * - gate and wrong enable
     - verdict
     - check time (s)
     - first differing point, frame
   * - ``u_preamble.u_flag_gate`` (``line_real``, ``line_full``), held high
     - difference (exit 1)
     - 60
     - ``u_sample_store.u_bank_0.u_macro.A_DIN[39]``, 3618
   * - ``u_fe_gate`` (front end), held low
     - difference (exit 1)
     - 144
     - ``smp_ready``, 261
   * - ``u_preamble.u_line_gate`` (``line_data``), held high
     - difference (exit 1)
     - 198
     - ``smp_ready``, 1482
   * - ``u_demapper.u_spare_gate`` (spare LLR entry), held high
     - none, stopped
     - 900
     -
   * - ``u_soft_mapper.u_word_gate`` (``word_data``), held high
     - none, stopped
     - 900
     -

The bad case is now the first of these, the quickest
(``tests/cases/flag_gate_stuck_high.patch``). With its flags loaded on
every edge, the preamble line marks samples as real that never entered it,
and a forwarded sample reaches the sample store with another value. The
target now requires a difference and fails on no answer, on a pass and on a
run without a verdict. The read-buffer case was dropped rather than kept
beside it, because under that rule it would fail the target after 40
minutes on every run and show nothing about the check. Both targets were
run at commit d650673 on two threads (``THREADS=2``), one after the other
from an empty build folder:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...
   Found difference for PO: u_sample_store.u_bank_0.u_macro.A_DIN[39] (index 0)
   diagnosis: suspect: u_preamble.u_flag_gate.u_cell (sg13g2_slgcp_1) net _00592_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``make equivalence-release``, verdict and check time
     - exit 0, 36 s
     - exit 0, 124 s (51 s for the same netlists in an earlier run)
   * - ``make equivalence-release-bad``, bad case
     - both read words load on every read
     - the preamble line's flags load on every edge
   * - its verdict and check time
     - exit 2, 1,842 s
     - exit 1, 58 s (65 s for the whole target)
   * - the target on no answer
     - passes
     - fails

The new rule was seen to fail on the verdict of an earlier read-buffer run
(exit 2), on that of a passing run and on a folder without a verdict.
Whether the check finds a wrong enable behind the equalizer's pass is not
shown, and the bench was not run on the two tried here (design review,
CG-5). The check is not part of CI.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 2d1a6a8,
which records the figures above, took 22 minutes and rebuilt both layouts
byte for byte (MD5 c9d60e54 and 4a095684)::

   SIGNOFF PASS dabih_teq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dabih_teq_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

The project's own checks passed on both layouts, the utilization at 52.0%
within the band. The release run's DRC leaves the kit's extra rules out
above 10,000 cells (454 s on the base against 1,311 s in the recording run);
they passed in the recording run.
