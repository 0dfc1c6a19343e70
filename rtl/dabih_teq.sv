module dabih_teq
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [1:0]  smp_tag,

  input  logic        bst_start,
  input  logic [1:0]  bst_slots,
  input  logic [1:0]  bst_tag,
  output logic        bst_busy,
  output logic        bst_done,
  output logic        bst_lost,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [23:0] llr_data,
  output logic        llr_last,

  input  logic        ext_valid,
  output logic        ext_ready,
  input  logic [4:0]  ext_llr,
  input  logic        ext_last,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic rst_core_n;
  logic cfg_rst_core_n;

  // register file, clk side of the crossing
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_rvalid;
  logic [15:0] reg_rdata;

  // burst settings, copied at burst start
  logic [1:0]         set_pass_count;
  logic [1:0]         set_train_rounds;
  logic [3:0]         set_mu_ff;
  logic [3:0]         set_mu_fb;
  logic [7:0]         set_det_threshold;
  logic [15:0]        set_search_len;
  logic [VAR_W-1:0]   set_var_threshold;
  logic [7:0]         set_llr_gain;
  logic [TAP_W-1:0]   set_cursor_init;
  logic [3:0]         set_loop_kp;
  logic [3:0]         set_loop_ki;
  logic [3:0]         set_mu_pass;
  logic [ACQ_STEP_W-1:0] set_acq_step;
  logic [15:0]        freq_rd_value;
  logic [4:0]         tap_rd_index;
  logic [15:0]        tap_rd_value;

  // burst and pass sequencing
  logic       burst_start;
  logic [1:0] burst_slots;
  logic [1:0] burst_tag;
  logic       burst_done;
  logic       burst_lost;
  logic       fe_lost;
  logic       capture_done;
  logic       core_train;
  logic       core_ready;
  logic       core_pass;
  logic [1:0] core_pass_index;
  logic       core_pass_done;
  logic       ext_phase_start;
  logic       ext_phase_done;
  logic       ext_open;

  // clock gating
  logic             fe_enable;
  logic [LANES-1:0] lane_enable;
  logic             soft_enable;
  logic             out_enable;
  logic             fe_clk;
  logic [LANES-1:0] lane_clk;
  logic             soft_clk;
  logic             out_clk;

  // front end
  logic               in_valid;
  logic               in_ready;
  logic [SMP_W-1:0]   in_i;
  logic [SMP_W-1:0]   in_q;
  logic [1:0]         in_tag;
  logic               rot_valid;
  logic               rot_first;
  logic [SMP_W-1:0]   rot_i;
  logic [SMP_W-1:0]   rot_q;
  logic [PHASE_W-1:0] nco_inc;
  logic [PHASE_W-1:0] nco_start;
  logic [3:0]         interp_mu;
  logic               der_valid;
  logic               der_first;
  logic [ROT_W-1:0]   der_i;
  logic [ROT_W-1:0]   der_q;
  logic               sym_valid;
  logic               sym_first;
  logic [SMP_W-1:0]   sym_i;
  logic [SMP_W-1:0]   sym_q;

  // stores
  logic              smp_rd_req;
  logic [WORD_W-1:0] smp_rd_word;
  logic              smp_rd_valid;
  logic [59:0]       smp_rd_data;
  logic              ext_rd_req;
  logic [WORD_W-1:0] ext_rd_word;
  logic              ext_rd_valid;
  logic [59:0]       ext_rd_data;

  // extrinsic path
  logic              xin_valid;
  logic [EXT_W-1:0]  xin_llr;
  logic              xin_last;
  logic              xwr_valid;
  logic [WORD_W-1:0] xwr_word;
  logic [1:0]        xwr_field;
  logic [1:0]        xwr_bit;
  logic [EXT_W-1:0]  xwr_llr;

  // lanes
  logic [LANES-1:0]              lane_hold;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_update;
  logic [LANES-1:0]              lane_fb;
  logic [LANES-1:0][TAP_W-1:0]   lane_tap_r;
  logic [LANES-1:0][TAP_W-1:0]   lane_tap_i;
  logic [LANES-1:0][OPD_W-1:0]   lane_opd_r;
  logic [LANES-1:0][OPD_W-1:0]   lane_opd_i;
  logic [LANES-1:0][1:0]         lane_err_neg;
  logic [LANES-1:0][OPD_W-1:0]   lane_upd_r;
  logic [LANES-1:0][OPD_W-1:0]   lane_upd_i;
  logic [LANES-1:0][3:0]         lane_mu;
  logic [LANES-1:0]              lane_prod_valid;
  logic [LANES-1:0][PROD_W-1:0]  lane_prod_r;
  logic [LANES-1:0][PROD_W-1:0]  lane_prod_i;
  logic [LANES-1:0][TAP_W-1:0]   lane_tap_new_r;
  logic [LANES-1:0][TAP_W-1:0]   lane_tap_new_i;

  // soft values and equalizer output
  logic             soft_valid;
  logic             soft_ready;
  logic [U_W-1:0]   soft_mean_r;
  logic [U_W-1:0]   soft_mean_i;
  logic [VAR_W-1:0] soft_var;
  logic             eq_valid;
  logic [Y_W-1:0]   eq_y_r;
  logic [Y_W-1:0]   eq_y_i;
  logic             eq_last;
  logic             eq_stall;

  teq_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  teq_reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_core_n)
  );

  teq_cfg_port u_cfg_port (
    .clk(clk),
    .rst_n(rst_core_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_core_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata)
  );

  teq_regs u_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .burst_start(burst_start),
    .burst_done(burst_done),
    .burst_lost(burst_lost),
    .busy(bst_busy),
    .tap_rd_index(tap_rd_index),
    .tap_rd_value(tap_rd_value),
    .freq(freq_rd_value),
    .pass_count(set_pass_count),
    .train_rounds(set_train_rounds),
    .mu_ff(set_mu_ff),
    .mu_fb(set_mu_fb),
    .det_threshold(set_det_threshold),
    .search_len(set_search_len),
    .var_threshold(set_var_threshold),
    .llr_gain(set_llr_gain),
    .cursor_init(set_cursor_init),
    .loop_kp(set_loop_kp),
    .loop_ki(set_loop_ki),
    .mu_pass(set_mu_pass),
    .acq_step(set_acq_step)
  );

  teq_pass_ctrl u_pass_ctrl (
    .clk(clk),
    .rst_n(rst_core_n),
    .bst_start(bst_start),
    .bst_slots(bst_slots),
    .bst_tag(bst_tag),
    .bst_busy(bst_busy),
    .bst_done(bst_done),
    .bst_lost(bst_lost),
    .pass_count(set_pass_count),
    .burst_start(burst_start),
    .burst_slots(burst_slots),
    .burst_tag(burst_tag),
    .burst_done(burst_done),
    .burst_lost(burst_lost),
    .fe_lost(fe_lost),
    .capture_done(capture_done),
    .core_train(core_train),
    .core_ready(core_ready),
    .core_pass(core_pass),
    .core_pass_index(core_pass_index),
    .core_pass_done(core_pass_done),
    .ext_phase_start(ext_phase_start),
    .ext_phase_done(ext_phase_done),
    .fe_enable(fe_enable),
    .lane_enable(lane_enable),
    .soft_enable(soft_enable),
    .out_enable(out_enable)
  );

  // clock gates
  teq_clock_gate u_fe_gate (
    .clk(clk),
    .enable(fe_enable),
    .test_enable(scan_en),
    .gated_clk(fe_clk)
  );

  teq_clock_gate u_soft_gate (
    .clk(clk),
    .enable(soft_enable),
    .test_enable(scan_en),
    .gated_clk(soft_clk)
  );

  teq_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // front end
  teq_sample_in u_sample_in (
    .clk(clk),
    .rst_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_tag(smp_tag),
    .out_valid(in_valid),
    .out_ready(in_ready),
    .out_i(in_i),
    .out_q(in_q),
    .out_tag(in_tag)
  );

  teq_preamble u_preamble (
    .clk(fe_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .burst_start(burst_start),
    .burst_slots(burst_slots),
    .burst_tag(burst_tag),
    .det_threshold(set_det_threshold),
    .search_len(set_search_len),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_i(in_i),
    .in_q(in_q),
    .in_tag(in_tag),
    .out_valid(rot_valid),
    .out_first(rot_first),
    .out_i(rot_i),
    .out_q(rot_q),
    .nco_inc(nco_inc),
    .nco_start(nco_start),
    .mu(interp_mu),
    .lost(fe_lost)
  );

  teq_derotator u_derotator (
    .clk(fe_clk),
    .rst_n(rst_core_n),
    .nco_inc(nco_inc),
    .nco_start(nco_start),
    .in_valid(rot_valid),
    .in_first(rot_first),
    .in_i(rot_i),
    .in_q(rot_q),
    .out_valid(der_valid),
    .out_first(der_first),
    .out_i(der_i),
    .out_q(der_q)
  );

  teq_interp u_interp (
    .clk(fe_clk),
    .rst_n(rst_core_n),
    .mu(interp_mu),
    .in_valid(der_valid),
    .in_first(der_first),
    .in_i(der_i),
    .in_q(der_q),
    .out_valid(sym_valid),
    .out_first(sym_first),
    .out_i(sym_i),
    .out_q(sym_q)
  );

  teq_sample_store u_sample_store (
    .clk(clk),
    .rst_n(rst_core_n),
    .burst_slots(burst_slots),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .capture_done(capture_done),
    .rd_req(smp_rd_req),
    .rd_word(smp_rd_word),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data)
  );

  // extrinsic path
  teq_ext_in u_ext_in (
    .clk(clk),
    .rst_n(rst_core_n),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_llr(ext_llr),
    .ext_last(ext_last),
    .open(ext_open),
    .out_valid(xin_valid),
    .out_llr(xin_llr),
    .out_last(xin_last)
  );

  teq_deinterleaver u_deinterleaver (
    .clk(clk),
    .rst_n(rst_core_n),
    .burst_slots(burst_slots),
    .phase_start(ext_phase_start),
    .phase_done(ext_phase_done),
    .open(ext_open),
    .in_valid(xin_valid),
    .in_llr(xin_llr),
    .in_last(xin_last),
    .wr_valid(xwr_valid),
    .wr_word(xwr_word),
    .wr_field(xwr_field),
    .wr_bit(xwr_bit),
    .wr_llr(xwr_llr)
  );

  teq_ext_store u_ext_store (
    .clk(clk),
    .rst_n(rst_core_n),
    .clear(burst_start),
    .wr_valid(xwr_valid),
    .wr_word(xwr_word),
    .wr_field(xwr_field),
    .wr_bit(xwr_bit),
    .wr_llr(xwr_llr),
    .rd_req(ext_rd_req),
    .rd_word(ext_rd_word),
    .rd_valid(ext_rd_valid),
    .rd_data(ext_rd_data)
  );

  // equalizer
  teq_dfe u_dfe (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .burst_start(burst_start),
    .burst_slots(burst_slots),
    .train_rounds(set_train_rounds),
    .mu_ff(set_mu_ff),
    .mu_fb(set_mu_fb),
    .mu_pass(set_mu_pass),
    .loop_kp(set_loop_kp),
    .loop_ki(set_loop_ki),
    .acq_step(set_acq_step),
    .cursor_init(set_cursor_init),
    .var_threshold(set_var_threshold),
    .core_train(core_train),
    .core_ready(core_ready),
    .core_pass(core_pass),
    .core_pass_index(core_pass_index),
    .rd_req(smp_rd_req),
    .rd_word(smp_rd_word),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data),
    .lane_hold(lane_hold),
    .lane_valid(lane_valid),
    .lane_update(lane_update),
    .lane_fb(lane_fb),
    .lane_tap_r(lane_tap_r),
    .lane_tap_i(lane_tap_i),
    .lane_opd_r(lane_opd_r),
    .lane_opd_i(lane_opd_i),
    .lane_err_neg(lane_err_neg),
    .lane_upd_r(lane_upd_r),
    .lane_upd_i(lane_upd_i),
    .lane_mu(lane_mu),
    .lane_prod_valid(lane_prod_valid),
    .lane_prod_r(lane_prod_r),
    .lane_prod_i(lane_prod_i),
    .lane_tap_new_r(lane_tap_new_r),
    .lane_tap_new_i(lane_tap_new_i),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_mean_r(soft_mean_r),
    .soft_mean_i(soft_mean_i),
    .soft_var(soft_var),
    .eq_valid(eq_valid),
    .eq_y_r(eq_y_r),
    .eq_y_i(eq_y_i),
    .eq_last(eq_last),
    .eq_stall(eq_stall),
    .tap_rd_index(tap_rd_index),
    .tap_rd_value(tap_rd_value),
    .freq_rd_value(freq_rd_value)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    teq_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[lane])
    );

    teq_lane u_lane (
      .clk(lane_clk[lane]),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .hold(lane_hold[lane]),
      .in_valid(lane_valid[lane]),
      .update(lane_update[lane]),
      .fb(lane_fb[lane]),
      .tap_r(lane_tap_r[lane]),
      .tap_i(lane_tap_i[lane]),
      .opd_r(lane_opd_r[lane]),
      .opd_i(lane_opd_i[lane]),
      .err_neg(lane_err_neg[lane]),
      .upd_r(lane_upd_r[lane]),
      .upd_i(lane_upd_i[lane]),
      .mu(lane_mu[lane]),
      .prod_valid(lane_prod_valid[lane]),
      .prod_r(lane_prod_r[lane]),
      .prod_i(lane_prod_i[lane]),
      .tap_new_r(lane_tap_new_r[lane]),
      .tap_new_i(lane_tap_new_i[lane])
    );
  end

  teq_soft_mapper u_soft_mapper (
    .clk(soft_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .burst_slots(burst_slots),
    .core_pass(core_pass),
    .core_pass_index(core_pass_index),
    .rd_req(ext_rd_req),
    .rd_word(ext_rd_word),
    .rd_valid(ext_rd_valid),
    .rd_data(ext_rd_data),
    .out_valid(soft_valid),
    .out_ready(soft_ready),
    .mean_r(soft_mean_r),
    .mean_i(soft_mean_i),
    .variance(soft_var)
  );

  teq_demapper u_demapper (
    .clk(out_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .llr_gain(set_llr_gain),
    .in_valid(eq_valid),
    .in_y_r(eq_y_r),
    .in_y_i(eq_y_i),
    .in_last(eq_last),
    .stall(eq_stall),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .pass_done(core_pass_done)
  );

  // stitched after placement
  assign scan_out = '0;

endmodule
