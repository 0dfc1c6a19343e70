module teq_soft_mapper
  import teq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        burst_slots,
  input  logic              core_pass,
  input  logic [1:0]        core_pass_index,
  output logic              rd_req,
  output logic [WORD_W-1:0] rd_word,
  input  logic              rd_valid,
  input  logic [59:0]       rd_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [U_W-1:0]    mean_r,
  output logic [U_W-1:0]    mean_i,
  output logic [VAR_W-1:0]  variance
);

  // six entries keep the equalizer fed at six lanes, with one to spare
  localparam int DEPTH = 6;
  localparam int FIRST_WORD = PRE_LEN / 3;
  localparam int FIRST_FIELD = PRE_LEN % 3;
  localparam int ENTRY_W = 2 * U_W + VAR_W;
  localparam int BASE_W = VAR_W - 1;
  localparam int POWER_W = 2 * U_W - 1;

  function automatic logic signed [7:0] tanh_table(input logic [EXT_W-1:0] llr);
    case (llr)
      5'd0: return 8'sd0;
      5'd1: return 8'sd16;
      5'd2: return 8'sd30;
      5'd3: return 8'sd41;
      5'd4: return 8'sd49;
      5'd5: return 8'sd54;
      5'd6: return 8'sd58;
      5'd7: return 8'sd60;
      5'd8: return 8'sd62;
      5'd9: return 8'sd63;
      5'd10: return 8'sd63;
      5'd11: return 8'sd63;
      5'd12: return 8'sd64;
      5'd13: return 8'sd64;
      5'd14: return 8'sd64;
      5'd15: return 8'sd64;
      5'd16: return -8'sd64;
      5'd17: return -8'sd64;
      5'd18: return -8'sd64;
      5'd19: return -8'sd64;
      5'd20: return -8'sd64;
      5'd21: return -8'sd63;
      5'd22: return -8'sd63;
      5'd23: return -8'sd63;
      5'd24: return -8'sd62;
      5'd25: return -8'sd60;
      5'd26: return -8'sd58;
      5'd27: return -8'sd54;
      5'd28: return -8'sd49;
      5'd29: return -8'sd41;
      5'd30: return -8'sd30;
      default: return -8'sd16;
    endcase
  endfunction

  // last word of the burst
  logic [WORD_W-1:0] last_word;
  logic [1:0]        last_field;

  always_comb begin
    case (burst_slots)
      2'd1: begin
        last_word = WORD_W'((SLOT_SYMBOLS - 1) / 3);
        last_field = 2'((SLOT_SYMBOLS - 1) % 3);
      end
      2'd2: begin
        last_word = WORD_W'((2 * SLOT_SYMBOLS - 1) / 3);
        last_field = 2'((2 * SLOT_SYMBOLS - 1) % 3);
      end
      default: begin
        last_word = WORD_W'((3 * SLOT_SYMBOLS - 1) / 3);
        last_field = 2'((3 * SLOT_SYMBOLS - 1) % 3);
      end
    endcase
  end

  // read issue
  logic              start;
  logic              reading;
  logic [WORD_W-1:0] next_word;
  logic              next_last;
  logic [1:0]        next_count;
  logic [1:0]        issue_gap;
  logic [2:0]        used;
  logic              issue;
  logic [2:0]        last_pipe;
  logic              pop;

  assign start = core_pass && core_pass_index != 2'd0;
  assign next_last = next_word == last_word;
  assign next_count = next_last ? last_field + 2'd1 : 2'd3;
  assign issue = reading && issue_gap == 2'd0 && 4'(used) + 4'(next_count) <= 4'(DEPTH);
  assign pop = out_valid && out_ready;

  // core_pass issues the first word, which holds a single data symbol, so the next can follow a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      next_word <= '0;
      issue_gap <= '0;
      used <= '0;
      rd_req <= 1'b0;
      rd_word <= '0;
      last_pipe <= '0;
    end else if (core_pass) begin
      reading <= start;
      next_word <= WORD_W'(FIRST_WORD + 1);
      issue_gap <= '0;
      used <= start ? 3'(3 - FIRST_FIELD) : 3'd0;
      rd_req <= start;
      rd_word <= WORD_W'(FIRST_WORD);
      last_pipe <= '0;
    end else begin
      rd_req <= issue;
      last_pipe <= {last_pipe[1:0], issue && next_last};
      if (issue) begin
        rd_word <= next_word;
        next_word <= next_word + 1'b1;
        reading <= !next_last;
        issue_gap <= next_count - 2'd1;
      end else if (issue_gap != 2'd0) begin
        issue_gap <= issue_gap - 2'd1;
      end
      used <= used + (issue ? 3'(next_count) : 3'd0) - 3'(pop);
    end
  end

  // word capture and field order
  // word_data ends the store's two-cycle read path from the SRAM outputs, so it loads on a
  // gated clock with no logic in front of it
  logic [59:0] word_data;
  logic        word_load;
  logic        word_clk;
  logic        word_valid;
  logic        word_last;
  logic [1:0]  field;
  logic        field_end;
  logic [19:0] field_llrs;

  assign field_end = field == 2'd2 || (word_last && field == last_field);

  assign word_load = rd_valid && !core_pass;

  teq_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      field <= '0;
    end else if (core_pass) begin
      field <= 2'(FIRST_FIELD);
    end else begin
      if (rd_valid) begin
        word_valid <= 1'b1;
        word_last <= last_pipe[2];
      end else if (word_valid && field_end) begin
        word_valid <= 1'b0;
      end
      if (word_valid) begin
        field <= field_end ? 2'd0 : field + 2'd1;
      end
    end
  end

  always_comb begin
    case (field)
      2'd0: field_llrs = word_data[19:0];
      2'd1: field_llrs = word_data[39:20];
      default: field_llrs = word_data[59:40];
    endcase
  end

  // table look-up
  logic signed [7:0] tanh_1;
  logic signed [7:0] tanh_3;
  logic              a_valid;
  logic signed [7:0] a_tanh_0;
  logic signed [7:0] a_tanh_2;
  logic [7:0]        a_scale_1;
  logic [7:0]        a_scale_3;
  logic [BASE_W-1:0] a_base;

  assign tanh_1 = tanh_table(field_llrs[9:5]);
  assign tanh_3 = tanh_table(field_llrs[19:15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_tanh_0 <= '0;
      a_tanh_2 <= '0;
      a_scale_1 <= '0;
      a_scale_3 <= '0;
      a_base <= '0;
    end else begin
      a_valid <= word_valid;
      if (word_valid) begin
        a_tanh_0 <= tanh_table(field_llrs[4:0]);
        a_tanh_2 <= tanh_table(field_llrs[14:10]);
        a_scale_1 <= 8'(9'sd128 - 9'(tanh_1));
        a_scale_3 <= 8'(9'sd128 - 9'(tanh_3));
        a_base <= BASE_W'(12'sd640 - 12'sd4 * (12'(tanh_1) + 12'(tanh_3)));
      end
    end
  end

  // means
  logic signed [16:0] product_r;
  logic signed [16:0] product_i;
  logic               b_valid;
  logic [U_W-1:0]     b_mean_r;
  logic [U_W-1:0]     b_mean_i;
  logic [BASE_W-1:0]  b_base;

  assign product_r = a_tanh_0 * $signed({1'b0, a_scale_1});
  assign product_i = a_tanh_2 * $signed({1'b0, a_scale_3});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_mean_r <= '0;
      b_mean_i <= '0;
      b_base <= '0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_mean_r <= product_r[6 +: U_W];
        b_mean_i <= product_i[6 +: U_W];
        b_base <= a_base;
      end
    end
  end

  // variance, with base - floor(q / 64) taken as floor((64 base + 63 - q) / 64) to need one sum only
  logic signed [POWER_W-1:0] square_r;
  logic signed [POWER_W-1:0] square_i;
  logic [BASE_W+5:0]         variance_sum;
  logic [VAR_W-1:0]          b_variance;
  logic [ENTRY_W-1:0]        push_entry;

  assign square_r = $signed(b_mean_r) * $signed(b_mean_r);
  assign square_i = $signed(b_mean_i) * $signed(b_mean_i);
  assign variance_sum = {b_base, 6'd63} - (BASE_W+6)'(square_r) - (BASE_W+6)'(square_i);
  assign b_variance = VAR_W'(variance_sum[BASE_W+5:6]);
  assign push_entry = {b_variance, b_mean_i, b_mean_r};

  // output queue, head at entry 0
  logic [DEPTH-1:0]   entry_valid;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic               push;

  assign push = b_valid;
  assign out_valid = entry_valid[0];
  assign {variance, mean_i, mean_r} = entry[0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               below;
    logic               above;
    logic [ENTRY_W-1:0] shifted;
    logic               load;
    logic               entry_clk;

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_below
      assign below = entry_valid[i-1];
    end

    if (i == DEPTH - 1) begin : g_tail
      assign above = 1'b0;
      assign shifted = push_entry;
    end else begin : g_above
      assign above = entry_valid[i+1];
      assign shifted = above ? entry[i+1] : push_entry;
    end

    assign load = pop ? above || (push && entry_valid[i]) : push && below && !entry_valid[i];

    teq_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= shifted;
      end
    end
  end

  // leftover entries of the previous pass are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (core_pass) begin
      entry_valid <= '0;
    end else if (pop && !push) begin
      entry_valid <= entry_valid >> 1;
    end else if (push && !pop) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> !entry_valid[DEPTH-1]);
  a_word_free: assert property (@(posedge clk) disable iff (!rst_n) rd_valid |-> !word_valid || field_end);

endmodule
