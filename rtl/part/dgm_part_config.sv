module dgm_part_config #(
  parameter int CHANNELS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     req,
  input  logic                     write,
  input  logic [10:0]              addr,
  input  logic [31:0]              wdata,
  output logic                     ack,
  output logic [31:0]              rdata,

  output logic [7:0]               bias_step,
  output logic                     bias_write,
  output logic [CHANNELS-1:0]      enable,
  output logic [CHANNELS-1:0]      enable_write,
  output logic [16*CHANNELS-1:0]   delay_phase,
  output logic [CHANNELS-1:0]      delay_phase_write,
  output logic [12*CHANNELS-1:0]   ovl_lo,
  output logic [12*CHANNELS-1:0]   ovl_hi,
  output logic [16*CHANNELS-1:0]   xf_scale,
  output logic [CHANNELS-1:0]      freeze,
  output logic [CHANNELS-1:0]      work_write,
  output logic [31:0]              work_wdata,

  output logic                     table_write,
  output logic [8:0]               table_addr,
  output logic [31:0]              table_wdata,
  output logic                     coef_req,
  input  logic                     coef_grant,
  input  logic                     coef_done,
  input  logic [31:0]              coef_rdata,
  output logic                     gain_req,
  input  logic                     gain_grant,
  input  logic                     gain_done,
  input  logic [31:0]              gain_rdata,
  output logic [CHANNELS-1:0]      window_req,
  input  logic [CHANNELS-1:0]      window_grant,
  input  logic [CHANNELS-1:0]      window_done,
  input  logic [32*CHANNELS-1:0]   window_rdata,

  input  logic                     hold,
  input  logic [3:0]               bist_fail,
  input  logic [CHANNELS-1:0]      coef_busy,
  input  logic [CHANNELS-1:0]      gain_busy,
  input  logic [CHANNELS-1:0]      chan_enable,
  input  logic [16*CHANNELS-1:0]   gain,
  input  logic [16*CHANNELS-1:0]   offset,
  input  logic [4*CHANNELS-1:0]    tag,
  input  logic [CHANNELS-1:0]      reload_flag,
  input  logic [8*CHANNELS-1:0]    write_pointer,
  input  logic [9*CHANNELS-1:0]    pair_count
);

  localparam logic [3:0] REG_CTRL        = 4'h0;
  localparam logic [3:0] REG_DELAY_PHASE = 4'h1;
  localparam logic [3:0] REG_OVERLAP     = 4'h2;
  localparam logic [3:0] REG_XFADE       = 4'h3;
  localparam logic [3:0] REG_WORK        = 4'h4;
  localparam logic [3:0] REG_WINDOW      = 4'h5;
  localparam logic [3:0] REG_STATUS      = 4'h6;

  localparam logic [3:0] REG_BIAS_STEP   = 4'h0;
  localparam logic [3:0] REG_PART_STATUS = 4'h1;

  logic                cmd_valid;
  logic                cmd_issued;
  logic                cmd_write;
  logic [10:0]         cmd_addr;
  logic [31:0]         cmd_wdata;

  logic                target_part;
  logic [CHANNELS-1:0] target_chan;
  logic                target_coef;
  logic                target_gain;
  logic [CHANNELS-1:0] target_window;
  logic                target_table;
  logic                reg_cycle;
  logic                done;
  logic [31:0]         reg_rdata;
  logic [31:0]         read_value;

  // command register, held until its target answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_issued <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_addr   <= '0;
    end else if (req) begin
      cmd_valid  <= 1'b1;
      cmd_issued <= 1'b0;
      cmd_write  <= write;
      cmd_addr   <= addr;
    end else if (done) begin
      cmd_valid  <= 1'b0;
      cmd_issued <= 1'b0;
    end else if (coef_grant | gain_grant | (|window_grant)) begin
      cmd_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      cmd_wdata <= wdata;
    end
  end

  // target decode
  assign target_part = cmd_addr[10:4] == 7'd0;
  assign target_coef = cmd_addr[10:9] == 2'b01;
  assign target_gain = cmd_addr[10:9] == 2'b10;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_decode
    assign target_chan[ch]   = cmd_addr[10:4] == 7'(ch + 1);
    assign target_window[ch] = cmd_addr[10:8] == 3'(6 + ch);
    assign window_req[ch]    = cmd_valid & ~cmd_issued & target_window[ch];
  end

  assign target_table = target_coef | target_gain | (|target_window);
  assign reg_cycle    = cmd_valid & ~cmd_issued & ~target_table;

  assign table_write = cmd_write;
  assign table_addr  = cmd_addr[8:0];
  assign table_wdata = cmd_wdata;
  assign coef_req    = cmd_valid & ~cmd_issued & target_coef;
  assign gain_req    = cmd_valid & ~cmd_issued & target_gain;

  assign done = reg_cycle | coef_done | gain_done | (|window_done);

  // register writes
  assign bias_write = reg_cycle & cmd_write & target_part & (cmd_addr[3:0] == REG_BIAS_STEP);
  assign work_wdata = cmd_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_step <= '0;
    end else if (bias_write) begin
      bias_step <= cmd_wdata[7:0];
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_chan_regs
    logic write_chan;

    assign write_chan            = reg_cycle & cmd_write & target_chan[ch];
    assign enable_write[ch]      = write_chan & (cmd_addr[3:0] == REG_CTRL) & cmd_wdata[0];
    assign delay_phase_write[ch] = write_chan & (cmd_addr[3:0] == REG_DELAY_PHASE);
    assign work_write[ch]        = write_chan & (cmd_addr[3:0] == REG_WORK);

    assign delay_phase[16*ch+4 +: 4] = 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[ch]                 <= 1'b0;
        delay_phase[16*ch +: 4]    <= '0;
        delay_phase[16*ch+8 +: 8]  <= '0;
        ovl_lo[12*ch +: 12]        <= '0;
        ovl_hi[12*ch +: 12]        <= '0;
        xf_scale[16*ch +: 16]      <= '0;
        freeze[ch]                 <= 1'b0;
      end else if (write_chan) begin
        case (cmd_addr[3:0])
          REG_CTRL: begin
            enable[ch] <= cmd_wdata[0];
          end
          REG_DELAY_PHASE: begin
            delay_phase[16*ch +: 4]   <= cmd_wdata[3:0];
            delay_phase[16*ch+8 +: 8] <= cmd_wdata[15:8];
          end
          REG_OVERLAP: begin
            ovl_lo[12*ch +: 12] <= cmd_wdata[11:0];
            ovl_hi[12*ch +: 12] <= cmd_wdata[27:16];
          end
          REG_XFADE: begin
            xf_scale[16*ch +: 16] <= cmd_wdata[15:0];
          end
          REG_WINDOW: begin
            freeze[ch] <= cmd_wdata[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // register reads
  always_comb begin
    reg_rdata = '0;
    if (target_part) begin
      case (cmd_addr[3:0])
        REG_BIAS_STEP: begin
          reg_rdata[7:0] = bias_step;
        end
        REG_PART_STATUS: begin
          reg_rdata[CHANNELS-1:0]   = coef_busy;
          reg_rdata[CHANNELS+1:2]   = gain_busy;
          reg_rdata[4]              = hold;
          reg_rdata[11:8]           = bist_fail;
        end
        default: begin
        end
      endcase
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (target_chan[ch]) begin
        case (cmd_addr[3:0])
          REG_CTRL: begin
            reg_rdata[0] = enable[ch];
            reg_rdata[1] = chan_enable[ch];
          end
          REG_DELAY_PHASE: begin
            reg_rdata[15:0] = delay_phase[16*ch +: 16];
          end
          REG_OVERLAP: begin
            reg_rdata[11:0]  = ovl_lo[12*ch +: 12];
            reg_rdata[27:16] = ovl_hi[12*ch +: 12];
          end
          REG_XFADE: begin
            reg_rdata[15:0] = xf_scale[16*ch +: 16];
          end
          REG_WORK: begin
            reg_rdata[15:0]  = gain[16*ch +: 16];
            reg_rdata[31:16] = offset[16*ch +: 16];
          end
          REG_WINDOW: begin
            reg_rdata[0]     = freeze[ch];
            reg_rdata[15:8]  = write_pointer[8*ch +: 8];
            reg_rdata[24:16] = pair_count[9*ch +: 9];
          end
          REG_STATUS: begin
            reg_rdata[3:0] = tag[4*ch +: 4];
            reg_rdata[4]   = reload_flag[ch];
            reg_rdata[5]   = coef_busy[ch];
            reg_rdata[6]   = gain_busy[ch];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    read_value = reg_rdata;
    if (coef_done) begin
      read_value = coef_rdata;
    end
    if (gain_done) begin
      read_value = gain_rdata;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (window_done[ch]) begin
        read_value = window_rdata[32*ch +: 32];
      end
    end
  end

  // answer, registered at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      rdata <= '0;
    end else begin
      ack   <= cmd_valid & done;
      rdata <= (cmd_valid & done & ~cmd_write) ? read_value : 32'd0;
    end
  end

endmodule
