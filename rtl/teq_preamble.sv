module teq_preamble
  import teq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               burst_start,
  input  logic [1:0]         burst_slots,
  input  logic [1:0]         burst_tag,
  input  logic [7:0]         det_threshold,
  input  logic [15:0]        search_len,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [SMP_W-1:0]   in_i,
  input  logic [SMP_W-1:0]   in_q,
  input  logic [1:0]         in_tag,

  output logic               out_valid,
  output logic               out_first,
  output logic [SMP_W-1:0]   out_i,
  output logic [SMP_W-1:0]   out_q,
  output logic [PHASE_W-1:0] nco_inc,
  output logic [PHASE_W-1:0] nco_start,
  output logic [3:0]         mu,
  output logic               lost
);

  localparam int LINE_LEN = HISTORY_LEN;
  localparam int SPAN = 2 * (PRE_LEN - 1);
  localparam int TAP_BASE = LINE_LEN - SPAN;
  localparam int EXTRA = LINE_LEN - SPAN - 2;
  localparam int SUM_W = 20;
  localparam int DELTA_W = 17;
  localparam int CORDIC_W = 18;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    ESTIMATE,
    FORWARD
  } state_t;

  state_t state;

  logic burst_sample;
  logic push_search;
  logic push_forward;
  logic shift;

  // sample line
  logic [LINE_LEN-1:0][2*SMP_W-1:0] line_data;
  logic [LINE_LEN-1:0]              line_real;
  logic [LINE_LEN-1:0]              line_full;
  logic [2*SMP_W-1:0]               tail_data;
  logic                             tail_real;
  logic                             tail_full;
  logic                             line_load;
  logic                             flag_load;
  logic                             line_clk;
  logic                             flag_clk;

  // search window
  logic [15:0] sample_index;
  logic        search_open;
  logic        search_last;

  // sign correlator
  logic [PRE_LEN-1:0]   tap_i;
  logic [PRE_LEN-1:0]   tap_q;
  logic [2*PRE_LEN-1:0] flip_re;
  logic [2*PRE_LEN-1:0] flip_im;
  logic [3:0][4:0]      count_re;
  logic [3:0][4:0]      count_im;
  logic                 valid_1;
  logic                 check_1;
  logic                 last_1;
  logic [6:0]           neg_re;
  logic [6:0]           neg_im;
  logic                 valid_2;
  logic                 check_2;
  logic                 last_2;
  logic [5:0]           dist_re;
  logic [5:0]           dist_im;
  logic [6:0]           magnitude;
  logic [6:0]           magnitude_prev;
  logic [6:0]           magnitude_prev_2;
  logic                 climbing;
  logic                 valid_3;
  logic                 check_3;
  logic                 last_3;
  logic                 peak;

  // timing estimate
  logic [1:0]  lag;
  logic [6:0]  mag_a;
  logic [6:0]  mag_b;
  logic [6:0]  mag_c;
  logic [2:0]  step;
  logic [7:0]  curvature;
  logic [6:0]  rise;
  logic [13:0] remainder;
  logic [12:0] divisor;
  logic [13:0] partial;
  logic [4:0]  quotient;
  logic        early;

  // half sums of the full samples
  logic                gather_wait;
  logic                gathering;
  logic                paused;
  logic                rotating;
  logic [6:0]          rotation;
  logic [6:0]          term_index;
  logic                term_take;
  logic                pattern_re;
  logic                pattern_im;
  logic [SMP_W-1:0]    head_i;
  logic [SMP_W-1:0]    head_q;
  logic [SMP_W:0]      head_sum;
  logic [SMP_W:0]      head_difference;
  logic [SMP_W:0]      term_value_re;
  logic [SMP_W:0]      term_value_im;
  logic                term_sign_re;
  logic                term_sign_im;
  logic                delta_sign_re;
  logic                delta_sign_im;
  logic                term_end;
  logic                term_second;
  logic                base_add;
  logic [SUM_W-1:0]    base_addend_re;
  logic [SUM_W-1:0]    base_addend_im;
  logic                base_carry_re;
  logic                base_carry_im;
  logic [SUM_W-1:0]    base_re;
  logic [SUM_W-1:0]    base_im;
  logic                delta_add;
  logic [SMP_W:0]      delta_term_re;
  logic [SMP_W:0]      delta_term_im;
  logic                delta_carry_re;
  logic                delta_carry_im;
  logic [DELTA_W-1:0]  delta_re;
  logic [DELTA_W-1:0]  delta_im;
  logic [SUM_W-1:0]    horner_addend_re;
  logic [SUM_W-1:0]    horner_addend_im;
  logic                horner;
  logic [1:0]          horner_step;
  logic                horner_second;
  logic                horner_last;
  logic                half_ready;
  logic                half_second;
  logic [3:0]          fraction;
  logic                second_waiting;

  // phase by CORDIC vectoring
  logic                load_first;
  logic                load_second;
  logic                cordic_load;
  logic                cordic_busy;
  logic                cordic_add;
  logic                cordic_second;
  logic                cordic_done;
  logic                prerotate;
  logic [3:0]          iteration;
  logic [CORDIC_W-1:0] cordic_x;
  logic [CORDIC_W-1:0] cordic_y;
  logic [15:0]         cordic_z;
  logic [CORDIC_W-1:0] shifted_x;
  logic [CORDIC_W-1:0] shifted_y;
  logic                angle_down;
  logic [CORDIC_W-1:0] addend_x;
  logic [CORDIC_W-1:0] addend_y;
  logic [15:0]         addend_z;
  logic                carry_x;
  logic                carry_y;
  logic                carry_z;
  logic [15:0]         angle_1_negated;
  logic [1:0]          finish;
  logic [15:0]         finish_addend;
  logic                finish_carry;
  logic [15:0]         phase_half;
  logic [15:0]         phase_whole;

  // forwarding
  logic [2:0]  skip;
  logic [13:0] accept_left;
  logic [13:0] forward_left;
  logic [13:0] burst_samples;
  logic        first_pending;
  logic        forward;

  function automatic logic [4:0] ones(input logic [15:0] bits);
    ones = '0;
    for (int b = 0; b < 16; b++) begin
      ones = ones + 5'(bits[b]);
    end
  endfunction

  // the upper half is added for both carries, so that no carry ripples through the whole word
  function automatic logic [SUM_W-1:0] add_split(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                 input logic carry);
    logic [SUM_W/2:0]   low;
    logic [SUM_W/2-1:0] high;
    logic [SUM_W/2-1:0] high_carry;
    low = {1'b0, a[SUM_W/2-1:0]} + {1'b0, b[SUM_W/2-1:0]} + (SUM_W/2+1)'(carry);
    high = a[SUM_W-1:SUM_W/2] + b[SUM_W-1:SUM_W/2];
    high_carry = a[SUM_W-1:SUM_W/2] + b[SUM_W-1:SUM_W/2] + (SUM_W/2)'(1);
    add_split = {low[SUM_W/2] ? high_carry : high, low[SUM_W/2-1:0]};
  endfunction

  function automatic logic [CORDIC_W-1:0] add_cordic(input logic [CORDIC_W-1:0] a, input logic [CORDIC_W-1:0] b,
                                                     input logic carry);
    logic [SUM_W-1:0] sum;
    sum = add_split(SUM_W'(a), SUM_W'(b), carry);
    add_cordic = sum[CORDIC_W-1:0];
  endfunction

  function automatic logic [DELTA_W-1:0] add_delta(input logic [DELTA_W-1:0] a, input logic [DELTA_W-1:0] b,
                                                   input logic carry);
    logic [SUM_W-1:0] sum;
    sum = add_split(SUM_W'(a), SUM_W'(b), carry);
    add_delta = sum[DELTA_W-1:0];
  endfunction

  function automatic logic [15:0] add_angle(input logic [15:0] a, input logic [15:0] b, input logic carry);
    logic [SUM_W-1:0] sum;
    sum = add_split(SUM_W'(a), SUM_W'(b), carry);
    add_angle = sum[15:0];
  endfunction

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      default: arctangent = 16'd0;
    endcase
  endfunction

  // tag filter
  assign burst_sample = in_valid && in_tag == burst_tag;
  assign in_ready = !(state == ESTIMATE && in_tag == burst_tag);
  assign push_search = state == SEARCH && burst_sample && !burst_start;
  assign push_forward = state == FORWARD && burst_sample && accept_left != '0;
  assign shift = push_search || rotating || state == FORWARD;

  // sample line, x[n < 0] held as zero, turned once round while gathering
  assign tail_data = gathering ? line_data[0] : {in_q, in_i};
  assign tail_real = gathering ? line_real[0] : 1'b1;
  assign tail_full = gathering || push_search || push_forward;

  // line clocks, gated by their load enables
  assign line_load = shift && !burst_start;
  assign flag_load = shift || burst_start;

  teq_clock_gate u_line_gate (
    .clk(clk),
    .enable(line_load),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  teq_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_load),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
    end else begin
      line_data <= {tail_data, line_data[LINE_LEN-1:1]};
    end
  end

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_real <= '0;
      line_full <= '0;
    end else if (burst_start) begin
      line_real <= '0;
      line_full <= '1;
    end else begin
      line_real <= {tail_real, line_real[LINE_LEN-1:1]};
      line_full <= {tail_full, line_full[LINE_LEN-1:1]};
    end
  end

  // search window, 0 stands for 65,536
  assign search_last = sample_index == search_len - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      search_open <= 1'b0;
    end else if (burst_start) begin
      sample_index <= '0;
      search_open <= 1'b1;
    end else if (push_search && search_open) begin
      sample_index <= sample_index + 16'd1;
      search_open <= !search_last;
    end
  end

  // sign taps, x[n] straight from the input
  always_comb begin
    for (int k = 0; k < PRE_LEN - 1; k++) begin
      tap_i[k] = line_real[TAP_BASE + 2 * k] && line_data[TAP_BASE + 2 * k][SMP_W-1];
      tap_q[k] = line_real[TAP_BASE + 2 * k] && line_data[TAP_BASE + 2 * k][2*SMP_W-1];
    end
    tap_i[PRE_LEN-1] = in_i[SMP_W-1];
    tap_q[PRE_LEN-1] = in_q[SMP_W-1];
  end

  // -1 terms of the correlation, for each symbol two of the real and two of the imaginary part
  always_comb begin
    for (int k = 0; k < PRE_LEN; k++) begin
      flip_re[2*k] = PRE_PATTERN[2*k] ^ tap_i[k];
      flip_re[2*k+1] = PRE_PATTERN[2*k+1] ^ tap_q[k];
      flip_im[2*k] = PRE_PATTERN[2*k] ^ tap_q[k];
      flip_im[2*k+1] = !(PRE_PATTERN[2*k+1] ^ tap_i[k]);
    end
  end

  // correlator stage 1, counts of 16 terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_re <= '0;
      count_im <= '0;
      valid_1 <= 1'b0;
      check_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= push_search;
      if (push_search) begin
        for (int g = 0; g < 4; g++) begin
          count_re[g] <= ones(flip_re[16*g +: 16]);
          count_im[g] <= ones(flip_im[16*g +: 16]);
        end
        check_1 <= search_open;
        last_1 <= search_open && search_last;
      end
    end
  end

  // stage 2, Re C = 64 - 2 neg_re and Im C = 64 - 2 neg_im
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neg_re <= '0;
      neg_im <= '0;
      valid_2 <= 1'b0;
      check_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 && !burst_start;
      if (valid_1) begin
        neg_re <= 7'(count_re[0]) + 7'(count_re[1]) + 7'(count_re[2]) + 7'(count_re[3]);
        neg_im <= 7'(count_im[0]) + 7'(count_im[1]) + 7'(count_im[2]) + 7'(count_im[3]);
        check_2 <= check_1;
        last_2 <= last_1;
      end
    end
  end

  // stage 3, M = |Re C| + |Im C| with M(-1) = 0 from the burst start
  assign dist_re = neg_re >= 7'd32 ? 6'(neg_re - 7'd32) : 6'(7'd32 - neg_re);
  assign dist_im = neg_im >= 7'd32 ? 6'(neg_im - 7'd32) : 6'(7'd32 - neg_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_prev <= '0;
      magnitude_prev_2 <= '0;
      climbing <= 1'b0;
      valid_3 <= 1'b0;
      check_3 <= 1'b0;
      last_3 <= 1'b0;
    end else if (burst_start) begin
      magnitude <= '0;
      magnitude_prev <= '0;
      magnitude_prev_2 <= '0;
      climbing <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      if (valid_2) begin
        magnitude <= {dist_re + dist_im, 1'b0};
        magnitude_prev <= magnitude;
        magnitude_prev_2 <= magnitude_prev;
        climbing <= {1'b0, magnitude} >= det_threshold && magnitude >= magnitude_prev;
        check_3 <= check_2;
        last_3 <= last_2;
      end
    end
  end

  // peak at p = n - 1 once M(n) is known, where climbing holds the other two tests of M(p)
  assign peak = state == SEARCH && valid_3 && check_3 && climbing && magnitude_prev > magnitude;

  // parabolic timing, quotient = floor((16 (c - a) + 17 d) / (2 d)) by non-restoring
  // division, with the dividend written as 32 (b - a) + d
  assign partial = remainder + (remainder[13] ? {1'b0, divisor} : ~{1'b0, divisor}) + 14'(!remainder[13]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '1;
    end else if (peak) begin
      step <= '0;
    end else if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curvature <= '0;
      rise <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else begin
      if (step == 3'd0) begin
        curvature <= {mag_b, 1'b0} - 8'(mag_a) - 8'(mag_c);
        rise <= mag_b - mag_a;
      end else if (step == 3'd1) begin
        remainder <= {2'd0, rise, 5'd0} + 14'(curvature);
        divisor <= {curvature, 5'd0};
      end else if (step <= 3'd6) begin
        remainder <= partial;
        quotient <= {quotient[3:0], !partial[13]};
        divisor <= divisor >> 1;
      end
    end
  end

  // q = quotient - 8, and q < 0 moves the base sample back by one
  assign early = !quotient[4] && !quotient[3];

  // F1 and F2 at B and B + 1 from the held samples. The line turns once round after the
  // division, and x[b0 + j] passes its head when the rotation reaches 4 - lag - e + j,
  // with e = 1 where q < 0. It pauses after the first half for the interpolation.
  assign rotating = gathering && !paused;
  assign term_take = rotating && !term_index[6];
  assign pattern_re = PRE_PATTERN[{term_index[5:1], 1'b0}];
  assign pattern_im = PRE_PATTERN[{term_index[5:1], 1'b1}];
  assign head_i = line_real[0] ? line_data[0][SMP_W-1:0] : '0;
  assign head_q = line_real[0] ? line_data[0][2*SMP_W-1:SMP_W] : '0;
  assign head_sum = (SMP_W+1)'($signed(head_i)) + (SMP_W+1)'($signed(head_q));
  assign head_difference = (SMP_W+1)'($signed(head_i)) - (SMP_W+1)'($signed(head_q));
  assign term_value_re = pattern_re == pattern_im ? head_sum : head_difference;
  assign term_value_im = pattern_re == pattern_im ? head_difference : head_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_wait <= 1'b0;
      gathering <= 1'b0;
      rotation <= '0;
      term_index <= '0;
    end else if (peak) begin
      gather_wait <= 1'b1;
      gathering <= 1'b0;
      rotation <= '0;
    end else if (gather_wait && step == 3'd7) begin
      gather_wait <= 1'b0;
      gathering <= 1'b1;
      term_index <= 7'(lag) + 7'(early) - 7'(EXTRA);
    end else if (rotating) begin
      gathering <= rotation != 7'(LINE_LEN - 1);
      rotation <= rotation + 7'd1;
      term_index <= term_index + 7'd1;
    end
  end

  // each term is +-(Re x + Im x) or +-(Re x - Im x), held inverted where negative and
  // completed by the carry of the addition. F(B) takes it with its sign, times 16, and
  // F(B + 1) - F(B) with the sign that fits the sample's parity. After a half, the
  // addend of base carries delta shifted by each set bit of mu in turn, so that base
  // ends as 16 G = 16 F(B) + mu (F(B + 1) - F(B)) with no other adder on it.
  assign fraction = quotient[3:0] + 4'd8;
  assign term_sign_re = pattern_re;
  assign term_sign_im = !pattern_im;
  assign delta_sign_re = pattern_re ^ !term_index[0];
  assign delta_sign_im = pattern_im ^ term_index[0];
  assign horner_addend_re = fraction[horner_step] ? SUM_W'($signed(delta_re)) << horner_step : '0;
  assign horner_addend_im = fraction[horner_step] ? SUM_W'($signed(delta_im)) << horner_step : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_add <= 1'b0;
      base_addend_re <= '0;
      base_addend_im <= '0;
      base_carry_re <= 1'b0;
      base_carry_im <= 1'b0;
      delta_add <= 1'b0;
      delta_term_re <= '0;
      delta_term_im <= '0;
      delta_carry_re <= 1'b0;
      delta_carry_im <= 1'b0;
      term_end <= 1'b0;
      term_second <= 1'b0;
    end else begin
      base_add <= (term_take && !term_index[0]) || horner;
      delta_add <= term_take;
      term_end <= term_take && term_index[4:0] == 5'd31;
      term_second <= term_index[5];
      if (horner) begin
        base_addend_re <= horner_addend_re;
        base_addend_im <= horner_addend_im;
        base_carry_re <= 1'b0;
        base_carry_im <= 1'b0;
      end else begin
        base_addend_re <= {16'($signed(term_value_re ^ {(SMP_W+1){term_sign_re}})), {4{term_sign_re}}};
        base_addend_im <= {16'($signed(term_value_im ^ {(SMP_W+1){term_sign_im}})), {4{term_sign_im}}};
        base_carry_re <= term_sign_re;
        base_carry_im <= term_sign_im;
      end
      delta_term_re <= term_value_re ^ {(SMP_W+1){delta_sign_re}};
      delta_term_im <= term_value_im ^ {(SMP_W+1){delta_sign_im}};
      delta_carry_re <= delta_sign_re;
      delta_carry_im <= delta_sign_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_re <= '0;
      base_im <= '0;
    end else if (peak || load_first) begin
      base_re <= '0;
      base_im <= '0;
    end else if (base_add) begin
      base_re <= add_split(base_re, base_addend_re, base_carry_re);
      base_im <= add_split(base_im, base_addend_im, base_carry_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_re <= '0;
      delta_im <= '0;
    end else if (peak || load_first) begin
      delta_re <= '0;
      delta_im <= '0;
    end else if (delta_add) begin
      delta_re <= add_delta(delta_re, DELTA_W'($signed(delta_term_re)), delta_carry_re);
      delta_im <= add_delta(delta_im, DELTA_W'($signed(delta_term_im)), delta_carry_im);
    end
  end

  // the line pauses after the first half until G1 is formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
      horner <= 1'b0;
      horner_step <= '0;
      horner_second <= 1'b0;
      horner_last <= 1'b0;
      half_ready <= 1'b0;
      half_second <= 1'b0;
    end else if (peak) begin
      paused <= 1'b0;
      horner <= 1'b0;
      horner_last <= 1'b0;
      half_ready <= 1'b0;
    end else begin
      horner_last <= horner && horner_step == 2'd3;
      half_ready <= horner_last;
      if (term_take && term_index == 7'd31) begin
        paused <= 1'b1;
      end else if (horner_last) begin
        paused <= 1'b0;
      end
      if (term_end) begin
        horner <= 1'b1;
        horner_step <= '0;
        horner_second <= term_second;
      end else if (horner) begin
        horner_step <= horner_step + 2'd1;
        horner <= horner_step != 2'd3;
      end
      if (horner_last) begin
        half_second <= horner_second;
      end
    end
  end

  // vectoring of G1, then of G2. Each iteration takes two cycles: the shifted and
  // inverted operands are registered first, so that the second cycle holds nothing but
  // the additions. The rotation by pi for X < 0 is one more such step, adding -2 X.
  // The first run turns its angle the other way and the second goes on from there, so
  // that the angle ends as z2 - z1 with no subtraction.
  assign load_first = half_ready && !half_second;
  assign load_second = second_waiting && cordic_second && !cordic_busy && !cordic_done;
  assign cordic_load = load_first || load_second;
  assign shifted_x = $signed(cordic_x) >>> iteration;
  assign shifted_y = $signed(cordic_y) >>> iteration;
  assign angle_down = cordic_y[CORDIC_W-1] == cordic_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_waiting <= 1'b0;
      cordic_busy <= 1'b0;
      cordic_add <= 1'b0;
      cordic_second <= 1'b0;
      cordic_done <= 1'b0;
      prerotate <= 1'b0;
      iteration <= '0;
    end else if (peak) begin
      second_waiting <= 1'b0;
      cordic_busy <= 1'b0;
      cordic_add <= 1'b0;
      cordic_second <= 1'b0;
      cordic_done <= 1'b0;
    end else begin
      if (half_ready && half_second) begin
        second_waiting <= 1'b1;
      end else if (load_second) begin
        second_waiting <= 1'b0;
      end
      if (cordic_load) begin
        cordic_busy <= 1'b1;
        cordic_add <= 1'b0;
        prerotate <= 1'b1;
        iteration <= '0;
      end else if (cordic_busy) begin
        cordic_add <= !cordic_add;
        if (cordic_add && prerotate) begin
          prerotate <= 1'b0;
        end else if (cordic_add) begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd11) begin
            cordic_busy <= 1'b0;
            cordic_second <= 1'b1;
            cordic_done <= cordic_second;
          end
        end
      end
    end
  end

  // operands, loaded every cycle and used only after a cycle of shifting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_x <= '0;
      addend_y <= '0;
      addend_z <= '0;
      carry_x <= 1'b0;
      carry_y <= 1'b0;
      carry_z <= 1'b0;
    end else if (prerotate) begin
      addend_x <= cordic_x[CORDIC_W-1] ? ~{cordic_x[CORDIC_W-2:0], 1'b0} : '0;
      addend_y <= cordic_x[CORDIC_W-1] ? ~{cordic_y[CORDIC_W-2:0], 1'b0} : '0;
      addend_z <= {cordic_x[CORDIC_W-1], 15'd0};
      carry_x <= cordic_x[CORDIC_W-1];
      carry_y <= cordic_x[CORDIC_W-1];
      carry_z <= 1'b0;
    end else begin
      addend_x <= cordic_y[CORDIC_W-1] ? ~shifted_y : shifted_y;
      addend_y <= cordic_y[CORDIC_W-1] ? shifted_x : ~shifted_x;
      addend_z <= angle_down ? ~arctangent(iteration) : arctangent(iteration);
      carry_x <= cordic_y[CORDIC_W-1];
      carry_y <= !cordic_y[CORDIC_W-1];
      carry_z <= angle_down;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_z <= '0;
      angle_1_negated <= '0;
    end else if (cordic_load) begin
      cordic_x <= CORDIC_W'($signed(base_re[SUM_W-1:4]));
      cordic_y <= CORDIC_W'($signed(base_im[SUM_W-1:4]));
      if (load_first) begin
        cordic_z <= '0;
      end
      angle_1_negated <= cordic_z;
    end else if (cordic_add) begin
      cordic_x <= add_cordic(cordic_x, addend_x, carry_x);
      cordic_y <= add_cordic(cordic_y, addend_y, carry_y);
      cordic_z <= add_angle(cordic_z, addend_z, carry_z);
    end
  end

  // zc = z1 + asr(dphi, 1), then the accumulator start zc - 31 inc as zc + inc - 32 inc,
  // one addition a cycle with the operand registered the cycle before
  assign phase_half = {cordic_z[15], cordic_z[15:1]};
  assign phase_whole = {cordic_z[15:5], 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
      finish_addend <= '0;
      finish_carry <= 1'b0;
      nco_inc <= '0;
      nco_start <= '0;
    end else if (peak) begin
      finish <= '0;
    end else if (state == ESTIMATE && cordic_done) begin
      finish <= finish + 2'd1;
      case (finish)
        2'd0: begin
          nco_inc <= {{5{cordic_z[15]}}, cordic_z[15:5]};
          nco_start <= phase_half;
          finish_addend <= ~angle_1_negated;
          finish_carry <= 1'b1;
        end
        2'd1: begin
          nco_start <= add_angle(nco_start, finish_addend, finish_carry);
          finish_addend <= nco_inc;
          finish_carry <= 1'b0;
        end
        2'd2: begin
          nco_start <= add_angle(nco_start, finish_addend, finish_carry);
          finish_addend <= ~phase_whole;
          finish_carry <= 1'b1;
        end
        default: begin
          nco_start <= add_angle(nco_start, finish_addend, finish_carry);
        end
      endcase
    end
  end

  // burst control
  assign burst_samples = {burst_slots, 12'd0};
  assign forward = state == FORWARD && line_full[0] && skip == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lag <= '0;
      mag_a <= '0;
      mag_b <= '0;
      mag_c <= '0;
      skip <= '0;
      accept_left <= '0;
      forward_left <= '0;
      first_pending <= 1'b0;
      mu <= '0;
      lost <= 1'b0;
    end else begin
      lost <= 1'b0;
      if (burst_start) begin
        state <= SEARCH;
      end else begin
        case (state)
          SEARCH: begin
            if (peak) begin
              state <= ESTIMATE;
              lag <= 2'(valid_1) + 2'(valid_2) + 2'(push_search);
              mag_a <= magnitude_prev_2;
              mag_b <= magnitude_prev;
              mag_c <= magnitude;
            end else if (valid_3 && last_3) begin
              state <= IDLE;
              lost <= 1'b1;
            end
          end
          ESTIMATE: begin
            if (cordic_done && finish == 2'd3) begin
              state <= FORWARD;
              mu <= fraction;
              skip <= 3'(EXTRA) - 3'(lag) - 3'(early);
              accept_left <= burst_samples - 14'(SPAN + 2) - 14'(lag) - 14'(early);
              forward_left <= burst_samples;
              first_pending <= 1'b1;
            end
          end
          FORWARD: begin
            if (push_forward) begin
              accept_left <= accept_left - 14'd1;
            end
            if (line_full[0] && skip != '0) begin
              skip <= skip - 3'd1;
            end
            if (forward) begin
              first_pending <= 1'b0;
              forward_left <= forward_left - 14'd1;
              if (forward_left == 14'd1) begin
                state <= IDLE;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // forwarded samples, x[n < 0] as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= forward;
      out_first <= forward && first_pending;
      if (forward) begin
        out_i <= head_i;
        out_q <= head_q;
      end
    end
  end

  a_search_line_full: assert property (@(posedge clk) disable iff (!rst_n) state == SEARCH |-> &line_full);
  a_hold_only_estimating: assert property (@(posedge clk) disable iff (!rst_n) !in_ready |-> state == ESTIMATE);
  a_line_turned_round: assert property (@(posedge clk) disable iff (!rst_n) state == FORWARD |-> !gathering);

endmodule
