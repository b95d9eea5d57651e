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

endmodule
