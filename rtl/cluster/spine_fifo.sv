// Clock-gated FIFO with one write port and one read port.
module spine_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,        // write the free entry at the write pointer
  input  logic             push,        // and keep it
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR:0]       write_ptr;      // extra bit tells full from empty
  logic [PTR:0]       read_ptr;
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic [WIDTH-1:0] value;

    assign entry_write = load && (write_ptr[PTR-1:0] == PTR'(i));

    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign not_empty = write_ptr != read_ptr;
  assign head = entry[read_ptr[PTR-1:0]];

endmodule
