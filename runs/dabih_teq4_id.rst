==============================
Dabih-TEQ4 with its own ID
==============================

Dabih-TEQ4's copy of the RTL now takes ``eco/teq4_id.patch`` after the
revision's patches, so ``ID`` reads 0x7E41 (interface description,
Identification). The patch changes two constant bits of the register read
multiplexer, and the derivative was synthesized, laid out and signed off
again from that copy with the flow and settings of release 1.7.

Synthesis and layout
====================

The layout was built by ``make teq4`` with release 1.7's flow (the flow
and settings of commit 3062e35) and the RTL, patches and bench of commit
654c6da, in 118 s on four
cores. To tell the effect of the patch from any change of the flow since
release 1.7, the same copy with the patch reversed was built by the same
stages in its own folder. It gave release 1.7's layout again byte for byte
(``9_final.odb`` 12249a5c by MD5, 2,460,775 um of wire), so every
difference below comes from the patch. Synthesis places 156 more cells
with the new value, and the placement, the spare islands and the clock tree
follow from the changed netlist::

    Note: [FLOW-040] 43327 cells, 6090 of them registers, area 1851223.8; the clock of 8.14 ns is met with 0.07 ns to spare
    Note: [FLOW-040] 43171 cells, 6090 of them registers, area 1849131.1; the clock of 8.14 ns is met with 0.09 ns to spare
    spares: 39 islands, 20 of them closer, 959 cells with ties, 20 flops, 10150 um2
    spares: 36 islands, 13 of them closer, 847 cells with ties, 13 flops, 8646 um2

The first of each pair is the copy with the new ``ID``.

Sign-off
========

``signoff run signoff/dabih_teq4.toml --out build/signoff/dabih_teq4.h5full
-j 4`` on that layout, with the sign-off configuration of commit 0075147,
took 34.2 minutes on four cores::

    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 2.511e+06, recorded as 2.4608e+06 (within 4.92e+04)
    SIGNOFF FAIL dabih_teq4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. ``equiv`` proved the routed netlist equal to the
synthesized one, and ``gatesim`` passed all twelve runs of the derivative's
bench copy, which expects 0x7E41, on both netlists from four starts each.
The mutant draw caught 27 of 30 and 20 of 20, with 12, 15 and 19 surviving
and 3 set aside as in release 1.7. No mutant was drawn on the ``ID`` lines
of ``teq_regs.sv``. Coverage reached 99.75% of lines and 99.26% of
branches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (recorded)
     - with the new ``ID``
   * - cells after synthesis (sign-off)
     - 43,163
     - 43,319
   * - cell area (um2)
     - 826,016
     - 833,033
   * - wire length (um)
     - 2,460,780
     - 2,510,981 (2.04% more)
   * - setup slack, slow (ns)
     - 0.731
     - 0.648
   * - hold slack, fast (ns)
     - 0.143
     - 0.146
   * - power on the workload (mW)
     - 34.11
     - 34.00
   * - insertion and skew of ``clk`` at slow, own clock check (ns)
     - 1.950, 0.225
     - 2.175, 0.221

The worst setup path at slow is now the carrier loop's rotation stage, from
``u_dfe.run_state[0]`` to ``u_dfe.g_turn_parallel.cosine[5]`` (46 cells),
where release 1.7 had the lane sum. With the same parasitics ``make
worst-paths`` gives 1.006 ns on the extrinsic input (release 1.7: 0.912 ns),
1.271 ns on ``llr_ready`` (1.503 ns) and 2.458 ns on the sample-in input
(2.293 ns). ``make teq4-checks`` passed: the clock trees, the layout check
(52.3% utilization, chains of 757 and 758 flops with 20 spare flops), the
reset and scan simulations and every port flop in its strip.

Superseded
==========

The wire length lay 2.04% above the recorded figure, just outside the
record check's 2%, because the changed netlist was placed again, and a row
in ``tb/pending`` held the miss. Release 1.8 does not release this layout:
its derivative is laid out from the same copy with the route stage's hold
rule as well (run record Dabih-TEQ4, Port input padding), a recording run of
that layout replaced the derivative's figures in ``runs/signoff.csv``, and
the pending row was removed. The figures above stay as the effect of the
``ID`` patch alone.
