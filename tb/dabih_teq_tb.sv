`timescale 1ns/1ps

module dabih_teq_tb;

  localparam int SAMPLE_DEPTH = 32768;
  localparam int LLR_DEPTH = 32768;
  localparam int EXT_DEPTH = 131072;
  localparam int PHASE_DEPTH = 3;
  localparam int PARAM_LINES = 22;
  localparam real CFG_HALF_NS = 20.0;
  localparam real CFG_PHASE_NS = 13.7;
  localparam real RESET_NS = 160.0;
  localparam int TURNAROUND_LIMIT = 32;
  localparam int QUEUE_STALL_LIMIT = 128;
  localparam int DONE_LATENCY_LIMIT = 64;
  localparam int PROGRESS_LIMIT = 40000;
  localparam int PRINT_LIMIT = 20;
  localparam real WATCHDOG_NS = 8.0e6;

  // register map
  localparam int REGISTERS = 18;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h02;
  localparam logic [7:0] ADDR_LOST_COUNT = 8'h03;
  localparam logic [7:0] ADDR_MU_FF = 8'h06;
  localparam logic [7:0] ADDR_SEARCH_LEN = 8'h09;
  localparam logic [7:0] ADDR_VAR_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDR_LLR_GAIN = 8'h0B;
  localparam logic [7:0] ADDR_FREQ = 8'h10;
  localparam logic [7:0] ADDR_ACQ_STEP = 8'h11;
  localparam logic [7:0] ADDR_TAP = 8'h20;
  localparam int FIRST_SETTING = 4;
  localparam int FIRST_LOOP_SETTING = 13;
  localparam int UNMAPPED_RUN = 14;
  localparam int ACQUIRE_POKE = 2000;
  localparam logic [15:0] RESET_VALUE [REGISTERS] = '{
    16'h7E01, 16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0003, 16'h0007,
    16'h0007, 16'h0030, 16'h1000, 16'h0040, 16'h0030, 16'h0280, 16'h0002,
    16'h0008, 16'h0009, 16'h0000, 16'h0032
  };
  // FREQ at 0x10 lies among the settings, with no writable bit
  localparam logic [15:0] SETTING_MASK [REGISTERS] = '{
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0003, 16'h000F,
    16'h000F, 16'h00FF, 16'hFFFF, 16'h0FFF, 16'h00FF, 16'h0FFF, 16'h000F,
    16'h000F, 16'h000F, 16'h0000, 16'h007F
  };
  localparam logic [15:0] STRAY_DATA = 16'h0ABC;

  // case parameter lines
  localparam int PARAM_SLOTS = 0;
  localparam int PARAM_TAG = 1;
  localparam int PARAM_SETTINGS = 2;
  localparam int PARAM_SAMPLES = 11;
  localparam int PARAM_OUTCOME = 12;
  localparam int PARAM_DATA = 13;
  localparam int PARAM_EXT = 14;
  localparam int PARAM_LLR = 15;
  localparam int PARAM_PHASES = 16;
  localparam int PARAM_LOOP = 17;
  localparam int PARAM_FREQ = 20;
  localparam int PARAM_ACQ = 21;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [1:0]  smp_tag = '0;
  logic        bst_start = 1'b0;
  logic [1:0]  bst_slots = '0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dabih_teq dut (.*);

  // run control
  real period_ns = 8.138;
  int seed = 1;
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void pass_note(input string message);
    $display("ok    %s", message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      pass_note(message);
    end else begin
      fail(message);
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // case as loaded
  string case_name = "";
  logic [31:0] case_params [PARAM_LINES];
  logic [21:0] case_samples [SAMPLE_DEPTH];
  logic [24:0] case_llr [LLR_DEPTH];
  logic [7:0]  case_ext [EXT_DEPTH];
  logic [15:0] case_taps [32];
  bit          case_bare = 1'b1;
  bit          case_settings_ok = 1'b0;

  // case of the open burst, copied at its bst_start
  string burst_name = "";
  logic [21:0] burst_samples [SAMPLE_DEPTH];
  logic [24:0] burst_llr [LLR_DEPTH];
  logic [7:0]  burst_ext [EXT_DEPTH];
  logic [15:0] burst_taps [32];
  logic [15:0] burst_freq = '0;
  int          burst_phase_end [PHASE_DEPTH];
  bit          burst_checked = 1'b0;
  int          burst_slots = 1;
  int          burst_tag = 0;
  int          burst_outcome = 0;
  int          burst_data = 0;
  int          burst_sample_total = 0;
  int          burst_llr_total = 0;
  int          burst_ext_total = 0;
  int          burst_phases = 0;

  // register contents as written
  logic [15:0] shadow [REGISTERS];

  // options, changed only after a rising clk edge
  bit opt_ready_random = 1'b0;
  int opt_sample_gap = 0;
  int opt_ext_gap = 0;
  int opt_foreign = 0;
  bit opt_trailing = 1'b0;
  bit opt_idle_samples = 1'b0;
  bit opt_ext_early = 1'b0;
  bit opt_double_start = 1'b0;
  bit opt_busy_starts = 1'b0;
  bit opt_zero_start = 1'b0;
  bit start_pending = 1'b0;

  // clk-side agent state
  typedef enum int {BURST_IDLE, BURST_STARTED, BURST_OPEN} burst_state_t;
  burst_state_t burst = BURST_IDLE;
  bit          engine_seeded = 1'b0;
  int unsigned cycle = 0;
  int unsigned since_release = 0;
  int unsigned start_cycle = 0;
  int unsigned open_cycle = 0;
  int unsigned last_move_cycle = 0;
  int unsigned last_llr_cycle = 0;
  int unsigned pulse_cycle = 0;
  bit          busy_before = 1'b1;
  bit          start_after_busy = 1'b0;
  int          bursts_opened = 0;
  int          bursts_closed = 0;
  int          bursts_abandoned = 0;
  int          results_done = 0;
  int          results_lost = 0;
  bit          done_late_reported = 1'b0;
  bit          capture_poked = 1'b0;
  int          ignored_starts = 0;
  bit          pass_poked = 1'b0;
  bit          phase_poked = 1'b0;
  bit          acquire_poked = 1'b0;
  int unsigned sample_end_cycle = 0;

  bit          sample_holding = 1'b0;
  bit          sample_foreign = 1'b0;
  int          sample_next = 0;
  int          samples_taken = 0;
  int          foreign_taken = 0;
  int          queue_stall = 0;

  bit          llr_prev_valid = 1'b0;
  bit          llr_prev_ready = 1'b0;
  logic [23:0] llr_prev_data = '0;
  logic        llr_prev_last = 1'b0;
  int          llr_next = 0;
  int          llr_mismatches = 0;
  int          passes_done = 0;
  int          ready_kind = 0;
  int          ready_left = 0;
  int          ready_step = 0;
  int unsigned pass_first_cycle = 0;
  longint      interval_cycles = 0;
  longint      interval_beats = 0;

  bit          ext_holding = 1'b0;
  int          ext_next = 0;
  int          ext_moved = 0;
  int          deliveries = 0;
  int          phases_closed = 0;
  bit          turn_pending = 1'b0;
  int unsigned turn_cycle = 0;
  int          turn_max = 0;
  int          turn_count = 0;

  // snapshot of the last closed burst
  string       closed_name = "";
  int          closed_beats = 0;
  int          closed_mismatches = 0;
  int          closed_passes = 0;
  int          closed_ext = 0;
  int          closed_stall = 0;
  bit          closed_lost = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 0;
    end else if (since_release < 1000) begin
      since_release <= since_release + 1;
    end
  end

  function automatic int phases_open();
    return (passes_done < burst_phases) ? passes_done : burst_phases;
  endfunction

  function automatic void copy_case();
    int position;
    burst_name = case_name;
    burst_checked = !case_bare && case_settings_ok;
    burst_slots = case_params[PARAM_SLOTS];
    burst_tag = case_params[PARAM_TAG];
    burst_outcome = case_bare ? 0 : case_params[PARAM_OUTCOME];
    burst_data = case_bare ? 0 : case_params[PARAM_DATA];
    burst_sample_total = case_bare ? 0 : case_params[PARAM_SAMPLES];
    burst_ext_total = case_bare ? 0 : case_params[PARAM_EXT];
    burst_llr_total = case_bare ? 0 : case_params[PARAM_LLR];
    burst_phases = case_bare ? 0 : case_params[PARAM_PHASES];
    for (int n = 0; n < burst_sample_total; n++) burst_samples[n] = case_samples[n];
    for (int n = 0; n < burst_llr_total; n++) burst_llr[n] = case_llr[n];
    for (int n = 0; n < burst_ext_total; n++) burst_ext[n] = case_ext[n];
    for (int n = 0; n < 32; n++) burst_taps[n] = case_taps[n];
    burst_freq = case_params[PARAM_FREQ][15:0];

    // phase ends, from ext_last or the full length of 4 D beats
    position = 0;
    for (int p = 0; p < PHASE_DEPTH; p++) begin
      int count = 0;
      if (p < burst_phases) begin
        while (position < burst_ext_total) begin
          bit last = burst_ext[position][5];
          count++;
          position++;
          if (last || count == 4 * burst_data) break;
        end
      end
      burst_phase_end[p] = position;
    end

    sample_holding = 1'b0;
    sample_next = 0;
    samples_taken = 0;
    foreign_taken = 0;
    queue_stall = 0;
    llr_next = 0;
    llr_mismatches = 0;
    passes_done = 0;
    ext_holding = 1'b0;
    ext_next = 0;
    ext_moved = 0;
    deliveries = 0;
    phases_closed = 0;
    turn_pending = 1'b0;
    done_late_reported = 1'b0;
    capture_poked = 1'b0;
    pass_poked = 1'b0;
    phase_poked = 1'b0;
    acquire_poked = 1'b0;
  endfunction

  function automatic void abandon();
    if (burst != BURST_IDLE) begin
      bursts_abandoned++;
    end
    burst = BURST_IDLE;
    sample_holding = 1'b0;
    ext_holding = 1'b0;
    turn_pending = 1'b0;
    llr_prev_valid = 1'b0;
    smp_valid = 1'b0;
    ext_valid = 1'b0;
    bst_start = 1'b0;
  endfunction

  function automatic void reset_state_check(input string when);
    if (smp_ready !== 1'b0) fail($sformatf("smp_ready is %b %s", smp_ready, when));
    if (ext_ready !== 1'b0) fail($sformatf("ext_ready is %b %s", ext_ready, when));
    if (llr_valid !== 1'b0) fail($sformatf("llr_valid is %b %s", llr_valid, when));
    if (bst_done !== 1'b0) fail($sformatf("bst_done is %b %s", bst_done, when));
    if (bst_lost !== 1'b0) fail($sformatf("bst_lost is %b %s", bst_lost, when));
    if (bst_busy !== 1'b1) fail($sformatf("bst_busy is %b %s", bst_busy, when));
  endfunction

  // closing pulses
  function automatic void watch_pulses();
    bit pulse;
    pulse = (bst_done === 1'b1) || (bst_lost === 1'b1);
    if (bst_done === 1'b1 && bst_lost === 1'b1) begin
      fail("bst_done and bst_lost in one cycle");
    end
    if (pulse) begin
      if (bst_busy !== 1'b0) begin
        fail("bst_busy high in the cycle of a closing pulse");
      end
      if (burst != BURST_OPEN) begin
        fail($sformatf("%s with no burst open", bst_done ? "bst_done" : "bst_lost"));
      end else begin
        if (bst_done === 1'b1) begin
          results_done++;
          if (burst_checked && burst_outcome != 0) fail($sformatf("%s: bst_done, expected bst_lost", burst_name));
          if (burst_checked && llr_next != burst_llr_total) begin
            fail($sformatf("%s: bst_done after %0d of %0d LLR beats", burst_name, llr_next, burst_llr_total));
          end
        end else begin
          results_lost++;
          if (burst_checked && burst_outcome != 1) fail($sformatf("%s: bst_lost, expected bst_done", burst_name));
          if (llr_next != 0) fail($sformatf("%s: bst_lost after %0d LLR beats", burst_name, llr_next));
        end
        if (burst_checked && queue_stall > QUEUE_STALL_LIMIT) begin
          fail($sformatf("%s: smp_ready low for %0d cycles", burst_name, queue_stall));
        end
        closed_name = burst_name;
        closed_beats = llr_next;
        closed_mismatches = llr_mismatches;
        closed_passes = passes_done;
        closed_ext = ext_moved;
        closed_stall = queue_stall;
        closed_lost = (bst_lost === 1'b1);
        bursts_closed++;
        burst = BURST_IDLE;
        pulse_cycle = cycle;
        last_move_cycle = cycle;
      end
    end else begin
      if (burst == BURST_OPEN && bst_busy !== 1'b1) begin
        fail($sformatf("%s: bst_busy fell with no closing pulse", burst_name));
      end
      if (burst == BURST_OPEN && burst_checked && burst_outcome == 0 && llr_next == burst_llr_total
          && !done_late_reported && cycle - last_llr_cycle > DONE_LATENCY_LIMIT) begin
        fail($sformatf("%s: no bst_done within %0d cycles of the last LLR beat", burst_name, DONE_LATENCY_LIMIT));
        done_late_reported = 1'b1;
      end
    end
  endfunction

  // burst starts, the accepted one and those that must be ignored
  function automatic void drive_start();
    bst_start = 1'b0;
    bst_slots = 2'($urandom);
    bst_tag = 2'($urandom);
    case (burst)
      BURST_IDLE: begin
        if (start_pending && bst_busy === 1'b0) begin
          copy_case();
          bst_start = 1'b1;
          bst_slots = 2'(burst_slots);
          bst_tag = 2'(burst_tag);
          start_pending = 1'b0;
          start_cycle = cycle;
          start_after_busy = busy_before;
          burst = BURST_STARTED;
        end else if (opt_zero_start && since_release >= 3) begin
          bst_start = 1'b1;
          bst_slots = 2'd0;
        end
      end
      BURST_STARTED: begin
        if (cycle == start_cycle + 1) begin
          if (bst_busy !== 1'b0) fail("bst_busy high one cycle after bst_start");
          if (opt_double_start) begin
            ignored_starts++;
            bst_start = 1'b1;
            bst_slots = 2'(burst_slots % 3 + 1);
            bst_tag = 2'(burst_tag + 1);
          end
        end else begin
          if (bst_busy !== 1'b1) begin
            fail("bst_busy not high two cycles after bst_start");
            burst = BURST_IDLE;
          end else begin
            burst = BURST_OPEN;
            open_cycle = cycle;
            last_move_cycle = cycle;
            bursts_opened++;
          end
        end
      end
      default: begin
        if (opt_busy_starts && !capture_poked && cycle == open_cycle + 200) begin
          bst_start = 1'b1;
          bst_slots = 2'(burst_slots % 3 + 1);
          capture_poked = 1'b1;
          ignored_starts++;
        end
        // in the acquisition, after the last sample and long before the first LLR beat
        if (opt_busy_starts && !acquire_poked && burst_sample_total > 0 && sample_next == burst_sample_total
            && llr_next == 0 && cycle == sample_end_cycle + ACQUIRE_POKE) begin
          bst_start = 1'b1;
          bst_slots = 2'(burst_slots % 3 + 1);
          acquire_poked = 1'b1;
          ignored_starts++;
        end
        if (opt_busy_starts && !pass_poked && llr_next == burst_data / 2 && llr_next > 0) begin
          bst_start = 1'b1;
          bst_slots = 2'(burst_slots % 3 + 1);
          pass_poked = 1'b1;
          ignored_starts++;
        end
        // in the training of the decoder phase
        if (opt_busy_starts && !phase_poked && passes_done == 1 && ext_moved == 64) begin
          bst_start = 1'b1;
          bst_slots = 2'(burst_slots % 3 + 1);
          phase_poked = 1'b1;
          ignored_starts++;
        end
      end
    endcase
  endfunction

  // decoder stand-in
  function automatic void ext_step();
    bit open;
    if (ext_holding && burst != BURST_OPEN) begin
      ext_holding = 1'b0;
    end
    if (!ext_holding) begin
      ext_valid = 1'b0;
      ext_llr = 5'($urandom);
      ext_last = 1'($urandom);
      if (burst == BURST_OPEN && burst_checked && ext_next < burst_ext_total
          && (opt_ext_gap == 0 || $urandom_range(99) >= opt_ext_gap)) begin
        logic [7:0] line;
        line = burst_ext[ext_next];
        if (!line[7] || opt_ext_early || deliveries < passes_done) begin
          if (line[7]) deliveries++;
          ext_valid = 1'b1;
          ext_llr = line[4:0];
          ext_last = line[5];
          ext_holding = 1'b1;
        end
      end
    end

    open = burst == BURST_OPEN && phases_closed < phases_open();
    if (ext_ready !== 1'b0 && !open && (burst != BURST_OPEN || burst_checked)) begin
      fail($sformatf("ext_ready is %b with no decoder phase open (%0d beats taken)", ext_ready, ext_moved));
    end
    if (ext_valid && ext_ready === 1'b1) begin
      if (!open) begin
        fail($sformatf("%s: extrinsic beat %0d taken outside a decoder phase", burst_name, ext_moved));
      end
      ext_moved++;
      ext_next++;
      ext_holding = 1'b0;
      last_move_cycle = cycle;
      if (phases_closed < burst_phases && ext_moved >= burst_phase_end[phases_closed]) begin
        phases_closed++;
        turn_pending = 1'b1;
        turn_cycle = cycle;
      end
    end
  endfunction

  function automatic bit ready_pattern();
    if (ready_left == 0) begin
      ready_kind = $urandom_range(4);
      ready_left = 8 + $urandom_range(40);
    end
    ready_left--;
    ready_step++;
    case (ready_kind)
      0: return 1'($urandom);
      1: return ready_step[0];
      2: return (ready_step % 3) != 1;
      3: return ready_left < 3;
      default: return 1'b1;
    endcase
  endfunction

  // decoder side of the LLR port
  function automatic void llr_step();
    bit ready;
    bit first;
    int pass;
    ready = opt_ready_random ? ready_pattern() : 1'b1;
    llr_ready = ready;

    if (llr_prev_valid && !llr_prev_ready) begin
      if (llr_valid !== 1'b1 || llr_data !== llr_prev_data || llr_last !== llr_prev_last) begin
        fail($sformatf("LLR beat %0d changed before it moved", llr_next));
      end
    end
    if ($isunknown(llr_valid) || (llr_valid === 1'b1 && $isunknown({llr_last, llr_data}))) begin
      fail("unknown value on the LLR port");
    end

    first = llr_next == 0 || burst_llr[llr_next - 1][24];
    pass = passes_done;
    if (llr_valid === 1'b1) begin
      if (burst != BURST_OPEN || (burst_checked && llr_next >= burst_llr_total)) begin
        fail("llr_valid high with no LLR beat expected");
      end else if (burst_checked) begin
        if (turn_pending) begin
          int turn = int'(cycle - turn_cycle);
          if (turn < 1) fail($sformatf("%s: pass %0d started before its decoder phase ended", burst_name, pass));
          if (turn > turn_max) turn_max = turn;
          if (!opt_ready_random && turn > TURNAROUND_LIMIT) begin
            fail($sformatf("%s: pass %0d first LLR %0d cycles after the last extrinsic", burst_name, pass, turn));
          end
          turn_count++;
          turn_pending = 1'b0;
        end
        if (first && pass > 0 && phases_closed < pass) begin
          fail($sformatf("%s: pass %0d started before its decoder phase ended", burst_name, pass));
        end
      end
    end

    if (llr_valid === 1'b1 && ready && burst == BURST_OPEN) begin
      bit last;
      if (burst_checked && llr_next < burst_llr_total) begin
        if ({llr_last, llr_data} !== burst_llr[llr_next]) begin
          llr_mismatches++;
          if (llr_mismatches <= 3) begin
            fail($sformatf("%s: LLR beat %0d (pass %0d, data symbol %0d) expected last %b data %06h, got last %b data %06h",
                           burst_name, llr_next, pass, llr_next - pass * burst_data,
                           burst_llr[llr_next][24], burst_llr[llr_next][23:0], llr_last, llr_data));
          end
        end
        last = burst_llr[llr_next][24];
      end else begin
        last = llr_last;
        first = llr_next == 0 || llr_prev_last;
      end
      if (first) pass_first_cycle = cycle;
      if (last) begin
        passes_done++;
        if (!opt_ready_random && burst_checked) begin
          interval_cycles += cycle - pass_first_cycle;
          interval_beats += burst_data - 1;
        end
      end
      llr_next++;
      last_llr_cycle = cycle;
      last_move_cycle = cycle;
    end

    llr_prev_valid = llr_valid === 1'b1;
    llr_prev_ready = ready;
    llr_prev_data = llr_data;
    llr_prev_last = llr_last;
  endfunction

  // channelizer stand-in
  function automatic void sample_step();
    if (sample_holding && burst != BURST_OPEN) begin
      sample_holding = 1'b0;
    end
    if (!sample_holding) begin
      smp_valid = 1'b0;
      {smp_tag, smp_q, smp_i} = 22'($urandom);
      if (burst == BURST_OPEN && (opt_sample_gap == 0 || $urandom_range(99) >= opt_sample_gap)) begin
        if (opt_foreign > 0 && $urandom_range(99) < opt_foreign) begin
          smp_tag = 2'(burst_tag + 1 + $urandom_range(2));
          sample_foreign = 1'b1;
          smp_valid = 1'b1;
        end else if (sample_next < burst_sample_total) begin
          {smp_tag, smp_q, smp_i} = burst_samples[sample_next];
          sample_foreign = 1'b0;
          smp_valid = 1'b1;
        end else if (opt_trailing) begin
          smp_tag = 2'(burst_tag);
          sample_foreign = 1'b1;
          smp_valid = 1'b1;
        end
      end else if (burst == BURST_IDLE && !start_pending && opt_idle_samples) begin
        smp_tag = case_params[PARAM_TAG][1:0];
        sample_foreign = 1'b1;
        smp_valid = 1'b1;
      end
      sample_holding = smp_valid;
    end

    if (smp_valid && smp_ready === 1'b1) begin
      if (sample_foreign) begin
        foreign_taken++;
      end else begin
        sample_next++;
        samples_taken++;
        last_move_cycle = cycle;
        if (sample_next == burst_sample_total) sample_end_cycle = cycle;
      end
      sample_holding = 1'b0;
    end
    if (burst == BURST_OPEN && smp_ready !== 1'b1) begin
      queue_stall++;
    end
  endfunction

  function automatic void idle_checks();
    if ($isunknown({smp_ready, bst_busy, bst_done, bst_lost, llr_valid, ext_ready})) begin
      fail("unknown value on a clk-domain control output");
    end
    if (burst == BURST_IDLE && since_release >= 3) begin
      if (bst_busy !== 1'b0) fail("bst_busy high with no burst open");
      if (smp_ready !== 1'b1) fail("smp_ready low with no burst open");
    end
    if (burst == BURST_OPEN && burst_checked && cycle - last_move_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("%s: no progress for %0d cycles (%0d samples, %0d LLR beats, %0d extrinsics taken)",
                     burst_name, PROGRESS_LIMIT, samples_taken, llr_next, ext_moved));
      finish_run();
    end
  endfunction

  // clk-side agent, acting in the middle of each cycle
  always @(negedge clk) begin
    if (!engine_seeded) begin
      void'($urandom(seed + 1));
      engine_seeded = 1'b1;
    end
    cycle++;
    if (!rst_n) begin
      if (checks_on) reset_state_check("during rst_n");
      abandon();
    end else if (checks_on) begin
      watch_pulses();
      drive_start();
      ext_step();
      llr_step();
      sample_step();
      idle_checks();
    end
    busy_before = !rst_n || bst_busy !== 1'b0;
  end

  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.05;
      if (!rst_n) reset_state_check("just after rst_n fell");
    end
  end

  // register port requester in the cfg_clk domain
  typedef enum int {REQUEST_IDLE, REQUEST_WAIT_ACK, REQUEST_WAIT_DROP} request_state_t;
  request_state_t request_state = REQUEST_IDLE;
  bit          requester_seeded = 1'b0;
  int unsigned posted = 0;
  int unsigned completed = 0;
  bit          post_write = 1'b0;
  logic [7:0]  post_addr = '0;
  logic [15:0] post_data = '0;
  logic [15:0] reply_data = '0;
  bit          reply_aborted = 1'b0;
  bit          reply_acked = 1'b0;
  realtime     request_time = 0.0;
  realtime     reply_time = 0.0;
  int          request_wait = 0;
  bit          manual_port = 1'b0;
  bit          cfg_checks_on = 1'b0;
  bit          ack_prev = 1'b0;
  bit          req_prev = 1'b0;
  bit          we_at_edge = 1'b0;
  logic [15:0] rdata_prev = '0;
  bit          cfg_reset_seen = 1'b1;
  int          clk_reset_edges = 0;

  always @(negedge cfg_clk or negedge cfg_rst_n) begin
    if (!requester_seeded) begin
      void'($urandom(seed + 2));
      requester_seeded = 1'b1;
    end
    if (!cfg_rst_n) begin
      // the held address and data have no reset, so a stray write would show here
      if (request_state != REQUEST_IDLE) begin
        reply_aborted = request_state == REQUEST_WAIT_ACK;
        completed++;
      end
      request_state = REQUEST_IDLE;
      cfg_req = 1'b0;
      cfg_we = 1'b1;
      cfg_addr = ADDR_VAR_THRESHOLD;
      cfg_wdata = STRAY_DATA;
    end else if (!manual_port) begin
      case (request_state)
        REQUEST_IDLE: begin
          if (posted != completed && cfg_ack === 1'b0) begin
            cfg_we = post_write;
            cfg_addr = post_addr;
            cfg_wdata = post_write ? post_data : 16'($urandom);
            cfg_req = 1'b1;
            request_time = $realtime;
            request_wait = 0;
            reply_aborted = 1'b0;
            reply_acked = 1'b0;
            request_state = REQUEST_WAIT_ACK;
          end else begin
            cfg_we = 1'($urandom);
            cfg_addr = 8'($urandom);
            cfg_wdata = 16'($urandom);
          end
        end
        REQUEST_WAIT_ACK: begin
          if (cfg_ack === 1'b1) begin
            if (!post_write && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata unknown in a read of 0x%02h", post_addr));
            reply_data = cfg_rdata;
            reply_time = $realtime;
            reply_acked = 1'b1;
            cfg_req = 1'b0;
            cfg_we = 1'($urandom);
            cfg_addr = 8'($urandom);
            cfg_wdata = 16'($urandom);
            request_wait = 0;
            request_state = REQUEST_WAIT_DROP;
          end else if (++request_wait > 400) begin
            fail($sformatf("no cfg_ack for the access to 0x%02h", post_addr));
            cfg_req = 1'b0;
            reply_aborted = 1'b1;
            completed++;
            request_state = REQUEST_IDLE;
          end
        end
        default: begin
          if (cfg_ack === 1'b1 && !post_write && cfg_rdata !== reply_data) begin
            fail($sformatf("cfg_rdata of 0x%02h changed from %04h to %04h while cfg_ack is high", post_addr, reply_data, cfg_rdata));
          end
          if (cfg_ack === 1'b0) begin
            completed++;
            request_state = REQUEST_IDLE;
          end else if (++request_wait > 400) begin
            fail("cfg_ack stays high after cfg_req fell");
            completed++;
            request_state = REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  always @(negedge rst_n) clk_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!rst_n) clk_reset_edges++;
    we_at_edge = cfg_we;
  end

  // acknowledge and read data rules
  always @(negedge cfg_clk) begin
    if (cfg_checks_on) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
      if (!cfg_rst_n && cfg_ack !== 1'b0) fail("cfg_ack high during cfg_rst_n");
      // an access done before rst_n fell may still be acknowledged within two cfg_clk edges
      if (!rst_n && cfg_ack === 1'b1 && clk_reset_edges >= 3) fail("cfg_ack high while the clk domain is in reset");
      if (cfg_ack === 1'b1 && !ack_prev && !req_prev) fail("cfg_ack rose with no request");

      // cfg_rst_n may clear the read data, which the documents leave open
      if (cfg_rst_n && !cfg_reset_seen && cfg_rdata !== rdata_prev
          && !(cfg_ack === 1'b1 && !ack_prev && !we_at_edge)) begin
        fail($sformatf("cfg_rdata changed from %04h to %04h with no read acknowledged", rdata_prev, cfg_rdata));
      end
    end
    ack_prev = cfg_ack === 1'b1;
    req_prev = cfg_req;
    rdata_prev = cfg_rdata;
    cfg_reset_seen = 1'b0;
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1'b1;
    if (cfg_checks_on) begin
      #0.05;
      if (!cfg_rst_n && cfg_ack !== 1'b0) fail("cfg_ack not low just after cfg_rst_n fell");
    end
  end

  // sequence tasks
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic post_access(input bit write, input logic [7:0] addr, input logic [15:0] data);
    @(posedge cfg_clk);
    post_write = write;
    post_addr = addr;
    post_data = data;
    posted++;
  endtask

  task automatic wait_access();
    while (completed != posted) @(posedge cfg_clk);
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [15:0] data);
    post_access(1'b1, addr, data);
    wait_access();
    if (addr >= FIRST_SETTING && addr < REGISTERS && !reply_aborted) begin
      shadow[addr] = data & SETTING_MASK[addr];
    end
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [15:0] data);
    post_access(1'b0, addr, 16'h0);
    wait_access();
    data = reply_data;
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [15:0] want, input string what);
    logic [15:0] value;
    cfg_read(addr, value);
    if (value !== want) fail($sformatf("%s: register 0x%02h reads %04h, expected %04h", what, addr, value, want));
  endtask

  task automatic check_settings(input string what);
    int errors_at_start = errors;
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (!writable(addr)) continue;
      check_register(8'(addr), shadow[addr], what);
    end
    check(errors == errors_at_start, $sformatf("%s: settings read back as expected", what));
  endtask

  function automatic bit writable(input int addr);
    return SETTING_MASK[addr] != 16'h0;
  endfunction

  function automatic void shadow_reset();
    for (int addr = 0; addr < REGISTERS; addr++) shadow[addr] = RESET_VALUE[addr];
  endfunction

  function automatic logic [15:0] case_setting(input int addr);
    int line;
    line = addr < FIRST_LOOP_SETTING ? PARAM_SETTINGS + addr - FIRST_SETTING : PARAM_LOOP + addr - FIRST_LOOP_SETTING;
    if (addr == ADDR_ACQ_STEP) line = PARAM_ACQ;
    return 16'(case_params[line]) & SETTING_MASK[addr];
  endfunction

  function automatic bit settings_match();
    if (case_bare) return 1'b1;
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (writable(addr) && case_setting(addr) != shadow[addr]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    case_name = name;
    for (int n = 0; n < PARAM_LINES; n++) case_params[n] = '0;
    $readmemh({path, "params.hex"}, case_params);
    if (case_params[PARAM_SAMPLES] > SAMPLE_DEPTH || case_params[PARAM_LLR] > LLR_DEPTH
        || case_params[PARAM_EXT] > EXT_DEPTH || case_params[PARAM_PHASES] > PHASE_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    $readmemh({path, "samples.hex"}, case_samples);
    if (case_params[PARAM_LLR] > 0) $readmemh({path, "llr.hex"}, case_llr);
    if (case_params[PARAM_EXT] > 0) $readmemh({path, "ext.hex"}, case_ext);
    if (case_params[PARAM_OUTCOME] == 0) $readmemh({path, "taps.hex"}, case_taps);
    case_bare = 1'b0;
    $display("case  %s: %0d slots, tag %0d, %0d passes, %0d samples, %0d LLR beats, %0d extrinsics, %s",
             name, case_params[PARAM_SLOTS], case_params[PARAM_TAG], case_params[PARAM_SETTINGS] + 1,
             case_params[PARAM_SAMPLES], case_params[PARAM_LLR], case_params[PARAM_EXT],
             case_params[PARAM_OUTCOME] == 0 ? "done" : "lost");
  endtask

  task automatic load_bare(input int slots, input int tag);
    case_name = "bare";
    for (int n = 0; n < PARAM_LINES; n++) case_params[n] = '0;
    case_params[PARAM_SLOTS] = slots;
    case_params[PARAM_TAG] = tag;
    case_bare = 1'b1;
  endtask

  task automatic program_case();
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (writable(addr) && case_setting(addr) != shadow[addr]) cfg_write(8'(addr), case_setting(addr));
    end
  endtask

  task automatic request_start();
    while (start_pending) @(posedge clk);
    @(posedge clk);
    case_settings_ok = settings_match();
    start_pending = 1'b1;
  endtask

  task automatic wait_open(input int target);
    int waited = 0;
    while (bursts_opened < target) begin
      @(posedge clk);
      if (++waited > 100000) begin
        fail("burst did not open");
        finish_run();
      end
    end
  endtask

  task automatic wait_closed(input int target);
    while (bursts_closed < target) @(posedge clk);
  endtask

  task automatic report_burst(input bit want_lost);
    if (closed_lost != want_lost) begin
      fail($sformatf("%s: closed with %s", closed_name, closed_lost ? "bst_lost" : "bst_done"));
    end else if (closed_lost) begin
      pass_note($sformatf("%s: bst_lost, no LLR beats", closed_name));
    end else begin
      check(closed_mismatches == 0,
            $sformatf("%s: %0d LLR beats in %0d passes, %0d mismatches, %0d extrinsics taken, bst_done",
                      closed_name, closed_beats, closed_passes, closed_mismatches, closed_ext));
    end
  endtask

  // each step gives every setting another value than the case's and the step before
  task automatic write_other_settings(input int step);
    logic [15:0] flips [4] = '{16'h5A51, 16'hA5A2, 16'h3C33, 16'hC3C1};
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (writable(addr)) cfg_write(8'(addr), case_setting(addr) ^ (flips[step] & SETTING_MASK[addr]));
    end
  endtask

  task automatic run_burst();
    int target;
    program_case();
    target = bursts_closed + 1;
    request_start();
    wait_closed(target);
    report_burst(case_params[PARAM_OUTCOME] == 1);
  endtask

  task automatic check_taps();
    int errors_at_start = errors;
    logic [15:0] value;
    for (int n = 0; n < 32; n++) begin
      cfg_read(8'(ADDR_TAP + n), value);
      if (value !== burst_taps[n]) begin
        fail($sformatf("%s: TAP register 0x%02h reads %04h, expected %04h", burst_name, ADDR_TAP + n, value, burst_taps[n]));
      end
    end
    cfg_read(ADDR_FREQ, value);
    if (value !== burst_freq) begin
      fail($sformatf("%s: FREQ reads %04h, expected %04h", burst_name, value, burst_freq));
    end
    check(errors == errors_at_start, $sformatf("%s: TAP and FREQ read-back after bst_done", burst_name));
  endtask

  task automatic check_taps_zero(input string what);
    int errors_at_start = errors;
    for (int n = 0; n < 32; n++) check_register(8'(ADDR_TAP + n), 16'h0, what);
    check(errors == errors_at_start, $sformatf("%s: TAP registers read zero", what));
  endtask

  task automatic reset_clk_domain(input real length);
    rst_n = 1'b0;
    shadow_reset();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_busy_low();
    int waited = 0;
    while (bst_busy !== 1'b0 && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  task automatic power_on();
    shadow_reset();
    #(150.0);
    checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    #(50.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clk_cycles(8);
  endtask

  // runs
  task automatic run_workload();
    real per_symbol;
    load_case("workload");
    run_burst();
    check_taps();
    per_symbol = interval_beats > 0 ? real'(interval_cycles) / real'(interval_beats) : 0.0;
    $display("FIGURE pass_cycles_per_symbol %0.4f", per_symbol);
    $display("FIGURE lanes %0d", teq_pkg::LANES);
    $display("FIGURE turnaround_cycles %0d", turn_max);
    check(turn_count == case_params[PARAM_PHASES] && turn_max <= TURNAROUND_LIMIT,
          $sformatf("workload: turnaround at most %0d cycles over %0d phases", turn_max, turn_count));
    check(per_symbol * teq_pkg::LANES <= 16.016 && per_symbol > 0.0,
          $sformatf("workload: %0.4f cycles a symbol at %0d lanes", per_symbol, teq_pkg::LANES));
  endtask

  task automatic run_backpressure();
    @(posedge clk);
    opt_ready_random = 1'b1;
    opt_sample_gap = 30;
    opt_ext_gap = 30;
    opt_foreign = 5;
    load_case("passes_4");
    run_burst();
    check(closed_stall <= QUEUE_STALL_LIMIT, $sformatf("passes_4: smp_ready low for %0d cycles", closed_stall));
  endtask

  task automatic run_passes();
    logic [15:0] value;
    int target;
    load_case("passes_1");
    program_case();
    target = bursts_opened + 1;
    request_start();
    wait_open(target);

    // next settings written during the burst, next start in its bst_done cycle
    load_case("passes_4");
    program_case();
    request_start();
    wait_closed(bursts_closed + 1);
    report_burst(1'b0);
    check(closed_passes == 1, $sformatf("passes_1: bst_done after %0d pass", closed_passes));
    wait_open(target + 1);
    check(bursts_opened == target + 1 && start_cycle == pulse_cycle,
          "passes_4: bst_start taken in the cycle of bst_done");
    wait_closed(bursts_closed + 1);
    report_burst(1'b0);
    check(closed_passes == 4, $sformatf("passes_4: bst_done after %0d passes", closed_passes));
    check_taps();
    cfg_read(ADDR_DONE_COUNT, value);
    check(value == 16'd2, $sformatf("DONE_COUNT reads %0d after two bursts", value));

    // three slots after two bursts of one slot, with no reset between them
    load_case("workload");
    run_burst();
    check_taps();
  endtask

  task automatic run_phase_sweep();
    for (int phase = 0; phase < 4; phase++) begin
      load_case($sformatf("phase_sweep_%0d", phase));
      run_burst();
      check_taps();
    end
  endtask

  task automatic run_bursts();
    logic [15:0] value;
    logic [15:0] kept_freq;
    int errors_at_start;
    int target;
    int ignored;

    // ignored starts while idle, and samples with no burst open
    load_case("lost");
    @(posedge clk);
    opt_idle_samples = 1'b1;
    opt_zero_start = 1'b1;
    errors_at_start = errors;
    clk_cycles(20);
    check(errors == errors_at_start && foreign_taken > 0,
          $sformatf("bst_slots 0 ignored, %0d samples taken and dropped with no burst open", foreign_taken));

    // a lost burst, started right after a bst_start with bst_slots 0, with the
    // next burst's settings written while it searches
    @(posedge clk);
    opt_sample_gap = 50;
    opt_double_start = 1'b1;
    opt_busy_starts = 1'b1;
    opt_foreign = 10;
    program_case();
    target = bursts_opened + 1;
    request_start();
    wait_open(target);
    opt_zero_start = 1'b0;
    ignored = ignored_starts;
    load_case("two_slot");
    program_case();
    request_start();
    wait_closed(bursts_closed + 1);
    report_burst(1'b1);
    check(ignored_starts >= ignored + 1, "lost: bst_start during the search ignored");
    @(posedge clk);
    opt_sample_gap = 0;
    opt_trailing = 1'b1;

    // two slots, with starts that must be ignored and samples of other tags
    wait_open(target + 1);
    check(start_cycle == pulse_cycle, "two_slot: bst_start taken in the cycle of bst_lost");
    cfg_read(ADDR_STATUS, value);
    check(value == 16'h0001, $sformatf("STATUS reads %04h during a burst", value));
    wait_closed(bursts_closed + 1);
    report_burst(1'b0);
    check(capture_poked && acquire_poked && pass_poked && phase_poked,
          "two_slot: bst_start in the cycle before bst_busy rose, in capture, in the acquisition, in a pass and in the decoder phase ignored");
    check(foreign_taken > 0, $sformatf("two_slot: %0d samples of other tags or after capture dropped", foreign_taken));
    clk_cycles(8);
    cfg_read(ADDR_STATUS, value);
    check(value == 16'h0000, $sformatf("STATUS reads %04h after the burst", value));
    kept_freq = burst_freq;
    cfg_read(ADDR_FREQ, value);
    check(value == kept_freq, $sformatf("two_slot: FREQ reads %04h, expected %04h", value, kept_freq));

    // search windows that end one sample short of the peak, and on it; the
    // lost one leaves FREQ as it was
    load_case("window_short");
    run_burst();
    cfg_read(ADDR_FREQ, value);
    check(value == kept_freq, $sformatf("window_short: FREQ reads %04h after bst_lost, expected %04h", value, kept_freq));
    load_case("window_edge");
    run_burst();
    check_taps();
    cfg_read(ADDR_DONE_COUNT, value);
    check(value == 16'd2, $sformatf("DONE_COUNT reads %0d", value));
    cfg_read(ADDR_LOST_COUNT, value);
    check(value == 16'd2, $sformatf("LOST_COUNT reads %0d", value));
  endtask

  // FREQ from the last sample to the first LLR beat, which must show the trainings
  // of the acquisition at 0, +ACQ_STEP and -ACQ_STEP in this order
  task automatic watch_acquisition();
    logic [15:0] value;
    logic [15:0] starts [3];
    int seen = 0;
    int reads = 0;
    starts[0] = 16'h0;
    starts[1] = 16'(case_params[PARAM_ACQ]) << 8;
    starts[2] = -(16'(case_params[PARAM_ACQ]) << 8);
    while (sample_next < burst_sample_total) @(posedge clk);
    while (llr_next == 0) begin
      cfg_read(ADDR_FREQ, value);
      reads++;
      if (seen < 3 && value == starts[seen]) seen++;
    end
    check(seen == 3, $sformatf("%s: FREQ shows %04h, %04h and %04h in this order during the acquisition, %0d of them in %0d reads",
                               burst_name, starts[0], starts[1], starts[2], seen, reads));
  endtask

  task automatic run_carrier();
    string names [6] = '{"carrier_low", "carrier_settings", "carrier_off", "carrier_limit", "carrier_round",
                         "acquisition_margin"};
    int target;
    load_case("carrier_high");
    program_case();
    target = bursts_closed + 1;
    request_start();
    wait_open(bursts_opened + 1);
    watch_acquisition();
    wait_closed(target);
    report_burst(1'b0);
    check_taps();
    foreach (names[n]) begin
      load_case(names[n]);
      run_burst();
      check_taps();
    end
  endtask

  task automatic run_ext_cases();
    @(posedge clk);
    opt_ext_early = 1'b1;
    load_case("ext_short_long");
    run_burst();
    check_taps();
  endtask

  // rst_n in mid-traffic, with the next start posted during the reset
  task automatic interrupt(input string where);
    int opened = bursts_opened;
    int waited = 0;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    shadow_reset();
    case_settings_ok = settings_match();
    start_pending = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    while (bursts_opened == opened && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(bursts_opened == opened + 1 && start_after_busy,
          $sformatf("rst_n %s: bst_start in the first cycle with bst_busy low taken", where));
  endtask

  task automatic run_reset_clk();
    int first_llr;
    int sample_end;
    int target;
    int waited;
    load_case("passes_4");
    program_case();
    target = bursts_opened + 1;
    request_start();
    wait_open(target);

    // in a pass
    while (llr_next == 0) @(posedge clk);
    first_llr = int'(last_llr_cycle - open_cycle);
    sample_end = int'(sample_end_cycle - open_cycle);
    while (llr_next < burst_data / 2) @(posedge clk);
    check(llr_mismatches == 0, $sformatf("passes_4: %0d LLR beats before the reset match", llr_next));
    interrupt("in a pass");

    // in training, shortly before the first LLR beat
    while (cycle < open_cycle + first_llr - 100) @(posedge clk);
    interrupt("in training");

    // in the acquisition, halfway from the last sample to the first LLR beat
    while (cycle < open_cycle + (sample_end + first_llr) / 2) @(posedge clk);
    check(samples_taken == burst_sample_total && llr_next == 0,
          $sformatf("passes_4: %0d cycles after the last sample, no LLR beat yet", (first_llr - sample_end) / 2));
    interrupt("in the acquisition");

    // in capture
    while (samples_taken < burst_sample_total / 2) @(posedge clk);
    interrupt("in capture");

    // in a decoder phase
    while (passes_done == 0) @(posedge clk);
    while (ext_moved < 2 * burst_data && cycle - last_llr_cycle < 400) @(posedge clk);
    interrupt("in a decoder phase");

    // in the estimation stall, with a sample held at the port
    waited = 0;
    do begin
      @(negedge clk);
      #(period_ns * 0.1);
      waited++;
    end while (!(smp_ready === 1'b0 && smp_valid) && waited < PROGRESS_LIMIT);
    check(waited < PROGRESS_LIMIT, $sformatf("passes_4: smp_ready low with a sample offered, %0d cycles after the burst opened", waited));
    interrupt("in the estimation stall");

    // the settings differ from reset, so the burst started above is stopped and the case started again
    if (!burst_checked) begin
      while (samples_taken < burst_sample_total / 4) @(posedge clk);
      close_with_reset();
      program_case();
      request_start();
    end
    target = bursts_closed + 1;
    wait_closed(target);
    report_burst(1'b0);
    check_taps();
  endtask

  // one register transfer with a reset asserted a number of clk periods after cfg_req rose
  typedef enum int {RESET_CFG, RESET_CLK, RESET_BOTH} reset_kind_t;

  function automatic string reset_name(input reset_kind_t kind);
    case (kind)
      RESET_CFG: return "cfg_rst_n alone";
      RESET_CLK: return "rst_n alone";
      default: return "both resets";
    endcase
  endfunction

  task automatic reset_in_transfer(input reset_kind_t kind, input bit write, input int offset);
    logic [15:0] old_value;
    logic [15:0] value;
    logic [15:0] stray;
    logic [15:0] want;
    logic [15:0] data;
    bit acked;
    realtime acked_at;
    realtime fall;
    realtime rise;
    int opened;
    int waited;
    string what;
    what = $sformatf("%s %0d clk periods into a register read", reset_name(kind), offset);
    if (write) what = $sformatf("%s %0d clk periods into a register write", reset_name(kind), offset);

    // a value away from reset, so that every outcome can be told apart, and
    // a read of another register last, so that stale read data shows
    old_value = 16'h2000 + 16'($urandom_range(16'h0fff));
    value = 16'h5000 + 16'($urandom_range(16'h0fff));
    cfg_write(ADDR_SEARCH_LEN, old_value);
    check_register(ADDR_ID, RESET_VALUE[ADDR_ID], what);
    stray = shadow[ADDR_VAR_THRESHOLD];
    opened = bursts_opened;

    post_access(write, ADDR_SEARCH_LEN, value);
    wait (cfg_req === 1'b1);
    #(offset * period_ns + 0.37);
    fall = $realtime;
    if (kind != RESET_CFG) begin
      rst_n = 1'b0;
      shadow_reset();
      load_bare(1, 3);
      case_settings_ok = 1'b0;
      start_pending = 1'b1;
    end
    if (kind != RESET_CLK) cfg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rise = $realtime;

    if (kind == RESET_CLK) begin
      wait_access();
      acked = reply_acked;
      acked_at = reply_time;
      data = reply_data;
    end else begin
      // the interrupted transfer has ended, and the next one is raised in the first cfg_clk cycle
      acked = reply_acked;
      acked_at = reply_time;
      data = reply_data;
      post_write = 1'b0;
      post_addr = ADDR_SEARCH_LEN;
      post_data = 16'h0;
      posted = completed + 1;
      wait_access();
      if (!reply_acked) fail($sformatf("%s: read in the first cycle after the release not acknowledged", what));
    end
    if (acked && acked_at < fall && !write && data !== old_value) begin
      fail($sformatf("%s: read acknowledged before the reset gave %04h, expected %04h", what, data, old_value));
    end

    case (kind)
      RESET_CFG: begin
        if (write && !acked) begin
          if (reply_data !== old_value && reply_data !== value) begin
            fail($sformatf("%s: register reads %04h, expected %04h or %04h", what, reply_data, old_value, value));
          end
        end else begin
          want = write ? value : old_value;
          if (reply_data !== want) fail($sformatf("%s: register reads %04h, expected %04h", what, reply_data, want));
        end
        shadow[ADDR_SEARCH_LEN] = reply_data;
        check_register(ADDR_VAR_THRESHOLD, stray, what);
      end
      RESET_CLK: begin
        if (!acked) begin
          fail($sformatf("%s: transfer not acknowledged", what));
        end else if (acked_at > rise) begin
          if (!write && data !== RESET_VALUE[ADDR_SEARCH_LEN]) begin
            fail($sformatf("%s: read after the reset gave %04h, expected the reset value", what, data));
          end
        end else if (acked_at > fall && !write && data !== old_value) begin
          fail($sformatf("%s: read acknowledged in the reset gave %04h, expected %04h", what, data, old_value));
        end
        want = (acked && acked_at > rise && write) ? value : RESET_VALUE[ADDR_SEARCH_LEN];
        shadow[ADDR_SEARCH_LEN] = want;
        check_register(ADDR_SEARCH_LEN, want, what);
        check_register(ADDR_VAR_THRESHOLD, RESET_VALUE[ADDR_VAR_THRESHOLD], what);
      end
      default: begin
        if (reply_data !== RESET_VALUE[ADDR_SEARCH_LEN]) begin
          fail($sformatf("%s: register reads %04h after the release, expected the reset value", what, reply_data));
        end
        check_register(ADDR_VAR_THRESHOLD, RESET_VALUE[ADDR_VAR_THRESHOLD], what);
      end
    endcase

    if (kind != RESET_CFG) begin
      waited = 0;
      while (bursts_opened == opened && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (bursts_opened != opened + 1 || !start_after_busy) begin
        fail($sformatf("%s: bst_start in the first cycle with bst_busy low not taken", what));
      end
    end
  endtask

  function automatic int transfer_offsets();
    return int'((reply_time - request_time + 4.0 * CFG_HALF_NS) / period_ns) + 2;
  endfunction

  task automatic sweep_transfers(input reset_kind_t kind, input int offsets);
    int errors_at_start = errors;
    for (int offset = 0; offset <= offsets; offset++) begin
      reset_in_transfer(kind, 1'b1, offset);
      reset_in_transfer(kind, 1'b0, offset);
    end
    check(errors == errors_at_start, $sformatf("%s in each of %0d clk periods of a write and of a read, then an access",
                                               reset_name(kind), offsets + 1));
  endtask

  task automatic close_with_reset();
    @(posedge clk);
    start_pending = 1'b0;
    #(period_ns * 0.3);
    reset_clk_domain(RESET_NS);
    wait_busy_low();
  endtask

  task automatic check_reset_registers(input string what);
    int errors_at_start = errors;
    check_register(ADDR_ID, RESET_VALUE[ADDR_ID], what);
    check_register(ADDR_STATUS, 16'h0, what);
    check_register(ADDR_DONE_COUNT, 16'h0, what);
    check_register(ADDR_LOST_COUNT, 16'h0, what);
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (writable(addr)) check_register(8'(addr), RESET_VALUE[addr], what);
    end
    check_register(ADDR_FREQ, 16'h0, what);
    check(errors == errors_at_start, $sformatf("%s: every register at its reset value", what));
  endtask

  task automatic run_reset_cfg();
    int offsets;
    int target;

    cfg_write(ADDR_MU_FF, 16'h0005);
    offsets = transfer_offsets();
    $display("note  a register write is acknowledged %0.1f ns after cfg_req", reply_time - request_time);

    // cfg_rst_n alone, with a burst going on
    load_case("passes_1");
    program_case();
    target = bursts_closed + 1;
    request_start();
    wait_open(bursts_opened + 1);
    sweep_transfers(RESET_CFG, offsets);
    wait_closed(target);
    report_burst(1'b0);

    // rst_n alone
    sweep_transfers(RESET_CLK, offsets);
    close_with_reset();
    check_reset_registers("after rst_n");
    check_taps_zero("after rst_n, with trained taps before it");
  endtask

  task automatic run_reset_both();
    int offsets;
    int stop;
    bit reading;

    cfg_write(ADDR_MU_FF, 16'h0005);
    offsets = transfer_offsets();
    sweep_transfers(RESET_BOTH, offsets);
    close_with_reset();

    // both together at a random point of a burst, with register reads going on
    load_case("passes_4");
    program_case();
    request_start();
    wait_open(bursts_opened + 1);
    stop = $urandom_range(20000, 500);
    reading = 1'b1;
    fork
      begin
        clk_cycles(stop);
        #(period_ns * 0.3);
        reading = 1'b0;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        shadow_reset();
        #(RESET_NS);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      begin
        while (reading) begin
          logic [15:0] tap;
          cfg_read(ADDR_TAP + 8'($urandom_range(31)), tap);
        end
      end
    join
    wait_access();
    wait_busy_low();
    check(bst_busy === 1'b0 && llr_valid === 1'b0 && ext_ready === 1'b0 && smp_ready === 1'b1,
          $sformatf("both resets %0d cycles into a burst: block idle", stop));
    check_reset_registers("after both resets");
    check_taps_zero("after both resets");

    // test_mode bypasses the reset synchronizers, so both resets act directly
    @(negedge clk);
    test_mode = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_busy_low();
    check_register(ADDR_ID, RESET_VALUE[ADDR_ID], "test_mode");
    @(negedge clk);
    test_mode = 1'b0;
    check(bst_busy === 1'b0 && reply_acked, "both resets with test_mode high: block idle, register port answers");

    load_case("passes_1");
    run_burst();
    check_taps();
  endtask

  // the age of read data: the clk side takes a read between the rise of
  // cfg_req and two cfg_clk periods before cfg_ack rises (interface, Register
  // port), so a LOST_COUNT increment inside those last two periods must not
  // show in the value read
  realtime lost_edges [$];

  always @(negedge clk) begin
    if (rst_n && bst_lost === 1'b1) lost_edges.push_back($realtime + period_ns / 2.0);
  end

  task automatic run_read_age();
    logic [15:0] base;
    logic [15:0] value;
    realtime     ack_rise;
    int          counted_min;
    int          counted_max;
    int          hits = 0;
    int          bursts = 0;
    int          reads = 0;
    int          errors_at_start;
    int          target;
    bit          closed;

    load_case("lost");
    program_case();
    cfg_read(ADDR_LOST_COUNT, base);
    lost_edges.delete();
    errors_at_start = errors;
    while (hits < 3 && bursts < 40) begin
      target = bursts_closed + 1;
      request_start();
      // a delay that differs from burst to burst moves the reads against bst_lost
      #(23.0 * real'(bursts));
      // poll from the start of the burst until one read after its bst_lost
      while (1) begin
        closed = bursts_closed >= target;
        cfg_read(ADDR_LOST_COUNT, value);
        reads++;
        if (reply_aborted) fail("read age: a LOST_COUNT read was not acknowledged");
        ack_rise = reply_time - CFG_HALF_NS;
        counted_min = 0;
        counted_max = 0;
        foreach (lost_edges[n]) begin
          if (lost_edges[n] < request_time) counted_min++;
          if (lost_edges[n] < ack_rise - 4.0 * CFG_HALF_NS) counted_max++;
          if (lost_edges[n] > ack_rise - 4.0 * CFG_HALF_NS + 1.0 && lost_edges[n] < ack_rise - period_ns - 1.0) hits++;
        end
        if (value < base + 16'(counted_min) || value > base + 16'(counted_max)) begin
          fail($sformatf("read age: LOST_COUNT read %0d, expected %0d to %0d from the bst_lost pulses between cfg_req and two cfg_clk periods before cfg_ack",
                         value - base, counted_min, counted_max));
        end
        if (closed) break;
      end
      report_burst(1'b1);
      bursts++;
    end
    check(errors == errors_at_start && hits >= 3,
          $sformatf("read age: %0d LOST_COUNT reads over %0d lost bursts, %0d with bst_lost in the last two cfg_clk periods before cfg_ack, none counting it",
                    reads, bursts, hits));
  endtask

  task automatic run_registers();
    logic [15:0] value;
    int errors_at_start;
    int target;

    // identity and reset values
    check_reset_registers("after power-on");
    check_taps_zero("after power-on");

    // writable bits
    errors_at_start = errors;
    for (int addr = FIRST_SETTING; addr < REGISTERS; addr++) begin
      if (!writable(addr)) continue;
      cfg_write(8'(addr), 16'hFFFF);
      check_register(8'(addr), SETTING_MASK[addr], "unused bits");
      cfg_write(8'(addr), 16'h0000);
      check_register(8'(addr), 16'h0000, "cleared");
      cfg_write(8'(addr), RESET_VALUE[addr]);
    end
    check(errors == errors_at_start, "settings hold their own bits, unused bits read zero");

    // read-only and unmapped addresses
    errors_at_start = errors;
    for (int addr = 0; addr < FIRST_SETTING; addr++) begin
      cfg_write(8'(addr), 16'hFFFF);
      check_register(8'(addr), RESET_VALUE[addr], "read-only");
    end
    cfg_write(ADDR_FREQ, 16'h0123);
    check_register(ADDR_FREQ, 16'h0, "read-only FREQ");
    cfg_write(ADDR_TAP, 16'h0123);
    cfg_write(ADDR_TAP + 8'd31, 16'h0123);
    check_register(ADDR_TAP, 16'h0, "read-only TAP");
    check_register(ADDR_TAP + 8'd31, 16'h0, "read-only TAP");
    check(errors == errors_at_start, "writes to read-only registers ignored");
    errors_at_start = errors;
    for (int n = 0; n < UNMAPPED_RUN; n++) begin
      logic [7:0] bases [6] = '{8'h12, 8'h40, 8'h60, 8'h80, 8'hC0, 8'hF0};
      foreach (bases[b]) begin
        cfg_write(bases[b] + 8'(n), 16'hFFFF);
        check_register(bases[b] + 8'(n), 16'h0, "unmapped");
      end
    end
    check_register(8'hBF, 16'h0, "unmapped");
    check_register(8'hFF, 16'h0, "unmapped");
    check_settings("after unmapped writes");
    check(errors == errors_at_start, "unmapped addresses read zero and ignore writes");

    // a request raised again before cfg_ack fell
    errors_at_start = errors;
    @(posedge cfg_clk);
    manual_port = 1'b1;
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = ADDR_LLR_GAIN;
    cfg_wdata = 16'h0011;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) @(negedge cfg_clk);
    cfg_addr = ADDR_MU_FF;
    cfg_wdata = 16'h0009;
    repeat (12) @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) @(negedge cfg_clk);
    manual_port = 1'b0;
    shadow[ADDR_LLR_GAIN] = 16'h0011;
    check_register(ADDR_LLR_GAIN, 16'h0011, "held request");
    check_register(ADDR_MU_FF, shadow[ADDR_MU_FF], "held request");
    check(errors == errors_at_start, "a request held high after cfg_ack starts no second access");

    // every setting rewritten in capture, training, a pass and a decoder phase
    load_case("passes_4");
    program_case();
    target = bursts_closed + 1;
    request_start();
    wait_open(bursts_opened + 1);
    while (samples_taken < burst_sample_total / 4) @(posedge clk);
    write_other_settings(0);
    cfg_read(ADDR_STATUS, value);
    check(value == 16'h0001, $sformatf("STATUS reads %04h during a burst", value));
    while (sample_next < burst_sample_total) @(posedge clk);
    check(llr_next == 0, "passes_4: settings rewritten after the last sample and before the first LLR beat");
    write_other_settings(1);
    while (llr_next < burst_data / 4) @(posedge clk);
    write_other_settings(2);
    check_settings("written during a pass");
    errors_at_start = errors;
    for (int n = 0; n < 32; n++) begin
      cfg_read(8'(ADDR_TAP + n), value);
      if (value[15:12] !== {4{value[11]}}) fail($sformatf("TAP 0x%02h reads %04h during a pass, not sign-extended", ADDR_TAP + n, value));
    end
    check(errors == errors_at_start, "TAP reads during a pass are sign-extended");
    while (ext_moved < burst_data) @(posedge clk);
    check(passes_done == 1 && phases_closed == 0, "passes_4: settings rewritten in the first decoder phase");
    write_other_settings(3);
    wait_closed(target);
    report_burst(1'b0);
    check(closed_passes == 4, $sformatf("passes_4: %0d passes with the settings rewritten during the burst", closed_passes));
    check_taps();
    check_settings("after the burst");

    // cases with every setting away from its reset value, and at its end values
    load_case("registers");
    run_burst();
    check_taps();
    load_case("extremes");
    run_burst();
    check_taps();
    clk_cycles(4);
    cfg_read(ADDR_STATUS, value);
    check(value == 16'h0000, $sformatf("STATUS reads %04h after the bursts", value));
    cfg_read(ADDR_DONE_COUNT, value);
    check(value == 16'd3, $sformatf("DONE_COUNT reads %0d after three bursts", value));
    check_register(ADDR_ID, RESET_VALUE[ADDR_ID], "ID after three bursts");

    // the instant at which a read takes its data
    run_read_age();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test  %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, period_ns, teq_pkg::LANES);
    power_on();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "passes": run_passes();
      "phase_sweep": run_phase_sweep();
      "bursts": run_bursts();
      "ext_cases": run_ext_cases();
      "carrier": run_carrier();
      "reset_clk": run_reset_clk();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(4);
    finish_run();
  end

endmodule
