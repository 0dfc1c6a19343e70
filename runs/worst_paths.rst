=====================
Worst paths by group
=====================

Release 1.3 of Dabih-TEQ closes at 122.88 MHz with 0.805 ns of setup slack,
and that figure alone does not say which part of the block would give way
first. ``make worst-paths`` times the routed layout on the parasitics that
sign-off extracted from it, one corner a session, and reports the worst path
of each group: setup at the slow corner in the functional mode, and hold at
the fast corner in the functional and shift modes. Each path is given with
its slack, its start and end, the cells with the largest delays and the load
they drive, the split between cell and wire delay, and the clock latencies at
both ends.

The figures of release 1.3 come from the layouts of its recording sign-off
run (commit 5a29628; run record Sign-off of release 1.3), base and ECO
(database MD5 c9d60e54 and 4a095684), timed in the working tree at commit
2d1a6a8, which held the same layouts byte for byte, on the parasitics that
the sign-off runs of the recording clone extracted. The tables of releases
1.2 and 1.1 follow them, and release 1.0's are in this record as of commit
c4f1a3f.

Groups
======

.. list-table::
   :header-rows: 1

   * - group
     - search
   * - whole design
     - every timed path
   * - lanes
     - from a register of ``g_lane*.u_lane`` to another
   * - lane operands
     - from a register of ``u_dfe`` into the lanes
   * - decision feedback
     - from ``u_dfe.y_r`` and ``u_dfe.y_i`` back to them, the one-cycle loop of
       slicer, level select and the subtract of feedback tap 1
   * - carrier loop
     - into ``u_dfe.loop_*``, the loop's phase and frequency registers
   * - SRAM read
     - from the eight SRAMs, a two-cycle path
   * - clock-gate enables
     - into the ``GATE`` pins of the clock gates, timed by the gates' own
       setup checks (release 1.3 on)
   * - sample, LLR, extrinsic, burst and register port
     - from the inputs and to the outputs of ``smp_*``, ``llr_*``, ``ext_*``,
       ``bst_*`` and ``cfg_*``, without the clocks and resets
   * - crossing to clk, crossing to cfg_clk
     - between ``clk`` and ``cfg_clk``, which must end on the register port's
       max delay of one ``clk`` period

The worst setup path of the block is now the carrier loop's phase update,
so it appears under the whole design and under the carrier loop.

The skew is the capture clock latency less the launch clock latency as timed,
so it holds the 5% derate on the branches that lead to one end only. The
credit for the common part of the tree (0.02 to 0.16 ns on these paths) is in
the slack but not in the skew. A group that matches no object or no
constrained path fails the run, and ``make worst-paths-bad`` shows it failing
on a group whose registers the netlist does not hold.

Release 1.3
===========

Base
----

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.804
     - ``u_dfe.fill[4]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[29]$_DFFE_PP0P_/D``
     - 44 cells 6.683, wire 0.038
     - -0.182
   * - lanes
     - setup func slow
     - 2.358
     - ``g_lane[0].u_lane.re_low_q[5]$_DFF_PP0_/Q``
     - ``g_lane[0].u_lane.prod_r[21]$_DFF_PP0_/D``
     - 22 cells 5.054, wire 0.025
     - -0.182
   * - lane operands
     - setup func slow
     - 1.193
     - ``u_dfe.lane_tap_r[14]$_DFF_PP0_/Q``
     - ``g_lane[1].u_lane.im_low_q[17]$_DFF_PP0_/D``
     - 32 cells 6.264, wire 0.036
     - -0.135
   * - decision feedback
     - setup func slow
     - 1.235
     - ``u_dfe.y_i[9]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[5]$_DFFE_PP0P_/D``
     - 32 cells 6.275, wire 0.027
     - -0.156
   * - carrier loop
     - setup func slow
     - 0.804
     - ``u_dfe.fill[4]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[29]$_DFFE_PP0P_/D``
     - 44 cells 6.683, wire 0.038
     - -0.182
   * - SRAM read
     - setup func slow
     - 4.999
     - ``u_sample_store.u_bank_1.u_macro/A_DOUT[17]``
     - ``u_dfe.word_q[1][17]$_DFF_PP0_/D``
     - 5 cells 10.411, wire 0.083
     - -0.025
   * - clock-gate enables
     - setup func slow
     - 1.987
     - ``u_dfe.distance[0]$_DFFE_PP0P_/Q``
     - ``u_dfe.u_best_gate.u_cell/GATE``
     - 25 cells 4.973, wire 0.033
     - -0.682
   * - sample in
     - setup func slow
     - 3.240
     - ``smp_i[5]``
     - ``u_sample_in.port_entry[5]$_DFF_PP0_/D``
     - 1 cell 0.746, wire 0.005
     - port
   * - sample out
     - setup func slow
     - 3.486
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 3 cells 0.974, wire 0.009
     - -0.173
   * - LLR in
     - setup func slow
     - 2.069
     - ``llr_ready``
     - ``u_demapper.llr_data[15]$_DFFE_PP0P_/D``
     - 11 cells 1.356, wire 0.021
     - port
   * - LLR out
     - setup func slow
     - 2.693
     - ``u_demapper.llr_data[21]$_DFFE_PP0P_/Q``
     - ``llr_data[21]``
     - 2 cells 1.342, wire 0.026
     - -0.159
   * - extrinsic in
     - setup func slow
     - 0.912
     - ``ext_valid``
     - ``u_ext_in.ext_ready$_DFF_PP0_/D``
     - 3 cells 1.054, wire 0.007
     - port
   * - extrinsic out
     - setup func slow
     - 1.284
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 1.128, wire 0.020
     - -0.188
   * - burst in
     - setup func slow
     - 3.379
     - ``bst_slots[0]``
     - ``u_pass_ctrl.slots_q[0]$_DFF_PP0_/D``
     - 1 cell 0.699, wire 0.002
     - port
   * - burst out
     - setup func slow
     - 3.037
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.399, wire 0.026
     - -0.204
   * - register port in
     - setup func slow
     - 21.521
     - ``cfg_req``
     - ``u_cfg_port.port_addr[3]$_DFFE_PP_/D``
     - 9 cells 1.827, wire 0.009
     - port
   * - register port out
     - setup func slow
     - 22.960
     - ``u_cfg_port.cfg_rdata[0]$_DFFE_PP0P_/Q``
     - ``cfg_rdata[0]``
     - 2 cells 0.774, wire 0.004
     - -0.030
   * - crossing to clk
     - setup func slow
     - 6.694
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 3 cells 1.040, wire 0.006
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 4.627
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 12 cells 3.084, wire 0.055
     - ignored
   * - whole design
     - hold func fast
     - 0.144
     - ``u_cfg_port.u_req_sync.q$_DFF_PP0_/Q``
     - ``scan_out[4]``
     - 3 cells 0.267, wire 0.003
     - +0.088
   * - whole design
     - hold shift fast
     - 0.144
     - ``u_cfg_port.u_req_sync.q$_DFF_PP0_/Q``
     - ``scan_out[4]``
     - 3 cells 0.267, wire 0.003
     - +0.088

