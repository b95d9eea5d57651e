`timescale 1ns / 1ps

module tb_xcheck;

  localparam logic [31:0] IDCODE = 32'h10da_1001;
  localparam int          CHANNELS = 8;

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;

  always #3.333 clk_sample = ~clk_sample;
  always #5.000 clk_fabric = ~clk_fabric;
  always #20.000 tck = ~tck;

  logic [12*CHANNELS-1:0] adc_hg_data = '0;
  logic [CHANNELS-1:0]    adc_hg_valid = '0;
  logic [12*CHANNELS-1:0] adc_lg_data = '0;
  logic [CHANNELS-1:0]    adc_lg_valid = '0;
  logic [16*CHANNELS-1:0] mrg_data;
  logic [CHANNELS-1:0]    mrg_valid;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  dgm_top dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .tck           (tck),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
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
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  int  errors = 0;
  int  unknowns = 0;
  bit  checking = 1'b0;
  bit  shift_dr = 1'b0;
  int  reported [string];

  // one message per signal, counted every time
  task automatic unknown(input string signal, input logic [127:0] value);
    unknowns++;
    if (!reported.exists(signal)) begin
      reported[signal] = 1;
      $error("%s is unknown (%h) at %0.1f ns", signal, value, $realtime);
    end
  endtask

  // control outputs, sampled between the edges of their clock
  always @(negedge clk_sample) begin
    if (checking) begin
      if ($isunknown(mrg_valid)) unknown("mrg_valid", mrg_valid);
      if ($isunknown(dut.u_part0.cfg_ack)) unknown("u_part0.cfg_ack", dut.u_part0.cfg_ack);
      if ($isunknown(dut.u_part1.cfg_ack)) unknown("u_part1.cfg_ack", dut.u_part1.cfg_ack);
      if ($isunknown(dut.u_part2.cfg_ack)) unknown("u_part2.cfg_ack", dut.u_part2.cfg_ack);
      if ($isunknown(dut.u_part3.cfg_ack)) unknown("u_part3.cfg_ack", dut.u_part3.cfg_ack);
      if ($isunknown(dut.u_part0.pair_ack)) unknown("u_part0.pair_ack", dut.u_part0.pair_ack);
      if ($isunknown(dut.u_part1.pair_ack)) unknown("u_part1.pair_ack", dut.u_part1.pair_ack);
      if ($isunknown(dut.u_part2.pair_ack)) unknown("u_part2.pair_ack", dut.u_part2.pair_ack);
      if ($isunknown(dut.u_part3.pair_ack)) unknown("u_part3.pair_ack", dut.u_part3.pair_ack);
      if ($isunknown(dut.u_part0.bist_fail)) unknown("u_part0.bist_fail", dut.u_part0.bist_fail);
      if ($isunknown(dut.u_part1.bist_fail)) unknown("u_part1.bist_fail", dut.u_part1.bist_fail);
      if ($isunknown(dut.u_part2.bist_fail)) unknown("u_part2.bist_fail", dut.u_part2.bist_fail);
      if ($isunknown(dut.u_part3.bist_fail)) unknown("u_part3.bist_fail", dut.u_part3.bist_fail);
      if ($isunknown(dut.u_part0.mrg_valid)) unknown("u_part0.mrg_valid", dut.u_part0.mrg_valid);
      if ($isunknown(dut.u_part1.mrg_valid)) unknown("u_part1.mrg_valid", dut.u_part1.mrg_valid);
      if ($isunknown(dut.u_part2.mrg_valid)) unknown("u_part2.mrg_valid", dut.u_part2.mrg_valid);
      if ($isunknown(dut.u_part3.mrg_valid)) unknown("u_part3.mrg_valid", dut.u_part3.mrg_valid);
    end
  end

  // activity, so that a quiet design does not pass unseen
  int valid_cycles = 0;
  int acks = 0;
  always @(negedge clk_sample) begin
    if (checking) begin
      valid_cycles += $countones(mrg_valid);
      acks += $countones({dut.u_part0.cfg_ack, dut.u_part1.cfg_ack, dut.u_part2.cfg_ack, dut.u_part3.cfg_ack});
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", ahb_hresp);
    end
  end

  // TDO is valid in Shift-DR, read on the rising edge
  always @(posedge tck) begin
    if (checking && shift_dr && $isunknown(tap_tdo)) unknown("tap_tdo in Shift-DR", tap_tdo);
  end

  // AHB-Lite master: one transfer at a time, address phase then data phase
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
    @(posedge clk_fabric);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do begin
      @(posedge clk_fabric);
    end while (ahb_hreadyout !== 1'b1);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    do begin
      @(posedge clk_fabric);
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    ahb_transfer(1'b1, address, data, unused, response);
    if (response !== 1'b0) begin
      $error("write of %h to %h ends with %b", data, address, response);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic response);
    ahb_transfer(1'b0, address, '0, data, response);
  endtask

  // random samples with gaps in both streams
  always @(posedge clk_sample) begin
    if (checking) begin
      for (int c = 0; c < CHANNELS; c++) begin
        adc_hg_data[12*c +: 12] <= 12'($urandom);
        adc_lg_data[12*c +: 12] <= 12'($urandom);
        adc_hg_valid[c] <= ($urandom % 8) != 0;
        adc_lg_valid[c] <= ($urandom % 8) != 0;
      end
    end
  end

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // IDCODE is selected by Test-Logic-Reset; read it once
  task automatic tap_read_idcode();
    logic        unused;
    logic [31:0] code;
    for (int i = 0; i < 6; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    shift_dr = 1'b1;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, code[i]);
    end
    shift_dr = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (code !== IDCODE) begin
      $error("IDCODE reads %h", code);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        response;

    // each reset at its minimum length, from time 0 with the clocks running
    #20.0;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    #20.0;
    trst_n = 1'b1;
    checking = 1'b1;
    repeat (12) @(posedge clk_fabric);

    fork
      tap_read_idcode();
      begin
        ahb_read(16'h0000, data, response);
        if (response !== 1'b0 || data[31:16] !== 16'h4447) begin
          $error("ID reads %h with response %b", data, response);
          errors++;
        end

        // an unmapped address ends with ERROR
        ahb_read(16'h1000, data, response);
        if (response !== 1'b1) begin
          $error("unmapped read ends with %b", response);
          errors++;
        end

        // coefficient row 0 and gain row 0 in every partition, then every channel on
        ahb_write(16'h4800, 32'h0000_0400);
        ahb_write(16'h4804, 32'h0000_0000);
        ahb_write(16'h5000, 32'h0000_1000);
        ahb_write(16'h5004, 32'h0000_1000);
        ahb_write(16'h4040, 32'h0000_0001);
        ahb_write(16'h4080, 32'h0000_0001);
        ahb_read(16'h8040, data, response);
        ahb_read(16'he084, data, response);
      end
    join
    repeat (300) @(posedge clk_sample);

    $display("%0d unknown samples of %0d signals; %0d merged samples, %0d config answers",
             unknowns, reported.size(), valid_cycles, acks);
    if (valid_cycles == 0 || acks == 0) begin
      $error("no merged sample or no config answer");
      errors++;
    end
    $display("BENCH %s", errors == 0 && unknowns == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #50_000.0;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
