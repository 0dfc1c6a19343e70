module teq_ext_in
  import teq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ext_valid,
  output logic             ext_ready,
  input  logic [EXT_W-1:0] ext_llr,
  input  logic             ext_last,

  input  logic             open,
  output logic             out_valid,
  output logic [EXT_W-1:0] out_llr,
  output logic             out_last
);

  logic take;
  logic ready_next;

  assign take = ext_valid && ext_ready;

  // ready stays up while the last beat of a phase is awaited, which the
  // deinterleaver shows by lowering open one beat early
  always_comb begin
    if (ext_ready) begin
      ready_next = !(ext_valid && (ext_last || !open));
    end else begin
      ready_next = open;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_ready <= 1'b0;
    end else begin
      ext_ready <= ready_next;
    end
  end

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_llr <= '0;
      out_last <= 1'b0;
    end else begin
      out_valid <= take;
      out_llr <= ext_llr;
      out_last <= ext_last;
    end
  end

endmodule
