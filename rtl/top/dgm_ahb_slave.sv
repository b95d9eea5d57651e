module dgm_ahb_slave #(
  parameter int TOP_REGISTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        sample_up,
  input  logic        sample_down,
  input  logic        bridge_ready,
  output logic        bridge_start,
  output logic [15:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    BUSY,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        take;
  logic        word_access;
  logic        top_register;
  logic        table_window;
  logic        broadcast_window;
  logic        partition_window;
  logic        legal;
  logic [15:2] address;
  logic        write;

  // address phase decode
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  assign word_access      = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign top_register     = (ahb_haddr[15:8] == 8'h00) && (ahb_haddr[7:2] < 6'(TOP_REGISTERS));
  assign table_window     = (ahb_haddr[15:12] == 4'h0) && (ahb_haddr[11:10] != 2'b00);
  assign broadcast_window = (ahb_haddr[15:13] == 3'b010) && ahb_hwrite;
  assign partition_window = ahb_haddr[15];

  assign legal = word_access && (top_register || table_window || broadcast_window || partition_window);

  // transfer sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (take && legal) begin
            state         <= PENDING;
            ahb_hreadyout <= 1'b0;
          end else if (take) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            state         <= IDLE;
          end
        end

        PENDING: begin
          if (sample_down) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (sample_up && bridge_ready) begin
            state     <= BUSY;
          end
        end

        BUSY: begin
          // a completion wins over a reset status seen in the same cycle
          if (bridge_done) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (sample_down) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // address phase capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write   <= 1'b0;
    end else if (take && (state == IDLE || state == ERROR_SECOND)) begin
      address <= ahb_haddr[15:2];
      write   <= ahb_hwrite;
    end
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == BUSY && bridge_done) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

  // hwdata is valid in the first data phase cycle and held while hreadyout is low
  assign bridge_start = (state == PENDING) && sample_up && bridge_ready;
  assign bridge_addr  = address;
  assign bridge_write = write;
  assign bridge_wdata = ahb_hwdata;

endmodule
