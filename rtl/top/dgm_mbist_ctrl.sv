module dgm_mbist_ctrl #(
  parameter int FAIL_WIDTH   = 4,
  parameter int HOLD_CYCLES  = 4,
  parameter int GUARD_CYCLES = 2,
  parameter int FAIL_LATENCY = 8
) (
  input  logic                  clk_sample,
  input  logic                  rst_sample_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_hold,
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_check,
  output logic                  bist_clear,
  input  logic [FAIL_WIDTH-1:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    DRAIN,
    RELEASE
  } mbist_state_t;

  // March C- elements, in order
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0  = 3'd3;
  localparam logic [2:0] DOWN_R1  = 3'd4;
  localparam logic [2:0] UP_R0    = 3'd5;

  mbist_state_t state;
  logic [4:0]   count;
  logic [2:0]   element;
  logic         phase;
  logic         count_end;
  logic         single_op;
  logic         descending;
  logic         last_row;
  logic         last_op;
  logic [2:0]   next_element;
  logic         next_phase;
  logic [7:0]   next_addr;
  logic         next_write;
  logic         next_data;

  assign busy = bist_hold;
  assign bist_check = bist_ren;

  assign count_end = (count == 5'd0);
  assign single_op = (element == UP_W0) || (element == UP_R0);
  assign descending = (element == DOWN_R0) || (element == DOWN_R1);
  assign last_row = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign last_op = (element == UP_R0) && last_row;

  // next operation: the write of a read-write pair, the next row, or the
  // first row of the next element
  always_comb begin
    next_element = element;
    next_phase = 1'b0;
    next_addr = bist_addr;
    if (!single_op && !phase) begin
      next_phase = 1'b1;
    end else if (!last_row) begin
      next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else begin
      next_element = element + 3'd1;
      if (next_element == DOWN_R0 || next_element == DOWN_R1) begin
        next_addr = 8'd255;
      end else begin
        next_addr = 8'd0;
      end
    end
  end

  // backgrounds: r0 w1 in elements 1 and 3, r1 w0 in elements 2 and 4
  assign next_write = next_phase || (next_element == UP_W0);
  assign next_data = next_phase ? next_element[0] : (next_element == UP_R1_W0) || (next_element == DOWN_R1);

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      state      <= IDLE;
      count      <= 5'd0;
      element    <= UP_W0;
      phase      <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      bist_hold  <= 1'b0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
      bist_data  <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= HOLD;
            count     <= 5'(HOLD_CYCLES - 1);
            done      <= 1'b0;
            fail      <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        // functional side stops its macro accesses
        HOLD: begin
          count <= count - 5'd1;
          if (count_end) begin
            state      <= ENTER;
            count      <= 5'(GUARD_CYCLES - 1);
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        // idle cycles after BIST_EN rises
        ENTER: begin
          count      <= count - 5'd1;
          bist_clear <= 1'b0;
          if (count_end) begin
            state     <= MARCH;
            element   <= UP_W0;
            phase     <= 1'b0;
            bist_men  <= 1'b1;
            bist_wen  <= 1'b1;
            bist_ren  <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
          end
        end

        MARCH: begin
          if (last_op) begin
            state    <= DRAIN;
            count    <= 5'(FAIL_LATENCY - 1);
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element   <= next_element;
            phase     <= next_phase;
            bist_wen  <= next_write;
            bist_ren  <= ~next_write;
            bist_addr <= next_addr;
            bist_data <= next_data;
          end
        end

        // last compare reaches bist_fail, which also gives the idle cycles
        // before BIST_EN falls
        DRAIN: begin
          count <= count - 5'd1;
          if (count_end) begin
            state   <= RELEASE;
            count   <= 5'(GUARD_CYCLES - 1);
            fail    <= |bist_fail;
            bist_en <= 1'b0;
          end
        end

        // idle cycles after BIST_EN falls; done rises after fail is stable
        RELEASE: begin
          count <= count - 5'd1;
          if (count_end) begin
            state     <= IDLE;
            done      <= 1'b1;
            bist_hold <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
