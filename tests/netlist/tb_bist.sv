`timescale 1ns / 1ps

module tb_bist;

  localparam logic [3:0]  IR_MBIST = 4'b1000;
  localparam logic [10:0] START_ALL = 11'h03f;
  localparam int          IDLE_CYCLES = 440;

  logic tck = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  always #20.000 tck = ~tck;
  always #3.333 clk_sample = ~clk_sample;
  always #5.000 clk_fabric = ~clk_fabric;

  dgm_top dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .tck           (tck),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .adc_hg_data   ('0),
    .adc_hg_valid  ('0),
    .adc_lg_data   ('0),
    .adc_lg_valid  ('0),
    .mrg_data      (),
    .mrg_valid     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle through Shift-IR and back
  task automatic shift_ir(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through Shift-DR and back, bit 0 first
  task automatic shift_dr(input logic [10:0] data_in, output logic [10:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 11; i++) begin
      tap_step(i == 10, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic show_status(input string when, input logic [10:0] status);
    $display("status %s: busy %b done %b fail %b", when, status[0], status[5:1], status[10:6]);
  endtask

  initial begin
    logic [10:0] status;
    int          errors;
    errors = 0;

    // resets, then Test-Logic-Reset and Run-Test/Idle
    #200.0;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b1, 1'b0, status[0]);
    end
    tap_idle(2);

    shift_ir(IR_MBIST);
    shift_dr('0, status);
    show_status("before the test", status);
    if (status !== 11'h000) begin
      $error("status before the test is %b, expected all zeros", status);
      errors++;
    end

    // every controller, then Run-Test/Idle while the test runs
    shift_dr(START_ALL, status);
    tap_idle(IDLE_CYCLES);
    shift_dr('0, status);
    show_status("after the test", status);
    if (status[0] !== 1'b0 || status[5:1] !== 5'b11111) begin
      $error("test not finished after %0d TCK cycles in Run-Test/Idle", IDLE_CYCLES);
      errors++;
    end
    if (status[10:6] !== 5'b00000) begin
      $error("memory test failed: fail %b", status[10:6]);
      errors++;
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #100_000.0;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
