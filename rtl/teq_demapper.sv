module teq_demapper
  import teq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            llr_gain,
  input  logic                  in_valid,
  input  logic [Y_W-1:0]        in_y_r,
  input  logic [Y_W-1:0]        in_y_i,
  input  logic                  in_last,
  output logic                  stall,
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [4*LLR_W-1:0]    llr_data,
  output logic                  llr_last,
  output logic                  pass_done
);

  localparam int PRODUCT_W = Y_W + 8;
  localparam int SUM_W = PRODUCT_W + 1;

  // One part of y to its sign and magnitude LLRs. Both a * gain terms come from the one product z * gain,
  // as 2 z gain -/+ 512 gain outside the inner levels and 512 gain - |z gain|.
  function automatic logic [2*LLR_W-1:0] part_llrs(
    input logic signed [PRODUCT_W-1:0] product,
    input logic                        inner,
    input logic                        negative,
    input logic [7:0]                  gain
  );
    logic signed [SUM_W-1:0] edge_gain;
    logic signed [SUM_W-1:0] sign_sum;
    logic signed [SUM_W-1:0] magnitude_sum;
    edge_gain = SUM_W'({gain, 9'd0});
    if (inner) begin
      sign_sum = SUM_W'(product);
    end else if (negative) begin
      sign_sum = 2 * SUM_W'(product) + edge_gain;
    end else begin
      sign_sum = 2 * SUM_W'(product) - edge_gain;
    end
    if (negative) begin
      magnitude_sum = edge_gain + SUM_W'(product);
    end else begin
      magnitude_sum = edge_gain - SUM_W'(product);
    end
    return {saturate(magnitude_sum), saturate(sign_sum)};
  endfunction

  // sat6(asr(x, 10))
  function automatic logic [LLR_W-1:0] saturate(input logic signed [SUM_W-1:0] sum);
    logic [SUM_W-LLR_W-10:0] high;
    high = sum[SUM_W-1:LLR_W+9];
    if (high == '0 || high == '1) begin
      return sum[LLR_W+9:10];
    end else begin
      return {sum[SUM_W-1], {(LLR_W-1){!sum[SUM_W-1]}}};
    end
  endfunction

  // the pipeline moves as one with the equalizer: every stage holds while stall is high
  logic advance;

  assign advance = !stall;

  // input register, with a local copy of the gain, which is constant through a burst
  logic [7:0]            gain;
  logic                  y_valid;
  logic signed [Y_W-1:0] y_r;
  logic signed [Y_W-1:0] y_i;
  logic                  y_last;
  logic                  y_load;
  logic                  y_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      y_valid <= 1'b0;
    end else if (advance) begin
      gain <= llr_gain;
      y_valid <= in_valid;
    end
  end

  assign y_load = advance && in_valid;

  teq_clock_gate u_y_gate (
    .clk(clk),
    .enable(y_load),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_r <= '0;
      y_i <= '0;
      y_last <= 1'b0;
    end else begin
      y_r <= in_y_r;
      y_i <= in_y_i;
      y_last <= in_last;
    end
  end

  // products with the gain
  logic                        p_valid;
  logic signed [PRODUCT_W-1:0] p_r;
  logic signed [PRODUCT_W-1:0] p_i;
  logic                        p_inner_r;
  logic                        p_inner_i;
  logic                        p_negative_r;
  logic                        p_negative_i;
  logic                        p_last;
  logic                        p_load;
  logic                        p_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= y_valid;
    end
  end

  assign p_load = advance && y_valid;

  teq_clock_gate u_p_gate (
    .clk(clk),
    .enable(p_load),
    .test_enable(scan_en),
    .gated_clk(p_clk)
  );

  always_ff @(posedge p_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_r <= '0;
      p_i <= '0;
      p_inner_r <= 1'b0;
      p_inner_i <= 1'b0;
      p_negative_r <= 1'b0;
      p_negative_i <= 1'b0;
      p_last <= 1'b0;
    end else begin
      p_r <= y_r * $signed({1'b0, gain});
      p_i <= y_i * $signed({1'b0, gain});
      p_inner_r <= y_r >= -Y_W'(512) && y_r <= Y_W'(512);
      p_inner_i <= y_i >= -Y_W'(512) && y_i <= Y_W'(512);
      p_negative_r <= y_r < 0;
      p_negative_i <= y_i < 0;
      p_last <= y_last;
    end
  end

  // LLRs
  logic                 l_valid;
  logic [4*LLR_W-1:0]   l_data;
  logic                 l_last;
  logic                 l_load;
  logic                 l_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else if (advance) begin
      l_valid <= p_valid;
    end
  end

  assign l_load = advance && p_valid;

  teq_clock_gate u_l_gate (
    .clk(clk),
    .enable(l_load),
    .test_enable(scan_en),
    .gated_clk(l_clk)
  );

  always_ff @(posedge l_clk or negedge rst_n) begin
    if (!rst_n) begin
      l_data <= '0;
      l_last <= 1'b0;
    end else begin
      l_data <= {part_llrs(p_i, p_inner_i, p_negative_i, gain), part_llrs(p_r, p_inner_r, p_negative_r, gain)};
      l_last <= p_last;
    end
  end

  // output stage: port flops and one spare entry, whose flag is the stall
  logic                 arrive;
  logic                 port_free;
  logic [4*LLR_W-1:0]   spare_data;
  logic                 spare_last;
  logic                 spare_clk;

  assign arrive = l_valid && advance;
  assign port_free = !llr_valid || llr_ready;

  teq_clock_gate u_spare_gate (
    .clk(clk),
    .enable(arrive),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
      spare_last <= 1'b0;
    end else begin
      spare_data <= l_data;
      spare_last <= l_last;
    end
  end

  // llr_ready reaches only these flops, as the select of a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_last <= 1'b0;
      stall <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (port_free) begin
        llr_valid <= stall || arrive;
      end
      if (port_free && (stall || arrive)) begin
        llr_data <= stall ? spare_data : l_data;
        llr_last <= stall ? spare_last : l_last;
      end
      stall <= !port_free && (stall || arrive);
      pass_done <= llr_valid && llr_ready && llr_last;
    end
  end

endmodule
