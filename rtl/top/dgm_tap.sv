module dgm_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       start_request,
  output logic [4:0] start_select,
  input  logic       status_busy,
  input  logic [4:0] status_done,
  input  logic [4:0] status_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE    = 4'hc,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'he,
    SHIFT_IR         = 4'ha,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hb,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hd
  } tap_state_t;

  // instruction codes; every code not listed selects the bypass register
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // version 1, part 0x0da1, no JEDEC manufacturer code
  localparam logic [31:0] IDCODE = 32'h10da_1001;

  logic        rst_tck_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [10:0] status_tck;
  logic        select_idcode;
  logic        select_mbist;

  dgm_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tck_n)
  );

  // controller state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // the new instruction is taken on the rising edge that leaves Update-IR
  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist = (instruction == IR_MBIST);

  // status from the sample domain
  dgm_sync #(
    .WIDTH (11)
  ) u_status_sync (
    .clk      (tck),
    .rst_n    (rst_tck_n),
    .async_in ({status_fail, status_done, status_busy}),
    .sync_out (status_tck)
  );

  // data registers share one shift register: IDCODE 32 bits, MBIST 11, BYPASS 1
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tap_tdi;
    end else if (select_mbist) begin
      dr_shifted[10] = tap_tdi;
    end else begin
      dr_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_mbist) begin
        dr_shift <= {21'b0, status_tck};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // start request is a level; the sample side starts on its rising edge
  always_ff @(posedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      start_request <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      start_request <= dr_shift[0];
    end
  end

  // The select has no reset. A TAP reset clears start_request at once, but
  // the sample side may already have synchronized the request and takes the
  // select on its rising edge, so the select stays as written until the next
  // start request.
  always_ff @(posedge tck) begin
    if (state == UPDATE_DR && select_mbist && dr_shift[0]) begin
      start_select <= dr_shift[5:1];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
