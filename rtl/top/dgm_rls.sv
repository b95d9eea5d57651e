module dgm_rls #(
  parameter int CHANNELS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rls_enable,
  input  logic        wb_enable,
  input  logic [3:0]  lambda_m,
  input  logic        halt,

  output logic [3:0]  pair_req,
  output logic [3:0]  pair_chan,
  input  logic [3:0]  pair_ack,
  input  logic [3:0]  pair_fresh,
  input  logic [3:0]  pair_reload,
  input  logic [15:0] pair_tag,
  input  logic [47:0] pair_hg,
  input  logic [63:0] pair_lg,
  input  logic [63:0] pair_gain,
  input  logic [63:0] pair_offset,

  output logic [3:0]  wb_valid,
  output logic [3:0]  wb_chan,
  output logic [15:0] wb_tag,
  output logic [63:0] wb_gain,
  output logic [63:0] wb_offset,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_sel,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  input  logic        trace_freeze,
  output logic [7:0]  trace_pointer,
  output logic [15:0] update_count,

  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic signed [31:0] P_RESET = 32'sh1000_0000;
  localparam logic signed [31:0] P_BOUND = 32'sh4000_0000;
  localparam logic signed [47:0] D_FLOOR = 48'sh10_0000;

  typedef struct packed {
    logic [3:0]  m;
    logic [3:0]  tag;
    logic [15:0] offset;
    logic [15:0] gain;
    logic [15:0] lg;
    logic [11:0] hg;
  } pair_t;

  function automatic logic [2:0] channel_at(input logic [4:0] count, input logic [4:0] cycle);
    logic [4:0] start;
    start = count - cycle;
    return start[4:2];
  endfunction

  function automatic logic [1:0] partition_of(input logic [2:0] channel);
    if (CHANNELS == 1) begin
      return channel[1:0];
    end
    return channel[2:1];
  endfunction

  function automatic logic local_of(input logic [2:0] channel);
    if (CHANNELS == 1) begin
      return 1'b0;
    end
    return channel[0];
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] value);
    if (value[63:31] == '0 || value[63:31] == '1) begin
      return value[31:0];
    end
    return value[63] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [47:0] value);
    if (value[47:23] == '0 || value[47:23] == '1) begin
      return value[23:0];
    end
    return value[47] ? 24'sh80_0000 : 24'sh7f_ffff;
  endfunction

  function automatic logic [15:0] gain_word(input logic signed [31:0] theta);
    logic signed [32:0] rounded;
    rounded = (33'(theta) + 33'sd8192) >>> 14;
    if (rounded < 0) begin
      return 16'h0000;
    end
    if (rounded > 33'sd65535) begin
      return 16'hffff;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [15:0] offset_word(input logic signed [31:0] theta);
    logic signed [32:0] rounded;
    rounded = (33'(theta) + 33'sd8192) >>> 14;
    if (rounded < -33'sd32768) begin
      return 16'h8000;
    end
    if (rounded > 33'sd32767) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [21:0] lambda_word(input logic [3:0] m);
    return 22'h20_0000 - (22'h20_0000 >> m);
  endfunction

  // newton-raphson halves
  function automatic logic [25:0] nr_correction(input logic signed [51:0] product);
    return 26'h200_0000 - product[48:23];
  endfunction

  function automatic logic [23:0] nr_reciprocal(input logic signed [51:0] product);
    if (product[51:48] != '0) begin
      return 24'hff_ffff;
    end
    return product[47:24];
  endfunction

  logic        run;
  logic [4:0]  slot_count;
  logic [4:0]  slot_next;
  logic [1:0]  phase;
  logic [1:0]  phase_next;

  assign run = rls_enable & ~halt & ~bist_hold;
  assign phase = slot_count[1:0];
  assign slot_next = slot_count + 5'd1;
  assign phase_next = slot_next[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_next;
    end
  end

  // one phase copy per multiplier, so that each select stays beside its unit
  logic [1:0] c_phase;
  logic [1:0] n_phase;
  logic [1:0] d_phase;
  logic [1:0] e_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_phase <= '0;
      n_phase <= '0;
      d_phase <= '0;
      e_phase <= '0;
    end else begin
      c_phase <= c_phase + 2'd1;
      n_phase <= n_phase + 2'd1;
      d_phase <= d_phase + 2'd1;
      e_phase <= e_phase + 2'd1;
    end
  end

  // channel of the update in a given cycle of its slot
  logic [2:0] channel_request;
  logic [2:0] channel_commit;
  logic [2:0] channel_write;

  assign channel_request = channel_at(slot_count, 5'd31);
  assign channel_commit = channel_at(slot_count, 5'd28);
  assign channel_write = channel_at(slot_count, 5'd30);

  // pair requests
  logic request_now;

  assign request_now = run & (phase == 2'd3) & ((CHANNELS == 2) | ~channel_request[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_req <= '0;
      pair_chan <= '0;
    end else begin
      pair_req <= '0;
      if (request_now) begin
        pair_req[partition_of(channel_request)] <= 1'b1;
        pair_chan <= {4{local_of(channel_request)}};
      end
    end
  end

  // answers, registered at the boundary
  logic [3:0]  ack_q;
  logic [3:0]  fresh_q;
  logic [3:0]  reload_q;
  logic [15:0] tag_q;
  logic [47:0] hg_q;
  logic [63:0] lg_q;
  logic [63:0] gain_q;
  logic [63:0] offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= '0;
      fresh_q <= '0;
      reload_q <= '0;
    end else begin
      ack_q <= pair_ack;
      fresh_q <= pair_fresh;
      reload_q <= pair_reload;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= pair_tag;
    hg_q <= pair_hg;
    lg_q <= pair_lg;
    gain_q <= pair_gain;
    offset_q <= pair_offset;
  end

  // channel state
  logic signed [31:0] theta1 [8];
  logic signed [31:0] theta2 [8];
  logic signed [31:0] p11 [8];
  logic signed [31:0] p12 [8];
  logic signed [31:0] p22 [8];
  logic [3:0]         state_tag [8];
  logic [7:0]         loaded;
  logic [7:0]         reload_pending;

  // state reads: the channel select is registered a cycle ahead from the free-running
  // counter, and the selected word is registered before it travels to a multiplier
  logic [2:0]         p11_select;
  logic [2:0]         p12_select;
  logic [2:0]         p22_select;
  logic [2:0]         theta1_select;
  logic [2:0]         theta2_select;
  logic [2:0]         tag_select;
  logic [1:0]         answer_partition;
  logic signed [31:0] p11_read;
  logic signed [31:0] p12_read;
  logic signed [31:0] p22_read;
  logic signed [31:0] theta1_read;
  logic signed [31:0] theta2_read;
  logic [3:0]         tag_read;
  logic               loaded_read;
  logic               reload_pending_read;

  always_ff @(posedge clk) begin
    p11_select <= channel_at(slot_next, (phase_next == 2'd3) ? 5'd3 : 5'd24);
    p12_select <= channel_at(slot_next, (phase_next == 2'd0) ? 5'd4 : 5'd25);
    p22_select <= channel_at(slot_next, (phase_next == 2'd1) ? 5'd5 : 5'd26);
    theta1_select <= channel_at(slot_next, (phase_next == 2'd2) ? 5'd6 : 5'd23);
    theta2_select <= channel_at(slot_next, (phase_next == 2'd3) ? 5'd7 : 5'd24);
    tag_select <= channel_at(slot_next, 5'd4);
    answer_partition <= partition_of(channel_at(slot_next, 5'd5));
    p11_read <= p11[p11_select];
    p12_read <= p12[p12_select];
    p22_read <= p22[p22_select];
    theta1_read <= theta1[theta1_select];
    theta2_read <= theta2[theta2_select];
    tag_read <= state_tag[tag_select];
    loaded_read <= loaded[tag_select];
    reload_pending_read <= reload_pending[tag_select];
  end

  // answer selection in cycle 5
  logic        answer_valid;
  logic        answer_load;
  pair_t       answer;

  assign answer_valid = ack_q[answer_partition] & fresh_q[answer_partition];
  assign answer.tag = tag_q[4*answer_partition +: 4];
  assign answer.hg = hg_q[12*answer_partition +: 12];
  assign answer.lg = lg_q[16*answer_partition +: 16];
  assign answer.gain = gain_q[16*answer_partition +: 16];
  assign answer.offset = offset_q[16*answer_partition +: 16];
  assign answer.m = (lambda_m < 4'd4) ? 4'd4 : (lambda_m > 4'd12) ? 4'd12 : lambda_m;
  assign answer_load = reload_q[answer_partition] | reload_pending_read | (answer.tag != tag_read) | ~loaded_read;

  // slot occupancy: busy[n] marks the update in cycle n of its slot
  logic        busy0;
  logic [29:1] busy;
  logic [28:6] load;

  assign busy0 = |pair_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      load <= '0;
    end else begin
      busy[5:1] <= {busy[4:1], busy0} & {5{run}};
      busy[6] <= busy[5] & run & answer_valid;
      busy[29:7] <= busy[28:6] & {23{run}};
      load[6] <= answer_load;
      load[28:7] <= load[27:6];
    end
  end

  // pair data, one register a stage, moved in the answer's phase
  pair_t pair_hold [6];

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      pair_hold[0] <= answer;
      for (int i = 1; i < 6; i++) begin
        pair_hold[i] <= pair_hold[i-1];
      end
    end
  end

  // multiplier C: p11 * x, p12 * x, a * x, theta1 * x in cycles 5 to 8
  logic signed [31:0] c_a_q;
  logic signed [15:0] c_x_q;
  logic signed [31:0] c_add_q;
  logic signed [15:0] c_b;
  logic signed [47:0] c_product;
  logic signed [31:0] a_hold [5];
  logic signed [31:0] b_hold [5];
  logic signed [47:0] d_sum;
  logic [38:0]        d_stage;
  logic signed [23:0] e_hold [5];
  logic signed [31:0] ab_next;

  // x of the first product comes straight from the boundary register
  assign c_b = (c_phase == 2'd1) ? answer.lg : c_x_q;
  assign ab_next = sat32((c_product >>> 15) + 48'(c_add_q));

  always_ff @(posedge clk) begin
    case (c_phase)
      2'd0: begin
        c_a_q <= p11_read;
        c_add_q <= theta2_read >>> 10;
      end
      2'd1: begin
        c_a_q <= p12_read;
        c_x_q <= answer.lg;
        c_add_q <= p12_read >>> 5;
      end
      2'd2: begin
        c_a_q <= ab_next;
        c_add_q <= p22_read >>> 5;
      end
      default: begin
        c_a_q <= theta1_read;
      end
    endcase
  end

  dgm_rls_mult #(
    .A_WIDTH (32),
    .B_WIDTH (16)
  ) u_mult_c (
    .clk     (clk),
    .a       (c_a_q),
    .b       (c_b),
    .product (c_product)
  );

  assign d_sum = $signed({26'd0, lambda_word(pair_hold[0].m)}) + (c_product >>> 10) + b_hold[0];

  always_ff @(posedge clk) begin
    if (c_phase == 2'd2) begin
      a_hold[0] <= ab_next;
      for (int i = 1; i < 5; i++) begin
        a_hold[i] <= a_hold[i-1];
      end
    end
    if (c_phase == 2'd3) begin
      b_hold[0] <= ab_next;
      for (int i = 1; i < 5; i++) begin
        b_hold[i] <= b_hold[i-1];
      end
    end
    if (c_phase == 2'd0) begin
      d_stage <= (d_sum < D_FLOOR) ? D_FLOOR[38:0] : d_sum[38:0];
    end
    if (c_phase == 2'd1) begin
      e_hold[0] <= sat24($signed({16'd0, pair_hold[0].hg, 8'd0}) - (c_product >>> 20) - 48'(c_add_q));
      for (int i = 1; i < 5; i++) begin
        e_hold[i] <= e_hold[i-1];
      end
    end
  end

  // normalization in cycle 9
  logic [23:0] mantissa;
  logic [5:0]  mantissa_shift;
  logic [23:0] dn_hold [2];
  logic [5:0]  shift_hold [4];

  dgm_rls_norm u_norm (
    .value    (d_stage),
    .mantissa (mantissa),
    .shift    (mantissa_shift)
  );

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      dn_hold[0] <= mantissa;
      dn_hold[1] <= dn_hold[0];
      shift_hold[0] <= mantissa_shift;
      for (int i = 1; i < 4; i++) begin
        shift_hold[i] <= shift_hold[i-1];
      end
    end
  end

  // seed table, read in cycle 10, seed in cycle 12
  logic        seed_engine;
  logic [15:0] seed_dout;
  logic [23:0] r0_stage;

  assign seed_engine = busy[10] & ~load[10] & run;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      r0_stage <= {seed_dout, 8'd0};
    end
  end

  // multiplier N: dn * r0, r0 * t0, dn * r1, r1 * t1 in cycles 12, 14, 17 and 19
  logic signed [24:0] n_a_q;
  logic signed [26:0] n_b_q;
  logic signed [26:0] n_b;
  logic signed [51:0] n_product;
  logic [23:0]        r1_stage;
  logic [23:0]        r2_stage;

  // the seed enters from the output register beside the table, the other
  // operands from registers of the multiplier; t0 and t1 are written straight
  // into the operand register
  assign n_b = (n_phase == 2'd0) ? $signed({3'd0, seed_dout, 8'd0}) : n_b_q;

  always_ff @(posedge clk) begin
    case (n_phase)
      2'd3: begin
        n_a_q <= $signed({1'b0, dn_hold[0]});
      end
      2'd0: begin
        n_a_q <= $signed({1'b0, dn_hold[1]});
        n_b_q <= $signed({3'd0, r1_stage});
      end
      2'd1: begin
        n_a_q <= $signed({1'b0, r0_stage});
        n_b_q <= $signed({1'b0, nr_correction(n_product)});
      end
      default: begin
        n_a_q <= $signed({1'b0, r1_stage});
        n_b_q <= $signed({1'b0, nr_correction(n_product)});
      end
    endcase
  end

  dgm_rls_mult #(
    .A_WIDTH (25),
    .B_WIDTH (27)
  ) u_mult_n (
    .clk     (clk),
    .a       (n_a_q),
    .b       (n_b),
    .product (n_product)
  );

  always_ff @(posedge clk) begin
    if (n_phase == 2'd3) begin
      r1_stage <= nr_reciprocal(n_product);
    end
    if (n_phase == 2'd0) begin
      r2_stage <= nr_reciprocal(n_product);
    end
  end

  // multiplier D: a * r2, b * r2, k1 * e, k2 * e in cycles 22 to 25
  logic signed [31:0] d_a_q;
  logic signed [31:0] d_b_q;
  logic [5:0]         d_shift_q;
  logic signed [31:0] d_theta_q;
  logic signed [63:0] d_product;
  logic signed [31:0] gain_next;
  logic signed [31:0] theta_next;
  logic signed [31:0] k1_stage;
  logic signed [31:0] k2_stage;
  logic signed [31:0] theta1_stage;
  logic signed [31:0] theta2_stage;

  assign gain_next = sat32(d_product >>> d_shift_q);
  assign theta_next = sat32(64'(d_theta_q) + (d_product >>> 16));

  always_ff @(posedge clk) begin
    case (d_phase)
      2'd1: begin
        d_a_q <= a_hold[3];
        d_b_q <= $signed({8'd0, r2_stage});
        d_theta_q <= theta2_read;
      end
      2'd2: begin
        d_a_q <= b_hold[3];
        d_b_q <= $signed({8'd0, r2_stage});
        d_shift_q <= shift_hold[3];
      end
      2'd3: begin
        d_a_q <= gain_next;
        d_b_q <= 32'(e_hold[3]);
      end
      default: begin
        d_a_q <= gain_next;
        d_b_q <= 32'(e_hold[3]);
        d_theta_q <= theta1_read;
      end
    endcase
  end

  dgm_rls_mult #(
    .A_WIDTH (32),
    .B_WIDTH (32)
  ) u_mult_d (
    .clk     (clk),
    .a       (d_a_q),
    .b       (d_b_q),
    .product (d_product)
  );

  always_ff @(posedge clk) begin
    if (d_phase == 2'd3) begin
      k1_stage <= gain_next;
    end
    if (d_phase == 2'd0) begin
      k2_stage <= gain_next;
    end
    if (d_phase == 2'd1) begin
      theta1_stage <= theta_next;
    end
    if (d_phase == 2'd2) begin
      theta2_stage <= theta_next;
    end
  end

  // multiplier E: k1 * a, k1 * b, k2 * b in cycles 25 to 27
  logic signed [31:0] e_a_q;
  logic signed [31:0] e_b_q;
  logic signed [31:0] e_base_q;
  logic signed [63:0] e_product;
  logic signed [31:0] covariance_next;
  logic signed [31:0] p11_update;
  logic signed [31:0] p12_update;
  logic signed [31:0] p22_update;

  assign covariance_next = sat32(64'(e_base_q) - (e_product >>> 21));

  always_ff @(posedge clk) begin
    case (e_phase)
      2'd0: begin
        e_a_q <= k1_stage;
        e_b_q <= a_hold[4];
      end
      2'd1: begin
        e_a_q <= k1_stage;
        e_b_q <= b_hold[4];
        e_base_q <= p11_read;
      end
      2'd2: begin
        e_a_q <= k2_stage;
        e_b_q <= b_hold[4];
        e_base_q <= p12_read;
      end
      default: begin
        e_base_q <= p22_read;
      end
    endcase
  end

  dgm_rls_mult #(
    .A_WIDTH (32),
    .B_WIDTH (32)
  ) u_mult_e (
    .clk     (clk),
    .a       (e_a_q),
    .b       (e_b_q),
    .product (e_product)
  );

  always_ff @(posedge clk) begin
    if (e_phase == 2'd2) begin
      p11_update <= covariance_next;
    end
    if (e_phase == 2'd3) begin
      p12_update <= covariance_next;
    end
    if (e_phase == 2'd0) begin
      p22_update <= covariance_next;
    end
  end

  // division by lambda as 1 + 2^-m + 2^-2m + 2^-3m, in cycles 27 to 29
  logic [5:0]         shift_m1;
  logic [5:0]         shift_m2;
  logic [5:0]         shift_m3;
  logic signed [31:0] divide_base;
  logic signed [35:0] divide_sum;
  logic signed [31:0] p11_divided;
  logic signed [31:0] p12_divided;
  logic signed [31:0] p22_divided;

  always_ff @(posedge clk) begin
    if (e_phase == 2'd2) begin
      shift_m1 <= 6'(pair_hold[5].m);
      shift_m2 <= 6'(pair_hold[5].m) << 1;
      shift_m3 <= 6'(pair_hold[5].m) * 6'd3;
    end
  end

  always_comb begin
    case (e_phase)
      2'd3:    divide_base = p11_update;
      2'd0:    divide_base = p12_update;
      default: divide_base = p22_update;
    endcase
  end

  assign divide_sum = 36'(divide_base)
                    + 36'(divide_base >>> shift_m1)
                    + 36'(divide_base >>> shift_m2)
                    + 36'(divide_base >>> shift_m3);

  always_ff @(posedge clk) begin
    if (e_phase == 2'd3) begin
      p11_divided <= sat32(64'(divide_sum));
    end
    if (e_phase == 2'd0) begin
      p12_divided <= sat32(64'(divide_sum));
    end
    if (e_phase == 2'd1) begin
      p22_divided <= sat32(64'(divide_sum));
    end
  end

  // commit in cycle 28: write-back and trace entry; the count and the trace pointer
  // step in cycle 29 and the state follows in cycle 30
  logic               commit_now;
  logic               commit_load;
  logic [1:0]         write_pending;
  logic [1:0]         write_pending_load;
  logic               write_now;
  logic               write_load;
  logic               bounded;
  logic [15:0]        final_gain;
  logic [15:0]        final_offset;
  logic signed [31:0] write_theta1;
  logic signed [31:0] write_theta2;
  logic [63:0]        trace_entry;
  logic [3:0]         wb_tag_word;

  assign commit_now = busy[28] & run;
  assign commit_load = load[28];
  assign final_gain = commit_load ? pair_hold[5].gain : gain_word(theta1_stage);
  assign final_offset = commit_load ? pair_hold[5].offset : offset_word(theta2_stage);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
      write_pending_load <= '0;
    end else begin
      write_pending <= {write_pending[0], commit_now};
      write_pending_load <= {write_pending_load[0], commit_load};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      write_theta1 <= commit_load ? $signed({2'd0, pair_hold[5].gain, 14'd0}) : theta1_stage;
      write_theta2 <= commit_load ? $signed({{2{pair_hold[5].offset[15]}}, pair_hold[5].offset, 14'd0})
                                  : theta2_stage;
    end
  end

  // covariance bound and state write in cycle 30; a committed update is written even if
  // the engine stops after cycle 28
  assign write_now = write_pending[1];
  assign write_load = write_pending_load[1];
  assign bounded = (p11_divided > P_BOUND) | (p22_divided > P_BOUND);

  // A fresh answer that carries pair_reload clears the partition's flag, so the
  // engine keeps the reload until the channel's load is written: an update
  // abandoned by a stop leaves it set, and the channel's next answer loads.
  logic [2:0] channel_answer;

  assign channel_answer = channel_at(slot_count, 5'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= '0;
    end else begin
      if (write_now && write_load) begin
        reload_pending[channel_write] <= 1'b0;
      end
      if (answer_valid && reload_q[answer_partition]) begin
        reload_pending[channel_answer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        theta1[c] <= '0;
        theta2[c] <= '0;
        p11[c] <= P_RESET;
        p12[c] <= '0;
        p22[c] <= P_RESET;
        state_tag[c] <= '0;
      end
      loaded <= '0;
    end else if (write_now) begin
      theta1[channel_write] <= write_theta1;
      theta2[channel_write] <= write_theta2;
      if (write_load) begin
        p11[channel_write] <= P_RESET;
        p12[channel_write] <= '0;
        p22[channel_write] <= P_RESET;
        state_tag[channel_write] <= wb_tag_word;
        loaded[channel_write] <= 1'b1;
      end else begin
        p11[channel_write] <= bounded ? p11_update : p11_divided;
        p12[channel_write] <= bounded ? p12_update : p12_divided;
        p22[channel_write] <= bounded ? p22_update : p22_divided;
      end
    end
  end

  // write-back and trace entry
  logic [15:0] wb_gain_word;
  logic [15:0] wb_offset_word;
  logic        wb_chan_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= '0;
      wb_chan_bit <= 1'b0;
      update_count <= '0;
    end else begin
      wb_valid <= '0;
      // counted in cycle 29, on the trace pointer's edge, so that a TRACE read
      // sees both fields of one cycle
      if (write_pending[0]) begin
        update_count <= update_count + 16'd1;
      end
      if (commit_now) begin
        if (!commit_load && wb_enable) begin
          wb_valid[partition_of(channel_commit)] <= 1'b1;
          wb_chan_bit <= local_of(channel_commit);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      wb_tag_word <= pair_hold[5].tag;
      wb_gain_word <= final_gain;
      wb_offset_word <= final_offset;
      trace_entry <= {final_offset, final_gain, pair_hold[5].lg, pair_hold[5].hg, commit_load, channel_commit};
    end
  end

  assign wb_chan = {4{wb_chan_bit}};
  assign wb_tag = {4{wb_tag_word}};
  assign wb_gain = {4{wb_gain_word}};
  assign wb_offset = {4{wb_offset_word}};

  // trace write in cycle 29
  logic        trace_engine;
  logic [63:0] trace_dout;

  assign trace_engine = busy[29] & run & ~trace_freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_pointer <= '0;
    end else if (trace_engine) begin
      trace_pointer <= trace_pointer + 8'd1;
    end
  end

  // register port: waits for a cycle in which the engine leaves the SRAM free
  logic        port_pending;
  logic        port_write;
  logic        port_sel;
  logic [8:0]  port_addr;
  logic [15:0] port_wdata;
  logic        port_seed_go;
  logic        port_trace_go;
  logic        port_skip;
  logic [1:0]  port_read;

  assign port_seed_go = port_pending & ~bist_hold & ~port_sel & ~seed_engine;
  assign port_trace_go = port_pending & ~bist_hold & port_sel & ~port_write & ~trace_engine;
  assign port_skip = port_pending & (bist_hold | (port_sel & port_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
      port_write <= 1'b0;
      port_sel <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
      port_read <= '0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      if (tbl_req) begin
        port_pending <= 1'b1;
        port_write <= tbl_write;
        port_sel <= tbl_sel;
        port_addr <= tbl_addr;
        port_wdata <= tbl_wdata[15:0];
      end else if (port_seed_go | port_trace_go | port_skip) begin
        port_pending <= 1'b0;
      end
      port_read[0] <= (port_seed_go | port_trace_go) & ~port_write;
      port_read[1] <= port_read[0];
      tbl_ack <= port_skip | (port_seed_go & port_write) | port_read[1];
      if (port_skip) begin
        tbl_rdata <= '0;
      end else if (port_read[1]) begin
        if (port_sel) begin
          tbl_rdata <= port_addr[0] ? trace_dout[63:32] : trace_dout[31:0];
        end else begin
          tbl_rdata <= {16'd0, seed_dout};
        end
      end
    end
  end

  // memories
  dgm_sram_1p #(
    .WORDS (256),
    .WIDTH (16)
  ) u_seed (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (seed_engine | port_seed_go),
    .wen        (port_seed_go & port_write),
    .ren        (seed_engine | (port_seed_go & ~port_write)),
    .addr       (seed_engine ? dn_hold[0][22:15] : port_addr[7:0]),
    .din        (port_wdata),
    .bm         ({16{1'b1}}),
    .dout       (seed_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  dgm_sram_1p #(
    .WORDS (256),
    .WIDTH (64)
  ) u_trace (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (trace_engine | port_trace_go),
    .wen        (trace_engine),
    .ren        (port_trace_go),
    .addr       (trace_engine ? trace_pointer : port_addr[8:1]),
    .din        (trace_entry),
    .bm         ({64{1'b1}}),
    .dout       (trace_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

endmodule
