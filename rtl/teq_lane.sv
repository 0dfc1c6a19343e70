module teq_lane
  import teq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hold,

  input  logic              in_valid,
  input  logic              update,
  input  logic              fb,
  input  logic [TAP_W-1:0]  tap_r,
  input  logic [TAP_W-1:0]  tap_i,
  input  logic [OPD_W-1:0]  opd_r,
  input  logic [OPD_W-1:0]  opd_i,
  input  logic [1:0]        err_neg,
  input  logic [OPD_W-1:0]  upd_r,
  input  logic [OPD_W-1:0]  upd_i,
  input  logic [3:0]        mu,

  output logic              prod_valid,
  output logic [PROD_W-1:0] prod_r,
  output logic [PROD_W-1:0] prod_i,
  output logic [TAP_W-1:0]  tap_new_r,
  output logic [TAP_W-1:0]  tap_new_i
);

  // the operand is split into a signed upper and an unsigned lower half
  localparam int LOW_W = OPD_W / 2;
  localparam int HIGH_W = OPD_W - LOW_W;
  localparam int PART_W = TAP_W + HIGH_W + 1;
  localparam int STEP_W = OPD_W + 2;
  localparam int SUM_W = TAP_W + 1;

  logic signed [TAP_W-1:0]  tap_re;
  logic signed [TAP_W-1:0]  tap_im;
  logic signed [HIGH_W-1:0] opd_re_high;
  logic signed [HIGH_W-1:0] opd_im_high;
  logic signed [LOW_W:0]    opd_re_low;
  logic signed [LOW_W:0]    opd_im_low;

  logic signed [PART_W-1:0] re_high;
  logic signed [PART_W-1:0] re_low;
  logic signed [PART_W-1:0] im_high;
  logic signed [PART_W-1:0] im_low;
  logic signed [PART_W-1:0] re_high_q;
  logic signed [PART_W-1:0] re_low_q;
  logic signed [PART_W-1:0] im_high_q;
  logic signed [PART_W-1:0] im_low_q;
  logic                     half_valid;
  logic                     half_load;
  logic                     half_clk;
  logic                     prod_load;
  logic                     prod_clk;

  logic                     neg_re;
  logic                     neg_im;
  logic signed [STEP_W-1:0] step_re_full;
  logic signed [STEP_W-1:0] step_im_full;
  logic signed [STEP_W-1:0] step_re;
  logic signed [STEP_W-1:0] step_im;
  logic signed [15:0]       wide_re;
  logic signed [15:0]       wide_im;
  logic [15:0]              below_half;
  logic                     tie_re;
  logic                     tie_im;
  logic                     round_re;
  logic                     round_im;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;
  logic [TAP_W-1:0]         new_re;
  logic [TAP_W-1:0]         new_im;

  function automatic logic [TAP_W-1:0] saturate_tap(logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1] != value[SUM_W-2]) begin
      return {value[SUM_W-1], {(TAP_W - 1){!value[SUM_W-1]}}};
    end
    return value[TAP_W-1:0];
  endfunction

  // sum of two operands, each negated where its flag is set, with both
  // increments of the negation folded into the low bits
  function automatic logic signed [STEP_W-1:0] signed_pair(
    logic [OPD_W-1:0] first,
    logic             first_neg,
    logic [OPD_W-1:0] second,
    logic             second_neg
  );
    logic signed [STEP_W-1:0] first_term;
    logic signed [STEP_W-1:0] second_term;
    logic signed [STEP_W-1:0] increments;
    first_term = STEP_W'($signed(first ^ {OPD_W{first_neg}}));
    second_term = STEP_W'($signed(second ^ {OPD_W{second_neg}}));
    increments = STEP_W'({first_neg && second_neg, first_neg ^ second_neg});
    return first_term + second_term + increments;
  endfunction

  assign tap_re = $signed(tap_r);
  assign tap_im = $signed(tap_i);
  assign opd_re_high = $signed(opd_r[OPD_W-1:LOW_W]);
  assign opd_im_high = $signed(opd_i[OPD_W-1:LOW_W]);
  assign opd_re_low = $signed({1'b0, opd_r[LOW_W-1:0]});
  assign opd_im_low = $signed({1'b0, opd_i[LOW_W-1:0]});

  // first multiplier stage
  assign re_high = tap_re * opd_re_high - tap_im * opd_im_high;
  assign re_low = tap_re * opd_re_low - tap_im * opd_im_low;
  assign im_high = tap_re * opd_im_high + tap_im * opd_re_high;
  assign im_low = tap_re * opd_im_low + tap_im * opd_re_low;

  assign half_load = !hold && in_valid;

  teq_clock_gate u_half_gate (
    .clk(clk),
    .enable(half_load),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (!hold) begin
      half_valid <= in_valid;
    end
  end

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_high_q <= '0;
      re_low_q <= '0;
      im_high_q <= '0;
      im_low_q <= '0;
    end else begin
      re_high_q <= re_high;
      re_low_q <= re_low;
      im_high_q <= im_high;
      im_low_q <= im_low;
    end
  end

  // second multiplier stage
  assign prod_load = !hold && half_valid;

  teq_clock_gate u_prod_gate (
    .clk(clk),
    .enable(prod_load),
    .test_enable(scan_en),
    .gated_clk(prod_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else if (!hold) begin
      prod_valid <= half_valid;
    end
  end

  always_ff @(posedge prod_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_r <= '0;
      prod_i <= '0;
    end else begin
      prod_r <= {re_high_q, LOW_W'(0)} + PROD_W'(re_low_q);
      prod_i <= {im_high_q, LOW_W'(0)} + PROD_W'(im_low_q);
    end
  end

  // sign-lms step, sigma_re o_re + sigma_im o_im and sigma_im o_re - sigma_re o_im
  assign neg_re = err_neg[0];
  assign neg_im = err_neg[1];
  assign step_re_full = signed_pair(upd_r, neg_re, upd_i, neg_im);
  assign step_im_full = signed_pair(upd_r, neg_im, upd_i, !neg_re);
  assign step_re = step_re_full >>> mu;
  assign step_im = step_im_full >>> mu;

  // shift rounded half away from zero: asr(x, mu) plus bit mu - 1 of x, except
  // for a negative x that lies exactly halfway
  assign wide_re = 16'(step_re_full);
  assign wide_im = 16'(step_im_full);
  assign below_half = ((16'd1 << mu) - 16'd1) >> 1;
  assign tie_re = wide_re[15] && (wide_re & below_half) == 16'd0;
  assign tie_im = wide_im[15] && (wide_im & below_half) == 16'd0;
  assign round_re = mu != 4'd0 && wide_re[mu - 4'd1] && !tie_re;
  assign round_im = mu != 4'd0 && wide_im[mu - 4'd1] && !tie_im;

  // feedback taps move against the step, and the rounding bit rides on the
  // carry-in of the inversion
  assign sum_re = SUM_W'(tap_re) + SUM_W'($signed(step_re ^ {STEP_W{fb}})) + SUM_W'(fb ^ round_re);
  assign sum_im = SUM_W'(tap_im) + SUM_W'($signed(step_im ^ {STEP_W{fb}})) + SUM_W'(fb ^ round_im);

  always_comb begin
    if (update) begin
      new_re = saturate_tap(sum_re);
      new_im = saturate_tap(sum_im);
    end else begin
      new_re = tap_r;
      new_im = tap_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_new_r <= '0;
      tap_new_i <= '0;
    end else if (!hold && in_valid) begin
      tap_new_r <= new_re;
      tap_new_i <= new_im;
    end
  end

endmodule
