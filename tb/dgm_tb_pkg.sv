package dgm_tb_pkg;

  // channel settings as the bench expects them at the datapath
  typedef struct {
    bit          enable;
    int          delay;
    logic [47:0] coef;
    int          gain;
    int          offset;
    int          ovl_lo;
    int          ovl_hi;
    int          xf_scale;
  } chan_cfg_t;

  function automatic bit cfg_equal(input chan_cfg_t a, input chan_cfg_t b);
    return a.enable == b.enable && a.delay == b.delay && a.coef == b.coef && a.gain == b.gain
        && a.offset == b.offset && a.ovl_lo == b.ovl_lo && a.ovl_hi == b.ovl_hi
        && a.xf_scale == b.xf_scale;
  endfunction

  // channel datapath arithmetic

  function automatic int sign12(input int value);
    int v;
    v = value & 12'hFFF;
    if (v >= 2048)
      v = v - 4096;
    return v;
  endfunction

  function automatic int sign16(input int value);
    int v;
    v = value & 16'hFFFF;
    if (v >= 32768)
      v = v - 65536;
    return v;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int aligned_lg(input int x0, input int x1, input int x2, input int x3,
                                    input logic [47:0] coef);
    longint total;
    total = longint'(sign12(int'(coef[11:0]))) * x0
          + longint'(sign12(int'(coef[23:12]))) * x1
          + longint'(sign12(int'(coef[35:24]))) * x2
          + longint'(sign12(int'(coef[47:36]))) * x3;
    return int'(clamp((total + 128) >>> 8, -32768, 32767));
  endfunction

  function automatic longint corrected_lg(input int aligned, input int gain, input int offset);
    longint product;
    product = longint'(aligned) * longint'(gain & 16'hFFFF);
    return (product + (longint'(sign16(offset)) <<< 10) + 512) >>> 10;
  endfunction

  function automatic int crossfade_weight(input int hg, input int ovl_lo, input int ovl_hi,
                                          input int xf_scale);
    longint w;
    if (hg <= ovl_lo)
      return 0;
    if (hg >= ovl_hi)
      return 256;
    w = (longint'(hg - ovl_lo) * longint'(xf_scale & 16'hFFFF)) >>> 8;
    if (w > 256)
      w = 256;
    return int'(w);
  endfunction

  function automatic int merged_value(input int hg, input int aligned, input int gain,
                                      input int offset, input int ovl_lo, input int ovl_hi,
                                      input int xf_scale);
    longint corrected;
    longint blend;
    int w;
    corrected = corrected_lg(aligned, gain, offset);
    w = crossfade_weight(hg, ovl_lo, ovl_hi, xf_scale);
    blend = (longint'(hg) <<< 4) * longint'(256 - w) + corrected * longint'(w);
    return int'(clamp((blend + 2048) >>> 12, 0, 65535));
  endfunction

  function automatic bit overlap_flag(input int hg, input int ovl_lo, input int ovl_hi);
    return (ovl_lo <= hg) && (hg <= ovl_hi);
  endfunction

  // rls engine arithmetic

  localparam longint P_RESET = 64'd1 << 28;
  localparam longint P_BOUND = 64'd1 << 30;
  localparam longint D_FLOOR = 64'd1 << 20;

  typedef struct {
    longint theta1;
    longint theta2;
    longint p11;
    longint p12;
    longint p22;
    int     tag;
    bit     loaded;
  } rls_state_t;

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    return clamp(value, low, high);
  endfunction

  function automatic int seed_row(input int index);
    longint value;
    value = ((longint'(1) <<< 26) / (513 + 2 * index) + 1) / 2;
    if (value > 65535)
      value = 65535;
    return int'(value);
  endfunction

  function automatic int effective_m(input int lambda_m);
    return int'(clamp(lambda_m, 4, 12));
  endfunction

  function automatic int gain_word(input longint theta1);
    return int'(clamp((theta1 + (longint'(1) <<< 13)) >>> 14, 0, 65535));
  endfunction

  function automatic int offset_word(input longint theta2);
    return int'(clamp((theta2 + (longint'(1) <<< 13)) >>> 14, -32768, 32767)) & 16'hFFFF;
  endfunction

  function automatic rls_state_t rls_reset_state();
    rls_state_t s;
    s.theta1 = 0;
    s.theta2 = 0;
    s.p11 = P_RESET;
    s.p12 = 0;
    s.p22 = P_RESET;
    s.tag = 0;
    s.loaded = 0;
    return s;
  endfunction

  function automatic rls_state_t rls_load(input int gain, input int offset, input int tag);
    rls_state_t s;
    s.theta1 = longint'(gain & 16'hFFFF) <<< 14;
    s.theta2 = longint'(sign16(offset)) <<< 14;
    s.p11 = P_RESET;
    s.p12 = 0;
    s.p22 = P_RESET;
    s.tag = tag;
    s.loaded = 1;
    return s;
  endfunction

  function automatic int leading_one(input longint value);
    for (int i = 62; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  function automatic longint newton_step(input longint mantissa, input longint r);
    longint q;
    longint t;
    longint next;
    q = (mantissa * r) >>> 23;
    t = (longint'(1) <<< 25) - q;
    next = (r * t) >>> 24;
    if (next > (longint'(1) <<< 24) - 1)
      next = (longint'(1) <<< 24) - 1;
    return next;
  endfunction

  // multiplication by 1 + 2^-m + 2^-2m + 2^-3m
  function automatic longint divide_by_lambda(input longint p, input int m);
    return sat(p + (p >>> m) + (p >>> (2 * m)) + (p >>> (3 * m)), 32);
  endfunction

  // one update with LG word x (raw Q13.2) and HG value y; returns 1 when bounded
  function automatic bit rls_update(inout rls_state_t s, input int x_word, input int y,
                                    input int lambda_m);
    longint x;
    longint a;
    longint b;
    longint e;
    longint d;
    longint mantissa;
    longint r0;
    longint r1;
    longint r2;
    longint k1;
    longint k2;
    longint theta1;
    longint theta2;
    longint p11;
    longint p12;
    longint p22;
    longint q11;
    longint q12;
    longint q22;
    int lead;
    int shift;
    int m;
    int index;

    m = effective_m(lambda_m);
    x = longint'(sign16(x_word));
    a = sat(((s.p11 * x) >>> 15) + (s.p12 >>> 5), 32);
    b = sat(((s.p12 * x) >>> 15) + (s.p22 >>> 5), 32);
    e = sat((longint'(y) <<< 8) - ((s.theta1 * x) >>> 20) - (s.theta2 >>> 10), 24);

    d = ((longint'(1) <<< 21) - (longint'(1) <<< (21 - m))) + ((a * x) >>> 10) + b;
    if (d < D_FLOOR)
      d = D_FLOOR;
    lead = leading_one(d);
    if (lead <= 23)
      mantissa = d <<< (23 - lead);
    else
      mantissa = d >>> (lead - 23);
    shift = lead - 21;
    index = int'((mantissa >>> 15) & 64'hFF);

    r0 = longint'(seed_row(index)) <<< 8;
    r1 = newton_step(mantissa, r0);
    r2 = newton_step(mantissa, r1);

    k1 = sat((a * r2) >>> (19 + shift), 32);
    k2 = sat((b * r2) >>> (19 + shift), 32);

    theta1 = sat(s.theta1 + ((k1 * e) >>> 16), 32);
    theta2 = sat(s.theta2 + ((k2 * e) >>> 16), 32);

    p11 = sat(s.p11 - ((k1 * a) >>> 21), 32);
    p12 = sat(s.p12 - ((k1 * b) >>> 21), 32);
    p22 = sat(s.p22 - ((k2 * b) >>> 21), 32);

    q11 = divide_by_lambda(p11, m);
    q12 = divide_by_lambda(p12, m);
    q22 = divide_by_lambda(p22, m);

    s.theta1 = theta1;
    s.theta2 = theta2;
    if (q11 > P_BOUND || q22 > P_BOUND) begin
      s.p11 = p11;
      s.p12 = p12;
      s.p22 = p22;
      return 1;
    end
    s.p11 = q11;
    s.p12 = q12;
    s.p22 = q22;
    return 0;
  endfunction

  // estimate trace entry
  function automatic logic [63:0] trace_entry(input int chan, input bit reload, input int hg,
                                              input int lg, input int gain, input int offset);
    logic [63:0] entry;
    entry = '0;
    entry[2:0] = chan[2:0];
    entry[3] = reload;
    entry[15:4] = hg[11:0];
    entry[31:16] = lg[15:0];
    entry[47:32] = gain[15:0];
    entry[63:48] = offset[15:0];
    return entry;
  endfunction

  // xorshift generator, state kept by the caller
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
