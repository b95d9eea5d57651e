module tb_dgm_part;

  localparam int    CHANNELS = 2;
  localparam real   PERIOD   = 6.666;

  localparam int    PART_BIAS_STEP = 'h000;
  localparam int    PART_STATUS    = 'h004;
  localparam int    CHAN_BASE      = 'h040;
  localparam int    CHAN_CTRL      = 'h00;
  localparam int    CHAN_DELAY     = 'h04;
  localparam int    CHAN_OVERLAP   = 'h08;
  localparam int    CHAN_XFADE     = 'h0C;
  localparam int    CHAN_WORK      = 'h10;
  localparam int    CHAN_WINDOW    = 'h14;
  localparam int    CHAN_STATUS    = 'h18;
  localparam int    COEF_BASE      = 'h0800;
  localparam int    GAIN_BASE      = 'h1000;
  localparam int    WINDOW_BASE    = 'h1800;

  logic clk = 1'b0;
  logic rst_sample_n = 1'b0;
  logic test_mode = 1'b0;

  logic [12*CHANNELS-1:0] adc_hg_data = '0;
  logic [CHANNELS-1:0]    adc_hg_valid = '0;
  logic [12*CHANNELS-1:0] adc_lg_data = '0;
  logic [CHANNELS-1:0]    adc_lg_valid = '0;
  logic [16*CHANNELS-1:0] mrg_data;
  logic [CHANNELS-1:0]    mrg_valid;
  logic [15:0]            scan_out;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        pair_req = 1'b0;
  logic        pair_chan = 1'b0;
  logic        pair_ack;
  logic        pair_fresh;
  logic        pair_reload;
  logic [3:0]  pair_tag;
  logic [11:0] pair_hg;
  logic [15:0] pair_lg;
  logic [15:0] pair_gain;
  logic [15:0] pair_offset;

  logic        wb_valid = 1'b0;
  logic        wb_chan = 1'b0;
  logic [3:0]  wb_tag = '0;
  logic [15:0] wb_gain = '0;
  logic [15:0] wb_offset = '0;

  logic        bist_hold = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_clear = 1'b0;
  logic [3:0]  bist_fail;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dgm_part #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk_sample   (clk),
    .rst_sample_n (rst_sample_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .adc_hg_data  (adc_hg_data),
    .adc_hg_valid (adc_hg_valid),
    .adc_lg_data  (adc_lg_data),
    .adc_lg_valid (adc_lg_valid),
    .mrg_data     (mrg_data),
    .mrg_valid    (mrg_valid),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .pair_req     (pair_req),
    .pair_chan    (pair_chan),
    .pair_ack     (pair_ack),
    .pair_fresh   (pair_fresh),
    .pair_reload  (pair_reload),
    .pair_tag     (pair_tag),
    .pair_hg      (pair_hg),
    .pair_lg      (pair_lg),
    .pair_gain    (pair_gain),
    .pair_offset  (pair_offset),
    .wb_valid     (wb_valid),
    .wb_chan      (wb_chan),
    .wb_tag       (wb_tag),
    .wb_gain      (wb_gain),
    .wb_offset    (wb_offset),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // register port

  task automatic cfg_issue(bit write, int byte_addr, logic [31:0] data);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = 11'(byte_addr >> 2);
    cfg_wdata = data;
    tick();
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = 'x;
  endtask

  task automatic cfg_wait(output logic [31:0] data, output int latency);
    latency = 1;
    while (!cfg_ack && latency < 40) begin
      tick();
      latency++;
    end
    data = cfg_rdata;
    check(cfg_ack, "cfg_ack never came");
    check(latency >= 2 && latency <= 16, $sformatf("cfg_ack after %0d cycles", latency));
    tick();
    check(!cfg_ack, "cfg_ack longer than one cycle");
  endtask

  task automatic cfg_write_word(int byte_addr, logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    cfg_issue(1'b1, byte_addr, data);
    cfg_wait(rdata, latency);
    check(rdata == 0, $sformatf("write to 0x%04x returned 0x%08x", byte_addr, rdata));
  endtask

  task automatic cfg_read_word(int byte_addr, output logic [31:0] data);
    int latency;
    cfg_issue(1'b0, byte_addr, 'x);
    cfg_wait(data, latency);
  endtask

  task automatic expect_read(int byte_addr, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read_word(byte_addr, data);
    check(data === expected, $sformatf("%s: read 0x%04x gave 0x%08x, expected 0x%08x", what, byte_addr, data, expected));
  endtask

  function automatic int chan_reg(int ch, int offset);
    return CHAN_BASE * (ch + 1) + offset;
  endfunction

  // reference tables

  logic [47:0] coef_model [256];
  bit          coef_known [256];
  logic [63:0] gain_model [256];
  logic [31:0] coef_holding;
  logic [7:0]  bias_model;
  logic [15:0] delay_phase_model [CHANNELS];

  task automatic coef_write_row(int row, logic [47:0] value);
    cfg_write_word(COEF_BASE + 8 * row, value[31:0]);
    cfg_write_word(COEF_BASE + 8 * row + 4, {16'd0, value[47:32]});
    coef_model[row] = value;
    coef_known[row] = 1'b1;
  endtask

  task automatic gain_write_entry(int row, int ch, logic [31:0] value);
    cfg_write_word(GAIN_BASE + 8 * row + 4 * ch, value);
    gain_model[row][32*ch +: 32] = value;
  endtask

  // pair answers checked at the pins

  typedef struct {
    longint due;
    bit     fresh;
    logic [11:0] hg;
    logic [15:0] lg;
    bit     chan;
  } answer_t;

  answer_t     answers[$];
  logic [27:0] newest_model [CHANNELS];
  bit          consumed_model [CHANNELS];
  logic        pair_req_seen = 1'b0;
  logic        pair_chan_seen = 1'b0;
  int          fresh_answers = 0;
  int          stale_answers = 0;

  always @(posedge clk) begin
    pair_req_seen  <= pair_req & rst_sample_n;
    pair_chan_seen <= pair_chan;
  end

  // model of the newest unconsumed pair, updated with the partition's own
  // pair strobes and the freeze and hold state that gate them
  always @(posedge clk) begin
    if (!dut.rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        consumed_model[ch] <= 1'b1;
      end
    end else begin
      if (pair_req_seen) begin
        answer_t answer;
        answer.due   = cycle + 3;
        answer.chan  = pair_chan_seen;
        answer.fresh = !consumed_model[pair_chan_seen] && !dut.hold;
        answer.hg    = answer.fresh ? newest_model[pair_chan_seen][11:0] : 12'd0;
        answer.lg    = answer.fresh ? newest_model[pair_chan_seen][27:12] : 16'd0;
        answers.push_back(answer);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (dut.chan_pair_valid[ch] && !dut.freeze[ch] && !dut.hold) begin
          newest_model[ch]   <= {dut.chan_pair_lg[16*ch +: 16], dut.chan_pair_hg[12*ch +: 12]};
          consumed_model[ch] <= 1'b0;
        end else if ((pair_req_seen && pair_chan_seen == 1'(ch)) || dut.hold) begin
          // a memory test drops the unconsumed pair
          consumed_model[ch] <= 1'b1;
        end
      end
    end
  end

  logic [15:0] expected_gain;
  logic [15:0] expected_offset;
  logic [3:0]  expected_tag;
  logic        expected_reload;
  bit          answer_due = 1'b0;

  always @(posedge clk) begin
    answer_due <= 1'b0;
    if (answers.size() > 0 && answers[0].due == cycle + 1) begin
      answer_due      <= 1'b1;
      expected_gain   <= dut.gain[16*answers[0].chan +: 16];
      expected_offset <= dut.offset[16*answers[0].chan +: 16];
      expected_tag    <= dut.tag[4*answers[0].chan +: 4];
      expected_reload <= dut.reload_flag[answers[0].chan];
    end
  end

  always @(posedge clk) begin
    #2;
    if (answer_due) begin
      answer_t answer;
      answer = answers.pop_front();
      check(pair_ack === 1'b1, "pair_ack missing 4 cycles after pair_req");
      check(pair_fresh === answer.fresh, $sformatf("pair_fresh %b, expected %b", pair_fresh, answer.fresh));
      check(pair_hg === answer.hg && pair_lg === answer.lg,
            $sformatf("pair %03x/%04x, expected %03x/%04x", pair_hg, pair_lg, answer.hg, answer.lg));
      check(pair_gain === expected_gain && pair_offset === expected_offset && pair_tag === expected_tag
            && pair_reload === expected_reload, "pair working values differ from the channel's");
      if (answer.fresh) begin
        fresh_answers++;
      end else begin
        stale_answers++;
      end
    end else if (rst_sample_n) begin
      check(pair_ack !== 1'b1, "pair_ack without a request 4 cycles earlier");
    end
  end

  task automatic pair_request(bit ch);
    pair_req  = 1'b1;
    pair_chan = ch;
    tick();
    pair_req  = 1'b0;
  endtask

  task automatic write_back(bit ch, logic [3:0] tag, logic [15:0] gain, logic [15:0] offset);
    wb_valid  = 1'b1;
    wb_chan   = ch;
    wb_tag    = tag;
    wb_gain   = gain;
    wb_offset = offset;
    tick();
    wb_valid  = 1'b0;
  endtask

  // coefficient and integer delay change only together, with setting_change
  logic [48*CHANNELS-1:0] coef_prev;
  logic [4*CHANNELS-1:0]  delay_prev;
  int                     setting_changes [CHANNELS];

  always @(posedge clk) begin
    #1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (dut.rst_n && (dut.coef[48*ch +: 48] !== coef_prev[48*ch +: 48]
                        || dut.int_delay[4*ch +: 4] !== delay_prev[4*ch +: 4])) begin
        check(dut.setting_change[ch] === 1'b1, $sformatf("channel %0d settings changed without setting_change", ch));
      end
      if (dut.setting_change[ch] === 1'b1) begin
        setting_changes[ch]++;
      end
    end
    coef_prev  = dut.coef;
    delay_prev = dut.int_delay;
  end

  // macro pins around memory test: no functional access while held, and no
  // access at all in the cycle before and after BIST_EN changes
  logic [3:0] macro_bist_en;
  logic [3:0] macro_access;
  logic [3:0] macro_functional;
  logic [3:0] macro_bist_en_prev = '0;
  logic [3:0] macro_access_prev = '0;
  logic       hold_prev = 1'b0;

  assign macro_bist_en    = {dut.g_chan[1].u_window.u_sram.g_256x32.u_macro.B_BIST_EN,
                             dut.g_chan[0].u_window.u_sram.g_256x32.u_macro.A_BIST_EN,
                             dut.u_gain_table.u_sram.g_256x64.u_macro.A_BIST_EN,
                             dut.u_coef_table.u_sram.g_256x48.u_macro.A_BIST_EN};
  assign macro_functional = {dut.g_chan[1].u_window.u_sram.g_256x32.u_macro.A_MEN
                               | dut.g_chan[1].u_window.u_sram.g_256x32.u_macro.B_MEN,
                             dut.g_chan[0].u_window.u_sram.g_256x32.u_macro.A_MEN
                               | dut.g_chan[0].u_window.u_sram.g_256x32.u_macro.B_MEN,
                             dut.u_gain_table.u_sram.g_256x64.u_macro.A_MEN,
                             dut.u_coef_table.u_sram.g_256x48.u_macro.A_MEN};
  assign macro_access     = macro_functional
                          | {dut.g_chan[1].u_window.u_sram.g_256x32.u_macro.A_BIST_MEN
                               | dut.g_chan[1].u_window.u_sram.g_256x32.u_macro.B_BIST_MEN,
                             dut.g_chan[0].u_window.u_sram.g_256x32.u_macro.A_BIST_MEN
                               | dut.g_chan[0].u_window.u_sram.g_256x32.u_macro.B_BIST_MEN,
                             dut.u_gain_table.u_sram.g_256x64.u_macro.A_BIST_MEN,
                             dut.u_coef_table.u_sram.g_256x48.u_macro.A_BIST_MEN};

  always @(posedge clk) begin
    if (dut.hold === 1'b1) begin
      check(macro_functional == 4'b0, "functional MEN while bist_hold");
    end
    if (macro_bist_en != macro_bist_en_prev) begin
      check(macro_access == 4'b0 && macro_access_prev == 4'b0, "macro access next to a BIST_EN change");
    end
    macro_bist_en_prev <= macro_bist_en;
    macro_access_prev  <= macro_access;
  end

  // ADC stimulus

  bit          stream_on = 1'b0;
  int unsigned stream_seed = 7;

  always @(posedge clk) begin
    #1;
    if (stream_on) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        adc_hg_data[12*ch +: 12] = 12'($urandom_range(0, 4095));
        adc_lg_data[12*ch +: 12] = 12'($urandom_range(0, 4095));
        adc_hg_valid[ch]         = 1'b1;
        adc_lg_valid[ch]         = 1'b1;
      end
    end else begin
      adc_hg_valid = '0;
      adc_lg_valid = '0;
    end
  end

  task automatic reset_partition(int length);
    rst_sample_n = 1'b0;
    tick(length);
    rst_sample_n = 1'b1;
    tick(3);
    for (int row = 0; row < 256; row++) begin
      coef_known[row] = 1'b0;
    end
    bias_model = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      delay_phase_model[ch] = 0;
    end
  endtask

  `include "tb_dgm_part_tests.svh"

  initial begin
    tick(3);
    reset_partition(4);
    run_tests();
    tick(10);
    check(answers.size() == 0, "pair answers left over");
    $display("partition bench: %0d checks, %0d failed, %0d fresh and %0d empty pair answers",
             checks, errors, fresh_answers, stale_answers);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
