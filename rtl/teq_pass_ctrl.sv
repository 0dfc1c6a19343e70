module teq_pass_ctrl
  import teq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bst_start,
  input  logic [1:0]       bst_slots,
  input  logic [1:0]       bst_tag,
  output logic             bst_busy,
  output logic             bst_done,
  output logic             bst_lost,
  input  logic [1:0]       pass_count,
  output logic             burst_start,
  output logic [1:0]       burst_slots,
  output logic [1:0]       burst_tag,
  output logic             burst_done,
  output logic             burst_lost,
  input  logic             fe_lost,
  input  logic             capture_done,
  output logic             core_train,
  input  logic             core_ready,
  output logic             core_pass,
  output logic [1:0]       core_pass_index,
  input  logic             core_pass_done,
  output logic             ext_phase_start,
  input  logic             ext_phase_done,
  output logic             fe_enable,
  output logic [LANES-1:0] lane_enable,
  output logic             soft_enable,
  output logic             out_enable
);

  // The lanes keep their clock for four edges after core_ready rises, so that the products of the
  // last training symbol leave the two-stage lane pipeline before the clock stops.
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    TRAIN,
    PASS,
    PHASE
  } state_t;

  // burst port
  logic       start_q;
  logic [1:0] slots_q;
  logic [1:0] tag_q;
  logic       busy_q;
  logic       accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      slots_q <= '0;
      tag_q <= '0;
      busy_q <= 1'b1;
    end else begin
      start_q <= bst_start;
      slots_q <= bst_slots;
      tag_q <= bst_tag;
      busy_q <= bst_busy;
    end
  end

  // busy_q covers a start sampled while busy, bst_busy one sampled in the cycle before it rose
  assign accept = start_q && slots_q != 2'd0 && !busy_q && !bst_busy;

  // burst and pass sequence
  state_t     state;
  logic       ext_seen;
  logic       phase_over;
  logic       pass_issue;
  logic       lane_on;
  logic [1:0] drain;

  assign phase_over = ext_seen || ext_phase_done;
  assign pass_issue = core_ready && (state == TRAIN || (state == PHASE && phase_over));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bst_busy <= 1'b1;
      bst_done <= 1'b0;
      bst_lost <= 1'b0;
      burst_start <= 1'b0;
      burst_slots <= '0;
      burst_tag <= '0;
      core_train <= 1'b0;
      core_pass <= 1'b0;
      core_pass_index <= '0;
      ext_phase_start <= 1'b0;
      ext_seen <= 1'b0;
    end else begin
      bst_done <= 1'b0;
      bst_lost <= 1'b0;
      burst_start <= 1'b0;
      core_train <= 1'b0;
      core_pass <= 1'b0;
      ext_phase_start <= 1'b0;
      case (state)
        IDLE: begin
          bst_busy <= accept;
          if (accept) begin
            state <= CAPTURE;
            burst_start <= 1'b1;
            burst_slots <= slots_q;
            burst_tag <= tag_q;
          end
        end
        CAPTURE: begin
          if (fe_lost) begin
            state <= IDLE;
            bst_busy <= 1'b0;
            bst_lost <= 1'b1;
          end else if (capture_done) begin
            state <= TRAIN;
            core_train <= 1'b1;
          end
        end
        TRAIN: begin
          if (pass_issue) begin
            state <= PASS;
            core_pass <= 1'b1;
            core_pass_index <= '0;
          end
        end
        PASS: begin
          if (core_pass_done && core_pass_index == pass_count) begin
            state <= IDLE;
            bst_busy <= 1'b0;
            bst_done <= 1'b1;
          end else if (core_pass_done) begin
            state <= PHASE;
            core_train <= 1'b1;
            ext_phase_start <= 1'b1;
            ext_seen <= 1'b0;
          end
        end
        default: begin
          if (ext_phase_done) begin
            ext_seen <= 1'b1;
          end
          if (pass_issue) begin
            state <= PASS;
            core_pass <= 1'b1;
            core_pass_index <= core_pass_index + 2'd1;
          end
        end
      endcase
    end
  end

  assign burst_done = bst_done;
  assign burst_lost = bst_lost;

  // clock-gate enables
  // A gated unit sees the edge that ends the cycle in which its enable flop is high, so each enable
  // rises with the pulse that the unit must take, and falls at the edge where its last event is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_enable <= 1'b0;
      lane_on <= 1'b0;
      drain <= '0;
      soft_enable <= 1'b0;
      out_enable <= 1'b0;
    end else begin
      if (state == IDLE) begin
        fe_enable <= accept;
      end else if (state == CAPTURE && (fe_lost || capture_done)) begin
        fe_enable <= 1'b0;
      end

      if (state == CAPTURE && capture_done && !fe_lost) begin
        lane_on <= 1'b1;
        drain <= '0;
      end else if (pass_issue) begin
        lane_on <= 1'b1;
        drain <= '0;
      end else if ((state == TRAIN || state == PHASE) && core_ready && lane_on) begin
        lane_on <= drain != DRAIN_LAST;
        drain <= drain + 2'd1;
      end else if (state == PASS && core_pass_done && core_pass_index == pass_count) begin
        lane_on <= 1'b0;
      end

      if (pass_issue) begin
        soft_enable <= 1'b1;
        out_enable <= 1'b1;
      end else if (state == PASS) begin
        soft_enable <= soft_enable && core_pass_index != 2'd0 && !core_pass_done;
        out_enable <= !core_pass_done;
      end
    end
  end

  assign lane_enable = {LANES{lane_on}};

  a_capture_in_capture: assert property (@(posedge clk) disable iff (!rst_n) capture_done || fe_lost |-> state == CAPTURE);
  a_pass_done_in_pass: assert property (@(posedge clk) disable iff (!rst_n) core_pass_done |-> state == PASS);
  a_phase_done_in_phase: assert property (@(posedge clk) disable iff (!rst_n) ext_phase_done |-> state == PHASE);

endmodule
