module dgm_bridge_sample (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [15:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  output logic        start,
  output logic [15:2] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        busy,
  input  logic        done,
  input  logic [31:0] rdata
);

  logic req_sync;
  logic pending;

  dgm_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // the config master is not reset by the fabric reset, so a transfer cut by
  // that reset runs on there; wait for it to finish and ignore its done
  assign start = req_sync && !ack && !pending && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (pending && done) begin
        pending <= 1'b0;
        ack     <= 1'b1;
      end else if (ack && !req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // The read data has no reset. A reset of this half clears ack at once, but
  // the fabric half enters that reset two or three clk_fabric edges later and
  // may still take the word on the acknowledge it has synchronized, so the
  // word stays as it was read until the next transfer ends.
  always_ff @(posedge clk) begin
    if (pending && done) begin
      ack_rdata <= rdata;
    end
  end

  // address, direction and data are stable while req_sync is high
  assign addr  = req_addr;
  assign write = req_write;
  assign wdata = req_wdata;

endmodule
