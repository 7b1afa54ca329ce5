`timescale 1ns / 1ps

// Self-checking bench of one core at 2 or 3 lanes against the reference model's cases.
module core_lanes_tb;

  import mti_pkg::*;

  // RECORD CODES
  localparam int END = 0;
  localparam int DESCRIPTOR = 1;
  localparam int QUEUE_WORDS = 2;
  localparam int EXPECT_RESULT = 3;
  localparam int EXPECT_CASCADE = 4;
  localparam int PRELOAD = 5;
  localparam int EXPECT_BANK = 6;
  localparam int RUN = 7;
  localparam int RESET = 8;

  localparam int SCRIPT_WORDS = 1 << 16;
  localparam int STORE_WORDS = 4096;
  localparam int TAGS = 32;
  localparam int FABRIC_QUEUES = 4;
  localparam int RESULT_DEPTH = 4;               // merge FIFO behind res_
  localparam int CASCADE_DEPTH = 8;              // cascade queue of core k+1
  localparam int GRANT_DELAY = 8;
  localparam int PHASE_CYCLES = 20000;
  localparam int REPORTED_ERRORS = 20;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.53335 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic                        rst_n = 1'b0;
  logic [CORE_SCAN_CHAINS-1:0] scan_out;
  logic                        qin0_valid = 1'b0;
  logic [1:0]                  qin0_queue = '0;
  logic [31:0]                 qin0_data = '0;
  logic                        qin1_valid = 1'b0;
  logic [1:0]                  qin1_queue = '0;
  logic [31:0]                 qin1_data = '0;
  logic [7:0]                  qcredit;
  logic                        desc_valid = 1'b0;
  logic [2:0]                  desc_slot = '0;
  logic [127:0]                desc_data = '0;
  logic [7:0]                  desc_done;
  logic                        res_valid;
  logic [31:0]                 res_data;
  logic [4:0]                  res_tag;
  logic                        res_chan;
  logic                        res_credit = 1'b0;
  logic [7:0]                  stat_busy;
  logic                        stat_issue;
  logic                        stat_err_busy;
  logic                        stat_err_bad;
  logic                        cin_credit;
  logic                        cout_valid;
  logic [31:0]                 cout_data;
  logic                        cout_credit = 1'b0;

  mti_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .qin0_valid    (qin0_valid),
    .qin0_queue    (qin0_queue),
    .qin0_data     (qin0_data),
    .qin1_valid    (qin1_valid),
    .qin1_queue    (qin1_queue),
    .qin1_data     (qin1_data),
    .qcredit       (qcredit),
    .desc_valid    (desc_valid),
    .desc_slot     (desc_slot),
    .desc_data     (desc_data),
    .desc_done     (desc_done),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .res_chan      (res_chan),
    .res_credit    (res_credit),
    .stat_busy     (stat_busy),
    .stat_issue    (stat_issue),
    .stat_err_busy (stat_err_busy),
    .stat_err_bad  (stat_err_bad),
    .cin_valid     (1'b0),
    .cin_data      ('0),
    .cin_credit    (cin_credit),
    .cout_valid    (cout_valid),
    .cout_data     (cout_data),
    .cout_credit   (cout_credit)
  );

  // ERRORS
  int errors = 0;
  int reset_end = -1;

  function automatic void fail(input string text);
    if (errors < REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // SRAM CONTENTS AND WRITES
  // The SRAM models are reached by name: bank words are placed before a phase
  // and compared after the last, and every write is watched at the macro pins.
  logic [7:0]        peek_address = '0;
  logic [BANKS-1:0][63:0] peek_word;
  logic [2:0]        poke_bank = '0;
  logic [7:0]        poke_address = '0;
  logic [63:0]       poke_word = '0;
  int                pokes = 0;
  logic [BANKS-1:0]  bank_write;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][7:0]  bank_write_address;
  bit                show_writes = 1'b0;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign peek_word[k] = dut.u_banks.g_bank[k].u_sram.u_ram.memory[peek_address];
    assign bank_write[k] = dut.u_banks.g_bank[k].u_sram.u_ram.ce_in
                         & dut.u_banks.g_bank[k].u_sram.u_ram.we_in;
    assign bank_write_data[k] = dut.u_banks.g_bank[k].u_sram.u_ram.wd_in;
    assign bank_write_address[k] = dut.u_banks.g_bank[k].u_sram.u_ram.addr_in;

    always @(pokes)
      if (poke_bank == 3'(k))
        dut.u_banks.g_bank[k].u_sram.u_ram.memory[poke_address] = poke_word;
  end

  int         switches = 0;
  logic       written_before = 1'b0;
  logic [2:0] last_written = '0;

  always @(posedge clk) begin
    if (rst_n && bank_write != '0) begin
      logic [2:0] number;
      number = '0;
      for (int k = 0; k < BANKS; k++)
        if (bank_write[k])
          number = 3'(k);
      if (show_writes)
        $display("cycle %0d: bank %0d word %02h <= %h", cycle, number, bank_write_address[number],
                 bank_write_data[number]);
      if ($countones(bank_write) != 1)
        fail($sformatf("writes to banks %b in one cycle", bank_write));
      if (LANES == 3 && bank_write_data[number][63:48] != 16'd0)
        fail($sformatf("bank %0d write %h has bits 63:48 set", number, bank_write_data[number]));
      if (written_before && number != last_written)
        switches <= switches + 1;
      written_before <= 1'b1;
      last_written <= number;
    end
  end

  // QUEUE SENDER
  // Queue words go out on both write ports against the credits counted from
  // qcredit, queues taken in turn, and a queue with a gap sends at most one
  // word every gap + 1 cycles so that a lower slot leaves issue cycles free.
  logic [31:0] queue_store [FABRIC_QUEUES][STORE_WORDS];
  int          queue_head [FABRIC_QUEUES];
  int          queue_tail [FABRIC_QUEUES];
  int          queue_gap [FABRIC_QUEUES];
  int          queue_last [FABRIC_QUEUES];
  int          queue_credits [FABRIC_QUEUES];
  int          turn = 0;
  logic        sending = 1'b0;

  initial begin
    for (int q = 0; q < FABRIC_QUEUES; q++) begin
      queue_head[q] = 0;
      queue_tail[q] = 0;
      queue_gap[q] = 0;
      queue_last[q] = -1000;
      queue_credits[q] = 0;
    end
  end

  always @(posedge clk) begin
    int credits [FABRIC_QUEUES];
    int used;
    logic [1:0] valid;
    logic [1:0][1:0] port_queue;
    logic [1:0][31:0] port_data;

    // A reset takes back every credit granted before it.
    for (int q = 0; q < FABRIC_QUEUES; q++)
      credits[q] = rst_n ? queue_credits[q] + int'(qcredit[2*q +: 2]) : 0;
    valid = '0;
    port_queue = '0;
    port_data = '0;
    used = 0;
    if (sending) begin
      for (int offset = 0; offset < FABRIC_QUEUES && used < 2; offset++) begin
        int q;
        q = (turn + offset) % FABRIC_QUEUES;
        while (used < 2 && queue_head[q] != queue_tail[q] && credits[q] > 0
               && cycle - queue_last[q] > queue_gap[q]) begin
          valid[used] = 1'b1;
          port_queue[used] = 2'(q);
          port_data[used] = queue_store[q][queue_head[q]];
          queue_head[q]++;
          credits[q]--;
          queue_last[q] = cycle;
          used++;
        end
      end
      turn <= (turn + 1) % FABRIC_QUEUES;
    end
    for (int q = 0; q < FABRIC_QUEUES; q++) begin
      if (credits[q] > 8)
        fail($sformatf("queue %0d granted %0d credits, above its depth", q, credits[q]));
      queue_credits[q] <= credits[q];
    end
    qin0_valid <= valid[0];
    qin0_queue <= port_queue[0];
    qin0_data <= port_data[0];
    qin1_valid <= valid[1];
    qin1_queue <= port_queue[1];
    qin1_data <= port_data[1];
  end

  // RESULT AND CASCADE RECEIVERS
  // Both stand for receivers that drain at once: they grant their depth after
  // reset and then one credit for every word taken.
  logic [31:0] result_store [TAGS][STORE_WORDS];
  logic        result_chan [TAGS];
  int          result_head [TAGS];
  int          result_tail [TAGS];
  logic [31:0] cascade_store [STORE_WORDS];
  int          cascade_head = 0;
  int          cascade_tail = 0;
  int          result_owed = 0;
  int          cascade_owed = 0;
  int          result_words = 0;

  initial begin
    for (int t = 0; t < TAGS; t++) begin
      result_head[t] = 0;
      result_tail[t] = 0;
      result_chan[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    int owed_result;
    int owed_cascade;
    owed_result = result_owed;
    owed_cascade = cascade_owed;

    if (rst_n && res_valid) begin
      int t;
      int index;
      t = int'(res_tag);
      index = result_head[t];
      if (index == result_tail[t]) begin
        fail($sformatf("unexpected result word %h with tag %0d", res_data, t));
      end else begin
        if (res_data !== result_store[t][index] || res_chan !== result_chan[t])
          fail($sformatf("tag %0d word %0d: %h on channel %0d, expected %h on channel %0d",
                         t, index, res_data, res_chan, result_store[t][index], result_chan[t]));
        result_head[t] <= index + 1;
      end
      if (LANES == 3 && index % 2 == 1 && res_data[31:16] != 16'd0)
        fail($sformatf("tag %0d word %0d: %h has padding bits 31:16 set", t, index, res_data));
      result_words <= result_words + 1;
      owed_result++;
    end

    if (rst_n && cout_valid) begin
      if (cascade_head == cascade_tail) begin
        fail($sformatf("unexpected cascade word %h", cout_data));
      end else begin
        if (cout_data !== cascade_store[cascade_head])
          fail($sformatf("cascade word %0d: %h, expected %h", cascade_head, cout_data,
                         cascade_store[cascade_head]));
        cascade_head <= cascade_head + 1;
      end
      owed_cascade++;
    end

    if (!rst_n) begin
      owed_result = 0;
      owed_cascade = 0;
    end
    if (cycle == reset_end + GRANT_DELAY) begin
      owed_result += RESULT_DEPTH;
      owed_cascade += CASCADE_DEPTH;
    end
    res_credit <= owed_result > 0;
    cout_credit <= owed_cascade > 0;
    result_owed <= owed_result > 0 ? owed_result - 1 : 0;
    cascade_owed <= owed_cascade > 0 ? owed_cascade - 1 : 0;
  end

  // SLOTS AND DONE PULSES
  logic [SLOTS-1:0] loaded = '0;
  logic [SLOTS-1:0] loading = '0;
  int               done_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && reset_end >= 0) begin
      if ((desc_done & ~loaded) != '0)
        fail($sformatf("desc_done %b for a slot without an operation", desc_done & ~loaded));
      if (stat_err_busy || stat_err_bad)
        fail($sformatf("descriptor refused (busy %0d, bad %0d)", stat_err_busy, stat_err_bad));
      loaded <= (loaded & ~desc_done) | loading;
      done_pulses <= done_pulses + $countones(desc_done);
    end
  end

  // SCRIPT
  logic [31:0] script [SCRIPT_WORDS];
  int          position = 0;

  function automatic logic [31:0] next_word();
    next_word = script[position];
    position++;
  endfunction

  logic [2:0]   pending_slot [SLOTS];
  logic [127:0] pending_data [SLOTS];
  int           pending = 0;
  int           issued = 0;

  task automatic run_phase(input int needed_switches);
    int start;
    int switches_before;
    int done_before;
    logic finished;

    start = cycle;
    switches_before = switches;
    done_before = done_pulses;
    // Inputs from this process change at the falling edge, clear of the
    // rising edge at which the core samples them.
    for (int d = 0; d < pending; d++) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_slot = pending_slot[d];
      desc_data = pending_data[d];
      loading = SLOTS'(1) << pending_slot[d];
    end
    @(negedge clk);
    desc_valid = 1'b0;
    loading = '0;
    sending = 1'b1;

    finished = 1'b0;
    while (!finished && cycle - start < PHASE_CYCLES) begin
      @(posedge clk);
      finished = done_pulses - done_before == pending && loaded == '0 && stat_busy == '0
               && cascade_head == cascade_tail;
      for (int q = 0; q < FABRIC_QUEUES; q++)
        finished &= queue_head[q] == queue_tail[q];
      for (int t = 0; t < TAGS; t++)
        finished &= result_head[t] == result_tail[t];
    end

    if (!finished) begin
      fail($sformatf("phase from cycle %0d not finished after %0d cycles: %0d of %0d done, busy %b",
                     start, PHASE_CYCLES, done_pulses - done_before, pending, stat_busy));
      for (int q = 0; q < FABRIC_QUEUES; q++)
        if (queue_head[q] != queue_tail[q])
          $display("  queue %0d: %0d words unsent, %0d credits", q, queue_tail[q] - queue_head[q],
                   queue_credits[q]);
      for (int t = 0; t < TAGS; t++)
        if (result_head[t] != result_tail[t])
          $display("  tag %0d: %0d of %0d result words seen", t, result_head[t], result_tail[t]);
      if (cascade_head != cascade_tail)
        $display("  cascade: %0d of %0d words seen", cascade_head, cascade_tail);
    end
    if (switches - switches_before < needed_switches)
      fail($sformatf("phase from cycle %0d changed the written bank %0d times, needs %0d",
                     start, switches - switches_before, needed_switches));
    $display("phase cycles %0d to %0d: %0d operations, %0d bank changes", start, cycle, pending,
             switches - switches_before);
    issued += pending;
    pending = 0;
  endtask

  task automatic check_bank(input int number, input int address, input logic [63:0] expected);
    peek_address = 8'(address);
    #0.001;
    if (peek_word[number] !== expected)
      fail($sformatf("bank %0d word %02h: %h, expected %h", number, address, peek_word[number],
                     expected));
  endtask

  // RESET BETWEEN PHASES
  // rst_n alone, for 20 cycles, with the core idle; the receivers grant their
  // credits again after it.
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    reset_end = cycle;
    $display("reset from rst_n alone, cycles %0d to %0d", reset_end - 20, reset_end);
  endtask

  // MAIN
  string cases;
  int    code;

  initial begin
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = 32'(END);
    if (!$value$plusargs("cases=%s", cases))
      cases = $sformatf("tests/cases/lanes%0d.hex", LANES);
    $readmemh(cases, script);
    show_writes = $test$plusargs("writes");
    $display("core at %0d lanes, cases from %s", LANES, cases);

    // RESET
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    reset_end = cycle;

    do begin
      code = int'(next_word());
      case (code)
        DESCRIPTOR: begin
          pending_slot[pending] = 3'(next_word());
          for (int w = 0; w < 4; w++)
            pending_data[pending][32*w +: 32] = next_word();
          pending++;
        end
        QUEUE_WORDS: begin
          int q;
          int count;
          q = int'(next_word());
          queue_gap[q] = int'(next_word());
          count = int'(next_word());
          for (int w = 0; w < count; w++) begin
            queue_store[q][queue_tail[q]] = next_word();
            queue_tail[q]++;
          end
        end
        EXPECT_RESULT: begin
          int t;
          int count;
          t = int'(next_word());
          result_chan[t] = next_word() != 0;
          count = int'(next_word());
          for (int w = 0; w < count; w++) begin
            result_store[t][result_tail[t]] = next_word();
            result_tail[t]++;
          end
        end
        EXPECT_CASCADE: begin
          int count;
          count = int'(next_word());
          for (int w = 0; w < count; w++) begin
            cascade_store[cascade_tail] = next_word();
            cascade_tail++;
          end
        end
        PRELOAD: begin
          poke_bank = 3'(next_word());
          poke_address = 8'(next_word());
          poke_word[63:32] = next_word();
          poke_word[31:0] = next_word();
          pokes++;
          #0.001;
        end
        EXPECT_BANK: begin
          int number;
          int address;
          logic [63:0] expected;
          number = int'(next_word());
          address = int'(next_word());
          expected[63:32] = next_word();
          expected[31:0] = next_word();
          check_bank(number, address, expected);
        end
        RUN: begin
          run_phase(int'(next_word()));
          for (int q = 0; q < FABRIC_QUEUES; q++)
            queue_gap[q] = 0;
        end
        RESET: reset_core();
        END: ;
        default: begin
          fail($sformatf("unknown record %h at word %0d of %s", code, position - 1, cases));
          code = END;
        end
      endcase
    end while (code != END);

    // Words that arrive late are still checked.
    repeat (50) @(posedge clk);
    if (issued == 0)
      fail($sformatf("no operation in %s", cases));
    $display("%0d operations, %0d result words, %0d cascade words, %0d bank changes",
             issued, result_words, cascade_head, switches);
    if (errors == 0)
      $display("CORE LANES %0d PASS", LANES);
    else
      $display("CORE LANES %0d FAIL: %0d errors", LANES, errors);
    $finish;
  end

endmodule
