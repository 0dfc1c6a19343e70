module teq_dfe
  import teq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         burst_start,
  input  logic [1:0]                   burst_slots,
  input  logic [1:0]                   train_rounds,
  input  logic [3:0]                   mu_ff,
  input  logic [3:0]                   mu_fb,
  input  logic [3:0]                   mu_pass,
  input  logic [3:0]                   loop_kp,
  input  logic [3:0]                   loop_ki,
  input  logic [ACQ_STEP_W-1:0]        acq_step,
  input  logic [TAP_W-1:0]             cursor_init,
  input  logic [VAR_W-1:0]             var_threshold,

  input  logic                         core_train,
  output logic                         core_ready,
  input  logic                         core_pass,
  input  logic [1:0]                   core_pass_index,

  output logic                         rd_req,
  output logic [WORD_W-1:0]            rd_word,
  input  logic                         rd_valid,
  input  logic [59:0]                  rd_data,

  output logic [LANES-1:0]             lane_hold,
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0]             lane_update,
  output logic [LANES-1:0]             lane_fb,
  output logic [LANES-1:0][TAP_W-1:0]  lane_tap_r,
  output logic [LANES-1:0][TAP_W-1:0]  lane_tap_i,
  output logic [LANES-1:0][OPD_W-1:0]  lane_opd_r,
  output logic [LANES-1:0][OPD_W-1:0]  lane_opd_i,
  output logic [LANES-1:0][1:0]        lane_err_neg,
  output logic [LANES-1:0][OPD_W-1:0]  lane_upd_r,
  output logic [LANES-1:0][OPD_W-1:0]  lane_upd_i,
  output logic [LANES-1:0][3:0]        lane_mu,
  input  logic [LANES-1:0]             lane_prod_valid,
  input  logic [LANES-1:0][PROD_W-1:0] lane_prod_r,
  input  logic [LANES-1:0][PROD_W-1:0] lane_prod_i,
  input  logic [LANES-1:0][TAP_W-1:0]  lane_tap_new_r,
  input  logic [LANES-1:0][TAP_W-1:0]  lane_tap_new_i,

  input  logic                         soft_valid,
  output logic                         soft_ready,
  input  logic [U_W-1:0]               soft_mean_r,
  input  logic [U_W-1:0]               soft_mean_i,
  input  logic [VAR_W-1:0]             soft_var,

  output logic                         eq_valid,
  output logic [Y_W-1:0]               eq_y_r,
  output logic [Y_W-1:0]               eq_y_i,
  output logic                         eq_last,
  input  logic                         eq_stall,

  input  logic [4:0]                   tap_rd_index,
  output logic [15:0]                  tap_rd_value,
  output logic [15:0]                  freq_rd_value
);

  // schedule: lane l of cycle c takes product c * LANES + l of the run
  function automatic int schedule_length();
    for (int phase = 1; phase < TAPS; phase++) begin
      if ((phase * LANES) % TAPS == 0) begin
        return phase;
      end
    end
    return TAPS;
  endfunction

  localparam int PHASES = schedule_length();
  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int SAMPLE_W = 2 * OPD_W;
  localparam int FEED_W = 2 * U_W;
  localparam int TAP_PAIR_W = 2 * TAP_W;
  localparam int FEED_LEN = FB_TAPS + LMS_DELAY;
  localparam int PENDING_MAX = 3;
  localparam int WINDOW_BACK = WINDOW_LEN - CURSOR - 1;
  localparam int FILL_W = SYM_IDX_W + 1;
  localparam int FIELD_W = 2 * SMP_W;
  localparam int SUM_Y_W = Y_W + 3;
  localparam int TRAIN_LAST = PRE_LEN - 1;
  localparam int TRIG_W = 10;
  localparam int TURN_W = 2 * SMP_W + 1;
  localparam int LOOP_PROD_W = Y_W + 3;
  localparam int STEP_W = LOOP_ERR_W + 16;
  localparam int FREQ_SUM_W = STEP_W + 1;
  localparam int PASS_FIRST_FILL = PRE_LEN + CURSOR + 1;
  localparam int ACQ_LAST_FILL = PRE_LEN + ACQ_LEN + CURSOR;
  localparam int ACQ_SCORED_FILL = PASS_FIRST_FILL + ACQ_LEN - ACQ_SCORED;
  localparam logic [1:0] ACQ_DONE = 2'd3;

  // operand sources: the window front, window entries 1 to 16, feedback
  // operands 1 to 8, and the first feedback operand where it is soft
  localparam int SRC_FEED = WINDOW_LEN;
  localparam int SRC_SOFT = SRC_FEED + FEED_LEN + 1;
  localparam int SOURCES = SRC_SOFT + 1;

  function automatic int slot_position(int phase, int lane);
    return (phase * LANES + lane) % TAPS;
  endfunction

  function automatic bit slot_next(int phase, int lane);
    return (phase * LANES) % TAPS + lane >= TAPS;
  endfunction

  function automatic bit phase_closes(int phase);
    return (phase * LANES) % TAPS + LANES >= TAPS;
  endfunction

  // stream position k holds f_k below FF_TAPS, then b4, b3, b2, b1
  function automatic int feedback_index(int position);
    return TAPS - position;
  endfunction

  function automatic int operand_source(int phase, int lane);
    int position;
    position = slot_position(phase, lane);
    if (position < FF_TAPS) begin
      return slot_next(phase, lane) ? position : position + 1;
    end
    if (position == TAPS - 1) begin
      return SRC_SOFT;
    end
    return SRC_FEED + feedback_index(position);
  endfunction

  function automatic int update_source(int phase, int lane);
    int position;
    position = slot_position(phase, lane);
    if (position < FF_TAPS) begin
      return slot_next(phase, lane) ? position + LMS_DELAY : position + LMS_DELAY + 1;
    end
    return SRC_FEED + feedback_index(position) + LMS_DELAY;
  endfunction

  function automatic logic [PHASES-1:0] next_phases(int lane);
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = slot_next(phase, lane);
    end
    return mask;
  endfunction

  function automatic logic [PHASES-1:0] feedback_phases(int lane);
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = slot_position(phase, lane) >= FF_TAPS;
    end
    return mask;
  endfunction

  function automatic logic [PHASES-1:0] write_phases(int position, int lane);
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = slot_position(phase, lane) == position;
    end
    return mask;
  endfunction

  function automatic logic [PHASES-1:0] closing_phases();
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = phase_closes(phase);
    end
    return mask;
  endfunction

  // 64 times a corner level, {im, re}, negated where its flag is set
  function automatic logic [FEED_W-1:0] corner_feed(logic [1:0] neg);
    logic signed [U_W-1:0] part_re;
    logic signed [U_W-1:0] part_im;
    part_re = neg[0] ? -U_W'(3 * FB_UNIT) : U_W'(3 * FB_UNIT);
    part_im = neg[1] ? -U_W'(3 * FB_UNIT) : U_W'(3 * FB_UNIT);
    return {part_im, part_re};
  endfunction

  function automatic logic [1:0] preamble_neg(int symbol);
    return {PRE_PATTERN[2 * symbol + 1], PRE_PATTERN[2 * symbol]};
  endfunction

  function automatic logic [SAMPLE_W-1:0] widen_feed(logic [FEED_W-1:0] feed);
    logic signed [U_W-1:0] part_re;
    logic signed [U_W-1:0] part_im;
    part_re = feed[U_W-1:0];
    part_im = feed[FEED_W-1:U_W];
    return {OPD_W'(part_im), OPD_W'(part_re)};
  endfunction

  // slicer: level +-3 outside +-512, +-1 inside
  function automatic logic outer_level(logic [Y_W-1:0] value);
    if (value[Y_W-1]) begin
      return !(&value[Y_W-2:9]);
    end
    return |value[Y_W-2:9];
  endfunction

  function automatic logic [U_W-1:0] level_feed(logic neg, logic three);
    logic signed [U_W-1:0] magnitude;
    magnitude = three ? U_W'(3 * FB_UNIT) : U_W'(FB_UNIT);
    return neg ? -magnitude : magnitude;
  endfunction

  // sigma is -1 where y lies above 256 times the reference level
  function automatic logic error_neg(logic [Y_W-1:0] value, logic neg, logic three);
    logic signed [Y_W-1:0] reference;
    reference = three ? Y_W'(3 * LEVEL_UNIT) : Y_W'(LEVEL_UNIT);
    if (neg) begin
      reference = -reference;
    end
    return $signed(value) > reference;
  endfunction

  // |y - 256 d| of one part, at most 7424 where d is the slicer's level
  function automatic logic [Y_W-2:0] level_distance(logic [Y_W-1:0] value, logic three);
    logic signed [Y_W-1:0] level;
    logic signed [Y_W-1:0] difference;
    logic [Y_W-1:0]        magnitude;
    level = three ? Y_W'(3 * LEVEL_UNIT) : Y_W'(LEVEL_UNIT);
    if (value[Y_W-1]) begin
      level = -level;
    end
    difference = $signed(value) - level;
    magnitude = difference[Y_W-1] ? -difference : difference;
    return magnitude[Y_W-2:0];
  endfunction

  // sat14(asr(value, 8))
  function automatic logic [Y_W-1:0] saturate_sum(logic [ACC_W-1:0] value);
    if (value[ACC_W-1:Y_W+7] != {(ACC_W - Y_W - 7){value[ACC_W-1]}}) begin
      return {value[ACC_W-1], {(Y_W - 1){!value[ACC_W-1]}}};
    end
    return value[Y_W+7:8];
  endfunction

  // sat14(asr(value, 2))
  function automatic logic [Y_W-1:0] saturate_final(logic [SUM_Y_W-1:0] value);
    if (value[SUM_Y_W-1] != value[SUM_Y_W-2]) begin
      return {value[SUM_Y_W-1], {(Y_W - 1){!value[SUM_Y_W-1]}}};
    end
    return value[Y_W+1:2];
  endfunction

  // b1 times a level of magnitude 1 or 3, negated as its sign asks
  function automatic logic [SUM_Y_W-1:0] feedback_term(
    logic [Y_W-1:0] one,
    logic [Y_W-1:0] three,
    logic           pick_three,
    logic           negate
  );
    logic signed [Y_W-1:0] term;
    term = pick_three ? three : one;
    return SUM_Y_W'($signed(term ^ {Y_W{negate}}));
  endfunction

  // loop table, quarter wave at amplitude 256
  function automatic logic [8:0] loop_quarter(logic [6:0] index);
    case (index)
      7'd0: return 9'd0;
      7'd1: return 9'd6;
      7'd2: return 9'd13;
      7'd3: return 9'd19;
      7'd4: return 9'd25;
      7'd5: return 9'd31;
      7'd6: return 9'd38;
      7'd7: return 9'd44;
      7'd8: return 9'd50;
      7'd9: return 9'd56;
      7'd10: return 9'd62;
      7'd11: return 9'd68;
      7'd12: return 9'd74;
      7'd13: return 9'd80;
      7'd14: return 9'd86;
      7'd15: return 9'd92;
      7'd16: return 9'd98;
      7'd17: return 9'd104;
      7'd18: return 9'd109;
      7'd19: return 9'd115;
      7'd20: return 9'd121;
      7'd21: return 9'd126;
      7'd22: return 9'd132;
      7'd23: return 9'd137;
      7'd24: return 9'd142;
      7'd25: return 9'd147;
      7'd26: return 9'd152;
      7'd27: return 9'd157;
      7'd28: return 9'd162;
      7'd29: return 9'd167;
      7'd30: return 9'd172;
      7'd31: return 9'd177;
      7'd32: return 9'd181;
      7'd33: return 9'd185;
      7'd34: return 9'd190;
      7'd35: return 9'd194;
      7'd36: return 9'd198;
      7'd37: return 9'd202;
      7'd38: return 9'd206;
      7'd39: return 9'd209;
      7'd40: return 9'd213;
      7'd41: return 9'd216;
      7'd42: return 9'd220;
      7'd43: return 9'd223;
      7'd44: return 9'd226;
      7'd45: return 9'd229;
      7'd46: return 9'd231;
      7'd47: return 9'd234;
      7'd48: return 9'd237;
      7'd49: return 9'd239;
      7'd50: return 9'd241;
      7'd51: return 9'd243;
      7'd52: return 9'd245;
      7'd53: return 9'd247;
      7'd54: return 9'd248;
      7'd55: return 9'd250;
      7'd56: return 9'd251;
      7'd57: return 9'd252;
      7'd58: return 9'd253;
      7'd59: return 9'd254;
      7'd60: return 9'd255;
      7'd61: return 9'd255;
      7'd62: return 9'd256;
      7'd63: return 9'd256;
      7'd64: return 9'd256;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [TRIG_W-1:0] table_sine(logic [7:0] index);
    logic [6:0] offset;
    logic [TRIG_W-1:0] magnitude;
    offset = index[6] ? 7'd64 - 7'(index[5:0]) : 7'(index[5:0]);
    magnitude = TRIG_W'(loop_quarter(offset));
    return index[7] ? -magnitude : magnitude;
  endfunction

  // at the operands' own width; a product widened first maps to a full-width multiplier
  function automatic logic signed [OPD_W+TRIG_W-1:0] product_of(logic signed [OPD_W-1:0] part,
                                                                logic signed [TRIG_W-1:0] trig);
    return part * trig;
  endfunction

  function automatic logic [OPD_W-1:0] saturate_part(logic [TURN_W-9:0] value);
    if (value[TURN_W-9:OPD_W-1] != {(TURN_W - 7 - OPD_W){value[TURN_W-9]}}) begin
      return {value[TURN_W-9], {(OPD_W - 1){!value[TURN_W-9]}}};
    end
    return value[OPD_W-1:0];
  endfunction

  // y times a decision level of magnitude 1 or 3
  function automatic logic [LOOP_PROD_W-1:0] level_product(logic [Y_W-1:0] value, logic neg, logic three);
    logic signed [LOOP_PROD_W-1:0] product;
    product = LOOP_PROD_W'($signed(value));
    if (three) begin
      product = 3 * product;
    end
    return neg ? -product : product;
  endfunction

  function automatic logic [LOOP_ERR_W-1:0] clamp_error(logic [LOOP_PROD_W-1:0] value);
    if ($signed(value) > $signed(LOOP_PROD_W'(LOOP_ERR_LIMIT))) begin
      return LOOP_ERR_W'(LOOP_ERR_LIMIT);
    end
    if ($signed(value) < -$signed(LOOP_PROD_W'(LOOP_ERR_LIMIT))) begin
      return -LOOP_ERR_W'(LOOP_ERR_LIMIT);
    end
    return value[LOOP_ERR_W-1:0];
  endfunction

  // rsh(error * 2^16, shift), rounded half away from zero
  function automatic logic [STEP_W-1:0] loop_step(logic [LOOP_ERR_W-1:0] error, logic [4:0] shift);
    logic signed [STEP_W-1:0] scaled;
    logic signed [STEP_W-1:0] half;
    half = shift == 5'd0 ? '0 : STEP_W'((20'd1 << shift) >> 1) - STEP_W'(error[LOOP_ERR_W-1]);
    scaled = {error, 16'd0};
    return (scaled + half) >>> shift;
  endfunction

  function automatic logic [LOOP_FREQ_W-1:0] saturate_freq(logic [FREQ_SUM_W-1:0] value);
    if (value[FREQ_SUM_W-1:LOOP_FREQ_W-1] != {(FREQ_SUM_W - LOOP_FREQ_W + 1){value[FREQ_SUM_W-1]}}) begin
      return {value[FREQ_SUM_W-1], {(LOOP_FREQ_W - 1){!value[FREQ_SUM_W-1]}}};
    end
    return value[LOOP_FREQ_W-1:0];
  endfunction

  function automatic logic [WORD_W-1:0] last_word(logic [1:0] slots);
    case (slots)
      2'd1: return WORD_W'((SLOT_SYMBOLS + 2) / 3 - 1);
      2'd2: return WORD_W'((2 * SLOT_SYMBOLS + 2) / 3 - 1);
      default: return WORD_W'((3 * SLOT_SYMBOLS + 2) / 3 - 1);
    endcase
  endfunction

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_LOAD,
    RUN_READY,
    RUN_ISSUE,
    RUN_DRAIN,
    RUN_JUDGE
  } run_state_t;

  typedef struct packed {
    logic       known;
    logic       slice;
    logic [1:0] known_neg;
    logic       train;
    logic [1:0] ref_neg;
    logic       data;
    logic       last;
    logic       score;
  } symbol_info_t;

  logic advance;
  logic issue_clk;

  // run control
  run_state_t              run_state;
  run_state_t              run_state_next;
  logic                    run_train_next;
  logic [1:0]              rounds_left_next;
  logic                    pass_soft_next;
  logic                    run_train;
  logic [1:0]              rounds_left;
  logic                    pass_soft;
  logic [PHASE_BITS-1:0]   phase_q;
  logic [PHASES-1:0]       phase_hot;
  logic signed [FILL_W-1:0] fill;
  logic [2:0]              run_age;
  logic                    start_train;
  logic                    start_retrain;
  logic                    start_pass_load;
  logic                    start_run;
  logic                    drain_done;
  logic                    reads_idle;
  logic                    load_done;

  // acquisition
  logic                    acquire_next;
  logic                    acquire;
  logic [1:0]              hypothesis;
  logic                    judge;
  logic [LOOP_FREQ_W-1:0]  step_freq;
  logic [LOOP_FREQ_W-1:0]  acquire_freq;
  logic                    score_valid;
  logic [Y_W-1:0]          score_r;
  logic [Y_W-1:0]          score_i;
  logic                    score_three_r;
  logic                    score_three_i;
  logic                    symbol_distance_valid;
  logic [Y_W-1:0]          symbol_distance;
  logic [ACQ_DIST_W-1:0]   distance;
  logic [ACQ_DIST_W-1:0]   best_distance;
  logic [LOOP_FREQ_W-1:0]  best_freq;
  logic                    best_load;
  logic                    best_clk;

  // window and sample fetch
  logic [SAMPLE_W-1:0]     window_q [1:WINDOW_LEN];
  logic [59:0]             word_q [0:1];
  logic [1:0]              word_count;
  logic                    word_read;
  logic                    word_write;
  logic [1:0]              field_q;
  logic [WORD_W-1:0]       fetch_word;
  logic                    read_wait;
  logic                    read_next;
  logic                    front_outside;
  logic                    raw_ready;
  logic [SAMPLE_W-1:0]     raw_value;
  logic                    front_ready;
  logic [SAMPLE_W-1:0]     front_value;
  logic [59:0]             front_word;
  logic                    load_shift;
  logic                    shift;
  logic                    window_clk;
  logic                    consume;
  logic                    pop;

  // issue
  logic                    closes;
  logic                    at_last;
  logic                    close_ready;
  logic                    issue_go;
  logic                    closing;
  logic                    soft_used;
  logic [SAMPLE_W-1:0]     source [0:SOURCES-1];
  logic [LANES-1:0]        pick_next;
  logic [LANES-1:0]        pick_fb;
  logic [LANES-1:0]        pick_update;
  logic [LANES-1:0][TAP_PAIR_W-1:0] pick_tap;
  logic [LANES-1:0][SAMPLE_W-1:0]   pick_opd;
  logic [LANES-1:0][SAMPLE_W-1:0]   pick_upd;
  logic [PHASE_BITS-1:0]   issue_phase;
  logic                    issue_close;
  symbol_info_t            info_next;
  symbol_info_t            info_issue;

  // feedback history
  logic [FEED_W-1:0]       feed_q [1:FEED_LEN];
  logic [FEED_W-1:0]       feed_w [1:FEED_LEN];
  logic [1:0]              sigma_q [1:LMS_DELAY];
  logic [1:0]              sigma_w [1:LMS_DELAY];
  logic [PENDING_MAX:1]    decided_q;
  logic                    soft_first;
  logic                    known_first;
  logic [1:0]              lag;
  logic [1:0]              lag_written;
  logic                    push;
  logic [FEED_W-1:0]       push_feed;
  logic                    y_write;
  logic [FEED_W-1:0]       y_feed;
  logic [1:0]              y_sigma;
  logic [1:0]              train_neg;
  logic [LOOP_ERR_W-1:0]   error_q [1:LMS_DELAY];
  logic [LOOP_ERR_W-1:0]   error_w [1:LMS_DELAY];
  logic [LOOP_ERR_W-1:0]   y_error;

  // carrier loop
  logic [LOOP_PHASE_W-1:0] loop_phase;
  logic [LOOP_FREQ_W-1:0]  loop_freq;
  logic [3:0]              ff_step;
  logic                    loop_resume;
  logic                    loop_update;
  logic [1:0]              gear;
  logic                    gear_floor;
  logic [4:0]              integral_shift;
  logic [4:0]              proportional_shift;
  logic [STEP_W-1:0]       integral_step;
  logic [LOOP_FREQ_W-1:0]  freq_next;
  logic [STEP_W-1:0]       kick;
  logic [LOOP_FREQ_W-1:0]  freq_start;
  logic [LOOP_PHASE_W-1:0] phase_start;
  logic [LOOP_FREQ_W-1:0]  freq_add;
  logic [STEP_W-1:0]       kick_add;
  logic [LOOP_PHASE_W-1:0] phase_next;
  logic [LOOP_PHASE_W-1:0] phase_load;

  // taps
  logic [TAP_PAIR_W-1:0]   tap_q [0:TAPS-1];
  logic [TAP_PAIR_W-1:0]   tap_next [0:TAPS-1];
  logic [TAP_PAIR_W-1:0]   tap_init_value [0:TAPS-1];
  logic                    tap_init;
  logic [TAP_PAIR_W-1:0]   write_data [0:TAPS-1];
  logic [TAPS-1:0]         write_enable;
  logic [LANES-1:0]        write_lane [0:TAPS-1];
  logic [3:0]              read_position;
  logic [TAP_PAIR_W-1:0]   read_tap;

  // multiplier stages and lane sum
  logic [PHASE_BITS-1:0]   mult_phase;
  logic [PHASES-1:0]       mult_hot;
  logic [LANES-1:0]        mult_write;
  logic                    mult_busy;
  logic                    mult_close;
  symbol_info_t            info_mult;
  logic [PHASE_BITS-1:0]   sum_phase;
  logic [PHASES-1:0]       sum_hot;
  logic                    sum_close;
  logic [LANES-1:0]        sum_next_lane;
  logic signed [ACC_W-1:0] acc_r;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] sum_cur_r;
  logic signed [ACC_W-1:0] sum_cur_i;
  logic signed [ACC_W-1:0] sum_new_r;
  logic signed [ACC_W-1:0] sum_new_i;
  logic signed [ACC_W-1:0] total_r;
  logic signed [ACC_W-1:0] total_i;

  // feedback tap 1 and slicer
  logic                    y0_valid;
  logic [Y_W-1:0]          y0_r;
  logic [Y_W-1:0]          y0_i;
  symbol_info_t            info_y0;
  logic [Y_W-1:0]          b1_one_r;
  logic [Y_W-1:0]          b1_three_r;
  logic [Y_W-1:0]          b1_one_i;
  logic [Y_W-1:0]          b1_three_i;
  logic                    prev_neg_r;
  logic                    prev_neg_i;
  logic                    prev_three_r;
  logic                    prev_three_i;
  logic [SUM_Y_W-1:0]      final_sum_r;
  logic [SUM_Y_W-1:0]      final_sum_i;
  logic [Y_W-1:0]          y_next_r;
  logic [Y_W-1:0]          y_next_i;
  logic                    y_valid;
  logic [Y_W-1:0]          y_r;
  logic [Y_W-1:0]          y_i;
  logic                    y_train;
  logic [1:0]              y_ref_neg;
  logic                    y_data;
  logic                    y_last;
  logic                    y_score;
  logic                    y_neg_r;
  logic                    y_neg_i;
  logic                    y_three_r;
  logic                    y_three_i;

  assign advance = !eq_stall;
  assign lane_hold = {LANES{eq_stall}};

  // run control, a new run clears the fetch buffer, so no read may still be on its way. The
  // drain of an acquisition run also waits until its last slicer distance is summed
  assign reads_idle = !rd_req && !read_wait && !rd_valid;
  assign start_train = core_train && (run_state == RUN_IDLE || core_ready);
  assign start_retrain = run_state == RUN_JUDGE;
  assign drain_done = !(|lane_valid) && !mult_busy && !(|lane_prod_valid) && !y0_valid && !y_valid && reads_idle
                      && !score_valid && !symbol_distance_valid;
  assign load_done = load_shift && fill == (run_train ? FILL_W'(CURSOR) : FILL_W'(PRE_LEN + CURSOR));
  assign start_pass_load = run_state == RUN_DRAIN && drain_done && run_train && rounds_left == 2'd0;
  assign start_run = start_train || start_retrain || (run_state == RUN_DRAIN && drain_done && run_train);
  assign core_ready = run_state == RUN_READY && reads_idle;

  always_comb begin
    run_state_next = run_state;
    run_train_next = run_train;
    rounds_left_next = rounds_left;
    pass_soft_next = pass_soft;
    acquire_next = acquire;
    case (run_state)
      RUN_LOAD: begin
        if (load_done) begin
          run_state_next = run_train || acquire ? RUN_ISSUE : RUN_READY;
        end
      end
      RUN_READY: begin
        if (core_pass) begin
          run_state_next = RUN_ISSUE;
          pass_soft_next = core_pass_index != 2'd0;
        end
      end
      RUN_ISSUE: begin
        if (closing && at_last) begin
          run_state_next = RUN_DRAIN;
        end
      end
      RUN_DRAIN: begin
        if (drain_done) begin
          if (run_train) begin
            run_state_next = RUN_LOAD;
          end else if (acquire) begin
            run_state_next = RUN_JUDGE;
          end else begin
            run_state_next = RUN_IDLE;
          end
          run_train_next = run_train && rounds_left != 2'd0;
          rounds_left_next = rounds_left - 2'(rounds_left != 2'd0);
          pass_soft_next = 1'b0;
          acquire_next = start_pass_load ? hypothesis != ACQ_DONE : acquire;
        end
      end
      default: begin
      end
    endcase
    if (start_train || start_retrain) begin
      run_state_next = RUN_LOAD;
      run_train_next = 1'b1;
      rounds_left_next = train_rounds;
      pass_soft_next = 1'b0;
      acquire_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      run_train <= 1'b0;
      rounds_left <= 2'd0;
      pass_soft <= 1'b0;
      acquire <= 1'b0;
    end else begin
      run_state <= run_state_next;
      run_train <= run_train_next;
      rounds_left <= rounds_left_next;
      pass_soft <= pass_soft_next;
      acquire <= acquire_next;
    end
  end

  // sample fetch, two words deep, a read at most every other cycle
  assign front_outside = fill[FILL_W-1] || fill[SYM_IDX_W-1:11] >= burst_slots;
  assign raw_ready = front_outside || word_count != 2'd0;
  assign front_word = word_q[word_read];

  always_comb begin
    if (front_outside) begin
      raw_value = '0;
    end else if (field_q == 2'd2) begin
      raw_value = front_word[2 * FIELD_W +: SAMPLE_W];
    end else if (field_q == 2'd1) begin
      raw_value = front_word[FIELD_W +: SAMPLE_W];
    end else begin
      raw_value = front_word[SAMPLE_W-1:0];
    end
  end

  // rotation stage, the front symbol turned back by the loop phase. The raw front and
  // the phase hold from one shift to the next
  if (LANES == 2) begin : g_turn_serial
    // eight cycles a symbol leave room for one registered multiplier: the table runs a
    // step ahead of the products (x_re C, x_im S, x_im C, x_re S), and each part adds
    // its pair from 128 a step behind them, so the front is ready seven cycles after a shift
    logic [2:0]               step;
    logic signed [TRIG_W-1:0] trig;
    logic signed [OPD_W-1:0]  operand;
    logic signed [OPD_W+TRIG_W-1:0] product;
    logic signed [TURN_W-1:0] sum;
    logic signed [TURN_W-1:0] acc;
    logic [OPD_W-1:0]         part_re;

    assign operand = step == 3'd1 || step == 3'd4 ? raw_value[OPD_W-1:0] : raw_value[SAMPLE_W-1:OPD_W];
    assign sum = step == 3'd3 ? acc + TURN_W'(product) : acc - TURN_W'(product);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        front_ready <= 1'b0;
        front_value <= '0;
        step <= '0;
        trig <= '0;
        product <= '0;
        acc <= '0;
        part_re <= '0;
      end else if (start_run || shift) begin
        front_ready <= 1'b0;
        step <= '0;
      end else if (!front_ready && raw_ready) begin
        step <= step + 1'b1;
        trig <= table_sine(loop_phase[LOOP_PHASE_W-1 -: 8] + (step[0] ? 8'd0 : 8'd64));
        product <= product_of(operand, trig);
        if (step == 3'd2 || step == 3'd4) begin
          acc <= TURN_W'(product) + TURN_W'(128);
        end
        if (step == 3'd3) begin
          part_re <= saturate_part(sum[TURN_W-1:8]);
        end
        if (step == 3'd5) begin
          front_value <= {saturate_part(sum[TURN_W-1:8]), part_re};
          front_ready <= 1'b1;
        end
      end
    end

    a_turn_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !front_ready && step != 3'd0 |-> $stable(raw_value) && $stable(loop_phase));
  end else begin : g_turn_parallel
    // fewer cycles a symbol: all four products at once, from a table loaded with the phase
    logic signed [TRIG_W-1:0] cosine;
    logic signed [TRIG_W-1:0] sine;
    logic signed [TURN_W-1:0] sum_re;
    logic signed [TURN_W-1:0] sum_im;

    assign sum_re = TURN_W'(product_of(raw_value[OPD_W-1:0], cosine))
                  + TURN_W'(product_of(raw_value[SAMPLE_W-1:OPD_W], sine)) + TURN_W'(128);
    assign sum_im = TURN_W'(product_of(raw_value[SAMPLE_W-1:OPD_W], cosine))
                  - TURN_W'(product_of(raw_value[OPD_W-1:0], sine)) + TURN_W'(128);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cosine <= table_sine(8'd64);
        sine <= '0;
      end else if (start_run || shift) begin
        cosine <= table_sine(phase_load[LOOP_PHASE_W-1 -: 8] + 8'd64);
        sine <= table_sine(phase_load[LOOP_PHASE_W-1 -: 8]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        front_ready <= 1'b0;
        front_value <= '0;
      end else if (start_run || shift) begin
        front_ready <= 1'b0;
      end else if (!front_ready && raw_ready) begin
        front_value <= {saturate_part(sum_im[TURN_W-1:8]), saturate_part(sum_re[TURN_W-1:8])};
        front_ready <= 1'b1;
      end
    end

    a_loop_table: assert property (@(posedge clk) disable iff (!rst_n)
      sine == table_sine(loop_phase[LOOP_PHASE_W-1 -: 8])
      && cosine == table_sine(loop_phase[LOOP_PHASE_W-1 -: 8] + 8'd64));
  end

  assign load_shift = advance && run_state == RUN_LOAD && front_ready;
  assign shift = load_shift || closing;
  assign consume = shift && !front_outside;
  assign pop = consume && field_q == 2'd2;
  assign rd_word = fetch_word;
  assign read_next = (run_state == RUN_LOAD || run_state == RUN_ISSUE) && !rd_req
                     && fetch_word <= last_word(burst_slots)
                     && 3'(word_count) + 3'(rd_valid) + 3'(read_wait) <= 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      read_wait <= 1'b0;
      fetch_word <= '0;
    end else begin
      rd_req <= read_next;
      read_wait <= rd_req;
      if (rd_req) begin
        fetch_word <= fetch_word + 1'b1;
      end
      if (start_run) begin
        fetch_word <= start_pass_load ? WORD_W'((PRE_LEN - WINDOW_BACK) / 3) : '0;
      end
    end
  end

  // word buffer, each word on a clock gated by its load
  for (genvar k = 0; k < 2; k++) begin : g_word
    logic load;
    logic word_clk;

    assign load = rd_valid && word_write == 1'(k);

    teq_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q[k] <= '0;
      end else begin
        word_q[k] <= rd_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 1'b0;
    end else begin
      if (rd_valid) begin
        word_write <= !word_write;
      end
      if (start_run) begin
        word_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      word_read <= 1'b0;
      field_q <= 2'd0;
    end else begin
      word_count <= word_count + 2'(rd_valid) - 2'(pop);
      if (consume) begin
        field_q <= pop ? 2'd0 : field_q + 2'd1;
        word_read <= word_read ^ pop;
      end
      if (start_run) begin
        word_count <= 2'd0;
        word_read <= 1'b0;
        field_q <= start_pass_load ? 2'((PRE_LEN - WINDOW_BACK) % 3) : 2'd0;
      end
    end
  end

  // feedforward window, r(s + 8) in entry 1 down to r(s - 7) in entry 16
  teq_clock_gate u_window_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= WINDOW_LEN; j++) begin
        window_q[j] <= '0;
      end
    end else begin
      window_q[1] <= front_value;
      for (int j = 2; j <= WINDOW_LEN; j++) begin
        window_q[j] <= window_q[j - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      phase_q <= '0;
      run_age <= '0;
    end else begin
      if (shift) begin
        fill <= fill + 1'b1;
      end
      if (issue_go) begin
        phase_q <= phase_q == PHASE_BITS'(PHASES - 1) ? '0 : phase_q + 1'b1;
      end
      if (closing && run_age != 3'(LMS_DELAY)) begin
        run_age <= run_age + 1'b1;
      end
      if (start_run) begin
        fill <= start_pass_load ? FILL_W'(PRE_LEN - WINDOW_BACK) : -FILL_W'(WINDOW_BACK);
        phase_q <= '0;
        run_age <= '0;
      end
    end
  end

  // carrier loop steps, from the error of s - 4, which stands in its entry from the
  // cycle before the closing of s (a_loop_error_ready)
  // behind an acquisition a pass starts from an acquired frequency and skips stage 0. The
  // flag is registered to keep the setting off the loop's step path, and stands long before
  // the first loop update of a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_floor <= 1'b0;
    end else begin
      gear_floor <= !acquire && acq_step != '0;
    end
  end

  assign gear = fill >= FILL_W'(PASS_FIRST_FILL + LOOP_STAGE_2) ? 2'd2
              : fill >= FILL_W'(PASS_FIRST_FILL + LOOP_STAGE_1) || gear_floor ? 2'd1 : 2'd0;
  assign integral_shift = 5'(loop_ki) + 5'({gear, 1'b0});
  assign proportional_shift = 5'(loop_kp) + 5'(gear);
  assign integral_step = loop_ki == LOOP_OFF ? '0 : loop_step(error_q[LMS_DELAY], integral_shift);

  if (LANES == 2) begin : g_step_direct
    assign freq_next = saturate_freq(FREQ_SUM_W'($signed(loop_freq)) + FREQ_SUM_W'($signed(integral_step)));
    assign kick = loop_kp == LOOP_OFF ? '0 : loop_step(error_q[LMS_DELAY], proportional_shift);
  end else begin : g_step_registered
    // closings come two cycles apart, so the steps are taken in the cycle before, to
    // keep the shifters and the saturation off the phase adder and the table behind it
    logic [LOOP_FREQ_W-1:0] freq_q;
    logic [STEP_W-1:0]      kick_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_q <= '0;
        kick_q <= '0;
      end else begin
        freq_q <= saturate_freq(FREQ_SUM_W'($signed(loop_freq)) + FREQ_SUM_W'($signed(integral_step)));
        kick_q <= loop_kp == LOOP_OFF ? '0 : loop_step(error_q[LMS_DELAY], proportional_shift);
      end
    end

    assign freq_next = freq_q;
    assign kick = kick_q;
  end

  // acquisition runs, from 0, +ACQ_STEP and -ACQ_STEP, each after a training of its own
  // from cleared taps, ahead of the first training of a burst's first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis <= ACQ_DONE;
    end else if (start_train) begin
      hypothesis <= acq_step != '0 && !loop_resume ? 2'd0 : ACQ_DONE;
    end else if (start_retrain) begin
      hypothesis <= hypothesis + 2'd1;
    end
  end

  assign step_freq = {1'b0, acq_step, 16'd0};

  always_comb begin
    case (hypothesis)
      2'd0: acquire_freq = step_freq;
      2'd1: acquire_freq = -step_freq;
      default: acquire_freq = best_freq;
    endcase
  end

  // loop phase and frequency, a run starting at phase (first - 23) w0
  assign loop_update = !run_train && run_age == 3'(LMS_DELAY);
  always_comb begin
    if (start_retrain) begin
      freq_start = acquire_freq;
    end else if (start_train && !loop_resume) begin
      freq_start = '0;
    end else begin
      freq_start = loop_freq;
    end
  end
  assign phase_start = (LOOP_PHASE_W'($signed(freq_start)) << 3) + LOOP_PHASE_W'($signed(freq_start))
                       - (start_pass_load ? '0 : LOOP_PHASE_W'($signed(freq_start)) << 5);
  assign freq_add = loop_update ? freq_next : loop_freq;
  assign kick_add = loop_update ? kick : '0;
  assign phase_next = loop_phase + LOOP_PHASE_W'($signed(freq_add)) + LOOP_PHASE_W'($signed(kick_add));
  assign phase_load = start_run ? phase_start : phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_phase <= '0;
      loop_freq <= '0;
    end else if (start_run || shift) begin
      loop_phase <= phase_load;
      if (start_run) begin
        loop_freq <= freq_start;
      end else if (loop_update) begin
        loop_freq <= freq_next;
      end
    end
  end

  // a later pass and its training start from the frequency that the pass before ended with
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_resume <= 1'b0;
    end else if (burst_start) begin
      loop_resume <= 1'b0;
    end else if (start_pass_load) begin
      loop_resume <= 1'b1;
    end
  end

  assign freq_rd_value = loop_freq[LOOP_FREQ_W-1 -: 16];

  // issue: the soft value of a symbol is taken in the cycle before its last product
  assign phase_hot = PHASES'(1) << phase_q;
  assign closes = |(phase_hot & closing_phases());
  assign at_last = fill == (run_train ? FILL_W'(TRAIN_LAST + CURSOR + 1)
                          : acquire ? FILL_W'(ACQ_LAST_FILL)
                          : FILL_W'({burst_slots, 11'd0}) + FILL_W'(CURSOR));
  assign close_ready = front_ready && (!pass_soft || soft_valid);
  assign issue_go = advance && run_state == RUN_ISSUE && (!closes || close_ready);
  assign closing = issue_go && closes;
  assign soft_ready = advance && run_state == RUN_ISSUE && closes && front_ready && pass_soft;
  assign soft_used = closing && pass_soft && $signed({soft_var[VAR_W-1], soft_var}) < $signed({1'b0, var_threshold});

  always_comb begin
    source[0] = front_value;
    for (int j = 1; j <= WINDOW_LEN; j++) begin
      source[j] = window_q[j];
    end
    for (int m = 1; m <= FEED_LEN; m++) begin
      source[SRC_FEED + m] = widen_feed(feed_w[m]);
    end
    source[SRC_SOFT] = soft_first ? widen_feed(feed_w[1]) : '0;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_next[lane] = |(phase_hot & next_phases(lane));
      pick_fb[lane] = |(phase_hot & feedback_phases(lane));
      pick_update[lane] = pick_next[lane] ? run_age >= 3'(LMS_DELAY - 1) : run_age == 3'(LMS_DELAY);
      pick_tap[lane] = '0;
      pick_opd[lane] = '0;
      pick_upd[lane] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase_hot[phase]) begin
          pick_tap[lane] |= tap_next[slot_position(phase, lane)];
          pick_opd[lane] |= source[operand_source(phase, lane)];
          pick_upd[lane] |= source[update_source(phase, lane)];
        end
      end
    end
  end

  assign train_neg = PRE_PATTERN[{5'(fill - FILL_W'(CURSOR + 1)), 1'b0} +: 2];

  always_comb begin
    info_next.known = known_first;
    info_next.slice = decided_q[1];
    info_next.known_neg = ~{feed_w[1][FEED_W-1], feed_w[1][U_W-1]};
    info_next.train = run_train;
    info_next.ref_neg = train_neg;
    info_next.data = !run_train && !acquire;
    info_next.last = !run_train && !acquire && at_last;
    info_next.score = acquire && fill >= FILL_W'(ACQ_SCORED_FILL);
  end

  teq_clock_gate u_issue_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_update <= '0;
      lane_fb <= '0;
      lane_err_neg <= '0;
      lane_tap_r <= '0;
      lane_tap_i <= '0;
      lane_opd_r <= '0;
      lane_opd_i <= '0;
      lane_upd_r <= '0;
      lane_upd_i <= '0;
      issue_phase <= '0;
      issue_close <= 1'b0;
      info_issue <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= issue_go && !(pick_next[lane] && at_last);
        lane_update[lane] <= pick_update[lane];
        lane_err_neg[lane] <= (pick_next[lane] ? sigma_w[LMS_DELAY - 1] : sigma_w[LMS_DELAY]) ^ {2{pick_fb[lane]}};
        lane_fb[lane] <= pick_fb[lane];
        lane_tap_r[lane] <= pick_tap[lane][TAP_W-1:0];
        lane_tap_i[lane] <= pick_tap[lane][TAP_PAIR_W-1:TAP_W];
        lane_opd_r[lane] <= pick_opd[lane][OPD_W-1:0];
        lane_opd_i[lane] <= pick_opd[lane][SAMPLE_W-1:OPD_W];
        lane_upd_r[lane] <= pick_upd[lane][OPD_W-1:0];
        lane_upd_i[lane] <= pick_upd[lane][SAMPLE_W-1:OPD_W];
      end
      issue_phase <= phase_q;
      issue_close <= closing;
      if (closing) begin
        info_issue <= info_next;
      end
    end
  end

  // feedforward step of the run, registered beside run_train to keep the select off the lanes' update path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ff_step <= '0;
    end else begin
      ff_step <= run_train_next ? mu_ff : mu_pass;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mu
    assign lane_mu[lane] = lane_fb[lane] ? mu_fb : ff_step;
  end

  // feedback history, -u(s - 1) in entry 1. The operands are held negated so
  // that the lane products subtract, and feedback lanes get the error sign
  // inverted to update with u itself. Decisions and error signs land in the
  // oldest record that still waits for its symbol's y.
  assign push = closing;
  assign y_write = advance && y_valid;
  assign lag_written = lag - 2'(y_write);

  always_comb begin
    if (run_train) begin
      push_feed = corner_feed(~train_neg);
    end else if (soft_used) begin
      push_feed = {-soft_mean_i, -soft_mean_r};
    end else begin
      push_feed = '0;
    end
  end

  always_comb begin
    for (int m = 1; m <= FEED_LEN; m++) begin
      feed_w[m] = feed_q[m];
    end
    for (int m = 1; m <= LMS_DELAY; m++) begin
      sigma_w[m] = sigma_q[m];
      error_w[m] = error_q[m];
    end
    for (int m = 1; m <= PENDING_MAX; m++) begin
      if (y_write && lag == 2'(m)) begin
        sigma_w[m] = y_sigma;
        error_w[m] = y_error;
        if (decided_q[m]) begin
          feed_w[m] = y_feed;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 1; m <= FEED_LEN; m++) begin
        feed_q[m] <= '0;
      end
      for (int m = 1; m <= LMS_DELAY; m++) begin
        sigma_q[m] <= '0;
        error_q[m] <= '0;
      end
      decided_q <= '0;
      soft_first <= 1'b0;
      known_first <= 1'b0;
      lag <= '0;
    end else if (start_run) begin
      for (int m = 1; m <= FEED_LEN; m++) begin
        feed_q[m] <= start_pass_load ? corner_feed(~preamble_neg(PRE_LEN - m)) : '0;
      end
      decided_q <= '0;
      soft_first <= 1'b0;
      known_first <= start_pass_load;
    end else begin
      for (int m = 1; m <= FEED_LEN; m++) begin
        feed_q[m] <= feed_w[m];
      end
      for (int m = 1; m <= LMS_DELAY; m++) begin
        sigma_q[m] <= sigma_w[m];
        error_q[m] <= error_w[m];
      end
      lag <= lag_written + 2'(push);
      if (push) begin
        feed_q[1] <= push_feed;
        for (int m = 2; m <= FEED_LEN; m++) begin
          feed_q[m] <= feed_w[m - 1];
        end
        sigma_q[1] <= '0;
        error_q[1] <= '0;
        for (int m = 2; m <= LMS_DELAY; m++) begin
          sigma_q[m] <= sigma_w[m - 1];
          error_q[m] <= error_w[m - 1];
        end
        decided_q <= {decided_q[PENDING_MAX-1:1], !run_train && !soft_used};
        soft_first <= soft_used;
        known_first <= run_train;
      end
    end
  end

  // tap store, written back from the lane that updated each tap
  assign tap_init = start_train || start_retrain;
  assign mult_hot = PHASES'(1) << mult_phase;

  always_comb begin
    for (int position = 0; position < TAPS; position++) begin
      write_data[position] = '0;
      write_enable[position] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[position][lane] = |(mult_hot & write_phases(position, lane));
        write_enable[position] |= advance && write_lane[position][lane] && mult_write[lane];
        if (write_lane[position][lane]) begin
          write_data[position] |= {lane_tap_new_i[lane], lane_tap_new_r[lane]};
        end
      end
      tap_next[position] = write_enable[position] ? write_data[position] : tap_q[position];
      tap_init_value[position] = '0;
    end
    tap_init_value[CURSOR] = {TAP_W'(0), cursor_init};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < TAPS; position++) begin
        tap_q[position] <= '0;
      end
    end else begin
      for (int position = 0; position < TAPS; position++) begin
        tap_q[position] <= tap_init ? tap_init_value[position] : tap_next[position];
      end
    end
  end

  // read-back, register order f0 to f11 then b1 to b4
  assign read_position = tap_rd_index[4:1] < 4'(FF_TAPS) ? tap_rd_index[4:1]
                                                         : 4'(TAPS + FF_TAPS - 1) - tap_rd_index[4:1];
  assign read_tap = tap_q[read_position];

  always_comb begin
    if (tap_rd_index[0]) begin
      tap_rd_value = 16'($signed(read_tap[TAP_PAIR_W-1:TAP_W]));
    end else begin
      tap_rd_value = 16'($signed(read_tap[TAP_W-1:0]));
    end
  end

  // multiplier stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_phase <= '0;
      mult_write <= '0;
      mult_busy <= 1'b0;
      mult_close <= 1'b0;
      info_mult <= '0;
      sum_phase <= '0;
      sum_close <= 1'b0;
    end else if (advance) begin
      mult_phase <= issue_phase;
      mult_write <= lane_valid & lane_update;
      mult_busy <= |lane_valid;
      mult_close <= issue_close;
      if (issue_close) begin
        info_mult <= info_issue;
      end
      sum_phase <= mult_phase;
      sum_close <= mult_close;
    end
  end

  // lane sum, the products of the next symbol start a new sum
  assign sum_hot = PHASES'(1) << sum_phase;

  always_comb begin
    sum_cur_r = '0;
    sum_cur_i = '0;
    sum_new_r = '0;
    sum_new_i = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_next_lane[lane] = |(sum_hot & next_phases(lane));
      if (lane_prod_valid[lane] && !sum_next_lane[lane]) begin
        sum_cur_r += ACC_W'($signed(lane_prod_r[lane]));
        sum_cur_i += ACC_W'($signed(lane_prod_i[lane]));
      end
      if (lane_prod_valid[lane] && sum_next_lane[lane]) begin
        sum_new_r += ACC_W'($signed(lane_prod_r[lane]));
        sum_new_i += ACC_W'($signed(lane_prod_i[lane]));
      end
    end
  end

  assign total_r = acc_r + sum_cur_r;
  assign total_i = acc_i + sum_cur_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_r <= '0;
      acc_i <= '0;
      y0_valid <= 1'b0;
      y0_r <= '0;
      y0_i <= '0;
      info_y0 <= '0;
    end else if (advance) begin
      y0_valid <= sum_close;
      if (sum_close) begin
        acc_r <= sum_new_r;
        acc_i <= sum_new_i;
        y0_r <= saturate_sum(total_r);
        y0_i <= saturate_sum(total_i);
        info_y0 <= info_mult;
      end else begin
        acc_r <= total_r;
        acc_i <= total_i;
      end
    end
  end

  // b1 of the closing symbol, taken from the store in the cycle before its
  // write-back, so that it holds until the symbol's final sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_one_r <= '0;
      b1_three_r <= '0;
      b1_one_i <= '0;
      b1_three_i <= '0;
    end else if (advance && mult_close) begin
      b1_one_r <= Y_W'($signed(tap_q[TAPS-1][TAP_W-1:0]));
      b1_three_r <= 3 * Y_W'($signed(tap_q[TAPS-1][TAP_W-1:0]));
      b1_one_i <= Y_W'($signed(tap_q[TAPS-1][TAP_PAIR_W-1:TAP_W]));
      b1_three_i <= 3 * Y_W'($signed(tap_q[TAPS-1][TAP_PAIR_W-1:TAP_W]));
    end
  end

  // feedback tap 1 by the slicer path, one cycle from the previous y
  always_comb begin
    if (info_y0.known) begin
      prev_neg_r = info_y0.known_neg[0];
      prev_neg_i = info_y0.known_neg[1];
      prev_three_r = 1'b1;
      prev_three_i = 1'b1;
    end else begin
      prev_neg_r = y_r[Y_W-1];
      prev_neg_i = y_i[Y_W-1];
      prev_three_r = outer_level(y_r);
      prev_three_i = outer_level(y_i);
    end
  end

  // 4 y0 - b1 d, in carry-save form: each negated term is inverted, and both
  // increments go into the two low bits of 4 y0, which are zero
  assign final_sum_r = {y0_r[Y_W-1], y0_r, 2'(!prev_neg_r) + 2'(prev_neg_i)}
                       + feedback_term(b1_one_r, b1_three_r, prev_three_r, !prev_neg_r)
                       + feedback_term(b1_one_i, b1_three_i, prev_three_i, prev_neg_i);
  assign final_sum_i = {y0_i[Y_W-1], y0_i, 2'(!prev_neg_i) + 2'(!prev_neg_r)}
                       + feedback_term(b1_one_r, b1_three_r, prev_three_i, !prev_neg_i)
                       + feedback_term(b1_one_i, b1_three_i, prev_three_r, !prev_neg_r);

  always_comb begin
    if (info_y0.known || info_y0.slice) begin
      y_next_r = saturate_final(final_sum_r);
      y_next_i = saturate_final(final_sum_i);
    end else begin
      y_next_r = y0_r;
      y_next_i = y0_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_r <= '0;
      y_i <= '0;
      y_train <= 1'b0;
      y_ref_neg <= '0;
      y_data <= 1'b0;
      y_last <= 1'b0;
      y_score <= 1'b0;
    end else if (advance) begin
      y_valid <= y0_valid;
      if (y0_valid) begin
        y_r <= y_next_r;
        y_i <= y_next_i;
        y_train <= info_y0.train;
        y_ref_neg <= info_y0.ref_neg;
        y_data <= info_y0.data;
        y_last <= info_y0.last;
        y_score <= info_y0.score;
      end
    end
  end

  // decision and error sign of the symbol in the output register
  assign y_neg_r = y_r[Y_W-1];
  assign y_neg_i = y_i[Y_W-1];
  assign y_three_r = outer_level(y_r);
  assign y_three_i = outer_level(y_i);
  assign y_feed = {level_feed(!y_neg_i, y_three_i), level_feed(!y_neg_r, y_three_r)};

  always_comb begin
    if (y_train) begin
      y_sigma[0] = error_neg(y_r, y_ref_neg[0], 1'b1);
      y_sigma[1] = error_neg(y_i, y_ref_neg[1], 1'b1);
    end else begin
      y_sigma[0] = error_neg(y_r, y_neg_r, y_three_r);
      y_sigma[1] = error_neg(y_i, y_neg_i, y_three_i);
    end
  end

  // phase error against the decision, y_im dI - y_re dQ
  assign y_error = clamp_error(level_product(y_i, y_neg_r, y_three_r) - level_product(y_r, y_neg_i, y_three_i));

  assign eq_valid = y_valid && y_data;
  assign eq_last = y_valid && y_last;
  assign eq_y_r = y_r;
  assign eq_y_i = y_i;

  // slicer distance of an acquisition run, from y and its decision registered off the
  // slicer path. 512 symbols of at most 2 * 7424 each keep the sum below 2^23
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_r <= '0;
      score_i <= '0;
      score_three_r <= 1'b0;
      score_three_i <= 1'b0;
    end else begin
      score_valid <= y_write && y_score;
      if (y_write && y_score) begin
        score_r <= y_r;
        score_i <= y_i;
        score_three_r <= y_three_r;
        score_three_i <= y_three_i;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_distance_valid <= 1'b0;
      symbol_distance <= '0;
    end else begin
      symbol_distance_valid <= score_valid;
      if (score_valid) begin
        symbol_distance <= Y_W'(level_distance(score_r, score_three_r)) + Y_W'(level_distance(score_i, score_three_i));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else if (start_run) begin
      distance <= '0;
    end else if (symbol_distance_valid) begin
      distance <= distance + ACQ_DIST_W'(symbol_distance);
    end
  end

  // the run with the least distance is kept, the first of equal ones. It is judged as the
  // drain ends, a cycle before the next training reads best_freq
  assign judge = run_state == RUN_DRAIN && drain_done && acquire;

  assign best_load = judge && (hypothesis == 2'd0 || distance < best_distance);

  teq_clock_gate u_best_gate (
    .clk(clk),
    .enable(best_load),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_distance <= '0;
      best_freq <= '0;
    end else begin
      best_distance <= distance;
      best_freq <= loop_freq;
    end
  end


  // checks: operands wait for no decision and no error sign, and the
  // slicer path sees y of the symbol just before
  logic [FEED_LEN:1]      pending_q;
  logic [FEED_LEN:1]      pending_w;
  logic [LANES-1:0]       operand_waits;
  logic [LANES-1:0]       update_waits;
  logic [LANES-1:0]       error_waits;
  logic [SYM_IDX_W-1:0]   symbol_issue;
  logic [SYM_IDX_W-1:0]   symbol_mult;
  logic [SYM_IDX_W-1:0]   symbol_y0;
  logic [SYM_IDX_W-1:0]   symbol_y;
  logic [LMS_DELAY:1]     error_pending_q;
  logic [LMS_DELAY:1]     error_pending_w;
  logic                   loop_source_ready;

  always_comb begin
    pending_w = pending_q;
    if (y_write) begin
      pending_w[lag] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      operand_waits[lane] = 1'b0;
      update_waits[lane] = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase_hot[phase] && operand_source(phase, lane) > SRC_FEED && operand_source(phase, lane) < SRC_SOFT) begin
          operand_waits[lane] = pending_w[operand_source(phase, lane) - SRC_FEED];
        end
        if (phase_hot[phase] && update_source(phase, lane) > SRC_FEED) begin
          update_waits[lane] = pending_w[update_source(phase, lane) - SRC_FEED];
        end
      end
      error_waits[lane] = int'(lag_written) >= (pick_next[lane] ? LMS_DELAY - 1 : LMS_DELAY);
    end
  end

  always_comb begin
    error_pending_w = error_pending_q;
    if (y_write) begin
      error_pending_w[lag] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= '0;
      loop_source_ready <= 1'b0;
    end else begin
      error_pending_q <= error_pending_w;
      if (start_run) begin
        error_pending_q <= '0;
      end else if (push) begin
        error_pending_q <= {error_pending_w[LMS_DELAY-1:1], 1'b1};
      end
      loop_source_ready <= !push && !error_pending_q[LMS_DELAY];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      symbol_issue <= '0;
      symbol_mult <= '0;
      symbol_y0 <= '0;
      symbol_y <= '0;
    end else begin
      pending_q <= pending_w;
      if (start_run) begin
        pending_q <= '0;
      end else if (push) begin
        pending_q <= {pending_w[FEED_LEN-1:1], !run_train && !soft_used};
      end
      if (closing) begin
        symbol_issue <= SYM_IDX_W'(fill - FILL_W'(CURSOR + 1));
      end
      if (advance && issue_close) begin
        symbol_mult <= symbol_issue;
      end
      if (advance && sum_close) begin
        symbol_y0 <= symbol_mult;
      end
      if (advance && y0_valid) begin
        symbol_y <= symbol_y0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    a_decision_ready: assert property (@(posedge clk) disable iff (!rst_n)
      issue_go && !(pick_next[lane] && at_last) |-> !operand_waits[lane]);
    a_update_operand_ready: assert property (@(posedge clk) disable iff (!rst_n)
      issue_go && !(pick_next[lane] && at_last) && pick_update[lane] |-> !update_waits[lane]);
    a_error_ready: assert property (@(posedge clk) disable iff (!rst_n)
      issue_go && !(pick_next[lane] && at_last) && pick_update[lane] |-> !error_waits[lane]);
  end

  // the loop steps of a closing were taken from e(s - 4), written, in the cycle before
  a_loop_error_ready: assert property (@(posedge clk) disable iff (!rst_n)
    closing && loop_update |-> loop_source_ready);


  a_previous_decision_ready: assert property (@(posedge clk) disable iff (!rst_n)
    advance && y0_valid && info_y0.slice |-> symbol_y == symbol_y0 - 1'b1);
  a_history_write: assert property (@(posedge clk) disable iff (!rst_n)
    y_write |-> lag != 2'd0);
  a_history_depth: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> lag_written != 2'(PENDING_MAX));
  a_fetch_depth: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> word_count != 2'd2 || pop);
  a_train_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    core_train |-> run_state == RUN_IDLE || core_ready);
  a_pass_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    core_pass |-> run_state == RUN_READY);
  a_acquire_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    acquire |-> !eq_valid && !soft_ready);
  a_distance_range: assert property (@(posedge clk) disable iff (!rst_n)
    !distance[ACQ_DIST_W-1]);

endmodule
