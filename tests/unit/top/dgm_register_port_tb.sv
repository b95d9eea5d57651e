`timescale 1ns / 1ps

module dgm_register_port_tb;

  localparam real FABRIC_PERIOD = 10.0;
  localparam real SAMPLE_PERIOD = 6.666;

  // minimum reset lengths and recovery bounds of the interface document
  localparam real RESET_LENGTH         = 20.0;
  localparam int  FABRIC_RESET_EDGES   = 2;
  localparam int  SAMPLE_RECOVERY      = 8;

  localparam logic [31:0] ID_VALUE   = 32'h4447_0108;
  localparam logic [31:0] CTRL_MASK  = 32'h0000_01f3;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0080;

  // clocks and resets
  logic clk_fabric = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_fabric_pin = 1'b1;
  logic rst_sample_pin = 1'b1;
  bit   started = 1'b0;
  logic test_mode = 1'b0;
  logic rst_f_n;
  logic rst_s_n;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // internal links
  logic        fabric_start;
  logic [15:2] fabric_addr;
  logic        fabric_write;
  logic [31:0] fabric_wdata;
  logic        fabric_ready;
  logic        fabric_done;
  logic [31:0] fabric_rdata;
  logic        sample_up;
  logic        sample_down;
  logic        sample_start;
  logic [15:2] sample_addr;
  logic        sample_write;
  logic [31:0] sample_wdata;
  logic        sample_busy;
  logic        sample_done;
  logic [31:0] sample_rdata;
  logic        reg_access;
  logic        reg_write;
  logic [1:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_sel;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic        rls_enable;
  logic        wb_enable;
  logic [3:0]  lambda_m;
  logic        trace_freeze;
  logic        halt;
  logic [7:0]  trace_pointer = 8'h5a;
  logic [15:0] update_count = 16'hc3e1;
  logic        bist_start = 1'b0;
  logic [4:0]  bist_busy = '0;
  logic [4:0]  bist_done = '0;
  logic [4:0]  bist_fail = '0;

  int errors = 0;
  int checks = 0;
  int cut_count = 0;
  int cut_okay_count = 0;
  int shortest [3] = '{1000, 1000, 1000};
  int longest [3] = '{0, 0, 0};
  int whole_count = 0;
  int changed_count = 0;

  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  initial begin
    #(2.345);
    forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // units under test
  dgm_reset_sync u_reset_sync_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_pin),
    .test_mode (test_mode),
    .rst_out_n (rst_f_n)
  );

  dgm_reset_sync u_reset_sync_sample (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_pin),
    .test_mode (test_mode),
    .rst_out_n (rst_s_n)
  );

  dgm_ahb_slave #(
    .TOP_REGISTERS (4)
  ) u_ahb_slave (
    .clk           (clk_fabric),
    .rst_n         (rst_f_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hready    (hreadyout),
    .ahb_hwdata    (hwdata),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .sample_up     (sample_up),
    .sample_down   (sample_down),
    .bridge_ready  (fabric_ready),
    .bridge_start  (fabric_start),
    .bridge_addr   (fabric_addr),
    .bridge_write  (fabric_write),
    .bridge_wdata  (fabric_wdata),
    .bridge_done   (fabric_done),
    .bridge_rdata  (fabric_rdata)
  );

  dgm_bridge u_bridge (
    .clk_fabric   (clk_fabric),
    .clk_sample   (clk_sample),
    .rst_fabric_n (rst_f_n),
    .rst_sample_n (rst_s_n),
    .test_mode    (test_mode),
    .fabric_start (fabric_start),
    .fabric_addr  (fabric_addr),
    .fabric_write (fabric_write),
    .fabric_wdata (fabric_wdata),
    .fabric_ready (fabric_ready),
    .fabric_done  (fabric_done),
    .fabric_rdata (fabric_rdata),
    .sample_up    (sample_up),
    .sample_down  (sample_down),
    .sample_start (sample_start),
    .sample_addr  (sample_addr),
    .sample_write (sample_write),
    .sample_wdata (sample_wdata),
    .sample_busy  (sample_busy),
    .sample_done  (sample_done),
    .sample_rdata (sample_rdata)
  );

  dgm_cfg_master u_cfg_master (
    .clk        (clk_sample),
    .rst_n      (rst_s_n),
    .start      (sample_start),
    .addr       (sample_addr),
    .write      (sample_write),
    .wdata      (sample_wdata),
    .busy       (sample_busy),
    .done       (sample_done),
    .rdata      (sample_rdata),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_sel    (tbl_sel),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  dgm_top_regs #(
    .CHANNELS (2)
  ) u_top_regs (
    .clk           (clk_sample),
    .rst_n         (rst_s_n),
    .access        (reg_access),
    .write         (reg_write),
    .index         (reg_index),
    .wdata         (reg_wdata),
    .rdata         (reg_rdata),
    .rls_enable    (rls_enable),
    .wb_enable     (wb_enable),
    .lambda_m      (lambda_m),
    .trace_freeze  (trace_freeze),
    .halt          (halt),
    .trace_pointer (trace_pointer),
    .update_count  (update_count),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // partition config targets: 2048 words each, kept through resets like an
  // SRAM, answering 2 to 16 cycles after the request; each one takes the
  // sample reset through its own synchronizer, as a partition does
  logic [31:0] part_memory [4][2048];
  logic [3:0]  part_rst_n;
  int          part_count [4];
  int          part_delay [4];
  logic        part_write [4];
  logic [10:0] part_addr [4];
  logic [31:0] part_wdata [4];

  for (genvar p = 0; p < 4; p++) begin : gen_target
    dgm_reset_sync u_reset_sync (
      .clk       (clk_sample),
      .rst_in_n  (rst_s_n),
      .test_mode (test_mode),
      .rst_out_n (part_rst_n[p])
    );

    always @(posedge clk_sample or negedge part_rst_n[p]) begin
      if (!part_rst_n[p]) begin
        part_delay[p] <= 0;
        cfg_ack[p] <= 1'b0;
        cfg_rdata[32*p +: 32] <= '0;
      end else begin
        cfg_ack[p] <= 1'b0;
        if (cfg_req[p]) begin
          check(part_delay[p] == 0, $sformatf("partition %0d request while busy", p));
          part_delay[p] <= 2 + int'($urandom_range(14));
          part_write[p] <= cfg_write;
          part_addr[p]  <= cfg_addr;
          part_wdata[p] <= cfg_wdata;
          part_count[p] <= part_count[p] + 1;
        end else if (part_delay[p] > 1) begin
          part_delay[p] <= part_delay[p] - 1;
        end else if (part_delay[p] == 1) begin
          part_delay[p] <= 0;
          cfg_ack[p] <= 1'b1;
          if (part_write[p]) begin
            part_memory[p][part_addr[p]] <= part_wdata[p];
            cfg_rdata[32*p +: 32] <= '0;
          end else begin
            cfg_rdata[32*p +: 32] <= part_memory[p][part_addr[p]];
          end
        end
      end
    end

    // a request that reaches a partition still in reset would be lost
    always @(posedge clk_sample) begin
      if (started && cfg_req[p]) begin
        check(part_rst_n[p], $sformatf("request to partition %0d in reset", p));
      end
    end
  end

  always @(posedge clk_sample) begin
    if (started && |cfg_req) begin
      check(cfg_req == 4'b1111 || $onehot(cfg_req), "config requests neither one nor all");
    end
  end

  // seed table and trace target, with the delays of the estimator's port
  logic [15:0] seed_memory [256];
  logic [31:0] trace_memory [512];
  int          table_count;
  int          table_delay;
  logic        table_write;
  logic        table_sel;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;

  always @(posedge clk_sample or negedge rst_s_n) begin
    if (!rst_s_n) begin
      table_delay <= 0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= 1'b0;
      if (tbl_req) begin
        check(table_delay == 0, "table request while busy");
        table_delay <= tbl_write ? 2 + int'($urandom_range(1)) : 4 + int'($urandom_range(1));
        table_write <= tbl_write;
        table_sel   <= tbl_sel;
        table_addr  <= tbl_addr;
        table_wdata <= tbl_wdata;
        table_count <= table_count + 1;
      end else if (table_delay > 1) begin
        table_delay <= table_delay - 1;
      end else if (table_delay == 1) begin
        table_delay <= 0;
        tbl_ack <= 1'b1;
        tbl_rdata <= '0;
        if (table_write && !table_sel) begin
          seed_memory[table_addr[7:0]] <= table_wdata[15:0];
        end else if (!table_write && !table_sel) begin
          tbl_rdata <= {16'h0000, seed_memory[table_addr[7:0]]};
        end else if (!table_write) begin
          tbl_rdata <= trace_memory[table_addr];
        end
      end
    end
  end

  function automatic int access_count();
    return part_count[0] + part_count[1] + part_count[2] + part_count[3] + table_count;
  endfunction

  // reference model of what the port reaches
  logic [31:0] model_ctrl;
  logic        model_invalid;

  typedef enum int {
    PLAIN,
    UNKNOWN
  } expect_t;

  function automatic logic [31:0] mask_of(input logic [15:0] address);
    if (address[15:12] == 4'h0 && address[11:10] == 2'b01) begin
      return 32'h0000_ffff;
    end else if (address == 16'h0004) begin
      return CTRL_MASK;
    end
    return 32'hffff_ffff;
  endfunction

  function automatic bit legal(input logic [15:0] address, input logic write, input logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address[15]) begin
      return 1'b1;
    end
    if (address[15:13] == 3'b010) begin
      return write;
    end
    if (address[15:12] == 4'h0 && address[11:10] != 2'b00) begin
      return 1'b1;
    end
    return address[15:8] == 8'h00 && address[7:2] < 6'd4;
  endfunction

  // value that a read should return, from the targets and the model
  function automatic logic [31:0] expected(input logic [15:0] address);
    if (address[15]) begin
      return part_memory[address[14:13]][address[12:2]];
    end
    if (address[15:11] == 5'b00001) begin
      return trace_memory[address[10:2]];
    end
    if (address[15:10] == 6'b000001) begin
      return {16'h0000, seed_memory[address[9:2]]};
    end
    case (address[7:2])
      6'd0: return ID_VALUE;
      6'd1: return model_ctrl;
      6'd2: return {11'b0, bist_fail, 3'b0, bist_done, 5'b0, |bist_busy,
                    !model_ctrl[0] || model_invalid || bist_start || |bist_busy, model_invalid};
      default: return {update_count, 8'h00, trace_pointer};
    endcase
  endfunction

  // apply a completed write to the model
  task automatic model_write(input logic [15:0] address, input logic [31:0] data);
    if (address == 16'h0004) begin
      model_ctrl = data & CTRL_MASK;
    end else if (address == 16'h0008 && data[0] && !(bist_start || |bist_busy)) begin
      model_invalid = 1'b0;
    end
  endtask

  task automatic model_sample_reset();
    model_ctrl = CTRL_RESET;
    model_invalid = 1'b1;
  endtask

  // AHB-Lite protocol monitor
  logic data_phase = 1'b0;
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;
  int   wait_cycles = 0;

  always @(posedge clk_fabric) begin
    if (!started) begin
      data_phase <= 1'b0;
    end else if (!rst_f_n) begin
      check(hreadyout && !hresp, "HREADYOUT low or HRESP high in reset");
      data_phase <= 1'b0;
    end else begin
      if (!data_phase) begin
        check(hreadyout && !hresp, "wait or ERROR without a transfer");
      end
      if (last_hresp && !last_hreadyout) begin
        check(hresp && hreadyout, "ERROR response not two cycles");
      end
      if (hresp && hreadyout) begin
        check(last_hresp && !last_hreadyout, "ERROR without its first cycle");
      end
      if (hreadyout) begin
        data_phase <= hsel && htrans[1];
      end
    end
    last_hresp <= hresp;
    last_hreadyout <= hreadyout;
    wait_cycles <= hreadyout ? 0 : wait_cycles + 1;
    if (started) begin
      check(wait_cycles < 200, "transfer does not end");
    end
  end

  // one transfer, address phase in the cycle that this task is called in;
  // called just after a rising edge of clk_fabric with the bus idle
  task automatic transfer(input logic [15:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] rdata, output logic okay,
                          output realtime decided);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge clk_fabric);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hdead_beef;
    forever begin
      decided = $realtime;
      @(posedge clk_fabric);
      if (hreadyout) begin
        break;
      end
    end
    rdata = hrdata;
    okay = !hresp;
    #1;
  endtask

  // transfer checked against the model
  task automatic access(input logic [15:0] address, input logic write, input logic [31:0] data,
                        input logic [2:0] size = 3'd2, input bit allow_error = 1'b0);
    logic [31:0] rdata;
    logic        okay;
    logic [31:0] previous;
    int          count;
    realtime     decided;
    realtime     started_at;
    int          kind;
    int          length;
    count = access_count();
    previous = expected(address);
    started_at = $realtime;
    transfer(address, write, size, data, rdata, okay, decided);
    kind = address[15:8] == 8'h00 ? 0 : (address[15:12] == 4'h0 ? 1 : 2);
    length = int'(($realtime - started_at) / FABRIC_PERIOD);
    if (okay && length < shortest[kind]) begin
      shortest[kind] = length;
    end
    if (okay && length > longest[kind]) begin
      longest[kind] = length;
    end
    if (!legal(address, write, size)) begin
      check(!okay, $sformatf("no ERROR for %h size %0d write %0d", address, size, write));
      check(access_count() == count, $sformatf("ERROR transfer to %h reached a target", address));
      check(expected(address) == previous, $sformatf("ERROR transfer to %h changed it", address));
    end else if (!okay) begin
      check(allow_error, $sformatf("unexpected ERROR at %h", address));
      check(access_count() == count, $sformatf("ERROR transfer to %h reached a target", address));
    end else if (write) begin
      model_write(address, data);
      if (address[15:13] == 3'b010) begin
        for (int p = 0; p < 4; p++) begin
          check(part_memory[p][address[12:2]] == data, "broadcast write missing");
        end
      end else begin
        check((expected(address) & mask_of(address)) == (data & mask_of(address)) || address[15:11] == 5'b00001
              || address == 16'h0008 || address == 16'h0000 || address == 16'h000c,
              $sformatf("write to %h not seen", address));
      end
    end else begin
      check(rdata == expected(address), $sformatf("read %h gave %h, expected %h", address, rdata, expected(address)));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
    #1;
  endtask

  function automatic logic [15:0] random_legal_address();
    int kind;
    kind = int'($urandom_range(5));
    case (kind)
      0: return {1'b1, 2'($urandom), 11'($urandom), 2'b00};
      1: return {6'b000001, 8'($urandom), 2'b00};
      2: return {5'b00001, 9'($urandom), 2'b00};
      3: return 16'h0004;
      4: return {3'b010, 11'($urandom), 2'b00};
      default: return {1'b1, 2'($urandom), 3'b000, 8'($urandom), 2'b00};
    endcase
  endfunction

  // power-on: both resets together from a random start state
  task automatic power_on();
    #1;
    rst_fabric_pin = 1'b0;
    rst_sample_pin = 1'b0;
    #(RESET_LENGTH);
    started = 1'b1;
    rst_fabric_pin = 1'b1;
    rst_sample_pin = 1'b1;
    model_sample_reset();
    @(posedge clk_fabric);
    idle_cycles(SAMPLE_RECOVERY);
  endtask

  // normal traffic and errors
  task automatic test_basic();
    logic [31:0] rdata;
    logic        okay;
    realtime     decided;
    access(16'h0000, 1'b0, 0);
    access(16'h0004, 1'b0, 0);
    access(16'h0008, 1'b0, 0);
    access(16'h000c, 1'b0, 0);
    access(16'h0004, 1'b1, 32'hffff_ffff);
    access(16'h0004, 1'b0, 0);
    access(16'h0004, 1'b1, 32'h0000_0095);
    access(16'h0004, 1'b0, 0);
    access(16'h0008, 1'b0, 0);

    // tables_invalid: set by reset, cleared by software, set by a memory test
    access(16'h0008, 1'b1, 32'h0000_0001);
    access(16'h0008, 1'b0, 0);
    check(!halt, "halt with the tables valid and the engine enabled");
    @(posedge clk_sample);
    #1;
    bist_start = 1'b1;
    @(posedge clk_sample);
    #1;
    bist_start = 1'b0;
    bist_busy = 5'b10000;
    @(posedge clk_sample);
    #1;
    check(halt, "no halt while a memory test runs");
    access(16'h0008, 1'b1, 32'h0000_0001);
    model_invalid = 1'b1;
    access(16'h0008, 1'b0, 0);
    @(posedge clk_sample);
    #1;
    bist_busy = '0;
    bist_done = 5'b11111;
    bist_fail = 5'b00100;
    idle_cycles(2);
    access(16'h0008, 1'b0, 0);
    check(halt, "tables valid again without software");
    access(16'h0008, 1'b1, 32'h0000_0001);
    access(16'h0008, 1'b0, 0);
    check(!halt, "halt after software marked the tables valid");
    access(16'h0004, 1'b1, 32'h0000_0094);
    access(16'h0008, 1'b0, 0);
    check(halt, "no halt with the engine disabled");

    // each window, then random traffic
    for (int p = 0; p < 4; p++) begin
      access(16'h8000 + 16'(p) * 16'h2000 + 16'h0124, 1'b1, 32'h1234_0000 + 32'(p));
      access(16'h8000 + 16'(p) * 16'h2000 + 16'h0124, 1'b0, 0);
    end
    access(16'h4124, 1'b1, 32'hcafe_f00d);
    for (int p = 0; p < 4; p++) begin
      access(16'h8000 + 16'(p) * 16'h2000 + 16'h0124, 1'b0, 0);
    end
    access(16'h0410, 1'b1, 32'habcd_5678);
    access(16'h0410, 1'b0, 0);
    access(16'h0808, 1'b1, 32'h1111_2222);
    access(16'h0808, 1'b0, 0);
    access(16'h0ffc, 1'b0, 0);
    for (int i = 0; i < 200; i++) begin
      logic [15:0] address;
      address = random_legal_address();
      access(address, (address[15:13] == 3'b010) || $urandom_range(1) == 1, $urandom);
      if ($urandom_range(3) == 0) begin
        idle_cycles(int'($urandom_range(3)));
      end
    end

    // back to back with the next address phase in the completing cycle
    hsel = 1'b1;
    haddr = 16'h0004;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge clk_fabric);
    #1;
    hwdata = 32'h0000_0031;
    haddr = 16'h0004;
    hwrite = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (hreadyout) begin
        break;
      end
    end
    check(!hresp, "first of two pipelined transfers failed");
    model_write(16'h0004, 32'h0000_0031);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    forever begin
      @(posedge clk_fabric);
      if (hreadyout) begin
        break;
      end
    end
    check(!hresp && hrdata == model_ctrl, "pipelined read after write");
    #1;

    // IDLE and BUSY beats and unselected transfers take no wait state
    hsel = 1'b1;
    htrans = 2'b01;
    @(posedge clk_fabric);
    #1;
    htrans = 2'b00;
    @(posedge clk_fabric);
    check(hreadyout && !hresp, "BUSY beat not zero-wait OKAY");
    #1;
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge clk_fabric);
    #1;
    htrans = 2'b00;
    @(posedge clk_fabric);
    check(hreadyout && !hresp, "unselected transfer answered");
    #1;

    // ERROR cases
    access(16'h0004, 1'b0, 0, 3'd0);
    access(16'h0004, 1'b1, 32'h1, 3'd1);
    access(16'h8000, 1'b1, 32'h1, 3'd3);
    access(16'h8002, 1'b1, 32'h1);
    access(16'h0005, 1'b0, 0);
    access(16'h0010, 1'b0, 0);
    access(16'h0010, 1'b1, 32'h1);
    access(16'h00fc, 1'b1, 32'h1);
    access(16'h0100, 1'b0, 0);
    access(16'h03fc, 1'b1, 32'h1);
    access(16'h1000, 1'b1, 32'h1);
    access(16'h3ffc, 1'b0, 0);
    access(16'h4124, 1'b0, 0);
    access(16'h5ffc, 1'b0, 0);
    access(16'h6000, 1'b1, 32'h1);
    access(16'h7ffc, 1'b0, 0);
    for (int i = 0; i < 100; i++) begin
      logic [15:0] address;
      logic [2:0]  size;
      address = 16'($urandom);
      size = $urandom_range(3) == 0 ? 3'($urandom_range(2)) : 3'd2;
      access(address, 1'($urandom), $urandom, size);
    end

    // an ERROR is followed at once by a new transfer
    access(16'h0100, 1'b0, 0);
    access(16'h0004, 1'b0, 0);

    // the sample domain held in reset: every transfer ends with ERROR
    rst_sample_pin = 1'b0;
    model_sample_reset();
    idle_cycles(SAMPLE_RECOVERY);
    for (int i = 0; i < 20; i++) begin
      int count;
      count = access_count();
      transfer(random_legal_address(), 1'($urandom), 3'd2, $urandom, rdata, okay, decided);
      check(!okay, "transfer to the sample domain in reset did not end with ERROR");
      check(access_count() == count, "transfer in reset reached a target");
    end
    rst_sample_pin = 1'b1;
    idle_cycles(SAMPLE_RECOVERY);
    access(16'h0004, 1'b0, 0);
    access(16'h0008, 1'b0, 0);
  endtask

  // A reset of one domain lands at step k of a transfer (in cycles of that
  // domain's clock, counted from the address phase), is held for the
  // minimum length and released; then an access follows in the first cycle
  // after the reset ends.
  typedef enum int {
    FABRIC,
    SAMPLE,
    BOTH
  } domain_t;

  // wait until the recovery bound after a sample reset has passed, then to
  // the next rising edge
  task automatic recover(input realtime released);
    realtime remaining;
    remaining = released + SAMPLE_RECOVERY * FABRIC_PERIOD - $realtime;
    if (remaining > 0) begin
      #(remaining);
    end
    @(posedge clk_fabric);
  endtask

  task automatic reset_during_transfer(input domain_t domain, input int step, input logic [15:0] address,
                                       input logic write, input real length);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] rdata;
    logic        okay;
    realtime     asserted;
    realtime     released;
    realtime     decided;
    bit          cut;
    bit          ended_okay;

    data = $urandom;
    previous = expected(address);
    asserted = 0;
    released = 0;
    okay = 1'b0;
    cut = 1'b0;

    fork
      begin
        if (domain == SAMPLE) begin
          repeat (step) @(posedge clk_sample);
        end else begin
          repeat (step) @(posedge clk_fabric);
        end
        #($urandom_range(3000) * 1ps);
        asserted = $realtime;
        if (domain != SAMPLE) begin
          rst_fabric_pin = 1'b0;
        end
        if (domain != FABRIC) begin
          rst_sample_pin = 1'b0;
        end
        #(length);
        rst_fabric_pin = 1'b1;
        rst_sample_pin = 1'b1;
        released = $realtime;
      end
      begin
        if (domain == SAMPLE) begin
          transfer(address, write, 3'd2, data, rdata, okay, decided);
          cut = asserted != 0 && asserted < decided;
        end else begin
          hsel = 1'b1;
          haddr = address;
          htrans = 2'b10;
          hwrite = write;
          hsize = 3'd2;
          // the master shares the fabric reset and abandons the transfer
          @(posedge clk_fabric or negedge rst_fabric_pin);
          if (asserted == 0) begin
            #1;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = data;
            forever begin
              @(posedge clk_fabric or negedge rst_fabric_pin);
              if (asserted != 0 || hreadyout) begin
                break;
              end
            end
          end
          hsel = 1'b0;
          htrans = 2'b00;
          if (asserted != 0) begin
            cut = 1'b1;
          end else begin
            okay = !hresp;
            rdata = hrdata;
          end
        end
      end
    join

    if (cut) begin
      cut_count++;
      if (domain == SAMPLE && okay) begin
        // finished by the bridge before its fabric half entered the reset, on the second or
        // third edge after the reset asserted: the slave ends it by the fourth, and a read
        // returns the word that was read
        cut_okay_count++;
        check($realtime - 1 - asserted <= 4 * FABRIC_PERIOD,
              $sformatf("transfer cut by the SAMPLE reset at step %0d ended OKAY %0t after the reset",
                        step, $realtime - 1 - asserted));
        if (!write) begin
          check(rdata == previous, $sformatf("read of %h cut by the SAMPLE reset at step %0d ended OKAY with %h, expected %h",
                                             address, step, rdata, previous));
        end
      end else begin
        check(!okay, $sformatf("transfer cut by the %s reset at step %0d ended OKAY", domain.name(), step));
      end
    end else if (okay && !write) begin
      check(rdata == previous, $sformatf("read previous a reset at step %0d gave %h", step, rdata));
    end else if (!okay) begin
      check(1'b0, $sformatf("ERROR without a reset at step %0d", step));
    end
    if (okay && write) begin
      model_write(address, data);
    end
    ended_okay = okay;
    if (okay) begin
      whole_count++;
    end
    if (domain != FABRIC) begin
      model_sample_reset();
    end

    // first cycle after the reset ends
    @(posedge clk_fabric);
    if (domain == SAMPLE) begin
      // the fabric side is not in reset: a transfer previous the recovery
      // bound may end with ERROR, and has no effect then
      #1;
      access(16'h8010, 1'b1, $urandom, 3'd2, 1'b1);
      recover(released);
    end else begin
      repeat (FABRIC_RESET_EDGES - 1) @(posedge clk_fabric);
      if (domain == BOTH) begin
        #1;
        access(16'h8010, 1'b1, $urandom, 3'd2, 1'b1);
        recover(released);
      end
    end
    #1;

    // the cut write may or may not have taken effect
    transfer(address, 1'b0, 3'd2, 0, rdata, okay, decided);
    check(okay, $sformatf("first access after a %s reset at step %0d failed", domain.name(), step));
    if (address == 16'h0004 && domain != FABRIC) begin
      check(rdata == CTRL_RESET, "control register not reset");
    end else if (write && !ended_okay) begin
      if (rdata != previous) begin
        changed_count++;
      end
      check(rdata == previous || rdata == (data & mask_of(address)),
            $sformatf("cut write at %h left %h, neither %h nor %h", address, rdata, previous, data));
      if (address == 16'h0004) begin
        model_ctrl = rdata;
      end
    end else begin
      check(rdata == expected(address), $sformatf("access at %h previous the reset lost", address));
    end
    access(address, 1'b1, ~data);
    access(address, 1'b0, 0);
  endtask

  task automatic test_reset(input domain_t domain, input real length);
    logic [15:0] addresses [5];
    addresses[0] = 16'h8000 + 16'(4 * $urandom_range(2047));
    addresses[1] = 16'hc000 + 16'(4 * $urandom_range(2047));
    addresses[2] = 16'h0004;
    addresses[3] = 16'h0400 + 16'(4 * $urandom_range(255));
    addresses[4] = 16'he000 + 16'(4 * $urandom_range(2047));
    for (int step = 0; step < 40; step++) begin
      for (int target = 0; target < 5; target++) begin
        reset_during_transfer(domain, step, addresses[target], target != 4 && (step % 2 == 0 || target == 1), length);
        idle_cycles(int'($urandom_range(3)));
      end
    end
  endtask

  // random traffic with resets of either or both domains at random times
  task automatic test_random_resets();
    for (int i = 0; i < 150; i++) begin
      domain_t     domain;
      logic [15:0] address;
      domain = domain_t'($urandom_range(2));
      address = random_legal_address();
      if (address[15:13] == 3'b010) begin
        address[15] = 1'b1;
      end
      reset_during_transfer(domain, int'($urandom_range(30)), address, 1'($urandom), RESET_LENGTH);
    end
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int p = 0; p < 4; p++) begin
      part_count[p] = 0;
      for (int a = 0; a < 2048; a++) begin
        part_memory[p][a] = $urandom;
      end
    end
    table_count = 0;
    for (int a = 0; a < 256; a++) begin
      seed_memory[a] = 16'($urandom);
    end
    for (int a = 0; a < 512; a++) begin
      trace_memory[a] = $urandom;
    end

    power_on();
    case (test)
      "basic":         test_basic();
      "fabric_reset":  test_reset(FABRIC, RESET_LENGTH);
      "sample_reset":  test_reset(SAMPLE, RESET_LENGTH);
      "both_reset":    test_reset(BOTH, RESET_LENGTH);
      "short_reset":   begin
        test_reset(FABRIC, 0.5);
        test_reset(SAMPLE, 0.5);
      end
      "random_reset":  test_random_resets();
      default: check(1'b0, {"unknown test ", test});
    endcase

    idle_cycles(4);
    $display("transfers cut by a reset %0d, of which ended OKAY by the bridge %0d, writes that took effect %0d; ended before the reset %0d",
             cut_count, cut_okay_count, changed_count, whole_count);
    for (int kind = 0; kind < 3; kind++) begin
      $display("transfer length, %s: %0d to %0d cycles", kind == 0 ? "top registers" : (kind == 1 ? "tables" : "partitions"),
               shortest[kind], longest[kind]);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
