`timescale 1ns / 1ps

// Self-checking testbench of the cluster, driven from its ports only.
module mti_tb;

  // The APB master and the model each run in one process, which keeps the
  // C++ model of the bench small enough to build quickly.

  import mti_pkg::*;
  import mti_tb_pkg::*;

  // REGISTER MAP
  localparam int A_ID = 'h000;
  localparam int A_CMD = 'h010;
  localparam int A_CASCADE_EXIT0 = 'h020;
  localparam int A_CASCADE_EXIT1 = 'h024;
  localparam int A_BLOCKED = 'h030;
  localparam int A_ERROR = 'h034;
  localparam int A_BUSY_LO = 'h038;
  localparam int A_BUSY_HI = 'h03C;
  localparam int A_DROPS = 'h040;
  localparam int A_RESET_DROPS = 'h044;
  localparam int A_PERF_CTRL = 'h050;
  localparam int A_PERF_CYCLES = 'h054;
  localparam int A_PERF_STEPS = 'h058;
  localparam int A_ROUTE0 = 'h100;
  localparam int A_ROUTE1 = 'h180;

  localparam int KIND_DROP = 0;
  localparam int KIND_QUEUE = 1;
  localparam int KIND_CONTROL = 2;
  localparam int KIND_PASS = 3;

  // Tags of the standard route map; queues 0 and 1 arrive on channel 0, 2 and 3 on channel 1
  localparam int TAG_PASS0 = 24;
  localparam int TAG_PASS1 = 25;
  localparam int TAG_DROP = 30;

  localparam int STREAMS = 512;
  localparam int RECEIVER_DEPTH = 8;
  localparam int FABRIC_GRANT_WAIT = 64;

  // REVISION 2
  localparam logic [31:0] ID_VALUE = 32'h4D544902;
  localparam logic [31:0] ERROR_LONG_WAIT = 32'h800;

  // CLOCKS
  localparam real PCLK_NS = 10.0;
  real period_ns = 1.0667;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns with its edges offset from any clk edge at time 0.
  // pclk_hold stretches a low phase until a test restarts the clock.
  bit pclk_hold = 1'b0;
  bit pclk_parked = 1'b0;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
      if (pclk_hold) begin
        pclk_parked = 1'b1;
        wait (!pclk_hold);
        pclk_parked = 1'b0;
      end
    end
  end

  // DEVICE UNDER TEST
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic [31:0]            fin_data [2];
  logic [4:0]             fin_tag [2];
  logic [1:0]             fin_valid = '0;
  logic [1:0]             fin_credit;
  logic [11:0]            apb_addr = '0;
  logic                   apb_sel = 1'b0;
  logic                   apb_enable = 1'b0;
  logic                   apb_write = 1'b0;
  logic [31:0]            apb_wdata = '0;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [31:0]            fout_data [2];
  logic [4:0]             fout_tag [2];
  logic [1:0]             fout_valid;
  logic [1:0]             fout_credit = '0;

  initial begin
    fin_data[0] = '0;
    fin_data[1] = '0;
    fin_tag[0] = '0;
    fin_tag[1] = '0;
  end

  mti_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .fin0_data    (fin_data[0]),
    .fin0_tag     (fin_tag[0]),
    .fin0_valid   (fin_valid[0]),
    .fin0_credit  (fin_credit[0]),
    .fin1_data    (fin_data[1]),
    .fin1_tag     (fin_tag[1]),
    .fin1_valid   (fin_valid[1]),
    .fin1_credit  (fin_credit[1]),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .fout0_data   (fout_data[0]),
    .fout0_tag    (fout_tag[0]),
    .fout0_valid  (fout_valid[0]),
    .fout0_credit (fout_credit[0]),
    .fout1_data   (fout_data[1]),
    .fout1_tag    (fout_tag[1]),
    .fout1_valid  (fout_valid[1]),
    .fout1_credit (fout_credit[1])
  );

  // ERRORS
  int    errors = 0;
  int    cyc = 0;
  string test_name = "workload";
  bit    long_wait_seen = 1'b0;  // BLOCKED has shown a wait of 64 cycles since ERROR was last cleared

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %s cycle %0d: %s", test_name, cyc, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // RESET TRACKING
  int rst_low = 0;         // clk edges with rst_n low, in a row
  int rst_high = 0;
  bit reset_seen = 1'b0;   // outputs are judged only after a reset has acted
  bit link_manual = 1'b0;  // link ends follow the manual resets below, not rst_n
  bit sender_reset_manual [2] = '{1'b0, 1'b0};
  bit receiver_reset_manual [2] = '{1'b0, 1'b0};

  // FABRIC SENDERS
  typedef struct {
    logic [31:0] data;
    logic [4:0]  tag;
    bit          probe;
  } word_t;

  word_t send_queue [2][$];
  word_t force_queue [2][$];
  int    sender_credit [2] = '{0, 0};
  int    sender_pulses [2] = '{0, 0};
  int    sender_sent [2] = '{0, 0};
  bit    sender_pause [2] = '{1'b0, 1'b0};
  int    probe_sent [logic [31:0]];

  // FABRIC RECEIVERS
  int receiver_open [2] = '{0, 0};      // credits held by the cluster
  int receiver_owed [2] = '{0, 0};      // credits still to be granted
  int receiver_wait [2] = '{0, 0};      // cycles to the first grant
  int receiver_words [2] = '{0, 0};
  bit receiver_hold [2] = '{1'b0, 1'b0};
  bit receiver_in_reset [2] = '{1'b1, 1'b1};
  int receiver_trickle = 0;             // when set, credits go out only in every so many cycles
  int receiver_grant_at [2] = '{-1, -1};  // one credit in this cycle, also while held

  // SCOREBOARD
  typedef struct {
    logic [31:0] data;
    int          mark;  // 1 pass probe, 2 first word of a queue probe result
  } expect_t;

  expect_t expect_queue [STREAMS][$];
  int      stream_key [STREAMS];
  int      expected_total = 0;
  int      received_total = 0;
  int      expected_drops = 0;
  int      pass_latency_worst = 0;
  int      pass_latency_count = 0;
  int      probe_east_cycle = -1;
  bit      stream_watched [STREAMS];
  int      stream_arrivals [STREAMS][$];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_key[s] = -1;
      stream_watched[s] = 1'b0;
    end
  end

  function automatic int stream_of_pass(int in_channel, int out_channel, int tag);
    return in_channel * 64 + out_channel * 32 + tag;
  endfunction

  function automatic void expect_word(int stream, int out_channel, int tag, logic [31:0] data, int mark);
    expect_t entry;
    entry.data = data;
    entry.mark = mark;
    if (stream_key[stream] != out_channel * 32 + tag && expect_queue[stream].size() != 0)
      fail($sformatf("bench: stream %0d reused while busy", stream));
    stream_key[stream] = out_channel * 32 + tag;
    expect_queue[stream].push_back(entry);
    expected_total++;
  endfunction

  function automatic void flush_expectations();
    for (int s = 0; s < STREAMS; s++)
      expect_queue[s].delete();
    expected_total = 0;
    expected_drops = 0;
    probe_sent.delete();
  endfunction

  function automatic void east_word(int channel, logic [4:0] tag, logic [31:0] data, int east_cycle);
    int key;
    bit found;
    string heads;
    key = channel * 32 + tag;
    found = 1'b0;
    for (int s = 0; s < STREAMS && !found; s++) begin
      if (stream_key[s] == key && expect_queue[s].size() != 0 && expect_queue[s][0].data == data) begin
        found = 1'b1;
        if (expect_queue[s][0].mark == 1 && probe_sent.exists(data)) begin
          if (east_cycle - probe_sent[data] > pass_latency_worst)
            pass_latency_worst = east_cycle - probe_sent[data];
          pass_latency_count++;
        end
        if (expect_queue[s][0].mark == 2)
          probe_east_cycle = east_cycle;
        if (stream_watched[s])
          stream_arrivals[s].push_back(east_cycle);
        void'(expect_queue[s].pop_front());
        expected_total--;
      end
    end
    received_total++;
    if (!found) begin
      heads = "";
      for (int s = 0; s < STREAMS; s++)
        if (stream_key[s] == key && expect_queue[s].size() != 0)
          heads = {heads, $sformatf(" %08h", expect_queue[s][0].data)};
      fail($sformatf("unexpected word %08h tag %0d on channel %0d (expected heads:%s)", data, tag, channel, heads));
    end
  endfunction

  // PORT PROCESS
  // Inputs are driven for the cycle that starts at this edge; outputs are
  // sampled as they were in the cycle that ends here (cycle cyc - 1).
  always @(posedge clk) begin
    bit    sender_reset;
    bit    receiver_reset;
    word_t w;
    bit    drive;
    cyc++;

    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
    end else begin
      rst_high++;
      rst_low = 0;
    end
    if (rst_low == 8) begin
      reset_seen = 1'b1;
      long_wait_seen = 1'b0;
    end
    if (rst_low == 8 && !link_manual)
      flush_expectations();

    for (int c = 0; c < 2; c++) begin
      // sender
      sender_reset = link_manual ? sender_reset_manual[c] : !rst_n;
      if (sender_reset) begin
        if (sender_credit[c] != 0 || send_queue[c].size() != 0) begin
          if (!link_manual && rst_low == 1)
            send_queue[c].delete();
        end
        sender_credit[c] = 0;
      end else if (reset_seen && fin_credit[c]) begin
        sender_credit[c]++;
        sender_pulses[c]++;
        if (sender_credit[c] > RECEIVER_DEPTH)
          fail($sformatf("fin%0d_credit granted more than %0d credits", c, RECEIVER_DEPTH));
      end
      if (reset_seen && rst_low >= 8 && fin_credit[c])
        fail($sformatf("fin%0d_credit high during reset", c));

      drive = 1'b0;
      if (force_queue[c].size() != 0) begin
        w = force_queue[c].pop_front();
        drive = 1'b1;
      end else if (!sender_reset && !sender_pause[c] && sender_credit[c] > 0 && send_queue[c].size() != 0) begin
        w = send_queue[c].pop_front();
        sender_credit[c]--;
        drive = 1'b1;
      end
      if (drive) begin
        sender_sent[c]++;
        if (w.probe)
          probe_sent[w.data] = cyc;
        fin_data[c] <= w.data;
        fin_tag[c] <= w.tag;
      end
      fin_valid[c] <= drive;

      // receiver
      receiver_reset = link_manual ? receiver_reset_manual[c] : (rst_low >= 8);
      if (receiver_reset) begin
        receiver_in_reset[c] = 1'b1;
        receiver_open[c] = 0;
        receiver_owed[c] = 0;
        receiver_wait[c] = FABRIC_GRANT_WAIT;
        if (reset_seen && fout_valid[c])
          fail($sformatf("fout%0d_valid high while the link is in reset", c));
      end else begin
        if (receiver_in_reset[c] && receiver_wait[c] > 0) begin
          receiver_wait[c]--;
          if (receiver_wait[c] == 0) begin
            receiver_owed[c] = RECEIVER_DEPTH;
            receiver_in_reset[c] = 1'b0;
          end
        end
        if (reset_seen && fout_valid[c]) begin
          receiver_words[c]++;
          if (receiver_open[c] == 0)
            fail($sformatf("fout%0d word %08h sent without a credit (receiver overflow)", c, fout_data[c]));
          else
            receiver_open[c]--;
          receiver_owed[c]++;
          east_word(c, fout_tag[c], fout_data[c], cyc - 1);
        end
      end
      if (!receiver_reset && receiver_owed[c] > 0 && !receiver_in_reset[c] &&
          ((!receiver_hold[c] && (receiver_trickle == 0 || cyc % receiver_trickle == 0)) ||
           cyc == receiver_grant_at[c])) begin
        receiver_owed[c]--;
        receiver_open[c]++;
        fout_credit[c] <= 1'b1;
      end else begin
        fout_credit[c] <= 1'b0;
      end
    end
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drain(int limit, string what);
    int waited;
    waited = 0;
    while (expected_total != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected_total != 0) begin
      fail($sformatf("%s: %0d expected words missing after %0d cycles", what, expected_total, limit));
      for (int s = 0; s < STREAMS; s++)
        if (expect_queue[s].size() != 0)
          $display("  stream %0d channel %0d tag %0d: %0d words left, head %08h", s, stream_key[s] / 32,
                   stream_key[s] % 32, expect_queue[s].size(), expect_queue[s][0].data);
      flush_expectations();
    end
  endtask

  task automatic wait_sent(int limit, string what);
    int waited;
    waited = 0;
    while ((send_queue[0].size() != 0 || send_queue[1].size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (send_queue[0].size() != 0 || send_queue[1].size() != 0) begin
      fail($sformatf("%s: senders still hold %0d and %0d words after %0d cycles", what,
                     send_queue[0].size(), send_queue[1].size(), limit));
      send_queue[0].delete();
      send_queue[1].delete();
    end
  endtask

  task automatic send(int channel, int tag, logic [31:0] data, bit probe = 1'b0);
    word_t w;
    w.data = data;
    w.tag = 5'(tag);
    w.probe = probe;
    send_queue[channel].push_back(w);
  endtask

  // APB MASTER
  int  apb_access_worst = 0;
  int  apb_access_count = 0;
  real apb_last_end = 0.0;
  bit  apb_resets_seen = 1'b0;  // a reset fell inside the current transfer

  real reset_release_time = 0.0;

  always @(negedge rst_n or negedge presetn)
    apb_resets_seen = 1'b1;

  // The access bound is not applied just after a reset, where the slave first
  // waits for the old acknowledge to fall.
  always @(posedge rst_n or posedge presetn)
    reset_release_time = $realtime;

  // One process runs every transfer, so that its timing code exists once.
  bit          request_write;
  int          request_address;
  logic [31:0] request_wdata;
  logic [31:0] reply_rdata;
  bit          reply_slverr;
  bit          reply_done;
  bit          reply_resets;  // a reset fell inside the transfer
  int          requests_posted = 0;
  int          requests_served = 0;

  initial begin
    int  access;
    real start;
    forever begin
      wait (requests_posted != requests_served);
      reply_done = 1'b0;
      reply_slverr = 1'b0;
      reply_rdata = '0;
      // Drive 1 ns after the edge and sample at the falling edge, so that
      // neither side races the rising edge.
      @(posedge pclk);
      #1.0;
      start = $realtime;
      apb_resets_seen = !presetn || !rst_n || $realtime - reset_release_time < 100.0;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request_write;
      apb_addr = 12'(request_address);
      apb_wdata = request_wdata;
      @(posedge pclk);
      #1.0;
      apb_enable = 1'b1;
      access = 0;
      forever begin
        @(negedge pclk);
        access++;
        if (!presetn)
          break;
        if (apb_ready) begin
          reply_done = 1'b1;
          reply_rdata = apb_rdata;
          reply_slverr = apb_slverr;
          break;
        end
        if (access > 4000) begin
          fail($sformatf("APB transfer to %03h never completed", request_address));
          break;
        end
      end
      @(posedge pclk);
      #1.0;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      reply_resets = apb_resets_seen;
      if (reply_done && !apb_resets_seen && start - apb_last_end >= 40.0) begin
        apb_access_count++;
        if (access > apb_access_worst)
          apb_access_worst = access;
        if (access > 6)
          fail($sformatf("APB transfer to %03h took %0d access cycles", request_address, access));
      end
      apb_last_end = $realtime;
      requests_served++;
    end
  end

  // Returns done = 0 when presetn aborted the transfer.
  task automatic apb_transfer(input bit write, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    wait (requests_posted == requests_served);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    requests_posted++;
    wait (requests_posted == requests_served);
    rdata = reply_rdata;
    slverr = reply_slverr;
    done = reply_done;
  endtask

  // REGISTER VALUES SEEN BY THE BENCH
  // Route entries and cascade exits, by word address, for the read data
  // that a write leaves on apb_rdata. An address is missing while its value
  // is unknown.
  logic [31:0] register_copy [int];

  function automatic logic [31:0] register_mask(int word);
    if (word >= A_ROUTE0 && word < A_ROUTE1 + 4 * 32)
      return 32'h0FF;
    if (word == A_CASCADE_EXIT0 || word == A_CASCADE_EXIT1)
      return 32'h11F;
    return 32'h0;
  endfunction

  function automatic void registers_reset();
    register_copy.delete();
    register_copy[A_CASCADE_EXIT0] = '0;
    register_copy[A_CASCADE_EXIT1] = '0;
    for (int t = 0; t < 32; t++) begin
      register_copy[A_ROUTE0 + 4 * t] = '0;
      register_copy[A_ROUTE1 + 4 * t] = '0;
    end
  endfunction

  // A write shows the register's value from before it, and a refused or
  // write-only one shows 0.
  function automatic bit write_echo(int address, bit refused, output logic [31:0] value);
    int word;
    word = address & ~3;
    value = '0;
    if (refused || word == A_CMD || word == A_PERF_CTRL)
      return 1'b1;
    if (register_copy.exists(word)) begin
      value = register_copy[word];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apb_write_reg(int address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic [31:0] echo;
    bit          echo_known;
    bit          slverr;
    bit          done;
    int          word;
    word = address & ~3;
    echo_known = write_echo(address, expect_error, echo);
    apb_transfer(1'b1, address, data, rdata, slverr, done);
    check(done, $sformatf("APB write to %03h aborted", address));
    check(slverr == expect_error, $sformatf("APB write to %03h: slverr %0d, expected %0d", address, slverr, expect_error));
    if (done && !reply_resets && echo_known)
      check(rdata == echo, $sformatf("APB write to %03h left apb_rdata %08h, expected the old value %08h", address,
                                     rdata, echo));
    if (register_mask(word) != 0) begin
      if (reply_resets || !done || slverr)
        register_copy.delete(word);
      else
        register_copy[word] = data & register_mask(word);
    end
  endtask

  task automatic apb_read_reg(int address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit done;
    int word;
    word = address & ~3;
    apb_transfer(1'b0, address, '0, data, slverr, done);
    check(done, $sformatf("APB read of %03h aborted", address));
    check(slverr == expect_error, $sformatf("APB read of %03h: slverr %0d, expected %0d", address, slverr, expect_error));
    if (register_mask(word) != 0 && done && !slverr && !reply_resets)
      register_copy[word] = data;
    if (word == A_BLOCKED && done && !slverr && (data[6] || data[22]))
      long_wait_seen = 1'b1;
  endtask

  // READ DATA BETWEEN TRANSFERS
  // apb_rdata changes only in a cycle with apb_ready, except that presetn
  // clears it. Its value before the first presetn is not judged.
  logic [31:0] rdata_held = '0;
  bit          rdata_judged = 1'b0;

  always @(negedge pclk) begin
    if (apb_ready)
      rdata_held = apb_rdata;
    else if (!presetn && apb_rdata === 32'h0)
      rdata_held = '0;
    else if (rdata_judged && apb_rdata !== rdata_held)
      fail($sformatf("apb_rdata changed from %08h to %08h between transfers", rdata_held, apb_rdata));
  end

  always @(posedge presetn) begin
    check(apb_rdata === 32'h0, $sformatf("apb_rdata reads %08h at the end of presetn", apb_rdata));
    rdata_held = '0;
    rdata_judged = 1'b1;
  end

  task automatic apb_expect(int address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read_reg(address, data);
    check(data == value, $sformatf("%s: %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // ROUTES
  logic [7:0] route_shadow [2][32];
  logic [8:0] cascade_exit_shadow [2] = '{9'h0, 9'h0};

  function automatic logic [7:0] route_entry(int kind, int core, int queue, int out_channel);
    return 8'(kind | (core << 2) | (queue << 5) | (out_channel << 7));
  endfunction

  task automatic route_set(int channel, int tag, logic [7:0] entry);
    apb_write_reg((channel ? A_ROUTE1 : A_ROUTE0) + 4 * tag, {24'h0, entry});
    route_shadow[channel][tag] = entry;
  endtask

  // A core with its queue routes swapped takes queues 0 and 1 from channel 1
  // and queues 2 and 3 from channel 0.
  bit queue_swap [CORES] = '{default: 1'b0};

  function automatic int queue_channel(int core, int queue);
    return (queue / 2) ^ int'(queue_swap[core]);
  endfunction

  function automatic int queue_tag(int core, int queue);
    return 8 + 2 * core + queue % 2;
  endfunction

  task automatic routes_for_core(int core);
    int first;
    for (int c = 0; c < 2; c++) begin
      first = 2 * (c ^ int'(queue_swap[core]));
      route_set(c, core, route_entry(KIND_CONTROL, core, 0, 0));
      route_set(c, queue_tag(core, first), route_entry(KIND_QUEUE, core, first, 0));
      route_set(c, queue_tag(core, first + 1), route_entry(KIND_QUEUE, core, first + 1, 0));
    end
  endtask

  task automatic routes_pass();
    for (int c = 0; c < 2; c++) begin
      route_set(c, TAG_PASS0, route_entry(KIND_PASS, 0, 0, 0));
      route_set(c, TAG_PASS1, route_entry(KIND_PASS, 0, 0, 1));
    end
  endtask

  task automatic routes_standard();
    for (int k = 0; k < CORES; k++)
      routes_for_core(k);
    routes_pass();
  endtask

  function automatic void routes_cleared();
    for (int c = 0; c < 2; c++)
      for (int t = 0; t < 32; t++)
        route_shadow[c][t] = '0;
    cascade_exit_shadow[0] = '0;
    cascade_exit_shadow[1] = '0;
    registers_reset();
  endfunction

  task automatic cascade_exit_set(int row, int tag, int channel);
    cascade_exit_shadow[row] = 9'((channel << 8) | tag);
    apb_write_reg(row ? A_CASCADE_EXIT1 : A_CASCADE_EXIT0, {23'h0, cascade_exit_shadow[row]});
  endtask

  // PASS TRAFFIC
  int pass_serial = 0;

  function automatic logic [31:0] pass_data(int in_channel);
    pass_serial++;
    return {4'hA, 3'(in_channel), 1'b0, 24'(pass_serial)};
  endfunction

  // Pass words take the route in the shadow table of their channel.
  task automatic send_pass(int in_channel, int tag, int mark = 0);
    logic [31:0] data;
    logic [7:0]  entry;
    data = pass_data(in_channel);
    entry = route_shadow[in_channel][tag];
    if (entry[1:0] == KIND_PASS)
      expect_word(stream_of_pass(in_channel, entry[7], tag), entry[7], tag, data, mark);
    else if (entry[1:0] == KIND_DROP)
      expected_drops++;
    else
      fail("bench: send_pass on a queue or control tag");
    send(in_channel, tag, data, mark == 1);
  endtask

  // CORE MODEL
  logic [63:0] bank_shadow [CORES][BANKS][256];
  bit          bank_known [CORES][BANKS][256];
  logic [63:0] cascade_vectors [CORES][$];
  int          op_serial = 0;

  initial begin
    for (int k = 0; k < CORES; k++)
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 256; w++) begin
          bank_shadow[k][b][w] = '0;
          bank_known[k][b][w] = 1'b0;
        end
  end

  function automatic void banks_forget(int core);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 256; w++)
        bank_known[core][b][w] = 1'b0;
  endfunction

  function automatic logic [15:0] random_value(int spread);
    logic [15:0] value;
    value[15] = 1'($urandom);
    value[14:7] = 8'(127 - spread + int'($urandom % (2 * spread + 1)));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] special_value();
    logic [15:0] specials [16] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h3F80,
                                   16'hBF80, 16'h3FFF, 16'hC0A5, 16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80,
                                   16'h7FC0, 16'hFF81};
    case ($urandom % 4)
      0: return specials[$urandom % 16];
      1: return random_value(126);
      default: return random_value(8);
    endcase
  endfunction

  int value_mode = 0;  // 0 near one, 1 wide and special

  function automatic logic [63:0] random_vector(int mode);
    logic [63:0] vector;
    vector = '0;
    for (int l = 0; l < LANES; l++)
      vector[16*l +: 16] = (mode == 0) ? random_value(3) : special_value();
    return vector;
  endfunction

  logic [31:0] pred_a_words [$];
  logic [31:0] pred_b_words [$];
  logic [63:0] preset_a [$];   // queue operand vectors given by a test, used before random ones
  logic [63:0] preset_b [$];

  function automatic logic [63:0] operand_vector(op_t o, bit is_b, int step);
    int          source;
    int          bank;
    int          address;
    logic [63:0] vector;
    source = is_b ? o.b_src : o.a_src;
    bank = is_b ? o.b_bank : o.a_bank;
    address = ((is_b ? o.b_addr : o.a_addr) + step * (is_b ? o.b_stride : o.a_stride)) % 256;
    case (source)
      SRC_BANK: begin
        if (!bank_known[o.core][bank][address])
          fail($sformatf("bench: core %0d bank %0d word %0d read before it was written", o.core, bank, address));
        vector = bank_shadow[o.core][bank][address];
      end
      SRC_QUEUE: begin
        if (!is_b && preset_a.size() != 0)
          vector = preset_a.pop_front();
        else if (is_b && preset_b.size() != 0)
          vector = preset_b.pop_front();
        else
          vector = random_vector(value_mode);
        for (int w = 0; w < WORDS_PER_STEP; w++)
          if (is_b)
            pred_b_words.push_back(vector[32*w +: 32]);
          else
            pred_a_words.push_back(vector[32*w +: 32]);
      end
      SRC_CASCADE: begin
        if (cascade_vectors[o.core].size() == 0) begin
          fail($sformatf("bench: core %0d cascade operand has no producer", o.core));
          vector = '0;
        end else begin
          vector = cascade_vectors[o.core].pop_front();
        end
      end
      default: vector = one_vector();
    endcase
    return vector;
  endfunction

  function automatic int op_stream(int serial);
    return 128 + serial % (STREAMS - 128);
  endfunction

  // Predicts an operation: bank results update the shadow, fabric and cascade
  // exit results become expected east words, other cascade results feed the
  // next core. Queue operand words are left in pred_a_words and pred_b_words.
  function automatic int op_model(op_t o, int first_mark);
    sum_t        sums [4];
    logic [63:0] a_vector;
    logic [63:0] b_vector;
    logic [63:0] result;
    int          step;
    int          address;
    int          stream;
    int          row;
    int          out_channel;
    int          out_tag;
    op_serial++;
    stream = op_stream(op_serial);
    pred_a_words.delete();
    pred_b_words.delete();
    step = 0;
    for (int r = 0; r < o.count; r++) begin
      for (int l = 0; l < 4; l++)
        sums[l] = sum_empty();
      for (int s = 0; s < o.len; s++) begin
        a_vector = operand_vector(o, 1'b0, step);
        b_vector = operand_vector(o, 1'b1, step);
        for (int l = 0; l < LANES; l++)
          sums[l] = sum_add(sums[l], lane(a_vector, l), lane(b_vector, l));
        step++;
      end
      result = '0;
      for (int l = 0; l < LANES; l++)
        result[16*l +: 16] = sum_round(sums[l]);
      case (o.dst)
        DST_BANK: begin
          address = (o.d_addr + r * o.d_stride) % 256;
          bank_shadow[o.core][o.d_bank][address] = result;
          bank_known[o.core][o.d_bank][address] = 1'b1;
        end
        DST_FABRIC: begin
          expect_word(stream, o.chan, o.tag, result[31:0], (r == 0) ? first_mark : 0);
          if (WORDS_PER_STEP == 2)
            expect_word(stream, o.chan, o.tag, result[63:32], 0);
        end
        DST_CASCADE: begin
          if (o.core % 4 == 3) begin
            row = o.core / 4;
            out_channel = cascade_exit_shadow[row][8];
            out_tag = cascade_exit_shadow[row][4:0];
            expect_word(stream, out_channel, out_tag, result[31:0], 0);
            if (WORDS_PER_STEP == 2)
              expect_word(stream, out_channel, out_tag, result[63:32], 0);
          end else begin
            cascade_vectors[o.core + 1].push_back(result);
          end
        end
        default: ;
      endcase
    end
    return op_serial;
  endfunction

  // One process runs the model, so that its code exists once.
  op_t predict_op;
  int  predict_mark;
  int  predict_serial;
  int  predicts_posted = 0;
  int  predicts_served = 0;

  initial
    forever begin
      wait (predicts_posted != predicts_served);
      predict_serial = op_model(predict_op, predict_mark);
      predicts_served++;
    end

  task automatic op_predict(op_t o, int first_mark = 0);
    predict_op = o;
    predict_mark = first_mark;
    predicts_posted++;
    wait (predicts_posted == predicts_served);
  endtask

  task automatic send_descriptor(int channel, op_t o, int tag = -1);
    logic [127:0] descriptor;
    descriptor = desc_pack(o);
    if (tag < 0)
      tag = o.core;
    for (int w = 0; w < 4; w++)
      send(channel, tag, descriptor[32*w +: 32]);
  endtask

  // Operand words interleaved step by step, each on its queue's channel.
  task automatic send_operands(op_t o, logic [31:0] a_words [$], logic [31:0] b_words [$]);
    int steps;
    steps = o.len * o.count;
    for (int i = 0; i < steps; i++)
      for (int w = 0; w < WORDS_PER_STEP; w++) begin
        if (o.a_src == SRC_QUEUE)
          send(queue_channel(o.core, o.a_queue), queue_tag(o.core, o.a_queue), a_words[i * WORDS_PER_STEP + w]);
        if (o.b_src == SRC_QUEUE)
          send(queue_channel(o.core, o.b_queue), queue_tag(o.core, o.b_queue), b_words[i * WORDS_PER_STEP + w]);
      end
  endtask

  // Predict, send the descriptor (on channel core % 2 by default), then the operand words.
  task automatic run_op(op_t o, int desc_channel = -1);
    op_predict(o);
    send_descriptor((desc_channel < 0) ? o.core % 2 : desc_channel, o);
    send_operands(o, pred_a_words, pred_b_words);
  endtask

  function automatic op_t copy_op(int core, int queue, int bank, int address, int stride, int count);
    op_t o;
    o = op_default(core);
    o.a_src = SRC_QUEUE;
    o.a_queue = queue;
    o.b_src = SRC_ONE;
    o.dst = DST_BANK;
    o.d_bank = bank;
    o.d_addr = address;
    o.d_stride = stride;
    o.count = count;
    return o;
  endfunction

  function automatic op_t read_op(int core, int bank, int address, int stride, int count, int tag, int channel);
    op_t o;
    o = op_default(core);
    o.a_src = SRC_BANK;
    o.a_bank = bank;
    o.a_addr = address;
    o.a_stride = stride;
    o.b_src = SRC_ONE;
    o.dst = DST_FABRIC;
    o.tag = tag;
    o.chan = channel;
    o.count = count;
    return o;
  endfunction

  function automatic op_t queue_op(int core, int queue, int len, int count, int tag, int channel);
    op_t o;
    o = op_default(core);
    o.a_src = SRC_QUEUE;
    o.a_queue = queue;
    o.b_src = SRC_ONE;
    o.dst = DST_FABRIC;
    o.tag = tag;
    o.chan = channel;
    o.len = len;
    o.count = count;
    return o;
  endfunction

  function automatic op_t chain_op(int core, int a_src, int a_queue, int b_src, int b_queue, int len, int count);
    op_t o;
    o = op_default(core);
    o.a_src = a_src;
    o.a_queue = a_queue;
    o.b_src = b_src;
    o.b_queue = b_queue;
    o.dst = DST_CASCADE;
    o.len = len;
    o.count = count;
    return o;
  endfunction

  // STATUS
  task automatic read_busy(output logic [63:0] busy);
    logic [31:0] low;
    logic [31:0] high;
    apb_read_reg(A_BUSY_LO, low);
    apb_read_reg(A_BUSY_HI, high);
    busy = {high, low};
  endtask

  task automatic wait_idle(int limit_us, string what);
    logic [63:0] busy;
    real         start;
    start = $realtime;
    busy = '1;
    while (busy != 0 && $realtime - start < limit_us * 1000.0)
      read_busy(busy);
    check(busy == 0, $sformatf("%s: cores still busy (%016h)", what, busy));
  endtask

  task automatic wait_core_mask(int core, logic [7:0] mask, int limit_us, string what);
    logic [63:0] busy;
    real         start;
    start = $realtime;
    read_busy(busy);
    while (busy[8*core +: 8] != mask && $realtime - start < limit_us * 1000.0)
      read_busy(busy);
    check(busy[8*core +: 8] == mask, $sformatf("%s: core %0d busy mask %02h, expected %02h", what, core,
                                             busy[8*core +: 8], mask));
  endtask

  task automatic command(int code, int core, int slot = 0, int queue = 0);
    apb_write_reg(A_CMD, 32'((code << 8) | (queue << 6) | (slot << 3) | core));
  endtask

  // Many runs stall a channel for 64 cycles or more without looking, so bit 11
  // is judged only once BLOCKED has shown such a wait, and then it must be set.
  task automatic expect_error_bits(logic [31:0] bits, string what);
    logic [31:0] value;
    apb_read_reg(A_ERROR, value);
    check((value & ~ERROR_LONG_WAIT) == bits, $sformatf("%s: ERROR reads %08h, expected %08h", what, value, bits));
    check(value[11] || !long_wait_seen,
          $sformatf("%s: ERROR reads %08h without bit 11 after BLOCKED showed a wait of 64 cycles", what, value));
    if (value != 0)
      apb_write_reg(A_ERROR, value);
    long_wait_seen = 1'b0;
  endtask

  task automatic check_drops(string what);
    logic [31:0] value;
    apb_read_reg(A_DROPS, value);
    check(value == 32'(expected_drops), $sformatf("%s: DROPS reads %0d, expected %0d", what, value, expected_drops));
  endtask

  // Sender credits return to the full depth once every sent word was admitted.
  task automatic check_credits_home(string what);
    wait_cycles(40);
    for (int c = 0; c < 2; c++)
      check(sender_credit[c] == RECEIVER_DEPTH && receiver_open[c] + receiver_owed[c] == RECEIVER_DEPTH,
            $sformatf("%s: channel %0d holds %0d fin credits and %0d+%0d fout credits", what, c,
                      sender_credit[c], receiver_open[c], receiver_owed[c]));
  endtask

  // RESETS
  task automatic clk_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    routes_cleared();
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #2.9;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #4.3;
    presetn = 1'b1;
  endtask

  // The link ends come out of reset with rst_n, and fabric credits follow 64 cycles later.
  task automatic wait_link_up();
    int waited;
    waited = 0;
    while ((sender_credit[0] < RECEIVER_DEPTH || sender_credit[1] < RECEIVER_DEPTH) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(sender_credit[0] == RECEIVER_DEPTH && sender_credit[1] == RECEIVER_DEPTH,
          $sformatf("fabric link: %0d and %0d fin credits %0d cycles after reset", sender_credit[0],
                    sender_credit[1], waited));
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #120.0;
    presetn = 1'b1;
    #7.1;
    rst_n = 1'b1;
    wait_link_up();
  endtask

  // BATCHES
  // Descriptors of a batch go first, then the operand words of all its
  // operations interleaved step by step.
  op_t         batch [$];
  logic [31:0] batch_a [64][$];
  logic [31:0] batch_b [64][$];

  task automatic batch_add(op_t o, int first_mark = 0);
    op_predict(o, first_mark);
    batch_a[batch.size()] = pred_a_words;
    batch_b[batch.size()] = pred_b_words;
    batch.push_back(o);
  endtask

  task automatic batch_send();
    int steps;
    for (int j = 0; j < batch.size(); j++)
      send_descriptor(batch[j].core % 2, batch[j]);
    steps = 0;
    for (int j = 0; j < batch.size(); j++)
      if (batch[j].len * batch[j].count > steps)
        steps = batch[j].len * batch[j].count;
    for (int i = 0; i < steps; i++)
      for (int j = 0; j < batch.size(); j++)
        if (i < batch[j].len * batch[j].count)
          for (int w = 0; w < WORDS_PER_STEP; w++) begin
            if (batch[j].a_src == SRC_QUEUE)
              send(queue_channel(batch[j].core, batch[j].a_queue), queue_tag(batch[j].core, batch[j].a_queue),
                   batch_a[j][i * WORDS_PER_STEP + w]);
            if (batch[j].b_src == SRC_QUEUE)
              send(queue_channel(batch[j].core, batch[j].b_queue), queue_tag(batch[j].core, batch[j].b_queue),
                   batch_b[j][i * WORDS_PER_STEP + w]);
          end
    batch.delete();
  endtask

  // WORKLOAD
  int queue_latency_worst = 0;

  task automatic probe_pass_latency();
    for (int in_channel = 0; in_channel < 2; in_channel++)
      for (int out_channel = 0; out_channel < 2; out_channel++) begin
        send_pass(in_channel, out_channel ? TAG_PASS1 : TAG_PASS0, 1);
        wait_drain(100, "pass probe");
        wait_cycles(8);
      end
  endtask

  // A LEN = 1 operation waits for its queue word; the picker issues in the
  // cycle that the last operand word becomes visible, and the first result
  // word reaches the east port 12 cycles after the issue when nothing
  // competes. Queue latency is therefore east cycle - 12 - west cycle of
  // that last word.
  task automatic probe_queue_latency(int core, int queue);
    op_t o;
    int  latency;
    o = queue_op(core, queue, 1, 1, 20, core % 2);
    op_predict(o, 2);
    send_descriptor(core % 2, o);
    wait_sent(100, "queue probe descriptor");
    wait_cycles(30);
    for (int w = 0; w < WORDS_PER_STEP; w++)
      send(queue_channel(core, queue), queue_tag(core, queue), pred_a_words[w], w == WORDS_PER_STEP - 1);
    probe_east_cycle = -1;
    wait_drain(200, "queue probe");
    if (probe_east_cycle >= 0 && probe_sent.exists(pred_a_words[WORDS_PER_STEP - 1])) begin
      latency = probe_east_cycle - 12 - probe_sent[pred_a_words[WORDS_PER_STEP - 1]];
      if (latency > queue_latency_worst)
        queue_latency_worst = latency;
    end else begin
      fail($sformatf("queue probe of core %0d measured nothing", core));
    end
    wait_cycles(10);
  endtask

  task automatic test_workload();
    int          len;
    int          count;
    int          window;
    int          rate;
    logic [31:0] cycles [2];
    logic [31:0] steps [2];
    logic [63:0] busy;
    op_t         o;
    if (!$value$plusargs("len=%d", len))
      len = 128;
    if (!$value$plusargs("count=%d", count))
      count = 4;
    if (!$value$plusargs("window=%d", window))
      window = 1200;
    routes_standard();

    // latency probes with nothing competing
    probe_pass_latency();
    for (int k = 0; k < CORES; k++)
      probe_queue_latency(k, (k % 2) ? 2 : 0);
    wait_idle(20, "after probes");

    // load banks 0, 1, 3 and 4 of every core: 16 vectors each, stride 16
    for (int k = 0; k < CORES; k++) begin
      batch_add(copy_op(k, 0, 0, 0, 16, 16));
      batch_add(copy_op(k, 1, 1, 0, 16, 16));
      batch_add(copy_op(k, 2, 3, 0, 16, 16));
      batch_add(copy_op(k, 3, 4, 0, 16, 16));
    end
    batch_send();
    wait_sent(4000, "bank load");
    wait_idle(40, "bank load");

    // bank-fed operations, four slots a core, descriptors spread over the cores
    for (int slot = 0; slot < 4; slot++)
      for (int k = 0; k < CORES; k++) begin
        o = op_default(k);
        o.a_src = SRC_BANK;
        o.b_src = SRC_BANK;
        o.a_stride = 16;
        o.b_stride = 16;
        o.len = len;
        o.count = count;
        o.dst = DST_BANK;
        case (slot)
          0: begin o.a_bank = 0; o.b_bank = 1; o.d_bank = 2; end
          1: begin o.a_bank = 3; o.b_bank = 4; o.d_bank = 5; end
          2: begin o.a_bank = 0; o.b_bank = 4; o.d_bank = 6; end
          default: begin
            o.a_bank = 3;
            o.b_bank = 1;
            o.dst = DST_FABRIC;
            o.tag = k;
            o.chan = k % 2;
          end
        endcase
        op_predict(o);
        send_descriptor(k % 2, o);
      end
    wait_sent(1000, "compute descriptors");
    wait_cycles(30);

    // steady window between two counter snapshots
    read_busy(busy);
    for (int k = 0; k < CORES; k++)
      check(busy[8*k +: 8] != 0, $sformatf("core %0d idle at the start of the window", k));
    apb_write_reg(A_PERF_CTRL, 32'h1);
    apb_read_reg(A_PERF_CYCLES, cycles[0]);
    apb_read_reg(A_PERF_STEPS, steps[0]);
    wait_cycles(window);
    apb_write_reg(A_PERF_CTRL, 32'h1);
    read_busy(busy);
    for (int k = 0; k < CORES; k++)
      check(busy[8*k +: 8] != 0, $sformatf("core %0d idle before the end of the window", k));
    apb_read_reg(A_PERF_CYCLES, cycles[1]);
    apb_read_reg(A_PERF_STEPS, steps[1]);
    if (cycles[1] - cycles[0] == 0) begin
      fail("PERF_CYCLES did not advance");
      rate = 0;
    end else begin
      rate = int'(longint'(1000) * longint'(steps[1] - steps[0]) / (longint'(8) * longint'(cycles[1] - cycles[0])));
    end
    $display("window: %0d cycles, %0d steps", cycles[1] - cycles[0], steps[1] - steps[0]);
    wait_idle(60, "compute");
    wait_drain(2000, "compute results");

    // read back the computed banks
    for (int k = 0; k < CORES; k++) begin
      batch_add(read_op(k, 2, 0, 1, count, 26, k % 2));
      batch_add(read_op(k, 5, 0, 1, count, 27, 1 - k % 2));
      batch_add(read_op(k, 6, 0, 1, count, 28, k % 2));
    end
    batch_send();
    wait_drain(3000, "read back");
    wait_idle(20, "read back");

    // a second round of probes after the heavy traffic
    probe_pass_latency();
    check_credits_home("workload");

    $display("FIGURE mac_rate_permille %0d", rate);
    $display("FIGURE pass_latency_cycles %0d", pass_latency_worst);
    $display("FIGURE queue_latency_cycles %0d", queue_latency_worst);
    check(pass_latency_count > 0, "no pass latency measured");
    check(pass_latency_worst <= 5, $sformatf("pass latency %0d cycles, limit 5", pass_latency_worst));
    check(queue_latency_worst <= 4, $sformatf("queue latency %0d cycles, limit 4", queue_latency_worst));
    check(rate >= 1000, $sformatf("multiply-add rate %0d per mille, one per lane per cycle required", rate));
  endtask

  // ROUTING
  task automatic test_routing();
    op_t         fill;
    op_t         consumer;
    logic [31:0] words [2][5];
    logic [63:0] vector;
    routes_pass();
    routes_for_core(2);
    routes_for_core(7);

    // pass-through both ways
    for (int i = 0; i < 40; i++) begin
      send_pass(0, TAG_PASS0);
      send_pass(1, TAG_PASS0);
      send_pass(0, TAG_PASS1);
      send_pass(1, TAG_PASS1);
    end
    wait_drain(1000, "pass both ways");

    // drops
    for (int i = 0; i < 6; i++) begin
      send_pass(0, TAG_DROP);
      send_pass(1, TAG_DROP);
    end
    wait_sent(200, "drops");
    wait_cycles(20);
    check_drops("drops");
    expect_error_bits(32'h200, "drops");

    // queue and control words from both channels
    begin
      op_t o;
      o = op_default(7);
      o.a_src = SRC_QUEUE;
      o.a_queue = 1;
      o.b_src = SRC_QUEUE;
      o.b_queue = 2;
      o.len = 3;
      o.count = 4;
      o.tag = 9;
      o.chan = 1;
      run_op(o);
      o.a_queue = 3;
      o.b_queue = 0;
      o.chan = 0;
      o.tag = 10;
      run_op(o, 1);
    end
    wait_drain(1000, "queue words");
    wait_idle(20, "queue words");

    // route change between words
    route_set(0, 29, route_entry(KIND_PASS, 0, 0, 1));
    for (int i = 0; i < 3; i++)
      send_pass(0, 29);
    wait_drain(200, "route to pass");
    route_set(0, 29, route_entry(KIND_DROP, 0, 0, 0));
    for (int i = 0; i < 3; i++)
      send_pass(0, 29);
    wait_sent(200, "route to drop");
    wait_cycles(20);
    check_drops("route change");
    expect_error_bits(32'h200, "route change");

    // Full queue with both channels targeting it. A filler operation holds the
    // result path while the east receiver withholds credits, so the consumer
    // cannot issue and queue 0 of core 2 fills from both channels.
    route_set(1, 31, route_entry(KIND_QUEUE, 2, 0, 0));
    batch_add(copy_op(2, 1, 0, 0, 0, 1));
    batch_send();
    wait_idle(10, "filler load");
    receiver_hold[0] = 1'b1;
    fill = read_op(2, 0, 0, 0, 24, 3, 0);
    run_op(fill);
    wait_cycles(150);
    consumer = queue_op(2, 0, 1, 5, 4, 0);
    for (int i = 0; i < 5; i++) begin
      vector = random_vector(value_mode);
      words[0][i] = vector[31:0];
      words[1][i] = vector[63:32];
      preset_a.push_back(vector);
    end
    op_predict(consumer);
    send_descriptor(0, consumer);
    wait_sent(100, "consumer descriptor");
    wait_cycles(30);
    sender_pause[0] = 1'b1;
    sender_pause[1] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(0, queue_tag(2, 0), words[0][i]);
      send(1, 31, words[1][i]);
    end
    @(negedge clk);
    sender_pause[0] = 1'b0;
    sender_pause[1] = 1'b0;
    wait_cycles(80);
    check(sender_credit[0] == RECEIVER_DEPTH - 1 && sender_credit[1] == RECEIVER_DEPTH - 1,
          $sformatf("full queue: fin credits %0d and %0d, expected 7 and 7", sender_credit[0], sender_credit[1]));
    receiver_hold[0] = 1'b0;
    wait_drain(1000, "full queue");
    wait_idle(20, "full queue");
    check_credits_home("routing");
    expect_error_bits(32'h0, "routing end");
  endtask

  // CREDITS
  // Delays are counted from the release of rst_n; a negative delay releases
  // the bench's end of the link first.
  task automatic stagger_reset(int sender_delay, int receiver_delay);
    link_manual = 1'b1;
    sender_reset_manual = '{1'b1, 1'b1};
    receiver_reset_manual = '{1'b1, 1'b1};
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wait_cycles(8);
    flush_expectations();
    fork
      begin
        wait_cycles(48);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        routes_cleared();
      end
      begin
        wait_cycles(48 + sender_delay);
        sender_reset_manual = '{1'b0, 1'b0};
      end
      begin
        wait_cycles(48 + receiver_delay);
        receiver_reset_manual = '{1'b0, 1'b0};
      end
    join
    wait_cycles(160);
    link_manual = 1'b0;
    for (int c = 0; c < 2; c++)
      check(sender_credit[c] == RECEIVER_DEPTH,
            $sformatf("stagger %0d/%0d: sender %0d counted %0d fin credits", sender_delay, receiver_delay, c,
                      sender_credit[c]));

    // The cluster must hold exactly the receiver's eight credits.
    routes_pass();
    receiver_hold = '{1'b1, 1'b1};
    for (int i = 0; i < 10; i++) begin
      send_pass(0, TAG_PASS0);
      send_pass(1, TAG_PASS1);
    end
    wait_cycles(150);
    for (int c = 0; c < 2; c++)
      check(expected_total == 4 && receiver_open[c] == 0,
            $sformatf("stagger %0d/%0d: %0d words left after the receivers' credits ran out, expected 4",
                      sender_delay, receiver_delay, expected_total));
    receiver_hold = '{1'b0, 1'b0};
    wait_drain(300, "stagger");
  endtask

  task automatic test_credits();
    int  pass_stream;
    int  result_stream;
    int  gap_worst [2];
    int  serial;
    int  overlap;
    int  first;
    int  last;
    routes_pass();
    routes_for_core(5);

    // pass-through at full rate against a result stream on one channel
    batch_add(copy_op(5, 0, 0, 0, 1, 64));
    batch_send();
    wait_idle(20, "result source load");
    op_predict(read_op(5, 0, 0, 1, 64, 5, 0));
    serial = predict_serial;
    result_stream = op_stream(serial);
    send_descriptor(1, read_op(5, 0, 0, 1, 64, 5, 0));
    pass_stream = stream_of_pass(0, 0, TAG_PASS0);
    stream_watched[pass_stream] = 1'b1;
    stream_watched[result_stream] = 1'b1;
    for (int i = 0; i < 200; i++)
      send_pass(0, TAG_PASS0);
    wait_drain(3000, "merge fairness");
    stream_watched[pass_stream] = 1'b0;
    stream_watched[result_stream] = 1'b0;

    // Both streams wait at the merge between the first and the last arrival
    // common to them; there each must get a word in every two cycles.
    if (stream_arrivals[pass_stream].size() == 0 || stream_arrivals[result_stream].size() == 0) begin
      fail("merge: a stream never arrived");
      return;
    end
    first = (stream_arrivals[pass_stream][0] > stream_arrivals[result_stream][0]) ?
            stream_arrivals[pass_stream][0] : stream_arrivals[result_stream][0];
    last = (stream_arrivals[pass_stream][$] < stream_arrivals[result_stream][$]) ?
           stream_arrivals[pass_stream][$] : stream_arrivals[result_stream][$];
    gap_worst = '{0, 0};
    for (int k = 0; k < 2; k++) begin
      int stream;
      stream = k ? result_stream : pass_stream;
      for (int i = 1; i < stream_arrivals[stream].size(); i++)
        if (stream_arrivals[stream][i - 1] >= first && stream_arrivals[stream][i] <= last &&
            stream_arrivals[stream][i] - stream_arrivals[stream][i - 1] > gap_worst[k])
          gap_worst[k] = stream_arrivals[stream][i] - stream_arrivals[stream][i - 1];
      stream_arrivals[stream].delete();
    end
    overlap = last - first;
    $display("merge: %0d cycles of overlap, longest gap %0d (pass) and %0d (results)", overlap, gap_worst[0],
             gap_worst[1]);
    check(overlap > 50, "merge: the two streams hardly overlapped");
    check(gap_worst[0] <= 2 && gap_worst[1] <= 2,
          $sformatf("merge: gaps of %0d and %0d cycles, at most 2 allowed", gap_worst[0], gap_worst[1]));
    wait_idle(20, "merge fairness");

    // east receiver withholds its credits
    receiver_hold[0] = 1'b1;
    for (int i = 0; i < 20; i++)
      send_pass(1, TAG_PASS0);
    wait_cycles(200);
    check(expected_total == 12, $sformatf("withheld credits: %0d of 20 words left, expected 12", expected_total));
    receiver_hold[0] = 1'b0;
    wait_drain(300, "withheld credits");
    check_credits_home("withheld credits");

    // staggered release of the link ends in both orders
    stagger_reset(48, -48);
    stagger_reset(-48, 48);
    stagger_reset(0, 0);
    stagger_reset(24, 24);

    // first fabric word right after the first credit pulse
    clk_reset(16);
    send(0, TAG_DROP, 32'hD00D_0001);
    expected_drops = 1;
    wait_link_up();
    wait_cycles(20);
    check_drops("first word after reset");
    check_credits_home("credits");
  endtask

  // DESCRIPTORS
  task automatic test_descriptors();
    op_t         o;
    op_t         second;
    logic [31:0] blocked;
    routes_pass();
    for (int k = 1; k <= 6; k++)
      routes_for_core(k);

    // one slot issuing on consecutive cycles, against the model
    batch_add(copy_op(1, 0, 0, 0, 1, 32));
    batch_add(copy_op(1, 2, 1, 0, 1, 32));
    batch_send();
    wait_idle(20, "core 1 load");
    o = op_default(1);
    o.a_src = SRC_BANK;
    o.a_bank = 0;
    o.b_src = SRC_BANK;
    o.b_bank = 1;
    o.len = 16;
    o.count = 2;
    o.tag = 6;
    run_op(o);
    o.len = 3;
    o.count = 10;
    o.b_addr = 2;
    run_op(o);
    o = op_default(1);
    o.a_src = SRC_QUEUE;
    o.a_queue = 1;
    o.b_src = SRC_QUEUE;
    o.b_queue = 3;
    o.len = 8;
    o.count = 3;
    o.tag = 7;
    o.chan = 1;
    run_op(o);
    wait_drain(1000, "consecutive issue");
    wait_idle(20, "consecutive issue");

    // both operands in one bank are refused, and the slot stays usable
    o = op_default(1);
    o.a_src = SRC_BANK;
    o.b_src = SRC_BANK;
    send_descriptor(1, o);
    wait_sent(100, "one-bank descriptor");
    wait_cycles(30);
    expect_error_bits(32'h002, "both operands in one bank");
    wait_core_mask(1, 8'h00, 5, "one-bank descriptor");
    o.b_bank = 1;
    o.len = 2;
    o.count = 4;
    o.tag = 8;
    run_op(o);
    wait_drain(300, "after refused descriptor");

    // destination bank equal to a source bank
    o = op_default(1);
    o.a_src = SRC_BANK;
    o.a_bank = 0;
    o.b_src = SRC_ONE;
    o.dst = DST_BANK;
    o.d_bank = 0;
    o.d_addr = 128;
    o.count = 32;
    run_op(o);
    o.b_src = SRC_BANK;
    o.b_bank = 1;
    o.len = 3;
    o.count = 8;
    o.d_bank = 1;
    o.d_addr = 160;
    run_op(o);
    wait_idle(20, "destination in a source bank");
    run_op(read_op(1, 0, 128, 1, 32, 11, 0));
    run_op(read_op(1, 1, 160, 1, 8, 12, 1));
    wait_drain(500, "destination in a source bank");

    // addresses that wrap past word 255, forwards and backwards
    batch_add(copy_op(1, 1, 2, 240, 7, 20));
    batch_add(copy_op(1, 3, 3, 250, 1, 20));
    batch_send();
    wait_idle(20, "wrapping writes");
    run_op(read_op(1, 2, 240, 7, 20, 13, 0));
    o = read_op(1, 2, (240 + 19 * 7) % 256, 256 - 7, 20, 14, 1);
    o.b_src = SRC_BANK;
    o.b_bank = 3;
    o.b_addr = 250;
    o.b_stride = 1;
    o.len = 2;
    o.count = 10;
    run_op(o);
    wait_drain(500, "wrapping addresses");
    wait_idle(10, "wrapping addresses");

    // a queue holding exactly two steps, with back-to-back issue
    o = queue_op(2, 0, 2, 1, 13, 0);
    op_predict(o);
    send_operands(o, pred_a_words, pred_b_words);
    wait_sent(100, "two steps");
    wait_cycles(20);
    send_descriptor(0, o);
    wait_drain(200, "two steps");
    o = op_default(2);
    o.a_src = SRC_QUEUE;
    o.a_queue = 1;
    o.b_src = SRC_QUEUE;
    o.b_queue = 2;
    o.count = 2;
    o.tag = 14;
    op_predict(o);
    send_operands(o, pred_a_words, pred_b_words);
    wait_sent(100, "two steps, two queues");
    wait_cycles(20);
    send_descriptor(0, o);
    wait_drain(200, "two steps, two queues");
    wait_idle(10, "two steps");

    // two slots on one queue: the second is refused
    o = queue_op(2, 0, 1, 4, 15, 1);
    op_predict(o);
    send_descriptor(0, o);
    second = queue_op(2, 0, 2, 1, 16, 1);
    second.b_src = SRC_BANK;
    send_descriptor(0, second);
    wait_sent(100, "shared queue");
    wait_cycles(30);
    expect_error_bits(32'h004, "shared queue");
    wait_core_mask(2, 8'h01, 5, "shared queue");
    send_operands(o, pred_a_words, pred_b_words);
    wait_drain(300, "shared queue");
    wait_idle(10, "shared queue");

    // two slots on the cascade input, then on the cascade output
    o = op_default(2);
    o.a_src = SRC_CASCADE;
    second = op_default(2);
    second.a_src = SRC_QUEUE;
    second.b_src = SRC_CASCADE;
    send_descriptor(0, o);
    send_descriptor(0, second);
    wait_sent(100, "shared cascade input");
    wait_cycles(30);
    expect_error_bits(32'h004, "shared cascade input");
    wait_core_mask(2, 8'h01, 5, "shared cascade input");
    command(1, 2, 0);
    wait_core_mask(2, 8'h00, 5, "cascade input abort");
    o = queue_op(2, 1, 1, 1, 0, 0);
    o.dst = DST_CASCADE;
    second = queue_op(2, 3, 1, 1, 0, 0);
    second.dst = DST_CASCADE;
    send_descriptor(0, o);
    send_descriptor(0, second);
    wait_sent(100, "shared cascade output");
    wait_cycles(30);
    expect_error_bits(32'h004, "shared cascade output");
    wait_core_mask(2, 8'h01, 5, "shared cascade output");
    command(1, 2, 0);
    wait_core_mask(2, 8'h00, 5, "cascade output abort");

    // more than eight refused descriptors, then a valid one
    for (int i = 0; i < 10; i++) begin
      o = op_default(3);
      o.dst = DST_INVALID;
      o.a_src = SRC_QUEUE;
      o.a_queue = i % 4;
      send_descriptor(1, o);
    end
    wait_sent(300, "refused descriptors");
    wait_cycles(30);
    expect_error_bits(32'h008, "refused descriptors");
    wait_core_mask(3, 8'h00, 5, "refused descriptors");
    run_op(queue_op(3, 2, 2, 3, 17, 1));
    wait_drain(300, "valid after refused");

    // both channels start a descriptor for core 6 in the same cycle
    begin
      op_t first_op;
      op_t second_op;
      logic [31:0] first_words [$];
      logic [31:0] second_words [$];
      first_op = queue_op(6, 0, 2, 3, 18, 0);
      second_op = queue_op(6, 2, 2, 3, 19, 1);
      op_predict(first_op);
      first_words = pred_a_words;
      op_predict(second_op);
      second_words = pred_a_words;
      sender_pause = '{1'b1, 1'b1};
      send_descriptor(0, first_op);
      send_descriptor(1, second_op);
      send_operands(first_op, first_words, pred_b_words);
      send_operands(second_op, second_words, pred_b_words);
      @(negedge clk);
      sender_pause = '{1'b0, 1'b0};
      wait_drain(500, "two channels into one core");
      wait_idle(10, "two channels into one core");
    end

    // nine descriptors with eight slots busy
    for (int slot = 0; slot < SLOTS; slot++) begin
      o = op_default(5);
      o.a_src = SRC_BANK;
      o.a_bank = slot;
      o.dst = DST_BANK;
      o.d_bank = (slot + 1) % BANKS;
      o.count = (slot == 0) ? 65536 : 100;
      send_descriptor(1, o);
    end
    wait_sent(200, "eight slots");
    wait_cycles(30);
    wait_core_mask(5, 8'hFF, 5, "eight slots");
    o = queue_op(5, 0, 1, 2, 20, 0);
    op_predict(o);
    send_descriptor(1, o);
    send_operands(o, pred_a_words, pred_b_words);
    o = queue_op(5, 1, 1, 2, 21, 0);
    op_predict(o);
    send_descriptor(1, o);
    send_operands(o, pred_a_words, pred_b_words);
    wait_cycles(200);
    apb_read_reg(A_BLOCKED, blocked);
    check(blocked[22:16] == 7'(64 + 32 + 5) && !blocked[6],
          $sformatf("nine descriptors: BLOCKED reads %08h, expected channel 1 on core 5's assembly register", blocked));
    check(expected_total == 8, $sformatf("nine descriptors: %0d words arrived early", 8 - expected_total));
    // The lowest slot issues on every cycle and starves the others until it is aborted.
    command(1, 5, 0);
    wait_drain(500, "ninth and tenth descriptors");
    wait_idle(10, "eight slots");
    banks_forget(5);
    apb_read_reg(A_BLOCKED, blocked);
    check(!blocked[6] && !blocked[22], $sformatf("BLOCKED reads %08h after the slots freed", blocked));

    // abort of a free slot does nothing
    command(1, 4, 3);
    wait_cycles(40);
    wait_core_mask(4, 8'h00, 5, "abort of a free slot");

    // aborts over the last steps of an operation in every slot
    routes_for_core(0);
    for (int slot = 0; slot < 5; slot++)
      abort_sweep(0, slot, 1'b0);
    for (int slot = 5; slot < SLOTS; slot++)
      abort_sweep(3, slot, 1'b1);
    expect_error_bits(32'h0, "descriptors end");
    check_credits_home("descriptors");
  endtask

  // ABORT RACES
  // The trials place P from ABORT_FIRST to ABORT_LAST cycles ahead of the
  // abort's load, and the sweep fails if that misses its range.
  localparam int ABORT_FIRST = 3;
  localparam int ABORT_LAST = 21;
  localparam int SWEEP_EXIT_TAG = 19;  // north cascade exit, channel 0
  localparam int ABORT_CLK_EDGES = 4;  // request seen to abort loaded, in clk

  // Cycles from a trial's pclk restart to the load of its abort, from both
  // periods. The command is posted 5 ns after the restart, the master drives
  // its setup phase at the next pclk rise, the slave registers the select
  // one rise later and raises its request to clk at the rise after that.
  // The abort loads ABORT_CLK_EDGES clk edges after the first edge that sees
  // the request. A count measured at one clk period is wrong at another,
  // since only the clk side counts in clk cycles. +abort_load=N replaces the
  // derived count, to see the sweep fail when P is placed wrongly.
  function automatic int abort_load();
    int load;
    real request_ns;
    if ($value$plusargs("abort_load=%d", load))
      return load;
    request_ns = 0.3 + 3 * PCLK_NS;
    return int'($floor(request_ns / period_ns)) + 1 + ABORT_CLK_EDGES;
  endfunction

  // Restarts pclk 0.3 ns after a clk edge, so that every trial sees the same
  // phase, and returns the number of the cycle that edge starts.
  task automatic pclk_restart(output int reference);
    pclk_hold = 1'b1;
    wait (pclk_parked);
    @(posedge clk);
    #0.3;
    reference = cyc;
    pclk_hold = 1'b0;
  endtask

  // Sends a descriptor on channel 0 so that its last word is on the west
  // port in cycle last_cycle.
  task automatic send_descriptor_at(op_t o, int last_cycle);
    logic [127:0] descriptor;
    descriptor = desc_pack(o);
    while (cyc < last_cycle - 4) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    for (int w = 0; w < 4; w++)
      send(0, o.core, descriptor[32*w +: 32], w == 3);
  endtask

  // Each trial aborts the slot while operation P (four single steps, one a
  // cycle from its load) comes to it one cycle closer to the abort than in
  // the trial before. Q loads nine cycles after P's last result is in P8, and
  // R, sent six cycles after Q, must then find a slot that the station and
  // the core both see free.
  //
  // With d the abort's load cycle minus the cycle of P's last west word, P
  // loads in d = 5 and issues in d = 6 to 9. An abort in d = 4 or earlier
  // finds the slot free, in d = 5 the command goes ahead of P, in d = 6 to 8
  // it leaves 1 to 3 results, from d = 9 to 16 it meets the steps in flight,
  // in d = 17 P's last result, and from d = 18 the slot free again.
  //
  // The slots below the one under test must be busy and never ready, or the
  // station would place P lower or a lower slot would delay its steps. With
  // results_held clear, operations that wait for their queue words hold
  // them, one queue each, which reaches slot 4 at most. With results_held
  // set, the east credits of channel 1 are withheld and a long operation in
  // slot 0 fills the core's result FIFO. Every other slot then holds an
  // operation whose first step ends a fabric result and has no outbound
  // places, and the one in the slot under test is aborted before it could
  // issue. P, Q and R send their results to the cascade output instead,
  // which core 3 hands to the merge on channel 0. R waits in the station
  // until Q's done pulse, since no other slot is free.
  task automatic abort_sweep(int core, int slot, bit results_held);
    op_t         holder [SLOTS];
    logic [31:0] holder_words [SLOTS][$];
    logic [7:0]  holder_mask;
    op_t         p;
    op_t         q;
    op_t         r;
    int          trials;
    int          reference [ABORT_LAST + 1];
    int          p_last [ABORT_LAST + 1];
    int          results [ABORT_LAST + 1];
    int          p_stream;
    int          q_stream;
    int          r_stream;
    int          stream;
    int          holders_pending;
    int          land;
    int          d;
    int          d_low;
    int          d_high;
    int          wanted;
    int          waited;
    int          load;
    string       where;
    logic [127:0] descriptor [3];

    where = $sformatf("abort sweep, core %0d slot %0d", core, slot);
    if (!results_held) begin
      for (int j = 0; j < slot; j++) begin
        holder[j] = queue_op(core, j, 1, 1, 20 + j, j % 2);
        op_predict(holder[j]);
        holder_words[j] = pred_a_words;
        send_descriptor(0, holder[j]);
      end
      wait_sent(100, "abort sweep holders");
      wait_cycles(20);
      holder_mask = 8'((1 << slot) - 1);
    end else begin
      cascade_exit_set(core / 4, SWEEP_EXIT_TAG, 0);
      receiver_hold[1] = 1'b1;
      holder[0] = op_default(core);
      holder[0].count = 16;
      holder[0].tag = 20;
      holder[0].chan = 1;
      op_predict(holder[0]);
      send_descriptor(0, holder[0]);
      wait_sent(100, "abort sweep result stall");
      wait_cycles(80);
      for (int j = 1; j < SLOTS; j++) begin
        holder[j] = op_default(core);
        holder[j].tag = 20 + j;
        holder[j].chan = 1;
        if (j != slot)
          op_predict(holder[j]);
        send_descriptor(0, holder[j]);
      end
      wait_sent(100, "abort sweep holders");
      wait_cycles(20);
      command(1, core, slot);
      holder_mask = ~(8'(1) << slot);
    end
    wait_core_mask(core, holder_mask, 5, $sformatf("%s, holders", where));
    holders_pending = expected_total;

    p = op_default(core);
    p.count = 4;
    p.tag = 16;
    p.d_stride = 1;
    q = op_default(core);
    q.len = 2;
    q.count = 8;
    q.tag = 17;
    q.chan = 1;
    q.d_stride = 2;
    r = op_default(core);
    r.tag = 18;
    r.d_stride = 3;
    if (results_held) begin
      // one stream on the exit tag, told apart by value (1.0, 2.0, 3.0)
      p.dst = DST_CASCADE;
      q.dst = DST_CASCADE;
      r.dst = DST_CASCADE;
      r.len = 3;
    end
    descriptor[0] = desc_pack(p);
    descriptor[1] = desc_pack(q);
    descriptor[2] = desc_pack(r);

    load = abort_load();
    trials = 0;
    for (int k = ABORT_FIRST; k <= ABORT_LAST; k++) begin
      op_predict(p);
      p_stream = op_stream(predict_serial);
      op_predict(q);
      q_stream = op_stream(predict_serial);
      op_predict(r);
      r_stream = op_stream(predict_serial);
      pclk_restart(reference[trials]);
      fork
        begin
          #5.0;
          command(1, core, slot);
        end
        begin
          send_descriptor_at(p, reference[trials] + load - k);
          send_descriptor_at(q, reference[trials] + load - k + 21);
          send_descriptor_at(r, reference[trials] + load - k + 27);
        end
      join
      waited = 0;
      while (expected_total != holders_pending + expect_queue[p_stream].size() && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
      check(expect_queue[q_stream].size() == 0 && expect_queue[r_stream].size() == 0,
            $sformatf("%s, trial %0d: %0d words of Q and %0d of R missing", where, trials,
                      expect_queue[q_stream].size(), expect_queue[r_stream].size()));
      results[trials] = 4 - expect_queue[p_stream].size() / WORDS_PER_STEP;
      for (int j = 0; j < 3; j++) begin
        stream = (j == 0) ? p_stream : (j == 1) ? q_stream : r_stream;
        expected_total -= expect_queue[stream].size();
        expect_queue[stream].delete();
      end
      check(expected_total == holders_pending,
            $sformatf("%s, trial %0d: %0d words of the holding operations arrived", where, trials,
                      holders_pending - expected_total));
      for (int j = 0; j < 3; j++)
        check(probe_sent.exists(descriptor[j][127:96]), "bench: abort sweep descriptor not sent");
      p_last[trials] = probe_sent[descriptor[0][127:96]];
      check(probe_sent[descriptor[1][127:96]] == p_last[trials] + 21 &&
            probe_sent[descriptor[2][127:96]] == p_last[trials] + 27,
            $sformatf("bench: abort sweep trial %0d sent Q and R %0d and %0d cycles after P", trials,
                      probe_sent[descriptor[1][127:96]] - p_last[trials],
                      probe_sent[descriptor[2][127:96]] - p_last[trials]));
      for (int j = 0; j < 3; j++)
        probe_sent.delete(descriptor[j][127:96]);
      trials++;
    end

    // The trials with one to three results place the abort exactly.
    land = -1;
    for (int i = 0; i < trials; i++)
      if (results[i] >= 1 && results[i] <= 3) begin
        d = 5 + results[i];
        if (land < 0)
          land = p_last[i] + d - reference[i];
        else
          check(land == p_last[i] + d - reference[i],
                $sformatf("%s: trial %0d places the abort %0d cycles after its restart, others %0d",
                          where, i, p_last[i] + d - reference[i], land));
      end
    if (land < 0) begin
      fail($sformatf("%s: no trial cut P short", where));
    end else begin
      d_low = 1000;
      d_high = -1000;
      for (int i = 0; i < trials; i++) begin
        d = reference[i] + land - p_last[i];
        if (d < d_low)
          d_low = d;
        if (d > d_high)
          d_high = d;
        wanted = (d >= 6 && d <= 8) ? d - 5 : 4;
        check(results[i] == wanted, $sformatf("%s: abort %0d cycles after P gave %0d results, expected %0d",
                                              where, d, results[i], wanted));
      end
      $display("%s: abort loaded %0d cycles after the pclk restart (placed for %0d), %0d to %0d cycles after P",
               where, land, load, d_low, d_high);
      check(d_low <= 4 && d_high >= 18,
            $sformatf("%s: aborts cover %0d to %0d cycles after P, 4 to 18 needed", where, d_low, d_high));
    end

    if (results_held)
      receiver_hold[1] = 1'b0;
    else
      for (int j = 0; j < slot; j++)
        send_operands(holder[j], holder_words[j], holder_words[j]);
    wait_drain(300, "abort sweep holders");
    wait_core_mask(core, 8'h00, 5, where);
    expect_error_bits(32'h0, where);
  endtask

  // CASCADE
  task automatic test_cascade();
    op_t o;
    int  count;
    routes_standard();
    cascade_exit_set(0, 19, 1);
    cascade_exit_set(1, 22, 0);
    count = 12;

    // four-core chains in both rows
    batch_add(chain_op(0, SRC_QUEUE, 0, SRC_ONE, 0, 1, count));
    batch_add(chain_op(1, SRC_CASCADE, 0, SRC_QUEUE, 2, 1, count));
    batch_add(chain_op(2, SRC_CASCADE, 0, SRC_ONE, 0, 1, count));
    batch_add(chain_op(3, SRC_CASCADE, 0, SRC_QUEUE, 0, 1, count));
    batch_add(chain_op(4, SRC_QUEUE, 1, SRC_QUEUE, 3, 1, count));
    batch_add(chain_op(5, SRC_CASCADE, 0, SRC_ONE, 0, 1, count));
    batch_add(chain_op(6, SRC_CASCADE, 0, SRC_QUEUE, 2, 1, count));
    batch_add(chain_op(7, SRC_ONE, 0, SRC_CASCADE, 0, 2, count / 2));
    batch_send();
    wait_drain(2000, "four-core cascades");
    wait_idle(20, "four-core cascades");

    // The consumer's queue words come late, so the cascade queue of core 2
    // and the cascade output of core 1 fill and hold the producer.
    begin
      op_t         consumer;
      logic [31:0] late_words [$];
      op_predict(chain_op(1, SRC_QUEUE, 0, SRC_ONE, 0, 1, 12));
      send_descriptor(1, chain_op(1, SRC_QUEUE, 0, SRC_ONE, 0, 1, 12));
      send_operands(chain_op(1, SRC_QUEUE, 0, SRC_ONE, 0, 1, 12), pred_a_words, pred_b_words);
      consumer = chain_op(2, SRC_CASCADE, 0, SRC_QUEUE, 2, 1, 12);
      consumer.dst = DST_FABRIC;
      consumer.tag = 24;
      consumer.chan = 1;
      op_predict(consumer);
      late_words = pred_b_words;
      send_descriptor(0, consumer);
      wait_cycles(300);
      check(expected_total == 24, "cascade back-pressure: results before the consumer's words");
      send_operands(consumer, pred_a_words, late_words);
      wait_drain(500, "cascade back-pressure");
      wait_idle(10, "cascade back-pressure");
    end

    // cascade source on core 0 or 4 is refused by the station
    o = op_default(0);
    o.a_src = SRC_CASCADE;
    send_descriptor(0, o);
    o = op_default(4);
    o.b_src = SRC_CASCADE;
    send_descriptor(0, o);
    wait_sent(100, "cascade into core 0 and 4");
    wait_cycles(30);
    expect_error_bits(32'h100, "cascade into core 0 and 4");
    wait_idle(5, "cascade into core 0 and 4");

    // a linked pair whose queues must refill many times, sent in the allowed order
    o = op_default(1);
    o.a_src = SRC_QUEUE;
    o.a_queue = 0;
    o.b_src = SRC_QUEUE;
    o.b_queue = 1;
    o.dst = DST_CASCADE;
    o.count = 24;
    batch_add(o);
    o = op_default(2);
    o.a_src = SRC_CASCADE;
    o.b_src = SRC_QUEUE;
    o.b_queue = 0;
    o.dst = DST_FABRIC;
    o.tag = 23;
    o.chan = 1;
    o.count = 24;
    batch_add(o);
    batch_send();
    wait_drain(2000, "linked pair");
    wait_idle(20, "linked pair");

    // flush of a fabric queue while cascade words wait for their consumer
    begin
      op_t         producer;
      op_t         consumer;
      logic [63:0] busy;
      int          errors_before;
      string       where;
      where = "flush of fabric queue 0 of core 1 with cascade words waiting";
      errors_before = errors;
      batch_add(copy_op(0, 0, 5, 0, 1, 12));
      batch_send();
      wait_idle(10, $sformatf("%s, bank load", where));
      producer = read_op(0, 5, 0, 1, 12, 0, 0);
      producer.dst = DST_CASCADE;
      run_op(producer);
      wait_cycles(150);
      read_busy(busy);
      check(busy[7:0] != 0 && busy[15:8] == 0,
            $sformatf("%s: busy masks %02h and %02h before the flush, expected core 0 held and core 1 free", where,
                      busy[7:0], busy[15:8]));
      command(2, 1, 0, 0);
      wait_cycles(30);
      consumer = chain_op(1, SRC_CASCADE, 0, SRC_ONE, 0, 1, 12);
      consumer.dst = DST_FABRIC;
      consumer.tag = 9;
      consumer.chan = 0;
      run_op(consumer);
      wait_drain(600, where);
      wait_idle(10, where);
      check(errors == errors_before, $sformatf("%s: results of core 1 (tag 9) wrong or missing", where));
    end
    expect_error_bits(32'h0, "cascade end");
    check_credits_home("cascade");
  endtask

  // HEAD-OF-LINE BLOCKING
  task automatic test_hol();
    op_t         o;
    logic [31:0] blocked;
    int          rounds;
    routes_pass();
    routes_for_core(3);

    // operand A sent whole ahead of operand B on one channel
    o = op_default(3);
    o.a_src = SRC_QUEUE;
    o.a_queue = 0;
    o.b_src = SRC_QUEUE;
    o.b_queue = 1;
    o.count = 5;
    o.tag = 2;
    send_descriptor(0, o);
    for (int i = 0; i < 5 * WORDS_PER_STEP; i++)
      send(0, queue_tag(3, 0), 32'h3F80_3F80);
    for (int i = 0; i < 5 * WORDS_PER_STEP; i++)
      send(0, queue_tag(3, 1), 32'h3F80_3F80);
    send_pass(0, TAG_PASS0);
    send_pass(1, TAG_PASS1);
    wait_cycles(200);
    apb_read_reg(A_BLOCKED, blocked);
    check(blocked[6:0] == 7'(64 + 4 * 3 + 0) && !blocked[22],
          $sformatf("stalled channel: BLOCKED reads %08h, expected channel 0 on queue 0 of core 3", blocked));
    check(expected_total == 1, "stalled channel: the pass word behind the stall arrived");

    // recovery: abort the slot, then flush its queues until the channel drains
    command(1, 3, 0);
    wait_core_mask(3, 8'h00, 5, "abort of the stalled slot");
    rounds = 0;
    while (rounds < 12 && (send_queue[0].size() != 0 || sender_credit[0] != RECEIVER_DEPTH)) begin
      command(2, 3, 0, 0);
      command(2, 3, 0, 1);
      wait_cycles(30);
      rounds++;
    end
    // Words admitted just before the last flush may still be on their way to the queues.
    wait_cycles(20);
    command(2, 3, 0, 0);
    command(2, 3, 0, 1);
    wait_drain(300, "recovered channel");
    apb_read_reg(A_BLOCKED, blocked);
    check(!blocked[6] && !blocked[22], $sformatf("BLOCKED reads %08h after recovery", blocked));

    // the flushed queues start empty
    o.tag = 3;
    run_op(o);
    wait_drain(500, "after flush");
    o.len = 4;
    o.count = 2;
    run_op(o);
    wait_drain(500, "after flush");
    wait_idle(10, "after flush");
    expect_error_bits(32'h0, "hol end");
    check_credits_home("hol");
  endtask

  // RESETS
  real rst_fall_time = 0.0;
  int  rst_fall_cycle = 0;
  int  access_start_cycle = 0;  // clk cycle in which apb_enable last rose

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_fall_cycle = cyc;
  end

  always @(posedge apb_enable)
    access_start_cycle = cyc;

  int presetn_low = 0;

  // apb_ready must be low once the reset has passed its synchronizer, reset register and the ready flop
  always @(posedge pclk) begin
    presetn_low = presetn ? 0 : presetn_low + 1;
    if (reset_seen && apb_ready && (presetn_low >= 5 || (!rst_n && $realtime - rst_fall_time > 50.0)))
      fail($sformatf("apb_ready high during reset (presetn low for %0d pclk cycles, rst_n %0d)", presetn_low, rst_n));
  end

  task automatic traffic_burst(int words);
    for (int i = 0; i < words; i++) begin
      send_pass(0, TAG_PASS0);
      send_pass(1, TAG_PASS1);
    end
  endtask

  task automatic fresh_operations(string what);
    for (int q = 0; q < 4; q++)
      run_op(queue_op(1, q, 2, 2, 12 + q, q % 2));
    traffic_burst(10);
    wait_drain(1000, what);
    wait_idle(10, what);
  endtask

  // With both east receivers holding back, each outbound channel takes the
  // receiver's 8 credits and the 8 entries of its pass-through FIFO, and the
  // ingress buffer holds 8 more words. Exactly 24 of 30 words therefore leave
  // each sender, and one credit more or less at any stage changes that.
  task automatic pass_fifo_fill(string what);
    int sent [2];
    int waited;
    waited = 0;
    while ((receiver_in_reset[0] || receiver_in_reset[1] || receiver_owed[0] != 0 || receiver_owed[1] != 0) &&
           waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(10);
    receiver_hold = '{1'b1, 1'b1};
    sent = sender_sent;
    for (int i = 0; i < 30; i++) begin
      send_pass(0, TAG_PASS0);
      send_pass(1, TAG_PASS1);
    end
    wait_cycles(150);
    for (int c = 0; c < 2; c++) begin
      check(sender_sent[c] - sent[c] == 24 && sender_credit[c] == 0,
            $sformatf("%s: sender %0d sent %0d of 30 pass words and holds %0d credits, expected 24 and 0", what, c,
                      sender_sent[c] - sent[c], sender_credit[c]));
      check(receiver_open[c] == 0, $sformatf("%s: receiver %0d credits unused", what, c));
    end
    check(expected_total == 44, $sformatf("%s: %0d of 60 pass words arrived, expected 16", what, 60 - expected_total));
    receiver_hold = '{1'b0, 1'b0};
    wait_drain(600, what);
  endtask

  task automatic test_resets();
    op_t         o;
    logic [63:0] busy;
    logic [31:0] value;
    routes_pass();
    routes_for_core(1);

    // rst_n with the outbound buffers full and the inbound buffers part full
    receiver_hold = '{1'b1, 1'b1};
    traffic_burst(40);
    wait_cycles(120);
    check(sender_credit[0] < RECEIVER_DEPTH && send_queue[0].size() != 0, "inbound buffers did not fill");
    clk_reset(16);
    receiver_hold = '{1'b0, 1'b0};
    wait_link_up();
    apb_read_reg(A_RESET_DROPS, value);
    check(value <= 2, $sformatf("RESET_DROPS reads %0d after a reset with the senders quiet", value));
    routes_pass();
    routes_for_core(1);
    fresh_operations("after rst_n in mid-traffic");
    check_credits_home("after rst_n in mid-traffic");

    // rst_n while pass-through credits return through the spine every cycle
    traffic_burst(60);
    wait_cycles(40);
    clk_reset(16);
    wait_link_up();
    routes_pass();
    pass_fifo_fill("pass-through FIFOs filled after rst_n");
    check_credits_home("after rst_n with pass credits in flight");
    routes_for_core(1);

    // every slot busy and the queues and result buffers part full at rst_n
    batch_add(copy_op(1, 0, 0, 0, 1, 4));
    batch_send();
    wait_idle(10, "slot fill load");
    receiver_hold[1] = 1'b1;
    for (int q = 0; q < 4; q++) begin
      o = queue_op(1, q, 1, 4, 20, 1);
      send_descriptor(1, o);
      send(queue_channel(1, q), queue_tag(1, q), 32'h3F80_4000);
    end
    for (int slot = 4; slot < SLOTS; slot++)
      run_op(read_op(1, 0, 0, 0, 200, 21, 1));
    for (int i = 0; i < 12; i++)
      send_pass(0, TAG_PASS1);
    wait_cycles(150);
    read_busy(busy);
    check(busy[15:8] == 8'hFF, $sformatf("core 1 busy mask %02h before reset, expected ff", busy[15:8]));
    clk_reset(16);
    receiver_hold = '{1'b0, 1'b0};
    read_busy(busy);
    check(busy == 0, $sformatf("busy masks %016h right after reset", busy));
    wait_link_up();
    routes_pass();
    routes_for_core(1);
    fresh_operations("after reset with every slot busy");
    check_credits_home("after reset with every slot busy");

    // presetn alone in mid-traffic leaves the fabric alone
    traffic_burst(40);
    run_op(queue_op(1, 0, 4, 6, 12, 0));
    wait_cycles(20);
    apb_reset(8);
    apb_expect(A_ROUTE0 + 4 * TAG_PASS0, {24'h0, route_shadow[0][TAG_PASS0]}, "first access after presetn");
    wait_drain(1000, "traffic across presetn");
    wait_idle(10, "traffic across presetn");

    // words that arrive during rst_n are counted until presetn
    fork
      clk_reset(40);
      begin
        wait_cycles(16);
        for (int i = 0; i < 5; i++)
          force_queue[0].push_back('{data: 32'hBAD0_0000 + i, tag: 5'(TAG_PASS0), probe: 1'b0});
        for (int i = 0; i < 3; i++)
          force_queue[1].push_back('{data: 32'hBAD1_0000 + i, tag: 5'(TAG_PASS1), probe: 1'b0});
      end
    join
    wait_link_up();
    apb_expect(A_RESET_DROPS, 32'd8, "words during rst_n");
    apb_reset(8);
    apb_expect(A_RESET_DROPS, 32'd0, "RESET_DROPS after presetn");

    // both resets together in mid-traffic
    routes_pass();
    traffic_burst(30);
    run_op(queue_op(1, 2, 3, 5, 12, 1));
    wait_cycles(25);
    fork
      clk_reset(16);
      apb_reset(8);
    join
    apb_expect(A_ROUTE0 + 4 * TAG_PASS0, 32'h0, "route after both resets");
    wait_link_up();
    routes_pass();
    routes_for_core(1);
    fresh_operations("after both resets");

    // an APB write while rst_n is asserted waits and lands on the fresh registers
    fork
      begin
        @(posedge clk);
        rst_n = 1'b0;
        wait_cycles(60);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        routes_cleared();
      end
      begin
        wait_cycles(4);
        apb_write_reg(A_CASCADE_EXIT0, 32'h105);
        check(rst_n, "APB write completed while rst_n was asserted");
      end
    join
    apb_expect(A_CASCADE_EXIT0, 32'h105, "write during rst_n");

    // access in the first cycle after rst_n ends
    fork
      clk_reset(16);
      begin
        @(posedge rst_n);
        apb_expect(A_ID, ID_VALUE, "first access after rst_n");
      end
    join
    wait_link_up();
    expect_error_bits(32'h0, "resets end");
    routes_pass();
    traffic_burst(8);
    wait_drain(300, "resets end");
    check_credits_home("resets");
  endtask

  // RESET SWEEPS
  task automatic write_under_reset(int address, logic [31:0] data, bit use_presetn, bit use_rst_n, int delay,
                                   bit delay_in_clk, output bit done, output logic [31:0] rdata);
    bit slverr;
    done = 1'b0;
    fork
      begin
        apb_transfer(1'b1, address, data, rdata, slverr, done);
        check(!slverr, $sformatf("write to %03h under reset: slverr", address));
      end
      begin
        @(posedge pclk);
        if (delay_in_clk)
          repeat (delay) @(posedge clk);
        else
          repeat (delay) @(posedge pclk);
        #1.7;
        fork
          if (use_presetn) begin
            presetn = 1'b0;
            repeat (8) @(posedge pclk);
            #4.3;
            presetn = 1'b1;
          end
          if (use_rst_n) begin
            rst_n = 1'b0;
            repeat (16) @(posedge clk);
            #(period_ns * 0.55);
            rst_n = 1'b1;
          end
        join
      end
    join
    if (use_rst_n)
      routes_cleared();
    register_copy.delete(address & ~3);
  endtask

  localparam int ABORTED_TRIALS = 40;
  localparam real ABORTED_RELEASE_FIRST = 27.7;  // ns from the fall of presetn
  localparam real ABORTED_RELEASE_STEP = 0.4;

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] wanted;
    logic [31:0] returned;
    bit          done;
    real         start;
    int          transfer_cycles;
    int          access_cycle;
    int          access_first;
    int          access_last;
    bit          slverr;
    real         release_ns;
    int          taken_count;
    string       where;

    // length of one write in clk cycles
    start = $realtime;
    apb_write_reg(A_CASCADE_EXIT1, 32'h10B);
    transfer_cycles = int'(($realtime - start) / period_ns) + 4;

    // presetn over each pclk cycle of a write
    for (int k = 0; k < 9; k++) begin
      apb_write_reg(A_CASCADE_EXIT0, 32'h00A);
      wanted = 32'h100 | k;
      write_under_reset(A_CASCADE_EXIT0, wanted, 1'b1, 1'b0, k, 1'b0, done, returned);
      apb_read_reg(A_CASCADE_EXIT0, value);
      check(value == wanted || (!done && value == 32'h00A),
            $sformatf("presetn in cycle %0d of a write: CASCADE_EXIT0 reads %03h (write %s)", k, value,
                      done ? "completed" : "aborted"));
      apb_expect(A_CASCADE_EXIT1, 32'h10B, $sformatf("presetn in cycle %0d: other register", k));
    end

    // rst_n over each clk cycle of a write
    // The write must act exactly once. If it acts before the reset it returns
    // the old entry, which the reset then clears. If it acts after the reset
    // it returns 0 and its data stays.
    access_first = 1000;
    access_last = -1000;
    for (int j = 0; j < transfer_cycles; j++) begin
      apb_write_reg(A_ROUTE0 + 4 * 5, 32'h83);
      write_under_reset(A_ROUTE0 + 4 * 5, 32'h39, 1'b0, 1'b1, j, 1'b1, done, returned);
      access_cycle = rst_fall_cycle - access_start_cycle;
      access_first = (access_cycle < access_first) ? access_cycle : access_first;
      access_last = (access_cycle > access_last) ? access_cycle : access_last;
      where = $sformatf("rst_n %0d clk cycles into the access phase (trial %0d)", access_cycle, j);
      check(done, $sformatf("%s: transfer aborted", where));
      apb_read_reg(A_ROUTE0 + 4 * 5, value);
      check((returned == 32'h83 && value == 0) || (returned == 0 && value == 32'h39),
            $sformatf("%s: write of 39 over 83 returned %08h, ROUTE0[5] then reads %08h", where, returned, value));
    end
    check(access_first <= 0 && access_last >= 35,
          $sformatf("rst_n sweep: reset placed from %0d to %0d clk cycles into the access phase, 0 to 35 needed",
                    access_first, access_last));

    // both resets together over each pclk cycle of a write
    for (int k = 0; k < 9; k++) begin
      wanted = 32'h11F ^ k;
      write_under_reset(A_CASCADE_EXIT1, wanted, 1'b1, 1'b1, k, 1'b0, done, returned);
      apb_read_reg(A_CASCADE_EXIT1, value);
      check(value == wanted || value == 0,
            $sformatf("both resets in cycle %0d of a write: CASCADE_EXIT1 reads %03h", k, value));
      apb_write_reg(A_CASCADE_EXIT1, 32'h003);
      apb_expect(A_CASCADE_EXIT1, 32'h003, $sformatf("both resets in cycle %0d: next write", k));
    end

    // presetn aborts a write that waits for rst_n
    // The master, reset with the slave, leaves write set and another address
    // and data on the bus. rst_n is released in steps over more than one pclk
    // cycle, so that clk leaves reset in every phase of the slave's reset.
    // Both entries are read once both resets have ended, because rst_n clears
    // them. ROUTE0[5] may take the aborted write, ROUTE1[9] never.
    taken_count = 0;
    for (int trial = 0; trial < ABORTED_TRIALS; trial++) begin
      release_ns = ABORTED_RELEASE_FIRST + ABORTED_RELEASE_STEP * trial;
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      wait_cycles(8);
      fork
        begin
          apb_transfer(1'b1, A_ROUTE0 + 4 * 5, 32'h83, returned, slverr, done);
          apb_write = 1'b1;
          apb_addr = 12'(A_ROUTE1 + 4 * 9);
          apb_wdata = 32'h5A;
        end
        begin
          wait (apb_enable);
          repeat (6) @(posedge pclk);
          #1.0;
          presetn = 1'b0;
          #(release_ns);
          rst_n = 1'b1;
          repeat (8) @(posedge pclk);
          #1.0;
          presetn = 1'b1;
        end
      join
      routes_cleared();
      where = $sformatf("presetn in a write held by rst_n, rst_n released %.1f ns after presetn (trial %0d)",
                        release_ns, trial);
      check(!done, $sformatf("%s: write completed with rst_n asserted", where));
      apb_read_reg(A_ROUTE1 + 4 * 9, value);
      check(value == 0, $sformatf("%s: ROUTE1[9] reads %08h, expected 0", where, value));
      apb_read_reg(A_ROUTE0 + 4 * 5, value);
      check(value == 0 || value == 32'h83, $sformatf("%s: ROUTE0[5] reads %08h, expected 0 or 83", where, value));
      if (value == 32'h83)
        taken_count++;
    end
    $display("presetn in a write held by rst_n: the aborted write took effect in %0d of %0d trials", taken_count,
             ABORTED_TRIALS);

    // the fabric works after the sweep
    wait_link_up();
    routes_pass();
    routes_for_core(4);
    traffic_burst(20);
    run_op(queue_op(4, 1, 3, 3, 7, 1));
    wait_drain(500, "after the sweeps");
    wait_idle(10, "after the sweeps");
    check_credits_home("reset sweep");
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] cycles [2];
    logic [31:0] steps [2];
    int          bench_cycles;
    int          unmapped [14] = '{'h004, 'h008, 'h00C, 'h014, 'h01C, 'h028, 'h02C, 'h048, 'h04C, 'h05C,
                                   'h060, 'h0FC, 'h200, 'hFFC};
    int          read_only [8] = '{A_ID, A_BLOCKED, A_BUSY_LO, A_BUSY_HI, A_DROPS, A_RESET_DROPS,
                                   A_PERF_CYCLES, A_PERF_STEPS};
    logic [31:0] read_only_reset [8] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0};
    op_t         o;

    // reset values
    for (int i = 0; i < 8; i++)
      apb_expect(read_only[i], read_only_reset[i], "reset value");
    apb_expect(A_CASCADE_EXIT0, 0, "reset value");
    apb_expect(A_CASCADE_EXIT1, 0, "reset value");
    apb_expect(A_ERROR, 0, "reset value");
    for (int t = 0; t < 32; t++) begin
      apb_expect(A_ROUTE0 + 4 * t, 0, "reset value");
      apb_expect(A_ROUTE1 + 4 * t, 0, "reset value");
    end

    // read-write registers and their bits
    apb_write_reg(A_CASCADE_EXIT0, 32'hFFFF_FFFF);
    apb_expect(A_CASCADE_EXIT0, 32'h11F, "CASCADE_EXIT0 bits");
    apb_write_reg(A_CASCADE_EXIT1, 32'h5555_5555);
    apb_expect(A_CASCADE_EXIT1, 32'h115, "CASCADE_EXIT1 bits");
    apb_write_reg(A_CASCADE_EXIT1, 32'hAAAA_AAAA);
    apb_expect(A_CASCADE_EXIT1, 32'h00A, "CASCADE_EXIT1 bits");
    apb_expect(A_CASCADE_EXIT0, 32'h11F, "CASCADE_EXIT0 kept");
    for (int t = 0; t < 32; t++) begin
      apb_write_reg(A_ROUTE0 + 4 * t, 32'hFFFF_FF00 | ((t * 37) & 'hFF));
      apb_write_reg(A_ROUTE1 + 4 * t, 32'h5A5A_5A00 | ((t * 53 + 11) & 'hFF));
    end
    for (int t = 0; t < 32; t++) begin
      apb_expect(A_ROUTE0 + 4 * t, (t * 37) & 'hFF, "route entry bits");
      apb_expect(A_ROUTE1 + 4 * t, (t * 53 + 11) & 'hFF, "route entry bits");
    end
    for (int t = 0; t < 32; t++) begin
      apb_write_reg(A_ROUTE0 + 4 * t, 0);
      apb_write_reg(A_ROUTE1 + 4 * t, 0);
    end

    // read-only registers refuse writes and keep their values
    for (int i = 0; i < 8; i++)
      apb_write_reg(read_only[i], 32'hFFFF_FFFF, 1'b1);
    apb_expect(A_ID, ID_VALUE, "ID after a write");
    apb_expect(A_DROPS, 0, "DROPS after a write");
    apb_expect(A_BUSY_LO, 0, "BUSY_LO after a write");

    // write-only registers take writes
    apb_write_reg(A_CMD, 32'h0);
    apb_write_reg(A_PERF_CTRL, 32'h1);

    // unmapped addresses
    for (int i = 0; i < 14; i++) begin
      apb_read_reg(unmapped[i], value, 1'b1);
      check(value == 0, $sformatf("unmapped %03h reads %08h", unmapped[i], value));
      apb_write_reg(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // address bits 1:0 are ignored
    apb_expect('h003, ID_VALUE, "ID at 003");
    apb_write_reg(A_CASCADE_EXIT0 + 2, 32'h3);
    apb_expect(A_CASCADE_EXIT0, 32'h3, "CASCADE_EXIT0 written at 022");

    // performance counters around an operation of known length
    routes_for_core(2);
    routes_for_core(0);
    routes_for_core(4);
    apb_write_reg(A_PERF_CTRL, 32'h1);
    bench_cycles = cyc;
    apb_read_reg(A_PERF_CYCLES, cycles[0]);
    apb_read_reg(A_PERF_STEPS, steps[0]);
    check(steps[0] == 0, $sformatf("PERF_STEPS reads %0d with no operation run", steps[0]));
    check(cycles[0] > 100, $sformatf("PERF_CYCLES reads %0d well after reset", cycles[0]));
    run_op(queue_op(2, 0, 4, 3, 9, 1));
    wait_drain(300, "counted operation");
    wait_idle(10, "counted operation");
    apb_write_reg(A_PERF_CTRL, 32'h1);
    bench_cycles = cyc - bench_cycles;
    apb_read_reg(A_PERF_CYCLES, cycles[1]);
    apb_read_reg(A_PERF_STEPS, steps[1]);
    check(steps[1] - steps[0] == 12, $sformatf("PERF_STEPS advanced by %0d, expected 12", steps[1] - steps[0]));
    check(cycles[1] - cycles[0] > bench_cycles - 80 && cycles[1] - cycles[0] < bench_cycles + 80,
          $sformatf("PERF_CYCLES advanced by %0d over about %0d cycles", cycles[1] - cycles[0], bench_cycles));

    // ERROR is write-one-to-clear
    send_pass(0, TAG_DROP);
    o = op_default(2);
    o.dst = DST_INVALID;
    send_descriptor(0, o);
    o = op_default(0);
    o.a_src = SRC_CASCADE;
    send_descriptor(0, o);
    wait_sent(100, "error sources");
    wait_cycles(30);
    apb_expect(A_ERROR, 32'h304, "ERROR sources");
    apb_write_reg(A_ERROR, 32'h200);
    apb_expect(A_ERROR, 32'h104, "ERROR after clearing bit 9");
    apb_write_reg(A_ERROR, 32'h0);
    apb_expect(A_ERROR, 32'h104, "ERROR after writing 0");
    apb_write_reg(A_ERROR, 32'hFFFF_FFFF);
    apb_expect(A_ERROR, 32'h0, "ERROR after clearing all");
    check_drops("error sources");
    wait_idle(10, "apb end");
    check_credits_home("apb");
  endtask

  // LONG WAITS
  // Outbound channel 0 is held: its receiver withholds credits and its
  // pass-through FIFO is full. A pass word to it then waits at the head of its
  // channel until the bench grants one east credit, and the word sent behind
  // it, bound for the free channel 1, arrives late by exactly that wait.
  localparam int PASS_LATENCY = 5;
  localparam int BLOCKED_PASS0 = 40;    // destination code of the pass-through FIFO of channel 0
  localparam int SWEEP_WRITE_NS = 65;   // from the pclk restart to the clearing write's request
  localparam int SWEEP_FIRST = 2;
  localparam int SWEEP_LAST = 40;

  int          long_wait_offset [2];  // grant cycle minus head cycle, less the wait that it gives
  logic [31:0] long_wait_head [2];
  logic [31:0] long_wait_behind [2];

  task automatic out0_hold(string what);
    int waited;
    int pending;
    waited = 0;
    while ((receiver_in_reset[0] || receiver_owed[0] != 0) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    receiver_hold[0] = 1'b1;
    pending = expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size();
    for (int i = 0; i < 2 * RECEIVER_DEPTH; i++)
      send_pass(0, TAG_PASS0);
    wait_sent(100, what);
    wait_cycles(60);
    check(receiver_open[0] == 0 && sender_credit[0] == RECEIVER_DEPTH &&
          expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size() == pending + RECEIVER_DEPTH,
          $sformatf("%s: %0d east credits left, %0d fin credits, %0d words held", what, receiver_open[0],
                    sender_credit[0], expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size() - pending));
  endtask

  // Sends the head word on the west port in cycle first and the word behind
  // it in the next cycle, and grants one east credit grant_after cycles after
  // the head (none for a negative value).
  task automatic long_wait_start(int channel, int first, int grant_after);
    int stream;
    while (cyc < first - 1) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    check(send_queue[channel].size() == 0 && sender_credit[channel] >= 2,
          $sformatf("bench: channel %0d not idle for its head word", channel));
    long_wait_head[channel] = pass_data(channel);
    expect_word(stream_of_pass(channel, 0, TAG_PASS0), 0, TAG_PASS0, long_wait_head[channel], 0);
    send(channel, TAG_PASS0, long_wait_head[channel], 1'b1);
    long_wait_behind[channel] = pass_data(channel);
    stream = stream_of_pass(channel, 1, TAG_PASS1);
    expect_word(stream, 1, TAG_PASS1, long_wait_behind[channel], 0);
    send(channel, TAG_PASS1, long_wait_behind[channel], 1'b1);
    stream_watched[stream] = 1'b1;
    stream_arrivals[stream].delete();
    if (grant_after >= 0)
      receiver_grant_at[0] = first + grant_after;
  endtask

  task automatic long_wait_end(int channel, int first, output int waited);
    int stream;
    int limit;
    stream = stream_of_pass(channel, 1, TAG_PASS1);
    limit = 0;
    while (stream_arrivals[stream].size() == 0 && limit < 500) begin
      @(posedge clk);
      limit++;
    end
    waited = -1;
    if (stream_arrivals[stream].size() == 0)
      fail($sformatf("channel %0d: the word behind the head never arrived", channel));
    else if (!probe_sent.exists(long_wait_head[channel]) || !probe_sent.exists(long_wait_behind[channel]) ||
             probe_sent[long_wait_head[channel]] != first || probe_sent[long_wait_behind[channel]] != first + 1)
      fail($sformatf("bench: channel %0d head and the word behind it not sent in cycles %0d and %0d", channel,
                     first, first + 1));
    else
      waited = stream_arrivals[stream][0] - (first + 1) - PASS_LATENCY;
    probe_sent.delete(long_wait_head[channel]);
    probe_sent.delete(long_wait_behind[channel]);
  endtask

  function automatic logic [31:0] blocked_code(int channel, bit long_wait);
    return 32'((BLOCKED_PASS0 + (long_wait ? 64 : 0)) << (16 * channel));
  endfunction

  // Waits of 63 and 64 cycles that end. BLOCKED is read during each, and in
  // the wait of 64 its read may end late enough to show the last cycle.
  task automatic long_wait_edges(int channel);
    int          first;
    int          waited;
    int          reference;
    int          read_end;
    logic [31:0] blocked;
    string       where;

    // the grant's offset, from a short wait
    first = cyc + 4;
    long_wait_start(channel, first, 40);
    long_wait_end(channel, first, waited);
    check(waited > 0 && waited < 63, $sformatf("channel %0d: head waited %0d cycles for a grant 40 cycles after it",
                                               channel, waited));
    long_wait_offset[channel] = 40 - waited;
    apb_expect(A_ERROR, 32'h0, $sformatf("channel %0d, wait of %0d cycles", channel, waited));

    for (int wanted = 63; wanted <= 64; wanted++) begin
      where = $sformatf("channel %0d, wait of %0d cycles", channel, wanted);
      pclk_restart(reference);
      first = reference + 2;
      fork
        long_wait_start(channel, first, wanted + long_wait_offset[channel]);
        begin
          #5.0;
          apb_read_reg(A_BLOCKED, blocked);
          read_end = cyc;
        end
      join
      long_wait_end(channel, first, waited);
      check(waited == wanted, $sformatf("%s: head waited %0d cycles", where, waited));
      check(blocked == blocked_code(channel, 1'b0) ||
            (wanted >= 64 && read_end > first + wanted && blocked == blocked_code(channel, 1'b1)),
            $sformatf("%s: BLOCKED reads %08h while the head waits, expected %08h", where, blocked,
                      blocked_code(channel, 1'b0)));
      apb_expect(A_BLOCKED, 32'h0, $sformatf("%s, after it", where));
      apb_expect(A_ERROR, (wanted >= 64) ? ERROR_LONG_WAIT : 32'h0, where);
      if (wanted >= 64) begin
        apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
        apb_expect(A_ERROR, 32'h0, $sformatf("%s, cleared", where));
      end
    end
  endtask

  // A head that waits on past 64 cycles, with a clear while it waits
  task automatic long_wait_held(int channel);
    int          first;
    int          waited;
    logic [31:0] value;
    bit          slverr;
    bit          done;
    string       where;
    where = $sformatf("channel %0d, long wait", channel);
    first = cyc + 4;
    long_wait_start(channel, first, -1);
    while (cyc < first + 80)
      @(posedge clk);
    apb_expect(A_BLOCKED, blocked_code(channel, 1'b1), where);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, while it waits", where));
    apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, value, slverr, done);
    check(done && !slverr && value == ERROR_LONG_WAIT,
          $sformatf("%s: clearing write returned %08h (done %0d, slverr %0d)", where, value, done, slverr));
    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, cleared while the head still waits", where));
    apb_expect(A_BLOCKED, blocked_code(channel, 1'b1), $sformatf("%s, after the clear", where));
    receiver_grant_at[0] = cyc + 2;
    long_wait_end(channel, first, waited);
    check(waited > 64, $sformatf("%s: head waited %0d cycles", where, waited));
    apb_expect(A_BLOCKED, 32'h0, $sformatf("%s, after it", where));
    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, after it", where));
  endtask

  // Each trial ends a wait of exactly 64 cycles one cycle later against a
  // clearing write started at the same pclk phase. The wait must show in the
  // value that the write returns or in ERROR after it, since a set and a clear
  // in one cycle leave the bit set.
  task automatic long_wait_sweep();
    int          reference;
    int          first;
    int          waited;
    int          crossing;
    int          returned_count;
    bit          slverr;
    bit          done;
    logic [31:0] returned;
    logic [31:0] value;
    crossing = -1;
    returned_count = 0;
    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
      pclk_restart(reference);
      first = reference + d;
      fork
        long_wait_start(0, first, 64 + long_wait_offset[0]);
        begin
          #(SWEEP_WRITE_NS * 1.0);
          apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, returned, slverr, done);
        end
      join
      long_wait_end(0, first, waited);
      apb_read_reg(A_ERROR, value);
      check(waited == 64, $sformatf("clear sweep, head %0d cycles after the restart: waited %0d cycles", d, waited));
      check(done && !slverr && (returned & ~ERROR_LONG_WAIT) == 0 && (value & ~ERROR_LONG_WAIT) == 0,
            $sformatf("clear sweep, head %0d cycles after the restart: write returned %08h, ERROR reads %08h", d,
                      returned, value));
      check(returned[11] || value[11],
            $sformatf("clear sweep, head %0d cycles after the restart: wait lost (write returned %08h, ERROR reads %08h)",
                      d, returned, value));
      if (returned[11]) begin
        returned_count++;
        check(crossing < 0, $sformatf("clear sweep: head %0d cycles after the restart is in the returned value, %0d was not",
                                      d, crossing));
      end else if (value[11] && crossing < 0) begin
        crossing = d;
      end
      if (value[11])
        apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
    end
    $display("clear sweep: heads %0d to %0d cycles after the restart, first one left set by the clear at %0d",
             SWEEP_FIRST, SWEEP_LAST, crossing);
    check(returned_count > 0 && crossing > 0,
          $sformatf("clear sweep: %0d trials ended before the clear and the first after it is %0d, both needed",
                    returned_count, crossing));
    apb_expect(A_ERROR, 32'h0, "clear sweep end");
  endtask

  task automatic test_long_wait();
    int          first;
    int          waited;
    logic [31:0] value;
    bit          slverr;
    bit          done;
    int          sent;
    int          received;
    apb_expect(A_ID, ID_VALUE, "revision");
    apb_expect(A_ERROR, 32'h0, "reset value");
    routes_pass();
    out0_hold("hold of channel 0");

    for (int c = 0; c < 2; c++)
      long_wait_edges(c);

    // held after the wait, kept by writes without bit 11
    long_wait_held(0);
    send_pass(0, TAG_DROP);
    wait_sent(100, "drop");
    wait_cycles(30);
    apb_expect(A_ERROR, 32'hA00, "long wait and drop");
    apb_write_reg(A_ERROR, 32'h200);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after clearing bit 9");
    apb_write_reg(A_ERROR, 32'h0);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after writing 0");
    apb_write_reg(A_ERROR, ~ERROR_LONG_WAIT);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after writing 1 to every other bit");
    apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
    apb_expect(A_ERROR, 32'h0, "after writing 1 to bit 11");
    check_drops("long wait");
    long_wait_held(1);
    apb_write_reg(A_ERROR, 32'h0);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, "channel 1, after writing 0");
    apb_write_reg(A_ERROR, 32'hFFFF_FFFF);
    apb_expect(A_ERROR, 32'h0, "channel 1, after writing all ones");

    long_wait_sweep();

    // a clear in mid-traffic
    first = cyc + 4;
    long_wait_start(1, first, 90 + long_wait_offset[1]);
    long_wait_end(1, first, waited);
    check(waited == 90, $sformatf("channel 1: head waited %0d cycles, expected 90", waited));
    receiver_hold[0] = 1'b0;
    routes_for_core(1);
    run_op(queue_op(1, 0, 4, 6, 12, 0));
    traffic_burst(80);
    wait_cycles(40);
    sent = sender_sent[0] + sender_sent[1];
    received = received_total;
    apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, value, slverr, done);
    check(done && !slverr && value == ERROR_LONG_WAIT,
          $sformatf("clear in mid-traffic returned %08h (done %0d, slverr %0d)", value, done, slverr));
    check(sender_sent[0] + sender_sent[1] - sent > 40 && received_total - received > 40,
          $sformatf("clear in mid-traffic: %0d words in and %0d out during the write", sender_sent[0] + sender_sent[1] - sent,
                    received_total - received));
    wait_drain(1000, "clear in mid-traffic");
    wait_idle(10, "clear in mid-traffic");
    apb_expect(A_ERROR, 32'h0, "after a clear in mid-traffic");
    apb_expect(A_BLOCKED, 32'h0, "after a clear in mid-traffic");

    // presetn alone keeps the bit, rst_n clears it
    out0_hold("hold of channel 0 again");
    first = cyc + 4;
    long_wait_start(0, first, 80 + long_wait_offset[0]);
    long_wait_end(0, first, waited);
    check(waited == 80, $sformatf("channel 0: head waited %0d cycles, expected 80", waited));
    apb_reset(8);
    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after presetn alone");
    first = cyc + 4;
    long_wait_start(1, first, -1);
    while (cyc < first + 80)
      @(posedge clk);
    apb_expect(A_BLOCKED, blocked_code(1, 1'b1), "head waiting at rst_n");
    fork
      clk_reset(16);
      begin
        @(posedge rst_n);
        apb_expect(A_ERROR, 32'h0, "first access after rst_n");
      end
    join
    receiver_hold[0] = 1'b0;
    wait_link_up();
    apb_expect(A_BLOCKED, 32'h0, "after rst_n");
    apb_expect(A_ERROR, 32'h0, "after rst_n");
    for (int c = 0; c < 2; c++)
      stream_watched[stream_of_pass(c, 1, TAG_PASS1)] = 1'b0;
    routes_pass();
    traffic_burst(8);
    wait_drain(300, "long wait end");
    expect_error_bits(32'h0, "long wait end");
    check_credits_home("long wait");
  endtask

  // ARITHMETIC
  localparam int VECTOR_WORDS = 1 << 20;
  logic [15:0] vector_memory [VECTOR_WORDS];

  task automatic test_arith();
    string       path;
    int          position;
    int          cases;
    int          misses;
    int          length;
    int          dut_cases;
    int          group [4];
    int          group_size;
    int          longest;
    sum_t        sum;
    logic [15:0] result;
    logic [63:0] a_vector;
    logic [63:0] b_vector;
    op_t         o;
    path = "tests/cases/arith_vectors.hex";
    if (!$value$plusargs("arith_dut_cases=%d", dut_cases))
      dut_cases = 400;
    for (int i = 0; i < VECTOR_WORDS; i++)
      vector_memory[i] = 16'hFFFF;
    // A missing file leaves the fill value, which the checks below reject.
    $readmemh(path, vector_memory);

    // the bench's arithmetic against the reference vectors
    position = 0;
    cases = 0;
    misses = 0;
    while (position < VECTOR_WORDS && vector_memory[position] != 0 && vector_memory[position] <= 256) begin
      length = vector_memory[position];
      sum = sum_empty();
      for (int s = 0; s < length; s++)
        sum = sum_add(sum, vector_memory[position + 1 + 2 * s], vector_memory[position + 2 + 2 * s]);
      result = sum_round(sum);
      if (result != vector_memory[position + 1 + 2 * length]) begin
        misses++;
        if (misses <= 10)
          fail($sformatf("vector case %0d (LEN %0d): bench gives %04h, reference %04h", cases, length, result,
                         vector_memory[position + 1 + 2 * length]));
      end
      position = position + 2 * length + 2;
      cases++;
    end
    check(position < VECTOR_WORDS && vector_memory[position] == 0,
          $sformatf("vector file does not end in LEN 0000 (word %0d)", position));
    check(cases > 0, "vector file holds no cases");
    $display("arith: %0d reference cases, %0d mismatches", cases, misses);

    // reference cases through the lanes, four cases to an operation, short
    // cases padded with zero products
    routes_for_core(6);
    position = 0;
    group_size = 0;
    for (int c = 0; c < cases && c < dut_cases; c++) begin
      group[group_size] = position;
      group_size++;
      position = position + 2 * vector_memory[position] + 2;
      if (group_size == LANES || c == cases - 1 || c == dut_cases - 1) begin
        longest = 0;
        for (int l = 0; l < group_size; l++)
          if (vector_memory[group[l]] > longest)
            longest = vector_memory[group[l]];
        for (int s = 0; s < longest; s++) begin
          a_vector = '0;
          b_vector = '0;
          for (int l = 0; l < group_size; l++)
            if (s < vector_memory[group[l]]) begin
              a_vector[16*l +: 16] = vector_memory[group[l] + 1 + 2 * s];
              b_vector[16*l +: 16] = vector_memory[group[l] + 2 + 2 * s];
            end
          preset_a.push_back(a_vector);
          preset_b.push_back(b_vector);
        end
        o = op_default(6);
        o.a_src = SRC_QUEUE;
        o.a_queue = 0;
        o.b_src = SRC_QUEUE;
        o.b_queue = 2;
        o.len = longest;
        o.tag = 5;
        o.chan = c % 2;
        run_op(o);
        group_size = 0;
        wait_drain(2000, "reference cases");
      end
    end
    wait_drain(2000, "reference cases");
    wait_idle(10, "reference cases");

    // random special values through every source and length
    value_mode = 1;
    for (int i = 0; i < 12; i++) begin
      o = queue_op(6, i % 4, (i < 6) ? i + 1 : 17 * i, 2, 6, i % 2);
      o.b_src = SRC_QUEUE;
      o.b_queue = (i + 1) % 4;
      run_op(o);
      wait_drain(3000, "special values");
    end
    value_mode = 0;
    wait_idle(10, "special values");
    check_credits_home("arith");
  endtask

  // SLOTS, BANKS AND LANES OF EVERY CORE
  localparam logic [7:0] LOAD_STRIDE [BANKS] = '{8'h0B, 8'h19, 8'h2D, 8'h47, 8'h5B, 8'h8F, 8'hC9, 8'hFD};
  localparam logic [63:0] BIG_EVEN = 64'h3FA0_3FF0_BFC0_3FFF;
  localparam logic [63:0] BIG_ODD = 64'h3FFF_3FFF_3FC0_BFFF;

  function automatic int load_addr(int bank);
    return 17 * bank + 5;
  endfunction

  // Sixteen words in every bank at odd strides. The first word of each bank
  // holds a vector with large significands for the long sums below.
  task automatic slots_load(int core);
    for (int half = 0; half < 2; half++) begin
      queue_swap[core] = half == 1;
      routes_for_core(core);
      for (int q = 0; q < 4; q++) begin
        preset_a.push_back(((4 * half + q) % 2 == 0) ? BIG_EVEN : BIG_ODD);
        batch_add(copy_op(core, q, 4 * half + q, load_addr(4 * half + q), LOAD_STRIDE[4 * half + q], 16));
      end
      batch_send();
      wait_sent(1000, "slot test bank load");
      wait_idle(20, "slot test bank load");
    end
  endtask

  // Both operands from loaded banks, along their load strides or repeating the first word.
  function automatic op_t bank_pair_op(int core, int a_bank, int b_bank, bit strided);
    op_t o;
    o = op_default(core);
    o.a_src = SRC_BANK;
    o.a_bank = a_bank;
    o.a_addr = load_addr(a_bank);
    o.a_stride = strided ? LOAD_STRIDE[a_bank] : 0;
    o.b_src = SRC_BANK;
    o.b_bank = b_bank;
    o.b_addr = load_addr(b_bank);
    o.b_stride = strided ? LOAD_STRIDE[b_bank] : 0;
    return o;
  endfunction

  function automatic op_t sweep_op(int core, int slot);
    op_t o;
    int  a_bank;
    int  b_bank;
    a_bank = (slot + core) % BANKS;
    b_bank = (slot + core + 3) % BANKS;
    o = bank_pair_op(core, a_bank, b_bank, 1'b1);
    o.tag = slot;
    o.chan = slot % 2;
    o.len = 2;
    o.count = 8;
    // an operand that is not a bank, with its bank field equal to the other one's
    if (slot == 1) begin
      o.a_src = SRC_ONE;
      o.a_bank = b_bank;
    end
    if (slot == 4) begin
      o.b_src = SRC_ONE;
      o.b_bank = a_bank;
    end
    if (slot == 5) begin
      o.dst = DST_CASCADE;
      o.len = 1;
      o.count = 16;
    end
    if (slot == 7) begin
      o.len = (core % 2 == 0) ? 1 : 3;
      o.count = (core % 2 == 0) ? 16 : 5;
    end
    return o;
  endfunction

  // The east receivers withhold their credits while a refused descriptor and
  // an operation go to each slot in turn, so the operations stall on their
  // outbound places with partial sums in every slot. Slot 0 holds a long
  // operation that uses up the credits already granted, so that no slot
  // frees early. A ninth operation waits for a free slot. Credits then
  // return slowly, which keeps the result FIFO busy.
  task automatic slots_sweep(int core);
    op_t o;
    receiver_hold = '{1'b1, 1'b1};
    for (int slot = 0; slot < SLOTS; slot++) begin
      o = op_default(core);
      o.dst = DST_INVALID;
      send_descriptor(core % 2, o);
      wait_sent(100, "refused descriptor");
      wait_cycles(12);
      if (slot == 0) begin
        o = bank_pair_op(core, core % BANKS, (core + 7) % BANKS, 1'b0);
        o.len = 2;
        o.count = 40;
        o.tag = 10;
      end else begin
        o = sweep_op(core, slot);
      end
      op_predict(o);
      send_descriptor(core % 2, o);
      wait_sent(100, "sweep descriptor");
      if (slot == 0)
        wait_cycles(60);
    end
    o = op_default(core);
    o.len = 2;
    o.count = 2;
    o.tag = 8;
    op_predict(o);
    send_descriptor(core % 2, o);
    if (core % 4 != 3) begin
      o = op_default(core + 1);
      o.a_src = SRC_CASCADE;
      o.count = 16;
      o.tag = 9;
      o.chan = 1;
      op_predict(o);
      send_descriptor((core + 1) % 2, o);
    end
    wait_sent(100, "sweep descriptors");
    wait_cycles(60);
    check(expected_total != 0, $sformatf("core %0d sweep: results arrived without credits", core));
    receiver_trickle = 3;
    receiver_hold = '{1'b0, 1'b0};
    wait_cycles(250);
    receiver_trickle = 0;
    wait_drain(3000, $sformatf("core %0d slot sweep", core));
    wait_idle(20, "slot sweep");
    expect_error_bits(32'(1) << core, "slot sweep");
  endtask

  // Sums of 256 equal products, whose magnitudes reach bits 30 and 31.
  task automatic slots_long_sums(int core);
    op_t o;
    int  even;
    even = 2 * (core % 4);
    o = bank_pair_op(core, even, even + 1, 1'b0);
    o.len = 256;
    o.tag = 12;
    run_op(o);
    o.a_bank = even + 1;
    o.a_addr = load_addr(even + 1);
    o.b_src = SRC_ONE;
    o.b_bank = 0;
    o.len = 255;
    o.count = 2;
    o.tag = 13;
    o.chan = 1;
    run_op(o);
    wait_drain(1500, "long sums");
    wait_idle(10, "long sums");
  endtask

  // Operations waiting for queue words hold the slots below the one under
  // test. A bank-fed operation there is ready in every cycle, so the
  // operation in the next slot must not issue before its last step.
  task automatic slots_priority(int core, int slot);
    op_t         waiting [4];
    logic [31:0] words [4][$];
    op_t         o;
    logic [127:0] descriptor;
    int          sent;
    int          waited;
    for (int j = 0; j < slot; j++) begin
      waiting[j] = queue_op(core, j, 1, 1, 14, j % 2);
      op_predict(waiting[j]);
      words[j] = pred_a_words;
      send_descriptor(core % 2, waiting[j]);
    end
    o = bank_pair_op(core, (core + 1) % BANKS, (core + 3) % BANKS, 1'b0);
    o.dst = DST_BANK;
    o.d_bank = (core + 4) % BANKS;
    o.d_addr = 'h90;
    o.d_stride = 'h0B;
    o.count = 48;
    op_predict(o);
    descriptor = desc_pack(o);
    for (int w = 0; w < 4; w++)
      send(core % 2, core, descriptor[32*w +: 32], w == 3);
    o = op_default(core);
    o.tag = 15;
    op_predict(o, 2);
    send_descriptor(core % 2, o);
    probe_east_cycle = -1;
    waited = 0;
    while (probe_east_cycle < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    sent = probe_sent.exists(descriptor[127:96]) ? probe_sent[descriptor[127:96]] : 0;
    check(probe_east_cycle - sent >= 48,
          $sformatf("core %0d slot %0d: the next slot's result came %0d cycles after a 48-step operation was sent",
                    core, slot, probe_east_cycle - sent));
    for (int j = 0; j < slot; j++)
      for (int w = 0; w < WORDS_PER_STEP; w++)
        send(queue_channel(core, j), queue_tag(core, j), words[j][w]);
    wait_drain(300, "priority");
    wait_idle(10, "priority");
  endtask

  // Every slot holds a long operation with steps left when it is aborted.
  task automatic slots_abort_all(int core);
    op_t o;
    for (int slot = 0; slot < SLOTS; slot++) begin
      o = op_default(core);
      o.dst = DST_BANK;
      o.d_bank = slot;
      o.count = 65536;
      send_descriptor(core % 2, o);
    end
    wait_sent(100, "long operations");
    wait_cycles(20);
    wait_core_mask(core, 8'hFF, 5, "long operations");
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      command(1, core, slot);
    wait_core_mask(core, 8'h00, 5, "every slot aborted");
    banks_forget(core);
  endtask

  task automatic test_slots();
    int first;
    int last;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("last=%d", last))
      last = CORES - 1;
    routes_standard();
    cascade_exit_set(0, 27, 1);
    cascade_exit_set(1, 28, 0);
    for (int k = first; k <= last; k++) begin
      slots_load(k);
      slots_sweep(k);
      slots_long_sums(k);
      if (k == 0)
        for (int slot = 0; slot < 4; slot++)
          slots_priority(k, slot);
      else
        slots_priority(k, k % 4);
      slots_abort_all(k);
      expect_error_bits(32'h0, $sformatf("core %0d end", k));
    end
    check_credits_home("slots");
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1000.0);
    $display("BENCH ERROR %s: watchdog expired after %0d us at cycle %0d", test_name, limit_us, cyc);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    routes_cleared();
    power_on();
    case (test_name)
      "workload": test_workload();
      "routing": test_routing();
      "credits": test_credits();
      "descriptors": test_descriptors();
      "cascade": test_cascade();
      "hol": test_hol();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "apb": test_apb();
      "arith": test_arith();
      "slots": test_slots();
      "long_wait": test_long_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    check(expected_total == 0, $sformatf("%0d expected words never arrived", expected_total));
    if (apb_access_count != 0)
      $display("apb access cycles worst %0d over %0d transfers", apb_access_worst, apb_access_count);
    $display("%s: %0d cycles, %0d words in, %0d words out, %0d errors", test_name, cyc,
             sender_sent[0] + sender_sent[1], received_total, errors);
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
