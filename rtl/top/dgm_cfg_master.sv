module dgm_cfg_master (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [15:2]  addr,
  input  logic         write,
  input  logic [31:0]  wdata,
  output logic         busy,
  output logic         done,
  output logic [31:0]  rdata,

  output logic         reg_access,
  output logic         reg_write,
  output logic [1:0]   reg_index,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic         tbl_sel,
  output logic [8:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata,

  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic [15:2] address;
  logic        writing;
  logic [31:0] data;
  logic        target_register;
  logic        target_table;
  logic        target_broadcast;
  logic [3:0]  target_partition;
  logic [5:0]  waiting;
  logic [5:0]  answered;
  logic [5:0]  waiting_next;
  logic [31:0] answer_data;

  // transfer capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      writing <= 1'b0;
    end else if (start) begin
      address <= addr;
      writing <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      data <= wdata;
    end
  end

  // address map
  assign target_register  = (address[15:8] == 8'h00);
  assign target_table     = (address[15:12] == 4'h0) && (address[11:10] != 2'b00);
  assign target_broadcast = (address[15:13] == 3'b010);

  always_comb begin
    target_partition = 4'b0000;
    if (target_broadcast) begin
      target_partition = 4'b1111;
    end else if (address[15]) begin
      target_partition[address[14:13]] = 1'b1;
    end
  end

  // answers from the targets that are awaited
  assign answered     = waiting & {reg_access, tbl_ack, cfg_ack};
  assign waiting_next = waiting & ~answered;

  always_comb begin
    answer_data = '0;
    if (answered[5]) begin
      answer_data = answer_data | reg_rdata;
    end
    if (answered[4]) begin
      answer_data = answer_data | tbl_rdata;
    end
    for (int p = 0; p < 4; p++) begin
      if (answered[p]) begin
        answer_data = answer_data | cfg_rdata[32*p +: 32];
      end
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      waiting    <= '0;
      done       <= 1'b0;
      rdata      <= '0;
      reg_access <= 1'b0;
      tbl_req    <= 1'b0;
      cfg_req    <= '0;
    end else begin
      done       <= 1'b0;
      reg_access <= 1'b0;
      tbl_req    <= 1'b0;
      cfg_req    <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          state      <= WAIT;
          waiting    <= {target_register, target_table, target_partition};
          reg_access <= target_register;
          tbl_req    <= target_table;
          cfg_req    <= target_partition;
        end

        default: begin
          waiting <= waiting_next;
          if (|answered) begin
            rdata <= answer_data;
          end
          if (waiting_next == '0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // request fields stay in the capture registers until the next start
  assign reg_write = writing;
  assign reg_index = address[3:2];
  assign reg_wdata = data;
  assign tbl_write = writing;
  assign tbl_sel   = address[11];
  assign tbl_addr  = address[11] ? address[10:2] : {1'b0, address[9:2]};
  assign tbl_wdata = data;
  assign cfg_write = writing;
  assign cfg_addr  = address[12:2];
  assign cfg_wdata = data;

endmodule
