`timescale 1ns / 1ps

module test_tb;

  localparam logic [31:0] IDCODE     = 32'h10da_1001;
  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_BYPASS  = 4'b1111;
  localparam int          CONTROLLERS = 5;

  // state codes of IEEE 1149.1
  localparam logic [3:0] TLR = 4'hf, RTI = 4'hc, SDR = 4'h7, CDR = 4'h6, SHDR = 4'h2,
                         E1DR = 4'h1, PDR = 4'h3, E2DR = 4'h0, UDR = 4'h5,
                         SIR = 4'h4, CIR = 4'he, SHIR = 4'ha, E1IR = 4'h9,
                         PIR = 4'hb, E2IR = 4'h8, UIR = 4'hd;

  logic tck = 1'b0;
  logic clk_sample = 1'b0;
  logic trst_n = 1'b0;
  logic rst_sample_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  always #20.0 tck = ~tck;
  always #3.333 clk_sample = ~clk_sample;

  int errors = 0;
  string test_name;
  logic slow_hold;
  logic stuck;

  task automatic fail_check(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // DUT
  logic       start_request;
  logic [4:0] start_select;
  logic       status_busy;
  logic [4:0] mbist_busy;
  logic [4:0] mbist_done;
  logic [4:0] mbist_fail;
  logic       mbist_start;
  logic [4:0] mbist_select;

  dgm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .start_request (start_request),
    .start_select  (start_select),
    .status_busy   (status_busy),
    .status_done   (mbist_done),
    .status_fail   (mbist_fail)
  );

  dgm_mbist_sync u_sync (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .start_request (start_request),
    .start_select  (start_select),
    .mbist_busy    (mbist_busy),
    .mbist_start   (mbist_start),
    .mbist_select  (mbist_select),
    .status_busy   (status_busy)
  );

  int men_errors [CONTROLLERS];
  int en_changes [CONTROLLERS];

  for (genvar i = 0; i < CONTROLLERS; i++) begin : g_unit
    localparam bit RLS = (i == 4);
    localparam int FAIL_WIDTH = RLS ? 2 : 4;

    logic                  hold, en, men, wen, ren, data, check, clear;
    logic [7:0]            addr;
    logic                  hold_q, en_q, men_q, wen_q, ren_q, data_q, check_q, clear_q;
    logic [7:0]            addr_q;
    logic [FAIL_WIDTH-1:0] fail_pin;
    logic [FAIL_WIDTH-1:0] fail_q;

    dgm_mbist_ctrl #(
      .FAIL_WIDTH (FAIL_WIDTH)
    ) u_ctrl (
      .clk_sample   (clk_sample),
      .rst_sample_n (rst_sample_n),
      .start        (mbist_start & mbist_select[i]),
      .busy         (mbist_busy[i]),
      .done         (mbist_done[i]),
      .fail         (mbist_fail[i]),
      .bist_hold    (hold),
      .bist_en      (en),
      .bist_men     (men),
      .bist_wen     (wen),
      .bist_ren     (ren),
      .bist_addr    (addr),
      .bist_data    (data),
      .bist_check   (check),
      .bist_clear   (clear),
      .bist_fail    (fail_q)
    );

    // one register each way in the top, as in the integration
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
      if (!rst_sample_n) begin
        {hold_q, en_q, men_q, wen_q, ren_q, data_q, check_q, clear_q} <= '0;
        addr_q <= '0;
        fail_q <= '0;
      end else begin
        {hold_q, en_q, men_q, wen_q, ren_q, data_q, check_q, clear_q} <= {hold, en, men, wen, ren, data, check, clear};
        addr_q <= addr;
        fail_q <= fail_pin;
      end
    end

    // planted stuck-at-1 cells: partition 2 gain table row 77 bit 13, and
    // the RLS seed table row 200 bit 3
    test_bist_target #(
      .RLS (RLS)
    ) u_target (
      .clk          (clk_sample),
      .rst_n        (rst_sample_n),
      .slow_hold    (slow_hold && i == 1),
      .stuck        (stuck && (i == 2 || i == 4)),
      .stuck_memory (RLS ? 0 : 1),
      .stuck_row    (RLS ? 8'd200 : 8'd77),
      .stuck_bit    (RLS ? 3 : 13),
      .bist_hold    (hold_q),
      .bist_en      (en_q),
      .bist_men     (men_q),
      .bist_wen     (wen_q),
      .bist_ren     (ren_q),
      .bist_addr    (addr_q),
      .bist_data    (data_q),
      .bist_check   (check_q),
      .bist_clear   (clear_q),
      .bist_fail    (fail_pin),
      .men_errors   (men_errors[i]),
      .en_changes   (en_changes[i])
    );

    // March C- reference: every operation in order, back to back, and the
    // length of the whole test
    int op_index = 0;
    int busy_cycles = 0;
    always @(posedge clk_sample) begin
      int   element;
      int   row;
      logic write;
      logic background;
      logic [7:0] row_addr;
      if (rst_sample_n !== 1'b1 || mbist_start === 1'b1) begin
        op_index = 0;
        busy_cycles = 0;
      end else begin
        if (mbist_busy[i] === 1'b1) begin
          busy_cycles++;
        end
        if (men === 1'b1) begin
          if (op_index < 256) begin
            element = 0;
            row = op_index;
            write = 1'b1;
          end else if (op_index < 256 + 4 * 512) begin
            element = 1 + (op_index - 256) / 512;
            row = ((op_index - 256) % 512) / 2;
            write = ((op_index - 256) % 2) == 1;
          end else begin
            element = 5;
            row = op_index - 256 - 4 * 512;
            write = 1'b0;
          end
          row_addr = (element == 3 || element == 4) ? 8'(255 - row) : 8'(row);
          background = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
          if (op_index >= 2560 || wen !== write || ren !== !write || check !== !write ||
              addr !== row_addr || data !== background || en !== 1'b1) begin
            fail_check($sformatf("controller %0d: operation %0d is w%b r%b row %0d data %b",
                                 i, op_index, wen, ren, addr, data));
          end
          op_index++;
        end else if (op_index > 0 && op_index < 2560) begin
          fail_check($sformatf("controller %0d: gap after operation %0d", i, op_index));
          op_index = 2560;
        end
        if ($fell(mbist_busy[i]) && busy_cycles != 2576) begin
          fail_check($sformatf("controller %0d: busy for %0d cycles", i, busy_cycles));
        end
      end
    end

    // hold covers the whole time BIST_EN is high
    always @(posedge clk_sample) begin
      if (rst_sample_n === 1'b1 && en === 1'b1 && hold !== 1'b1) begin
        fail_check($sformatf("controller %0d: bist_en without bist_hold", i));
      end
    end
  end

  // TAP reference model
  function automatic logic [3:0] tap_next(input logic [3:0] state, input logic tms);
    case (state)
      TLR:  return tms ? TLR  : RTI;
      RTI:  return tms ? SDR  : RTI;
      SDR:  return tms ? SIR  : CDR;
      CDR:  return tms ? E1DR : SHDR;
      SHDR: return tms ? E1DR : SHDR;
      E1DR: return tms ? UDR  : PDR;
      PDR:  return tms ? E2DR : PDR;
      E2DR: return tms ? UDR  : SHDR;
      UDR:  return tms ? SDR  : RTI;
      SIR:  return tms ? TLR  : CIR;
      CIR:  return tms ? E1IR : SHIR;
      SHIR: return tms ? E1IR : SHIR;
      E1IR: return tms ? UIR  : PIR;
      PIR:  return tms ? E2IR : PIR;
      E2IR: return tms ? UIR  : SHIR;
      UIR:  return tms ? SDR  : RTI;
      default: return 4'bx;
    endcase
  endfunction

  logic [3:0] ref_state = TLR;
  bit         arc_seen [16][2];

  // inputs change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    arc_seen[ref_state][tms] = 1'b1;
    ref_state = tap_next(ref_state, tms);
    #1;
    if (4'(u_tap.state) !== ref_state) begin
      fail_check($sformatf("TAP state %h, expected %h", u_tap.state, ref_state));
      ref_state = 4'(u_tap.state);
    end
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    for (int n = 0; n < cycles; n++) begin
      tap_step(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    for (int n = 0; n < 5; n++) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    if (4'(u_tap.state) !== TLR) begin
      fail_check("five TMS ones did not reach Test-Logic-Reset");
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int n = 0; n < 4; n++) begin
      tap_step(n == 3, value[n], tdo);
      captured[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, value[n], tdo);
      captured[n] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // TDO moves only on the falling edge of TCK
  bit tdo_watch = 1'b0;
  always @(tap_tdo) begin
    if (tdo_watch && trst_n === 1'b1 && tck !== 1'b0) begin
      fail_check("TDO changed while TCK was high");
    end
  end

  // a start pulse seen by the controllers
  int starts = 0;
  always @(posedge clk_sample) begin
    if (mbist_start === 1'b1) begin
      starts++;
    end
  end

  task automatic check_tap_basics();
    logic [31:0] captured;
    logic [3:0]  ir_captured;

    // IDCODE selected by the reset
    shift_dr(32'h0, 32, captured);
    if (captured !== IDCODE) begin
      fail_check($sformatf("IDCODE after reset %h", captured));
    end
    if (captured[0] !== 1'b1 || captured[11:1] !== 11'd0) begin
      fail_check("IDCODE manufacturer field");
    end

    // IR capture value
    shift_ir(IR_BYPASS, ir_captured);
    if (ir_captured[1:0] !== 2'b01) begin
      fail_check($sformatf("IR capture %b", ir_captured));
    end

    // BYPASS: one bit, captured as 0
    shift_dr(32'h0000_01b3, 10, captured);
    if (captured[9:0] !== {9'h1b3, 1'b0}) begin
      fail_check($sformatf("BYPASS gave %h", captured[9:0]));
    end

    // an unassigned code also selects BYPASS
    shift_ir(4'b0110, ir_captured);
    shift_dr(32'h0000_0055, 8, captured);
    if (captured[7:0] !== 8'haa) begin
      fail_check($sformatf("unassigned instruction gave %h", captured[7:0]));
    end

    // IDCODE by instruction, also after a scan through Pause-DR
    shift_ir(IR_IDCODE, ir_captured);
    shift_dr(32'hffff_ffff, 32, captured);
    if (captured !== IDCODE) begin
      fail_check($sformatf("IDCODE instruction %h", captured));
    end

    // Test-Logic-Reset selects IDCODE again
    shift_ir(IR_BYPASS, ir_captured);
    tap_reset_by_tms();
    shift_dr(32'h0, 32, captured);
    if (captured !== IDCODE) begin
      fail_check("IDCODE after Test-Logic-Reset");
    end
  endtask

  // random walk with TDI at 0, which can load no MBIST instruction
  task automatic check_state_machine();
    logic tdo;
    int   missing;
    for (int n = 0; n < 3000; n++) begin
      tap_step(1'($urandom_range(0, 1)), 1'b0, tdo);
    end
    missing = 0;
    for (int s = 0; s < 16; s++) begin
      for (int t = 0; t < 2; t++) begin
        if (!arc_seen[s][t]) begin
          missing++;
        end
      end
    end
    if (missing != 0) begin
      fail_check($sformatf("%0d TAP arcs not taken", missing));
    end
    $display("TAP: all 16 states and %0d of 32 arcs taken", 32 - missing);
    tap_reset_by_tms();
  endtask

  // status register: bit 0 busy, 5:1 done, 10:6 fail
  task automatic read_status(output logic busy, output logic [4:0] done, output logic [4:0] fail);
    logic [31:0] captured;
    shift_dr(32'h0, 11, captured);
    busy = captured[0];
    done = captured[5:1];
    fail = captured[10:6];
  endtask

  // with early_read the status is read 20 TCK cycles after the start, else
  // only after the 440 cycles in Run-Test/Idle (the edge from Update-DR counts) that the specification gives
  task automatic run_mbist(input logic [4:0] select, input logic [4:0] expect_fail, input bit early_read);
    logic [3:0]  ir_captured;
    logic [31:0] captured;
    logic        busy;
    logic [4:0]  done;
    logic [4:0]  fail;

    shift_ir(IR_MBIST, ir_captured);
    shift_dr({26'd0, select, 1'b1}, 11, captured);
    if (early_read) begin
      tap_idle(20);
      read_status(busy, done, fail);
      if (busy !== 1'b1 || (done & select) !== 5'd0 || (fail & select) !== 5'd0) begin
        fail_check($sformatf("status while running: busy %b done %b fail %b", busy, done, fail));
      end
    end
    tap_idle(439);
    read_status(busy, done, fail);
    $display("MBIST select %b: busy %b done %b fail %b", select, busy, done, fail);
    if (busy !== 1'b0 || (done & select) !== select) begin
      fail_check($sformatf("MBIST did not finish: busy %b done %b", busy, done));
    end
    if ((fail & select) !== expect_fail) begin
      fail_check($sformatf("MBIST fail %b, expected %b", fail, expect_fail));
    end

    // flags hold until the next start
    tap_idle(20);
    read_status(busy, done, fail);
    if ((done & select) !== select || (fail & select) !== expect_fail) begin
      fail_check("status flags did not hold");
    end
  endtask

  // a request still high through a sample reset, and a TAP reset with the
  // request high, start nothing
  task automatic check_resets();
    logic [3:0]  ir_captured;
    logic [31:0] captured;
    int          starts_before;
    logic        busy;
    logic [4:0]  done;
    logic [4:0]  fail;

    // a start with no controller selected leaves the request high
    shift_ir(IR_MBIST, ir_captured);
    starts_before = starts;
    shift_dr({26'd0, 5'b00000, 1'b1}, 11, captured);
    repeat (10) @(negedge clk_sample);
    if (start_request !== 1'b1 || starts != starts_before + 1) begin
      fail_check("start request with no controller selected");
    end
    starts_before = starts;
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (3) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (40) @(negedge clk_sample);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    ref_state = TLR;
    tap_reset_by_tms();
    repeat (40) @(negedge clk_sample);
    if (starts != starts_before || mbist_busy !== 5'd0) begin
      fail_check("a reset started a test");
    end
    shift_ir(IR_MBIST, ir_captured);
    read_status(busy, done, fail);
    if (busy !== 1'b0 || done !== 5'd0 || fail !== 5'd0) begin
      fail_check($sformatf("status after reset %b %b %b", busy, done, fail));
    end
  endtask

  // +test=good, stuck (planted stuck-at cells) or slow_hold (a partition
  // that stops its macros late, which the pin check must report)
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "good";
    end
    slow_hold = (test_name == "slow_hold");
    stuck = (test_name == "stuck");

    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    rst_sample_n = 1'b1;
    repeat (3) @(negedge tck);
    tdo_watch = 1'b1;
    tap_idle(1);

    check_tap_basics();
    check_state_machine();

    if (stuck) begin
      run_mbist(5'b11111, 5'b10100, 1'b0);
      run_mbist(5'b00011, 5'b00000, 1'b1);
    end else begin
      run_mbist(5'b11111, 5'b00000, 1'b0);
      run_mbist(5'b10001, 5'b00000, 1'b1);
    end
    check_resets();

    for (int i = 0; i < CONTROLLERS; i++) begin
      int expected;
      expected = (stuck ? (i <= 1 ? 4 : 2) : (i == 0 || i == 4 ? 4 : 2)) * (i == 4 ? 2 : 4);
      if (men_errors[i] != 0) begin
        fail_check($sformatf("controller %0d: %0d MEN errors at BIST_EN changes", i, men_errors[i]));
      end
      if (en_changes[i] != expected) begin
        fail_check($sformatf("controller %0d: %0d BIST_EN changes at macro pins, expected %0d",
                             i, en_changes[i], expected));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
