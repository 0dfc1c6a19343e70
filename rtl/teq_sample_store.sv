module teq_sample_store
  import teq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        burst_slots,

  input  logic              sym_valid,
  input  logic              sym_first,
  input  logic [SMP_W-1:0]  sym_i,
  input  logic [SMP_W-1:0]  sym_q,

  output logic              capture_done,

  input  logic              rd_req,
  input  logic [WORD_W-1:0] rd_word,
  output logic              rd_valid,
  output logic [59:0]       rd_data
);

  localparam int BANKS = 4;
  localparam int FIELD_W = 2 * SMP_W;

  logic [1:0]              field;
  logic [WORD_W-1:0]       word;
  logic [1:0]              at_field;
  logic [WORD_W-1:0]       at_word;
  logic [WORD_W-1:0]       last_word;
  logic [1:0]              last_field;
  logic                    last_symbol;

  logic [3*FIELD_W-1:0]    word_data;
  logic                    write;
  logic                    write_last;
  logic [WORD_W-1:0]       write_word;

  logic [8:0]              addr;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][63:0]  bank_rdata;

  logic                    read_1;
  logic [1:0]              read_bank_1;
  logic [1:0]              read_bank_2;

  // symbol N - 1 of 2048, 4096 or 6144
  always_comb begin
    case (burst_slots)
      2'd1: begin
        last_word = 11'd682;
        last_field = 2'd1;
      end
      2'd2: begin
        last_word = 11'd1365;
        last_field = 2'd0;
      end
      default: begin
        last_word = 11'd2047;
        last_field = 2'd2;
      end
    endcase
  end

  // symbol k lands in word k / 3, field k mod 3
  assign at_field = sym_first ? 2'd0 : field;
  assign at_word = sym_first ? '0 : word;
  assign last_symbol = at_word == last_word && at_field == last_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= '0;
      word <= '0;
      word_data <= '0;
      write <= 1'b0;
      write_last <= 1'b0;
      write_word <= '0;
    end else begin
      write <= sym_valid && (at_field == 2'd2 || last_symbol);
      write_last <= sym_valid && last_symbol;
      if (sym_valid) begin
        case (at_field)
          2'd0: word_data <= {{(2 * FIELD_W){1'b0}}, sym_q, sym_i};
          2'd1: word_data[2*FIELD_W-1:FIELD_W] <= {sym_q, sym_i};
          default: word_data[3*FIELD_W-1:2*FIELD_W] <= {sym_q, sym_i};
        endcase
        write_word <= at_word;
        if (last_symbol) begin
          field <= '0;
          word <= '0;
        end else if (at_field == 2'd2) begin
          field <= '0;
          word <= at_word + 11'd1;
        end else begin
          field <= at_field + 2'd1;
          word <= at_word;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= write && write_last;
    end
  end

  // word w in bank w mod 4 at address w / 4
  assign addr = write ? write_word[WORD_W-1:2] : rd_word[WORD_W-1:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = rd_req && rd_word[1:0] == 2'(b);
      bank_write[b] = write && write_word[1:0] == 2'(b);
    end
  end

  teq_sram_512x64 u_bank_0 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .addr(addr),
    .wdata({4'd0, word_data}),
    .wmask('1),
    .rdata(bank_rdata[0])
  );

  teq_sram_512x64 u_bank_1 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .addr(addr),
    .wdata({4'd0, word_data}),
    .wmask('1),
    .rdata(bank_rdata[1])
  );

  teq_sram_512x64 u_bank_2 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .addr(addr),
    .wdata({4'd0, word_data}),
    .wmask('1),
    .rdata(bank_rdata[2])
  );

  teq_sram_512x64 u_bank_3 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .addr(addr),
    .wdata({4'd0, word_data}),
    .wmask('1),
    .rdata(bank_rdata[3])
  );

  // the bank output is taken two cycles after the read by the register that receives
  // rd_data, which makes it the two-cycle path. It holds until that bank's next read.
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

  a_read_two_cycles: assert property (@(posedge clk) disable iff (!rst_n) rd_valid == $past(rd_req, 2));
  a_no_back_to_back_bank: assert property (@(posedge clk) disable iff (!rst_n) rd_req && read_1 |-> rd_word[1:0] != read_bank_1);
  a_no_read_in_capture: assert property (@(posedge clk) disable iff (!rst_n) rd_req |-> !write && !sym_valid && field == '0 && word == '0);

endmodule
