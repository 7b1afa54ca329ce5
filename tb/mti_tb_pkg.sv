package mti_tb_pkg;

  import mti_pkg::*;

  // SUM STATE
  localparam int SUM_EMPTY = 0;
  localparam int SUM_FINITE = 1;
  localparam int SUM_POS_INF = 2;
  localparam int SUM_NEG_INF = 3;
  localparam int SUM_NAN = 4;

  typedef struct {
    int     flag;
    int     exponent;
    longint significand;  // 34-bit two's complement, kept sign-extended
  } sum_t;

  // OPERAND AND DESTINATION CODES
  localparam int SRC_BANK = 0;
  localparam int SRC_QUEUE = 1;
  localparam int SRC_CASCADE = 2;
  localparam int SRC_ONE = 3;
  localparam int DST_BANK = 0;
  localparam int DST_FABRIC = 1;
  localparam int DST_CASCADE = 2;
  localparam int DST_INVALID = 3;

  localparam logic [15:0] BF16_ONE = 16'h3F80;

  typedef struct {
    int core;
    int op;
    int a_src;
    int a_bank;
    int a_queue;
    int b_src;
    int b_bank;
    int b_queue;
    int dst;
    int d_bank;
    int tag;
    int chan;
    int a_addr;
    int b_addr;
    int d_addr;
    int len;
    int count;
    int a_stride;
    int b_stride;
    int d_stride;
  } op_t;

  // ARITHMETIC
  function automatic sum_t sum_empty();
    /*verilator no_inline_task*/
    sum_t sum;
    sum.flag = SUM_EMPTY;
    sum.exponent = 0;
    sum.significand = 0;
    return sum;
  endfunction

  function automatic longint shift_floor(longint value, int amount);
    /*verilator no_inline_task*/
    if (amount > 62)
      amount = 62;
    return value >>> amount;
  endfunction

  function automatic sum_t sum_add(sum_t sum, logic [15:0] a, logic [15:0] b);
    /*verilator no_inline_task*/
    int     ea;
    int     eb;
    int     fa;
    int     fb;
    bit     sign;
    bit     a_zero;
    bit     b_zero;
    bit     a_inf;
    bit     b_inf;
    bit     a_nan;
    bit     b_nan;
    longint magnitude;
    int     ep;
    int     top;
    longint scaled;
    ea = a[14:7];
    eb = b[14:7];
    fa = a[6:0];
    fb = b[6:0];
    sign = a[15] ^ b[15];
    a_zero = (ea == 0);
    b_zero = (eb == 0);
    a_inf = (ea == 255) && (fa == 0);
    b_inf = (eb == 255) && (fb == 0);
    a_nan = (ea == 255) && (fa != 0);
    b_nan = (eb == 255) && (fb != 0);

    if (sum.flag == SUM_NAN)
      return sum;

    // special products
    if (a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero)) begin
      sum.flag = SUM_NAN;
      return sum;
    end
    if (a_inf || b_inf) begin
      if ((sum.flag == SUM_POS_INF && sign) || (sum.flag == SUM_NEG_INF && !sign))
        sum.flag = SUM_NAN;
      else
        sum.flag = sign ? SUM_NEG_INF : SUM_POS_INF;
      return sum;
    end
    if (a_zero || b_zero)
      return sum;
    if (sum.flag == SUM_POS_INF || sum.flag == SUM_NEG_INF)
      return sum;

    // finite product
    magnitude = longint'((128 + fa) * (128 + fb)) <<< 8;
    ep = ea + eb;
    if (sum.flag == SUM_EMPTY) begin
      sum.flag = SUM_FINITE;
      sum.exponent = ep;
      sum.significand = sign ? -magnitude : magnitude;
      return sum;
    end
    top = (sum.exponent > ep) ? sum.exponent : ep;
    scaled = shift_floor(sum.significand, top - sum.exponent);
    magnitude = (top - ep >= 34) ? 0 : (magnitude >> (top - ep));
    sum.significand = sign ? scaled - magnitude : scaled + magnitude;
    sum.exponent = top;
    return sum;
  endfunction

  function automatic logic [15:0] sum_round(sum_t sum);
    /*verilator no_inline_task*/
    longint mag;
    int     top;
    int     biased;
    longint kept;
    bit     round_bit;
    bit     sticky;
    bit     sign;
    case (sum.flag)
      SUM_EMPTY: return 16'h0000;
      SUM_NAN: return 16'h7FC0;
      SUM_POS_INF: return 16'h7F80;
      SUM_NEG_INF: return 16'hFF80;
      default: ;
    endcase
    if (sum.significand == 0)
      return 16'h0000;
    sign = sum.significand < 0;
    mag = sign ? -sum.significand : sum.significand;
    top = 0;
    for (int i = 0; i < 63; i++)
      if (mag[i])
        top = i;
    biased = top + sum.exponent - 149;
    if (top >= 8) begin
      kept = mag >> (top - 7);
      round_bit = mag[top - 8];
      sticky = (top > 8) ? ((mag & ((64'd1 << (top - 8)) - 1)) != 0) : 1'b0;
    end else begin
      kept = mag << (7 - top);
      round_bit = 1'b0;
      sticky = 1'b0;
    end
    if (round_bit && (sticky || kept[0]))
      kept = kept + 1;
    if (kept == 256) begin
      kept = 128;
      biased = biased + 1;
    end
    if (biased >= 255)
      return sign ? 16'hFF80 : 16'h7F80;
    if (biased <= 0)
      return 16'h0000;
    return {sign, biased[7:0], kept[6:0]};
  endfunction

  // VECTORS
  function automatic logic [15:0] lane(logic [63:0] vector, int index);
    /*verilator no_inline_task*/
    return vector[16*index +: 16];
  endfunction

  function automatic logic [63:0] one_vector();
    /*verilator no_inline_task*/
    logic [63:0] vector;
    vector = '0;
    for (int l = 0; l < LANES; l++)
      vector[16*l +: 16] = BF16_ONE;
    return vector;
  endfunction

  // DESCRIPTOR
  function automatic op_t op_default(int core);
    /*verilator no_inline_task*/
    op_t o;
    o.core = core;
    o.op = 0;
    o.a_src = SRC_ONE;
    o.a_bank = 0;
    o.a_queue = 0;
    o.b_src = SRC_ONE;
    o.b_bank = 0;
    o.b_queue = 0;
    o.dst = DST_FABRIC;
    o.d_bank = 0;
    o.tag = 0;
    o.chan = 0;
    o.a_addr = 0;
    o.b_addr = 0;
    o.d_addr = 0;
    o.len = 1;
    o.count = 1;
    o.a_stride = 1;
    o.b_stride = 1;
    o.d_stride = 1;
    return o;
  endfunction

  function automatic logic [127:0] desc_pack(op_t o);
    /*verilator no_inline_task*/
    logic [127:0] d;
    d = '0;
    d[1:0] = 2'(o.op);
    d[3:2] = 2'(o.a_src);
    d[6:4] = 3'(o.a_bank);
    d[8:7] = 2'(o.a_queue);
    d[10:9] = 2'(o.b_src);
    d[13:11] = 3'(o.b_bank);
    d[15:14] = 2'(o.b_queue);
    d[17:16] = 2'(o.dst);
    d[20:18] = 3'(o.d_bank);
    d[25:21] = 5'(o.tag);
    d[26] = 1'(o.chan);
    d[39:32] = 8'(o.a_addr);
    d[47:40] = 8'(o.b_addr);
    d[55:48] = 8'(o.d_addr);
    d[71:64] = 8'(o.len - 1);
    d[95:80] = 16'(o.count - 1);
    d[103:96] = 8'(o.a_stride);
    d[111:104] = 8'(o.b_stride);
    d[119:112] = 8'(o.d_stride);
    return d;
  endfunction

endpackage
