// the gate cell has no formal model, so every gated clock runs freely in the proof;
// the registers under proof are clocked by clk itself
module teq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
