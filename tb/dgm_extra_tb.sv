`timescale 1ns / 1ps

module dgm_extra_tb;

  localparam int N = 8;
  localparam int LATENCY = 14;
  localparam int RING = 64;

  // clocks and resets

  real period_sample = 6.666;
  real period_fabric = 10.0;
  real period_tck = 40.0;

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  bit   clocks_on = 1'b0;

  always begin
    #(period_sample / 2.0);
    if (clocks_on)
      clk_sample = ~clk_sample;
  end

  always begin
    #(period_fabric / 2.0);
    if (clocks_on)
      clk_fabric = ~clk_fabric;
  end

  always begin
    #(period_tck / 2.0);
    if (clocks_on)
      tck = ~tck;
  end

  // design under test

  logic [12*N-1:0] adc_hg_data = '0;
  logic [N-1:0]    adc_hg_valid = '0;
  logic [12*N-1:0] adc_lg_data = '0;
  logic [N-1:0]    adc_lg_valid = '0;
  logic [16*N-1:0] mrg_data;
  logic [N-1:0]    mrg_valid;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  dgm_top dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .tck           (tck),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .adc_hg_data   (adc_hg_data),
    .adc_hg_valid  (adc_hg_valid),
    .adc_lg_data   (adc_lg_data),
    .adc_lg_valid  (adc_lg_valid),
    .mrg_data      (mrg_data),
    .mrg_valid     (mrg_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // failures

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("%0d merged samples checked", merged_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  real watchdog_us = 150.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // sample-clock cycle count

  int cyc = 0;

  always @(posedge clk_sample)
    cyc <= cyc + 1;

  task automatic wait_sample(input int count);
    repeat (count) @(negedge clk_sample);
  endtask

  task automatic reset_all();
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(negedge clk_sample);
    repeat (2) @(negedge clk_fabric);
    repeat (2) @(negedge tck);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge clk_fabric);
  endtask

  // AHB-Lite master, one beat at a time

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!ahb_hreadyout && waited < 4000);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!ahb_hreadyout && waited < 4000);
    if (waited >= 4000)
      fail($sformatf("AHB transfer to %04h never ended", addr));
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, addr, data, rdata, error);
    if (error)
      fail($sformatf("AHB write %04h = %08h ended with ERROR", addr, data));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, addr, 32'd0, data, error);
    if (error)
      fail($sformatf("AHB read %04h ended with ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %04h = %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  // address map

  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0008;
  localparam logic [15:0] SEED_BASE = 16'h0400;
  localparam logic [15:0] TRACE_BASE = 16'h0800;
  localparam logic [15:0] BROADCAST = 16'h4000;
  localparam int CH_CTRL = 'h00;
  localparam int CH_DELAY_PHASE = 'h04;
  localparam int CH_OVERLAP = 'h08;
  localparam int CH_XFADE = 'h0C;
  localparam int CH_WINDOW = 'h14;

  function automatic logic [15:0] part_base(input int part);
    return 16'h8000 + 16'(part) * 16'h2000;
  endfunction

  function automatic logic [15:0] chan_reg(input int chan, input int offset);
    return part_base(chan / 2) + 16'h0040 * 16'((chan % 2) + 1) + 16'(offset);
  endfunction

  // both channels of every partition through the broadcast window
  task automatic broadcast_chan(input int offset, input logic [31:0] data);
    ahb_write(BROADCAST + 16'h0040 + 16'(offset), data);
    ahb_write(BROADCAST + 16'h0080 + 16'(offset), data);
  endtask

  // TAP master: inputs change on the falling edge, TDO is taken on the rising edge

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST = 4'b1000;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h10DA_1001;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (6) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle to Run-Test/Idle; bit 0 is shifted first
  task automatic tap_shift(input bit ir, input logic [63:0] data_in, input int length,
                           output logic [63:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (ir)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // a data register scan that leaves Shift-DR after bit split - 1 and comes back
  // through Exit1-DR, Pause-DR (pause_cycles long) and Exit2-DR
  task automatic tap_shift_paused(input logic [63:0] data_in, input int length, input int split,
                                  input int pause_cycles, output logic [63:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      if (i == split) begin
        tap_step(1'b0, 1'b0, tdo);
        repeat (pause_cycles) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
      tap_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // MBIST status: busy, done[4:0], fail[4:0]
  task automatic tap_mbist(input logic [10:0] write_value, output logic [10:0] status);
    logic [63:0] out;
    tap_shift(1'b1, {60'd0, IR_MBIST}, 4, out);
    tap_shift(1'b0, {53'd0, write_value}, 11, out);
    status = out[10:0];
  endtask

  // datapath model, by the arithmetic of the datapath document

  function automatic int sign16(input int value);
    int v;
    v = value & 16'hFFFF;
    if (v >= 32768)
      v = v - 65536;
    return v;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int crossfade_weight(input int hg, input int ovl_lo, input int ovl_hi,
                                          input int xf_scale);
    longint w;
    if (hg <= ovl_lo)
      return 0;
    if (hg >= ovl_hi)
      return 256;
    w = (longint'(hg - ovl_lo) * longint'(xf_scale & 16'hFFFF)) >>> 8;
    if (w > 256)
      w = 256;
    return int'(w);
  endfunction

  // coefficient row 0 passes tap 0 with unit weight, so the aligned LG is the tap 0 sample
  function automatic int merged_value(input int hg, input int lg, input int gain, input int offset,
                                      input int ovl_lo, input int ovl_hi, input int xf_scale);
    longint corrected;
    longint blend;
    int w;
    corrected = (longint'(lg) * longint'(gain & 16'hFFFF) + (longint'(sign16(offset)) <<< 10) + 512) >>> 10;
    w = crossfade_weight(hg, ovl_lo, ovl_hi, xf_scale);
    blend = (longint'(hg) <<< 4) * longint'(256 - w) + corrected * longint'(w);
    return int'(clamp((blend + 2048) >>> 12, 0, 65535));
  endfunction

  // stimulus and per-cycle output check

  int unsigned rng_state = 32'h2468_ACE1;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  bit ring_hgv[N][RING];
  int ring_hg[N][RING];
  bit ring_lgv[N][RING];
  int ring_lg[N][RING];

  bit driving = 1'b0;
  bit checking = 1'b0;
  bit enabled = 1'b0;
  int delay = 0;
  int gain = 0;
  int offset = 0;
  int ovl_lo = 0;
  int ovl_hi = 0;
  int xf_scale = 0;
  int hg_gap = 0;
  int lg_gap = 0;
  int merged_checked = 0;
  int pairs_counted[N];
  int weights_seen[257];

  function automatic int wrap(input int index);
    return ((index % RING) + RING) % RING;
  endfunction

  always @(negedge clk_sample) begin
    int n;
    bit valid_expected;
    int expected;
    int observed;
    bit hgv;
    bit lgv;
    int hg;
    int lg;
    n = cyc - LATENCY;
    for (int c = 0; c < N; c++) begin
      valid_expected = enabled && ring_hgv[c][wrap(n)];
      for (int j = 0; j < 4; j++)
        valid_expected &= ring_lgv[c][wrap(n - delay - j)];
      if (checking) begin
        observed = int'(mrg_data[16*c +: 16]);
        expected = merged_value(ring_hg[c][wrap(n)], ring_lg[c][wrap(n - delay)], gain, offset,
                                ovl_lo, ovl_hi, xf_scale);
        if (mrg_valid[c] !== valid_expected)
          fail($sformatf("channel %0d cycle %0d: mrg_valid %b, expected %0d", c, cyc, mrg_valid[c],
                         valid_expected));
        else if (valid_expected && observed != expected)
          fail($sformatf("channel %0d cycle %0d: mrg_data %0d, expected %0d (hg %0d lg %0d xf_scale %04h)",
                         c, cyc, observed, expected, ring_hg[c][wrap(n)], ring_lg[c][wrap(n - delay)],
                         xf_scale));
        if (valid_expected) begin
          merged_checked++;
          weights_seen[crossfade_weight(ring_hg[c][wrap(n)], ovl_lo, ovl_hi, xf_scale)]++;
        end
      end
      // a pair goes into the window with every valid output inside the overlap window
      if (valid_expected && ovl_lo <= ring_hg[c][wrap(n)] && ring_hg[c][wrap(n)] <= ovl_hi)
        pairs_counted[c]++;
    end
    for (int c = 0; c < N; c++) begin
      hgv = driving && (int'(rand32() % 256) >= hg_gap);
      lgv = driving && (int'(rand32() % 256) >= lg_gap);
      hg = rand_range(ovl_lo > 40 ? ovl_lo - 40 : 0, ovl_hi < 4055 ? ovl_hi + 40 : 4095);
      lg = rand_range(0, 4095);
      ring_hgv[c][wrap(cyc)] = hgv;
      ring_hg[c][wrap(cyc)] = hg;
      ring_lgv[c][wrap(cyc)] = lgv;
      ring_lg[c][wrap(cyc)] = lg;
      adc_hg_valid[c] <= hgv;
      adc_hg_data[12*c +: 12] <= 12'(hg);
      adc_lg_valid[c] <= lgv;
      adc_lg_data[12*c +: 12] <= 12'(lg);
    end
  end

  // settings change with the check off until the pipeline holds only the new ones
  task automatic set_window(input int low, input int high, input int scale);
    checking = 1'b0;
    broadcast_chan(CH_OVERLAP, {4'd0, 12'(high), 4'd0, 12'(low)});
    broadcast_chan(CH_XFADE, 32'(scale & 16'hFFFF));
    ovl_lo = low;
    ovl_hi = high;
    xf_scale = scale;
    wait_sample(LATENCY + 6);
    checking = 1'b1;
  endtask

  // pair count of every channel's WINDOW register against the pairs counted
  // around the read; settings changes blur the count by a few pairs
  task automatic check_pair_counts(input string when, input int slack);
    logic [31:0] word;
    int low;
    int high;
    int count;
    for (int c = 0; c < N; c++) begin
      low = pairs_counted[c] - slack;
      ahb_read(chan_reg(c, CH_WINDOW), word);
      high = pairs_counted[c] + slack;
      low = low > 256 ? 256 : low;
      high = high > 256 ? 256 : high;
      count = int'(word[24:16]);
      if (count < low || count > high)
        fail($sformatf("channel %0d %s: WINDOW pair count %0d, expected %0d to %0d", c, when, count,
                       low, high));
    end
  endtask

  // datapath: crossfade weights over the whole slope, LG gaps at delay 0, pair count
  task automatic run_datapath();
    int scales[$];
    int low;
    int high;
    int spread;
    int missing;
    reset_all();

    // coefficient row 0 is tap 0 at 1.0, gain-table row 0 holds gain and offset
    gain = 16'h0E37;
    offset = 16'hFF90;
    ahb_write(BROADCAST + 16'h0800, 32'h0000_0100);
    ahb_write(BROADCAST + 16'h0804, 32'h0000_0000);
    ahb_write(BROADCAST + 16'h1000, {16'(offset), 16'(gain)});
    ahb_write(BROADCAST + 16'h1004, {16'(offset), 16'(gain)});
    broadcast_chan(CH_DELAY_PHASE, 32'h0000_0000);
    delay = 0;
    set_window(100, 4000, 17);
    checking = 1'b0;

    // inputs run on disabled channels: no pair is counted
    hg_gap = 20;
    lg_gap = 30;
    driving = 1'b1;
    wait_sample(300);
    check_pair_counts("while disabled", 0);

    ahb_write(BROADCAST + 16'h0040 + 16'(CH_CTRL), 32'h0000_0001);
    enabled = 1'b1;
    ahb_write(BROADCAST + 16'h0080 + 16'(CH_CTRL), 32'h0000_0001);
    check_pair_counts("with fewer than 256 pairs", 48);
    for (int c = 0; c < N; c++)
      ahb_expect(chan_reg(c, CH_CTRL), 32'h0000_0003);
    checking = 1'b1;

    // slopes from 1 to 65535, with the window long enough to keep most below saturation
    scales = '{1, 3, 17, 19, 37, 45, 83, 129, 171, 255, 257, 341, 683, 1023, 2047, 4097,
               16'h5555, 16'hAAAA, 16'hFFFF, 16'h8001};
    for (int k = 0; k < 6; k++)
      scales.push_back(rand_range(2, 16'hFFFF));
    foreach (scales[i]) begin
      spread = scales[i] < 17 ? 3900 : 65535 / scales[i] + 40;
      low = rand_range(20, 3995 - (spread > 3900 ? 3900 : spread));
      high = low + (spread > 3900 ? 3900 : spread);
      set_window(low, high, scales[i]);
      wait_sample(scales[i] < 1024 ? 300 : 120);
    end
    check_pair_counts("after more than 256 pairs", 0);
    wait_sample(400);
    check_pair_counts("long after 256 pairs", 0);
    checking = 1'b0;
    missing = 0;
    for (int w = 1; w < 256; w++)
      if (weights_seen[w] == 0)
        missing++;
    if (missing > 8)
      fail($sformatf("%0d crossfade weights between 1 and 255 never checked", missing));
  endtask

  // TAP: data scans through Pause-DR and Exit2-DR
  task automatic run_tap();
    logic [63:0] out;
    logic [63:0] pattern;
    reset_all();
    tap_reset();
    tap_shift_paused(64'd0, 32, 13, 3, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %08h", out[31:0]));
    tap_shift(1'b1, {60'd0, IR_BYPASS}, 4, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", out[3:0]));
    pattern = 64'h0000_0001_9E3C_B5A7;
    for (int split = 1; split < 33; split += 7) begin
      tap_shift_paused(pattern, 34, split, split % 3, out);
      if (out[33:0] !== {pattern[32:0], 1'b0})
        fail($sformatf("BYPASS paused after %0d bits returned %09h", split, out[33:0]));
    end
    tap_shift(1'b1, {60'd0, IR_IDCODE}, 4, out);
    tap_shift_paused(64'd0, 32, 31, 0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE paused before its last bit reads %08h", out[31:0]));
  endtask

  // seed table and trace accesses that the engine acknowledges without an SRAM access
  task automatic run_seed();
    logic [10:0] status;
    logic [31:0] word;
    int waited;
    reset_all();
    tap_reset();
    ahb_write(SEED_BASE + 16'd20, 32'h0000_1234);
    ahb_write(SEED_BASE + 16'd24, 32'h0000_A5C3);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_1234);
    // trace writes end without effect, and the next seed access is served as usual
    ahb_write(TRACE_BASE + 16'd8, 32'hDEAD_BEEF);
    ahb_expect(SEED_BASE + 16'd24, 32'h0000_A5C3);
    ahb_write(TRACE_BASE + 16'd12, 32'h0BAD_F00D);
    ahb_write(SEED_BASE + 16'd28, 32'h0000_7E81);
    ahb_expect(SEED_BASE + 16'd28, 32'h0000_7E81);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_1234);

    // first test: the RLS engine's controller alone
    tap_mbist(11'h021, status);
    waited = 0;
    do begin
      ahb_read(TOP_STATUS, word);
      waited++;
    end while (!word[2] && waited < 50);
    if (!word[2])
      fail("bist_busy never set after the start");
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_0000);
    ahb_write(SEED_BASE + 16'd32, 32'h0000_3C3C);
    ahb_expect(SEED_BASE + 16'd24, 32'h0000_0000);
    ahb_expect(TRACE_BASE + 16'd4, 32'h0000_0000);
    ahb_expect(TOP_STATUS, 32'h0000_0007, 32'h0000_0007);
    repeat (460) @(posedge tck);
    tap_mbist(11'h000, status);
    if (status !== {5'b00000, 5'b10000, 1'b0})
      fail($sformatf("first MBIST status busy %b done %b fail %b, expected 0, 10000, 00000", status[0],
                     status[5:1], status[10:6]));
    ahb_expect(TOP_STATUS, 32'h0000_1003, 32'h001F_1F07);
    // the test leaves zeros, and the seed table is served again
    ahb_expect(SEED_BASE + 16'd32, 32'h0000_0000);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_0000);
    ahb_write(SEED_BASE + 16'd20, 32'h0000_4321);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_4321);
    ahb_write(TRACE_BASE + 16'd8, 32'hDEAD_BEEF);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_4321);

    // second test: every controller, results of the first cleared at the start
    tap_mbist(11'h03F, status);
    repeat (60) @(posedge tck);
    tap_mbist(11'h000, status);
    if (status[5:1] !== 5'b00000 || status[0] !== 1'b1)
      fail($sformatf("second MBIST status while running busy %b done %b, expected 1, 00000", status[0],
                     status[5:1]));
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_0000);
    repeat (420) @(posedge tck);
    tap_mbist(11'h000, status);
    if (status !== {5'b00000, 5'b11111, 1'b0})
      fail($sformatf("second MBIST status busy %b done %b fail %b, expected 0, 11111, 00000", status[0],
                     status[5:1], status[10:6]));
    ahb_expect(TOP_STATUS, 32'h0000_1F03, 32'h001F_1F07);
    ahb_write(SEED_BASE + 16'd20, 32'h0000_0F0F);
    ahb_expect(SEED_BASE + 16'd20, 32'h0000_0F0F);
  endtask

  // gain-table register accesses of rows out of use while the RLS engine writes
  // back; consecutive accesses go to different rows, so a read that returns
  // the previous read's data also shows
  task automatic run_writeback();
    logic [31:0] entries[6];
    logic [31:0] word;
    logic [15:0] address;
    int rows[3];
    int seed_value;
    int e;
    reset_all();
    gain = 16'h0E37;
    offset = 16'hFF90;
    ahb_write(BROADCAST + 16'h0800, 32'h0000_0100);
    ahb_write(BROADCAST + 16'h0804, 32'h0000_0000);
    ahb_write(BROADCAST + 16'h1000, {16'(offset), 16'(gain)});
    ahb_write(BROADCAST + 16'h1004, {16'(offset), 16'(gain)});
    rows = '{5, 9, 13};
    for (int i = 0; i < 6; i++) begin
      entries[i] = rand32();
      ahb_write(BROADCAST + 16'h1000 + 16'(8 * rows[i % 3] + 4 * (i / 3)), entries[i]);
    end
    for (int i = 0; i < 256; i++) begin
      seed_value = int'((((longint'(1) <<< 26) / (513 + 2 * i)) + 1) / 2);
      ahb_write(SEED_BASE + 16'(4 * i), 32'(seed_value > 65535 ? 65535 : seed_value));
    end
    broadcast_chan(CH_DELAY_PHASE, 32'h0000_0000);
    broadcast_chan(CH_OVERLAP, {4'd0, 12'd4000, 4'd0, 12'd100});
    broadcast_chan(CH_XFADE, 32'd17);
    ovl_lo = 100;
    ovl_hi = 4000;
    hg_gap = 10;
    lg_gap = 10;
    driving = 1'b1;
    broadcast_chan(CH_CTRL, 32'h0000_0001);
    ahb_write(TOP_STATUS, 32'h0000_0001);
    ahb_write(TOP_CTRL, 32'h0000_0083);
    wait_sample(200);

    // write-backs reach partition 3 in two slots of every 32 cycles, and the
    // transfer period drifts against them
    for (int k = 0; k < 240; k++) begin
      e = k % 6;
      address = part_base(3) + 16'h1000 + 16'(8 * rows[e % 3] + 4 * (e / 3));
      if (k % 5 == 4) begin
        entries[e] = rand32();
        ahb_write(address, entries[e]);
      end else begin
        ahb_read(address, word);
        if (word !== entries[e])
          fail($sformatf("gain table row %0d entry %0d reads %08h, expected %08h", rows[e % 3], e / 3, word,
                         entries[e]));
      end
    end
    ahb_read(16'h000C, word);
    if (word[31:16] < 16'd80)
      fail($sformatf("only %0d engine updates while the gain table was accessed", word[31:16]));
    ahb_write(TOP_CTRL, 32'h0000_0080);
    for (int i = 0; i < 6; i++)
      ahb_expect(part_base(3) + 16'h1000 + 16'(8 * rows[i % 3] + 4 * (i / 3)), entries[i]);
  endtask

  initial begin
    real period;
    int seed;
    for (int c = 0; c < N; c++)
      pairs_counted[c] = 0;
    for (int w = 0; w <= 256; w++)
      weights_seen[w] = 0;
    if ($value$plusargs("period_ns=%f", period))
      period_sample = period;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "datapath";
    clocks_on = 1'b1;
    case (test_name)
      "datapath": run_datapath();
      "tap": run_tap();
      "seed": run_seed();
      "writeback": run_writeback();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
