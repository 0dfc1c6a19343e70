module teq_ext_store
  import teq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              wr_valid,
  input  logic [WORD_W-1:0] wr_word,
  input  logic [1:0]        wr_field,
  input  logic [1:0]        wr_bit,
  input  logic [EXT_W-1:0]  wr_llr,

  input  logic              rd_req,
  input  logic [WORD_W-1:0] rd_word,
  output logic              rd_valid,
  output logic [59:0]       rd_data
);

  localparam int BANKS = 4;
  localparam int GROUPS = 12;

  logic                         clearing;
  logic [8:0]                   clear_addr;

  logic [8:0]                   addr;
  logic [63:0]                  wdata;
  logic [63:0]                  wmask;
  logic [GROUPS-1:0]            group_select;
  logic [BANKS-1:0]             bank_read;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0][63:0]       bank_rdata;

  logic                         read_1;
  logic [1:0]                   read_bank_1;
  logic [1:0]                   read_bank_2;

  // clearing, every address of the four banks at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= '0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing <= clear_addr != '1;
      clear_addr <= clear_addr + 9'd1;
    end
  end

  // masked write of one LLR at bits 20 f + 5 q
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_select[g] = clearing || ({wr_field, wr_bit} == 4'(g));
    end
  end

  always_comb begin
    wmask = '0;
    wdata = '0;
    for (int g = 0; g < GROUPS; g++) begin
      wmask[g * EXT_W +: EXT_W] = {EXT_W{group_select[g]}};
      wdata[g * EXT_W +: EXT_W] = clearing ? '0 : wr_llr;
    end
  end

  // word w lies in bank w mod 4 at address w / 4
  assign addr = clearing ? clear_addr : (rd_req ? rd_word[WORD_W-1:2] : wr_word[WORD_W-1:2]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = rd_req && rd_word[1:0] == 2'(b);
      bank_write[b] = clearing || (wr_valid && wr_word[1:0] == 2'(b));
    end
  end

  teq_sram_512x64 u_bank_0 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .addr(addr),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(bank_rdata[0])
  );

  teq_sram_512x64 u_bank_1 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .addr(addr),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(bank_rdata[1])
  );

  teq_sram_512x64 u_bank_2 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .addr(addr),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(bank_rdata[2])
  );

  teq_sram_512x64 u_bank_3 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .addr(addr),
    .wdata(wdata),
    .wmask(wmask),
    .rdata(bank_rdata[3])
  );

  // The register that takes rd_data closes the two-cycle path from the bank
  // read, and the bank holds its output until its next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      rd_valid <= 1'b0;
      read_bank_1 <= '0;
      read_bank_2 <= '0;
    end else begin
      read_1 <= rd_req;
      rd_valid <= read_1;
      read_bank_1 <= rd_word[1:0];
      read_bank_2 <= read_bank_1;
    end
  end

  assign rd_data = bank_rdata[read_bank_2][59:0];

  a_no_access_while_clearing: assert property (@(posedge clk) disable iff (!rst_n) clearing |-> !(wr_valid || rd_req));
  a_no_read_and_write: assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && rd_req));

endmodule
