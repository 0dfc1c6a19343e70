module teq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage_1 <= d;
      q <= stage_1;
    end
  end

endmodule
