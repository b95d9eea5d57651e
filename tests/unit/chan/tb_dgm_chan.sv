module tb_dgm_chan;

  localparam int FIELDS = 18;
  localparam int MAX_CYCLES = 40000;
  localparam time PERIOD = 10ns;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        enable = 1'b0;
  logic [11:0] hg_data = '0;
  logic        hg_valid = 1'b0;
  logic [11:0] lg_data = '0;
  logic        lg_valid = 1'b0;
  logic [3:0]  int_delay = '0;
  logic [47:0] coef = '0;
  logic        setting_change = 1'b0;
  logic [15:0] gain = '0;
  logic [15:0] offset = '0;
  logic [11:0] ovl_lo = '0;
  logic [11:0] ovl_hi = '0;
  logic [15:0] xf_scale = '0;
  logic [15:0] mrg_data;
  logic        mrg_valid;
  logic        pair_valid;
  logic [11:0] pair_hg;
  logic [15:0] pair_lg;

  dgm_chan dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  logic [47:0] vectors [0:MAX_CYCLES*FIELDS];
  string       path;
  int          cycles;
  int          errors = 0;
  int          merged_checked = 0;
  int          pairs_checked = 0;

  function automatic logic [47:0] field(int cycle, int index);
    return vectors[1 + cycle * FIELDS + index];
  endfunction

  task automatic check(int cycle, string name, logic [47:0] actual, logic [47:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
    end
    $readmemh(path, vectors);
    cycles = int'(vectors[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "bad cycle count %0d in %s", cycles, path);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int t = 0; t < cycles; t++) begin
      // inputs of cycle t, just after the edge that starts it
      enable = field(t, 0)[0];
      hg_valid = field(t, 1)[0];
      hg_data = field(t, 2)[11:0];
      lg_valid = field(t, 3)[0];
      lg_data = field(t, 4)[11:0];
      int_delay = field(t, 5)[3:0];
      coef = field(t, 6);
      setting_change = field(t, 7)[0];
      gain = field(t, 8)[15:0];
      offset = field(t, 9)[15:0];
      ovl_lo = field(t, 10)[11:0];
      ovl_hi = field(t, 11)[11:0];
      xf_scale = field(t, 12)[15:0];

      // outputs of cycle t, just before the edge that ends it
      #(PERIOD - 2);
      check(t, "mrg_valid", 48'(mrg_valid), field(t, 13));
      if (field(t, 13)[0]) begin
        check(t, "mrg_data", 48'(mrg_data), field(t, 14));
        merged_checked++;
      end
      check(t, "pair_valid", 48'(pair_valid), field(t, 15));
      if (field(t, 15)[0]) begin
        check(t, "pair_hg", 48'(pair_hg), field(t, 16));
        check(t, "pair_lg", 48'(pair_lg), field(t, 17));
        pairs_checked++;
      end
      @(posedge clk);
      #1;
    end

    $display("%s test_mode %0d: %0d cycles, %0d merged samples, %0d pairs, %0d mismatches",
             path, test_mode, cycles, merged_checked, pairs_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
