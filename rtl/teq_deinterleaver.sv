module teq_deinterleaver
  import teq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        burst_slots,

  input  logic              phase_start,
  output logic              phase_done,
  output logic              open,

  input  logic              in_valid,
  input  logic [EXT_W-1:0]  in_llr,
  input  logic              in_last,

  output logic              wr_valid,
  output logic [WORD_W-1:0] wr_word,
  output logic [1:0]        wr_field,
  output logic [1:0]        wr_bit,
  output logic [EXT_W-1:0]  wr_llr
);

  localparam int BEAT_W = 15;
  localparam int OVER_W = SYM_IDX_W + 1;
  localparam int SYMBOL_STEP = (INTERLEAVE_STEP - 1) / 4;

  // beat 0 carries bit 0 of symbol P, in word P / 3, field P mod 3
  localparam logic [WORD_W-1:0] FIRST_WORD = WORD_W'(PRE_LEN / 3);
  localparam logic [1:0] FIRST_FIELD = 2'(PRE_LEN % 3);

  logic [1:0]           slots;
  logic                 active;
  logic [BEAT_W-1:0]    beats_left;
  logic [OVER_W-1:0]    overshoot;
  logic [WORD_W-1:0]    word_base;
  logic                 word_up;
  logic                 word_down;
  logic [1:0]           field;
  logic [1:0]           bit_index;

  logic [BEAT_W-1:0]    beats_after_first;
  logic [OVER_W-1:0]    overshoot_first;
  logic [OVER_W-1:0]    wrap_symbol_step;
  logic [WORD_W-1:0]    wrap_word_step;
  logic [WORD_W-1:0]    wrap_word_step_down;
  logic [1:0]           wrap_field_step;

  logic                 at_last;
  logic                 at_second_last;
  logic                 phase_end;

  logic                 carry;
  logic                 carry_next;
  logic                 wrap;
  logic [2:0]           field_sum;
  logic                 field_carry;
  logic                 field_borrow;
  logic [1:0]           field_next;
  logic [WORD_W-1:0]    word_step;
  logic [OVER_W-1:0]    symbol_step;

  // A local copy of the slot count keeps the long wire from pass control out
  // of the address loop. It is settled long before the first phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      slots <= burst_slots;
    end
  end

  // per burst length: the 4 D - 1 beats after the first, the overshoot of the
  // first step, and the step back by D symbols as D / 3 words and D mod 3
  // fields, also one word less for a pending borrow
  always_comb begin
    case (slots)
      2'd2: begin
        beats_after_first = BEAT_W'(4 * (2 * SLOT_SYMBOLS - PRE_LEN) - 1);
        overshoot_first = OVER_W'(PRE_LEN + SYMBOL_STEP - 2 * SLOT_SYMBOLS);
        wrap_symbol_step = OVER_W'(SYMBOL_STEP - (2 * SLOT_SYMBOLS - PRE_LEN));
        wrap_word_step = WORD_W'(INTERLEAVE_WORDS - (2 * SLOT_SYMBOLS - PRE_LEN) / 3);
        wrap_word_step_down = WORD_W'(INTERLEAVE_WORDS - (2 * SLOT_SYMBOLS - PRE_LEN) / 3 - 1);
        wrap_field_step = 2'((2 * SLOT_SYMBOLS - PRE_LEN) % 3);
      end
      2'd3: begin
        beats_after_first = BEAT_W'(4 * (3 * SLOT_SYMBOLS - PRE_LEN) - 1);
        overshoot_first = OVER_W'(PRE_LEN + SYMBOL_STEP - 3 * SLOT_SYMBOLS);
        wrap_symbol_step = OVER_W'(SYMBOL_STEP - (3 * SLOT_SYMBOLS - PRE_LEN));
        wrap_word_step = WORD_W'(INTERLEAVE_WORDS - (3 * SLOT_SYMBOLS - PRE_LEN) / 3);
        wrap_word_step_down = WORD_W'(INTERLEAVE_WORDS - (3 * SLOT_SYMBOLS - PRE_LEN) / 3 - 1);
        wrap_field_step = 2'((3 * SLOT_SYMBOLS - PRE_LEN) % 3);
      end
      default: begin
        beats_after_first = BEAT_W'(4 * (SLOT_SYMBOLS - PRE_LEN) - 1);
        overshoot_first = OVER_W'(PRE_LEN + SYMBOL_STEP - SLOT_SYMBOLS);
        wrap_symbol_step = OVER_W'(SYMBOL_STEP - (SLOT_SYMBOLS - PRE_LEN));
        wrap_word_step = WORD_W'(INTERLEAVE_WORDS - (SLOT_SYMBOLS - PRE_LEN) / 3);
        wrap_word_step_down = WORD_W'(INTERLEAVE_WORDS - (SLOT_SYMBOLS - PRE_LEN) / 3 - 1);
        wrap_field_step = 2'((SLOT_SYMBOLS - PRE_LEN) % 3);
      end
    endcase
  end

  // phase end and port control
  assign at_last = beats_left == '0;
  assign at_second_last = beats_left == BEAT_W'(1);
  assign phase_end = in_valid && (in_last || at_last);

  // The port takes a beat a cycle before it arrives here, so open falls one
  // beat early while beat 4 D - 1 is still to come, and the port keeps
  // ext_ready up for that beat alone. open is also low from the cycle in
  // which the ending beat arrives.
  assign open = active && !at_last && !(in_valid && (in_last || at_second_last));

  // next address, pi(j + 1) = pi(j) + 4 * 255 + 1, so 255 symbols on, or 256
  // where the bit index wraps. overshoot is s + 255 + carry - N, kept in
  // place of the symbol s, so that its sign bit alone tells the wrap.
  assign carry = bit_index == 2'd3;
  assign carry_next = bit_index == 2'd2;
  assign wrap = !overshoot[OVER_W-1];

  assign field_sum = {1'b0, field} + 3'(carry) - (wrap ? {1'b0, wrap_field_step} : 3'd0);
  assign field_borrow = field_sum[2];
  assign field_carry = !field_sum[2] && field_sum[1:0] == 2'd3;

  always_comb begin
    if (field_borrow) begin
      field_next = 2'(field_sum + 3'd3);
    end else if (field_carry) begin
      field_next = 2'd0;
    end else begin
      field_next = field_sum[1:0];
    end
  end

  // The word carry or borrow of the fields is held over to the next beat,
  // so that the word add starts from flops alone. word_base lags the word
  // by that pending step, and the store address adds it back.
  always_comb begin
    case ({wrap, word_down})
      2'b11: word_step = wrap_word_step_down;
      2'b10: word_step = wrap_word_step;
      2'b01: word_step = WORD_W'(INTERLEAVE_WORDS - 1);
      default: word_step = WORD_W'(INTERLEAVE_WORDS);
    endcase
  end

  assign symbol_step = wrap ? wrap_symbol_step : OVER_W'(SYMBOL_STEP);

  // phase state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beats_left <= '0;
      overshoot <= '0;
      word_base <= FIRST_WORD;
      word_up <= 1'b0;
      word_down <= 1'b0;
      field <= FIRST_FIELD;
      bit_index <= '0;
    end else if (phase_start) begin
      active <= 1'b1;
      beats_left <= beats_after_first;
      overshoot <= overshoot_first;
      word_base <= FIRST_WORD;
      word_up <= 1'b0;
      word_down <= 1'b0;
      field <= FIRST_FIELD;
      bit_index <= '0;
    end else if (in_valid) begin
      active <= !phase_end;
      beats_left <= beats_left - BEAT_W'(1);
      overshoot <= overshoot + symbol_step + OVER_W'(carry_next);
      word_base <= word_base + word_step + WORD_W'(word_up);
      word_up <= field_carry;
      word_down <= field_borrow;
      field <= field_next;
      bit_index <= bit_index + 2'd1;
    end
  end

  // store write, one cycle after the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_word <= '0;
      wr_field <= '0;
      wr_bit <= '0;
      wr_llr <= '0;
      phase_done <= 1'b0;
    end else begin
      wr_valid <= in_valid;
      wr_word <= word_base + WORD_W'(word_up) - WORD_W'(word_down);
      wr_field <= field;
      wr_bit <= bit_index;
      wr_llr <= in_llr;
      phase_done <= phase_end;
    end
  end

  a_beat_in_phase: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> active);

endmodule