ECO
---

The ECO layout is timed with the functional constraints of the next
stepping, whose sample-in and LLR budgets are 0.8 ns longer.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.804
     - ``u_dfe.fill[4]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[29]$_DFFE_PP0P_/D``
     - 44 cells 6.683, wire 0.038
     - -0.182
   * - lanes
     - setup func slow
     - 2.358
     - ``g_lane[0].u_lane.re_low_q[5]$_DFF_PP0_/Q``
     - ``g_lane[0].u_lane.prod_r[21]$_DFF_PP0_/D``
     - 22 cells 5.054, wire 0.025
     - -0.182
   * - lane operands
     - setup func slow
     - 1.193
     - ``u_dfe.lane_tap_r[14]$_DFF_PP0_/Q``
     - ``g_lane[1].u_lane.im_low_q[17]$_DFF_PP0_/D``
     - 32 cells 6.264, wire 0.036
     - -0.135
   * - decision feedback
     - setup func slow
     - 1.235
     - ``u_dfe.y_i[9]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[5]$_DFFE_PP0P_/D``
     - 32 cells 6.275, wire 0.027
     - -0.156
   * - carrier loop
     - setup func slow
     - 0.804
     - ``u_dfe.fill[4]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[29]$_DFFE_PP0P_/D``
     - 44 cells 6.683, wire 0.038
     - -0.182
   * - SRAM read
     - setup func slow
     - 4.999
     - ``u_sample_store.u_bank_1.u_macro/A_DOUT[17]``
     - ``u_dfe.word_q[1][17]$_DFF_PP0_/D``
     - 5 cells 10.411, wire 0.083
     - -0.025
   * - clock-gate enables
     - setup func slow
     - 1.987
     - ``u_dfe.distance[0]$_DFFE_PP0P_/Q``
     - ``u_dfe.u_best_gate.u_cell/GATE``
     - 25 cells 4.973, wire 0.033
     - -0.682
   * - sample in
     - setup func slow
     - 2.414
     - ``smp_q[7]``
     - ``u_sample_in.port_entry[17]$_DFF_PP0_/D``
     - 1 cell 0.793, wire 0.006
     - port
   * - sample out
     - setup func slow
     - 2.555
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 3 cells 1.105, wire 0.009
     - -0.173
   * - LLR in
     - setup func slow
     - 1.269
     - ``llr_ready``
     - ``u_demapper.llr_data[15]$_DFFE_PP0P_/D``
     - 11 cells 1.356, wire 0.021
     - port
   * - LLR out
     - setup func slow
     - 1.893
     - ``u_demapper.llr_data[21]$_DFFE_PP0P_/Q``
     - ``llr_data[21]``
     - 2 cells 1.342, wire 0.026
     - -0.159
   * - extrinsic in
     - setup func slow
     - 0.912
     - ``ext_valid``
     - ``u_ext_in.ext_ready$_DFF_PP0_/D``
     - 3 cells 1.054, wire 0.007
     - port
   * - extrinsic out
     - setup func slow
     - 1.284
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 1.128, wire 0.020
     - -0.188
   * - burst in
     - setup func slow
     - 3.379
     - ``bst_slots[0]``
     - ``u_pass_ctrl.slots_q[0]$_DFF_PP0_/D``
     - 1 cell 0.699, wire 0.002
     - port
   * - burst out
     - setup func slow
     - 3.037
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.399, wire 0.026
     - -0.204
   * - register port in
     - setup func slow
     - 21.521
     - ``cfg_req``
     - ``u_cfg_port.port_addr[3]$_DFFE_PP_/D``
     - 9 cells 1.827, wire 0.009
     - port
   * - register port out
     - setup func slow
     - 22.960
     - ``u_cfg_port.cfg_rdata[0]$_DFFE_PP0P_/Q``
     - ``cfg_rdata[0]``
     - 2 cells 0.774, wire 0.004
     - -0.030
   * - crossing to clk
     - setup func slow
     - 6.694
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 3 cells 1.040, wire 0.006
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 4.627
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 12 cells 3.084, wire 0.055
     - ignored
   * - whole design
     - hold func fast
     - 0.144
     - ``u_cfg_port.u_req_sync.q$_DFF_PP0_/Q``
     - ``scan_out[4]``
     - 3 cells 0.267, wire 0.003
     - +0.088
   * - whole design
     - hold shift fast
     - 0.144
     - ``u_cfg_port.u_req_sync.q$_DFF_PP0_/Q``
     - ``scan_out[4]``
     - 3 cells 0.267, wire 0.003
     - +0.088

