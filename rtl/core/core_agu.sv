// Next operand and destination addresses of the slot that issued in the last cycle.
module core_agu
  import mti_pkg::*;
(
  input  logic [SLOTS-1:0]       iss_select,     // one-hot slot of the issued step
  input  logic                   iss_last,
  input  logic [7:0]             iss_a_addr,
  input  logic                   iss_a_half,
  input  logic [7:0]             iss_b_addr,
  input  logic                   iss_b_half,
  input  logic [7:0]             iss_d_addr,
  input  logic                   iss_d_half,
  input  logic [SLOTS-1:0][7:0]  a_stride,
  input  logic [SLOTS-1:0][7:0]  b_stride,
  input  logic [SLOTS-1:0][7:0]  d_stride,

  output logic [SLOTS-1:0]       advance_select,
  output logic [7:0]             advance_a_addr,
  output logic                   advance_a_half,
  output logic [7:0]             advance_b_addr,
  output logic                   advance_b_half,
  output logic [7:0]             advance_d_addr,
  output logic                   advance_d_half
);

  // At 2 lanes a 64-bit word holds two vectors, low half first, and the address
  // moves on after the high half. Addresses wrap at 256.
  function automatic logic [8:0] step_address(input logic [7:0] address, input logic half,
                                              input logic [7:0] stride);
    if (LANES != 2)
      return {address + stride, 1'b0};
    if (half)
      return {address + stride, 1'b0};
    return {address, 1'b1};
  endfunction

  logic [7:0] a_step;
  logic [7:0] b_step;
  logic [7:0] d_step;

  always_comb begin
    a_step = 8'd0;
    b_step = 8'd0;
    d_step = 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      a_step = a_step | ({8{iss_select[s]}} & a_stride[s]);
      b_step = b_step | ({8{iss_select[s]}} & b_stride[s]);
      d_step = d_step | ({8{iss_select[s]}} & d_stride[s]);
    end
  end

  assign advance_select = iss_select;
  assign {advance_a_addr, advance_a_half} = step_address(iss_a_addr, iss_a_half, a_step);
  assign {advance_b_addr, advance_b_half} = step_address(iss_b_addr, iss_b_half, b_step);

  // The destination moves once per result.
  always_comb begin
    if (iss_last)
      {advance_d_addr, advance_d_half} = step_address(iss_d_addr, iss_d_half, d_step);
    else
      {advance_d_addr, advance_d_half} = {iss_d_addr, iss_d_half};
  end

endmodule
