// BF16 multiply-add lane with one running sum per operation slot.
module core_lane
  import mti_pkg::SLOTS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_valid,
  input  logic [2:0]  step_slot,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        result_valid,
  output logic [2:0]  result_slot,
  output logic [15:0] result
);

  // CLASS CODES
  // An empty sum is kept as a finite one with a zero exponent and significand,
  // which gives exactly the result of adding to an empty sum.
  localparam logic [1:0] FINITE = 2'd0;
  localparam logic [1:0] NAN = 2'd1;
  localparam logic [1:0] PLUS_INF = 2'd2;
  localparam logic [1:0] MINUS_INF = 2'd3;

  function automatic logic [1:0] merge_class(input logic [1:0] sum, input logic [1:0] product);
    if (sum == NAN || product == NAN)
      return NAN;
    if (sum[1] && product[1] && sum[0] != product[0])
      return NAN;
    if (sum[1])
      return sum;
    return product;
  endfunction

  function automatic logic [5:0] saturate_shift(input logic [8:0] distance);
    return (distance[8:6] != 3'd0) ? 6'h3F : distance[5:0];
  endfunction

  // Tree count of leading zeros; the count is meaningless for a zero value.
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0] count [64];
    found = value;
    for (int i = 0; i < 64; i++)
      count[i] = 6'd0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        count[i] = found[2*i+1] ? count[2*i+1] : (count[2*i] | 6'(1 << level));
        found[i] = found[2*i+1] | found[2*i];
      end
    end
    return count[0];
  endfunction

  // P3 INPUT DECODE
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       product_nan;
  logic       product_inf;
  logic       product_zero;
  logic       product_sign;
  logic [1:0] product_class;

  assign a_zero = a[14:7] == 8'h00;
  assign b_zero = b[14:7] == 8'h00;
  assign a_inf = a[14:7] == 8'hFF && a[6:0] == 7'd0;
  assign b_inf = b[14:7] == 8'hFF && b[6:0] == 7'd0;
  assign a_nan = a[14:7] == 8'hFF && a[6:0] != 7'd0;
  assign b_nan = b[14:7] == 8'hFF && b[6:0] != 7'd0;

  assign product_nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign product_inf = a_inf | b_inf;
  assign product_zero = a_zero | b_zero;
  assign product_sign = a[15] ^ b[15];

  always_comb begin
    if (product_nan)
      product_class = NAN;
    else if (product_inf)
      product_class = product_sign ? MINUS_INF : PLUS_INF;
    else
      product_class = FINITE;
  end

  // P3 PARTIAL PRODUCTS
  // The significand product is split on the low four bits of b so that each
  // half fits in P3 and P4 only adds them.
  logic [11:0] low_product;
  logic [11:0] high_product;

  assign low_product = {1'b1, a[6:0]} * b[3:0];
  assign high_product = {1'b1, a[6:0]} * {1'b1, b[6:4]};

  // P3 TO P4
  // A zero product gets a zero significand and exponent, so it leaves the
  // exponent and the significand of the sum unchanged.
  logic        p4_valid;
  logic [2:0]  p4_slot;
  logic        p4_first;
  logic        p4_last;
  logic        p4_forward;
  logic [11:0] p4_low;
  logic [11:0] p4_high;
  logic [8:0]  p4_exponent;
  logic [1:0]  p4_class;
  logic        p4_sign;

  always_ff @(posedge clk) begin
    p4_slot <= step_slot;
    p4_first <= step_first;
    p4_last <= step_last;
    p4_forward <= step_valid & p4_valid & (p4_slot == step_slot) & ~step_first;
    p4_low <= product_zero ? 12'd0 : low_product;
    p4_high <= product_zero ? 12'd0 : high_product;
    p4_exponent <= product_zero ? 9'd0 : {1'b0, a[14:7]} + {1'b0, b[14:7]};
    p4_class <= product_class;
    p4_sign <= product_sign;
  end

  // SLOT SUM STORAGE
  logic [SLOTS-1:0] stored;                       // written since reset
  logic [1:0]       class_store [SLOTS];
  logic [8:0]       exponent_store [SLOTS];
  logic [33:0]      sum_store [SLOTS];

  logic             p5_valid;
  logic [2:0]       p5_slot;
  logic [8:0]       p5_exponent;
  logic [1:0]       new_class;
  logic [33:0]      new_sum;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        write;
    logic        slot_clk;
    logic        slot_stored;
    logic [1:0]  slot_class;
    logic [8:0]  slot_exponent;
    logic [33:0] slot_sum;

    assign write = p5_valid && p5_slot == 3'(slot);

    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n)
        slot_stored <= 1'b0;
      else
        slot_stored <= 1'b1;
    end

    always_ff @(posedge slot_clk) begin
      slot_class <= new_class;
      slot_exponent <= p5_exponent;
      slot_sum <= new_sum;
    end

    assign stored[slot] = slot_stored;
    assign class_store[slot] = slot_class;
    assign exponent_store[slot] = slot_exponent;
    assign sum_store[slot] = slot_sum;
  end

  // P4 PRODUCT
  logic [15:0] product;

  assign product = {p4_high, 4'd0} + {4'd0, p4_low};

  // P4 SUM OF THE SLOT
  // A step of the same slot one cycle ahead passes its new sum straight into
  // the working register. The select sits here rather than in P5 so that the
  // fanout of its control stays off the accumulate loop.
  logic        start_empty;
  logic [1:0]  base_class;
  logic [8:0]  base_exponent;
  logic [33:0] base_sum;
  logic [8:0]  old_exponent;

  assign start_empty = p4_first | ~stored[p4_slot];
  assign base_class = start_empty ? FINITE : class_store[p4_slot];
  assign base_exponent = start_empty ? 9'd0 : exponent_store[p4_slot];
  assign base_sum = start_empty ? 34'd0 : sum_store[p4_slot];
  assign old_exponent = p4_forward ? p5_exponent : base_exponent;

  // P4 EXPONENT COMPARE
  logic [9:0] sum_ahead;
  logic [8:0] product_ahead;
  logic       sum_larger;

  assign sum_ahead = {1'b0, old_exponent} - {1'b0, p4_exponent};
  assign product_ahead = p4_exponent - old_exponent;
  assign sum_larger = ~sum_ahead[9];

  // P4 TO P5
  logic        p5_last;
  logic [5:0]  p5_sum_shift;
  logic [5:0]  p5_product_shift;
  logic [15:0] p5_product;
  logic [1:0]  p5_product_class;
  logic        p5_negative;
  logic [1:0]  p5_work_class;
  logic [33:0] p5_work_sum;

  always_ff @(posedge clk) begin
    p5_slot <= p4_slot;
    p5_last <= p4_last;
    p5_exponent <= sum_larger ? old_exponent : p4_exponent;
    p5_sum_shift <= sum_larger ? 6'd0 : saturate_shift(product_ahead);
    p5_product_shift <= sum_larger ? saturate_shift(sum_ahead[8:0]) : 6'd0;
    p5_product <= product;
    p5_product_class <= p4_class;
    p5_negative <= p4_sign;
    p5_work_class <= p4_forward ? new_class : base_class;
    p5_work_sum <= p4_forward ? new_sum : base_sum;
  end

  // P5 ACCUMULATE
  // The product magnitude is aligned before its sign is applied, and the
  // negation is an inversion with a carry into the adder.
  logic [33:0] aligned_sum;
  logic [23:0] aligned_product;
  logic [33:0] addend;

  assign aligned_sum = $signed(p5_work_sum) >>> p5_sum_shift;
  assign aligned_product = {p5_product, 8'd0} >> p5_product_shift;
  assign addend = {10'd0, aligned_product} ^ {34{p5_negative}};
  assign new_sum = 34'(({aligned_sum, 1'b1} + {addend, p5_negative}) >> 1);
  assign new_class = merge_class(p5_work_class, p5_product_class);

  // P5 TO P6
  logic        p6_valid;
  logic [2:0]  p6_slot;
  logic        p6_last;
  logic [8:0]  p6_exponent;
  logic [1:0]  p6_class;
  logic [33:0] p6_sum;

  always_ff @(posedge clk) begin
    p6_slot <= p5_slot;
    p6_last <= p5_last;
    p6_exponent <= p5_exponent;
    p6_class <= new_class;
    p6_sum <= new_sum;
  end

  // P6 NORMALIZE
  logic        negative;
  logic [33:0] magnitude;
  logic [5:0]  shift_left;
  logic [9:0]  biased_exponent;

  assign negative = p6_sum[33];
  assign magnitude = negative ? -p6_sum : p6_sum;
  assign shift_left = leading_zeros({magnitude, 30'd0});
  assign biased_exponent = {1'b0, p6_exponent} - 10'd116;

  // P6 TO P7
  logic        p7_valid;
  logic [2:0]  p7_slot;
  logic [1:0]  p7_class;
  logic        p7_zero;
  logic        p7_negative;
  logic [33:0] p7_magnitude;
  logic [5:0]  p7_shift;
  logic [9:0]  p7_exponent;

  always_ff @(posedge clk) begin
    p7_slot <= p6_slot;
    p7_class <= p6_class;
    p7_zero <= p6_sum == 34'd0;
    p7_negative <= negative;
    p7_magnitude <= magnitude;
    p7_shift <= shift_left;
    p7_exponent <= biased_exponent;
  end

  // P7 ROUND
  // The biased exponent is k + E - 149 with k = 33 - shift, and both it and
  // its successor are formed beside the shifter, so the carry out of rounding
  // only selects.
  logic [32:0] normalized;
  logic        round_up;
  logic [7:0]  rounded;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent_carry;
  logic [9:0]  final_exponent;
  logic [15:0] packed_value;

  assign normalized = 33'(p7_magnitude << p7_shift);
  assign round_up = normalized[25] & (normalized[26] | (normalized[24:0] != 25'd0));
  assign rounded = {1'b0, normalized[32:26]} + {7'd0, round_up};
  assign exponent_plain = p7_exponent - {4'd0, p7_shift};
  assign exponent_carry = p7_exponent - {4'd0, p7_shift} + 10'd1;
  assign final_exponent = rounded[7] ? exponent_carry : exponent_plain;

  // P7 PACK
  always_comb begin
    if (p7_class == NAN)
      packed_value = 16'h7FC0;
    else if (p7_class == PLUS_INF)
      packed_value = 16'h7F80;
    else if (p7_class == MINUS_INF)
      packed_value = 16'hFF80;
    else if (p7_zero || $signed(final_exponent) <= 10'sd0)
      packed_value = 16'h0000;
    else if ($signed(final_exponent) >= 10'sd255)
      packed_value = {p7_negative, 15'h7F80};
    else
      packed_value = {p7_negative, final_exponent[7:0], rounded[6:0]};
  end

  // P7 TO OUTPUT
  always_ff @(posedge clk) begin
    result_slot <= p7_slot;
    result <= packed_value;
  end

  // STEP VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      p4_valid <= step_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid & p6_last;
      result_valid <= p7_valid;
    end
  end

endmodule
