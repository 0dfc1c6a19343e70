module teq_derotator
  import teq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [PHASE_W-1:0] nco_inc,
  input  logic [PHASE_W-1:0] nco_start,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [SMP_W-1:0]   in_i,
  input  logic [SMP_W-1:0]   in_q,

  output logic               out_valid,
  output logic               out_first,
  output logic [ROT_W-1:0]   out_i,
  output logic [ROT_W-1:0]   out_q
);

  logic [PHASE_W-1:0]      phase;

  logic                    valid_1;
  logic                    first_1;
  logic [7:0]              phase_index;
  logic [6:0]              sine_index_1;
  logic [6:0]              cosine_index_1;
  logic                    sine_negative_1;
  logic                    cosine_negative_1;
  logic [SMP_W-1:0]        x_i_1;
  logic [SMP_W-1:0]        x_q_1;
  logic signed [SMP_W:0]   plus_i;
  logic signed [SMP_W:0]   plus_q;
  logic signed [SMP_W:0]   minus_i;
  logic signed [SMP_W:0]   minus_q;

  logic                    valid_2;
  logic                    first_2;
  logic [7:0]              sine_2;
  logic [7:0]              cosine_2;
  logic signed [SMP_W:0]   re_by_cosine;
  logic signed [SMP_W:0]   re_by_sine;
  logic signed [SMP_W:0]   im_by_cosine;
  logic signed [SMP_W:0]   im_by_sine;

  logic                    valid_3;
  logic                    first_3;
  logic signed [15:0]      product[8];

  logic                    valid_4;
  logic                    first_4;
  logic signed [16:0]      re_high;
  logic signed [16:0]      re_low;
  logic signed [16:0]      im_high;
  logic signed [16:0]      im_low;
  logic signed [20:0]      re_sum;
  logic signed [20:0]      im_sum;

  function automatic logic [7:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 8'd0;
      7'd1: quarter_sine = 8'd6;
      7'd2: quarter_sine = 8'd13;
      7'd3: quarter_sine = 8'd19;
      7'd4: quarter_sine = 8'd25;
      7'd5: quarter_sine = 8'd31;
      7'd6: quarter_sine = 8'd37;
      7'd7: quarter_sine = 8'd44;
      7'd8: quarter_sine = 8'd50;
      7'd9: quarter_sine = 8'd56;
      7'd10: quarter_sine = 8'd62;
      7'd11: quarter_sine = 8'd68;
      7'd12: quarter_sine = 8'd74;
      7'd13: quarter_sine = 8'd80;
      7'd14: quarter_sine = 8'd86;
      7'd15: quarter_sine = 8'd92;
      7'd16: quarter_sine = 8'd98;
      7'd17: quarter_sine = 8'd103;
      7'd18: quarter_sine = 8'd109;
      7'd19: quarter_sine = 8'd115;
      7'd20: quarter_sine = 8'd120;
      7'd21: quarter_sine = 8'd126;
      7'd22: quarter_sine = 8'd131;
      7'd23: quarter_sine = 8'd136;
      7'd24: quarter_sine = 8'd142;
      7'd25: quarter_sine = 8'd147;
      7'd26: quarter_sine = 8'd152;
      7'd27: quarter_sine = 8'd157;
      7'd28: quarter_sine = 8'd162;
      7'd29: quarter_sine = 8'd167;
      7'd30: quarter_sine = 8'd171;
      7'd31: quarter_sine = 8'd176;
      7'd32: quarter_sine = 8'd180;
      7'd33: quarter_sine = 8'd185;
      7'd34: quarter_sine = 8'd189;
      7'd35: quarter_sine = 8'd193;
      7'd36: quarter_sine = 8'd197;
      7'd37: quarter_sine = 8'd201;
      7'd38: quarter_sine = 8'd205;
      7'd39: quarter_sine = 8'd208;
      7'd40: quarter_sine = 8'd212;
      7'd41: quarter_sine = 8'd215;
      7'd42: quarter_sine = 8'd219;
      7'd43: quarter_sine = 8'd222;
      7'd44: quarter_sine = 8'd225;
      7'd45: quarter_sine = 8'd228;
      7'd46: quarter_sine = 8'd231;
      7'd47: quarter_sine = 8'd233;
      7'd48: quarter_sine = 8'd236;
      7'd49: quarter_sine = 8'd238;
      7'd50: quarter_sine = 8'd240;
      7'd51: quarter_sine = 8'd242;
      7'd52: quarter_sine = 8'd244;
      7'd53: quarter_sine = 8'd246;
      7'd54: quarter_sine = 8'd247;
      7'd55: quarter_sine = 8'd249;
      7'd56: quarter_sine = 8'd250;
      7'd57: quarter_sine = 8'd251;
      7'd58: quarter_sine = 8'd252;
      7'd59: quarter_sine = 8'd253;
      7'd60: quarter_sine = 8'd254;
      7'd61: quarter_sine = 8'd254;
      7'd62: quarter_sine = 8'd255;
      7'd63: quarter_sine = 8'd255;
      7'd64: quarter_sine = 8'd255;
      default: quarter_sine = 8'd0;
    endcase
  endfunction

  // the quarter-wave index of k mod 128, mirrored about 64
  function automatic logic [6:0] fold(input logic [6:0] k);
    fold = k > 7'd64 ? 7'd0 - k : k;
  endfunction

  // phase index from nco_start at the first sample, with COS(k) = SIN(k + 64)
  assign phase_index = in_first ? nco_start[PHASE_W-1:PHASE_W-8] : phase[PHASE_W-1:PHASE_W-8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      sine_index_1 <= '0;
      cosine_index_1 <= '0;
      sine_negative_1 <= 1'b0;
      cosine_negative_1 <= 1'b0;
      x_i_1 <= '0;
      x_q_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      first_1 <= in_valid && in_first;
      if (in_valid) begin
        x_i_1 <= in_i;
        x_q_1 <= in_q;
        phase <= (in_first ? nco_start : phase) + nco_inc;
        sine_index_1 <= fold(phase_index[6:0]);
        cosine_index_1 <= fold({!phase_index[6], phase_index[5:0]});
        sine_negative_1 <= phase_index[7];
        cosine_negative_1 <= phase_index[7] ^ phase_index[6];
      end
    end
  end

  // the sign of each table value is moved onto the sample, so that the products need
  // no negation after the table
  assign plus_i = (SMP_W+1)'($signed(x_i_1));
  assign plus_q = (SMP_W+1)'($signed(x_q_1));
  assign minus_i = -plus_i;
  assign minus_q = -plus_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      sine_2 <= '0;
      cosine_2 <= '0;
      re_by_cosine <= '0;
      re_by_sine <= '0;
      im_by_cosine <= '0;
      im_by_sine <= '0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      sine_2 <= quarter_sine(sine_index_1);
      cosine_2 <= quarter_sine(cosine_index_1);
      re_by_cosine <= cosine_negative_1 ? minus_i : plus_i;
      re_by_sine <= sine_negative_1 ? plus_i : minus_i;
      im_by_cosine <= cosine_negative_1 ? minus_q : plus_q;
      im_by_sine <= sine_negative_1 ? minus_q : plus_q;
    end
  end

  // products by the upper and lower nibble of each magnitude. The later stages run
  // freely, because their data is read only with its valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        product[p] <= '0;
      end
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      product[0] <= re_by_cosine * $signed({1'b0, cosine_2[7:4]});
      product[1] <= im_by_sine * $signed({1'b0, sine_2[7:4]});
      product[2] <= re_by_cosine * $signed({1'b0, cosine_2[3:0]});
      product[3] <= im_by_sine * $signed({1'b0, sine_2[3:0]});
      product[4] <= im_by_cosine * $signed({1'b0, cosine_2[7:4]});
      product[5] <= re_by_sine * $signed({1'b0, sine_2[7:4]});
      product[6] <= im_by_cosine * $signed({1'b0, cosine_2[3:0]});
      product[7] <= re_by_sine * $signed({1'b0, sine_2[3:0]});
    end
  end

  // pair sums, the rounding constant enters with the lower nibbles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      re_high <= '0;
      re_low <= '0;
      im_high <= '0;
      im_low <= '0;
    end else begin
      valid_4 <= valid_3;
      first_4 <= first_3;
      re_high <= 17'(product[0]) + 17'(product[1]);
      re_low <= 17'(product[2]) + 17'(product[3]) + 17'sd128;
      im_high <= 17'(product[4]) + 17'(product[5]);
      im_low <= 17'(product[6]) + 17'(product[7]) + 17'sd128;
    end
  end

  // the result always fits 11 bits
  assign re_sum = 21'(re_high) * 21'sd16 + 21'(re_low);
  assign im_sum = 21'(im_high) * 21'sd16 + 21'(im_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_4;
      out_first <= first_4;
      out_i <= re_sum[ROT_W+7:8];
      out_q <= im_sum[ROT_W+7:8];
    end
  end

endmodule