The gated banks leave the worst setup path where it was, the carrier loop's
phase update from the gear stage's ``u_dfe.fill`` (0.804 ns, against 0.806
in release 1.2). The lanes gain 0.49 ns, on a path into ``prod_r``, which
now loads without a multiplexer in front of it, and the lane operands 0.11
ns. The decision-feedback loop loses 0.17 ns (1.235 against 1.402 ns) and
the SRAM read 0.69 ns (4.999 against 5.692 ns, with 224 fF of wire on its
bank select); neither loss was traced further. The worst clock-gate enable is the best-run gate of the
acquisition, whose enable holds the 24-bit compare of the distances, with
1.987 ns; its gate is clocked 0.682 ns before the register that starts the
path, the depth of the gated branch below it. The extrinsic input loses
0.34 ns (0.912 against 1.249 ns) and is the port path with the least slack;
it was not traced further. Hold at fast is set by a scan output at 0.144 ns.

The output ports on ``clk`` read 0.121 to 0.144 ns below sign-off's slack
at the same port (``smp_ready`` 3.486 against 3.607, ``llr_data[21]`` 2.693
against 2.837, ``bst_busy`` 3.037 against 3.180, ``ext_ready`` 1.284 against
1.428), and ``cfg_rdata[0]`` 0.013 ns below (22.960 against 22.973). The
cause is traced in Agreement with sign-off.

The preamble detector
---------------------

The picture of the placed units shows the preamble detector in three
clusters: the west band, between the SRAM stacks at the north edge, and
south of the sample stack beside the derotator. In release 1.2 the west
cluster held the magnitude bits of the sample line, the north one the
correlator (the line's sign bits, ``line_real``, ``line_full`` and the
correlation sums) and the south-west one the peak search, timing and
frequency estimate. 44 nets with 27.2 mm of wire joined the clusters,
against 347.8 mm inside the unit, and the worst path between two clusters
had 1.958 ns of setup slack (``line_real[0]`` to ``base_addend_im[15]``),
1.15 ns more than the block's worst. In release 1.3, on the same reading of
the routed layout, 78 nets with 54.9 mm of wire join the clusters, 15% of the
356 mm that touch the unit; timing between them was not read again.

The clusters cost wire and no timing. Keeping the unit together near the
sample port was tried with a region for ``u_preamble.*`` in the west band
below the sample region, 960 um tall. Only the registers carry the unit's
name in the flat netlist, so the region held 2,086 registers and their logic
was placed freely. Global routing then overflowed at the sample stack's
west edge, where 572 nets had to cross 536 tracks (GRT-1285, GRT-0116), as
a front-end region had in release 1.0. The floorplan stays as it is.

Release 1.2
===========

Base
----

