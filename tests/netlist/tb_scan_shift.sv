`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int COMPARED = 64;
  localparam int MARKER = 8;
  localparam int MAX_CYCLES = 8192;

  logic        tck = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #20.0 tck = ~tck;

`ifdef SCAN_PART
  dgm_part dut (
    .clk_sample   (tck),
    .rst_sample_n (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc_hg_data  ('0),
    .adc_hg_valid ('0),
    .adc_lg_data  ('0),
    .adc_lg_valid ('0),
    .mrg_data     (),
    .mrg_valid    (),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .pair_req     (1'b0),
    .pair_chan    (1'b0),
    .pair_ack     (),
    .pair_fresh   (),
    .pair_reload  (),
    .pair_tag     (),
    .pair_hg      (),
    .pair_lg      (),
    .pair_gain    (),
    .pair_offset  (),
    .wb_valid     (1'b0),
    .wb_chan      (1'b0),
    .wb_tag       ('0),
    .wb_gain      ('0),
    .wb_offset    ('0),
    .bist_hold    (1'b0),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    ('0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    ()
  );
`else
  // functional clocks stopped: in test mode the clock muxes pass tck
  dgm_top dut (
    .clk_sample    (1'b0),
    .clk_fabric    (1'b0),
    .tck           (tck),
    .rst_sample_n  (1'b1),
    .rst_fabric_n  (1'b1),
    .trst_n        (1'b1),
    .test_mode     (1'b1),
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
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // bit k of chain c enters before rising edge k: 0011 repeated, in another
  // phase on each chain, with one inverted bit at a place of its own
  function automatic logic pattern(input int chain, input int k);
    logic value;
    value = ((k + chain) >> 1) & 1;
    if (k == MARKER + 3 * chain) begin
      value = ~value;
    end
    return value;
  endfunction

  int   lengths [CHAINS];
  int   cycles;
  logic seen [CHAINS][MAX_CYCLES];

  // +lengths=L0,L1,...,L15 from the chain definitions
  initial begin
    int    errors;
    string text;
    int    chain;
    cycles = 0;
    lengths = '{default: 0};
    if (!$value$plusargs("lengths=%s", text)) begin
      $error("no chain lengths given");
      $finish;
    end
    chain = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        chain++;
      end else if (chain < CHAINS) begin
        lengths[chain] = 10 * lengths[chain] + (text[i] - "0");
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chain != CHAINS - 1 || lengths[c] < 1) begin
        $error("chain lengths %s are not %0d numbers", text, CHAINS);
        $finish;
      end
      cycles = (lengths[c] + COMPARED > cycles) ? lengths[c] + COMPARED : cycles;
    end
    if (cycles >= MAX_CYCLES) begin
      $error("chains longer than the bench allows");
      $finish;
    end

    // scan_in changes 5 ns after each falling edge and scan_out is read
    // 1 ns before each rising edge; a falling-edge register at the head of
    // a chain then counts as one shift like every other register
    #5.0;
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, k);
      end
      #14.0;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
      #26.0;
    end

    // the bit read before rising edge k left scan_in before edge k - length
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int first_bad;
      int delay_found;
      first_bad = 0;
      for (int k = 1; k <= COMPARED; k++) begin
        if (first_bad == 0 && seen[c][k + lengths[c]] !== pattern(c, k)) begin
          first_bad = k;
        end
      end
      if (first_bad == 0) begin
        $display("chain %0d: %0d cycles, shifts", c, lengths[c]);
      end else begin
        errors++;
        delay_found = 0;
        for (int d = 1; d + COMPARED <= cycles && delay_found == 0; d++) begin
          bit match;
          match = 1'b1;
          for (int k = 1; k <= COMPARED; k++) begin
            if (seen[c][k + d] !== pattern(c, k)) begin
              match = 1'b0;
            end
          end
          if (match) begin
            delay_found = d;
          end
        end
        if (delay_found != 0) begin
          $error("chain %0d: scan_out follows scan_in after %0d cycles, the chain definitions give %0d",
                 c, delay_found, lengths[c]);
        end else begin
          $error("chain %0d: bit %0d leaves as %b, expected %b; scan_out never follows scan_in",
                 c, first_bad, seen[c][first_bad + lengths[c]], pattern(c, first_bad));
        end
      end
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
