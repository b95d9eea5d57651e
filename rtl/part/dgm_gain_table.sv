module dgm_gain_table #(
  parameter int CHANNELS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,

  input  logic [7:0]              bias_step,
  input  logic                    bias_write,
  input  logic [CHANNELS-1:0]     enable_write,
  input  logic [CHANNELS-1:0]     work_write,
  input  logic [31:0]             work_wdata,

  input  logic                    wb_valid,
  input  logic                    wb_chan,
  input  logic [3:0]              wb_tag,
  input  logic [15:0]             wb_gain,
  input  logic [15:0]             wb_offset,

  input  logic                    table_req,
  input  logic                    table_write,
  input  logic [8:0]              table_addr,
  input  logic [31:0]             table_wdata,
  output logic                    table_grant,
  output logic                    table_done,
  output logic [31:0]             table_rdata,

  input  logic [CHANNELS-1:0]     reload_clear,
  output logic [16*CHANNELS-1:0]  gain,
  output logic [16*CHANNELS-1:0]  offset,
  output logic [4*CHANNELS-1:0]   tag,
  output logic [CHANNELS-1:0]     reload_flag,
  output logic [CHANNELS-1:0]     reload_busy,

  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  logic                table_entry_write;
  logic [CHANNELS-1:0] row_in_use;
  logic [CHANNELS-1:0] register_request;
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] wb_hit;
  logic                wb_accept;
  logic                reload_issue;
  logic [CHANNELS-1:0] reload_stage1;
  logic [CHANNELS-1:0] reload_stage2;
  logic                read_stage1;
  logic                read_stage2;
  logic                high_stage1;
  logic                high_stage2;

  logic                men;
  logic                wen;
  logic [7:0]          sram_addr;
  logic [31:0]         entry;
  logic                entry_high;
  logic [63:0]         dout;

  assign table_entry_write = table_grant & table_write;

  // a register write drops write-backs from its own cycle on; a table write
  // never meets an accepted write-back because the write-back takes the port
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_request
    assign register_request[ch] = bias_write | enable_write[ch];
    assign row_in_use[ch]       = table_entry_write & (table_addr[8:1] == bias_step) & (table_addr[0] == 1'(ch));
    assign request[ch]          = register_request[ch] | row_in_use[ch];

    assign wb_hit[ch] = wb_valid
                      & (wb_chan == 1'(ch))
                      & (wb_tag == tag[4*ch +: 4])
                      & ~reload_flag[ch]
                      & ~register_request[ch]
                      & ~pending[ch]
                      & ~reload_stage1[ch]
                      & ~reload_stage2[ch]
                      & ~work_write[ch]
                      & ~hold;

    assign reload_busy[ch] = pending[ch] | reload_stage1[ch] | reload_stage2[ch];
  end

  // write-back first, then reloads, then the register port; any write-back
  // cycle, accepted or not, holds off the register port so that address, data
  // and mask select straight from the input registers
  assign wb_accept    = |wb_hit;
  assign reload_issue = (|pending) & ~wb_accept & ~hold;
  assign table_grant  = table_req & ~(|pending) & ~wb_valid & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (reload_issue ? '0 : pending) | request;
    end
  end

  // table port
  assign men        = wb_accept | reload_issue | table_grant;
  assign wen        = wb_accept | table_entry_write;
  assign sram_addr  = (wb_valid | (|pending)) ? bias_step : table_addr[8:1];
  assign entry      = wb_valid ? {wb_offset, wb_gain} : table_wdata;
  assign entry_high = wb_valid ? wb_chan : table_addr[0];

  dgm_sram_1p #(
    .WORDS (256),
    .WIDTH (64)
  ) u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (men),
    .wen        (wen),
    .ren        (men & ~wen),
    .addr       (sram_addr),
    .din        ({entry, entry}),
    .bm         ({{32{entry_high}}, {32{~entry_high}}}),
    .dout       (dout),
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

  // read pipeline, matched to the macro and its DOUT flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_stage1 <= '0;
      reload_stage2 <= '0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
      high_stage1   <= 1'b0;
      high_stage2   <= 1'b0;
    end else begin
      reload_stage1 <= reload_issue ? pending : '0;
      reload_stage2 <= reload_stage1;
      read_stage1   <= table_grant & ~table_write;
      read_stage2   <= read_stage1;
      high_stage1   <= table_addr[0];
      high_stage2   <= high_stage1;
    end
  end

  assign table_done  = table_entry_write | read_stage2 | (table_req & hold);
  assign table_rdata = read_stage2 ? (high_stage2 ? dout[63:32] : dout[31:0]) : 32'd0;

  // working gain and offset: a software write wins over a reload landing in
  // the same cycle, and both step the tag and set the reload flag
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_working
    logic change;

    assign change = work_write[ch] | reload_stage2[ch];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[16*ch +: 16]   <= '0;
        offset[16*ch +: 16] <= '0;
        tag[4*ch +: 4]      <= '0;
        reload_flag[ch]     <= 1'b1;
      end else begin
        if (work_write[ch]) begin
          gain[16*ch +: 16]   <= work_wdata[15:0];
          offset[16*ch +: 16] <= work_wdata[31:16];
        end else if (reload_stage2[ch]) begin
          gain[16*ch +: 16]   <= dout[32*ch +: 16];
          offset[16*ch +: 16] <= dout[32*ch+16 +: 16];
        end else if (wb_hit[ch]) begin
          gain[16*ch +: 16]   <= wb_gain;
          offset[16*ch +: 16] <= wb_offset;
        end

        if (change) begin
          tag[4*ch +: 4] <= tag[4*ch +: 4] + 4'd1;
        end

        if (change) begin
          reload_flag[ch] <= 1'b1;
        end else if (reload_clear[ch]) begin
          reload_flag[ch] <= 1'b0;
        end
      end
    end
  end

endmodule
