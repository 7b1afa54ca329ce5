// Mid-spine registers: pass-through words going east and pass-through credits going west.
module spine_relay (
  input  logic            clk,
  input  logic            rst_n,

  // FROM THE LOOKUP REGISTERS
  input  logic [1:0]       lookup_valid,
  input  logic [1:0][1:0]  lookup_kind,
  input  logic [1:0]       lookup_out,
  input  logic [1:0][4:0]  lookup_tag,
  input  logic [1:0][31:0] lookup_data,

  // TO THE MERGE
  output logic [1:0]       pass_valid,
  output logic [1:0]       pass_out,
  output logic [1:0][4:0]  pass_tag,
  output logic [1:0][31:0] pass_data,

  // CREDITS
  input  logic [1:0]       merge_credit,
  output logic [1:0]       pass_credit
);

  localparam logic [1:0] KIND_PASS = 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 2'b00;
      pass_credit <= 2'b00;
    end else begin
      pass_valid[0] <= lookup_valid[0] && (lookup_kind[0] == KIND_PASS);
      pass_valid[1] <= lookup_valid[1] && (lookup_kind[1] == KIND_PASS);
      pass_credit <= merge_credit;
    end
  end

  always_ff @(posedge clk) begin
    pass_out <= lookup_out;
    pass_tag <= lookup_tag;
    pass_data <= lookup_data;
  end

endmodule