``make worst-paths`` on the base layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.806
     - ``u_dfe.fill[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[28]$_DFFE_PP0P_/D``
     - 45 cells 6.637, wire 0.036
     - -0.163
   * - lanes
     - setup func slow
     - 1.872
     - ``g_lane[1].u_lane.im_high_q[0]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.prod_i[22]$_DFFE_PP0P_/D``
     - 33 cells 5.673, wire 0.016
     - -0.124
   * - lane operands
     - setup func slow
     - 1.080
     - ``u_dfe.lane_err_neg[2]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.tap_new_i[10]$_DFFE_PP0P_/D``
     - 37 cells 6.348, wire 0.024
     - -0.122
   * - decision feedback
     - setup func slow
     - 1.402
     - ``u_dfe.y_i[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[12]$_DFFE_PP0P_/D``
     - 39 cells 6.085, wire 0.030
     - -0.140
   * - carrier loop
     - setup func slow
     - 0.806
     - ``u_dfe.fill[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[28]$_DFFE_PP0P_/D``
     - 45 cells 6.637, wire 0.036
     - -0.163
   * - SRAM read
     - setup func slow
     - 5.692
     - ``u_sample_store.u_bank_0.u_macro/A_DOUT[29]``
     - ``u_dfe.word_q[1][29]$_DFFE_PP0P_/D``
     - 7 cells 9.860, wire 0.087
     - -0.123
   * - sample in
     - setup func slow
     - 3.297
     - ``smp_valid``
     - ``u_sample_in.smp_ready$_DFF_PP0_/D``
     - 3 cells 0.633, wire 0.008
     - port
   * - sample out
     - setup func slow
     - 3.568
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 2 cells 0.945, wire 0.009
     - -0.105
   * - LLR in
     - setup func slow
     - 2.167
     - ``llr_ready``
     - ``u_demapper.llr_data[0]$_DFFE_PP0P_/D``
     - 9 cells 1.294, wire 0.039
     - port
   * - LLR out
     - setup func slow
     - 2.765
     - ``u_demapper.llr_last$_DFFE_PP0P_/Q``
     - ``llr_last``
     - 2 cells 1.312, wire 0.019
     - -0.132
   * - extrinsic in
     - setup func slow
     - 1.249
     - ``ext_valid``
     - ``u_ext_in.out_valid$_DFF_PP0_/D``
     - 3 cells 0.756, wire 0.009
     - port
   * - extrinsic out
     - setup func slow
     - 1.280
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 1.154, wire 0.029
     - -0.166
   * - burst in
     - setup func slow
     - 3.427
     - ``bst_tag[1]``
     - ``u_pass_ctrl.tag_q[1]$_DFF_PP0_/D``
     - 1 cell 0.684, wire 0.002
     - port
   * - burst out
     - setup func slow
     - 3.293
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.188, wire 0.025
     - -0.167
   * - register port in
     - setup func slow
     - 21.479
     - ``cfg_req``
     - ``u_cfg_port.port_addr[3]$_DFFE_PP_/D``
     - 7 cells 1.856, wire 0.010
     - port
   * - register port out
     - setup func slow
     - 22.972
     - ``u_cfg_port.cfg_rdata[15]$_DFFE_PP0P_/Q``
     - ``cfg_rdata[15]``
     - 2 cells 0.759, wire 0.005
     - -0.035
   * - crossing to clk
     - setup func slow
     - 6.488
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 4 cells 1.277, wire 0.007
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 4.668
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 10 cells 3.017, wire 0.042
     - ignored
   * - whole design
     - hold func fast
     - 0.140
     - ``ext_last``
     - ``u_ext_in.out_last$_DFF_PP0_/D``
     - 3 cells 0.143, wire 0.006
     - port
   * - whole design
     - hold shift fast
     - 0.140
     - ``ext_last``
     - ``u_ext_in.out_last$_DFF_PP0_/D``
     - 3 cells 0.143, wire 0.006
     - port

ECO
---

``make worst-paths-eco`` on the ECO layout of release 1.2, with the
functional constraints of the next stepping:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.806
     - ``u_dfe.fill[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[28]$_DFFE_PP0P_/D``
     - 45 cells 6.637, wire 0.036
     - -0.163
   * - lanes
     - setup func slow
     - 1.872
     - ``g_lane[1].u_lane.im_high_q[0]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.prod_i[22]$_DFFE_PP0P_/D``
     - 33 cells 5.673, wire 0.016
     - -0.124
   * - lane operands
     - setup func slow
     - 1.080
     - ``u_dfe.lane_err_neg[2]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.tap_new_i[10]$_DFFE_PP0P_/D``
     - 37 cells 6.348, wire 0.024
     - -0.122
   * - decision feedback
     - setup func slow
     - 1.402
     - ``u_dfe.y_i[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[12]$_DFFE_PP0P_/D``
     - 39 cells 6.085, wire 0.030
     - -0.140
   * - carrier loop
     - setup func slow
     - 0.806
     - ``u_dfe.fill[11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[28]$_DFFE_PP0P_/D``
     - 45 cells 6.637, wire 0.036
     - -0.163
   * - SRAM read
     - setup func slow
     - 5.692
     - ``u_sample_store.u_bank_0.u_macro/A_DOUT[29]``
     - ``u_dfe.word_q[1][29]$_DFFE_PP0P_/D``
     - 7 cells 9.860, wire 0.087
     - -0.123
   * - sample in
     - setup func slow
     - 2.449
     - ``smp_valid``
     - ``u_sample_in.smp_ready$_DFF_PP0_/D``
     - 3 cells 0.757, wire 0.008
     - port
   * - sample out
     - setup func slow
     - 2.891
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 2 cells 0.823, wire 0.009
     - -0.105
   * - LLR in
     - setup func slow
     - 1.367
     - ``llr_ready``
     - ``u_demapper.llr_data[0]$_DFFE_PP0P_/D``
     - 9 cells 1.294, wire 0.039
     - port
   * - LLR out
     - setup func slow
     - 1.965
     - ``u_demapper.llr_last$_DFFE_PP0P_/Q``
     - ``llr_last``
     - 2 cells 1.312, wire 0.019
     - -0.132
   * - extrinsic in
     - setup func slow
     - 1.249
     - ``ext_valid``
     - ``u_ext_in.out_valid$_DFF_PP0_/D``
     - 3 cells 0.756, wire 0.009
     - port
   * - extrinsic out
     - setup func slow
     - 1.280
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 1.154, wire 0.029
     - -0.166
   * - burst in
     - setup func slow
     - 3.427
     - ``bst_tag[1]``
     - ``u_pass_ctrl.tag_q[1]$_DFF_PP0_/D``
     - 1 cell 0.684, wire 0.002
     - port
   * - burst out
     - setup func slow
     - 3.293
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.188, wire 0.025
     - -0.167
   * - register port in
     - setup func slow
     - 21.479
     - ``cfg_req``
     - ``u_cfg_port.port_addr[3]$_DFFE_PP_/D``
     - 7 cells 1.856, wire 0.010
     - port
   * - register port out
     - setup func slow
     - 22.972
     - ``u_cfg_port.cfg_rdata[15]$_DFFE_PP0P_/Q``
     - ``cfg_rdata[15]``
     - 2 cells 0.759, wire 0.005
     - -0.035
   * - crossing to clk
     - setup func slow
     - 6.488
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 4 cells 1.277, wire 0.007
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 4.668
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 10 cells 3.017, wire 0.042
     - ignored
   * - whole design
     - hold func fast
     - 0.140
     - ``ext_last``
     - ``u_ext_in.out_last$_DFF_PP0_/D``
     - 3 cells 0.143, wire 0.006
     - port
   * - whole design
     - hold shift fast
     - 0.140
     - ``ext_last``
     - ``u_ext_in.out_last$_DFF_PP0_/D``
     - 3 cells 0.143, wire 0.006
     - port

The acquisition adds no group of its own: its distance sum and compare stand
behind registered copies of ``y`` and the decision, and its worst path does
not reach any group's worst. The carrier loop's phase update stays the worst
setup path, now from the gear stage's ``u_dfe.fill`` (0.806 ns, against 0.812
in release 1.1). Hold is set by the extrinsic input ``ext_last`` at 0.140 ns.
The output ports read 0.112 ns below sign-off's slack at the same port on
the base (``smp_ready`` 3.568 against 3.680, ``llr_last`` 2.765 against
2.877, ``bst_busy`` 3.293 against 3.405, ``ext_ready`` 1.280 against 1.392),
the offset that release 1.1 showed, traced for release 1.3 (Agreement with
sign-off).

Results of release 1.1
======================

Base
----

``make worst-paths`` on the base layout and the parasitics of its sign-off
run, as the target prints it:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.812
     - ``u_dfe.error_q[4][11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[26]$_DFFE_PP0P_/D``
     - 39 cells 6.502, wire 0.048
     - -0.217
   * - lanes
     - setup func slow
     - 2.090
     - ``g_lane[1].u_lane.re_high_q[1]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.prod_r[22]$_DFFE_PP0P_/D``
     - 33 cells 5.432, wire 0.013
     - -0.182
   * - lane operands
     - setup func slow
     - 1.000
     - ``u_dfe.lane_fb[1]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.tap_new_i[7]$_DFFE_PP0P_/D``
     - 32 cells 6.487, wire 0.032
     - -0.090
   * - decision feedback
     - setup func slow
     - 1.296
     - ``u_dfe.y_r[9]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[11]$_DFFE_PP0P_/D``
     - 32 cells 6.198, wire 0.024
     - -0.186
   * - carrier loop
     - setup func slow
     - 0.812
     - ``u_dfe.error_q[4][11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[26]$_DFFE_PP0P_/D``
     - 39 cells 6.502, wire 0.048
     - -0.217
   * - SRAM read
     - setup func slow
     - 5.826
     - ``u_sample_store.u_bank_0.u_macro/A_DOUT[33]``
     - ``u_dfe.word_q[1][33]$_DFFE_PP0P_/D``
     - 7 cells 9.797, wire 0.079
     - -0.053
   * - sample in
     - setup func slow
     - 3.215
     - ``smp_valid``
     - ``u_sample_in.smp_ready$_DFF_PP0_/D``
     - 3 cells 0.704, wire 0.007
     - port
   * - sample out
     - setup func slow
     - 3.617
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 2 cells 0.892, wire 0.011
     - -0.139
   * - LLR in
     - setup func slow
     - 2.122
     - ``llr_ready``
     - ``u_demapper.llr_last$_DFFE_PP0P_/D``
     - 9 cells 1.365, wire 0.027
     - port
   * - LLR out
     - setup func slow
     - 2.758
     - ``u_demapper.llr_last$_DFFE_PP0P_/Q``
     - ``llr_last``
     - 2 cells 1.279, wire 0.018
     - -0.179
   * - extrinsic in
     - setup func slow
     - 1.230
     - ``ext_llr[2]``
     - ``u_ext_in.out_llr[2]$_DFF_PP0_/D``
     - 1 cell 0.748, wire 0.008
     - port
   * - extrinsic out
     - setup func slow
     - 1.457
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 0.970, wire 0.023
     - -0.185
   * - burst in
     - setup func slow
     - 3.353
     - ``bst_slots[0]``
     - ``u_pass_ctrl.slots_q[0]$_DFF_PP0_/D``
     - 1 cell 0.743, wire 0.003
     - port
   * - burst out
     - setup func slow
     - 3.228
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.218, wire 0.016
     - -0.218
   * - register port in
     - setup func slow
     - 21.403
     - ``cfg_req``
     - ``u_cfg_port.port_addr[2]$_DFFE_PP_/D``
     - 10 cells 1.938, wire 0.012
     - port
   * - register port out
     - setup func slow
     - 22.832
     - ``u_cfg_port.cfg_ack$_DFF_PP0_/Q``
     - ``cfg_ack``
     - 2 cells 0.888, wire 0.007
     - -0.042
   * - crossing to clk
     - setup func slow
     - 6.675
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 3 cells 1.065, wire 0.008
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 5.709
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 7 cells 1.995, wire 0.047
     - ignored
   * - whole design
     - hold func fast
     - 0.146
     - ``cfg_wdata[3]``
     - ``u_cfg_port.port_wdata[3]$_DFFE_PP_/D``
     - 3 cells 0.106, wire 0.001
     - port
   * - whole design
     - hold shift fast
     - 0.146
     - ``cfg_wdata[3]``
     - ``u_cfg_port.port_wdata[3]$_DFFE_PP_/D``
     - 3 cells 0.106, wire 0.001
     - port

ECO
---

The ECO layout is timed with the functional constraints of the next stepping,
in which the sample-in budget is 4.1 ns and the LLR budget 4.5 ns
(``make worst-paths-eco``). Its table differs from the base in the sample and
LLR groups only:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - slack (ns)
     - start
     - end
     - cells and wire (ns)
     - skew (ns)
   * - whole design
     - setup func slow
     - 0.812
     - ``u_dfe.error_q[4][11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[26]$_DFFE_PP0P_/D``
     - 39 cells 6.502, wire 0.048
     - -0.217
   * - lanes
     - setup func slow
     - 2.090
     - ``g_lane[1].u_lane.re_high_q[1]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.prod_r[22]$_DFFE_PP0P_/D``
     - 33 cells 5.432, wire 0.013
     - -0.182
   * - lane operands
     - setup func slow
     - 1.000
     - ``u_dfe.lane_fb[1]$_DFFE_PP0P_/Q``
     - ``g_lane[1].u_lane.tap_new_i[7]$_DFFE_PP0P_/D``
     - 32 cells 6.487, wire 0.032
     - -0.090
   * - decision feedback
     - setup func slow
     - 1.296
     - ``u_dfe.y_r[9]$_DFFE_PP0P_/Q``
     - ``u_dfe.y_i[11]$_DFFE_PP0P_/D``
     - 32 cells 6.198, wire 0.024
     - -0.186
   * - carrier loop
     - setup func slow
     - 0.812
     - ``u_dfe.error_q[4][11]$_DFFE_PP0P_/Q``
     - ``u_dfe.loop_phase[26]$_DFFE_PP0P_/D``
     - 39 cells 6.502, wire 0.048
     - -0.217
   * - SRAM read
     - setup func slow
     - 5.826
     - ``u_sample_store.u_bank_0.u_macro/A_DOUT[33]``
     - ``u_dfe.word_q[1][33]$_DFFE_PP0P_/D``
     - 7 cells 9.797, wire 0.079
     - -0.053
   * - sample in
     - setup func slow
     - 2.347
     - ``smp_valid``
     - ``u_sample_in.smp_ready$_DFF_PP0_/D``
     - 3 cells 0.857, wire 0.007
     - port
   * - sample out
     - setup func slow
     - 2.860
     - ``u_sample_in.smp_ready$_DFF_PP0_/Q``
     - ``smp_ready``
     - 2 cells 0.851, wire 0.009
     - -0.139
   * - LLR in
     - setup func slow
     - 1.322
     - ``llr_ready``
     - ``u_demapper.llr_last$_DFFE_PP0P_/D``
     - 9 cells 1.365, wire 0.027
     - port
   * - LLR out
     - setup func slow
     - 1.958
     - ``u_demapper.llr_last$_DFFE_PP0P_/Q``
     - ``llr_last``
     - 2 cells 1.279, wire 0.018
     - -0.179
   * - extrinsic in
     - setup func slow
     - 1.230
     - ``ext_llr[2]``
     - ``u_ext_in.out_llr[2]$_DFF_PP0_/D``
     - 1 cell 0.748, wire 0.008
     - port
   * - extrinsic out
     - setup func slow
     - 1.457
     - ``u_ext_in.ext_ready$_DFF_PP0_/Q``
     - ``ext_ready``
     - 2 cells 0.970, wire 0.023
     - -0.185
   * - burst in
     - setup func slow
     - 3.353
     - ``bst_slots[0]``
     - ``u_pass_ctrl.slots_q[0]$_DFF_PP0_/D``
     - 1 cell 0.743, wire 0.003
     - port
   * - burst out
     - setup func slow
     - 3.228
     - ``u_pass_ctrl.bst_busy$_DFFE_PP1P_/Q``
     - ``bst_busy``
     - 3 cells 1.218, wire 0.016
     - -0.218
   * - register port in
     - setup func slow
     - 21.403
     - ``cfg_req``
     - ``u_cfg_port.port_addr[2]$_DFFE_PP_/D``
     - 10 cells 1.938, wire 0.012
     - port
   * - register port out
     - setup func slow
     - 22.832
     - ``u_cfg_port.cfg_ack$_DFF_PP0_/Q``
     - ``cfg_ack``
     - 2 cells 0.888, wire 0.007
     - -0.042
   * - crossing to clk
     - setup func slow
     - 6.675
     - ``u_cfg_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_cfg_reset_sync.stage_1$_DFF_PP0_/D``
     - 3 cells 1.065, wire 0.008
     - ignored
   * - crossing to cfg_clk
     - setup func slow
     - 5.709
     - ``u_rst_sync.stage_2$_DFF_PN0_/Q``
     - ``u_cfg_port.u_clk_reset_sync.stage_1$_DFF_PP0_/D``
     - 7 cells 1.995, wire 0.047
     - ignored
   * - whole design
     - hold func fast
     - 0.146
     - ``cfg_wdata[3]``
     - ``u_cfg_port.port_wdata[3]$_DFFE_PP_/D``
     - 3 cells 0.106, wire 0.001
     - port
   * - whole design
     - hold shift fast
     - 0.146
     - ``cfg_wdata[3]``
     - ``u_cfg_port.port_wdata[3]$_DFFE_PP_/D``
     - 3 cells 0.106, wire 0.001
     - port

Agreement with sign-off
=======================

The output-port offset was traced on the 1.2 base, where ``make worst-paths``
read ``smp_ready`` at 3.568 ns and sign-off at 3.680 ns. Sign-off's own
sequence, run in a scratch session on its database, libraries and slow
parasitics, gave 3.6804 ns, its figure. The two reports agree on the launch
side to 0.1 ps (data arrival 2.5053 against 2.5054 ns), and on the load, the
output delay, the uncertainty, the derates, the corner and the parasitics.
Only the clock at the reference register, from which the output budget
counts, differs:

.. list-table::
   :header-rows: 1

   * - line
     - ``make worst-paths`` (router's timer)
     - sign-off
   * - clock at the reference pin (ns)
     - 9.5837, early, latency 1.4457
     - 9.7358, late, latency 1.5978
   * - clock reconvergence pessimism (ns)
     - +0.0399
     - 0
   * - data required time (ns)
     - 6.0736
     - 6.1858
   * - slack (ns)
     - 3.5682
     - 3.6804

The router's timer treats the reference clock as a capture clock, early and
with the credit for the common part of the tree; sign-off takes its late
arrival with no credit. The late-to-early spread is the 5% derate over about
1.52 ns of tree, 0.152 ns, and less the 0.040 ns of credit it leaves the
0.112 ns seen on every ``clk`` output; on ``cfg_rdata`` the tree is short and
the offset 0.014 ns. The two reference pins differ too
(``u_dfe.y0_r[5]`` against ``u_soft_mapper.entry[5][24]``), but exchanging
them moved neither slack, because both clock at 1.45 to 1.60 ns. Both
readings of the one ``-reference_pin`` constraint are valid: sign-off's is
the binding one, and the figure here is the more cautious. In release 1.3
the tree is deeper (mean arrival 1.757 ns at slow) and the offset 0.121 to
0.144 ns. The script and the constraints stay as they are.

The paragraphs below give releases 1.1 and 1.0.

The worst setup slack reads 0.812 ns here and 0.814 ns (0.813942) in
sign-off's report of the same path, ``u_dfe.error_q[4][11]`` to
``u_dfe.loop_phase[26]``; the flow's own ``make corners`` also gives 0.812 ns.
The 2 ps were not traced. The worst hold slack is 0.146 ns on both sides
(0.145633 at sign-off) on both layouts, in both modes.

The register groups, the input ports and the crossings agree with sign-off's
slack at the same endpoint to within 2 ps (lanes 2.090 against 2.091, lane
operands 1.000 against 1.001, decision feedback 1.296 against 1.297,
extrinsic in 1.230 against 1.229). The SRAM read cannot be compared in this
way, because sign-off's timing output keeps only the worst path of each
endpoint, and at ``u_dfe.word_q[1][33]`` that path starts at the bank-select
register ``u_sample_store.read_bank_2[0]`` (2.323 ns). The output ports do
not agree. Their slack here is lower than sign-off's by 0.024 ns on
``cfg_ack`` and by 0.110 to 0.135 ns on the ``clk`` outputs, the same on
both layouts:

.. list-table::
   :header-rows: 1

   * - output
     - sign-off, base (ns)
     - ``make worst-paths``, base (ns)
     - sign-off, ECO (ns)
     - ``make worst-paths``, ECO (ns)
   * - ``smp_ready``
     - 3.727
     - 3.617
     - 2.970
     - 2.860
   * - ``llr_last``
     - 2.892
     - 2.758
     - 2.092
     - 1.958
   * - ``ext_ready``
     - 1.590
     - 1.457
     - 1.590
     - 1.457
   * - ``bst_busy``
     - 3.363
     - 3.228
     - 3.363
     - 3.228
   * - ``cfg_ack``
     - 22.856
     - 22.832
     - 22.856
     - 22.832

In release 1.0 the same outputs differed by 0.015 ns and 0.074 to 0.124 ns.
There the cause was traced to the clock of the reference register from which
each output budget counts, chosen by the mean-arrival procedure that the
constraints source: the router's timer takes that register's clock early and
credits the common part of the tree, and sign-off takes it late with no
credit. For release 1.1 the cause was not traced again; the offsets are of
the same sign and of a similar size, and they make the output figures here
pessimistic against sign-off's. The parasitics must be those of the layout
that is timed, so the target never rebuilds the layout, and a layout rebuilt
since its extraction fails the run.

What limits each group
======================

The worst path of the block is the carrier loop's phase update at two lanes,
where the loop's steps are formed in the closing cycle itself (review table,
CL-2). The error of symbol ``s - 4`` leaves ``u_dfe.error_q[4]``, and 39
cells form the proportional and integral steps, the gear's shift and its
rounding, the frequency's saturation and the sum into the 32-bit phase. No
cell takes more than 0.381 ns and the wire 0.048 ns, so the path is set by
logic depth; its capture clock also comes 0.217 ns before its launch clock.

.. code-block:: text

   group carrier loop: setup func/slow slack 0.812 ns
        from u_dfe.error_q[4][11]$_DFFE_PP0P_/Q
        to u_dfe.loop_phase[26]$_DFFE_PP0P_/D
        39 cells 6.502, wire 0.048 ns, launch clock 1.901 ns, capture clock 1.683 ns, skew -0.217 ns
        0.381 u_dfe.error_q[4][11]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1), load 11.2 fF of which wire 0.4 fF
        0.269 _52037_/X (sg13g2_a21o_2), load 11.6 fF of which wire 3.3 fF

The tap update into the lanes is next, with 0.239 ns less slack than in
release 1.0 (1.239 ns). It now starts at the feedback operand
``u_dfe.lane_fb[1]``, whose first gate (an and2 of size 1) drives 35.6 fF,
and 32 gates of the sign-LMS step, its rounding, the add to the tap and the
saturation follow. This too is logic depth.

.. code-block:: text

   group lane operands: setup func/slow slack 1.000 ns
        from u_dfe.lane_fb[1]$_DFFE_PP0P_/Q
        to g_lane[1].u_lane.tap_new_i[7]$_DFFE_PP0P_/D
        32 cells 6.487, wire 0.032 ns, launch clock 1.851 ns, capture clock 1.761 ns, skew -0.090 ns
        0.359 _36174_/X (sg13g2_and2_1), load 35.6 fF of which wire 16.0 fF

The decision-feedback loop, slicer, level select, subtract and saturation,
has 1.296 ns, against 1.480 ns in release 1.0. Its launch registers
``u_dfe.y_r`` and ``u_dfe.y_i`` now also feed the loop's error product
(review table, CL-14). The launch flop (size 2) drives 29.6 fF, against
85.9 fF in release 1.0; the path has 32 cells against 33 before, 0.169 ns
more of cell delay, and its capture clock comes 0.186 ns early. Inside the lanes, the partial-product sum of the multiply leaves
2.090 ns.

.. code-block:: text

   group decision feedback: setup func/slow slack 1.296 ns
        from u_dfe.y_r[9]$_DFFE_PP0P_/Q
        to u_dfe.y_i[11]$_DFFE_PP0P_/D
        32 cells 6.198, wire 0.024 ns, launch clock 1.921 ns, capture clock 1.736 ns, skew -0.186 ns
        0.453 u_dfe.y_r[9]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2), load 29.6 fF of which wire 15.6 fF

The SRAM read is set by the access time of 6.65 ns and by the bank select
behind it, whose gates of size 1 drive 102 fF and 80 fF, nearly all of it
wire from the sample stack to the word register.

.. code-block:: text

   group SRAM read: setup func/slow slack 5.826 ns
        7 cells 9.797, wire 0.079 ns, launch clock 1.757 ns, capture clock 1.703 ns, skew -0.053 ns
        6.647 u_sample_store.u_bank_0.u_macro/A_DOUT[33] (RM_IHPSG13_1P_512x64_c2_bm_bist), load 3.2 fF of which wire 1.1 fF
        0.967 remap10572/Y (sg13g2_nand2b_1), load 102.0 fF of which wire 96.1 fF

Every port path is short, and its slack is set by the port budget. The
extrinsic input arrives 7.27 ns after the clock edge and reaches its flop
through its input buffer alone, a delay cell of 0.748 ns. The worst
burst input likewise passes one delay cell. ``llr_ready`` reaches the LLR port
flops through nine gates. The LLR and ``ext_ready`` outputs spend most of
their time driving wire, 66 to 78 fF from the flop to the output buffer. The
crossings are the reset synchronizers of one domain read by the other, well
inside one ``clk`` period.

On the ECO layout the sample-in pins sit on the north edge, and only the
sample and LLR groups change. The worst sample input, ``smp_valid``, passes
0.153 ns more of cells (0.857 ns against 0.704 ns), so its slack falls by
0.068 ns more than the 0.8 ns by which its budget rose. The path of
``smp_ready`` is 0.043 ns shorter and loses 0.757 ns. The LLR paths are
unchanged and lose the 0.8 ns of their budget.

The worst hold path of both layouts is a register-port input. Its minimum
input delay of zero counts from the ``cfg_clk`` at the reference register, and
the capture flop gets its clock 0.012 ns later. The three gates of the path
(0.106 ns) cover that, the 50 ps uncertainty and the flop's hold time, with
0.146 ns to spare. The shift mode gives the same path.

.. code-block:: text

   group whole design: hold func/fast slack 0.146 ns
        from cfg_wdata[3]
        to u_cfg_port.port_wdata[3]$_DFFE_PP_/D
        3 cells 0.106, wire 0.001 ns, port arrival 0.176 ns, capture clock 0.188 ns

At 135.2 MHz
============

At a period of 7.40 ns every one-cycle path loses 0.738 ns and the SRAM read
loses 1.476 ns. The port budgets are taken as the same fractions of the
period as now, so a port path loses only the share inside the block; the
losses of the port groups are those worked out for release 1.0, whose
budgets are the same. The register port stays on its 25 MHz clock. The
slacks below are estimates on the base layout, before any flow step has run
at the new clock.

.. list-table::
   :header-rows: 1

   * - group
     - slack now (ns)
     - at 7.40 ns (ns)
     - limited by
     - first step
   * - carrier loop, the whole design
     - 0.812
     - 0.074
     - logic depth of the loop's steps and phase sum
     - The registered steps that the RTL already uses above two lanes
       (review table, CL-2), where the closing adds only the frequency, the
       kick and the table. Taking them at two lanes changes no arithmetic,
       but it is an RTL change and needs the bench at two lanes and a
       design review.
   * - lane operands
     - 1.000
     - 0.262
     - logic depth of the tap update
     - The flow at the new clock. If that falls short, the step and its
       rounding are formed a cycle ahead of the add to the tap, which delays
       the tap write-back and needs a design review.
   * - decision feedback
     - 1.296
     - 0.558
     - logic depth of the one-cycle loop, load on the launch flops
     - The flow at the new clock.
   * - lanes
     - 2.090
     - 1.352
     - logic depth
     - None.
   * - SRAM read
     - 5.826
     - 4.350
     - SRAM access time, select wires
     - None. The read stays a two-cycle path.
   * - extrinsic in, extrinsic out
     - 1.230, 1.457
     - 0.982, 1.209
     - port budget, hold cell under the pin, wire to the pin
     - None inside the block.
   * - LLR in, LLR out
     - 2.122, 2.758
     - 1.754, 2.390
     - port budget
     - None.
   * - sample in, sample out
     - 3.215, 3.617
     - 2.817, 3.219
     - port budget
     - None.
   * - burst in, burst out
     - 3.353, 3.228
     - 2.910, 2.785
     - port budget, wire from the south edge
     - None.
   * - crossing to clk, to cfg_clk
     - 6.675, 5.709
     - 5.937, 4.971
     - the max delay of one ``clk`` period
     - None.
   * - hold, fast
     - 0.146
     - 0.146
     - minimum input delay of the register port
     - None. Hold does not depend on the period.

On the ECO layout the other groups are those of the base, and the sample and
LLR ports of the next stepping have 2.347 and 2.860 ns (sample in, out) and
1.322 and 1.958 ns (LLR in, out) now.

Not checked
===========

The script does not time the shift mode at the slow corner, setup at the fast
corner, hold at the slow corner or the typical corner. Sign-off timed them on
both layouts (run record Sign-off of release 1.1): in the shift mode at the
slow corner it gave a setup slack of 6.855 ns and a hold slack of 0.430 ns on
both. The output port figures carry the timer difference given above, and
the figures at 135.2 MHz are estimates only.
