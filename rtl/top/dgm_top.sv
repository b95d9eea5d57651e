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

endmodule
