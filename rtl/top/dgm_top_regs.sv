module dgm_top_regs #(
  parameter int CHANNELS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [1:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  output logic        rls_enable,
  output logic        wb_enable,
  output logic [3:0]  lambda_m,
  output logic        trace_freeze,
  output logic        halt,
  input  logic [7:0]  trace_pointer,
  input  logic [15:0] update_count,

  input  logic        bist_start,
  input  logic [4:0]  bist_busy,
  input  logic [4:0]  bist_done,
  input  logic [4:0]  bist_fail
);

  localparam logic [1:0] ID     = 2'd0;
  localparam logic [1:0] CTRL   = 2'd1;
  localparam logic [1:0] STATUS = 2'd2;

  localparam logic [31:0] ID_VALUE = {16'h4447, 8'h01, 8'(4 * CHANNELS)};

  logic tables_invalid;
  logic bist_active;
  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = access && write && (index == CTRL);
  assign write_status = access && write && (index == STATUS);
  assign bist_active  = bist_start || (|bist_busy);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rls_enable   <= 1'b0;
      wb_enable    <= 1'b0;
      lambda_m     <= 4'd8;
      trace_freeze <= 1'b0;
    end else if (write_ctrl) begin
      rls_enable   <= wdata[0];
      wb_enable    <= wdata[1];
      lambda_m     <= wdata[7:4];
      trace_freeze <= wdata[8];
    end
  end

  // tables invalid after every reset and during every memory test; a set
  // in the same cycle as the clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_invalid <= 1'b1;
    end else if (bist_active) begin
      tables_invalid <= 1'b1;
    end else if (write_status && wdata[0]) begin
      tables_invalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt <= 1'b1;
    end else begin
      halt <= !rls_enable || tables_invalid || bist_active;
    end
  end

  // read mux
  always_comb begin
    rdata = '0;
    case (index)
      ID: begin
        rdata = ID_VALUE;
      end
      CTRL: begin
        rdata[0]   = rls_enable;
        rdata[1]   = wb_enable;
        rdata[7:4] = lambda_m;
        rdata[8]   = trace_freeze;
      end
      STATUS: begin
        rdata[0]     = tables_invalid;
        rdata[1]     = halt;
        rdata[2]     = |bist_busy;
        rdata[12:8]  = bist_done;
        rdata[20:16] = bist_fail;
      end
      default: begin
        rdata[7:0]   = trace_pointer;
        rdata[31:16] = update_count;
      end
    endcase
  end

endmodule
