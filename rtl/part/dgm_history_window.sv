module dgm_history_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        freeze,

  input  logic        pair_valid,
  input  logic [11:0] pair_hg,
  input  logic [15:0] pair_lg,

  input  logic        pair_read,
  output logic        pair_fresh,
  output logic [31:0] dout,

  input  logic        table_req,
  input  logic [7:0]  table_addr,
  output logic        table_grant,
  output logic        table_done,
  output logic [31:0] table_rdata,

  output logic [7:0]  write_pointer,
  output logic [8:0]  pair_count,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic       write;
  logic       read;
  logic [7:0] newest;
  logic       consumed;
  logic       read_stage1;
  logic       read_stage2;

  // pair writes stop while frozen and during memory test
  assign write = pair_valid & ~freeze & ~hold;

  // the newest pair goes out unless an answer has taken it
  assign pair_fresh = ~consumed & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      newest        <= '0;
      pair_count    <= '0;
      consumed      <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
        newest        <= write_pointer;
      end

      if (write & ~pair_count[8]) begin
        pair_count <= pair_count + 9'd1;
      end

      // a memory test overwrites the window rows, so it drops the unconsumed pair
      if (write) begin
        consumed <= 1'b0;
      end else if (pair_read | hold) begin
        consumed <= 1'b1;
      end
    end
  end

  // port B: pair answers first, register reads only while frozen
  assign table_grant = table_req & freeze & ~hold & ~pair_read;
  assign read        = (pair_read & ~hold) | table_grant;

  dgm_sram_2p #(
    .WORDS (256),
    .WIDTH (32)
  ) u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_wen      (write),
    .a_addr     (write_pointer),
    .a_din      ({pair_lg, 4'd0, pair_hg}),
    .b_ren      (read),
    .b_addr     (table_grant ? table_addr : newest),
    .b_dout     (dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= table_grant;
      read_stage2 <= read_stage1;
    end
  end

  // an unfrozen window or one under test reads as zero
  assign table_done  = read_stage2 | (table_req & (~freeze | hold));
  assign table_rdata = read_stage2 ? dout : 32'd0;

endmodule
