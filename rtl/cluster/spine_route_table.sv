// Route table of one inbound channel: 32 entries indexed by tag, reset to drop.
module spine_route_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // APB SIDE
  input  logic       write,
  input  logic [4:0] index,
  input  logic [7:0] write_data,
  output logic [7:0] read_data,

  // LOOKUP
  input  logic [4:0] lookup_tag,
  output logic [7:0] lookup_entry
);

  logic [31:0]      entry_clk;
  logic [31:0][7:0] entry;
  // ENTRIES
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic       entry_write;
    logic [7:0] value;

    assign entry_write = write && (index == 5'(i));

    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[i] = value;
  end

  assign lookup_entry = entry[lookup_tag];
  assign read_data = entry[index];

endmodule
