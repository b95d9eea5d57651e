module dgm_coef_table #(
  parameter int CHANNELS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hold,

  input  logic [CHANNELS-1:0]     enable,
  input  logic [CHANNELS-1:0]     enable_write,
  input  logic [16*CHANNELS-1:0]  delay_phase,
  input  logic [CHANNELS-1:0]     delay_phase_write,

  input  logic                    table_req,
  input  logic                    table_write,
  input  logic [8:0]              table_addr,
  input  logic [31:0]             table_wdata,
  output logic                    table_grant,
  output logic                    table_done,
  output logic [31:0]             table_rdata,

  output logic [48*CHANNELS-1:0]  coef,
  output logic [4*CHANNELS-1:0]   int_delay,
  output logic [CHANNELS-1:0]     setting_change,
  output logic [CHANNELS-1:0]     chan_enable,
  output logic [CHANNELS-1:0]     load_busy,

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

  logic [31:0]         holding;
  logic                low_write;
  logic                commit;
  logic                table_read;
  logic [CHANNELS-1:0] row_in_use;
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] issue;
  logic                load_issue;
  logic [7:0]          load_row;
  logic [3:0]          load_delay;

  logic                men;
  logic                wen;
  logic [7:0]          sram_addr;
  logic [47:0]         dout;

  logic [CHANNELS-1:0] load_stage1;
  logic [CHANNELS-1:0] load_stage2;
  logic [3:0]          delay_stage1;
  logic [3:0]          delay_stage2;
  logic                read_stage1;
  logic                read_stage2;
  logic                high_stage1;
  logic                high_stage2;

  // low word to the holding register, high word commits the row
  assign low_write   = table_req & table_write & ~table_addr[0];
  assign table_grant = table_req & ~low_write & ~hold & ~(|pending);
  assign commit      = table_grant & table_write;
  assign table_read  = table_grant & ~table_write;

  always_ff @(posedge clk) begin
    if (low_write) begin
      holding <= table_wdata;
    end
  end

  // load requests
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_request
    assign row_in_use[ch] = commit & (table_addr[8:1] == delay_phase[16*ch+8 +: 8]);
    assign request[ch]    = delay_phase_write[ch] | enable_write[ch] | row_in_use[ch];
  end

  // lowest pending channel first
  always_comb begin
    issue      = '0;
    load_row   = '0;
    load_delay = '0;
    for (int ch = CHANNELS - 1; ch >= 0; ch--) begin
      if (pending[ch] & ~hold) begin
        issue      = '0;
        issue[ch]  = 1'b1;
        load_row   = delay_phase[16*ch+8 +: 8];
        load_delay = delay_phase[16*ch +: 4];
      end
    end
  end

  assign load_issue = |issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~issue) | request;
    end
  end

  // table port
  assign men       = load_issue | table_grant;
  assign wen       = commit;
  assign sram_addr = load_issue ? load_row : table_addr[8:1];

  dgm_sram_1p #(
    .WORDS (256),
    .WIDTH (48)
  ) u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (men),
    .wen        (wen),
    .ren        (men & ~wen),
    .addr       (sram_addr),
    .din        ({table_wdata[15:0], holding}),
    .bm         ({48{1'b1}}),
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
      load_stage1  <= '0;
      load_stage2  <= '0;
      delay_stage1 <= '0;
      delay_stage2 <= '0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      high_stage1  <= 1'b0;
      high_stage2  <= 1'b0;
    end else begin
      load_stage1  <= issue;
      load_stage2  <= load_stage1;
      delay_stage1 <= load_delay;
      delay_stage2 <= delay_stage1;
      read_stage1  <= table_read;
      read_stage2  <= read_stage1;
      high_stage1  <= table_addr[0];
      high_stage2  <= high_stage1;
    end
  end

  assign table_done  = low_write | commit | read_stage2 | (table_req & hold & ~low_write);
  assign table_rdata = read_stage2 ? (high_stage2 ? {16'd0, dout[47:32]} : dout[31:0]) : 32'd0;

  // new coefficients and integer delay take effect together
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_apply
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef[48*ch +: 48]     <= '0;
        int_delay[4*ch +: 4]  <= '0;
        setting_change[ch]    <= 1'b0;
        chan_enable[ch]       <= 1'b0;
      end else begin
        if (load_stage2[ch]) begin
          coef[48*ch +: 48]    <= dout;
          int_delay[4*ch +: 4] <= delay_stage2;
        end
        setting_change[ch] <= load_stage2[ch];
        chan_enable[ch]    <= enable[ch] & (chan_enable[ch] | load_stage2[ch]);
      end
    end

    assign load_busy[ch] = pending[ch] | load_stage1[ch] | load_stage2[ch];
  end

endmodule
