module test_bist_target #(
  parameter bit RLS        = 1'b0,
  parameter int FAIL_WIDTH = RLS ? 2 : 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slow_hold,
  input  logic                  stuck,
  input  int                    stuck_memory,
  input  logic [7:0]            stuck_row,
  input  int                    stuck_bit,
  input  logic                  bist_hold,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [FAIL_WIDTH-1:0] bist_fail,
  output int                    men_errors,
  output int                    en_changes
);

  logic       hold_pin;
  logic       en_pin;
  logic       men_pin;
  logic       wen_pin;
  logic       ren_pin;
  logic [7:0] addr_pin;
  logic       data_pin;
  logic       check_pin;
  logic       clear_pin;
  logic [3:0] hold_late;
  logic       func_men;
  logic       func_wen;
  logic [7:0] func_addr;
  logic [FAIL_WIDTH-1:0] fail_macro;
  int         macro_men_errors [FAIL_WIDTH];
  int         macro_en_changes [FAIL_WIDTH];

  // input registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pin  <= 1'b0;
      en_pin    <= 1'b0;
      men_pin   <= 1'b0;
      wen_pin   <= 1'b0;
      ren_pin   <= 1'b0;
      addr_pin  <= 8'd0;
      data_pin  <= 1'b0;
      check_pin <= 1'b0;
      clear_pin <= 1'b0;
    end else begin
      hold_pin  <= bist_hold;
      en_pin    <= bist_en;
      men_pin   <= bist_men;
      wen_pin   <= bist_wen;
      ren_pin   <= bist_ren;
      addr_pin  <= bist_addr;
      data_pin  <= bist_data;
      check_pin <= bist_check;
      clear_pin <= bist_clear;
    end
  end

  // functional side: an access every cycle, stopped one cycle after the
  // hold pin (or four cycles later with slow_hold, a planted fault)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_late <= 4'd0;
      func_men  <= 1'b0;
      func_wen  <= 1'b0;
      func_addr <= 8'd0;
    end else begin
      hold_late <= {hold_late[2:0], hold_pin};
      func_men  <= slow_hold ? ~hold_late[3] : ~hold_pin;
      func_wen  <= ~func_wen;
      func_addr <= func_addr + 8'd37;
    end
  end

  // output register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= fail_macro;
    end
  end

  for (genvar m = 0; m < FAIL_WIDTH; m++) begin : g_macro
    // partition: coefficient 256x48, gain 256x64, windows 256x32 (two-port)
    // RLS engine: seed 256x16, trace 256x64
    localparam int WIDTH = RLS ? (m == 0 ? 16 : 64) : (m == 0 ? 48 : (m == 1 ? 64 : 32));
    localparam bit TWO_PORT = !RLS && m >= 2;

    test_bist_macro #(
      .WIDTH    (WIDTH),
      .TWO_PORT (TWO_PORT)
    ) u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_men   (func_men),
      .func_wen   (func_wen),
      .func_addr  (func_addr),
      .bist_en    (en_pin),
      .bist_men   (men_pin),
      .bist_wen   (wen_pin),
      .bist_ren   (ren_pin),
      .bist_addr  (addr_pin),
      .bist_data  (data_pin),
      .bist_check (check_pin),
      .bist_clear (clear_pin),
      .stuck      (stuck && stuck_memory == m),
      .stuck_row  (stuck_row),
      .stuck_bit  (stuck_bit),
      .bist_fail  (fail_macro[m]),
      .men_errors (macro_men_errors[m]),
      .en_changes (macro_en_changes[m])
    );
  end

  always_comb begin
    men_errors = 0;
    en_changes = 0;
    for (int m = 0; m < FAIL_WIDTH; m++) begin
      men_errors = men_errors + macro_men_errors[m];
      en_changes = en_changes + macro_en_changes[m];
    end
  end

endmodule
