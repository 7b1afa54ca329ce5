// P8 result steering: bank write data, the fabric result port and the cascade output.
module core_result
  import mti_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // P8 RESULT OF THE LANES
  input  logic                    result_valid,
  input  logic [2:0]              result_slot,
  input  logic [VEC_BITS-1:0]     result,

  // SLOT FIELDS
  input  logic [SLOTS-1:0][1:0]   dst,
  input  logic [SLOTS-1:0][4:0]   tag,
  input  logic [SLOTS-1:0]        chan,

  // BANK WRITE OF THIS CYCLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    write_valid,    // both read at 2 lanes only
  input  logic                    write_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]             write_data,

  // RESULT PORT
  output logic                    res_valid,
  output logic [31:0]             res_data,
  output logic [4:0]              res_tag,
  output logic                    res_chan,
  input  logic                    res_credit,

  // CASCADE OUTPUT
  output logic                    cout_valid,
  output logic [31:0]             cout_data,
  input  logic                    cout_credit,

  output logic                    freed_res,
  output logic                    freed_cascade
);

  localparam logic [1:0] DST_BANK = 2'd0;
  localparam logic [1:0] DST_FABRIC = 2'd1;
  localparam logic [1:0] DST_CASCADE = 2'd2;

  // DESTINATION OF THE RESULT
  logic [1:0] result_dst;
  logic       to_res;
  logic       to_cascade;

  assign result_dst = dst[result_slot];
  assign to_res = result_valid & (result_dst == DST_FABRIC);
  assign to_cascade = result_valid & (result_dst == DST_CASCADE);

  // FABRIC WORDS
  // A vector of 3 or 4 lanes is two words, low half first, padded with zeros.
  logic [63:0] vector;
  logic [31:0] word0;
  logic [31:0] word1;

  assign vector = 64'(result);
  assign word0 = vector[31:0];
  assign word1 = vector[63:32];

  // BANK WRITE DATA
  if (LANES == 2) begin : g_pair
    // The SRAM has no write mask, so result 2j waits here for result 2j + 1 and
    // both are written as one word. Each slot keeps its own waiting result.
    logic [SLOTS-1:0][31:0] held;
    logic                   to_bank;

    assign to_bank = result_valid & (result_dst == DST_BANK);

    for (genvar s = 0; s < SLOTS; s++) begin : g_held
      logic take;
      logic held_clk;

      assign take = to_bank & ~write_valid & (result_slot == 3'(s));

      mti_clock_gate u_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      logic [31:0] word;

      always_ff @(posedge held_clk)
        word <= word0;

      assign held[s] = word;
    end

    assign write_data = write_pair ? {word0, held[result_slot]} : {32'd0, word0};
  end else begin : g_whole
    assign write_data = vector;
  end

  // OUTBOUND FIFOS
  localparam bit TWO_WORDS = WORDS_PER_STEP == 2;

  logic [37:0] res_word;

  core_out_fifo #(
    .WIDTH (38)
  ) u_res_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push0     (to_res),
    .data0     ({chan[result_slot], tag[result_slot], word0}),
    .push1     (to_res & TWO_WORDS),
    .data1     ({chan[result_slot], tag[result_slot], word1}),
    .credit    (res_credit),
    .out_valid (res_valid),
    .out_data  (res_word),
    .freed     (freed_res)
  );

  assign {res_chan, res_tag, res_data} = res_word;

  core_out_fifo #(
    .WIDTH (32)
  ) u_cascade_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push0     (to_cascade),
    .data0     (word0),
    .push1     (to_cascade & TWO_WORDS),
    .data1     (word1),
    .credit    (cout_credit),
    .out_valid (cout_valid),
    .out_data  (cout_data),
    .freed     (freed_cascade)
  );

endmodule
