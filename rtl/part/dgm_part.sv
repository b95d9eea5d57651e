module dgm_part #(
  parameter int CHANNELS = 2
) (
  input  logic                     clk_sample,
  input  logic                     rst_sample_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out,

  input  logic [12*CHANNELS-1:0]   adc_hg_data,
  input  logic [CHANNELS-1:0]      adc_hg_valid,
  input  logic [12*CHANNELS-1:0]   adc_lg_data,
  input  logic [CHANNELS-1:0]      adc_lg_valid,
  output logic [16*CHANNELS-1:0]   mrg_data,
  output logic [CHANNELS-1:0]      mrg_valid,

  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [10:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  input  logic                     pair_req,
  input  logic                     pair_chan,
  output logic                     pair_ack,
  output logic                     pair_fresh,
  output logic                     pair_reload,
  output logic [3:0]               pair_tag,
  output logic [11:0]              pair_hg,
  output logic [15:0]              pair_lg,
  output logic [15:0]              pair_gain,
  output logic [15:0]              pair_offset,

  input  logic                     wb_valid,
  input  logic                     wb_chan,
  input  logic [3:0]               wb_tag,
  input  logic [15:0]              wb_gain,
  input  logic [15:0]              wb_offset,

  input  logic                     bist_hold,
  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_clear,
  output logic [3:0]               bist_fail
);

  logic rst_n;

  logic [12*CHANNELS-1:0] hg_data;
  logic [CHANNELS-1:0]    hg_valid;
  logic [12*CHANNELS-1:0] lg_data;
  logic [CHANNELS-1:0]    lg_valid;
  logic [16*CHANNELS-1:0] chan_mrg_data;
  logic [CHANNELS-1:0]    chan_mrg_valid;
  logic [CHANNELS-1:0]    chan_pair_valid;
  logic [12*CHANNELS-1:0] chan_pair_hg;
  logic [16*CHANNELS-1:0] chan_pair_lg;

  logic        cfg_req_in;
  logic        cfg_write_in;
  logic [10:0] cfg_addr_in;
  logic [31:0] cfg_wdata_in;

  logic        pair_req_in;
  logic        pair_chan_in;

  logic        wb_valid_in;
  logic        wb_chan_in;
  logic [3:0]  wb_tag_in;
  logic [15:0] wb_gain_in;
  logic [15:0] wb_offset_in;

  logic        hold;
  logic        bist_en_in;
  logic        bist_men_in;
  logic        bist_wen_in;
  logic        bist_ren_in;
  logic [7:0]  bist_addr_in;
  logic        bist_data_in;
  logic        bist_check_in;
  logic        bist_clear_in;
  logic [3:0]  sram_fail;

  logic [7:0]             bias_step;
  logic                   bias_write;
  logic [CHANNELS-1:0]    enable;
  logic [CHANNELS-1:0]    enable_write;
  logic [16*CHANNELS-1:0] delay_phase;
  logic [CHANNELS-1:0]    delay_phase_write;
  logic [12*CHANNELS-1:0] ovl_lo;
  logic [12*CHANNELS-1:0] ovl_hi;
  logic [16*CHANNELS-1:0] xf_scale;
  logic [CHANNELS-1:0]    freeze;
  logic [CHANNELS-1:0]    work_write;
  logic [31:0]            work_wdata;

  logic                   table_write;
  logic [8:0]             table_addr;
  logic [31:0]            table_wdata;
  logic                   coef_req;
  logic                   coef_grant;
  logic                   coef_done;
  logic [31:0]            coef_rdata;
  logic                   gain_req;
  logic                   gain_grant;
  logic                   gain_done;
  logic [31:0]            gain_rdata;
  logic [CHANNELS-1:0]    window_req;
  logic [CHANNELS-1:0]    window_grant;
  logic [CHANNELS-1:0]    window_done;
  logic [32*CHANNELS-1:0] window_rdata;

  logic [48*CHANNELS-1:0] coef;
  logic [4*CHANNELS-1:0]  int_delay;
  logic [CHANNELS-1:0]    setting_change;
  logic [CHANNELS-1:0]    chan_enable;
  logic [CHANNELS-1:0]    coef_busy;

  logic [16*CHANNELS-1:0] gain;
  logic [16*CHANNELS-1:0] offset;
  logic [4*CHANNELS-1:0]  tag;
  logic [CHANNELS-1:0]    reload_flag;
  logic [CHANNELS-1:0]    gain_busy;
  logic [CHANNELS-1:0]    reload_clear;

  logic [CHANNELS-1:0]    pair_read;
  logic [CHANNELS-1:0]    window_fresh;
  logic [32*CHANNELS-1:0] window_dout;
  logic [8*CHANNELS-1:0]  write_pointer;
  logic [9*CHANNELS-1:0]  pair_count;
  logic [CHANNELS-1:0]    window_fail;

  logic        answer_stage1;
  logic        answer_stage2;
  logic        chan_stage1;
  logic        chan_stage2;
  logic        fresh_stage1;
  logic        fresh_stage2;
  logic [11:0] answer_hg;
  logic [15:0] answer_lg;
  logic [15:0] answer_gain;
  logic [15:0] answer_offset;
  logic [3:0]  answer_tag;
  logic        answer_reload;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  dgm_reset_sync u_reset_sync (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // ingress registers
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      hg_valid      <= '0;
      lg_valid      <= '0;
      cfg_req_in    <= 1'b0;
      cfg_write_in  <= 1'b0;
      cfg_addr_in   <= '0;
      pair_req_in   <= 1'b0;
      pair_chan_in  <= 1'b0;
      wb_valid_in   <= 1'b0;
      wb_chan_in    <= 1'b0;
      wb_tag_in     <= '0;
      hold          <= 1'b0;
      bist_en_in    <= 1'b0;
      bist_men_in   <= 1'b0;
      bist_wen_in   <= 1'b0;
      bist_ren_in   <= 1'b0;
      bist_addr_in  <= '0;
      bist_data_in  <= 1'b0;
      bist_check_in <= 1'b0;
      bist_clear_in <= 1'b0;
    end else begin
      hg_valid      <= adc_hg_valid;
      lg_valid      <= adc_lg_valid;
      cfg_req_in    <= cfg_req;
      cfg_write_in  <= cfg_write;
      cfg_addr_in   <= cfg_addr;
      pair_req_in   <= pair_req;
      pair_chan_in  <= pair_chan;
      wb_valid_in   <= wb_valid;
      wb_chan_in    <= wb_chan;
      wb_tag_in     <= wb_tag;
      hold          <= bist_hold;
      bist_en_in    <= bist_en;
      bist_men_in   <= bist_men;
      bist_wen_in   <= bist_wen;
      bist_ren_in   <= bist_ren;
      bist_addr_in  <= bist_addr;
      bist_data_in  <= bist_data;
      bist_check_in <= bist_check;
      bist_clear_in <= bist_clear;
    end
  end

  always_ff @(posedge clk_sample) begin
    hg_data      <= adc_hg_data;
    lg_data      <= adc_lg_data;
    cfg_wdata_in <= cfg_wdata;
    wb_gain_in   <= wb_gain;
    wb_offset_in <= wb_offset;
  end

  // config target
  dgm_part_config #(
    .CHANNELS (CHANNELS)
  ) u_config (
    .clk               (clk_sample),
    .rst_n             (rst_n),
    .req               (cfg_req_in),
    .write             (cfg_write_in),
    .addr              (cfg_addr_in),
    .wdata             (cfg_wdata_in),
    .ack               (cfg_ack),
    .rdata             (cfg_rdata),
    .bias_step         (bias_step),
    .bias_write        (bias_write),
    .enable            (enable),
    .enable_write      (enable_write),
    .delay_phase       (delay_phase),
    .delay_phase_write (delay_phase_write),
    .ovl_lo            (ovl_lo),
    .ovl_hi            (ovl_hi),
    .xf_scale          (xf_scale),
    .freeze            (freeze),
    .work_write        (work_write),
    .work_wdata        (work_wdata),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .coef_req          (coef_req),
    .coef_grant        (coef_grant),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata),
    .gain_req          (gain_req),
    .gain_grant        (gain_grant),
    .gain_done         (gain_done),
    .gain_rdata        (gain_rdata),
    .window_req        (window_req),
    .window_grant      (window_grant),
    .window_done       (window_done),
    .window_rdata      (window_rdata),
    .hold              (hold),
    .bist_fail         (bist_fail),
    .coef_busy         (coef_busy),
    .gain_busy         (gain_busy),
    .chan_enable       (chan_enable),
    .gain              (gain),
    .offset            (offset),
    .tag               (tag),
    .reload_flag       (reload_flag),
    .write_pointer     (write_pointer),
    .pair_count        (pair_count)
  );

  // coefficient table
  dgm_coef_table #(
    .CHANNELS (CHANNELS)
  ) u_coef_table (
    .clk               (clk_sample),
    .rst_n             (rst_n),
    .hold              (hold),
    .enable            (enable),
    .enable_write      (enable_write),
    .delay_phase       (delay_phase),
    .delay_phase_write (delay_phase_write),
    .table_req         (coef_req),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_grant       (coef_grant),
    .table_done        (coef_done),
    .table_rdata       (coef_rdata),
    .coef              (coef),
    .int_delay         (int_delay),
    .setting_change    (setting_change),
    .chan_enable       (chan_enable),
    .load_busy         (coef_busy),
    .bist_en           (bist_en_in),
    .bist_men          (bist_men_in),
    .bist_wen          (bist_wen_in),
    .bist_ren          (bist_ren_in),
    .bist_addr         (bist_addr_in),
    .bist_data         (bist_data_in),
    .bist_check        (bist_check_in),
    .bist_clear        (bist_clear_in),
    .bist_fail         (sram_fail[0])
  );

  // gain table and working values
  dgm_gain_table #(
    .CHANNELS (CHANNELS)
  ) u_gain_table (
    .clk          (clk_sample),
    .rst_n        (rst_n),
    .hold         (hold),
    .bias_step    (bias_step),
    .bias_write   (bias_write),
    .enable_write (enable_write),
    .work_write   (work_write),
    .work_wdata   (work_wdata),
    .wb_valid     (wb_valid_in),
    .wb_chan      (wb_chan_in),
    .wb_tag       (wb_tag_in),
    .wb_gain      (wb_gain_in),
    .wb_offset    (wb_offset_in),
    .table_req    (gain_req),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_grant  (gain_grant),
    .table_done   (gain_done),
    .table_rdata  (gain_rdata),
    .reload_clear (reload_clear),
    .gain         (gain),
    .offset       (offset),
    .tag          (tag),
    .reload_flag  (reload_flag),
    .reload_busy  (gain_busy),
    .bist_en      (bist_en_in),
    .bist_men     (bist_men_in),
    .bist_wen     (bist_wen_in),
    .bist_ren     (bist_ren_in),
    .bist_addr    (bist_addr_in),
    .bist_data    (bist_data_in),
    .bist_check   (bist_check_in),
    .bist_clear   (bist_clear_in),
    .bist_fail    (sram_fail[1])
  );

  // channels and their history windows
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_chan
    dgm_chan u_chan (
      .clk            (clk_sample),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .enable         (chan_enable[ch]),
      .hg_data        (hg_data[12*ch +: 12]),
      .hg_valid       (hg_valid[ch]),
      .lg_data        (lg_data[12*ch +: 12]),
      .lg_valid       (lg_valid[ch]),
      .int_delay      (int_delay[4*ch +: 4]),
      .coef           (coef[48*ch +: 48]),
      .setting_change (setting_change[ch]),
      .gain           (gain[16*ch +: 16]),
      .offset         (offset[16*ch +: 16]),
      .ovl_lo         (ovl_lo[12*ch +: 12]),
      .ovl_hi         (ovl_hi[12*ch +: 12]),
      .xf_scale       (xf_scale[16*ch +: 16]),
      .mrg_data       (chan_mrg_data[16*ch +: 16]),
      .mrg_valid      (chan_mrg_valid[ch]),
      .pair_valid     (chan_pair_valid[ch]),
      .pair_hg        (chan_pair_hg[12*ch +: 12]),
      .pair_lg        (chan_pair_lg[16*ch +: 16])
    );

    assign pair_read[ch] = pair_req_in & (pair_chan_in == 1'(ch));

    dgm_history_window u_window (
      .clk           (clk_sample),
      .rst_n         (rst_n),
      .hold          (hold),
      .freeze        (freeze[ch]),
      .pair_valid    (chan_pair_valid[ch]),
      .pair_hg       (chan_pair_hg[12*ch +: 12]),
      .pair_lg       (chan_pair_lg[16*ch +: 16]),
      .pair_read     (pair_read[ch]),
      .pair_fresh    (window_fresh[ch]),
      .dout          (window_dout[32*ch +: 32]),
      .table_req     (window_req[ch]),
      .table_addr    (table_addr[7:0]),
      .table_grant   (window_grant[ch]),
      .table_done    (window_done[ch]),
      .table_rdata   (window_rdata[32*ch +: 32]),
      .write_pointer (write_pointer[8*ch +: 8]),
      .pair_count    (pair_count[9*ch +: 9]),
      .bist_en       (bist_en_in),
      .bist_men      (bist_men_in),
      .bist_wen      (bist_wen_in),
      .bist_ren      (bist_ren_in),
      .bist_addr     (bist_addr_in),
      .bist_data     (bist_data_in),
      .bist_check    (bist_check_in),
      .bist_clear    (bist_clear_in),
      .bist_fail     (window_fail[ch])
    );

    assign reload_clear[ch] = answer_stage2 & fresh_stage2 & (chan_stage2 == 1'(ch));
  end

  assign sram_fail[2]            = window_fail[0];
  assign sram_fail[3]            = (CHANNELS > 1) ? window_fail[CHANNELS-1] : 1'b0;

  // pair answer: the window read returns two cycles after the request
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      answer_stage1 <= 1'b0;
      answer_stage2 <= 1'b0;
      chan_stage1   <= 1'b0;
      chan_stage2   <= 1'b0;
      fresh_stage1  <= 1'b0;
      fresh_stage2  <= 1'b0;
    end else begin
      answer_stage1 <= pair_req_in;
      answer_stage2 <= answer_stage1;
      chan_stage1   <= pair_chan_in;
      chan_stage2   <= chan_stage1;
      fresh_stage1  <= |(pair_read & window_fresh);
      fresh_stage2  <= fresh_stage1;
    end
  end

  always_comb begin
    answer_hg     = '0;
    answer_lg     = '0;
    answer_gain   = '0;
    answer_offset = '0;
    answer_tag    = '0;
    answer_reload = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (chan_stage2 == 1'(ch)) begin
        if (fresh_stage2) begin
          answer_hg = window_dout[32*ch +: 12];
          answer_lg = window_dout[32*ch+16 +: 16];
        end
        answer_gain   = gain[16*ch +: 16];
        answer_offset = offset[16*ch +: 16];
        answer_tag    = tag[4*ch +: 4];
        answer_reload = reload_flag[ch];
      end
    end
  end

  // egress registers
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      mrg_valid   <= '0;
      pair_ack    <= 1'b0;
      pair_fresh  <= 1'b0;
      pair_reload <= 1'b0;
      pair_tag    <= '0;
      bist_fail   <= '0;
    end else begin
      mrg_valid   <= chan_mrg_valid;
      pair_ack    <= answer_stage2;
      pair_fresh  <= answer_stage2 & fresh_stage2;
      bist_fail   <= sram_fail;
      if (answer_stage2) begin
        pair_reload <= answer_reload;
        pair_tag    <= answer_tag;
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    mrg_data <= chan_mrg_data;
    if (answer_stage2) begin
      pair_hg     <= answer_hg;
      pair_lg     <= answer_lg;
      pair_gain   <= answer_gain;
      pair_offset <= answer_offset;
    end
  end

endmodule
