module teq_interp
  import teq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       mu,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [ROT_W-1:0] in_i,
  input  logic [ROT_W-1:0] in_q,

  output logic             out_valid,
  output logic             out_first,
  output logic [SMP_W-1:0] out_i,
  output logic [SMP_W-1:0] out_q
);

  localparam int SUM_W = ROT_W + 6;

  logic                    late;
  logic                    pair_first;
  logic signed [ROT_W-1:0] early_i;
  logic signed [ROT_W-1:0] early_q;

  logic                    valid_1;
  logic                    first_1;
  logic signed [ROT_W-1:0] base_i_1;
  logic signed [ROT_W-1:0] base_q_1;
  logic signed [ROT_W:0]   diff_i_1;
  logic signed [ROT_W:0]   diff_q_1;

  logic                    valid_2;
  logic                    first_2;
  logic signed [ROT_W-1:0] base_i_2;
  logic signed [ROT_W-1:0] base_q_2;
  logic signed [SUM_W-1:0] step_i_2;
  logic signed [SUM_W-1:0] step_q_2;
  logic signed [4:0]       weight;

  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  localparam logic signed [SUM_W-5:0] TOP = (SUM_W-4)'(2 ** (SMP_W - 1) - 1);
  localparam logic signed [SUM_W-5:0] BOTTOM = -(SUM_W-4)'(2 ** (SMP_W - 1));

  function automatic logic [SMP_W-1:0] saturate(input logic signed [SUM_W-5:0] value);
    if (value > TOP) begin
      saturate = TOP[SMP_W-1:0];
    end else if (value < BOTTOM) begin
      saturate = BOTTOM[SMP_W-1:0];
    end else begin
      saturate = value[SMP_W-1:0];
    end
  endfunction

  // pairs (x[b0 + 2k], x[b0 + 2k + 1]), with (16 - mu) u + mu v computed as 16 u + mu (v - u)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
      pair_first <= 1'b0;
      early_i <= '0;
      early_q <= '0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      base_i_1 <= '0;
      base_q_1 <= '0;
      diff_i_1 <= '0;
      diff_q_1 <= '0;
    end else begin
      valid_1 <= in_valid && late && !in_first;
      first_1 <= pair_first;
      if (in_valid) begin
        if (late && !in_first) begin
          late <= 1'b0;
          base_i_1 <= early_i;
          base_q_1 <= early_q;
          diff_i_1 <= $signed(in_i) - early_i;
          diff_q_1 <= $signed(in_q) - early_q;
        end else begin
          late <= 1'b1;
          pair_first <= in_first;
          early_i <= in_i;
          early_q <= in_q;
        end
      end
    end
  end

  assign weight = {1'b0, mu};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      base_i_2 <= '0;
      base_q_2 <= '0;
      step_i_2 <= '0;
      step_q_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= valid_1 && first_1;
      base_i_2 <= base_i_1;
      base_q_2 <= base_q_1;
      step_i_2 <= diff_i_1 * weight;
      step_q_2 <= diff_q_1 * weight;
    end
  end

  // rounding and sat10
  assign sum_i = SUM_W'(base_i_2) * SUM_W'(16) + step_i_2 + SUM_W'(8);
  assign sum_q = SUM_W'(base_q_2) * SUM_W'(16) + step_q_2 + SUM_W'(8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_2;
      out_first <= first_2;
      out_i <= saturate(sum_i[SUM_W-1:4]);
      out_q <= saturate(sum_q[SUM_W-1:4]);
    end
  end

endmodule
