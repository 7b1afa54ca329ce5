// East-end merge: pass-through and result FIFOs, outbound arbitration, credits and output registers.
module spine_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             result_grant,
  input  logic             pass_grant,

  // PASS-THROUGH FROM THE MID-SPINE REGISTERS
  input  logic [1:0]       pass_valid,
  input  logic [1:0]       pass_out,
  input  logic [1:0][4:0]  pass_tag,
  input  logic [1:0][31:0] pass_data,
  output logic [1:0]       pass_credit,

  // CORE RESULTS FROM THE STATIONS
  input  logic [7:0]       result_valid,
  input  logic [7:0][37:0] result_word,   // channel, tag, data
  output logic [7:0]       result_credit,

  // CASCADE EXITS OF CORES 3 AND 7
  input  logic [1:0]       cascade_valid,
  input  logic [1:0][31:0] cascade_data,
  output logic [1:0]       cascade_credit,
  input  logic [1:0][4:0]  cascade_tag,
  input  logic [1:0]       cascade_chan,

  // FABRIC OUT
  output logic [1:0][31:0] fout_data,
  output logic [1:0][4:0]  fout_tag,
  output logic [1:0]       fout_valid,
  input  logic [1:0]       fout_credit
);

  localparam int SOURCES = 10;

  logic [1:0]              pass_ready;
  logic [1:0][36:0]        pass_head;
  logic [1:0]              pass_pop;
  logic [SOURCES-1:0]      source_ready;
  logic [SOURCES-1:0]      source_chan;
  logic [SOURCES-1:0][36:0] source_head;   // tag, data
  logic [SOURCES-1:0]      source_pop;
  logic [1:0][SOURCES-1:0] source_grant;
  logic [1:0]              take_result;
  logic [1:0]              credit_in;
  logic [1:0][3:0]         credit_count;

  // PASS-THROUGH FIFOS
  for (genvar o = 0; o < 2; o++) begin : g_pass
    logic [1:0] push;

    assign push[0] = pass_valid[0] && (pass_out[0] == 1'(o));
    assign push[1] = pass_valid[1] && (pass_out[1] == 1'(o));

    spine_pass_fifo #(
      .WIDTH (37),
      .DEPTH (8)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data ({{pass_tag[1], pass_data[1]}, {pass_tag[0], pass_data[0]}}),
      .pop       (pass_pop[o]),
      .not_empty (pass_ready[o]),
      .head      (pass_head[o])
    );
  end

  // RESULT FIFOS
  for (genvar k = 0; k < 8; k++) begin : g_result
    logic [37:0] head;

    spine_fifo #(
      .WIDTH (38),
      .DEPTH (4)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (result_valid[k]),
      .push      (result_valid[k]),
      .push_data (result_word[k]),
      .pop       (source_pop[k]),
      .not_empty (source_ready[k]),
      .head      (head)
    );

    assign source_chan[k] = head[37];
    assign source_head[k] = head[36:0];
  end

  // CASCADE FIFOS
  // A cascade word takes its row's exit tag and channel when it leaves.
  for (genvar x = 0; x < 2; x++) begin : g_cascade
    logic [31:0] head;

    spine_fifo #(
      .WIDTH (32),
      .DEPTH (4)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (cascade_valid[x]),
      .push      (cascade_valid[x]),
      .push_data (cascade_data[x]),
      .pop       (source_pop[8 + x]),
      .not_empty (source_ready[8 + x]),
      .head      (head)
    );

    assign source_chan[8 + x] = cascade_chan[x];
    assign source_head[8 + x] = {cascade_tag[x], head};
  end

  // OUTBOUND CHANNELS
  for (genvar o = 0; o < 2; o++) begin : g_out
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] after_last;
    logic [SOURCES-1:0] candidates;
    logic [3:0]         last_source;
    logic [3:0]         grant_index;
    logic               result_waiting;
    logic               credit_ok;
    logic               take_pass;
    logic               pass_turn;      // pass-through goes next when both wait
    logic [36:0]        result_head;

    assign request = source_ready & ~(source_chan ^ {SOURCES{1'(o)}});

    // round robin from the source after the last one served
    assign after_last = request & ~((SOURCES'(2) << last_source) - SOURCES'(1));

    assign candidates = (after_last != '0) ? after_last : request;
    assign source_grant[o] = candidates & (~candidates + 1'b1);

    always_comb begin
      grant_index = 4'd0;
      result_head = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_grant[o][s]) begin
          grant_index = 4'(s);
        end
        result_head = result_head | ({37{source_grant[o][s]}} & source_head[s]);
      end
    end

    assign result_waiting = request != '0;
    assign credit_ok = credit_count[o] != 4'd0;
    assign take_pass = credit_ok && pass_ready[o] && (pass_turn || !result_waiting);
    assign take_result[o] = credit_ok && result_waiting && (!pass_turn || !pass_ready[o]);
    assign pass_pop[o] = take_pass;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_source <= 4'(SOURCES - 1);
        pass_turn <= 1'b1;
        fout_valid[o] <= 1'b0;
      end else begin
        if (take_result[o]) begin
          last_source <= grant_index;
          pass_turn <= 1'b1;
        end else if (take_pass) begin
          pass_turn <= 1'b0;
        end
        fout_valid[o] <= take_pass || take_result[o];
      end
    end

    // output register
    always_ff @(posedge clk) begin
      fout_tag[o] <= take_pass ? pass_head[o][36:32] : result_head[36:32];
      fout_data[o] <= take_pass ? pass_head[o][31:0] : result_head[31:0];
    end

    // outbound credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in[o] <= 1'b0;
        credit_count[o] <= 4'd0;
      end else begin
        credit_in[o] <= fout_credit[o];
        credit_count[o] <= credit_count[o] + {3'd0, credit_in[o]} - {3'd0, take_pass || take_result[o]};
      end
    end
  end

  assign source_pop = (source_grant[0] & {SOURCES{take_result[0]}}) | (source_grant[1] & {SOURCES{take_result[1]}});

  // CREDITS BACK TO THE SENDERS
  // A grant window cannot meet a pop: no word reaches the merge before the grants are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_credit <= 2'b00;
      result_credit <= 8'd0;
      cascade_credit <= 2'b00;
    end else begin
      pass_credit <= pass_pop | {2{pass_grant}};
      result_credit <= source_pop[7:0] | {8{result_grant}};
      cascade_credit <= source_pop[9:8] | {2{result_grant}};
    end
  end

endmodule
