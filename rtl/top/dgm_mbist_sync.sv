module dgm_mbist_sync (
  input  logic       clk_sample,
  input  logic       rst_sample_n,
  input  logic       start_request,
  input  logic [4:0] start_select,
  input  logic [4:0] mbist_busy,
  output logic       mbist_start,
  output logic [4:0] mbist_select,
  output logic       status_busy
);

  logic request_sample;
  logic request_last;
  logic request_rise;

  // both reset to 1, so that a request still high through a sample reset
  // starts nothing when the reset ends
  dgm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .async_in (start_request),
    .sync_out (request_sample)
  );

  assign request_rise = request_sample & ~request_last;

  // start_select has been stable for two sample cycles when it is taken
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      request_last <= 1'b1;
      mbist_start  <= 1'b0;
      mbist_select <= 5'b0;
      status_busy  <= 1'b0;
    end else begin
      request_last <= request_sample;
      mbist_start  <= request_rise;
      if (request_rise) begin
        mbist_select <= start_select;
      end
      status_busy <= |mbist_busy;
    end
  end

endmodule
