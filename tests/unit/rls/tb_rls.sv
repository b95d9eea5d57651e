`timescale 1ns / 1ps

module tb_rls #(
  parameter int CHANNELS = 2
);

  localparam int MAX_SLOTS = 8192;
  localparam int MAX_EVENTS = 64;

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
  logic        bist_hold = 1'b0;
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
    .bist_hold     (bist_hold),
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
  int          config_channels = 2;
  int          event_total = 0;
  string       e_kind [MAX_EVENTS];
  int          e_slot [MAX_EVENTS];
  int          e_offset [MAX_EVENTS];
  int          e_length [MAX_EVENTS];
  int          e_done [MAX_EVENTS];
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
        // the simulator's scan returns -1, not 2, when the optional channel count is absent
        if ($sscanf(line, "C %d %d %d", f[0], f[1], f[2]) == 3) begin
          config_channels = f[2];
        end
      end else if (kind == "D") begin
        n = $sscanf(line, "D %s %d %d %d", e_kind[event_total], e_slot[event_total], e_offset[event_total],
                    e_length[event_total]);
        if (n != 4 || e_offset[event_total] < 2) begin
          $fatal(1, "bad event line: %s", line);
        end
        e_done[event_total] = 0;
        event_total++;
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

  // register port, driven on the falling edge so that no process races the engine's sampling
  logic port_lock = 1'b0;

  task automatic table_access(input logic write, input logic sel, input logic [8:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    while (port_lock) begin
      @(negedge clk);
    end
    port_lock = 1'b1;
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_write = write;
    tbl_sel = sel;
    tbl_addr = addr;
    tbl_wdata = wdata;
    @(negedge clk);
    tbl_req = 1'b0;
    wait_cycles = 1;
    while (!tbl_ack) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles < 2 || wait_cycles > 16) begin
      $error("tbl_ack after %0d cycles", wait_cycles);
      errors++;
    end
    rdata = tbl_rdata;
    port_lock = 1'b0;
  endtask

  // partition responders: the answer follows each request by exactly 4 cycles
  int         next_slot = 0;
  longint     request_cycle [MAX_SLOTS];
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
        request_cycle[next_slot] = cycle;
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
  logic        trace_written [256];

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
    if (rst_n && int'(trace_pointer) != expect_pointer) begin
      $error("trace_pointer %0d, expected %0d", trace_pointer, expect_pointer);
      errors++;
    end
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
        trace_written[expect_pointer] = 1'b1;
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

  // exact schedule: every state change lands in cycle 30 of the channel's own slot, for an
  // update that was running in cycle 28
  logic               stopped;
  logic [2:0]         stopped_q;
  logic               rst_n_q;
  logic signed [31:0] seen_theta1 [8];
  logic signed [31:0] seen_theta2 [8];
  logic signed [31:0] seen_p11 [8];
  logic signed [31:0] seen_p12 [8];
  logic signed [31:0] seen_p22 [8];
  logic [3:0]         seen_tag [8];
  logic [7:0]         seen_loaded;
  int                 state_writes = 0;

  assign stopped = halt | bist_hold | ~rls_enable;

  always @(posedge clk) begin
    stopped_q <= {stopped_q[1:0], stopped};
    rst_n_q <= rst_n;
    for (int c = 0; c < 8; c++) begin
      if (rst_n && rst_n_q
          && (dut.theta1[c] != seen_theta1[c] || dut.theta2[c] != seen_theta2[c] || dut.p11[c] != seen_p11[c]
              || dut.p12[c] != seen_p12[c] || dut.p22[c] != seen_p22[c] || dut.state_tag[c] != seen_tag[c]
              || dut.loaded[c] != seen_loaded[c])) begin
        state_writes++;
        if (cycle - 1 - slot_start[c] != 30 || stopped_q[2]) begin
          $error("channel %0d state changed in cycle %0d of its slot, stopped in cycle 28 %b", c,
                 cycle - 1 - slot_start[c], stopped_q[2]);
          errors++;
        end
      end
      seen_theta1[c] <= dut.theta1[c];
      seen_theta2[c] <= dut.theta2[c];
      seen_p11[c] <= dut.p11[c];
      seen_p12[c] <= dut.p12[c];
      seen_p22[c] <= dut.p22[c];
      seen_tag[c] <= dut.state_tag[c];
    end
    seen_loaded <= dut.loaded;
  end

  // slot s serves channel s mod 8 on a free-running frame; at one channel a partition, 4 to 7 stay idle
  longint frame_origin = -1;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pair_req[p]) begin
        int c;
        c = p * CHANNELS + int'(pair_chan[p]);
        if (frame_origin < 0) begin
          frame_origin = cycle - 4 * c;
        end
        if ($countones(pair_req) != 1 || ((cycle - frame_origin) % 32 + 32) % 32 != 4 * c) begin
          $error("pair_req %b for channel %0d in cycle %0d of the frame", pair_req, c,
                 ((cycle - frame_origin) % 32 + 32) % 32);
          errors++;
        end
      end
    end
  end

  // stopped engine: outputs quiet from the next cycle, no SRAM access of its own
  logic   port_open = 1'b0;
  longint port_request_cycle;
  logic   port_request_write;
  logic   port_request_held;
  int     held_requests = 0;
  int     frozen_reads = 0;

  always @(posedge clk) begin
    if (rst_n && stopped_q[0] && (pair_req != 0 || wb_valid != 0)) begin
      $error("stopped engine drives pair_req %b wb_valid %b", pair_req, wb_valid);
      errors++;
    end
    if (bist_hold && (dut.u_seed.men || dut.u_trace.men)) begin
      $error("SRAM access during bist_hold: seed %b trace %b", dut.u_seed.men, dut.u_trace.men);
      errors++;
    end
    if (stopped && !port_open && (dut.u_seed.men || dut.u_trace.men)) begin
      $error("SRAM access by a stopped engine: seed %b trace %b", dut.u_seed.men, dut.u_trace.men);
      errors++;
    end
  end

  // register-port acknowledge delay and data, as the access table gives them
  always @(posedge clk) begin
    if (tbl_req) begin
      port_open <= 1'b1;
      port_request_cycle = cycle;
      port_request_write = tbl_write;
      port_request_held = bist_hold;
    end else if (port_open) begin
      port_request_held &= bist_hold;
    end
    if (tbl_ack) begin
      longint delay;
      delay = cycle - port_request_cycle;
      port_open <= 1'b0;
      if (!port_open) begin
        $error("tbl_ack without a request");
        errors++;
      end else if (port_request_held) begin
        held_requests++;
        if (delay != 2 || tbl_rdata != 0) begin
          $error("request during bist_hold: tbl_ack after %0d cycles, tbl_rdata %h", delay, tbl_rdata);
          errors++;
        end
      end else if (port_request_write ? (delay < 2 || delay > 3) : (delay < 4 || delay > 5)) begin
        $error("%s: tbl_ack after %0d cycles", port_request_write ? "write" : "read", delay);
        errors++;
      end
    end
  end

  // events of the vector file, placed from the request of their slot
  event freeze_window;
  event hold_window;

  always @(posedge clk) begin
    for (int i = 0; i < event_total; i++) begin
      longint start;
      start = request_cycle[e_slot[i]];
      if (start >= 0 && (cycle + 1 == start + e_offset[i] || cycle + 1 == start + e_offset[i] + e_length[i])) begin
        logic on;
        on = cycle + 1 == start + e_offset[i];
        e_done[i]++;
        case (e_kind[i])
          "halt":   halt <= on;
          "bist":   bist_hold <= on;
          "enable": rls_enable <= !on;
          "freeze": trace_freeze <= on;
          "nowb":   wb_enable <= config_wb[0] & !on;
          default:  $fatal(1, "unknown event %s", e_kind[i]);
        endcase
        if (on && e_kind[i] == "freeze" && e_length[i] >= 200) begin
          -> freeze_window;
        end
        if (on && e_kind[i] == "bist" && e_length[i] >= 30) begin
          -> hold_window;
        end
      end
    end
  end

  // frozen trace read while the engine runs: the newest rows and the oldest, next to be overwritten
  always begin
    logic [31:0] rdata;
    logic [63:0] entry;
    logic [7:0]  pointer;
    logic [7:0]  row;
    @(freeze_window);
    repeat (3) @(posedge clk);
    pointer = trace_pointer;
    for (int i = -4; i < 8; i++) begin
      row = pointer + 8'(i);
      table_access(1'b0, 1'b1, {row, 1'b0}, 32'd0, rdata);
      entry[31:0] = rdata;
      table_access(1'b0, 1'b1, {row, 1'b1}, 32'd0, rdata);
      entry[63:32] = rdata;
      frozen_reads += int'(trace_written[row]);
      if (trace_written[row] && entry != trace_model[row]) begin
        $error("frozen trace row %0d reads %h, expected %h", row, entry, trace_model[row]);
        errors++;
      end
    end
    if (!trace_freeze || trace_pointer != pointer) begin
      $error("trace_pointer moved from %0d to %0d while frozen, or the freeze ended early", pointer, trace_pointer);
      errors++;
    end
  end

  // register-port requests during bist_hold reach no SRAM, so the seed row keeps its value
  always begin
    logic [31:0] rdata;
    @(hold_window);
    repeat (2) @(posedge clk);
    table_access(1'b0, 1'b0, 9'd77, 32'd0, rdata);
    table_access(1'b1, 1'b0, 9'd77, {16'd0, ~seeds[77]}, rdata);
    table_access(1'b0, 1'b1, 9'd10, 32'd0, rdata);
    table_access(1'b1, 1'b1, 9'd11, 32'hffff_ffff, rdata);
    table_access(1'b0, 1'b0, 9'd77, 32'd0, rdata);
    if (!bist_hold) begin
      $error("bist_hold window too short for the register-port requests");
      errors++;
    end
    wait (!bist_hold);
    repeat (20) @(posedge clk);
    table_access(1'b0, 1'b0, 9'd77, 32'd0, rdata);
    if (rdata != {16'd0, seeds[77]}) begin
      $error("seed row 77 reads %h after bist_hold, expected %h", rdata, seeds[77]);
      errors++;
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
    if (config_channels != CHANNELS) begin
      $fatal(1, "vectors for %0d channels a partition, bench built for %0d", config_channels, CHANNELS);
    end
    for (int i = 0; i < MAX_SLOTS; i++) begin
      request_cycle[i] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      trace_written[i] = 1'b0;
    end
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

    @(negedge clk);
    halt = 1'b0;
    rls_enable = 1'b1;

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
    @(negedge clk);
    halt = 1'b1;
    trace_freeze = 1'b1;
    repeat (4) @(posedge clk);

    if (expect_wb.size() != 0 || expect_trace.size() != 0) begin
      $error("%0d write-backs and %0d trace entries missing", expect_wb.size(), expect_trace.size());
      errors++;
    end
    for (int i = 0; i < event_total; i++) begin
      if (e_done[i] != 2) begin
        $error("event %s at slot %0d never completed", e_kind[i], e_slot[i]);
        errors++;
      end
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
      $display("PASS %s: %0d slots, %0d write-backs, %0d trace writes, %0d state writes, %0d held requests, %0d frozen rows",
               vectors, slot_total, checked_wb, checked_trace, state_writes, held_requests, frozen_reads);
    end else begin
      $display("FAIL %s: %0d errors", vectors, errors);
    end
    $finish;
  end

endmodule
