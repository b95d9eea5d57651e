`timescale 1ns / 1ps

`ifndef BENCH_CHANNELS
`define BENCH_CHANNELS 2
`endif

module dgm_tb;

  import dgm_tb_pkg::*;

  localparam int CHANNELS = `BENCH_CHANNELS;
  localparam int N = 4 * CHANNELS;
  localparam int LATENCY = 14;
  localparam int RING = 64;

  // clocks and resets

  real period_sample = 6.666;
  real period_fabric = 10.0;
  real period_tck = 40.0;

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_sample_n;
  logic rst_fabric_n;
  logic trst_n;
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

  logic [12*N-1:0] adc_hg_data;
  logic [N-1:0]    adc_hg_valid;
  logic [12*N-1:0] adc_lg_data;
  logic [N-1:0]    adc_lg_valid;
  logic [16*N-1:0] mrg_data;
  logic [N-1:0]    mrg_valid;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        scan_en;
  logic [15:0] scan_in;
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
    $display("%0d merged samples checked against the model", merged_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  // sample-clock cycle count

  int cyc = 0;

  always @(posedge clk_sample)
    cyc <= cyc + 1;

  task automatic wait_sample(input int count);
    repeat (count) @(negedge clk_sample);
  endtask

  task automatic wait_fabric(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // AHB-Lite master, one beat at a time

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error,
                              input logic [2:0] size = 3'd2, input bit at_edge = 1'b0);
    int waited;
    if (!at_edge)
      @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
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

  task automatic ahb_expect_error(input bit write, input logic [15:0] addr,
                                  input logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, addr, 32'h5A5A_A5A5, data, error, size);
    if (!error)
      fail($sformatf("%s %04h size %0d did not end with ERROR", write ? "write" : "read", addr, size));
  endtask

  // TAP master: inputs change on the falling edge, TDO is taken on the rising edge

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

  // as tap_shift, but the scan leaves Shift after bit split - 1 and comes back through
  // Exit1, Pause (pause_cycles more cycles) and Exit2
  task automatic tap_shift_paused(input bit ir, input logic [63:0] data_in, input int length,
                                  input int split, input int pause_cycles,
                                  output logic [63:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (ir)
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

  // channel state expected by the bench

  chan_cfg_t cfg_now[N];
  chan_cfg_t cfg_old[N];
  int        change_until[N];
  bit        deferred[N];
  bit        checked[N];
  int        unknown_from[N];
  int        unknown_until[N];
  bit        checking = 1'b0;

  chan_cfg_t ring_a[N][RING];
  chan_cfg_t ring_b[N][RING];
  bit        ring_hgv[N][RING];
  int        ring_hg[N][RING];
  bit        ring_lgv[N][RING];
  int        ring_lg[N][RING];
  bit        ring_ov[N][RING];
  int        ring_od[N][RING];

  // a change of settings: the old and the new are both accepted until it settles
  task automatic change_begin(input int chan);
    cfg_old[chan] = cfg_now[chan];
    change_until[chan] = 32'h7FFF_FFFF;
  endtask

  task automatic change_end(input int chan, input int settle = 40);
    change_until[chan] = cyc + settle;
  endtask

  task automatic mark_unknown(input int chan, input int first, input int last);
    unknown_from[chan] = first;
    unknown_until[chan] = last;
  endtask

  // stimulus

  typedef enum int {GEN_IDLE, GEN_OVERLAP, GEN_RANDOM, GEN_CONSTANT, GEN_PULSE, GEN_WINDOW} gen_mode_t;

  gen_mode_t   gen_mode[N];
  int          gen_hg_gap[N];
  int          gen_lg_gap[N];
  int          gen_phase[N];
  int          gen_step[N];
  int          gen_gain[N];
  int          gen_offset[N];
  int          gen_shift[N];
  int          gen_const_hg[N];
  int          gen_const_lg[N];
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    return next_random(rng_state);
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic int wrap(input int index);
    return ((index % RING) + RING) % RING;
  endfunction

  function automatic int triangle(input int phase, input int span);
    int p;
    p = phase % (2 * span);
    return (p < span) ? p : 2 * span - p;
  endfunction

  // LG in LG units and HG = gain x LG + offset of the LG sample gen_shift earlier
  task automatic generate_sample(input int chan, input int index, output bit hgv, output int hg,
                                 output bit lgv, output int lg);
    int lg_then;
    int value;
    hgv = 1'b1;
    lgv = 1'b1;
    hg = 0;
    lg = 0;
    case (gen_mode[chan])
      GEN_IDLE: begin
        hgv = 1'b0;
        lgv = 1'b0;
        hg = int'(rand32() & 32'hFFF);
        lg = int'(rand32() & 32'hFFF);
      end
      GEN_OVERLAP: begin
        gen_phase[chan] += gen_step[chan];
        lg = 150 + triangle(gen_phase[chan] / 16, 150) + rand_range(-1, 1);
        lg_then = ring_lg[chan][wrap(index - gen_shift[chan])];
        if (lg_then < 100 || lg_then > 320)
          lg_then = lg;
        value = (gen_gain[chan] * lg_then) / 4096 + gen_offset[chan] + rand_range(-2, 2);
        hg = int'(clamp(value, 0, 4095));
      end
      GEN_RANDOM: begin
        hg = int'(rand32() & 32'hFFF);
        lg = int'(rand32() & 32'hFFF);
      end
      GEN_CONSTANT: begin
        hg = gen_const_hg[chan];
        lg = gen_const_lg[chan];
      end
      GEN_PULSE: begin
        gen_phase[chan] += 1;
        value = gen_phase[chan] % 64;
        lg = (value >= 20 && value < 24) ? 3000 : 100 + (value & 7);
        hg = (value >= 20 && value < 24) ? 4095 : 900 + 8 * (value & 7);
      end
      // random HG from 40 below the overlap window to 40 above it, random LG
      GEN_WINDOW: begin
        hg = rand_range(cfg_now[chan].ovl_lo > 40 ? cfg_now[chan].ovl_lo - 40 : 0,
                        cfg_now[chan].ovl_hi < 4055 ? cfg_now[chan].ovl_hi + 40 : 4095);
        lg = int'(rand32() & 32'hFFF);
      end
      default: begin
      end
    endcase
    if (gen_mode[chan] != GEN_IDLE) begin
      if (gen_hg_gap[chan] > 0 && int'(rand32() % 256) < gen_hg_gap[chan])
        hgv = 1'b0;
      if (gen_lg_gap[chan] > 0 && int'(rand32() % 256) < gen_lg_gap[chan])
        lgv = 1'b0;
    end
  endtask

  // deferred check of merged data against a later list of working values
  typedef struct {
    int cycle;
    int hg;
    int aligned;
    int ovl_lo;
    int ovl_hi;
    int xf_scale;
    int observed;
  } merged_log_t;

  typedef struct {
    int hg;
    int lg;
    int cycle;
  } pair_t;

  merged_log_t merged_log[N][$];
  pair_t       pair_log[N][$];
  int          pair_dropped[N];
  int          merged_checked = 0;
  int          valid_count = 0;
  int          count_from = 0;
  int          count_to = 0;

  // per-cycle check of one channel's output against the model
  task automatic check_channel(input int chan, input int t);
    int n;
    int slot;
    bit matched;
    bit any_valid_allowed;
    bit observed_valid;
    int observed;
    chan_cfg_t cd;
    chan_cfg_t co;
    chan_cfg_t cg;
    int delay;
    bit inputs_valid;
    bit enable_zero;
    bit enable_unknown;
    bit expect_one;
    int aligned;
    int value;
    int first_aligned;
    int first_value;
    bit first_expect;
    bit first_done;
    bit ambiguous;
    int pair_hg;
    int pair_lg;
    bit pair_seen;

    n = t - LATENCY;
    slot = t % RING;
    observed_valid = ring_ov[chan][slot];
    observed = ring_od[chan][slot];
    if (!checked[chan])
      return;
    if (n - 22 < 0)
      return;
    if (!(t < unknown_from[chan] || n - 22 > unknown_until[chan]))
      return;

    matched = 1'b0;
    any_valid_allowed = 1'b0;
    first_done = 1'b0;
    first_expect = 1'b0;
    first_aligned = 0;
    first_value = 0;
    pair_seen = 1'b0;
    pair_hg = 0;
    pair_lg = 0;
    ambiguous = !cfg_equal(ring_a[chan][(n + 2) % RING], ring_b[chan][(n + 2) % RING])
             || !cfg_equal(ring_a[chan][(n + 7) % RING], ring_b[chan][(n + 7) % RING])
             || !cfg_equal(ring_a[chan][(n + 8) % RING], ring_b[chan][(n + 8) % RING]);

    for (int hd = 0; hd < 2; hd++) begin
      cd = hd ? ring_b[chan][(n + 2) % RING] : ring_a[chan][(n + 2) % RING];
      delay = cd.delay;
      inputs_valid = ring_hgv[chan][n % RING];
      for (int j = 0; j < 4; j++)
        inputs_valid &= ring_lgv[chan][(n - delay - j) % RING];
      enable_zero = 1'b0;
      enable_unknown = 1'b0;
      for (int k = n - delay - 1; k <= n + 11; k++) begin
        if (!ring_a[chan][k % RING].enable && !ring_b[chan][k % RING].enable)
          enable_zero = 1'b1;
        else if (!(ring_a[chan][k % RING].enable && ring_b[chan][k % RING].enable))
          enable_unknown = 1'b1;
      end
      expect_one = inputs_valid && !enable_zero && !enable_unknown;
      aligned = aligned_lg(ring_lg[chan][(n - delay) % RING], ring_lg[chan][(n - delay - 1) % RING],
                           ring_lg[chan][(n - delay - 2) % RING], ring_lg[chan][(n - delay - 3) % RING],
                           cd.coef);
      if (!inputs_valid || enable_zero) begin
        if (!observed_valid)
          matched = 1'b1;
      end else if (!expect_one && !observed_valid) begin
        matched = 1'b1;
        // a pair may have been written although the output was not
        co = ring_a[chan][(n + 7) % RING];
        if (!pair_seen && overlap_flag(ring_hg[chan][n % RING], co.ovl_lo, co.ovl_hi)) begin
          pair_seen = 1'b1;
          pair_hg = ring_hg[chan][n % RING];
          pair_lg = aligned & 16'hFFFF;
        end
      end else if (observed_valid) begin
        any_valid_allowed = 1'b1;
        for (int ho = 0; ho < 2; ho++) begin
          co = ho ? ring_b[chan][(n + 7) % RING] : ring_a[chan][(n + 7) % RING];
          for (int hgn = 0; hgn < 2; hgn++) begin
            cg = hgn ? ring_b[chan][(n + 8) % RING] : ring_a[chan][(n + 8) % RING];
            value = merged_value(ring_hg[chan][n % RING], aligned, cg.gain, cg.offset,
                                 co.ovl_lo, co.ovl_hi, cg.xf_scale);
            if (deferred[chan] || value == observed) begin
              if (!pair_seen && overlap_flag(ring_hg[chan][n % RING], co.ovl_lo, co.ovl_hi)) begin
                pair_seen = 1'b1;
                pair_hg = ring_hg[chan][n % RING];
                pair_lg = aligned & 16'hFFFF;
              end
              if (value == observed || deferred[chan])
                matched = 1'b1;
            end
          end
        end
      end
      if (!first_done) begin
        first_done = 1'b1;
        first_expect = expect_one;
        first_aligned = aligned;
        co = ring_a[chan][(n + 7) % RING];
        cg = ring_a[chan][(n + 8) % RING];
        first_value = merged_value(ring_hg[chan][n % RING], aligned, cg.gain, cg.offset,
                                   co.ovl_lo, co.ovl_hi, cg.xf_scale);
      end
    end

    if (!matched) begin
      fail($sformatf("channel %0d cycle %0d: mrg_valid %0d mrg_data %0d, expected valid %0d data %0d (hg %0d aligned %0d delay %0d)",
                     chan, t, observed_valid, observed, first_expect, first_value,
                     ring_hg[chan][n % RING], first_aligned, ring_a[chan][(n + 2) % RING].delay));
      return;
    end
    if (pair_seen)
      pair_log[chan].push_back('{pair_hg, pair_lg, t});
    if (observed_valid) begin
      merged_checked++;
      if (pair_log[chan].size() > 30000) begin
        void'(pair_log[chan].pop_front());
        pair_dropped[chan]++;
      end
      if (deferred[chan] && !ambiguous) begin
        co = ring_a[chan][(n + 7) % RING];
        cg = ring_a[chan][(n + 8) % RING];
        merged_log[chan].push_back('{t, ring_hg[chan][n % RING], first_aligned, co.ovl_lo, co.ovl_hi,
                                     cg.xf_scale, observed});
      end
    end
  endtask

  // A disabled channel's clock gate stops its data registers, so its mrg_data holds from
  // a few cycles after the disable until the enable (Channel datapath document, clock gate).
  // The check starts once a reset has acted and the settings have said disabled for HOLD_AFTER
  // cycles.
  localparam int HOLD_AFTER = 20;

  bit          hold_armed = 1'b0;
  logic [15:0] held_data[N];

  function automatic bit disabled_for(input int chan, input int cycles);
    for (int k = cyc - cycles; k <= cyc; k++)
      if (ring_a[chan][wrap(k)].enable || ring_b[chan][wrap(k)].enable)
        return 1'b0;
    return 1'b1;
  endfunction

  // the sample clock's falling edge: take the outputs, check them, then drive the inputs
  always @(negedge clk_sample) begin
    int slot;
    bit hgv;
    bit lgv;
    int hg;
    int lg;
    slot = cyc % RING;
    for (int c = 0; c < N; c++) begin
      ring_a[c][slot] = cfg_now[c];
      ring_b[c][slot] = (cyc <= change_until[c]) ? cfg_old[c] : cfg_now[c];
      ring_ov[c][slot] = mrg_valid[c];
      ring_od[c][slot] = int'(mrg_data[16*c +: 16]);
      if (cyc >= count_from && cyc < count_to && mrg_valid[c] === 1'b1)
        valid_count++;
      if (checking)
        check_channel(c, cyc);
      if (hold_armed && disabled_for(c, HOLD_AFTER) && mrg_data[16*c +: 16] !== held_data[c])
        fail($sformatf("channel %0d cycle %0d: mrg_data moved from %04h to %04h while the channel was disabled",
                       c, cyc, held_data[c], mrg_data[16*c +: 16]));
      held_data[c] = mrg_data[16*c +: 16];
    end
    for (int c = 0; c < N; c++) begin
      generate_sample(c, cyc, hgv, hg, lgv, lg);
      ring_hgv[c][slot] = hgv;
      ring_hg[c][slot] = hg;
      ring_lgv[c][slot] = lgv;
      ring_lg[c][slot] = lg;
      adc_hg_valid[c] <= hgv;
      adc_hg_data[12*c +: 12] <= hg[11:0];
      adc_lg_valid[c] <= lgv;
      adc_lg_data[12*c +: 12] <= lg[11:0];
    end
  end

  // watchdog

  real watchdog_us = 400.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // RLS model state, advanced by the trace entries that the bench reads

  typedef struct {
    int gain;
    int offset;
    int start;
    int done;
  } working_change_t;

  rls_state_t      model_state[8];
  int              lambda_m = 6;
  bit              wb_on = 1'b0;
  working_change_t sw_list[8][$];
  int              pair_pointer[8];
  int              seq_gain[8][$];
  int              seq_offset[8][$];
  int              seq_earliest[8][$];
  int              trace_loads = 0;
  int              trace_updates = 0;

  bit dump_trace = 1'b0;

  task automatic model_reset();
    for (int c = 0; c < 8; c++) begin
      model_state[c] = rls_reset_state();
      sw_list[c].delete();
      pair_pointer[c] = 0;
      seq_gain[c].delete();
      seq_offset[c].delete();
      seq_earliest[c].delete();
    end
  endtask

  // the working values of a channel were set by software (load, bias step or WORK write)
  task automatic working_values_set(input int chan, input int gain, input int offset, input int start,
                                    input int done);
    sw_list[chan].push_back('{gain & 16'hFFFF, offset & 16'hFFFF, start, done});
  endtask

  // one trace entry against the model; pairs must come from the channel's own stream, in order
  task automatic check_trace_entry(input int index, input logic [63:0] entry);
    int c;
    bit load;
    int hg;
    int lg;
    int gain;
    int offset;
    int found;
    int pair_cycle;
    bit must_load;
    int match;
    c = int'(entry[2:0]);
    load = entry[3];
    hg = int'(entry[15:4]);
    lg = int'(entry[31:16]);
    gain = int'(entry[47:32]);
    offset = int'(entry[63:48]);
    if (c >= N) begin
      fail($sformatf("trace entry %0d names channel %0d, which does not exist", index, c));
      return;
    end
    found = -1;
    for (int i = (pair_pointer[c] > pair_dropped[c] ? pair_pointer[c] - pair_dropped[c] : 0);
         i < pair_log[c].size(); i++)
      if (pair_log[c][i].hg == hg && pair_log[c][i].lg == lg) begin
        found = i;
        break;
      end
    if (dump_trace)
      $display("trace %0d: %016h", index, entry);
    if (found < 0) begin
      fail($sformatf("trace entry %0d: pair hg %0d lg %04h is not a later pair of channel %0d", index, hg,
                     lg, c));

      pair_cycle = 0;
    end else begin
      pair_pointer[c] = pair_dropped[c] + found + 1;
      pair_cycle = pair_log[c][found].cycle;
    end
    must_load = !model_state[c].loaded;
    foreach (sw_list[c][i])
      if (pair_cycle > sw_list[c][i].done + 20)
        must_load = 1'b1;
    if (must_load && !load) begin
      fail($sformatf("trace entry %0d: channel %0d should have reloaded (pair seen in cycle %0d)", index, c,
                     pair_cycle));
      return;
    end
    if (load) begin
      trace_loads++;
      match = -1;
      foreach (sw_list[c][i])
        if (sw_list[c][i].gain == gain && sw_list[c][i].offset == offset)
          match = i;
      if (match < 0) begin
        fail($sformatf("trace entry %0d: channel %0d loaded gain %04h offset %04h, which software never set",
                       index, c, gain, offset));
        return;
      end
      for (int i = 0; i <= match; i++) begin
        seq_gain[c].push_back(sw_list[c][0].gain);
        seq_offset[c].push_back(sw_list[c][0].offset);
        seq_earliest[c].push_back(sw_list[c][0].start);
        void'(sw_list[c].pop_front());
      end
      model_state[c] = rls_load(gain, offset, 0);
    end else begin
      trace_updates++;
      void'(rls_update(model_state[c], lg, hg, lambda_m));
      if (gain != gain_word(model_state[c].theta1) || offset != offset_word(model_state[c].theta2))
        fail($sformatf("trace entry %0d: channel %0d update of pair (%0d, %04h) gave gain %04h offset %04h, model %04h %04h",
                       index, c, hg, lg, gain, offset, gain_word(model_state[c].theta1),
                       offset_word(model_state[c].theta2)));
      // the write-back reaches the outputs about 30 cycles after the pair's own output
      if (wb_on) begin
        seq_gain[c].push_back(gain_word(model_state[c].theta1));
        seq_offset[c].push_back(offset_word(model_state[c].theta2));
        seq_earliest[c].push_back(pair_cycle + 20);
      end
    end
  endtask

  // merged samples logged while write-backs ran, against the working values in trace order
  task automatic check_deferred(input int chan);
    int p;
    int q;
    bit hit;
    int value;
    int count;
    foreach (sw_list[chan][i]) begin
      seq_gain[chan].push_back(sw_list[chan][i].gain);
      seq_offset[chan].push_back(sw_list[chan][i].offset);
      seq_earliest[chan].push_back(sw_list[chan][i].start);
    end
    if (seq_gain[chan].size() == 0) begin
      if (merged_log[chan].size() > 0)
        fail($sformatf("channel %0d: merged samples logged with no known working values", chan));
      return;
    end
    p = 0;
    count = 0;
    foreach (merged_log[chan][i]) begin
      hit = 1'b0;
      for (q = p; q < seq_gain[chan].size() && (q == p || seq_earliest[chan][q] <= merged_log[chan][i].cycle); q++) begin
        value = merged_value(merged_log[chan][i].hg, merged_log[chan][i].aligned, seq_gain[chan][q],
                             seq_offset[chan][q], merged_log[chan][i].ovl_lo, merged_log[chan][i].ovl_hi,
                             merged_log[chan][i].xf_scale);
        if (value == merged_log[chan][i].observed) begin
          hit = 1'b1;
          break;
        end
      end
      if (!hit) begin
        value = merged_value(merged_log[chan][i].hg, merged_log[chan][i].aligned, seq_gain[chan][p],
                             seq_offset[chan][p], merged_log[chan][i].ovl_lo, merged_log[chan][i].ovl_hi,
                             merged_log[chan][i].xf_scale);
        fail($sformatf("channel %0d cycle %0d: mrg_data %0d matches no working value from gain %04h offset %04h on (%0d expected)",
                       chan, merged_log[chan][i].cycle, merged_log[chan][i].observed, seq_gain[chan][p],
                       seq_offset[chan][p], value));
        if (dump_trace) begin
          for (int k = (p > 3 ? p - 3 : 0); k < seq_gain[chan].size() && k < p + 8; k++)
            $display("  working value %0d: %04h %04h gives %0d", k, seq_gain[chan][k], seq_offset[chan][k],
                     merged_value(merged_log[chan][i].hg, merged_log[chan][i].aligned, seq_gain[chan][k],
                                  seq_offset[chan][k], merged_log[chan][i].ovl_lo, merged_log[chan][i].ovl_hi,
                                  merged_log[chan][i].xf_scale));
          for (int k = (i > 40 ? i - 40 : 0); k < i; k++)
            $display("  sample at %0d: %0d", merged_log[chan][k].cycle, merged_log[chan][k].observed);
        end
        break;
      end
      p = q;
      count++;
    end
    merged_log[chan].delete();
  endtask

  // TAP checks

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST = 4'b1000;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h10DA_1001;

  task automatic tap_check_basic();
    logic [63:0] out;
    tap_reset();
    tap_shift(1'b0, 64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %08h", out[31:0]));
    tap_shift(1'b1, {60'd0, IR_BYPASS}, 4, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", out[3:0]));
    tap_shift(1'b0, 64'h0000_0000_B5C3_96E1, 33, out);
    if (out[32:0] !== {32'hB5C3_96E1, 1'b0})
      fail($sformatf("BYPASS returned %09h for %08h", out[32:0], 32'hB5C3_96E1));
    tap_shift(1'b1, {60'd0, 4'b0101}, 4, out);
    tap_shift(1'b0, 64'h0000_0000_0000_0006, 4, out);
    if (out[3:0] !== 4'b1100)
      fail($sformatf("an unassigned instruction does not act as BYPASS (%b)", out[3:0]));
    tap_shift(1'b1, {60'd0, IR_IDCODE}, 4, out);
    tap_shift(1'b0, 64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE instruction reads %08h", out[31:0]));
  endtask

  // scans through Pause-DR and Pause-IR
  task automatic tap_check_paused();
    logic [63:0] out;
    logic [63:0] pattern;
    tap_reset();
    tap_shift_paused(1'b0, 64'd0, 32, 13, 3, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %08h", out[31:0]));
    tap_shift_paused(1'b1, {60'd0, IR_BYPASS}, 4, 2, 1, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("instruction register through Pause-IR captured %b, expected 0001", out[3:0]));
    pattern = 64'h0000_0001_9E3C_B5A7;
    for (int split = 1; split < 33; split += 7) begin
      tap_shift_paused(1'b0, pattern, 34, split, split % 3, out);
      if (out[33:0] !== {pattern[32:0], 1'b0})
        fail($sformatf("BYPASS paused after %0d bits returned %09h", split, out[33:0]));
    end
    tap_shift_paused(1'b1, {60'd0, IR_IDCODE}, 4, 3, 0, out);
    tap_shift_paused(1'b0, 64'd0, 32, 31, 0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE paused before its last bit reads %08h", out[31:0]));
  endtask

  // MBIST status: busy, done[4:0], fail[4:0]
  task automatic tap_mbist(input logic [10:0] write_value, output logic [10:0] status);
    logic [63:0] out;
    tap_shift(1'b1, {60'd0, IR_MBIST}, 4, out);
    tap_shift(1'b0, {53'd0, write_value}, 11, out);
    status = out[10:0];
  endtask

  // tables and channel settings kept by the bench

  logic [47:0] coef_table[4][256];
  int          gain_table_gain[4][256][2];
  int          gain_table_offset[4][256][2];
  int          bias_step[4];
  int          chan_phase[N];

  function automatic int part_of(input int chan);
    return chan / CHANNELS;
  endfunction

  function automatic int local_of(input int chan);
    return chan % CHANNELS;
  endfunction

  // coefficient row of phase r: a 4-tap interpolator between x0 and x1 with small outer taps
  function automatic logic [47:0] coef_for_phase(input int phase);
    int f;
    int c0;
    int c1;
    int c2;
    int c3;
    f = phase & 8'hFF;
    c0 = 1024 - 4 * f + ((phase % 3) - 1) * 9;
    c1 = 4 * f - 24;
    c2 = 30 - (phase % 7) * 5;
    c3 = -((phase % 5) * 3);
    return {12'(c3), 12'(c2), 12'(c1), 12'(c0)};
  endfunction

  // true gain and offset of each channel's stimulus, and the table values around them
  function automatic int true_gain(input int chan);
    return 4096 * 8 + 2048 * chan;
  endfunction

  function automatic int true_offset(input int chan);
    return 12 - 5 * chan;
  endfunction

  function automatic int table_gain(input int chan, input int step);
    return (true_gain(chan) * (97 + 2 * (step % 5))) / 100;
  endfunction

  function automatic int table_offset(input int chan, input int step);
    return ((true_offset(chan) + 3 * (step % 7) - 6) * 16) & 16'hFFFF;
  endfunction

  // expected working values of a channel after a load from its tables
  task automatic expect_load(input int chan, input bit coef_load, input bit gain_load, input int start);
    if (coef_load) begin
      cfg_now[chan].coef = coef_table[part_of(chan)][chan_phase[chan]];
    end
    if (gain_load) begin
      cfg_now[chan].gain = gain_table_gain[part_of(chan)][bias_step[part_of(chan)]][local_of(chan)];
      cfg_now[chan].offset = gain_table_offset[part_of(chan)][bias_step[part_of(chan)]][local_of(chan)];
    end
  endtask

  // start-up

  task automatic reset_all(input int sample_cycles = 8);
    checking = 1'b0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    ahb_idle();
    repeat (sample_cycles) @(negedge clk_sample);
    repeat (2) @(negedge clk_fabric);
    repeat (2) @(negedge tck);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    hold_armed = 1'b1;
    for (int c = 0; c < N; c++) begin
      cfg_now[c] = '{0, 0, 48'd0, 0, 0, 0, 0, 0};
      pair_log[c].delete();
      pair_dropped[c] = 0;
      merged_log[c].delete();
    end
    model_reset();
    // the first accesses wait for both bridge halves to leave reset
    repeat (8) @(negedge clk_fabric);
  endtask

  task automatic seed_table_load();
    for (int i = 0; i < 256; i++)
      ahb_write(16'h0400 + 16'(4 * i), 32'(seed_row(i)));
  endtask

  // address map checks that need no register layout
  task automatic address_map_errors();
    ahb_expect_error(1'b0, 16'h0400, 3'd1);
    ahb_expect_error(1'b1, 16'h0400, 3'd0);
    ahb_expect_error(1'b0, 16'h0402);
    ahb_expect_error(1'b1, 16'h8001);
    ahb_expect_error(1'b0, 16'h4000);
    ahb_expect_error(1'b0, 16'h5FFC);
  endtask

  // top registers

  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0008;
  localparam logic [15:0] TOP_TRACE = 16'h000C;

  task automatic reg_top_control(input bit rls_enable, input bit wb_enable, input int lambda, input bit freeze);
    ahb_write(TOP_CTRL, {23'd0, freeze, lambda[3:0], 2'b00, wb_enable, rls_enable});
  endtask

  task automatic reg_tables_valid();
    ahb_write(TOP_STATUS, 32'h0000_0001);
  endtask

  task automatic reg_top_status(output bit tables_invalid);
    logic [31:0] word;
    ahb_read(TOP_STATUS, word);
    tables_invalid = word[0];
  endtask

  task automatic reg_trace_state(output int pointer, output int count);
    logic [31:0] word;
    ahb_read(TOP_TRACE, word);
    pointer = int'(word[7:0]);
    count = int'(word[31:16]);
  endtask

  // partition window layout

  function automatic logic [15:0] part_base(input int part);
    return (part < 0) ? 16'h4000 : 16'h8000 + 16'(part) * 16'h2000;
  endfunction

  function automatic logic [15:0] chan_reg(input int chan, input int offset);
    return part_base(part_of(chan)) + 16'h0040 * 16'(local_of(chan) + 1) + 16'(offset);
  endfunction

  localparam int CH_CTRL = 'h00;
  localparam int CH_DELAY_PHASE = 'h04;
  localparam int CH_OVERLAP = 'h08;
  localparam int CH_XFADE = 'h0C;
  localparam int CH_WORK = 'h10;
  localparam int CH_WINDOW = 'h14;
  localparam int CH_STATUS = 'h18;

  task automatic reg_coef_row(input int part, input int row, input logic [47:0] value);
    ahb_write(part_base(part) + 16'h0800 + 16'(8 * row), value[31:0]);
    ahb_write(part_base(part) + 16'h0804 + 16'(8 * row), {16'd0, value[47:32]});
  endtask

  task automatic reg_gain_entry(input int part, input int row, input int lc, input int gain, input int offset);
    ahb_write(part_base(part) + 16'h1000 + 16'(8 * row + 4 * lc), {offset[15:0], gain[15:0]});
  endtask

  task automatic reg_delay_phase(input int chan, input int delay, input int phase);
    ahb_write(chan_reg(chan, CH_DELAY_PHASE), {16'd0, phase[7:0], 4'd0, delay[3:0]});
  endtask

  task automatic reg_bias_step(input int part, input int step);
    ahb_write(part_base(part), {24'd0, step[7:0]});
  endtask

  task automatic reg_chan_window(input int chan, input int ovl_lo, input int ovl_hi, input int xf_scale);
    ahb_write(chan_reg(chan, CH_OVERLAP), {4'd0, ovl_hi[11:0], 4'd0, ovl_lo[11:0]});
    ahb_write(chan_reg(chan, CH_XFADE), {16'd0, xf_scale[15:0]});
  endtask

  task automatic reg_chan_enable(input int chan, input bit enable);
    ahb_write(chan_reg(chan, CH_CTRL), {31'd0, enable});
  endtask

  int window_frozen_at[N];

  task automatic reg_window_freeze(input int chan, input bit freeze);
    ahb_write(chan_reg(chan, CH_WINDOW), {31'd0, freeze});
    window_frozen_at[chan] = cyc;
  endtask

  task automatic reg_window_read(input int chan, input int row, output logic [31:0] data);
    ahb_read(part_base(part_of(chan)) + 16'h1800 + 16'h0400 * 16'(local_of(chan)) + 16'(4 * row), data);
  endtask

  // settings through the register port, with the bench's expectations kept in step

  task automatic set_delay_phase(input int chan, input int delay, input int phase);
    change_begin(chan);
    cfg_now[chan].delay = delay;
    chan_phase[chan] = phase;
    expect_load(chan, 1'b1, 1'b0, cyc);
    reg_delay_phase(chan, delay, phase);
    change_end(chan);
  endtask

  task automatic set_window(input int chan, input int ovl_lo, input int ovl_hi, input int xf_scale);
    change_begin(chan);
    cfg_now[chan].ovl_lo = ovl_lo;
    cfg_now[chan].ovl_hi = ovl_hi;
    cfg_now[chan].xf_scale = xf_scale;
    reg_chan_window(chan, ovl_lo, ovl_hi, xf_scale);
    change_end(chan);
  endtask

  task automatic set_enable(input int chan, input bit enable);
    int start;
    start = cyc;
    change_begin(chan);
    cfg_now[chan].enable = enable;
    if (enable)
      expect_load(chan, 1'b1, 1'b1, cyc);
    reg_chan_enable(chan, enable);
    change_end(chan);
    if (enable)
      working_values_set(chan, cfg_now[chan].gain, cfg_now[chan].offset, start, cyc);
  endtask

  task automatic set_bias_step(input int part, input int step);
    int start;
    start = cyc;
    for (int c = part * CHANNELS; c < (part + 1) * CHANNELS; c++)
      change_begin(c);
    bias_step[part] = step;
    for (int c = part * CHANNELS; c < (part + 1) * CHANNELS; c++)
      expect_load(c, 1'b0, 1'b1, cyc);
    reg_bias_step(part, step);
    for (int c = part * CHANNELS; c < (part + 1) * CHANNELS; c++) begin
      change_end(c);
      working_values_set(c, cfg_now[c].gain, cfg_now[c].offset, start, cyc);
    end
  endtask

  task automatic write_gain_entry(input int part, input int row, input int lc, input int gain, input int offset);
    int chan;
    int start;
    start = cyc;
    chan = part * CHANNELS + lc;
    gain_table_gain[part][row][lc] = gain;
    gain_table_offset[part][row][lc] = offset & 16'hFFFF;
    if (lc < CHANNELS && row == bias_step[part]) begin
      change_begin(chan);
      expect_load(chan, 1'b0, 1'b1, cyc);
    end
    reg_gain_entry(part, row, lc, gain, offset);
    if (lc < CHANNELS && row == bias_step[part]) begin
      change_end(chan);
      working_values_set(chan, gain, offset, start, cyc);
    end
  endtask

  task automatic write_coef_row(input int part, input int row, input logic [47:0] value);
    coef_table[part][row] = value;
    for (int c = part * CHANNELS; c < (part + 1) * CHANNELS; c++)
      if (chan_phase[c] == row) begin
        change_begin(c);
        expect_load(c, 1'b1, 1'b0, cyc);
      end
    reg_coef_row(part, row, value);
    for (int c = part * CHANNELS; c < (part + 1) * CHANNELS; c++)
      if (chan_phase[c] == row)
        change_end(c);
  endtask

  // tables through the broadcast window, with rows 0 to 7 of both tables
  task automatic load_tables(input bit seeds);
    if (seeds)
      seed_table_load();
    for (int row = 0; row < 8; row++) begin
      for (int p = 0; p < 4; p++)
        coef_table[p][row] = coef_for_phase(row);
      reg_coef_row(-1, row, coef_for_phase(row));
    end
    for (int p = 0; p < 4; p++)
      for (int row = 0; row < 8; row++)
        for (int lc = 0; lc < 2; lc++) begin
          gain_table_gain[p][row][lc] = table_gain(p * CHANNELS + lc, row);
          gain_table_offset[p][row][lc] = table_offset(p * CHANNELS + lc, row);
          if (lc < CHANNELS)
            reg_gain_entry(p, row, lc, gain_table_gain[p][row][lc], gain_table_offset[p][row][lc]);
        end
  endtask

  // full bring-up of every channel in overlap; checking starts once the settings are in
  task automatic bring_up(input bit seeds, input int delay_base = 5);
    reset_all();
    load_tables(seeds);
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_OVERLAP;
      gen_gain[c] = true_gain(c);
      gen_offset[c] = true_offset(c);
      gen_step[c] = 3 + c;
      gen_phase[c] = 97 * c;
      gen_shift[c] = (c * delay_base) % 16;
    end
    for (int p = 0; p < 4; p++)
      set_bias_step(p, 0);
    for (int c = 0; c < N; c++) begin
      set_delay_phase(c, (c * delay_base) % 16, c % 8);
      set_window(c, 1000, 3900, 24);
    end
    for (int c = 0; c < N; c++)
      checked[c] = 1'b1;
    checking = 1'b1;
    for (int c = 0; c < N; c++)
      set_enable(c, 1'b1);
    reg_tables_valid();
  endtask

  // latency: the lag at which the last 24 outputs of every channel all agree with the model
  int latency_measured = -1;

  task automatic measure_latency();
    int n;
    int hits;
    int found;
    chan_cfg_t cf;
    int aligned;
    bit inputs_valid;
    int value;
    int t;
    t = cyc - 1;
    latency_measured = -1;
    for (int c = 0; c < N; c++) begin
      found = -1;
      for (int lag = 6; lag <= 30; lag++) begin
        hits = 0;
        for (int k = 0; k < 24; k++) begin
          n = t - k - lag;
          cf = cfg_now[c];
          inputs_valid = ring_hgv[c][wrap(n)];
          for (int j = 0; j < 4; j++)
            inputs_valid &= ring_lgv[c][wrap(n - cf.delay - j)];
          aligned = aligned_lg(ring_lg[c][wrap(n - cf.delay)], ring_lg[c][wrap(n - cf.delay - 1)],
                               ring_lg[c][wrap(n - cf.delay - 2)], ring_lg[c][wrap(n - cf.delay - 3)], cf.coef);
          value = merged_value(ring_hg[c][wrap(n)], aligned, cf.gain, cf.offset, cf.ovl_lo, cf.ovl_hi,
                               cf.xf_scale);
          if (ring_ov[c][wrap(t - k)] == inputs_valid && (!inputs_valid || ring_od[c][wrap(t - k)] == value))
            hits++;
        end
        if (hits == 24) begin
          found = lag;
          break;
        end
      end
      if (found < 0)
        fail($sformatf("channel %0d: no lag between input and output fits the model", c));
      else if (latency_measured < 0)
        latency_measured = found;
      else if (found != latency_measured)
        fail($sformatf("channel %0d latency %0d differs from channel 0's %0d", c, found, latency_measured));
    end
  endtask

  // trace reading
  int trace_next = 0;
  int trace_count_seen = 0;

  // Pairs stop when every window is frozen, so the engine runs dry after one more answer a
  // channel and every update it made is in the trace. Halting the engine instead can keep an
  // update's state without its trace entry.
  int quiesce_cycle = 0;

  task automatic read_and_check_trace(input bit quiesce, input bit resume = 1'b1);
    int pointer;
    int count;
    int entries;
    logic [63:0] entry;
    if (quiesce) begin
      quiesce_cycle = cyc;
      for (int c = 0; c < N; c++)
        reg_window_freeze(c, 1'b1);
      wait_sample(80);
    end
    reg_trace_state(pointer, count);
    entries = (count - trace_count_seen) & 16'hFFFF;
    if (entries > 256)
      fail($sformatf("%0d trace entries since the last read, more than the trace holds", entries));
    if (((pointer - trace_next) & 8'hFF) != (entries & 8'hFF))
      fail($sformatf("trace pointer %0d after %0d entries from %0d", pointer, entries, trace_next));
    for (int i = 0; i < entries && i < 256; i++) begin
      reg_trace_read((trace_next + i) & 8'hFF, entry);
      check_trace_entry(trace_count_seen + i, entry);
    end
    trace_next = pointer;
    trace_count_seen = count;
    if (quiesce && resume)
      for (int c = 0; c < N; c++)
        reg_window_freeze(c, 1'b0);
  endtask

  // cross-check of the bench's arithmetic against the reference models' vectors

  logic [63:0] vector_words[0:400000];

  function automatic logic [63:0] vector_word(input int t, input int field);
    return vector_words[1 + 18 * t + field];
  endfunction

  task automatic check_datapath_vectors(input string path);
    int count;
    int s;
    int delay;
    int oldest;
    bit valid;
    int aligned;
    int expect_data;
    bit expect_pair;
    int mismatches;
    int merged_count;
    for (int i = 0; i < 400001; i++)
      vector_words[i] = 'x;
    $readmemh(path, vector_words);
    if ($isunknown(vector_words[0])) begin
      fail($sformatf("vector file %s could not be read", path));
      return;
    end
    count = int'(vector_words[0]);
    mismatches = 0;
    merged_count = 0;
    for (int t = 0; t < count; t++) begin
      for (int kind = 0; kind < 2; kind++) begin
        s = t - (kind == 0 ? 10 : 7);
        valid = 1'b0;
        aligned = 0;
        if (s >= 0 && vector_word(s, 1)) begin
          delay = int'(vector_word(s, 5));
          oldest = s - delay - 3;
          valid = oldest >= 0;
          for (int j = 0; j < 4 && valid; j++)
            valid = vector_word(s - delay - j, 3) != 0;
          for (int k = oldest; k < t && valid; k++)
            valid = vector_word(k, 0) != 0;
          if (valid)
            aligned = aligned_lg(int'(vector_word(s - delay, 4)), int'(vector_word(s - delay - 1, 4)),
                                 int'(vector_word(s - delay - 2, 4)), int'(vector_word(s - delay - 3, 4)),
                                 vector_word(s, 6));
        end
        if (kind == 0) begin
          expect_data = valid ? merged_value(int'(vector_word(s, 2)), aligned, int'(vector_word(s + 6, 8)),
                                             int'(vector_word(s + 6, 9)), int'(vector_word(s + 5, 10)),
                                             int'(vector_word(s + 5, 11)), int'(vector_word(s + 6, 12))) : 0;
          merged_count += int'(valid);
          if (valid != vector_word(t, 13) || expect_data != int'(vector_word(t, 14)))
            mismatches++;
        end else begin
          expect_pair = valid && vector_word(s, 7) == 0
                     && overlap_flag(int'(vector_word(s, 2)), int'(vector_word(s + 5, 10)), int'(vector_word(s + 5, 11)));
          if (expect_pair != vector_word(t, 15)
              || (expect_pair && (int'(vector_word(t, 16)) != int'(vector_word(s, 2))
                                  || int'(vector_word(t, 17)) != (aligned & 16'hFFFF))))
            mismatches++;
        end
        if (mismatches == 1) begin
          fail($sformatf("%s: bench datapath model differs from the vectors at cycle %0d", path, t));
          mismatches++;
        end
      end
    end
    $display("vectors %s: %0d cycles, %0d merged samples compared", path, count, merged_count);
  endtask

  task automatic check_rls_vectors(input string path);
    int count;
    int lambda_m;
    bit wb_enable;
    int base;
    rls_state_t states[8];
    int pointer;
    int updates;
    int bounded;
    logic [63:0] w[14];
    bit load;
    logic [63:0] entry;
    int gain;
    int offset;
    int mismatches;
    for (int i = 0; i < 400001; i++)
      vector_words[i] = 'x;
    $readmemh(path, vector_words);
    if ($isunknown(vector_words[0])) begin
      fail($sformatf("vector file %s could not be read", path));
      return;
    end
    count = int'(vector_words[0]);
    lambda_m = int'(vector_words[1]);
    wb_enable = vector_words[2][0];
    for (int c = 0; c < 8; c++)
      states[c] = rls_reset_state();
    pointer = 0;
    updates = 0;
    bounded = 0;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      base = 3 + 14 * i;
      for (int f = 0; f < 14; f++)
        w[f] = vector_words[base + f];
      if (!w[1][0]) begin
        if (w[8][0] || w[12][0])
          mismatches++;
        continue;
      end
      load = w[2][0] || int'(w[3]) != states[w[0]].tag || !states[w[0]].loaded;
      if (load) begin
        states[w[0]] = rls_load(int'(w[6]), int'(w[7]), int'(w[3]));
        if (w[8][0])
          mismatches++;
      end else begin
        bounded += int'(rls_update(states[w[0]], int'(w[5]), int'(w[4]), lambda_m));
        gain = gain_word(states[w[0]].theta1);
        offset = offset_word(states[w[0]].theta2);
        if (wb_enable && (!w[8][0] || int'(w[9]) != states[w[0]].tag || int'(w[10]) != gain
                          || int'(w[11]) != offset))
          mismatches++;
      end
      entry = trace_entry(int'(w[0]), load, int'(w[4]), int'(w[5]), gain_word(states[w[0]].theta1),
                          offset_word(states[w[0]].theta2));
      if (!w[12][0] || w[13] !== entry)
        mismatches++;
      updates++;
      if (mismatches == 1) begin
        fail($sformatf("%s: bench RLS model differs from the vectors at slot %0d", path, i));
        mismatches++;
      end
    end
    base = 3 + 14 * count;
    if (int'(vector_words[base + 1]) != (updates & 16'hFFFF) || int'(vector_words[base + 2]) != bounded)
      fail($sformatf("%s: %0d updates and %0d bounded, the vectors say %0d and %0d", path, updates,
                     bounded, int'(vector_words[base + 1]), int'(vector_words[base + 2])));
    $display("vectors %s: %0d slots with a pair, %0d bounded", path, updates, bounded);
  endtask

  task automatic check_seed_formula();
    if (seed_row(0) != 16'hFF80 || seed_row(255) != 16'h8020)
      fail($sformatf("seed rows 0 and 255 are %04h and %04h", seed_row(0), seed_row(255)));
  endtask

  task automatic reg_trace_read(input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(16'h0800 + 16'(8 * entry), low);
    ahb_read(16'h0804 + 16'(8 * entry), high);
    value = {high, low};
  endtask

  task automatic set_work(input int chan, input int gain, input int offset);
    int start;
    start = cyc;
    change_begin(chan);
    cfg_now[chan].gain = gain & 16'hFFFF;
    cfg_now[chan].offset = offset & 16'hFFFF;
    ahb_write(chan_reg(chan, CH_WORK), {offset[15:0], gain[15:0]});
    change_end(chan);
    working_values_set(chan, gain, offset, start, cyc);
  endtask

  // history window of one channel against the pairs the bench saw, newest first
  task automatic check_window(input int chan, input int rows);
    logic [31:0] word;
    logic [31:0] window_rows[256];
    int pointer;
    int count;
    int newest;
    int index;
    bit fits;
    ahb_read(chan_reg(chan, CH_WINDOW), word);
    if (!word[0])
      fail($sformatf("channel %0d window is not frozen", chan));
    pointer = int'(word[15:8]);
    count = int'(word[24:16]);
    if (pair_log[chan].size() + pair_dropped[chan] > 300 && count != 256)
      fail($sformatf("channel %0d WINDOW pair count %0d after more than 300 pairs, expected 256", chan, count));
    if (count < rows)
      rows = count;
    for (int r = 0; r < rows; r++) begin
      reg_window_read(chan, (pointer - 1 - r) & 8'hFF, window_rows[r]);
      if (window_rows[r][15:12] != 0)
        fail($sformatf("channel %0d window row %0d has bits 15:12 set (%08h)", chan, (pointer - 1 - r) & 8'hFF,
                       window_rows[r]));
    end

    // the newest pair before the freeze at which every row read fits the bench's pairs
    newest = -1;
    for (int i = pair_log[chan].size() - 1; i >= rows - 1 && newest < 0; i--) begin
      if (pair_log[chan][i].cycle > window_frozen_at[chan] + 20)
        continue;
      if (pair_log[chan][i].cycle < window_frozen_at[chan] - 80)
        break;
      fits = 1'b1;
      for (int r = 0; r < rows && fits; r++) begin
        index = i - r;
        fits = pair_log[chan][index].hg == int'(window_rows[r][11:0])
            && pair_log[chan][index].lg == int'(window_rows[r][31:16]);
      end
      if (fits)
        newest = i;
    end
    if (newest < 0)
      fail($sformatf("channel %0d: the %0d newest window rows (newest %08h) are not the last pairs before the freeze",
                     chan, rows, window_rows[0]));
  endtask

  // runs

  task automatic figure_throughput(input int window);
    real msps;
    valid_count = 0;
    count_from = cyc + 1;
    count_to = cyc + 1 + window;
    wait_sample(window + 2);
    msps = real'(valid_count) * 1000.0 / (real'(window) * period_sample);
    $display("FIGURE merged_msps %0d", int'($floor(msps)));
    if (valid_count != N * window)
      fail($sformatf("%0d merged samples in %0d cycles on %0d channels", valid_count, window, N));
  endtask

  task automatic run_workload();
    int start;
    bring_up(1'b1);
    wait_sample(80);
    measure_latency();
    $display("FIGURE latency_cycles %0d", latency_measured);
    if (latency_measured != LATENCY)
      fail($sformatf("latency %0d cycles, the specification gives %0d", latency_measured, LATENCY));
    for (int c = 0; c < N; c++)
      deferred[c] = 1'b1;
    lambda_m = 6;
    wb_on = 1'b1;
    reg_top_control(1'b1, 1'b1, lambda_m, 1'b0);
    start = cyc;
    figure_throughput(600);
    wait_sample(760 - (cyc - start));
    read_and_check_trace(1'b1, 1'b0);
    if (trace_updates + trace_loads < (N * (quiesce_cycle - start) / 32) * 9 / 10)
      fail($sformatf("only %0d trace entries while every slot had a pair", trace_updates + trace_loads));
    if (trace_updates < 8 * N)
      fail($sformatf("only %0d updates in the workload", trace_updates));
    for (int c = 0; c < N; c++)
      check_deferred(c);
    $display("workload: %0d loads and %0d updates against the model", trace_loads, trace_updates);
    trace_reads_while_updating(120);
  endtask

  // TRACE read repeatedly while every channel updates, 0 to 7 cycles apart. Both fields of
  // a read come from one cycle, and the run has neither frozen the trace nor stopped the
  // engine, so update_count modulo 256 equals trace_pointer in every read.
  task automatic trace_reads_while_updating(input int reads);
    int pointer;
    int count;
    int first_count;
    int mismatches;
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b0);
    wait_sample(60);
    mismatches = 0;
    for (int k = 0; k < reads; k++) begin
      wait_fabric(rand_range(0, 7));
      reg_trace_state(pointer, count);
      if (k == 0)
        first_count = count;
      if ((count & 8'hFF) != pointer) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("TRACE read %0d of %0d: update_count %0d with trace_pointer %0d", k, reads, count,
                         pointer));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d of %0d TRACE reads had update_count and trace_pointer from different cycles",
                     mismatches, reads));
    if (((count - first_count) & 16'hFFFF) < reads)
      fail($sformatf("only %0d engine updates during %0d TRACE reads", (count - first_count) & 16'hFFFF,
                     reads));
  endtask

  // every channel's WINDOW pair count and write pointer against the pairs the bench saw
  // around the read; the count holds at 256, and settings changes blur it by a few pairs
  task automatic check_pair_counts(input string when, input int slack);
    logic [31:0] word;
    int low;
    int high;
    int count;
    int pointer;
    for (int c = 0; c < N; c++) begin
      low = pair_log[c].size() + pair_dropped[c] - slack;
      ahb_read(chan_reg(c, CH_WINDOW), word);
      high = pair_log[c].size() + pair_dropped[c] + slack;
      low = low > 256 ? 256 : low;
      high = high > 256 ? 256 : high;
      count = int'(word[24:16]);
      pointer = int'(word[15:8]);
      if (count < low || count > high)
        fail($sformatf("channel %0d %s: WINDOW pair count %0d, expected %0d to %0d", c, when, count, low, high));
      else if (count < 256 && pointer != count)
        fail($sformatf("channel %0d %s: write pointer %0d after %0d pairs", c, when, pointer, count));
    end
  endtask

  // overlap window and crossfade slope of every channel through the broadcast window
  task automatic set_window_all(input int ovl_lo, input int ovl_hi, input int xf_scale);
    for (int c = 0; c < N; c++) begin
      change_begin(c);
      cfg_now[c].ovl_lo = ovl_lo;
      cfg_now[c].ovl_hi = ovl_hi;
      cfg_now[c].xf_scale = xf_scale & 16'hFFFF;
    end
    for (int lc = 0; lc < CHANNELS; lc++) begin
      ahb_write(part_base(-1) + 16'h0040 * 16'(lc + 1) + 16'(CH_OVERLAP), {4'd0, ovl_hi[11:0], 4'd0, ovl_lo[11:0]});
      ahb_write(part_base(-1) + 16'h0040 * 16'(lc + 1) + 16'(CH_XFADE), {16'd0, xf_scale[15:0]});
    end
    for (int c = 0; c < N; c++)
      change_end(c);
  endtask

  // Every channel with random HG around the overlap window, random LG, gaps in both streams
  // (about 8% of HG and 12% of LG samples invalid) and coefficient rows of random taps over
  // the whole range. Inputs run for a while with the channels disabled at delay 0. Then the
  // crossfade slope is swept from 1 to 0xFFFF, each with a window sized to it, while every
  // channel steps through delays whose taps cover delay-line entries 0 to 18.
  task automatic run_datapath();
    localparam int DELAYS[6] = '{0, 4, 8, 12, 15, 2};
    int scales[$];
    int spread;
    int low;
    logic [47:0] row_value;
    reset_all();
    for (int row = 0; row < 8; row++) begin
      row_value = (row == 7) ? {12'h800, 12'h800, 12'h7FF, 12'h800} : {16'(rand32()), rand32()};
      for (int p = 0; p < 4; p++)
        coef_table[p][row] = row_value;
      reg_coef_row(-1, row, row_value);
    end
    for (int p = 0; p < 4; p++)
      for (int lc = 0; lc < CHANNELS; lc++) begin
        gain_table_gain[p][0][lc] = 16'h0E37;
        gain_table_offset[p][0][lc] = 16'hFF90;
        reg_gain_entry(p, 0, lc, gain_table_gain[p][0][lc], gain_table_offset[p][0][lc]);
      end
    for (int p = 0; p < 4; p++)
      set_bias_step(p, 0);
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_WINDOW;
      gen_hg_gap[c] = 20;
      gen_lg_gap[c] = 30;
      set_delay_phase(c, 0, c % 8);
    end
    set_window_all(100, 4000, 17);
    for (int c = 0; c < N; c++)
      checked[c] = 1'b1;
    checking = 1'b1;

    // inputs on disabled channels: no pairs, and the outputs hold
    wait_sample(300);
    check_pair_counts("while disabled", 0);
    for (int c = 0; c < N; c++)
      set_enable(c, 1'b1);
    check_pair_counts("with fewer than 256 pairs", 48);

    scales = '{1, 3, 17, 19, 37, 45, 83, 129, 171, 255, 257, 341, 683, 1023, 2047, 4097,
               16'h5555, 16'hAAAA, 16'hFFFF, 16'h8001};
    for (int k = 0; k < 6; k++)
      scales.push_back(rand_range(2, 16'hFFFF));
    foreach (scales[i]) begin
      if (i % 4 == 0 && i > 0)
        for (int c = 0; c < N; c++)
          set_delay_phase(c, DELAYS[(i / 4 + c) % 6], c % 8);
      spread = scales[i] < 17 ? 3900 : 65535 / scales[i] + 40;
      if (spread > 3900)
        spread = 3900;
      low = rand_range(20, 3995 - spread);
      set_window_all(low, low + spread, scales[i]);
      wait_sample(scales[i] < 1024 ? 300 : 120);
    end
    check_pair_counts("after more than 256 pairs", 0);
    wait_sample(400);
    check_pair_counts("long after 256 pairs", 0);

    // no load pending or in flight once the settings are in
    for (int c = 0; c < N; c++)
      ahb_expect(chan_reg(c, CH_STATUS), 32'd0, 32'h0000_0060);
  endtask

  task automatic run_enable();
    bring_up(1'b0, 5);
    set_delay_phase(0, 0, 3);
    if (N > 1)
      set_delay_phase(1, 15, 5);
    if (N > 2)
      set_delay_phase(2, 15, 1);
    wait_sample(60);
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < N && c < 3; c++)
        set_enable(c, 1'b0);
      // distinct samples while disabled, so that a stale one shows in the data
      for (int c = 0; c < N && c < 3; c++)
        gen_mode[c] = GEN_RANDOM;
      wait_sample(round * 7);
      for (int c = 0; c < N && c < 3; c++)
        gen_mode[c] = GEN_OVERLAP;
      for (int c = 0; c < N && c < 3; c++)
        set_enable(c, 1'b1);
      wait_sample(40 + round * 3);
    end
    // disable and enable back to back at each delay
    for (int c = 0; c < N && c < 3; c++) begin
      set_enable(c, 1'b0);
      set_enable(c, 1'b1);
    end
    wait_sample(80);
    for (int c = 0; c < N && c < 3; c++)
      if (ring_ov[c][wrap(cyc - 1)] !== 1'b1)
        fail($sformatf("channel %0d did not refill after the enable", c));
  endtask

  task automatic run_bringup();
    reset_all();
    // rows 0 of both tables, then phase 0 and bias step 0, both equal to their reset values
    for (int p = 0; p < 4; p++) begin
      coef_table[p][0] = coef_for_phase(37);
      reg_coef_row(p, 0, coef_table[p][0]);
      for (int lc = 0; lc < CHANNELS; lc++) begin
        gain_table_gain[p][0][lc] = table_gain(p * CHANNELS + lc, 0);
        gain_table_offset[p][0][lc] = table_offset(p * CHANNELS + lc, 0);
        reg_gain_entry(p, 0, lc, gain_table_gain[p][0][lc], gain_table_offset[p][0][lc]);
      end
    end
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_OVERLAP;
      gen_gain[c] = true_gain(c);
      gen_offset[c] = true_offset(c);
      gen_step[c] = 2 + c;
    end
    for (int p = 0; p < 4; p++)
      set_bias_step(p, 0);
    for (int c = 0; c < N; c++) begin
      set_delay_phase(c, 0, 0);
      set_window(c, 900, 3900, 40);
    end
    for (int c = 0; c < N; c++)
      checked[c] = 1'b1;
    checking = 1'b1;
    for (int c = 0; c < N; c++)
      set_enable(c, 1'b1);
    wait_sample(60);

    // rewrite of the rows in use
    write_coef_row(0, 0, coef_for_phase(90));
    write_gain_entry(1, 0, 0, table_gain(CHANNELS, 3), table_offset(CHANNELS, 3));
    wait_sample(60);

    // gaps in each stream
    for (int c = 0; c < N; c++) begin
      gen_hg_gap[c] = (c % 3 == 1) ? 0 : 40 - 20 * int'(c % 3 == 2);
      gen_lg_gap[c] = (c % 3 == 0) ? 0 : 30 - 10 * int'(c % 3 == 2);
    end
    wait_sample(300);
    for (int c = 0; c < N; c++) begin
      gen_hg_gap[c] = 0;
      gen_lg_gap[c] = 0;
    end

    // delay and phase change on a pulse edge: 3 + 250/256 to 4 + 4/256
    for (int p = 0; p < 4; p++) begin
      write_coef_row(p, 250, coef_for_phase(250));
      write_coef_row(p, 4, coef_for_phase(4));
    end
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_PULSE;
      set_delay_phase(c, 3, 250);
    end
    wait_sample(100);
    for (int k = 0; k < 4; k++) begin
      while ((gen_phase[0] % 64) != 8 + 3 * k)
        wait_sample(1);
      set_delay_phase(0, 4, 4);
      wait_sample(30);
      set_delay_phase(0, 3, 250);
      wait_sample(30);
    end
    wait_sample(100);
  endtask

  task automatic run_covariance();
    watchdog_us = 800.0;
    bring_up(1'b1);
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_CONSTANT;
      gen_const_lg[c] = 200 + 10 * c;
      gen_const_hg[c] = (true_gain(c) * gen_const_lg[c]) / 4096 + true_offset(c);
      deferred[c] = 1'b1;
    end
    wait_sample(40);
    lambda_m = 4;
    wb_on = 1'b1;
    reg_top_control(1'b1, 1'b1, lambda_m, 1'b0);
    wait_sample(700);
    read_and_check_trace(1'b1);
    wait_sample(600);
    read_and_check_trace(1'b1);
    // the step: LG moves and the gain ratio changes by 8%
    for (int c = 0; c < N; c++) begin
      gen_mode[c] = GEN_OVERLAP;
      gen_gain[c] = (true_gain(c) * 108) / 100;
      gen_offset[c] = true_offset(c) + 20;
    end
    wait_sample(300);
    read_and_check_trace(1'b1, 1'b0);
    for (int c = 0; c < N; c++) begin
      check_deferred(c);
      if (model_state[c].p11 > P_BOUND + (P_BOUND >>> 4) || model_state[c].p22 > P_BOUND + (P_BOUND >>> 4))
        fail($sformatf("channel %0d covariance over its bound", c));
      if (gain_word(model_state[c].theta1) < gen_gain[c] / 2 || gain_word(model_state[c].theta1) > gen_gain[c] * 2)
        fail($sformatf("channel %0d gain estimate %04h is far from %04h after the step", c,
                       gain_word(model_state[c].theta1), gen_gain[c]));
    end
    check_lambda_clamp();
  endtask

  // lambda_m outside 4 to 12: the engine runs with m clamped to 4 or 12. Each register value
  // is written while the engine is dry (windows frozen, trace read) and runs after a step in
  // gain and offset, so the updates move the estimate and the forgetting factor sets how far.
  // Write-back is off, so the merged output keeps its last working values.
  task automatic check_lambda_clamp();
    int values[9] = '{0, 3, 1, 15, 2, 13, 14, 4, 12};
    int updates;
    wb_on = 1'b0;
    foreach (values[k]) begin
      lambda_m = values[k];
      reg_top_control(1'b1, 1'b0, lambda_m, 1'b0);
      for (int c = 0; c < N; c++) begin
        gen_gain[c] = (true_gain(c) * ((k % 2 == 0) ? 94 : 106)) / 100;
        gen_offset[c] = true_offset(c) + ((k % 2 == 0) ? 15 : -15);
        reg_window_freeze(c, 1'b0);
      end
      updates = trace_updates;
      wait_sample(250);
      read_and_check_trace(1'b1, 1'b0);
      if (trace_updates - updates < 4 * N)
        fail($sformatf("lambda_m %0d: %0d updates, fewer than four a channel", lambda_m,
                       trace_updates - updates));
      $display("lambda_m %0d: %0d updates checked against the model with m = %0d", lambda_m,
               trace_updates - updates, effective_m(lambda_m));
    end
  endtask

  task automatic run_reload();
    logic [31:0] word;
    watchdog_us = 700.0;
    bring_up(1'b1);
    // rows 10 to 25 of partition 3, each used once by the write-back sweep
    for (int row = 10; row < 26; row++)
      for (int lc = 0; lc < CHANNELS; lc++) begin
        gain_table_gain[3][row][lc] = table_gain(3 * CHANNELS + lc, row);
        gain_table_offset[3][row][lc] = table_offset(3 * CHANNELS + lc, row);
        reg_gain_entry(3, row, lc, gain_table_gain[3][row][lc], gain_table_offset[3][row][lc]);
      end
    for (int c = 0; c < N; c++)
      deferred[c] = 1'b1;
    lambda_m = 6;
    wb_on = 1'b1;
    reg_top_control(1'b1, 1'b1, lambda_m, 1'b0);
    wait_sample(640);
    read_and_check_trace(1'b1);

    // bias step change and rewrite of the row in use with the estimator converged, and two
    // reloads back to back (about 20 cycles apart at the partition)
    wait_sample(100);
    set_bias_step(0, 1);
    write_gain_entry(1, 0, 0, table_gain(CHANNELS, 4), table_offset(CHANNELS, 4));
    set_bias_step(2, 1);
    set_bias_step(2, 2);
    wait_sample(160);
    read_and_check_trace(1'b1);

    // sixteen reloads with no overlap pair between them: the tag wraps, the flag does not
    for (int c = CHANNELS; c < 2 * CHANNELS; c++) begin
      gen_mode[c] = GEN_CONSTANT;
      gen_const_hg[c] = 500;
      gen_const_lg[c] = 60;
    end
    wait_sample(80);
    for (int k = 0; k < 16; k++)
      set_bias_step(1, 1 + (k % 2));
    wait_sample(40);
    for (int c = CHANNELS; c < 2 * CHANNELS; c++)
      gen_mode[c] = GEN_OVERLAP;
    wait_sample(160);
    read_and_check_trace(1'b1);

    // write-backs meeting bias step writes at every phase of the slot schedule
    for (int c = 0; c < 3 * CHANNELS; c++)
      set_enable(c, 1'b0);
    wait_sample(60);
    for (int k = 0; k < 16; k++) begin
      set_bias_step(3, 10 + k);
      wait_sample(34 + 2 * k);
    end
    wait_sample(100);
    read_and_check_trace(1'b1, 1'b0);
    for (int c = 0; c < N; c++)
      check_deferred(c);
    for (int c = 3 * CHANNELS; c < N; c++) begin
      ahb_read(chan_reg(c, CH_WORK), word);
      if (int'(word[15:0]) != seq_gain[c][$] || int'(word[31:16]) != seq_offset[c][$])
        fail($sformatf("channel %0d WORK reads %08h, the last working values were %04h %04h", c, word,
                       seq_offset[c][$], seq_gain[c][$]));
      ahb_read(part_base(3) + 16'h1000 + 16'(8 * 25 + 4 * local_of(c)), word);
      if (int'(word[15:0]) != seq_gain[c][$] || int'(word[31:16]) != seq_offset[c][$])
        fail($sformatf("channel %0d gain-table row 25 reads %08h, the last working values were %04h %04h", c,
                       word, seq_offset[c][$], seq_gain[c][$]));
    end

    reload_abandoned_slot(3 * CHANNELS);

    // Register accesses of u_part3's gain-table rows out of use while its channels' write-backs
    // run. The transfer period drifts against the write-back slots, so some accesses meet a
    // write-back cycle. Consecutive accesses go to different rows, so a read that returns the
    // previous read's data also shows. The trace is not read again.
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b0);
    wait_sample(100);
    gain_table_accesses(180);
  endtask

  // Sixteen WORK writes while the engine is stopped bring the channel's tag back to the
  // engine's copy, with the reload flag set. The engine then runs for one AHB write only, so
  // a slot of the channel that starts in that time takes a pair and the flag and is
  // abandoned. The channel's next update must still be a load of the software values.
  // Rounds move the stop point against the slot schedule, and two rounds with 15 and 1
  // writes load on the tag alone. Every other window stays frozen, so only this channel
  // answers with a pair and the engine is dry whenever it is stopped.
  task automatic reload_abandoned_slot(input int chan);
    logic [31:0] word;
    logic [63:0] entry;
    int writes;
    int gain;
    int offset;
    int pointer;
    int count;
    int pointer_stopped;
    int count_stopped;
    bit abandoned;
    string slot;
    int hits;
    hits = 0;
    for (int round = 0; round < 16; round++) begin
      writes = (round == 5) ? 15 : (round == 11) ? 1 : 16;
      reg_top_control(1'b0, 1'b1, lambda_m, 1'b0);
      reg_window_freeze(chan, 1'b0);
      for (int k = 0; k < writes; k++) begin
        gain = (true_gain(chan) * (90 + (7 * round + k) % 20)) / 100;
        offset = (true_offset(chan) + (round + k) % 5 - 2) * 16;
        set_work(chan, gain, offset);
      end
      reg_trace_state(pointer, count);
      wait_sample((5 * round) % 32);

      // one AHB write of run time
      reg_top_control(1'b1, 1'b1, lambda_m, 1'b0);
      wait_fabric(round % 4);
      reg_top_control(1'b0, 1'b1, lambda_m, 1'b0);
      ahb_read(chan_reg(chan, CH_STATUS), word);
      reg_trace_state(pointer_stopped, count_stopped);
      abandoned = !word[4] && count_stopped == count;
      if (abandoned && writes == 16)
        hits++;
      slot = abandoned ? "a slot abandoned with the flag" : "no slot abandoned";

      // the next update of the channel loads what software wrote
      reg_top_control(1'b1, 1'b1, lambda_m, 1'b0);
      wait_sample(120);
      read_and_check_trace(1'b1, 1'b0);
      if (trace_count_seen == count_stopped) begin
        fail($sformatf("round %0d: channel %0d made no update after the engine restarted", round, chan));
        continue;
      end
      reg_trace_read(pointer_stopped, entry);
      if (int'(entry[2:0]) != chan || !entry[3] || int'(entry[47:32]) != (gain & 16'hFFFF)
          || int'(entry[63:48]) != (offset & 16'hFFFF))
        fail($sformatf("round %0d, %0d WORK writes, %s: channel %0d's first update after the restart is trace entry %016h, expected a load of gain %04h offset %04h",
                       round, writes, slot, chan, entry, gain & 16'hFFFF, offset & 16'hFFFF));
    end
    $display("reload: %0d of 14 rounds with sixteen WORK writes abandoned a slot that took the reload flag",
             hits);
    if (hits == 0)
      fail("no round abandoned a slot that took the reload flag");
    for (int c = 0; c < N; c++)
      check_deferred(c);
  endtask

  task automatic gain_table_accesses(input int accesses);
    localparam int ROWS[3] = '{40, 45, 50};
    logic [31:0] entries[6];
    logic [31:0] word;
    logic [15:0] address;
    int count_before;
    int count_after;
    int pointer;
    int e;
    for (int i = 0; i < 3 * CHANNELS; i++) begin
      entries[i] = rand32();
      ahb_write(part_base(3) + 16'h1000 + 16'(8 * ROWS[i % 3] + 4 * (i / 3)), entries[i]);
    end
    reg_trace_state(pointer, count_before);
    for (int k = 0; k < accesses; k++) begin
      e = k % (3 * CHANNELS);
      address = part_base(3) + 16'h1000 + 16'(8 * ROWS[e % 3] + 4 * (e / 3));
      if (k % 5 == 4) begin
        entries[e] = rand32();
        ahb_write(address, entries[e]);
      end else begin
        ahb_read(address, word);
        if (word !== entries[e])
          fail($sformatf("u_part3 gain-table row %0d entry %0d reads %08h, expected %08h", ROWS[e % 3], e / 3,
                         word, entries[e]));
      end
    end
    reg_trace_state(pointer, count_after);
    if (((count_after - count_before) & 16'hFFFF) < accesses / 3)
      fail($sformatf("only %0d engine updates while the gain table was accessed",
                     (count_after - count_before) & 16'hFFFF));
  endtask

  task automatic run_frozen();
    logic [31:0] word;
    logic [63:0] entry;
    int pointer;
    int count;
    int pointer_later;
    int count_later;
    bring_up(1'b1);
    lambda_m = 6;
    wb_on = 1'b0;
    reg_top_control(1'b1, 1'b0, lambda_m, 1'b0);
    wait_sample(300);

    // unfrozen reads: a window reads as 0, a trace entry as whatever the SRAM holds
    for (int c = 0; c < N; c++) begin
      reg_window_read(c, 5 * c, word);
      if (word !== 32'd0)
        fail($sformatf("unfrozen window of channel %0d read %08h, expected 0", c, word));
    end
    for (int i = 0; i < 4; i++) begin
      reg_trace_read(i, entry);
      if (int'(entry[2:0]) >= N || $isunknown(entry))
        fail($sformatf("unfrozen trace entry %0d read %016h", i, entry));
    end

    // frozen trace: the pointer stops, the count goes on, the entries match the model
    reg_top_control(1'b1, 1'b0, lambda_m, 1'b1);
    wait_sample(10);
    reg_trace_state(pointer, count);
    wait_sample(200);
    reg_trace_state(pointer_later, count_later);
    if (pointer_later != pointer)
      fail($sformatf("trace pointer moved from %0d to %0d while frozen", pointer, pointer_later));
    if (count_later == count)
      fail("update count stopped while the trace was frozen");
    if (count > 256)
      fail($sformatf("%0d entries before the freeze, more than the trace holds", count));
    for (int i = 0; i < pointer; i++) begin
      reg_trace_read(i, entry);
      check_trace_entry(i, entry);
    end

    // frozen windows against the pairs the bench saw
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b1);
    wait_sample(20);
    check_window(0, 256);
    for (int c = 1; c < N; c++)
      check_window(c, 12);
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b0);
    wait_sample(40);
  endtask

  // Seed-table accesses with trace writes between them, which end without effect, while
  // the engine is halted. Then a memory test of the RLS controller alone, during which
  // seed and trace accesses are answered with 0. Its start clears that controller's flags,
  // and the partitions' controllers keep the results of the test before.
  task automatic seed_port_and_test();
    localparam logic [15:0] SEED = 16'h0400;
    localparam logic [15:0] TRACE = 16'h0800;
    logic [10:0] status;
    logic [31:0] word;
    int waited;
    ahb_write(SEED + 16'd20, 32'h0000_1234);
    ahb_write(SEED + 16'd24, 32'h0000_A5C3);
    ahb_expect(SEED + 16'd20, 32'h0000_1234);
    ahb_write(TRACE + 16'd8, 32'hDEAD_BEEF);
    ahb_expect(SEED + 16'd24, 32'h0000_A5C3);
    ahb_write(TRACE + 16'd12, 32'h0BAD_F00D);
    ahb_write(SEED + 16'd28, 32'h0000_7E81);
    ahb_expect(SEED + 16'd28, 32'h0000_7E81);
    ahb_expect(SEED + 16'd20, 32'h0000_1234);

    tap_mbist(11'h021, status);
    waited = 0;
    do begin
      ahb_read(TOP_STATUS, word);
      waited++;
    end while (!word[2] && waited < 50);
    if (!word[2])
      fail("bist_busy never set after the start of the RLS memory test");
    ahb_expect(SEED + 16'd20, 32'h0000_0000);
    ahb_write(SEED + 16'd32, 32'h0000_3C3C);
    ahb_expect(SEED + 16'd24, 32'h0000_0000);
    ahb_expect(TRACE + 16'd4, 32'h0000_0000);
    ahb_expect(TOP_STATUS, 32'h0000_0F07, 32'h001F_1F07);
    repeat (460) @(posedge tck);
    tap_mbist(11'h000, status);
    if (status !== {5'b00000, 5'b11111, 1'b0})
      fail($sformatf("RLS memory test status busy %b done %b fail %b, expected 0, 11111, 00000", status[0],
                     status[5:1], status[10:6]));
    ahb_expect(TOP_STATUS, 32'h0000_1F03, 32'h001F_1F07);

    // the test leaves zeros, and the seed table is served again
    ahb_expect(SEED + 16'd32, 32'h0000_0000);
    ahb_expect(SEED + 16'd20, 32'h0000_0000);
    ahb_write(SEED + 16'd20, 32'h0000_4321);
    ahb_expect(SEED + 16'd20, 32'h0000_4321);
    ahb_write(TRACE + 16'd8, 32'hDEAD_BEEF);
    ahb_expect(SEED + 16'd20, 32'h0000_4321);
  endtask

  int tck_cycles = 0;

  always @(posedge tck)
    tck_cycles <= tck_cycles + 1;

  task automatic run_mbist();
    logic [10:0] status;
    logic [31:0] word;
    int pointer;
    int count;
    int count_later;
    int origin;
    int waited;
    int reads;
    int part;
    bit tables_invalid;
    bring_up(1'b1);
    tap_check_basic();
    tap_check_paused();
    lambda_m = 6;
    wb_on = 1'b0;
    reg_top_control(1'b1, 1'b0, lambda_m, 1'b0);
    wait_sample(200);

    // every controller, started from the TAP while the channels run, with the windows frozen
    // so that the register port may read them
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b1);
    tap_mbist(11'h03F, status);
    origin = tck_cycles;
    waited = 0;
    do begin
      ahb_read(TOP_STATUS, word);
      waited++;
    end while (!word[2] && waited < 50);
    if (!word[2])
      fail("bist_busy never set after the start of the memory test");

    // table and window reads during the test return 0
    reads = 0;
    while (tck_cycles < origin + 320) begin
      part = reads % 4;
      case ((reads / 4) % 3)
        0: ahb_read(part_base(part) + 16'h0800 + 16'(8 * (reads % 8)), word);
        1: ahb_read(part_base(part) + 16'h1000 + 16'(8 * (reads % 8)), word);
        default: reg_window_read(part * CHANNELS + (reads / 12) % CHANNELS, (7 * reads) % 256, word);
      endcase
      if (word !== 32'd0)
        fail($sformatf("read %0d of u_part%0d's tables during the memory test returned %08h", reads, part, word));
      reads++;
    end

    // March C- takes 2560 operations a macro, about 430 TCK cycles
    tap_mbist(11'h000, status);
    if (status[0] !== 1'b1 || status[5:1] !== 5'b00000)
      fail($sformatf("memory test status busy %b done %b 340 TCK cycles after the start, expected 1, 00000",
                     status[0], status[5:1]));
    while (tck_cycles < origin + 450)
      @(posedge tck);
    tap_mbist(11'h000, status);
    if (status !== {5'b00000, 5'b11111, 1'b0})
      fail($sformatf("MBIST status busy %b done %b fail %b, expected 0, 11111, 00000", status[0],
                     status[5:1], status[10:6]));

    // the test leaves its background, 0, in every table and window
    for (int p = 0; p < 4; p++) begin
      ahb_expect(part_base(p) + 16'h0800 + 16'(8 * 3), 32'd0);
      ahb_expect(part_base(p) + 16'h0804 + 16'(8 * 3), 32'd0);
      ahb_expect(part_base(p) + 16'h1000 + 16'(8 * 1), 32'd0);
      reg_window_read(p * CHANNELS, 7, word);
      if (word !== 32'd0)
        fail($sformatf("window row 7 of channel %0d reads %08h after the memory test", p * CHANNELS, word));
    end
    for (int c = 0; c < N; c++)
      reg_window_freeze(c, 1'b0);
    reg_top_status(tables_invalid);
    if (!tables_invalid)
      fail("tables not marked invalid after the memory test");

    // the engine stays halted until software marks the tables valid
    reg_trace_state(pointer, count);
    wait_sample(300);
    reg_trace_state(pointer, count_later);
    if (count_later != count)
      fail($sformatf("the RLS engine ran with the tables invalid (%0d to %0d)", count, count_later));
    ahb_read(16'h0400 + 16'd8, word);
    if (word !== 32'd0)
      fail($sformatf("seed row 2 reads %08h after the memory test, expected 0", word));
    seed_port_and_test();

    // recovery: tables reloaded, rows in use rewritten, tables marked valid
    load_tables(1'b1);
    for (int c = 0; c < N; c++)
      set_delay_phase(c, cfg_now[c].delay, chan_phase[c]);
    for (int p = 0; p < 4; p++)
      set_bias_step(p, 0);
    for (int c = 0; c < N; c++)
      model_state[c].loaded = 1'b0;
    reg_trace_state(pointer, count);
    trace_next = pointer;
    trace_count_seen = count;
    reg_tables_valid();
    reg_top_status(tables_invalid);
    if (tables_invalid)
      fail("tables still marked invalid after software marked them valid");
    wait_sample(400);
    read_and_check_trace(1'b1);
    if (trace_updates < N)
      fail($sformatf("only %0d updates after the recovery", trace_updates));
    test_drops_pairs();
  endtask

  // A memory test of u_part0 and u_part2 while every channel holds an unconsumed pair and the
  // engine is stopped. The test overwrites the window rows, so the tested partitions drop
  // their pairs. After the bring-up that follows a test, no channel of a tested partition
  // may answer with a pair until a new one is written, and every channel of u_part1 and
  // u_part3 delivers the pair it held, as a load.
  task automatic test_drops_pairs();
    localparam logic [3:0] TESTED = 4'b0101;
    logic [10:0] status;
    logic [63:0] entry;
    int pair_seen[N];
    int delivered[N];
    int pointer;
    int count;
    int count_later;
    int entries;
    int untested;
    int origin;
    int c;

    // pairs written with the engine stopped, then no more
    reg_top_control(1'b0, 1'b0, lambda_m, 1'b0);
    for (int k = 0; k < N; k++)
      pair_seen[k] = pair_log[k].size() + pair_dropped[k];
    wait_sample(100);
    for (int k = 0; k < N; k++)
      gen_mode[k] = GEN_IDLE;
    wait_sample(40);
    for (int k = 0; k < N; k++)
      if (pair_log[k].size() + pair_dropped[k] == pair_seen[k])
        fail($sformatf("channel %0d wrote no pair while the engine was stopped", k));

    // the test, run to its end
    tap_mbist({5'd0, 1'b0, TESTED, 1'b1}, status);
    origin = tck_cycles;
    while (tck_cycles < origin + 450)
      @(posedge tck);
    tap_mbist(11'h000, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[3] !== 1'b1 || status[10:6] !== 5'b00000)
      fail($sformatf("memory test of u_part0 and u_part2: status busy %b done %b fail %b", status[0],
                     status[5:1], status[10:6]));

    // bring-up after the test
    load_tables(1'b1);
    for (int k = 0; k < N; k++)
      set_delay_phase(k, cfg_now[k].delay, chan_phase[k]);
    for (int p = 0; p < 4; p++)
      set_bias_step(p, 0);
    reg_trace_state(pointer, count);
    trace_next = pointer;
    trace_count_seen = count;
    reg_tables_valid();
    reg_top_control(1'b1, 1'b0, lambda_m, 1'b0);
    wait_sample(300);

    // one load for each untested channel, nothing from the tested ones
    reg_trace_state(pointer, count_later);
    entries = (count_later - count) & 16'hFFFF;
    untested = 0;
    for (int k = 0; k < N; k++) begin
      delivered[k] = 0;
      if (!TESTED[part_of(k)])
        untested++;
    end
    for (int i = 0; i < entries && i < 32; i++) begin
      reg_trace_read((trace_next + i) & 8'hFF, entry);
      c = int'(entry[2:0]);
      if (c >= N) begin
        fail($sformatf("trace entry %016h after the memory test names channel %0d", entry, c));
        continue;
      end
      delivered[c]++;
      if (TESTED[part_of(c)])
        fail($sformatf("channel %0d of u_part%0d answered with a pair after a memory test of its partition: trace entry %016h (hg %0d lg %04h)",
                       c, part_of(c), entry, int'(entry[15:4]), int'(entry[31:16])));
      else
        check_trace_entry(trace_count_seen + i, entry);
    end
    for (int k = 0; k < N; k++)
      if (!TESTED[part_of(k)] && delivered[k] != 1)
        fail($sformatf("channel %0d of untested u_part%0d delivered %0d pairs after the memory test, expected the one it held",
                       k, part_of(k), delivered[k]));
    if (entries != untested)
      fail($sformatf("update_count went from %0d to %0d after the memory test, expected %0d loads of the untested partitions",
                     count, count_later, untested));
  endtask

  task automatic run_registers();
    logic [31:0] word;
    watchdog_us = 900.0;
    reset_all();
    // reset values
    ahb_expect(TOP_ID, {16'h4447, 8'h01, 8'(N)});
    ahb_expect(TOP_CTRL, 32'h0000_0080);
    ahb_expect(TOP_STATUS, 32'h0000_0003, 32'h0000_0007);
    ahb_expect(TOP_TRACE, 32'h0000_0000);
    for (int c = 0; c < N; c++) begin
      ahb_expect(chan_reg(c, CH_CTRL), 32'd0);
      ahb_expect(chan_reg(c, CH_DELAY_PHASE), 32'd0);
      ahb_expect(chan_reg(c, CH_STATUS), 32'h0000_0010, 32'h0000_0010);
    end
    // read and write of every register, unused bits read as 0
    ahb_write(TOP_CTRL, 32'hFFFF_FE5C);
    ahb_expect(TOP_CTRL, 32'h0000_0050);
    ahb_write(TOP_CTRL, 32'h0000_0080);
    for (int c = 0; c < N; c++) begin
      ahb_write(chan_reg(c, CH_DELAY_PHASE), 32'hFFFF_FFF0 | 32'(c));
      ahb_expect(chan_reg(c, CH_DELAY_PHASE), 32'h0000_FF00 | 32'(c));
      ahb_write(chan_reg(c, CH_OVERLAP), 32'hFABC_F123);
      ahb_expect(chan_reg(c, CH_OVERLAP), 32'h0ABC_0123);
      ahb_write(chan_reg(c, CH_XFADE), 32'h1234_5678);
      ahb_expect(chan_reg(c, CH_XFADE), 32'h0000_5678);
      ahb_write(chan_reg(c, CH_WORK), 32'h8765_4321 + 32'(c));
      ahb_expect(chan_reg(c, CH_WORK), 32'h8765_4321 + 32'(c));
    end
    for (int p = 0; p < 4; p++) begin
      ahb_write(part_base(p), 32'hFFFF_FF00 | 32'(p + 3));
      ahb_expect(part_base(p), 32'(p + 3));
    end
    // seed table, trace write without effect
    ahb_write(16'h0400 + 16'd1020, 32'hABCD_8765);
    ahb_expect(16'h0400 + 16'd1020, 32'h0000_8765);
    // wide rows through the holding register: the low word alone leaves the row as it is
    ahb_write(16'h8800 + 16'd40, 32'h1111_2222);
    ahb_write(16'h8804 + 16'd40, 32'h0000_3333);
    ahb_expect(16'h8800 + 16'd40, 32'h1111_2222);
    ahb_expect(16'h8804 + 16'd40, 32'h0000_3333);
    ahb_write(16'h8800 + 16'd40, 32'h4444_5555);
    ahb_expect(16'h8800 + 16'd40, 32'h1111_2222);
    ahb_write(16'h8804 + 16'd40, 32'h0000_6666);
    ahb_expect(16'h8800 + 16'd40, 32'h4444_5555);
    ahb_expect(16'h8804 + 16'd40, 32'h0000_6666);
    // gain-table entries change alone
    ahb_write(16'hA000 + 16'h1000 + 16'd16, 32'h0102_0304);
    ahb_write(16'hA000 + 16'h1004 + 16'd16, 32'h0506_0708);
    ahb_expect(16'hA000 + 16'h1000 + 16'd16, 32'h0102_0304);
    ahb_expect(16'hA000 + 16'h1004 + 16'd16, 32'h0506_0708);
    // broadcast reaches every partition
    ahb_write(16'h4000 + 16'h1000 + 16'd64, 32'h5A5A_1234);
    for (int p = 0; p < 4; p++)
      ahb_expect(part_base(p) + 16'h1000 + 16'd64, 32'h5A5A_1234);
    ahb_write(16'h4000, 32'h0000_0009);
    for (int p = 0; p < 4; p++)
      ahb_expect(part_base(p), 32'h0000_0009);
    // tables_invalid is write-one-to-clear
    ahb_write(TOP_STATUS, 32'h0000_0000);
    ahb_expect(TOP_STATUS, 32'h0000_0001, 32'h0000_0001);
    ahb_write(TOP_STATUS, 32'h0000_0001);
    ahb_expect(TOP_STATUS, 32'h0000_0000, 32'h0000_0001);
    // address-map errors
    address_map_errors();
    ahb_expect_error(1'b0, 16'h0010);
    ahb_expect_error(1'b1, 16'h03FC);
    ahb_expect_error(1'b0, 16'h1000);
    ahb_expect_error(1'b1, 16'h3FFC);
    ahb_expect_error(1'b0, 16'h6000);
    ahb_expect_error(1'b1, 16'h7FFC);
    ahb_expect(TOP_CTRL, 32'h0000_0080);
    coef_write_at_test_end();
    test_mode_read();
  endtask

  // In test mode the clock muxes give every register tck, the bus half included, and the
  // reset pins act directly. A read of ID with the bus driven on tck must then complete.
  // The channel clock gates open, so the check of held outputs stops here.
  task automatic test_mode_read();
    int waited;
    logic [31:0] data;
    bit error;
    hold_armed = 1'b0;
    checking = 1'b0;
    test_mode = 1'b1;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    ahb_idle();
    repeat (3) @(negedge tck);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(negedge tck);

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = TOP_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge tck);
      waited++;
    end while (!ahb_hreadyout && waited < 200);
    @(negedge tck);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge tck);
      waited++;
    end while (!ahb_hreadyout && waited < 200);
    data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 200)
      fail("a read of ID in test mode never ended");
    else if (error || data !== {16'h4447, 8'h01, 8'(N)})
      fail($sformatf("a read of ID in test mode gave %08h, ERROR %0d", data, error));
    @(negedge tck);
    test_mode = 1'b0;
  endtask

  // A coefficient row write that meets the end of a memory test. Both channels of u_part0
  // get a new phase during the test, so their loads are pending when bist_hold falls and
  // hold the table port for the first two cycles after it. The write's start is searched
  // for the point at which it stops being dropped, and the cycles around it are tried.
  // The loaded rows must keep the test's background whatever the write's outcome.
  int fabric_cycles = 0;

  always @(posedge clk_fabric)
    fabric_cycles <= fabric_cycles + 1;

  task automatic coef_write_at_test_end();
    int early;
    int late;
    int middle;
    bit written;
    bit dropped_seen;
    bit written_seen;
    tap_reset();
    early = 1600;
    late = 1900;
    dropped_seen = 1'b0;
    written_seen = 1'b0;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      coef_write_attempt(middle, written);
      if (written) begin
        late = middle;
        written_seen = 1'b1;
      end else begin
        early = middle;
        dropped_seen = 1'b1;
      end
    end
    for (int start = late - 3; start <= late + 2; start++)
      coef_write_attempt(start, written);
    if (!dropped_seen || !written_seen)
      fail("the coefficient write sweep did not meet the end of the memory test");
  endtask

  // one memory test of u_part0 with a write of row 20 whose address phase starts start_cycle
  // fabric cycles after the test is started; returns whether the row was written
  task automatic coef_write_attempt(input int start_cycle, output bit written);
    localparam int ROW = 20;
    localparam int LOADED0 = 5;
    localparam int LOADED1 = 6;
    logic [47:0] value;
    logic [10:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    bit error;
    int origin;
    value = 48'h123_456_789_ABC;
    tap_mbist(11'h003, status);
    origin = fabric_cycles;
    ahb_write(part_base(0) + 16'h0800 + 16'(8 * ROW), value[31:0]);
    reg_delay_phase(0, 3, LOADED0);
    if (CHANNELS > 1)
      reg_delay_phase(1, 3, LOADED1);
    while (fabric_cycles < origin + start_cycle)
      @(posedge clk_fabric);
    ahb_transfer(1'b1, part_base(0) + 16'h0804 + 16'(8 * ROW), {16'd0, value[47:32]}, data, error,
                 3'd2, 1'b1);
    if (error)
      fail("coefficient row write at the end of a memory test ended with ERROR");
    while (fabric_cycles < origin + 2000)
      @(posedge clk_fabric);
    tap_mbist(11'h000, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("memory test of u_part0 not over after 20 us (status %b)", status));
    ahb_read(part_base(0) + 16'h0800 + 16'(8 * ROW), low);
    ahb_read(part_base(0) + 16'h0804 + 16'(8 * ROW), high);
    written = ({high[15:0], low} == value);
    if (!written && {high, low} != 64'd0)
      fail($sformatf("coefficient row %0d reads %04h%08h after a write at cycle %0d of a memory test",
                     ROW, high, low, start_cycle));
    for (int row = LOADED0; row <= LOADED1; row++) begin
      ahb_read(part_base(0) + 16'h0800 + 16'(8 * row), low);
      ahb_read(part_base(0) + 16'h0804 + 16'(8 * row), high);
      if ({high, low} != 64'd0)
        fail($sformatf("coefficient row %0d, loaded at the end of a memory test, reads %04h%08h after a write of row %0d at cycle %0d",
                       row, high, low, ROW, start_cycle));
    end
  endtask

  // resets alone in mid-traffic and during a bridge transfer, each followed by an access in
  // the first cycle that the reset rules allow
  task automatic run_resets();
    logic [31:0] word;
    logic [31:0] data;
    bit error;
    int offset_cycles;
    bring_up(1'b0);
    wait_sample(100);
    for (int k = 0; k < 12; k++) begin
      offset_cycles = k;
      // sample reset at its minimum length, cutting a transfer
      fork
        ahb_transfer(1'b1, chan_reg(0, CH_XFADE), 32'h0000_0011 + 32'(k), data, error);
        begin
          repeat (offset_cycles) @(posedge clk_fabric);
          #1;
          for (int c = 0; c < N; c++)
            mark_unknown(c, cyc, 32'h7FFF_FFFF);
          rst_sample_n = 1'b0;
          #20;
          rst_sample_n = 1'b1;
        end
      join
      // a transfer taken while the sample domain is in reset ends with ERROR
      rst_sample_n = 1'b0;
      ahb_transfer(1'b0, TOP_ID, 32'd0, word, error);
      rst_sample_n = 1'b1;
      if (!error)
        fail($sformatf("a read while the sample domain was in reset (offset %0d) did not end with ERROR", k));
      // the address phase starts 8 fabric cycles after the release
      repeat (8) @(posedge clk_fabric);
      ahb_transfer(1'b0, TOP_STATUS, 32'd0, word, error, 3'd2, 1'b1);
      if (error || word[0] !== 1'b1)
        fail($sformatf("STATUS read 8 cycles after a sample reset (offset %0d) gave %08h, ERROR %0d", k,
                       word, error));
      ahb_expect(chan_reg(0, CH_CTRL), 32'd0);
      ahb_expect(TOP_ID, {16'h4447, 8'h01, 8'(N)});
      // fabric reset at its minimum length during a transfer; the master is reset with the
      // slave, so the transfer is abandoned when the reset asserts
      fork
        ahb_transfer(1'b1, chan_reg(1 % N, CH_XFADE), 32'h0000_0100 + 32'(k), data, error);
      join_none
      repeat (offset_cycles + 1) @(posedge clk_fabric);
      #1;
      disable fork;
      rst_fabric_n = 1'b0;
      ahb_idle();
      #20;
      rst_fabric_n = 1'b1;
      // the address phase starts on the second rising edge after the release
      repeat (2) @(posedge clk_fabric);
      ahb_transfer(1'b0, chan_reg(1 % N, CH_XFADE), 32'd0, word, error, 3'd2, 1'b1);
      if (error)
        fail($sformatf("XFADE read on the first cycle after a fabric reset (offset %0d) ended with ERROR", k));
      else if (word != 32'd0 && word != 32'h0000_0100 + 32'(k))
        fail($sformatf("XFADE reads %08h after a cut write of %08h", word, 32'h0000_0100 + 32'(k)));
      // TAP reset leaves the datapath and the bus alone
      trst_n = 1'b0;
      #40;
      trst_n = 1'b1;
    end
    tap_check_basic();
    for (int k = 0; k < 4; k++)
      both_resets(k);
    // a seed row and a gain-table entry, each read while a sample reset cuts the read
    cut_read_sweep(16'h0400 + 16'(4 * 110), 32'h0000_54F5);
    gain_table_gain[2][128][0] = 'hBCDD;
    gain_table_offset[2][128][0] = 'h26BC;
    cut_read_sweep(part_base(2) + 16'h1000 + 16'(8 * 128), 32'h26BC_BCDD);
    datapath_after_reset();
  endtask

  // A read of a word other than 0, with rst_sample_n falling at each nanosecond from 60 ns
  // before the end of the longest uncut read to 2 ns after it, once for each phase of
  // clk_sample against clk_fabric, and low for 20 to 40 ns. The RLS engine is halted by the
  // earlier resets. A read that ends OKAY must return the word; the sweep must see reads that
  // end with ERROR and reads that end OKAY after the reset fell.
  task automatic cut_read_sweep(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] word;
    bit error;
    realtime start;
    realtime ended;
    int longest_ns;
    int low_ns;
    int trials;
    int ended_error;
    int okay_cut;
    int okay_after;
    longest_ns = 0;
    for (int k = 0; k < 4; k++) begin
      ahb_write(addr, expected);
      repeat (k % 2) @(posedge clk_fabric);
      @(posedge clk_fabric);
      #1;
      start = $realtime;
      ahb_transfer(1'b0, addr, 32'd0, word, error, 3'd2, 1'b1);
      if (error || word !== expected)
        fail($sformatf("uncut read of %04h gave %08h, ERROR %0d, expected %08h", addr, word, error, expected));
      if (int'($realtime - start) > longest_ns)
        longest_ns = int'($realtime - start);
    end
    trials = 0;
    ended_error = 0;
    okay_cut = 0;
    okay_after = 0;
    for (int at_ns = longest_ns - 60; at_ns <= longest_ns + 2; at_ns++) begin
      for (int phase = 0; phase < 2; phase++) begin
        ahb_write(addr, expected);
        repeat (phase) @(posedge clk_fabric);
        @(posedge clk_fabric);
        #1;
        start = $realtime;
        low_ns = 20 + trials % 21;
        trials++;
        fork
          begin
            ahb_transfer(1'b0, addr, 32'd0, word, error, 3'd2, 1'b1);
            ended = $realtime;
          end
          begin
            #(at_ns);
            for (int c = 0; c < N; c++)
              mark_unknown(c, cyc, 32'h7FFF_FFFF);
            rst_sample_n = 1'b0;
            #(low_ns);
            rst_sample_n = 1'b1;
          end
        join
        if (error)
          ended_error++;
        else if (word !== expected)
          fail($sformatf("read of %04h cut by a sample reset %0d ns after its start (%0d ns low, phase %0d) ended OKAY with %08h, expected %08h",
                         addr, at_ns, low_ns, phase, word, expected));
        else if (start + at_ns < ended)
          okay_cut++;
        else
          okay_after++;
        // the address phase of the next transfer starts 8 fabric cycles after the release
        repeat (8) @(posedge clk_fabric);
      end
    end
    $display("cut reads of %04h: %0d trials, uncut read %0d ns, %0d ERROR, %0d OKAY with the reset before the end, %0d OKAY after it",
             addr, trials, longest_ns, ended_error, okay_cut, okay_after);
    if (ended_error == 0 || okay_cut == 0)
      fail($sformatf("the cut reads of %04h saw %0d ERROR and %0d OKAY with the reset before the end; both must occur",
                     addr, ended_error, okay_cut));
    ahb_expect(addr, expected);
  endtask

  // both resets at their minimum length, then a write on the first cycle that the fabric reset
  // allows: it ends with ERROR and no effect while the sample domain is still in reset,
  // otherwise it takes effect
  task automatic both_resets(input int phase_ns);
    logic [31:0] word;
    logic [31:0] data;
    bit error;
    @(posedge clk_fabric);
    #(1 + 2 * phase_ns);
    for (int c = 0; c < N; c++)
      mark_unknown(c, cyc, 32'h7FFF_FFFF);
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    ahb_idle();
    #20;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (2) @(posedge clk_fabric);
    ahb_transfer(1'b1, chan_reg(0, CH_XFADE), 32'h0000_0200 + 32'(phase_ns), data, error, 3'd2, 1'b1);
    repeat (8) @(posedge clk_fabric);
    ahb_read(chan_reg(0, CH_XFADE), word);
    if (error && word != 32'd0)
      fail($sformatf("a write that ended with ERROR after both resets took effect (XFADE %08h)", word));
    if (!error && word != 32'h0000_0200 + 32'(phase_ns))
      fail($sformatf("a write after both resets ended without ERROR, XFADE reads %08h", word));
    ahb_expect(TOP_STATUS, 32'h0000_0003, 32'h0000_0003);
    ahb_expect(TOP_ID, {16'h4447, 8'h01, 8'(N)});
  endtask

  // the datapath after the last sample reset: every channel from its reset state to random
  // samples through the LG path. Local channel 0 runs at delay 9, so tap x1 is delay-line
  // entry 10. The row's tap 1 magnitude, 390 (0x186), gives the radix-4 digit 011 (+2) at
  // multiplier bits 3:1 and 9:7.
  task automatic datapath_after_reset();
    logic [47:0] row;
    row = {12'd100, 12'd200, 12'd390, 12'd300};
    for (int c = 0; c < N; c++) begin
      cfg_now[c] = '{0, 0, 48'd0, 0, 0, 0, 0, 0};
      cfg_old[c] = cfg_now[c];
      change_until[c] = -1;
      chan_phase[c] = 0;
      unknown_until[c] = cyc;
      gen_mode[c] = GEN_RANDOM;
    end
    for (int p = 0; p < 4; p++) begin
      bias_step[p] = 0;
      coef_table[p][12] = row;
    end
    reg_coef_row(-1, 12, row);
    wait_sample(60);
    for (int c = 0; c < N; c++) begin
      set_delay_phase(c, (local_of(c) == 0) ? 9 : 4, 12);
      set_window(c, 100, 300, 512);
      set_enable(c, 1'b1);
    end
    wait_sample(400);
  endtask

  // run selection

  initial begin
    real period;
    int seed;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    adc_hg_data = '0;
    adc_hg_valid = '0;
    adc_lg_data = '0;
    adc_lg_valid = '0;
    for (int c = 0; c < N; c++) begin
      cfg_now[c] = '{0, 0, 48'd0, 0, 0, 0, 0, 0};
      cfg_old[c] = cfg_now[c];
      change_until[c] = -1;
      deferred[c] = 1'b0;
      checked[c] = 1'b0;
      unknown_from[c] = 32'h7FFF_FFFF;
      unknown_until[c] = -1;
      gen_mode[c] = GEN_IDLE;
      gen_hg_gap[c] = 0;
      gen_lg_gap[c] = 0;
      gen_phase[c] = 0;
      gen_step[c] = 1;
      gen_gain[c] = 4096;
      gen_offset[c] = 0;
      gen_shift[c] = 0;
      gen_const_hg[c] = 0;
      gen_const_lg[c] = 0;
      for (int k = 0; k < RING; k++) begin
        ring_hgv[c][k] = 1'b0;
        ring_lgv[c][k] = 1'b0;
        ring_hg[c][k] = 0;
        ring_lg[c][k] = 0;
        ring_ov[c][k] = 1'b0;
        ring_od[c][k] = 0;
        ring_a[c][k] = cfg_now[c];
        ring_b[c][k] = cfg_now[c];
      end
    end
    if ($value$plusargs("period_ns=%f", period))
      period_sample = period;
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    dump_trace = $test$plusargs("dump_trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clocks_on = 1'b1;
    case (test_name)
      "vectors": run_vectors();
      "smoke": run_smoke();
      "datapath": run_datapath();
      "workload": run_workload();
      "enable": run_enable();
      "bringup": run_bringup();
      "covariance": run_covariance();
      "reload": run_reload();
      "frozen": run_frozen();
      "mbist": run_mbist();
      "registers": run_registers();
      "resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic run_smoke();
    logic [31:0] data;
    reset_all();
    address_map_errors();
    ahb_write(16'h0400 + 16'd20, 32'hFFFF_1234);
    ahb_expect(16'h0400 + 16'd20, 32'h0000_1234);
    tap_check_basic();
  endtask

  task automatic run_vectors();
    check_seed_formula();
    check_datapath_vectors("tests/cases/datapath_directed.hex");
    check_datapath_vectors("tests/cases/datapath_random.hex");
    check_rls_vectors("tests/cases/bench_rls_reload.hex");
    check_rls_vectors("tests/cases/bench_rls_bound.hex");
  endtask

endmodule
