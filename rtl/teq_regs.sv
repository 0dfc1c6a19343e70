module teq_regs
  import teq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_rvalid,
  output logic [15:0]      reg_rdata,

  input  logic             burst_start,
  input  logic             burst_done,
  input  logic             burst_lost,
  input  logic             busy,
  output logic [4:0]       tap_rd_index,
  input  logic [15:0]      tap_rd_value,
  input  logic [15:0]      freq,

  output logic [1:0]       pass_count,
  output logic [1:0]       train_rounds,
  output logic [3:0]       mu_ff,
  output logic [3:0]       mu_fb,
  output logic [7:0]       det_threshold,
  output logic [15:0]      search_len,
  output logic [VAR_W-1:0] var_threshold,
  output logic [7:0]       llr_gain,
  output logic [TAP_W-1:0] cursor_init,
  output logic [3:0]       loop_kp,
  output logic [3:0]       loop_ki,
  output logic [3:0]       mu_pass,
  output logic [ACQ_STEP_W-1:0] acq_step
);

  localparam logic [15:0] ID_VALUE = 16'h7E01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h02;
  localparam logic [7:0] ADDR_LOST_COUNT = 8'h03;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h04;
  localparam logic [7:0] ADDR_TRAIN_ROUNDS = 8'h05;
  localparam logic [7:0] ADDR_MU_FF = 8'h06;
  localparam logic [7:0] ADDR_MU_FB = 8'h07;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_SEARCH_LEN = 8'h09;
  localparam logic [7:0] ADDR_VAR_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDR_LLR_GAIN = 8'h0B;
  localparam logic [7:0] ADDR_CURSOR_INIT = 8'h0C;
  localparam logic [7:0] ADDR_LOOP_KP = 8'h0D;
  localparam logic [7:0] ADDR_LOOP_KI = 8'h0E;
  localparam logic [7:0] ADDR_MU_PASS = 8'h0F;
  localparam logic [7:0] ADDR_FREQ = 8'h10;
  localparam logic [7:0] ADDR_ACQ_STEP = 8'h11;

  // reset values
  localparam logic [1:0] RESET_PASS_COUNT = 2'd3;
  localparam logic [1:0] RESET_TRAIN_ROUNDS = 2'd3;
  localparam logic [3:0] RESET_MU_FF = 4'd7;
  localparam logic [3:0] RESET_MU_FB = 4'd7;
  localparam logic [7:0] RESET_DET_THRESHOLD = 8'd48;
  localparam logic [15:0] RESET_SEARCH_LEN = 16'd4096;
  localparam logic [VAR_W-1:0] RESET_VAR_THRESHOLD = VAR_W'(64);
  localparam logic [7:0] RESET_LLR_GAIN = 8'd48;
  localparam logic [TAP_W-1:0] RESET_CURSOR_INIT = TAP_W'(640);
  localparam logic [3:0] RESET_LOOP_KP = 4'd2;
  localparam logic [3:0] RESET_LOOP_KI = 4'd8;
  localparam logic [3:0] RESET_MU_PASS = 4'd9;
  localparam logic [ACQ_STEP_W-1:0] RESET_ACQ_STEP = ACQ_STEP_W'(50);

  logic [1:0]       reg_pass_count;
  logic [1:0]       reg_train_rounds;
  logic [3:0]       reg_mu_ff;
  logic [3:0]       reg_mu_fb;
  logic [7:0]       reg_det_threshold;
  logic [15:0]      reg_search_len;
  logic [VAR_W-1:0] reg_var_threshold;
  logic [7:0]       reg_llr_gain;
  logic [TAP_W-1:0] reg_cursor_init;
  logic [3:0]       reg_loop_kp;
  logic [3:0]       reg_loop_ki;
  logic [3:0]       reg_mu_pass;
  logic [ACQ_STEP_W-1:0] reg_acq_step;
  logic [15:0]      done_count;
  logic [15:0]      lost_count;

  logic             write;

  assign write = reg_req && reg_we;

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pass_count <= RESET_PASS_COUNT;
      reg_train_rounds <= RESET_TRAIN_ROUNDS;
      reg_mu_ff <= RESET_MU_FF;
      reg_mu_fb <= RESET_MU_FB;
      reg_det_threshold <= RESET_DET_THRESHOLD;
      reg_search_len <= RESET_SEARCH_LEN;
      reg_var_threshold <= RESET_VAR_THRESHOLD;
      reg_llr_gain <= RESET_LLR_GAIN;
      reg_cursor_init <= RESET_CURSOR_INIT;
      reg_loop_kp <= RESET_LOOP_KP;
      reg_loop_ki <= RESET_LOOP_KI;
      reg_mu_pass <= RESET_MU_PASS;
      reg_acq_step <= RESET_ACQ_STEP;
    end else if (write) begin
      case (reg_addr)
        ADDR_PASS_COUNT: reg_pass_count <= reg_wdata[1:0];
        ADDR_TRAIN_ROUNDS: reg_train_rounds <= reg_wdata[1:0];
        ADDR_MU_FF: reg_mu_ff <= reg_wdata[3:0];
        ADDR_MU_FB: reg_mu_fb <= reg_wdata[3:0];
        ADDR_DET_THRESHOLD: reg_det_threshold <= reg_wdata[7:0];
        ADDR_SEARCH_LEN: reg_search_len <= reg_wdata;
        ADDR_VAR_THRESHOLD: reg_var_threshold <= reg_wdata[VAR_W-1:0];
        ADDR_LLR_GAIN: reg_llr_gain <= reg_wdata[7:0];
        ADDR_CURSOR_INIT: reg_cursor_init <= reg_wdata[TAP_W-1:0];
        ADDR_LOOP_KP: reg_loop_kp <= reg_wdata[3:0];
        ADDR_LOOP_KI: reg_loop_ki <= reg_wdata[3:0];
        ADDR_MU_PASS: reg_mu_pass <= reg_wdata[3:0];
        ADDR_ACQ_STEP: reg_acq_step <= reg_wdata[ACQ_STEP_W-1:0];
        default: ;
      endcase
    end
  end

  // burst counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      lost_count <= '0;
    end else begin
      if (burst_done) begin
        done_count <= done_count + 16'd1;
      end
      if (burst_lost) begin
        lost_count <= lost_count + 16'd1;
      end
    end
  end

  // burst copy, valid from the cycle after burst_start and taken before a
  // write of the same cycle lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= RESET_PASS_COUNT;
      train_rounds <= RESET_TRAIN_ROUNDS;
      mu_ff <= RESET_MU_FF;
      mu_fb <= RESET_MU_FB;
      det_threshold <= RESET_DET_THRESHOLD;
      search_len <= RESET_SEARCH_LEN;
      var_threshold <= RESET_VAR_THRESHOLD;
      llr_gain <= RESET_LLR_GAIN;
      cursor_init <= RESET_CURSOR_INIT;
      loop_kp <= RESET_LOOP_KP;
      loop_ki <= RESET_LOOP_KI;
      mu_pass <= RESET_MU_PASS;
      acq_step <= RESET_ACQ_STEP;
    end else if (burst_start) begin
      pass_count <= reg_pass_count;
      train_rounds <= reg_train_rounds;
      mu_ff <= reg_mu_ff;
      mu_fb <= reg_mu_fb;
      det_threshold <= reg_det_threshold;
      search_len <= reg_search_len;
      var_threshold <= reg_var_threshold;
      llr_gain <= reg_llr_gain;
      cursor_init <= reg_cursor_init;
      loop_kp <= reg_loop_kp;
      loop_ki <= reg_loop_ki;
      mu_pass <= reg_mu_pass;
      acq_step <= reg_acq_step;
    end
  end

  // read, one cycle after the request, from the address that the port holds
  assign tap_rd_index = reg_addr[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= reg_req;
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (reg_addr[7:5] == 3'b001) begin
      reg_rdata = tap_rd_value;
    end else begin
      case (reg_addr)
        ADDR_ID: reg_rdata = ID_VALUE;
        ADDR_STATUS: reg_rdata[0] = busy;
        ADDR_DONE_COUNT: reg_rdata = done_count;
        ADDR_LOST_COUNT: reg_rdata = lost_count;
        ADDR_PASS_COUNT: reg_rdata[1:0] = reg_pass_count;
        ADDR_TRAIN_ROUNDS: reg_rdata[1:0] = reg_train_rounds;
        ADDR_MU_FF: reg_rdata[3:0] = reg_mu_ff;
        ADDR_MU_FB: reg_rdata[3:0] = reg_mu_fb;
        ADDR_DET_THRESHOLD: reg_rdata[7:0] = reg_det_threshold;
        ADDR_SEARCH_LEN: reg_rdata = reg_search_len;
        ADDR_VAR_THRESHOLD: reg_rdata[VAR_W-1:0] = reg_var_threshold;
        ADDR_LLR_GAIN: reg_rdata[7:0] = reg_llr_gain;
        ADDR_CURSOR_INIT: reg_rdata[TAP_W-1:0] = reg_cursor_init;
        ADDR_LOOP_KP: reg_rdata[3:0] = reg_loop_kp;
        ADDR_LOOP_KI: reg_rdata[3:0] = reg_loop_ki;
        ADDR_MU_PASS: reg_rdata[3:0] = reg_mu_pass;
        ADDR_FREQ: reg_rdata = freq;
        ADDR_ACQ_STEP: reg_rdata[ACQ_STEP_W-1:0] = reg_acq_step;
        default: ;
      endcase
    end
  end

  a_address_held: assert property (@(posedge clk) disable iff (!rst_n) reg_rvalid |-> $stable(reg_addr));

endmodule
