module teq_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,

  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [15:0] reg_rdata
);

  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic        port_start;
  logic        ack_seen;
  logic        clk_running;

  logic        req_seen;
  logic        cfg_running;
  logic        taken;
  logic        done;
  logic        take;
  logic [15:0] read_data;

  // cfg_clk side

  teq_sync u_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(done),
    .q(ack_seen)
  );

  // the clk reset acts here only once synchronized, as a clear
  teq_sync u_clk_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(rst_n),
    .q(clk_running)
  );

  // a transfer starts only once the previous one has fully closed and the
  // clk domain is out of reset
  assign port_start = cfg_req && !port_req && !cfg_ack && clk_running;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
    end else if (port_req) begin
      port_req <= cfg_req;
    end else begin
      port_req <= port_start;
    end
  end

  // no reset, so that a cfg_clk reset never changes what the clk side may
  // still be sampling
  always_ff @(posedge cfg_clk) begin
    if (port_start) begin
      port_we <= cfg_we;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // acknowledge, cleared while the clk domain is seen in reset
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_seen && clk_running;
      if (ack_seen && clk_running && !cfg_ack && !port_we) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // clk side

  teq_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_req),
    .q(req_seen)
  );

  // the cfg_clk reset acts here only once synchronized, as a clear
  teq_sync u_cfg_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_rst_n),
    .q(cfg_running)
  );

  assign take = req_seen && cfg_running && !taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      done <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      taken <= cfg_running && req_seen;
      done <= cfg_running && req_seen && (done || reg_rvalid);
      reg_req <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (take) begin
      reg_we <= port_we;
      reg_addr <= port_addr;
      reg_wdata <= port_wdata;
    end
  end

  // no reset, so that an acknowledge already on its way to cfg_clk when
  // rst_n falls still carries the data that was read
  always_ff @(posedge clk) begin
    if (reg_rvalid) begin
      read_data <= reg_rdata;
    end
  end

endmodule
