// Pass-through FIFO of one outbound channel, written by both inbound channels.
module spine_pass_fifo #(
  parameter int WIDTH = 37,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  not_empty,
  output logic [WIDTH-1:0]      head
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR:0]       write_ptr;
  logic [PTR:0]       second_ptr;     // place of the channel 1 word
  logic [PTR:0]       read_ptr;
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign second_ptr = write_ptr + {{PTR{1'b0}}, push[0]};

  // ENTRIES
  // Channel 0 takes the first free place when both channels write in one cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_first;
    logic             write_second;
    logic [WIDTH-1:0] value;

    assign write_first = push[0] && (write_ptr[PTR-1:0] == PTR'(i));
    assign write_second = push[1] && (second_ptr[PTR-1:0] == PTR'(i));

    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= write_first ? push_data[0] : push_data[1];
    end

    assign entry[i] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      write_ptr <= second_ptr + {{PTR{1'b0}}, push[1]};
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign not_empty = write_ptr != read_ptr;
  assign head = entry[read_ptr[PTR-1:0]];

endmodule
