// Every SRAM is enabled exactly in the cycles in which it is read or written,
// never read and written in one cycle, and never read in two consecutive
// cycles. The pins are sampled at the falling edge, half a cycle before the
// macro takes them. Each rule prints its first fault at each SRAM, whatever
// the bench has printed before, and every fault counts as an error.
module sram_pin_check (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  bit read_before = 1'b0;
  int enable_faults = 0;
  int overlap_faults = 0;
  int repeat_faults = 0;

  initial dabih_teq_tb.u_sram_pin_count.watched++;

  function automatic void fault(input int count, input string message);
    dabih_teq_tb.errors++;
    if (count == 1) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(negedge clk) begin
    if (dabih_teq_tb.checks_on) begin
      if ($isunknown({enable, read, write}) || enable !== (read | write)) begin
        enable_faults++;
        fault(enable_faults, $sformatf("%m: A_MEN %b with A_REN %b and A_WEN %b", enable, read, write));
      end
      if (read === 1'b1 && write === 1'b1) begin
        overlap_faults++;
        fault(overlap_faults, $sformatf("%m: read and written in one cycle"));
      end
      if (read === 1'b1 && read_before) begin
        repeat_faults++;
        fault(repeat_faults, $sformatf("%m: read in two consecutive cycles"));
      end
    end
    read_before = read === 1'b1;
  end

endmodule

// a run in which the check is bound into fewer SRAMs than the design holds fails
module sram_pin_count;

  localparam int SRAMS = 8;
  int watched = 0;

  initial begin
    #1;
    dabih_teq_tb.check(watched == SRAMS, $sformatf("pin checks bound into %0d of %0d SRAMs", watched, SRAMS));
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_check u_pin_check (
  .clk(A_CLK),
  .enable(A_MEN),
  .write(A_WEN),
  .read(A_REN)
);

bind dabih_teq_tb sram_pin_count u_sram_pin_count ();
