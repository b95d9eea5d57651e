module dgm_top #(
  parameter int CHANNELS = 2
) (
  input  logic                       clk_sample,
  input  logic                       clk_fabric,
  input  logic                       tck,
  input  logic                       rst_sample_n,
  input  logic                       rst_fabric_n,
  input  logic                       trst_n,
  input  logic                       test_mode,

  input  logic [12*4*CHANNELS-1:0]   adc_hg_data,
  input  logic [4*CHANNELS-1:0]      adc_hg_valid,
  input  logic [12*4*CHANNELS-1:0]   adc_lg_data,
  input  logic [4*CHANNELS-1:0]      adc_lg_valid,
  output logic [16*4*CHANNELS-1:0]   mrg_data,
  output logic [4*CHANNELS-1:0]      mrg_valid,

  input  logic                       ahb_hsel,
  input  logic [15:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  input  logic                       ahb_hmastlock,
  input  logic                       ahb_hready,
  input  logic [31:0]                ahb_hwdata,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  input  logic                       tap_tms,
  input  logic                       tap_tdi,
  output logic                       tap_tdo,

  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  logic                     clk_s;
  logic                     clk_f;
  logic                     rst_s_n;
  logic                     rst_f_n;

  logic [12*CHANNELS-1:0]   part_hg_data   [4];
  logic [CHANNELS-1:0]      part_hg_valid  [4];
  logic [12*CHANNELS-1:0]   part_lg_data   [4];
  logic [CHANNELS-1:0]      part_lg_valid  [4];
  logic [16*CHANNELS-1:0]   part_mrg_data  [4];
  logic [CHANNELS-1:0]      part_mrg_valid [4];
  logic [15:0]              part_scan      [4];

  logic                     fabric_start;
  logic [15:2]              fabric_addr;
  logic                     fabric_write;
  logic [31:0]              fabric_wdata;
  logic                     fabric_ready;
  logic                     fabric_done;
  logic [31:0]              fabric_rdata;
  logic                     sample_up;
  logic                     sample_down;
  logic                     sample_start;
  logic [15:2]              sample_addr;
  logic                     sample_write;
  logic [31:0]              sample_wdata;
  logic                     sample_busy;
  logic                     sample_done;
  logic [31:0]              sample_rdata;

  logic                     reg_access;
  logic                     reg_write;
  logic [1:0]               reg_index;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;
  logic                     tbl_req;
  logic                     tbl_write;
  logic                     tbl_sel;
  logic [8:0]               tbl_addr;
  logic [31:0]              tbl_wdata;
  logic                     tbl_ack;
  logic [31:0]              tbl_rdata;
  logic [3:0]               cfg_req;
  logic                     cfg_write;
  logic [10:0]              cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [3:0]               cfg_ack;
  logic [127:0]             cfg_rdata;

  logic                     rls_enable;
  logic                     wb_enable;
  logic [3:0]               lambda_m;
  logic                     trace_freeze;
  logic                     halt;
  logic [7:0]               trace_pointer;
  logic [15:0]              update_count;
  logic [3:0]               pair_req;
  logic [3:0]               pair_chan;
  logic [3:0]               pair_ack;
  logic [3:0]               pair_fresh;
  logic [3:0]               pair_reload;
  logic [15:0]              pair_tag;
  logic [47:0]              pair_hg;
  logic [63:0]              pair_lg;
  logic [63:0]              pair_gain;
  logic [63:0]              pair_offset;
  logic [3:0]               wb_valid;
  logic [3:0]               wb_chan;
  logic [15:0]              wb_tag;
  logic [63:0]              wb_gain;
  logic [63:0]              wb_offset;

  logic                     start_request;
  logic [4:0]               start_select;
  logic                     mbist_start;
  logic [4:0]               mbist_select;
  logic                     status_busy;
  logic [4:0]               bist_start;
  logic [4:0]               bist_busy;
  logic [4:0]               bist_done;
  logic [4:0]               bist_result;
  logic [4:0]               bist_hold;
  logic [4:0]               bist_en;
  logic [4:0]               bist_men;
  logic [4:0]               bist_wen;
  logic [4:0]               bist_ren;
  logic [7:0]               bist_addr      [5];
  logic [4:0]               bist_data;
  logic [4:0]               bist_check;
  logic [4:0]               bist_clear;
  logic [3:0]               part_bist_fail [4];
  logic [1:0]               rls_bist_fail;

  // clock roots, tck in test mode
  dgm_clock_mux u_clock_mux_sample (
    .clk_func    (clk_sample),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (clk_s)
  );

  dgm_clock_mux u_clock_mux_fabric (
    .clk_func    (clk_fabric),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (clk_f)
  );

  // resets
  dgm_reset_sync u_reset_sync_sample (
    .clk       (clk_s),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (rst_s_n)
  );

  dgm_reset_sync u_reset_sync_fabric (
    .clk       (clk_f),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (rst_f_n)
  );

  // register port
  dgm_ahb_slave #(
    .TOP_REGISTERS (4)
  ) u_ahb_slave (
    .clk           (clk_f),
    .rst_n         (rst_f_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sample_up     (sample_up),
    .sample_down   (sample_down),
    .bridge_ready  (fabric_ready),
    .bridge_start  (fabric_start),
    .bridge_addr   (fabric_addr),
    .bridge_write  (fabric_write),
    .bridge_wdata  (fabric_wdata),
    .bridge_done   (fabric_done),
    .bridge_rdata  (fabric_rdata)
  );

  dgm_bridge u_bridge (
    .clk_fabric   (clk_f),
    .clk_sample   (clk_s),
    .rst_fabric_n (rst_f_n),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .fabric_start (fabric_start),
    .fabric_addr  (fabric_addr),
    .fabric_write (fabric_write),
    .fabric_wdata (fabric_wdata),
    .fabric_ready (fabric_ready),
    .fabric_done  (fabric_done),
    .fabric_rdata (fabric_rdata),
    .sample_up    (sample_up),
    .sample_down  (sample_down),
    .sample_start (sample_start),
    .sample_addr  (sample_addr),
    .sample_write (sample_write),
    .sample_wdata (sample_wdata),
    .sample_busy  (sample_busy),
    .sample_done  (sample_done),
    .sample_rdata (sample_rdata)
  );

  dgm_cfg_master u_cfg_master (
    .clk        (clk_s),
    .rst_n      (rst_s_n),
    .start      (sample_start),
    .addr       (sample_addr),
    .write      (sample_write),
    .wdata      (sample_wdata),
    .busy       (sample_busy),
    .done       (sample_done),
    .rdata      (sample_rdata),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_sel    (tbl_sel),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  dgm_top_regs #(
    .CHANNELS (CHANNELS)
  ) u_top_regs (
    .clk           (clk_s),
    .rst_n         (rst_s_n),
    .access        (reg_access),
    .write         (reg_write),
    .index         (reg_index),
    .wdata         (reg_wdata),
    .rdata         (reg_rdata),
    .rls_enable    (rls_enable),
    .wb_enable     (wb_enable),
    .lambda_m      (lambda_m),
    .trace_freeze  (trace_freeze),
    .halt          (halt),
    .trace_pointer (trace_pointer),
    .update_count  (update_count),
    .bist_start    (|bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_result)
  );

  // I/O registers below each partition
  for (genvar p = 0; p < 4; p++) begin : gen_io
    dgm_io_regs #(
      .CHANNELS (CHANNELS)
    ) u_io_regs (
      .clk            (clk_s),
      .rst_n          (rst_s_n),
      .adc_hg_data    (adc_hg_data[12*CHANNELS*p +: 12*CHANNELS]),
      .adc_hg_valid   (adc_hg_valid[CHANNELS*p +: CHANNELS]),
      .adc_lg_data    (adc_lg_data[12*CHANNELS*p +: 12*CHANNELS]),
      .adc_lg_valid   (adc_lg_valid[CHANNELS*p +: CHANNELS]),
      .mrg_data       (mrg_data[16*CHANNELS*p +: 16*CHANNELS]),
      .mrg_valid      (mrg_valid[CHANNELS*p +: CHANNELS]),
      .part_hg_data   (part_hg_data[p]),
      .part_hg_valid  (part_hg_valid[p]),
      .part_lg_data   (part_lg_data[p]),
      .part_lg_valid  (part_lg_valid[p]),
      .part_mrg_data  (part_mrg_data[p]),
      .part_mrg_valid (part_mrg_valid[p])
    );
  end

  // partitions, west to east; the scan chains are stitched by the flow.
  // The hardened partition is instantiated without a parameter override, so
  // its own CHANNELS default must equal the top's (the port widths check it).
  dgm_part u_part0 (
    .clk_sample   (clk_s),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (part_scan[0]),
    .adc_hg_data  (part_hg_data[0]),
    .adc_hg_valid (part_hg_valid[0]),
    .adc_lg_data  (part_lg_data[0]),
    .adc_lg_valid (part_lg_valid[0]),
    .mrg_data     (part_mrg_data[0]),
    .mrg_valid    (part_mrg_valid[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .pair_req     (pair_req[0]),
    .pair_chan    (pair_chan[0]),
    .pair_ack     (pair_ack[0]),
    .pair_fresh   (pair_fresh[0]),
    .pair_reload  (pair_reload[0]),
    .pair_tag     (pair_tag[3:0]),
    .pair_hg      (pair_hg[11:0]),
    .pair_lg      (pair_lg[15:0]),
    .pair_gain    (pair_gain[15:0]),
    .pair_offset  (pair_offset[15:0]),
    .wb_valid     (wb_valid[0]),
    .wb_chan      (wb_chan[0]),
    .wb_tag       (wb_tag[3:0]),
    .wb_gain      (wb_gain[15:0]),
    .wb_offset    (wb_offset[15:0]),
    .bist_hold    (bist_hold[0]),
    .bist_en      (bist_en[0]),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen[0]),
    .bist_ren     (bist_ren[0]),
    .bist_addr    (bist_addr[0]),
    .bist_data    (bist_data[0]),
    .bist_check   (bist_check[0]),
    .bist_clear   (bist_clear[0]),
    .bist_fail    (part_bist_fail[0])
  );
  dgm_part u_part1 (
    .clk_sample   (clk_s),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan[0]),
    .scan_out     (part_scan[1]),
    .adc_hg_data  (part_hg_data[1]),
    .adc_hg_valid (part_hg_valid[1]),
    .adc_lg_data  (part_lg_data[1]),
    .adc_lg_valid (part_lg_valid[1]),
    .mrg_data     (part_mrg_data[1]),
    .mrg_valid    (part_mrg_valid[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .pair_req     (pair_req[1]),
    .pair_chan    (pair_chan[1]),
    .pair_ack     (pair_ack[1]),
    .pair_fresh   (pair_fresh[1]),
    .pair_reload  (pair_reload[1]),
    .pair_tag     (pair_tag[7:4]),
    .pair_hg      (pair_hg[23:12]),
    .pair_lg      (pair_lg[31:16]),
    .pair_gain    (pair_gain[31:16]),
    .pair_offset  (pair_offset[31:16]),
    .wb_valid     (wb_valid[1]),
    .wb_chan      (wb_chan[1]),
    .wb_tag       (wb_tag[7:4]),
    .wb_gain      (wb_gain[31:16]),
    .wb_offset    (wb_offset[31:16]),
    .bist_hold    (bist_hold[1]),
    .bist_en      (bist_en[1]),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen[1]),
    .bist_ren     (bist_ren[1]),
    .bist_addr    (bist_addr[1]),
    .bist_data    (bist_data[1]),
    .bist_check   (bist_check[1]),
    .bist_clear   (bist_clear[1]),
    .bist_fail    (part_bist_fail[1])
  );
  dgm_part u_part2 (
    .clk_sample   (clk_s),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan[1]),
    .scan_out     (part_scan[2]),
    .adc_hg_data  (part_hg_data[2]),
    .adc_hg_valid (part_hg_valid[2]),
    .adc_lg_data  (part_lg_data[2]),
    .adc_lg_valid (part_lg_valid[2]),
    .mrg_data     (part_mrg_data[2]),
    .mrg_valid    (part_mrg_valid[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .pair_req     (pair_req[2]),
    .pair_chan    (pair_chan[2]),
    .pair_ack     (pair_ack[2]),
    .pair_fresh   (pair_fresh[2]),
    .pair_reload  (pair_reload[2]),
    .pair_tag     (pair_tag[11:8]),
    .pair_hg      (pair_hg[35:24]),
    .pair_lg      (pair_lg[47:32]),
    .pair_gain    (pair_gain[47:32]),
    .pair_offset  (pair_offset[47:32]),
    .wb_valid     (wb_valid[2]),
    .wb_chan      (wb_chan[2]),
    .wb_tag       (wb_tag[11:8]),
    .wb_gain      (wb_gain[47:32]),
    .wb_offset    (wb_offset[47:32]),
    .bist_hold    (bist_hold[2]),
    .bist_en      (bist_en[2]),
    .bist_men     (bist_men[2]),
    .bist_wen     (bist_wen[2]),
    .bist_ren     (bist_ren[2]),
    .bist_addr    (bist_addr[2]),
    .bist_data    (bist_data[2]),
    .bist_check   (bist_check[2]),
    .bist_clear   (bist_clear[2]),
    .bist_fail    (part_bist_fail[2])
  );
  dgm_part u_part3 (
    .clk_sample   (clk_s),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (part_scan[2]),
    .scan_out     (part_scan[3]),
    .adc_hg_data  (part_hg_data[3]),
    .adc_hg_valid (part_hg_valid[3]),
    .adc_lg_data  (part_lg_data[3]),
    .adc_lg_valid (part_lg_valid[3]),
    .mrg_data     (part_mrg_data[3]),
    .mrg_valid    (part_mrg_valid[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .pair_req     (pair_req[3]),
    .pair_chan    (pair_chan[3]),
    .pair_ack     (pair_ack[3]),
    .pair_fresh   (pair_fresh[3]),
    .pair_reload  (pair_reload[3]),
    .pair_tag     (pair_tag[15:12]),
    .pair_hg      (pair_hg[47:36]),
    .pair_lg      (pair_lg[63:48]),
    .pair_gain    (pair_gain[63:48]),
    .pair_offset  (pair_offset[63:48]),
    .wb_valid     (wb_valid[3]),
    .wb_chan      (wb_chan[3]),
    .wb_tag       (wb_tag[15:12]),
    .wb_gain      (wb_gain[63:48]),
    .wb_offset    (wb_offset[63:48]),
    .bist_hold    (bist_hold[3]),
    .bist_en      (bist_en[3]),
    .bist_men     (bist_men[3]),
    .bist_wen     (bist_wen[3]),
    .bist_ren     (bist_ren[3]),
    .bist_addr    (bist_addr[3]),
    .bist_data    (bist_data[3]),
    .bist_check   (bist_check[3]),
    .bist_clear   (bist_clear[3]),
    .bist_fail    (part_bist_fail[3])
  );

  assign scan_out = '0;

  // estimator
  dgm_rls #(
    .CHANNELS (CHANNELS)
  ) u_rls (
    .clk           (clk_s),
    .rst_n         (rst_s_n),
    .test_mode     (test_mode),
    .rls_enable    (rls_enable),
    .wb_enable     (wb_enable),
    .lambda_m      (lambda_m),
    .halt          (halt),
    .pair_req      (pair_req),
    .pair_chan     (pair_chan),
    .pair_ack      (pair_ack),
    .pair_fresh    (pair_fresh),
    .pair_reload   (pair_reload),
    .pair_tag      (pair_tag),
    .pair_hg       (pair_hg),
    .pair_lg       (pair_lg),
    .pair_gain     (pair_gain),
    .pair_offset   (pair_offset),
    .wb_valid      (wb_valid),
    .wb_chan       (wb_chan),
    .wb_tag        (wb_tag),
    .wb_gain       (wb_gain),
    .wb_offset     (wb_offset),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .trace_freeze  (trace_freeze),
    .trace_pointer (trace_pointer),
    .update_count  (update_count),
    .bist_hold     (bist_hold[4]),
    .bist_en       (bist_en[4]),
    .bist_men      (bist_men[4]),
    .bist_wen      (bist_wen[4]),
    .bist_ren      (bist_ren[4]),
    .bist_addr     (bist_addr[4]),
    .bist_data     (bist_data[4]),
    .bist_check    (bist_check[4]),
    .bist_clear    (bist_clear[4]),
    .bist_fail     (rls_bist_fail)
  );

  // TAP and memory test
  dgm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .start_request (start_request),
    .start_select  (start_select),
    .status_busy   (status_busy),
    .status_done   (bist_done),
    .status_fail   (bist_result)
  );

  dgm_mbist_sync u_mbist_sync (
    .clk_sample    (clk_s),
    .rst_sample_n  (rst_s_n),
    .start_request (start_request),
    .start_select  (start_select),
    .mbist_busy    (bist_busy),
    .mbist_start   (mbist_start),
    .mbist_select  (mbist_select),
    .status_busy   (status_busy)
  );

  assign bist_start = mbist_select & {5{mbist_start}};

  for (genvar p = 0; p < 4; p++) begin : gen_part_mbist
    dgm_mbist_ctrl #(
      .FAIL_WIDTH (4)
    ) u_mbist (
      .clk_sample   (clk_s),
      .rst_sample_n (rst_s_n),
      .start        (bist_start[p]),
      .busy         (bist_busy[p]),
      .done         (bist_done[p]),
      .fail         (bist_result[p]),
      .bist_hold    (bist_hold[p]),
      .bist_en      (bist_en[p]),
      .bist_men     (bist_men[p]),
      .bist_wen     (bist_wen[p]),
      .bist_ren     (bist_ren[p]),
      .bist_addr    (bist_addr[p]),
      .bist_data    (bist_data[p]),
      .bist_check   (bist_check[p]),
      .bist_clear   (bist_clear[p]),
      .bist_fail    (part_bist_fail[p])
    );
  end

  dgm_mbist_ctrl #(
    .FAIL_WIDTH (2)
  ) u_mbist_rls (
    .clk_sample   (clk_s),
    .rst_sample_n (rst_s_n),
    .start        (bist_start[4]),
    .busy         (bist_busy[4]),
    .done         (bist_done[4]),
    .fail         (bist_result[4]),
    .bist_hold    (bist_hold[4]),
    .bist_en      (bist_en[4]),
    .bist_men     (bist_men[4]),
    .bist_wen     (bist_wen[4]),
    .bist_ren     (bist_ren[4]),
    .bist_addr    (bist_addr[4]),
    .bist_data    (bist_data[4]),
    .bist_check   (bist_check[4]),
    .bist_clear   (bist_clear[4]),
    .bist_fail    (rls_bist_fail)
  );

endmodule
