module dgm_delay_line (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [11:0]      lg_data,
  input  logic             lg_valid,
  input  logic [3:0]       int_delay,
  output logic [3:0][11:0] taps,
  output logic             taps_valid
);

  // entry 0 is the ingress register, entries 1 to 18 are held here
  localparam int ENTRIES = 19;

  logic [ENTRIES-1:1][11:0] line_data;
  logic [ENTRIES-1:1]       line_valid;
  logic [ENTRIES-1:0][11:0] entry_data;
  logic [ENTRIES-1:0]       entry_valid;

  assign entry_data = {line_data, lg_data};
  assign entry_valid = {line_valid, lg_valid};

  always_ff @(posedge gated_clk) begin
    line_data <= entry_data[ENTRIES-2:0];
  end

  // valid bits clear while the channel is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= entry_valid[ENTRIES-2:0] & {(ENTRIES-1){enable}};
    end
  end

  // tap select
  logic [4:0] first_tap;

  assign first_tap = {1'b0, int_delay};

  for (genvar j = 0; j < 4; j++) begin : g_tap
    assign taps[j] = entry_data[first_tap+5'(j)];
  end

  assign taps_valid = &entry_valid[first_tap +: 4];

endmodule
