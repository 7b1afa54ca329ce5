// Compute core: eight operation slots, eight SRAM banks and the BF16 lanes.
module mti_core
  import mti_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out,

  // QUEUE WRITES
  input  logic         qin0_valid,
  input  logic [1:0]   qin0_queue,
  input  logic [31:0]  qin0_data,
  input  logic         qin1_valid,
  input  logic [1:0]   qin1_queue,
  input  logic [31:0]  qin1_data,
  output logic [7:0]   qcredit,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [2:0]   desc_slot,
  input  logic [127:0] desc_data,
  output logic [7:0]   desc_done,

  // RESULTS
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [4:0]   res_tag,
  output logic         res_chan,
  input  logic         res_credit,

  // STATUS
  output logic [7:0]   stat_busy,
  output logic         stat_issue,
  output logic         stat_err_busy,
  output logic         stat_err_bad,

  // CASCADE
  input  logic         cin_valid,
  input  logic [31:0]  cin_data,
  output logic         cin_credit,
  output logic         cout_valid,
  output logic [31:0]  cout_data,
  input  logic         cout_credit
);

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_QUEUE = 2'd1;
  localparam logic [1:0] SRC_CASCADE = 2'd2;
  localparam logic [15:0] BF16_ONE = 16'h3F80;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // SLOTS
  logic [SLOTS-1:0]       grant;
  logic [SLOTS-1:0]       issuing;
  logic [SLOTS-1:0]       last_step;
  logic [SLOTS-1:0]       last_result;
  logic [SLOTS-1:0]       first_step;
  logic [SLOTS-1:0][1:0]  a_src;
  logic [SLOTS-1:0][2:0]  a_bank;
  logic [SLOTS-1:0][1:0]  a_queue;
  logic [SLOTS-1:0][1:0]  b_src;
  logic [SLOTS-1:0][2:0]  b_bank;
  logic [SLOTS-1:0][1:0]  b_queue;
  logic [SLOTS-1:0][1:0]  dst;
  logic [SLOTS-1:0][2:0]  d_bank;
  logic [SLOTS-1:0][4:0]  tag;
  logic [SLOTS-1:0]       chan;
  logic [SLOTS-1:0][7:0]  a_stride;
  logic [SLOTS-1:0][7:0]  b_stride;
  logic [SLOTS-1:0][7:0]  d_stride;
  logic [SLOTS-1:0][7:0]  a_addr;
  logic [SLOTS-1:0]       a_half;
  logic [SLOTS-1:0][7:0]  b_addr;
  logic [SLOTS-1:0]       b_half;
  logic [SLOTS-1:0][7:0]  d_addr;
  logic [SLOTS-1:0]       d_half;
  logic [4:0]             flushing;

  logic [SLOTS-1:0]       advance_select;
  logic [7:0]             advance_a_addr;
  logic                   advance_a_half;
  logic [7:0]             advance_b_addr;
  logic                   advance_b_half;
  logic [7:0]             advance_d_addr;
  logic                   advance_d_half;

  logic                   final_valid;
  logic [2:0]             result_slot;

  core_desc_table u_desc_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_data      (desc_data),
    .grant          (grant),
    .advance_select (advance_select),
    .advance_a_addr (advance_a_addr),
    .advance_a_half (advance_a_half),
    .advance_b_addr (advance_b_addr),
    .advance_b_half (advance_b_half),
    .advance_d_addr (advance_d_addr),
    .advance_d_half (advance_d_half),
    .final_valid    (final_valid),
    .final_slot     (result_slot),
    .issuing        (issuing),
    .last_step      (last_step),
    .last_result    (last_result),
    .first_step     (first_step),
    .a_src          (a_src),
    .a_bank         (a_bank),
    .a_queue        (a_queue),
    .b_src          (b_src),
    .b_bank         (b_bank),
    .b_queue        (b_queue),
    .dst            (dst),
    .d_bank         (d_bank),
    .tag            (tag),
    .chan           (chan),
    .a_stride       (a_stride),
    .b_stride       (b_stride),
    .d_stride       (d_stride),
    .a_addr         (a_addr),
    .a_half         (a_half),
    .b_addr         (b_addr),
    .b_half         (b_half),
    .d_addr         (d_addr),
    .d_half         (d_half),
    .flushing       (flushing),
    .desc_done      (desc_done),
    .stat_busy      (stat_busy),
    .stat_err_busy  (stat_err_busy),
    .stat_err_bad   (stat_err_bad)
  );

  // PICK (P0)
  logic [4:0][3:0]  unclaimed;
  logic             freed_res;
  logic             freed_cascade;
  logic             iss_valid;
  logic [SLOTS-1:0] iss_select;
  logic [2:0]       iss_slot;
  logic             iss_first;
  logic             iss_last;
  logic             iss_last_result;
  logic [1:0]       iss_a_src;
  logic [2:0]       iss_a_bank;
  logic [1:0]       iss_a_queue;
  logic [7:0]       iss_a_addr;
  logic             iss_a_half;
  logic [1:0]       iss_b_src;
  logic [2:0]       iss_b_bank;
  logic [1:0]       iss_b_queue;
  logic [7:0]       iss_b_addr;
  logic             iss_b_half;
  logic [7:0]       iss_d_addr;
  logic             iss_d_half;
  logic             write_valid;
  logic [2:0]       write_bank;
  logic [7:0]       write_addr;
  logic             write_pair;

  core_picker u_picker (
    .clk             (clk),
    .rst_n           (reset_n),
    .issuing         (issuing),
    .last_step       (last_step),
    .last_result     (last_result),
    .first_step      (first_step),
    .a_src           (a_src),
    .a_bank          (a_bank),
    .a_queue         (a_queue),
    .b_src           (b_src),
    .b_bank          (b_bank),
    .b_queue         (b_queue),
    .dst             (dst),
    .d_bank          (d_bank),
    .a_addr          (a_addr),
    .a_half          (a_half),
    .b_addr          (b_addr),
    .b_half          (b_half),
    .d_addr          (d_addr),
    .d_half          (d_half),
    .qin0_valid      (qin0_valid),
    .qin0_queue      (qin0_queue),
    .qin1_valid      (qin1_valid),
    .qin1_queue      (qin1_queue),
    .cin_valid       (cin_valid),
    .flushing        (flushing),
    .freed_res       (freed_res),
    .freed_cascade   (freed_cascade),
    .grant           (grant),
    .unclaimed       (unclaimed),
    .iss_valid       (iss_valid),
    .iss_select      (iss_select),
    .iss_slot        (iss_slot),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_last_result (iss_last_result),
    .iss_a_src       (iss_a_src),
    .iss_a_bank      (iss_a_bank),
    .iss_a_queue     (iss_a_queue),
    .iss_a_addr      (iss_a_addr),
    .iss_a_half      (iss_a_half),
    .iss_b_src       (iss_b_src),
    .iss_b_bank      (iss_b_bank),
    .iss_b_queue     (iss_b_queue),
    .iss_b_addr      (iss_b_addr),
    .iss_b_half      (iss_b_half),
    .iss_d_addr      (iss_d_addr),
    .iss_d_half      (iss_d_half),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_pair      (write_pair)
  );

  // ADDRESS WRITE-BACK (P1)
  core_agu u_agu (
    .iss_select     (iss_select),
    .iss_last       (iss_last),
    .iss_a_addr     (iss_a_addr),
    .iss_a_half     (iss_a_half),
    .iss_b_addr     (iss_b_addr),
    .iss_b_half     (iss_b_half),
    .iss_d_addr     (iss_d_addr),
    .iss_d_half     (iss_d_half),
    .a_stride       (a_stride),
    .b_stride       (b_stride),
    .d_stride       (d_stride),
    .advance_select (advance_select),
    .advance_a_addr (advance_a_addr),
    .advance_a_half (advance_a_half),
    .advance_b_addr (advance_b_addr),
    .advance_b_half (advance_b_half),
    .advance_d_addr (advance_d_addr),
    .advance_d_half (advance_d_half)
  );

  // QUEUES (P1 READ-OUT)
  logic                          pop_a_valid;
  logic                          pop_b_valid;
  logic [2:0]                    pop_a_queue;
  logic [2:0]                    pop_b_queue;
  // At 3 lanes bits 63:48 of the two words are padding.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32*WORDS_PER_STEP-1:0]  a_words;
  logic [32*WORDS_PER_STEP-1:0]  b_words;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pop_a_valid = iss_valid & ((iss_a_src == SRC_QUEUE) | (iss_a_src == SRC_CASCADE));
  assign pop_b_valid = iss_valid & ((iss_b_src == SRC_QUEUE) | (iss_b_src == SRC_CASCADE));
  assign pop_a_queue = (iss_a_src == SRC_CASCADE) ? 3'd4 : {1'b0, iss_a_queue};
  assign pop_b_queue = (iss_b_src == SRC_CASCADE) ? 3'd4 : {1'b0, iss_b_queue};

  core_queues u_queues (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .qin0_valid  (qin0_valid),
    .qin0_queue  (qin0_queue),
    .qin0_data   (qin0_data),
    .qin1_valid  (qin1_valid),
    .qin1_queue  (qin1_queue),
    .qin1_data   (qin1_data),
    .cin_valid   (cin_valid),
    .cin_data    (cin_data),
    .pop_a_valid (pop_a_valid),
    .pop_a_queue (pop_a_queue),
    .pop_b_valid (pop_b_valid),
    .pop_b_queue (pop_b_queue),
    .flushing    (flushing),
    .unclaimed   (unclaimed),
    .a_words     (a_words),
    .b_words     (b_words),
    .qcredit     (qcredit),
    .cin_credit  (cin_credit)
  );

  // BANKS (P1 ADDRESS, P2 DATA, P8 WRITE)
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic [63:0] write_data;

  core_banks u_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_a_valid (iss_valid & (iss_a_src == SRC_BANK)),
    .read_a_bank  (iss_a_bank),
    .read_a_addr  (iss_a_addr),
    .read_b_valid (iss_valid & (iss_b_src == SRC_BANK)),
    .read_b_bank  (iss_b_bank),
    .read_b_addr  (iss_b_addr),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .a_word       (a_word),
    .b_word       (b_word)
  );

  // OPERAND SELECT (P2)
  logic       p2_valid;
  logic [2:0] p2_slot;
  logic       p2_first;
  logic       p2_last;
  logic [1:0] p2_a_src;
  logic       p2_a_half;
  logic [1:0] p2_b_src;
  logic       p2_b_half;

  always_ff @(posedge clk) begin
    if (!reset_n)
      p2_valid <= 1'b0;
    else
      p2_valid <= iss_valid;
  end

  always_ff @(posedge clk) begin
    p2_slot <= iss_slot;
    p2_first <= iss_first;
    p2_last <= iss_last;
    p2_a_src <= iss_a_src;
    p2_b_src <= iss_b_src;
  end

  if (LANES == 2) begin : g_halves
    always_ff @(posedge clk) begin
      p2_a_half <= iss_a_half;
      p2_b_half <= iss_b_half;
    end
  end else begin : g_whole
    assign p2_a_half = 1'b0;
    assign p2_b_half = 1'b0;
  end

  // At 2 lanes a bank word holds two vectors, low half first.
  function automatic logic [VEC_BITS-1:0] operand(input logic [1:0] src, input logic half,
                                                  input logic [63:0] bank_word,
                                                  input logic [VEC_BITS-1:0] queue_words);
    if (src == SRC_BANK)
      return (LANES == 2 && half) ? VEC_BITS'(bank_word >> 32) : VEC_BITS'(bank_word);
    if (src == SRC_QUEUE || src == SRC_CASCADE)
      return queue_words;
    return {LANES{BF16_ONE}};
  endfunction

  // LANE INPUTS (P3)
  logic                 p3_valid;
  logic [2:0]           p3_slot;
  logic                 p3_first;
  logic                 p3_last;
  logic [VEC_BITS-1:0]  p3_a;
  logic [VEC_BITS-1:0]  p3_b;

  always_ff @(posedge clk) begin
    if (!reset_n)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  always_ff @(posedge clk) begin
    p3_slot <= p2_slot;
    p3_first <= p2_first;
    p3_last <= p2_last;
    p3_a <= operand(p2_a_src, p2_a_half, a_word, a_words[VEC_BITS-1:0]);
    p3_b <= operand(p2_b_src, p2_b_half, b_word, b_words[VEC_BITS-1:0]);
  end

  // LANES (P3 TO P8)
  // Every lane runs the same steps, so lane 0's valid and slot speak for all.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][2:0]  lane_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [VEC_BITS-1:0]    lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    core_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .step_valid   (p3_valid),
      .step_slot    (p3_slot),
      .step_first   (p3_first),
      .step_last    (p3_last),
      .a            (p3_a[16*l +: 16]),
      .b            (p3_b[16*l +: 16]),
      .result_valid (lane_valid[l]),
      .result_slot  (lane_slot[l]),
      .result       (lane_result[16*l +: 16])
    );
  end

  assign result_slot = lane_slot[0];

  // LAST RESULT OF AN OPERATION
  // Results of one slot leave in issue order, so the final step is followed
  // through the pipeline to tell its result from the earlier ones.
  logic [6:0] final_line;

  always_ff @(posedge clk) begin
    if (!reset_n)
      final_line <= '0;
    else
      final_line <= {final_line[5:0], iss_valid & iss_last & iss_last_result};
  end

  assign final_valid = lane_valid[0] & final_line[6];

  // RESULTS (P8)
  core_result u_result (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .result_valid  (lane_valid[0]),
    .result_slot   (result_slot),
    .result        (lane_result),
    .dst           (dst),
    .tag           (tag),
    .chan          (chan),
    .write_valid   (write_valid),
    .write_pair    (write_pair),
    .write_data    (write_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .res_chan      (res_chan),
    .res_credit    (res_credit),
    .cout_valid    (cout_valid),
    .cout_data     (cout_data),
    .cout_credit   (cout_credit),
    .freed_res     (freed_res),
    .freed_cascade (freed_cascade)
  );

  // STEP COUNT OUTPUT
  always_ff @(posedge clk) begin
    if (!reset_n)
      stat_issue <= 1'b0;
    else
      stat_issue <= grant != '0;
  end

endmodule
