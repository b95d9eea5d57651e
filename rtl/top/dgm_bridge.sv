module dgm_bridge (
  input  logic        clk_fabric,
  input  logic        clk_sample,
  input  logic        rst_fabric_n,
  input  logic        rst_sample_n,
  input  logic        test_mode,

  input  logic        fabric_start,
  input  logic [15:2] fabric_addr,
  input  logic        fabric_write,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_ready,
  output logic        fabric_done,
  output logic [31:0] fabric_rdata,
  output logic        sample_up,
  output logic        sample_down,

  output logic        sample_start,
  output logic [15:2] sample_addr,
  output logic        sample_write,
  output logic [31:0] sample_wdata,
  input  logic        sample_busy,
  input  logic        sample_done,
  input  logic [31:0] sample_rdata
);

  logic        rst_sample_in_fabric_n;
  logic        rst_fabric_in_sample_n;
  logic        rst_fabric_half_n;
  logic        rst_sample_half_n;
  logic        req;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        status_known;

  logic        sample_reset_seen_n;
  logic        fabric_reset_seen_n;

  // Each domain's reset also clears the other domain's half. It reaches that
  // half through a plain two-stage synchronizer on that half's clock, so the
  // half is cleared on its own clock edge, as its unreset neighbours expect,
  // and never while they sample it. The synchronizer reads the other reset
  // as released while its own domain is reset. In test mode the reset pin
  // drives the half directly, so that scan capture controls every reset.
  dgm_sync #(
    .RESET_VALUE (1'b1)
  ) u_sample_reset_to_fabric (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in (rst_sample_n),
    .sync_out (sample_reset_seen_n)
  );

  dgm_sync #(
    .RESET_VALUE (1'b1)
  ) u_fabric_reset_to_sample (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .async_in (rst_fabric_n),
    .sync_out (fabric_reset_seen_n)
  );

  assign rst_sample_in_fabric_n = test_mode ? rst_sample_n : sample_reset_seen_n;
  assign rst_fabric_in_sample_n = test_mode ? rst_fabric_n : fabric_reset_seen_n;

  assign rst_fabric_half_n = rst_fabric_n && rst_sample_in_fabric_n;
  assign rst_sample_half_n = rst_sample_n && rst_fabric_in_sample_n;

  // sample reset status for the slave, up two cycles after the fabric half
  // leaves reset. The constant lane marks it as sampled since the fabric
  // reset, so that the slave waits instead of reporting a reset in the first
  // two cycles.
  dgm_sync #(
    .WIDTH (2)
  ) u_sample_status (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in ({1'b1, rst_sample_in_fabric_n}),
    .sync_out ({status_known, sample_up})
  );

  assign sample_down = status_known && !sample_up;

  dgm_bridge_fabric u_fabric (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_half_n),
    .start     (fabric_start),
    .addr      (fabric_addr),
    .write     (fabric_write),
    .wdata     (fabric_wdata),
    .ready     (fabric_ready),
    .done      (fabric_done),
    .rdata     (fabric_rdata),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata)
  );

  dgm_bridge_sample u_sample (
    .clk       (clk_sample),
    .rst_n     (rst_sample_half_n),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .start     (sample_start),
    .addr      (sample_addr),
    .write     (sample_write),
    .wdata     (sample_wdata),
    .busy      (sample_busy),
    .done      (sample_done),
    .rdata     (sample_rdata)
  );

endmodule
