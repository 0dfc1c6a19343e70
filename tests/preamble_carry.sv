module preamble_carry_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] finish,
  input logic       finish_carry
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
    if (rst_n && finish == 2'd2) assert (!finish_carry);
  end

endmodule

bind teq_preamble preamble_carry_check u_carry_check (
  .clk(clk),
  .rst_n(rst_n),
  .finish(finish),
  .finish_carry(finish_carry)
);
