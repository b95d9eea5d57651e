`timescale 1ns/1ps

module tb_dgm_part_pins;

  localparam int CHANNELS = 2;

  localparam int PART_STATUS = 'h004;
  localparam int CHAN_BASE   = 'h040;
  localparam int CHAN_WORK   = 'h10;
  localparam int CHAN_STATUS = 'h18;
  localparam int GAIN_BASE   = 'h1000;

  real period = 6.666;

  logic clk = 1'b0;
  logic rst_sample_n = 1'b0;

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
  logic [3:0]  bist_fail;

  int errors = 0;
  int checks = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2) clk = ~clk;
  end

  dgm_part dut (
    .clk_sample   (clk),
    .rst_sample_n (rst_sample_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .adc_hg_data  ('0),
    .adc_hg_valid ('0),
    .adc_lg_data  ('0),
    .adc_lg_valid ('0),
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
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail)
  );

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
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
    cfg_write = 1'($urandom());
    cfg_addr  = 11'($urandom());
    cfg_wdata = $urandom();
  endtask

  // latency counts from the cycle of cfg_req, which was waited cycles ago
  task automatic cfg_wait(output logic [31:0] data, output int latency, input int waited = 1);
    latency = waited;
    while (cfg_ack !== 1'b1 && latency < 40) begin
      tick();
      latency++;
    end
    data = cfg_rdata;
    check(cfg_ack === 1'b1, "cfg_ack never came");
    tick();
  endtask

  task automatic cfg_write_word(int byte_addr, logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    cfg_issue(1'b1, byte_addr, data);
    cfg_wait(rdata, latency);
  endtask

  task automatic expect_read(int byte_addr, logic [31:0] expected, string what);
    logic [31:0] data;
    int latency;
    cfg_issue(1'b0, byte_addr, 'x);
    cfg_wait(data, latency);
    check(data === expected, $sformatf("%s: read 0x%04x gave 0x%08x, expected 0x%08x", what, byte_addr, data, expected));
  endtask

  function automatic int chan_reg(int ch, int offset);
    return CHAN_BASE * (ch + 1) + offset;
  endfunction

  // outside an answer pair_fresh is 0 and the other pair outputs hold
  logic [64:0] pair_values_prev;
  bit          pair_values_known = 1'b0;

  always @(posedge clk) begin
    #2;
    if (rst_sample_n && pair_values_known && pair_ack !== 1'b1) begin
      check(pair_fresh === 1'b0, "pair_fresh outside an answer");
      check({pair_reload, pair_tag, pair_hg, pair_lg, pair_gain, pair_offset} === pair_values_prev,
            $sformatf("pair outputs changed outside an answer: gain %04x offset %04x tag %0d",
                      pair_gain, pair_offset, pair_tag));
    end
    pair_values_prev  = {pair_reload, pair_tag, pair_hg, pair_lg, pair_gain, pair_offset};
    pair_values_known = rst_sample_n;
  end

  task automatic pair_answer(bit ch, logic [31:0] work, logic [3:0] tag, string what);
    pair_req  = 1'b1;
    pair_chan = ch;
    tick();
    pair_req  = 1'b0;
    pair_chan = 1'($urandom());
    tick(3);
    check(pair_ack === 1'b1, $sformatf("%s: pair_ack 4 cycles after pair_req", what));
    check(pair_fresh === 1'b0 && pair_hg == 0 && pair_lg == 0, $sformatf("%s: no pair written", what));
    check({pair_offset, pair_gain} === work && pair_tag === tag && pair_reload === 1'b1,
          $sformatf("%s: gain %04x offset %04x tag %0d reload %b", what, pair_gain, pair_offset, pair_tag, pair_reload));
    tick();
  endtask

  // tests

  task automatic reset_partition();
    rst_sample_n = 1'b0;
    tick(4);
    rst_sample_n = 1'b1;
    tick(3);
  endtask

  task automatic test_reset_release();
    logic [31:0] data;
    int latency;

    // requests in the first two cycles of rst_sample_n high are ignored
    for (int cycle = 1; cycle <= 2; cycle++) begin
      rst_sample_n = 1'b0;
      tick(4);
      rst_sample_n = 1'b1;
      tick(cycle - 1);
      cfg_issue(1'b0, PART_STATUS, 'x);
      repeat (10) begin
        check(cfg_ack === 1'b0, $sformatf("request in cycle %0d after the reset release answered", cycle));
        tick();
      end
    end

    // the third cycle is the first taken
    rst_sample_n = 1'b0;
    tick(4);
    rst_sample_n = 1'b1;
    tick(2);
    cfg_issue(1'b0, chan_reg(0, CHAN_STATUS), 'x);
    cfg_wait(data, latency);
    check(latency == 3 && data == 32'h10, $sformatf("request in cycle 3 after the release: 0x%08x after %0d cycles",
                                                   data, latency));
  endtask

  task automatic test_request_fields();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    int latency;

    // a gain-table read held off one cycle by a dropped write-back, with the
    // request fields naming another entry from the cycle after cfg_req
    first  = $urandom();
    second = ~first;
    cfg_write_word(GAIN_BASE + 8 * 20, first);
    cfg_write_word(GAIN_BASE + 8 * 21, second);
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 11'((GAIN_BASE + 8 * 20) >> 2);
    tick();
    cfg_req   = 1'b0;
    cfg_write = 1'b1;
    cfg_addr  = 11'((GAIN_BASE + 8 * 21) >> 2);
    cfg_wdata = $urandom();
    wb_valid  = 1'b1;
    wb_chan   = 1'b1;
    wb_tag    = 4'd5;
    wb_gain   = 16'hDEAD;
    wb_offset = 16'hBEEF;
    tick();
    wb_valid  = 1'b0;
    cfg_wait(data, latency, 2);
    check(latency == 6 && data === first,
          $sformatf("read behind a write-back: 0x%08x after %0d cycles, expected 0x%08x after 6", data, latency, first));
    expect_read(GAIN_BASE + 8 * 21, second, "entry named after the request");
  endtask

  task automatic test_hold_meets_read();
    logic [31:0] value;
    logic [31:0] data;
    int latency;

    // bist_hold rising 0 to 4 cycles after the cfg_req of a gain-table read
    // either holds the read (0 after 3 cycles) or lets it run (the entry after 5)
    value = $urandom() | 32'h1;
    cfg_write_word(GAIN_BASE + 8 * 30 + 4, value);
    for (int delay = 0; delay <= 4; delay++) begin
      fork
        begin
          tick(delay);
          bist_hold = 1'b1;
        end
      join_none
      cfg_issue(1'b0, GAIN_BASE + 8 * 30 + 4, 'x);
      cfg_wait(data, latency);
      check((latency == 3 && data == 0) || (latency == 5 && data === value),
            $sformatf("bist_hold %0d cycles after a gain-table read: 0x%08x after %0d cycles", delay, data, latency));
      tick(4);
      bist_hold = 1'b0;
      tick(4);
    end
    expect_read(GAIN_BASE + 8 * 30 + 4, value, "entry after the held reads");
  endtask

  task automatic test_pair_hold();
    logic [31:0] work [CHANNELS];

    // answers carry the working values, which then hold while they change
    for (int ch = 0; ch < CHANNELS; ch++) begin
      work[ch] = $urandom();
      cfg_write_word(chan_reg(ch, CHAN_WORK), work[ch]);
    end
    pair_answer(0, work[0], 4'd1, "first answer, channel 0");
    work[0] = ~work[0];
    cfg_write_word(chan_reg(0, CHAN_WORK), work[0]);
    tick(8);
    pair_answer(0, work[0], 4'd2, "answer after a WORK write, channel 0");
    pair_answer(1, work[1], 4'd1, "answer, channel 1");
    work[1] = work[1] ^ 32'h00FF_00FF;
    cfg_write_word(chan_reg(1, CHAN_WORK), work[1]);
    tick(8);
  endtask

  initial begin
    #(200us);
    $display("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    tick(3);
    reset_partition();
    test_reset_release();
    test_request_fields();
    test_hold_meets_read();
    test_pair_hold();
    tick(10);
    $display("partition pin bench: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
