module teq_sample_in
  import teq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [SMP_W-1:0] smp_i,
  input  logic [SMP_W-1:0] smp_q,
  input  logic [1:0]       smp_tag,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [SMP_W-1:0] out_i,
  output logic [SMP_W-1:0] out_q,
  output logic [1:0]       out_tag
);

  localparam int ENTRY_W = 2 * SMP_W + 2;

  logic               port_valid;
  logic [ENTRY_W-1:0] port_entry;
  logic [ENTRY_W-1:0] skid_0;
  logic [ENTRY_W-1:0] skid_1;
  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic [ENTRY_W-1:0] head;
  logic               take;
  logic               port_valid_next;

  // port flops, loaded every cycle
  assign port_valid_next = smp_valid && smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_entry <= '0;
    end else begin
      port_valid <= port_valid_next;
      port_entry <= {smp_tag, smp_q, smp_i};
    end
  end

  // the oldest sample leaves first, skid entries before the port flops
  assign out_valid = port_valid || skid_count != 2'd0;
  assign head = skid_count != 2'd0 ? skid_0 : port_entry;
  assign out_i = head[SMP_W-1:0];
  assign out_q = head[2*SMP_W-1:SMP_W];
  assign out_tag = head[ENTRY_W-1:2*SMP_W];
  assign take = out_valid && out_ready;

  always_comb begin
    skid_count_next = skid_count;
    if (take && skid_count != 2'd0 && !port_valid) begin
      skid_count_next = skid_count - 2'd1;
    end else if (!take && port_valid) begin
      skid_count_next = skid_count + 2'd1;
    end
  end

  // skid entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_0 <= '0;
      skid_1 <= '0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (take) begin
        skid_0 <= skid_count == 2'd2 ? skid_1 : port_entry;
        skid_1 <= port_entry;
      end else if (port_valid) begin
        if (skid_count == 2'd0) begin
          skid_0 <= port_entry;
        end else begin
          skid_1 <= port_entry;
        end
      end
    end
  end

  // ready only where a sample taken now still finds a free entry with the consumer stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= 3'(skid_count_next) + 3'(port_valid_next) <= 3'd1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(skid_count == 2'd2 && port_valid && !take));

endmodule
