`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF = 20.0;
  localparam int FLUSH = 1024;
  localparam int PATTERN = 64;
  localparam int LONGEST = 1000;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [1:0]  smp_tag = '0;
  logic        bst_start = 1'b0;
  logic [1:0]  bst_slots = 2'd1;
  logic [1:0]  bst_tag = '0;
  logic        bst_busy;
  logic        bst_done;
  logic        bst_lost;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [23:0] llr_data;
  logic        llr_last;
  logic        ext_valid = 1'b0;
  logic        ext_ready;
  logic [4:0]  ext_llr = '0;
  logic        ext_last = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [15:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dabih_teq dut (.*);

  // shift mode runs both clocks at 25 MHz, in phase
  always #(HALF) clk = ~clk;
  always #(HALF) cfg_clk = ~cfg_clk;

  // every chain gets a run of zeros to clear it, a marker and a pattern of its own
  logic [PATTERN-1:0] pattern [CHAINS];
  int arrival [CHAINS];
  int expected [CHAINS];
  int matched [CHAINS];
  int failed = 0;
  int passed = 0;

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < FLUSH) begin
      return 1'b0;
    end else if (cycle == FLUSH) begin
      return 1'b1;
    end else if (cycle <= FLUSH + PATTERN) begin
      return pattern[chain][cycle - FLUSH - 1];
    end
    return 1'b0;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(chain + 1), $urandom(chain + 101)};
      arrival[chain] = -1;
      matched[chain] = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
    end

    // inputs change at the falling edge, outputs are read there too
    for (int cycle = 0; cycle < FLUSH + LONGEST + PATTERN + 2; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= FLUSH) begin
          if ($isunknown(scan_out[chain])) begin
            failed++;
            if (failed <= 20) begin
              $error("chain %0d: scan_out unknown in shift cycle %0d", chain, cycle);
            end
          end else if (arrival[chain] < 0 && scan_out[chain] === 1'b1) begin
            arrival[chain] = cycle;
          end else if (arrival[chain] >= 0 && cycle - arrival[chain] <= PATTERN) begin
            if (scan_out[chain] === pattern[chain][cycle - arrival[chain] - 1]) begin
              matched[chain]++;
            end
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = arrival[chain] < 0 ? -1 : arrival[chain] - FLUSH;
      if (length < 1) begin
        failed++;
        $error("chain %0d: the marker never came out", chain);
      end else if (matched[chain] != PATTERN) begin
        failed++;
        $error("chain %0d: %0d of %0d pattern bits came out right", chain, matched[chain], PATTERN);
      end else if (expected[chain] >= 0 && length != expected[chain]) begin
        failed++;
        $error("chain %0d: %0d flops, expected %0d", chain, length, expected[chain]);
      end else begin
        passed++;
        $display("chain %0d: %0d flops, pattern of %0d bits flushed", chain, length, PATTERN);
      end
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, CHAINS - passed);
    if (failed) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
