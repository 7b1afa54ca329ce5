// Outbound FIFO of eight words with a credit-counted output register.
module core_out_fifo #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // P8 ENTRY, UP TO TWO WORDS
  input  logic              push0,
  input  logic [WIDTH-1:0]  data0,
  input  logic              push1,          // only together with push0
  input  logic [WIDTH-1:0]  data1,

  // PORT
  input  logic              credit,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,

  output logic              freed           // a word left the FIFO for the output register
);

  localparam int DEPTH = 8;

  // CREDITS
  logic       credit_in;
  logic [3:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_in <= credit;
      credits <= credits + {3'd0, credit_in} - {3'd0, send};
    end
  end

  // OCCUPANCY
  // A word that finds the FIFO empty goes straight to the output register.
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       stored;
  logic       bypass;
  logic       store0;
  logic [2:0] position1;

  assign stored = count != 4'd0;
  assign send = (credits != 4'd0) & (stored | push0);
  assign bypass = send & ~stored;
  assign store0 = push0 & ~bypass;
  assign position1 = write_pointer + {2'd0, store0};
  assign freed = send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, store0} + {2'd0, push1};
      read_pointer <= read_pointer + {2'd0, send & stored};
      count <= count + {3'd0, store0} + {3'd0, push1} - {3'd0, send & stored};
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take0;
    logic take1;
    logic entry_clk;

    assign take0 = store0 & (write_pointer == 3'(e));
    assign take1 = push1 & (position1 == 3'(e));

    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (take0 | take1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk)
      word <= take1 ? data1 : data0;

    assign entry[e] = word;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= send;
      if (send)
        out_data <= stored ? entry[read_pointer] : data0;
    end
  end

endmodule
