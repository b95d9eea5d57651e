module dgm_io_regs #(
  parameter int CHANNELS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [12*CHANNELS-1:0]   adc_hg_data,
  input  logic [CHANNELS-1:0]      adc_hg_valid,
  input  logic [12*CHANNELS-1:0]   adc_lg_data,
  input  logic [CHANNELS-1:0]      adc_lg_valid,
  output logic [16*CHANNELS-1:0]   mrg_data,
  output logic [CHANNELS-1:0]      mrg_valid,

  output logic [12*CHANNELS-1:0]   part_hg_data,
  output logic [CHANNELS-1:0]      part_hg_valid,
  output logic [12*CHANNELS-1:0]   part_lg_data,
  output logic [CHANNELS-1:0]      part_lg_valid,
  input  logic [16*CHANNELS-1:0]   part_mrg_data,
  input  logic [CHANNELS-1:0]      part_mrg_valid
);

  // stage 1, input pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_hg_valid <= '0;
      part_lg_valid <= '0;
    end else begin
      part_hg_valid <= adc_hg_valid;
      part_lg_valid <= adc_lg_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_hg_data <= adc_hg_data;
    part_lg_data <= adc_lg_data;
  end

  // stage 14, output pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrg_valid <= '0;
    end else begin
      mrg_valid <= part_mrg_valid;
    end
  end

  always_ff @(posedge clk) begin
    mrg_data <= part_mrg_data;
  end

endmodule
