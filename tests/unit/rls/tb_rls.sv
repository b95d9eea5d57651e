`timescale 1ns / 1ps

module tb_rls;

  localparam int CHANNELS = 2;
  localparam int MAX_SLOTS = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rls_enable = 1'b0;
  logic        wb_enable = 1'b1;
  logic [3:0]  lambda_m = 4'd6;
  logic        halt = 1'b1;
  logic [3:0]  pair_req;
  logic [3:0]  pair_chan;
  logic [3:0]  pair_ack = '0;
  logic [3:0]  pair_fresh = '0;
  logic [3:0]  pair_reload = '0;
  logic [15:0] pair_tag = '0;
  logic [47:0] pair_hg = '0;
  logic [63:0] pair_lg = '0;
  logic [63:0] pair_gain = '0;
  logic [63:0] pair_offset = '0;
  logic [3:0]  wb_valid;
  logic [3:0]  wb_chan;
  logic [15:0] wb_tag;
  logic [63:0] wb_gain;
  logic [63:0] wb_offset;
  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic        tbl_sel = 1'b0;
  logic [8:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        trace_freeze = 1'b0;
  logic [7:0]  trace_pointer;
  logic [15:0] update_count;
  logic [1:0]  bist_fail;

  always #3.333 clk = ~clk;

  dgm_rls #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .rls_enable    (rls_enable),
    .wb_enable     (wb_enable),
    .lambda_m      (lambda_m),
    .halt          (halt),
    .pair_req      (pair_req),
    .pair_chan     (pair_chan),
    .pair_ack      (pair_ack),
    .pair_fresh    (pair_fresh),
    .pair_reload   (pair_reload),
    .pair_tag      (pair_tag),
    .pair_hg       (pair_hg),
    .pair_lg       (pair_lg),
    .pair_gain     (pair_gain),
    .pair_offset   (pair_offset),
    .wb_valid      (wb_valid),
    .wb_chan       (wb_chan),
    .wb_tag        (wb_tag),
    .wb_gain       (wb_gain),
    .wb_offset     (wb_offset),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .trace_freeze  (trace_freeze),
    .trace_pointer (trace_pointer),
    .update_count  (update_count),
    .bist_hold     (1'b0),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_check    (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  // vectors
  int          slot_total;
  logic [2:0]  v_chan [MAX_SLOTS];
  logic        v_fresh [MAX_SLOTS];
  logic        v_reload [MAX_SLOTS];
  logic [3:0]  v_tag [MAX_SLOTS];
  logic [11:0] v_hg [MAX_SLOTS];
  logic [15:0] v_lg [MAX_SLOTS];
  logic [15:0] v_gain [MAX_SLOTS];
  logic [15:0] v_offset [MAX_SLOTS];
  logic        v_wb [MAX_SLOTS];
  logic [3:0]  v_wb_tag [MAX_SLOTS];
  logic [15:0] v_wb_gain [MAX_SLOTS];
  logic [15:0] v_wb_offset [MAX_SLOTS];
  logic        v_trace [MAX_SLOTS];
  logic [63:0] v_entry [MAX_SLOTS];
  logic [15:0] seeds [256];
  int          config_m;
  int          config_wb;
  int          final_pointer;
  int          final_count;
  int          errors = 0;

  task automatic read_vectors(input string path);
    int     fd;
    int     n;
    string  line;
    string  kind;
    int     f [14];
    logic [63:0] entry;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    slot_total = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      n = $sscanf(line, "%s", kind);
      if (kind == "C") begin
        n = $sscanf(line, "C %d %d", config_m, config_wb);
      end else if (kind == "E") begin
        n = $sscanf(line, "E %h %h", final_pointer, final_count);
      end else if (kind == "S") begin
        n = $sscanf(line, "S %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], entry);
        if (n != 14) begin
          $fatal(1, "bad vector line: %s", line);
        end
        v_chan[slot_total] = 3'(f[0]);
        v_fresh[slot_total] = f[1][0];
        v_reload[slot_total] = f[2][0];
        v_tag[slot_total] = 4'(f[3]);
        v_hg[slot_total] = 12'(f[4]);
        v_lg[slot_total] = 16'(f[5]);
        v_gain[slot_total] = 16'(f[6]);
        v_offset[slot_total] = 16'(f[7]);
        v_wb[slot_total] = f[8][0];
        v_wb_tag[slot_total] = 4'(f[9]);
        v_wb_gain[slot_total] = 16'(f[10]);
        v_wb_offset[slot_total] = 16'(f[11]);
        v_trace[slot_total] = f[12][0];
        v_entry[slot_total] = entry;
        slot_total++;
      end
    end
    $fclose(fd);
  endtask

  task automatic read_seeds(input string path);
    int    fd;
    int    row;
    int    value;
    int    n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    row = 0;
    while ($fgets(line, fd) > 0) begin
      if (line[0] == "#") begin
        continue;
      end
      n = $sscanf(line, "%h", value);
      if (n == 1 && row < 256) begin
        seeds[row] = 16'(value);
        row++;
      end
    end
    $fclose(fd);
  endtask

  // register port
  task automatic table_access(input logic write, input logic sel, input logic [8:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_sel <= sel;
    tbl_addr <= addr;
    tbl_wdata <= wdata;
    @(posedge clk);
    tbl_req <= 1'b0;
    wait_cycles = 1;
    while (!tbl_ack) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (wait_cycles < 2 || wait_cycles > 16) begin
      $error("tbl_ack after %0d cycles", wait_cycles);
      errors++;
    end
    rdata = tbl_rdata;
  endtask

  // partition responders: the answer follows each request by exactly 4 cycles
  int         next_slot = 0;
  logic       started = 1'b0;
  int         answer_slot [4][8];
  logic [3:0] answer_due [4];
  logic [7:0] cycle_low = 0;
  longint     cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    logic [3:0]  ack;
    logic [3:0]  fresh;
    logic [3:0]  reload;
    ack = '0;
    fresh = '0;
    reload = '0;
    for (int p = 0; p < 4; p++) begin
      answer_due[p] <= {answer_due[p][2:0], pair_req[p]};
      if (pair_req[p]) begin
        // requests before the first slot of channel 0 get stale answers
        if (next_slot >= slot_total || (!started && p * CHANNELS + int'(pair_chan[p]) != 0)) begin
          answer_slot[p][0] <= -1;
        end else begin
          if (int'(v_chan[next_slot]) != p * CHANNELS + int'(pair_chan[p])) begin
            $error("slot %0d: request for channel %0d, vector has %0d", next_slot,
                   p * CHANNELS + int'(pair_chan[p]), v_chan[next_slot]);
            errors++;
          end
          answer_slot[p][0] <= next_slot;
        end
      end else begin
        answer_slot[p][0] <= answer_slot[p][0];
      end
      for (int i = 1; i < 4; i++) begin
        answer_slot[p][i] <= answer_slot[p][i-1];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (pair_req[p] && p * CHANNELS + int'(pair_chan[p]) == 0) begin
        started <= 1'b1;
      end
      if (pair_req[p] && next_slot < slot_total && (started || p * CHANNELS + int'(pair_chan[p]) == 0)) begin
        next_slot = next_slot + 1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      int s;
      s = answer_slot[p][2];
      if (answer_due[p][2]) begin
        ack[p] = 1'b1;
        if (s >= 0) begin
          fresh[p] = v_fresh[s];
          reload[p] = v_reload[s];
          pair_tag[4*p +: 4] <= v_tag[s];
          pair_hg[12*p +: 12] <= v_hg[s];
          pair_lg[16*p +: 16] <= v_lg[s];
          pair_gain[16*p +: 16] <= v_gain[s];
          pair_offset[16*p +: 16] <= v_offset[s];
        end
      end
    end
    pair_ack <= ack;
    pair_fresh <= fresh;
    pair_reload <= reload;
  end

  // expected write-backs and trace entries, in slot order
  int expect_wb [$];
  int expect_trace [$];
  int expect_pointer = 0;
  int checked_wb = 0;
  int checked_trace = 0;
  logic [63:0] trace_model [256];

  always @(posedge clk) begin
    if (wb_valid != 0) begin
      int s;
      int p;
      p = (wb_valid == 4'b0001) ? 0 : (wb_valid == 4'b0010) ? 1 : (wb_valid == 4'b0100) ? 2 : 3;
      if (expect_wb.size() == 0) begin
        $error("unexpected write-back on partition %0d", p);
        errors++;
      end else begin
        s = expect_wb.pop_front();
        checked_wb++;
        if ($countones(wb_valid) != 1
            || p * CHANNELS + int'(wb_chan[p]) != int'(v_chan[s])
            || wb_tag[4*p +: 4] != v_wb_tag[s]
            || wb_gain[16*p +: 16] != v_wb_gain[s]
            || wb_offset[16*p +: 16] != v_wb_offset[s]) begin
          $error("slot %0d: write-back valid %b chan %0d tag %h gain %h offset %h, expected chan %0d tag %h gain %h offset %h",
                 s, wb_valid, wb_chan[p], wb_tag[4*p +: 4], wb_gain[16*p +: 16], wb_offset[16*p +: 16],
                 v_chan[s], v_wb_tag[s], v_wb_gain[s], v_wb_offset[s]);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (dut.u_trace.men && dut.u_trace.wen) begin
      int s;
      if (expect_trace.size() == 0) begin
        $error("unexpected trace write");
        errors++;
      end else begin
        s = expect_trace.pop_front();
        checked_trace++;
        if (dut.u_trace.din != v_entry[s] || int'(dut.u_trace.addr) != expect_pointer) begin
          $error("slot %0d: trace row %0d entry %h, expected row %0d entry %h",
                 s, dut.u_trace.addr, dut.u_trace.din, expect_pointer, v_entry[s]);
          errors++;
        end
        trace_model[expect_pointer] = v_entry[s];
        expect_pointer = (expect_pointer + 1) % 256;
      end
    end
  end

  // queue each slot's expectations when its answer goes out
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (answer_due[p][2] && answer_slot[p][2] >= 0) begin
        if (v_wb[answer_slot[p][2]]) begin
          expect_wb.push_back(answer_slot[p][2]);
        end
        if (v_trace[answer_slot[p][2]]) begin
          expect_trace.push_back(answer_slot[p][2]);
        end
      end
    end
  end

  // state written at most 31 cycles after the slot starts, before the next one
  longint slot_start [8];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pair_req[p]) begin
        slot_start[p * CHANNELS + int'(pair_chan[p])] <= cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (dut.write_now) begin
      assert (cycle - slot_start[dut.channel_write] <= 31)
      else begin
        $error("channel %0d written %0d cycles after its slot started", dut.channel_write,
               cycle - slot_start[dut.channel_write]);
        errors++;
      end
    end
  end

  initial begin
    string vectors;
    string seed_file;
    logic [31:0] rdata;
    logic [63:0] entry;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=");
    end
    if (!$value$plusargs("seeds=%s", seed_file)) begin
      $fatal(1, "no +seeds=");
    end
    read_vectors(vectors);
    read_seeds(seed_file);
    lambda_m = 4'(config_m);
    wb_enable = config_wb[0];

    for (int p = 0; p < 4; p++) begin
      answer_due[p] = '0;
      for (int i = 0; i < 4; i++) begin
        answer_slot[p][i] = -1;
      end
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // seed table load while halted, then a read-back
    for (int row = 0; row < 256; row++) begin
      table_access(1'b1, 1'b0, 9'(row), {16'd0, seeds[row]}, rdata);
    end
    for (int row = 0; row < 256; row += 17) begin
      table_access(1'b0, 1'b0, 9'(row), 32'd0, rdata);
      if (rdata != {16'd0, seeds[row]}) begin
        $error("seed row %0d reads %h", row, rdata);
        errors++;
      end
    end

    @(posedge clk);
    halt <= 1'b0;
    rls_enable <= 1'b1;

    // seed reads at speed, meeting the engine's own reads
    for (int row = 0; row < 256; row += 37) begin
      table_access(1'b0, 1'b0, 9'(row), 32'd0, rdata);
      if (rdata != {16'd0, seeds[row]}) begin
        $error("seed row %0d reads %h while running", row, rdata);
        errors++;
      end
    end

    while (next_slot < slot_total) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    halt <= 1'b1;
    trace_freeze <= 1'b1;
    repeat (4) @(posedge clk);

    if (expect_wb.size() != 0 || expect_trace.size() != 0) begin
      $error("%0d write-backs and %0d trace entries missing", expect_wb.size(), expect_trace.size());
      errors++;
    end
    if (int'(trace_pointer) != final_pointer || int'(update_count) != final_count) begin
      $error("trace_pointer %0d update_count %0d, expected %0d and %0d", trace_pointer, update_count,
             final_pointer, final_count);
      errors++;
    end

    // whole trace through the register port
    for (int row = 0; row < 256; row++) begin
      table_access(1'b0, 1'b1, 9'(2 * row), 32'd0, rdata);
      entry[31:0] = rdata;
      table_access(1'b0, 1'b1, 9'(2 * row + 1), 32'd0, rdata);
      entry[63:32] = rdata;
      if (entry != trace_model[row]) begin
        $error("trace row %0d reads %h, expected %h", row, entry, trace_model[row]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS %s: %0d slots, %0d write-backs and %0d trace writes checked", vectors, slot_total,
               checked_wb, checked_trace);
    end else begin
      $display("FAIL %s: %0d errors", vectors, errors);
    end
    $finish;
  end

endmodule
