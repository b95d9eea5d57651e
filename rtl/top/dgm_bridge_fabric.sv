module dgm_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic [31:0] rdata,

  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;

  dgm_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // four-phase handshake, a new request only after the acknowledge has fallen
  assign ready = !req && !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req   <= 1'b0;
      done  <= 1'b0;
      rdata <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req   <= 1'b0;
        done  <= 1'b1;
        rdata <= ack_rdata;
      end
    end
  end

  // held while the request is up
  always_ff @(posedge clk) begin
    if (start) begin
      req_addr  <= addr;
      req_write <= write;
      req_wdata <= wdata;
    end
  end

endmodule
