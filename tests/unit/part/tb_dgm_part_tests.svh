  // directed tests of the partition, run in order from one reset

  task automatic read_status(int ch, output logic [3:0] tag, output bit reload);
    logic [31:0] data;
    cfg_read_word(chan_reg(ch, CHAN_STATUS), data);
    tag    = data[3:0];
    reload = data[4];
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    do begin
      cfg_read_word(PART_STATUS, data);
    end while (data[3:0] != 0);
  endtask

  task automatic test_reset_values();
    expect_read(PART_BIAS_STEP, 0, "bias step after reset");
    expect_read(PART_STATUS, 0, "partition status after reset");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_read(chan_reg(ch, CHAN_CTRL), 0, "enable after reset");
      expect_read(chan_reg(ch, CHAN_DELAY), 0, "delay and phase after reset");
      expect_read(chan_reg(ch, CHAN_OVERLAP), 0, "overlap after reset");
      expect_read(chan_reg(ch, CHAN_XFADE), 0, "crossfade after reset");
      expect_read(chan_reg(ch, CHAN_WORK), 0, "working values after reset");
      expect_read(chan_reg(ch, CHAN_WINDOW), 0, "window after reset");
      expect_read(chan_reg(ch, CHAN_STATUS), 32'h10, "status after reset: tag 0, reload flag set");
    end
    expect_read('h0100, 0, "unmapped offset");
    check(scan_out == 0 && mrg_valid == 0 && bist_fail == 0, "outputs after reset");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int latency;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      value = $urandom();
      cfg_write_word(chan_reg(ch, CHAN_OVERLAP), value);
      expect_read(chan_reg(ch, CHAN_OVERLAP), value & 32'h0FFF_0FFF, "overlap window");
      value = $urandom();
      cfg_write_word(chan_reg(ch, CHAN_XFADE), value);
      expect_read(chan_reg(ch, CHAN_XFADE), value & 32'h0000_FFFF, "crossfade scale");
      cfg_write_word(chan_reg(ch, CHAN_STATUS), 32'hFFFF_FFFF);
      expect_read(chan_reg(ch, CHAN_STATUS), 32'h10, "status ignores writes");
    end

    // register answers take exactly 3 cycles at the pins
    cfg_issue(1'b0, chan_reg(0, CHAN_XFADE), 'x);
    cfg_wait(value, latency);
    check(latency == 3, $sformatf("register read latency %0d", latency));
    cfg_write_word('h0100, 32'h1234_5678);
    expect_read('h0100, 0, "unmapped offset after a write");
  endtask

  task automatic test_coef_table();
    logic [47:0] value;
    for (int i = 0; i < 24; i++) begin
      int row = (i < 4) ? i * 85 : $urandom_range(0, 255);
      value = {$urandom(), $urandom()};
      coef_write_row(row, value);
    end
    for (int row = 0; row < 256; row++) begin
      if (coef_known[row]) begin
        expect_read(COEF_BASE + 8 * row, coef_model[row][31:0], "coefficient row, low word");
        expect_read(COEF_BASE + 8 * row + 4, {16'd0, coef_model[row][47:32]}, "coefficient row, high word");
      end
    end

    // the high word commits the holding register, whichever row it came from
    coef_write_row(10, 48'h0123_4567_89AB);
    cfg_write_word(COEF_BASE + 8 * 10, 32'hAAAA_5555);
    expect_read(COEF_BASE + 8 * 10, coef_model[10][31:0], "low word alone changes nothing");
    cfg_write_word(COEF_BASE + 8 * 11 + 4, 32'hFFFF_1234);
    coef_model[11] = {16'h1234, 32'hAAAA_5555};
    coef_known[11] = 1'b1;
    expect_read(COEF_BASE + 8 * 11, 32'hAAAA_5555, "commit with the holding register");
    expect_read(COEF_BASE + 8 * 11 + 4, 32'h0000_1234, "commit high word");
  endtask

  task automatic expect_settings(int ch, string what);
    int phase = delay_phase_model[ch][15:8];
    check(dut.coef[48*ch +: 48] === coef_model[phase], $sformatf("%s: channel %0d coefficients", what, ch));
    check(dut.int_delay[4*ch +: 4] === delay_phase_model[ch][3:0], $sformatf("%s: channel %0d delay", what, ch));
  endtask

  task automatic set_delay_phase(int ch, int delay, int phase);
    int count_before = setting_changes[ch];
    delay_phase_model[ch] = 16'({8'(phase), 4'd0, 4'(delay)});
    cfg_write_word(chan_reg(ch, CHAN_DELAY), 32'({8'(phase), 4'd0, 4'(delay)}));
    wait_idle();
    check(setting_changes[ch] == count_before + 1, $sformatf("channel %0d: one setting change per write", ch));
    expect_settings(ch, "after delay and phase write");
  endtask

  task automatic test_coef_loads();
    int count_before;
    for (int row = 0; row < 256; row++) begin
      if (!coef_known[row]) begin
        coef_write_row(row, {$urandom(), $urandom()});
      end
    end

    set_delay_phase(0, 3, 250);
    set_delay_phase(1, 15, 0);
    set_delay_phase(0, 4, 4);
    set_delay_phase(1, 0, 255);
    expect_read(chan_reg(0, CHAN_DELAY), 32'h0000_0404, "delay and phase readback");

    // rewriting the row in use loads it, a low word alone does not
    count_before = setting_changes[0];
    cfg_write_word(COEF_BASE + 8 * 4, 32'h0BAD_F00D);
    wait_idle();
    check(setting_changes[0] == count_before, "low word of the row in use starts no load");
    cfg_write_word(COEF_BASE + 8 * 4 + 4, 32'h0000_7777);
    coef_model[4] = {16'h7777, 32'h0BAD_F00D};
    wait_idle();
    check(setting_changes[0] == count_before + 1, "commit of the row in use starts a load");
    expect_settings(0, "after row rewrite");
    expect_settings(1, "other channel untouched");

    // a load in the middle of a two-word row write sees the old row
    cfg_write_word(COEF_BASE + 8 * 4, 32'h1111_2222);
    set_delay_phase(0, 4, 4);
    cfg_write_word(COEF_BASE + 8 * 4 + 4, 32'h0000_3333);
    coef_model[4] = {16'h3333, 32'h1111_2222};
    wait_idle();
    expect_settings(0, "after the committing word");

    // both channels on one row load together on a rewrite
    set_delay_phase(1, 9, 4);
    count_before = setting_changes[1];
    coef_write_row(4, 48'h0123_4567_89AB);
    wait_idle();
    expect_settings(0, "shared row, channel 0");
    expect_settings(1, "shared row, channel 1");
    check(setting_changes[1] == count_before + 1, "shared row loads channel 1");

    // enable loads the row and the channel starts with it
    count_before = setting_changes[1];
    cfg_write_word(chan_reg(1, CHAN_CTRL), 1);
    check(dut.chan_enable[1] === 1'b0 || setting_changes[1] == count_before + 1, "channel enabled count_before its load");
    wait_idle();
    check(setting_changes[1] == count_before + 1 && dut.chan_enable[1] === 1'b1, "enable loads and starts the channel");
    expect_read(chan_reg(1, CHAN_CTRL), 3, "enable readback");
    cfg_write_word(chan_reg(1, CHAN_CTRL), 0);
    tick();
    check(dut.chan_enable[1] === 1'b0, "disable stops the channel");
  endtask

  task automatic test_gain_table();
    logic [3:0] tag [CHANNELS];
    logic [3:0] tag_now;
    bit         reload;
    for (int row = 0; row < 256; row++) begin
      gain_write_entry(row, 0, $urandom());
      gain_write_entry(row, 1, $urandom());
    end
    for (int i = 0; i < 16; i++) begin
      int row = $urandom_range(0, 255);
      expect_read(GAIN_BASE + 8 * row, gain_model[row][31:0], "gain entry 0");
      expect_read(GAIN_BASE + 8 * row + 4, gain_model[row][63:32], "gain entry 1");
    end

    for (int ch = 0; ch < CHANNELS; ch++) begin
      read_status(ch, tag[ch], reload);
    end

    // bias step reloads both channels and steps both tags once
    bias_model = 8'd37;
    cfg_write_word(PART_BIAS_STEP, 32'hFFFF_FF00 | 32'(bias_model));
    wait_idle();
    expect_read(PART_BIAS_STEP, 37, "bias step readback");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_read(chan_reg(ch, CHAN_WORK), gain_model[37][32*ch +: 32], "working values after bias step");
      read_status(ch, tag_now, reload);
      check(tag_now == tag[ch] + 4'd1 && reload, "bias step steps the tag and sets the reload flag");
      tag[ch] = tag_now;
    end

    // a write to the row in use reloads only that entry's channel
    gain_write_entry(37, 1, 32'h8765_4321);
    wait_idle();
    expect_read(chan_reg(1, CHAN_WORK), 32'h8765_4321, "row in use reloads channel 1");
    read_status(1, tag_now, reload);
    check(tag_now == tag[1] + 4'd1, "row rewrite steps channel 1's tag");
    read_status(0, tag_now, reload);
    check(tag_now == tag[0], "row rewrite leaves channel 0's tag");
    gain_write_entry(36, 0, 32'h1111_1111);
    wait_idle();
    read_status(0, tag_now, reload);
    check(tag_now == tag[0], "another row starts no reload");

    // a software write of the working values steps the tag
    cfg_write_word(chan_reg(0, CHAN_WORK), 32'h00C0_1800);
    expect_read(chan_reg(0, CHAN_WORK), 32'h00C0_1800, "software working values");
    read_status(0, tag_now, reload);
    check(tag_now == tag[0] + 4'd1 && reload, "software write steps the tag");
    expect_read(GAIN_BASE + 8 * 37, gain_model[37][31:0], "software write leaves the table");

    // sixteen changes wrap the tag
    for (int i = 0; i < 15; i++) begin
      cfg_write_word(chan_reg(0, CHAN_WORK), 32'(i));
    end
    read_status(0, tag_now, reload);
    check(tag_now == tag[0], "tag wraps after 16 changes");
  endtask

  task automatic start_channels();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      cfg_write_word(chan_reg(ch, CHAN_OVERLAP), 32'h0FFF_0000);
      cfg_write_word(chan_reg(ch, CHAN_CTRL), 1);
    end
    stream_on = 1'b1;
    wait_idle();
    tick(40);
  endtask

  task automatic take_pair(int ch);
    pair_request(1'(ch));
    tick(5);
  endtask

  task automatic test_pair_delivery();
    logic [31:0] data;
    logic [31:0] status;
    int          pointer;
    start_channels();

    // back to back, spaced and repeated requests, checked by the monitor
    for (int i = 0; i < 200; i++) begin
      pair_request(1'($urandom_range(0, 1)));
      if ($urandom_range(0, 3) == 0) begin
        tick($urandom_range(0, 6));
      end
    end
    tick(6);

    // with the window frozen only the first request finds a fresh pair
    cfg_write_word(chan_reg(0, CHAN_WINDOW), 1);
    tick(3);
    pair_request(0);
    pair_request(0);
    tick(2);
    pair_request(0);
    tick(6);

    // the frozen window reads back, newest entry at write pointer - 1
    cfg_read_word(chan_reg(0, CHAN_WINDOW), status);
    check(status[0] && status[24:16] == 256, $sformatf("window status 0x%08x", status));
    pointer = int'(status[15:8]);
    expect_read(WINDOW_BASE + 4 * ((pointer + 255) % 256),
                {newest_model[0][27:12], 4'd0, newest_model[0][11:0]}, "newest entry of the frozen window");
    cfg_read_word(WINDOW_BASE + 4 * pointer, data);
    check(data[15:12] == 0, "window packing leaves bits 15:12 at 0");

    // register reads and pair requests meet on port B
    cfg_issue(1'b0, WINDOW_BASE + 4 * ((pointer + 255) % 256), 'x);
    pair_request(0);
    pair_request(0);
    pair_request(0);
    cfg_wait(data, pointer);
    check(data == {newest_model[0][27:12], 4'd0, newest_model[0][11:0]}, "register read delayed by pair reads");
    tick(4);

    // an unfrozen window reads as zero
    cfg_write_word(chan_reg(0, CHAN_WINDOW), 0);
    tick(4);
    expect_read(WINDOW_BASE + 4 * 1, 0, "unfrozen window reads zero");
    expect_read(WINDOW_BASE + 256 * 4 + 4 * 1, 0, "unfrozen window 1 reads zero");
    check(fresh_answers > 50 && stale_answers > 0, "requests found both fresh and empty windows");
  endtask

  task automatic test_reload_flag();
    logic [3:0] tag;
    bit         reload;

    // an empty answer keeps the flag, a fresh one clears it
    take_pair(0);
    read_status(0, tag, reload);
    check(!reload, "fresh answer clears the reload flag");
    cfg_write_word(chan_reg(0, CHAN_WINDOW), 1);
    tick(3);
    take_pair(0);
    cfg_write_word(chan_reg(0, CHAN_WORK), 32'h0010_1000);
    read_status(0, tag, reload);
    check(reload, "software write sets the reload flag");
    take_pair(0);
    read_status(0, tag, reload);
    check(reload, "empty answer keeps the reload flag");
    cfg_write_word(chan_reg(0, CHAN_WINDOW), 0);
    tick(4);
    take_pair(0);
    read_status(0, tag, reload);
    check(!reload, "fresh answer clears the reload flag");

    // a set in the cycle of the clearing answer wins: the pair request goes
    // one cycle ahead of the register write
    pair_req  = 1'b1;
    pair_chan = 1'b0;
    tick();
    pair_req  = 1'b0;
    cfg_issue(1'b1, chan_reg(0, CHAN_WORK), 32'h0020_1000);
    tick(6);
    read_status(0, tag, reload);
    check(reload, "set in the cycle of the clearing answer wins");
  endtask

  task automatic test_write_back();
    logic [3:0]  tag;
    bit          reload;
    logic [31:0] data;

    // accepted: working values and the entry of the current bias step
    take_pair(1);
    read_status(1, tag, reload);
    check(!reload, "reload flag clear count_before write-backs");
    write_back(1, tag, 16'h1357, 16'h2468);
    tick(4);
    expect_read(chan_reg(1, CHAN_WORK), 32'h2468_1357, "accepted write-back sets the working values");
    gain_model[bias_model][63:32] = 32'h2468_1357;
    expect_read(GAIN_BASE + 8 * bias_model + 4, 32'h2468_1357, "accepted write-back writes its entry");
    expect_read(GAIN_BASE + 8 * bias_model, gain_model[bias_model][31:0], "write-back leaves the other entry");
    read_status(1, data[3:0], reload);
    check(data[3:0] == tag && !reload, "write-back keeps the tag and the flag");

    // stale tag, flag set, other channel's tag
    write_back(1, tag + 4'd1, 16'hDEAD, 16'hBEEF);
    tick(4);
    expect_read(chan_reg(1, CHAN_WORK), 32'h2468_1357, "stale tag dropped");
    cfg_write_word(chan_reg(1, CHAN_WORK), 32'h0000_1000);
    read_status(1, tag, reload);
    write_back(1, tag, 16'hDEAD, 16'hBEEF);
    tick(4);
    expect_read(chan_reg(1, CHAN_WORK), 32'h0000_1000, "write-back dropped while the reload flag is set");
    expect_read(GAIN_BASE + 8 * bias_model + 4, gain_model[bias_model][63:32], "dropped write-back leaves the table");

    // one cycle after a bias-step write: dropped, new step loads
    take_pair(1);
    read_status(1, tag, reload);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 11'(PART_BIAS_STEP >> 2);
    cfg_wdata = 32'd38;
    tick();
    cfg_req   = 1'b0;
    write_back(1, tag, 16'hDEAD, 16'hBEEF);
    tick(8);
    expect_read(chan_reg(1, CHAN_WORK), gain_model[38][63:32], "write-back after a bias step dropped");
    expect_read(GAIN_BASE + 8 * 37 + 4, gain_model[37][63:32], "old step row unchanged");
    expect_read(GAIN_BASE + 8 * 38 + 4, gain_model[38][63:32], "new step row unchanged");
    bias_model = 38;

    // in the same cycle as a bias-step write: accepted on the old step
    take_pair(1);
    read_status(1, tag, reload);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 11'(PART_BIAS_STEP >> 2);
    cfg_wdata = 32'd39;
    wb_valid  = 1'b1;
    wb_chan   = 1'b1;
    wb_tag    = tag;
    wb_gain   = 16'h0ACE;
    wb_offset = 16'h0BED;
    tick();
    cfg_req   = 1'b0;
    wb_valid  = 1'b0;
    tick(8);
    gain_model[38][63:32] = 32'h0BED_0ACE;
    expect_read(GAIN_BASE + 8 * 38 + 4, 32'h0BED_0ACE, "write-back count_before the bias step writes the old row");
    expect_read(chan_reg(1, CHAN_WORK), gain_model[39][63:32], "reload to the new step follows");
    read_status(1, data[3:0], reload);
    check(data[3:0] == tag + 4'd1 && reload, "one tag step for the reload");
    bias_model = 39;

    // in the execute cycle of a software write: the software value wins
    take_pair(1);
    read_status(1, tag, reload);
    cfg_issue(1'b1, chan_reg(1, CHAN_WORK), 32'h0042_1042);
    write_back(1, tag, 16'hDEAD, 16'hBEEF);
    tick(6);
    expect_read(chan_reg(1, CHAN_WORK), 32'h0042_1042, "software write wins over a write-back");
    expect_read(GAIN_BASE + 8 * 39 + 4, gain_model[39][63:32], "losing write-back leaves the table");

    // a write-back for a disabled channel slot is still judged by its tag
    take_pair(0);
    read_status(0, tag, reload);
    write_back(0, tag, 16'h0F0F, 16'h00F0);
    tick(4);
    expect_read(chan_reg(0, CHAN_WORK), 32'h00F0_0F0F, "channel 0 write-back");
    gain_model[39][31:0] = 32'h00F0_0F0F;
  endtask

  task automatic march_element(bit up, bit read_value, bit do_read, bit write_value, bit do_write);
    for (int i = 0; i < 256; i++) begin
      bist_addr = up ? 8'(i) : 8'(255 - i);
      if (do_read) begin
        bist_men   = 1'b1;
        bist_ren   = 1'b1;
        bist_wen   = 1'b0;
        bist_check = 1'b1;
        bist_data  = read_value;
        tick();
      end
      if (do_write) begin
        bist_men   = 1'b1;
        bist_ren   = 1'b0;
        bist_wen   = 1'b1;
        bist_check = 1'b0;
        bist_data  = write_value;
        tick();
      end
    end
    bist_men   = 1'b0;
    bist_ren   = 1'b0;
    bist_wen   = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [3:0]  tag;
    bit          reload;
    int          latency;

    bist_hold = 1'b1;
    tick(3);

    // functional requests while held
    cfg_write_word(GAIN_BASE + 8 * 5, 32'h5555_5555);
    expect_read(GAIN_BASE + 8 * 5, 0, "gain table reads zero while held");
    expect_read(COEF_BASE + 8 * 5, 0, "coefficient table reads zero while held");
    read_status(1, tag, reload);
    write_back(1, tag, 16'hDEAD, 16'hBEEF);
    tick(4);
    expect_read(chan_reg(1, CHAN_WORK), 32'h0042_1042, "write-back dropped while held");
    pair_request(1);
    tick(5);
    cfg_read_word(PART_STATUS, data);
    check(data[4], "status shows the hold");

    bist_en = 1'b1;
    tick(2);

    // March C-
    march_element(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    march_element(1'b1, 1'b0, 1'b1, 1'b1, 1'b1);
    march_element(1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    march_element(1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
    march_element(1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    march_element(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    tick(8);
    check(bist_fail == 4'b0000, $sformatf("March C- on good memories, bist_fail %b", bist_fail));

    // a wrong background fails every memory within 6 cycles, sticky until clear
    bist_addr  = 8'd17;
    bist_men   = 1'b1;
    bist_ren   = 1'b1;
    bist_check = 1'b1;
    bist_data  = 1'b1;
    tick();
    bist_men   = 1'b0;
    bist_ren   = 1'b0;
    bist_check = 1'b0;
    latency = 0;
    while (bist_fail != 4'b1111 && latency < 10) begin
      tick();
      latency++;
    end
    check(bist_fail == 4'b1111 && latency <= 5, $sformatf("fail after %0d cycles, bist_fail %b", latency + 1, bist_fail));
    tick(10);
    check(bist_fail == 4'b1111, "fail flags are sticky");
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    tick(4);
    check(bist_fail == 4'b0000, "bist_clear clears the flags");

    // a read without the check flag is not compared
    bist_men  = 1'b1;
    bist_ren  = 1'b1;
    bist_data = 1'b1;
    tick();
    bist_men  = 1'b0;
    bist_ren  = 1'b0;
    tick(8);
    check(bist_fail == 4'b0000, "unchecked read not compared");

    tick(2);
    bist_en = 1'b0;
    tick(2);
    bist_hold = 1'b0;
    tick(3);

    // the tables hold the background until software loads them again
    expect_read(GAIN_BASE + 8 * 5, 0, "gain table after the test");
    for (int row = 0; row < 256; row++) begin
      coef_model[row] = '0;
      coef_known[row] = 1'b1;
      gain_model[row] = '0;
    end
    coef_write_row(delay_phase_model[0][15:8], 48'h0000_0400_0000);
    wait_idle();
    set_delay_phase(0, 2, int'(delay_phase_model[0][15:8]));
    gain_write_entry(bias_model, 0, 32'h0000_1000);
    wait_idle();
    expect_read(chan_reg(0, CHAN_WORK), 32'h0000_1000, "working values reload after the test");
  endtask

  task automatic test_latency();
    longint last_in;
    longint last_out = 0;
    stream_on = 1'b1;
    tick(40);
    stream_on = 1'b0;
    last_in = cycle - 1;
    for (int i = 0; i < 30; i++) begin
      if (mrg_valid[0]) begin
        last_out = cycle;
      end
      tick();
    end
    check(last_out - last_in == 12, $sformatf("pin to pin latency %0d cycles", last_out - last_in));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          latency;

    // reset in mid-traffic with a table read and pair requests in flight
    stream_on = 1'b1;
    tick(20);
    cfg_issue(1'b0, GAIN_BASE + 8, 'x);
    pair_request(0);
    rst_sample_n = 1'b0;
    tick();
    answers.delete();
    tick(1);
    check(cfg_ack === 1'b0 && pair_ack === 1'b0 && mrg_valid == 0, "outputs cleared by reset");
    cfg_issue(1'b1, PART_BIAS_STEP, 32'd99);
    pair_request(1);
    answers.delete();
    write_back(0, 0, 16'hDEAD, 16'hBEEF);
    tick(8);
    check(cfg_ack === 1'b0 && pair_ack === 1'b0, "no answer while in reset");

    // the first two cycles after release are ignored, the third is taken
    rst_sample_n = 1'b1;
    stream_on = 1'b0;
    cfg_issue(1'b0, PART_STATUS, 'x);
    tick(8);
    check(cfg_ack === 1'b0, "request in the first cycle after release ignored");
    rst_sample_n = 1'b0;
    tick(2);
    rst_sample_n = 1'b1;
    tick(2);
    cfg_issue(1'b0, chan_reg(0, CHAN_STATUS), 'x);
    cfg_wait(data, latency);
    check(data == 32'h10 && latency == 3, "access in the first cycle taken after reset");
    expect_read(PART_BIAS_STEP, 0, "register write during reset had no effect");
    test_reset_values();

    // test mode passes the reset pin straight through
    test_mode = 1'b1;
    cfg_write_word(PART_BIAS_STEP, 32'd5);
    rst_sample_n = 1'b0;
    #1;
    check(dut.rst_n === 1'b0, "test mode: reset asserted at once");
    tick(1);
    rst_sample_n = 1'b1;
    #1;
    check(dut.rst_n === 1'b1, "test mode: reset released at once");
    tick(1);
    test_mode = 1'b0;
    rst_sample_n = 1'b0;
    tick(2);
    rst_sample_n = 1'b1;
    tick(3);
    expect_read(PART_BIAS_STEP, 0, "bias step after the test-mode reset");

    // a one-cycle reset with a load and a reload in flight
    cfg_write_word(PART_BIAS_STEP, 32'd9);
    cfg_issue(1'b1, chan_reg(0, CHAN_DELAY), 32'h0000_0305);
    tick(2);
    rst_sample_n = 1'b0;
    tick(1);
    rst_sample_n = 1'b1;
    tick(3);
    check(dut.coef_busy == 0 && dut.gain_busy == 0 && cfg_ack === 1'b0, "one-cycle reset clears loads and answers");
    test_reset_values();
  endtask

  task automatic run_tests();
    test_reset_values();
    test_registers();
    test_coef_table();
    test_coef_loads();
    test_gain_table();
    test_pair_delivery();
    test_reload_flag();
    test_write_back();
    test_latency();
    test_bist();
    test_resets();
  endtask
