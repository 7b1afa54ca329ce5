--- a/tb/mti_tb.sv
+++ b/tb/mti_tb.sv
@@ -40,6 +40,10 @@
   localparam int RECEIVER_DEPTH = 8;
   localparam int FABRIC_GRANT_WAIT = 64;
 
+  // REVISION 2
+  localparam logic [31:0] ID_VALUE = 32'h4D544902;
+  localparam logic [31:0] ERROR_LONG_WAIT = 32'h800;
+
   // CLOCKS
   localparam real PCLK_NS = 10.0;
   real period_ns = 1.0667;
@@ -137,6 +141,7 @@
   int    errors = 0;
   int    cyc = 0;
   string test_name = "workload";
+  bit    long_wait_seen = 1'b0;  // BLOCKED has shown a wait of 64 cycles since ERROR was last cleared
 
   function automatic void fail(string message);
     errors++;
@@ -180,6 +185,7 @@
   bit receiver_hold [2] = '{1'b0, 1'b0};
   bit receiver_in_reset [2] = '{1'b1, 1'b1};
   int receiver_trickle = 0;             // when set, credits go out only in every so many cycles
+  int receiver_grant_at [2] = '{-1, -1};  // one credit in this cycle, also while held
 
   // SCOREBOARD
   typedef struct {
@@ -277,8 +283,10 @@
       rst_high++;
       rst_low = 0;
     end
-    if (rst_low == 8)
+    if (rst_low == 8) begin
       reset_seen = 1'b1;
+      long_wait_seen = 1'b0;
+    end
     if (rst_low == 8 && !link_manual)
       flush_expectations();
 
@@ -345,8 +353,9 @@
           east_word(c, fout_tag[c], fout_data[c], cyc - 1);
         end
       end
-      if (!receiver_reset && !receiver_hold[c] && receiver_owed[c] > 0 && !receiver_in_reset[c] &&
-          (receiver_trickle == 0 || cyc % receiver_trickle == 0)) begin
+      if (!receiver_reset && receiver_owed[c] > 0 && !receiver_in_reset[c] &&
+          ((!receiver_hold[c] && (receiver_trickle == 0 || cyc % receiver_trickle == 0)) ||
+           cyc == receiver_grant_at[c])) begin
         receiver_owed[c]--;
         receiver_open[c]++;
         fout_credit[c] <= 1'b1;
@@ -570,6 +579,8 @@
     check(slverr == expect_error, $sformatf("APB read of %03h: slverr %0d, expected %0d", address, slverr, expect_error));
     if (register_mask(word) != 0 && done && !slverr && !reply_resets)
       register_copy[word] = data;
+    if (word == A_BLOCKED && done && !slverr && (data[6] || data[22]))
+      long_wait_seen = 1'b1;
   endtask
 
   // READ DATA BETWEEN TRANSFERS
@@ -984,12 +995,17 @@
     apb_write_reg(A_CMD, 32'((code << 8) | (queue << 6) | (slot << 3) | core));
   endtask
 
+  // Many runs stall a channel for 64 cycles or more without looking, so bit 11
+  // is judged only once BLOCKED has shown such a wait, and then it must be set.
   task automatic expect_error_bits(logic [31:0] bits, string what);
     logic [31:0] value;
     apb_read_reg(A_ERROR, value);
-    check(value == bits, $sformatf("%s: ERROR reads %08h, expected %08h", what, value, bits));
+    check((value & ~ERROR_LONG_WAIT) == bits, $sformatf("%s: ERROR reads %08h, expected %08h", what, value, bits));
+    check(value[11] || !long_wait_seen,
+          $sformatf("%s: ERROR reads %08h without bit 11 after BLOCKED showed a wait of 64 cycles", what, value));
     if (value != 0)
       apb_write_reg(A_ERROR, value);
+    long_wait_seen = 1'b0;
   endtask
 
   task automatic check_drops(string what);
@@ -2300,7 +2316,7 @@
       clk_reset(16);
       begin
         @(posedge rst_n);
-        apb_expect(A_ID, 32'h4D544901, "first access after rst_n");
+        apb_expect(A_ID, ID_VALUE, "first access after rst_n");
       end
     join
     wait_link_up();
@@ -2416,7 +2432,7 @@
                                    'h060, 'h0FC, 'h200, 'hFFC};
     int          read_only [8] = '{A_ID, A_BLOCKED, A_BUSY_LO, A_BUSY_HI, A_DROPS, A_RESET_DROPS,
                                    A_PERF_CYCLES, A_PERF_STEPS};
-    logic [31:0] read_only_reset [8] = '{32'h4D544901, 0, 0, 0, 0, 0, 0, 0};
+    logic [31:0] read_only_reset [8] = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0};
     op_t         o;
 
     // reset values
@@ -2454,7 +2470,7 @@
     // read-only registers refuse writes and keep their values
     for (int i = 0; i < 8; i++)
       apb_write_reg(read_only[i], 32'hFFFF_FFFF, 1'b1);
-    apb_expect(A_ID, 32'h4D544901, "ID after a write");
+    apb_expect(A_ID, ID_VALUE, "ID after a write");
     apb_expect(A_DROPS, 0, "DROPS after a write");
     apb_expect(A_BUSY_LO, 0, "BUSY_LO after a write");
 
@@ -2470,7 +2486,7 @@
     end
 
     // address bits 1:0 are ignored
-    apb_expect('h003, 32'h4D544901, "ID at 003");
+    apb_expect('h003, ID_VALUE, "ID at 003");
     apb_write_reg(A_CASCADE_EXIT0 + 2, 32'h3);
     apb_expect(A_CASCADE_EXIT0, 32'h3, "CASCADE_EXIT0 written at 022");
 
@@ -2517,6 +2533,312 @@
     check_credits_home("apb");
   endtask
 
+  // LONG WAITS
+  // Outbound channel 0 is held: its receiver withholds credits and its
+  // pass-through FIFO is full. A pass word to it then waits at the head of its
+  // channel until the bench grants one east credit, and the word sent behind
+  // it, bound for the free channel 1, arrives late by exactly that wait.
+  localparam int PASS_LATENCY = 5;
+  localparam int BLOCKED_PASS0 = 40;    // destination code of the pass-through FIFO of channel 0
+  localparam int SWEEP_WRITE_NS = 65;   // from the pclk restart to the clearing write's request
+  localparam int SWEEP_FIRST = 2;
+  localparam int SWEEP_LAST = 40;
+
+  int          long_wait_offset [2];  // grant cycle minus head cycle, less the wait that it gives
+  logic [31:0] long_wait_head [2];
+  logic [31:0] long_wait_behind [2];
+
+  task automatic out0_hold(string what);
+    int waited;
+    int pending;
+    waited = 0;
+    while ((receiver_in_reset[0] || receiver_owed[0] != 0) && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    receiver_hold[0] = 1'b1;
+    pending = expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size();
+    for (int i = 0; i < 2 * RECEIVER_DEPTH; i++)
+      send_pass(0, TAG_PASS0);
+    wait_sent(100, what);
+    wait_cycles(60);
+    check(receiver_open[0] == 0 && sender_credit[0] == RECEIVER_DEPTH &&
+          expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size() == pending + RECEIVER_DEPTH,
+          $sformatf("%s: %0d east credits left, %0d fin credits, %0d words held", what, receiver_open[0],
+                    sender_credit[0], expect_queue[stream_of_pass(0, 0, TAG_PASS0)].size() - pending));
+  endtask
+
+  // Sends the head word on the west port in cycle first and the word behind
+  // it in the next cycle, and grants one east credit grant_after cycles after
+  // the head (none for a negative value).
+  task automatic long_wait_start(int channel, int first, int grant_after);
+    int stream;
+    while (cyc < first - 1) begin
+      @(posedge clk);
+      #(period_ns * 0.3);
+    end
+    check(send_queue[channel].size() == 0 && sender_credit[channel] >= 2,
+          $sformatf("bench: channel %0d not idle for its head word", channel));
+    long_wait_head[channel] = pass_data(channel);
+    expect_word(stream_of_pass(channel, 0, TAG_PASS0), 0, TAG_PASS0, long_wait_head[channel], 0);
+    send(channel, TAG_PASS0, long_wait_head[channel], 1'b1);
+    long_wait_behind[channel] = pass_data(channel);
+    stream = stream_of_pass(channel, 1, TAG_PASS1);
+    expect_word(stream, 1, TAG_PASS1, long_wait_behind[channel], 0);
+    send(channel, TAG_PASS1, long_wait_behind[channel], 1'b1);
+    stream_watched[stream] = 1'b1;
+    stream_arrivals[stream].delete();
+    if (grant_after >= 0)
+      receiver_grant_at[0] = first + grant_after;
+  endtask
+
+  task automatic long_wait_end(int channel, int first, output int waited);
+    int stream;
+    int limit;
+    stream = stream_of_pass(channel, 1, TAG_PASS1);
+    limit = 0;
+    while (stream_arrivals[stream].size() == 0 && limit < 500) begin
+      @(posedge clk);
+      limit++;
+    end
+    waited = -1;
+    if (stream_arrivals[stream].size() == 0)
+      fail($sformatf("channel %0d: the word behind the head never arrived", channel));
+    else if (!probe_sent.exists(long_wait_head[channel]) || !probe_sent.exists(long_wait_behind[channel]) ||
+             probe_sent[long_wait_head[channel]] != first || probe_sent[long_wait_behind[channel]] != first + 1)
+      fail($sformatf("bench: channel %0d head and the word behind it not sent in cycles %0d and %0d", channel,
+                     first, first + 1));
+    else
+      waited = stream_arrivals[stream][0] - (first + 1) - PASS_LATENCY;
+    probe_sent.delete(long_wait_head[channel]);
+    probe_sent.delete(long_wait_behind[channel]);
+  endtask
+
+  function automatic logic [31:0] blocked_code(int channel, bit long_wait);
+    return 32'((BLOCKED_PASS0 + (long_wait ? 64 : 0)) << (16 * channel));
+  endfunction
+
+  // Waits of 63 and 64 cycles that end. BLOCKED is read during each, and in
+  // the wait of 64 its read may end late enough to show the last cycle.
+  task automatic long_wait_edges(int channel);
+    int          first;
+    int          waited;
+    int          reference;
+    int          read_end;
+    logic [31:0] blocked;
+    string       where;
+
+    // the grant's offset, from a short wait
+    first = cyc + 4;
+    long_wait_start(channel, first, 40);
+    long_wait_end(channel, first, waited);
+    check(waited > 0 && waited < 63, $sformatf("channel %0d: head waited %0d cycles for a grant 40 cycles after it",
+                                               channel, waited));
+    long_wait_offset[channel] = 40 - waited;
+    apb_expect(A_ERROR, 32'h0, $sformatf("channel %0d, wait of %0d cycles", channel, waited));
+
+    for (int wanted = 63; wanted <= 64; wanted++) begin
+      where = $sformatf("channel %0d, wait of %0d cycles", channel, wanted);
+      pclk_restart(reference);
+      first = reference + 2;
+      fork
+        long_wait_start(channel, first, wanted + long_wait_offset[channel]);
+        begin
+          #5.0;
+          apb_read_reg(A_BLOCKED, blocked);
+          read_end = cyc;
+        end
+      join
+      long_wait_end(channel, first, waited);
+      check(waited == wanted, $sformatf("%s: head waited %0d cycles", where, waited));
+      check(blocked == blocked_code(channel, 1'b0) ||
+            (wanted >= 64 && read_end > first + wanted && blocked == blocked_code(channel, 1'b1)),
+            $sformatf("%s: BLOCKED reads %08h while the head waits, expected %08h", where, blocked,
+                      blocked_code(channel, 1'b0)));
+      apb_expect(A_BLOCKED, 32'h0, $sformatf("%s, after it", where));
+      apb_expect(A_ERROR, (wanted >= 64) ? ERROR_LONG_WAIT : 32'h0, where);
+      if (wanted >= 64) begin
+        apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
+        apb_expect(A_ERROR, 32'h0, $sformatf("%s, cleared", where));
+      end
+    end
+  endtask
+
+  // A head that waits on past 64 cycles, with a clear while it waits
+  task automatic long_wait_held(int channel);
+    int          first;
+    int          waited;
+    logic [31:0] value;
+    bit          slverr;
+    bit          done;
+    string       where;
+    where = $sformatf("channel %0d, long wait", channel);
+    first = cyc + 4;
+    long_wait_start(channel, first, -1);
+    while (cyc < first + 80)
+      @(posedge clk);
+    apb_expect(A_BLOCKED, blocked_code(channel, 1'b1), where);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, while it waits", where));
+    apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, value, slverr, done);
+    check(done && !slverr && value == ERROR_LONG_WAIT,
+          $sformatf("%s: clearing write returned %08h (done %0d, slverr %0d)", where, value, done, slverr));
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, cleared while the head still waits", where));
+    apb_expect(A_BLOCKED, blocked_code(channel, 1'b1), $sformatf("%s, after the clear", where));
+    receiver_grant_at[0] = cyc + 2;
+    long_wait_end(channel, first, waited);
+    check(waited > 64, $sformatf("%s: head waited %0d cycles", where, waited));
+    apb_expect(A_BLOCKED, 32'h0, $sformatf("%s, after it", where));
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, $sformatf("%s, after it", where));
+  endtask
+
+  // Each trial ends a wait of exactly 64 cycles one cycle later against a
+  // clearing write started at the same pclk phase. The wait must show in the
+  // value that the write returns or in ERROR after it, since a set and a clear
+  // in one cycle leave the bit set.
+  task automatic long_wait_sweep();
+    int          reference;
+    int          first;
+    int          waited;
+    int          crossing;
+    int          returned_count;
+    bit          slverr;
+    bit          done;
+    logic [31:0] returned;
+    logic [31:0] value;
+    crossing = -1;
+    returned_count = 0;
+    for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
+      pclk_restart(reference);
+      first = reference + d;
+      fork
+        long_wait_start(0, first, 64 + long_wait_offset[0]);
+        begin
+          #(SWEEP_WRITE_NS * 1.0);
+          apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, returned, slverr, done);
+        end
+      join
+      long_wait_end(0, first, waited);
+      apb_read_reg(A_ERROR, value);
+      check(waited == 64, $sformatf("clear sweep, head %0d cycles after the restart: waited %0d cycles", d, waited));
+      check(done && !slverr && (returned & ~ERROR_LONG_WAIT) == 0 && (value & ~ERROR_LONG_WAIT) == 0,
+            $sformatf("clear sweep, head %0d cycles after the restart: write returned %08h, ERROR reads %08h", d,
+                      returned, value));
+      check(returned[11] || value[11],
+            $sformatf("clear sweep, head %0d cycles after the restart: wait lost (write returned %08h, ERROR reads %08h)",
+                      d, returned, value));
+      if (returned[11]) begin
+        returned_count++;
+        check(crossing < 0, $sformatf("clear sweep: head %0d cycles after the restart is in the returned value, %0d was not",
+                                      d, crossing));
+      end else if (value[11] && crossing < 0) begin
+        crossing = d;
+      end
+      if (value[11])
+        apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
+    end
+    $display("clear sweep: heads %0d to %0d cycles after the restart, first one left set by the clear at %0d",
+             SWEEP_FIRST, SWEEP_LAST, crossing);
+    check(returned_count > 0 && crossing > 0,
+          $sformatf("clear sweep: %0d trials ended before the clear and the first after it is %0d, both needed",
+                    returned_count, crossing));
+    apb_expect(A_ERROR, 32'h0, "clear sweep end");
+  endtask
+
+  task automatic test_long_wait();
+    int          first;
+    int          waited;
+    logic [31:0] value;
+    bit          slverr;
+    bit          done;
+    int          sent;
+    int          received;
+    apb_expect(A_ID, ID_VALUE, "revision");
+    apb_expect(A_ERROR, 32'h0, "reset value");
+    routes_pass();
+    out0_hold("hold of channel 0");
+
+    for (int c = 0; c < 2; c++)
+      long_wait_edges(c);
+
+    // held after the wait, kept by writes without bit 11
+    long_wait_held(0);
+    send_pass(0, TAG_DROP);
+    wait_sent(100, "drop");
+    wait_cycles(30);
+    apb_expect(A_ERROR, 32'hA00, "long wait and drop");
+    apb_write_reg(A_ERROR, 32'h200);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after clearing bit 9");
+    apb_write_reg(A_ERROR, 32'h0);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after writing 0");
+    apb_write_reg(A_ERROR, ~ERROR_LONG_WAIT);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after writing 1 to every other bit");
+    apb_write_reg(A_ERROR, ERROR_LONG_WAIT);
+    apb_expect(A_ERROR, 32'h0, "after writing 1 to bit 11");
+    check_drops("long wait");
+    long_wait_held(1);
+    apb_write_reg(A_ERROR, 32'h0);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, "channel 1, after writing 0");
+    apb_write_reg(A_ERROR, 32'hFFFF_FFFF);
+    apb_expect(A_ERROR, 32'h0, "channel 1, after writing all ones");
+
+    long_wait_sweep();
+
+    // a clear in mid-traffic
+    first = cyc + 4;
+    long_wait_start(1, first, 90 + long_wait_offset[1]);
+    long_wait_end(1, first, waited);
+    check(waited == 90, $sformatf("channel 1: head waited %0d cycles, expected 90", waited));
+    receiver_hold[0] = 1'b0;
+    routes_for_core(1);
+    run_op(queue_op(1, 0, 4, 6, 12, 0));
+    traffic_burst(80);
+    wait_cycles(40);
+    sent = sender_sent[0] + sender_sent[1];
+    received = received_total;
+    apb_transfer(1'b1, A_ERROR, ERROR_LONG_WAIT, value, slverr, done);
+    check(done && !slverr && value == ERROR_LONG_WAIT,
+          $sformatf("clear in mid-traffic returned %08h (done %0d, slverr %0d)", value, done, slverr));
+    check(sender_sent[0] + sender_sent[1] - sent > 40 && received_total - received > 40,
+          $sformatf("clear in mid-traffic: %0d words in and %0d out during the write", sender_sent[0] + sender_sent[1] - sent,
+                    received_total - received));
+    wait_drain(1000, "clear in mid-traffic");
+    wait_idle(10, "clear in mid-traffic");
+    apb_expect(A_ERROR, 32'h0, "after a clear in mid-traffic");
+    apb_expect(A_BLOCKED, 32'h0, "after a clear in mid-traffic");
+
+    // presetn alone keeps the bit, rst_n clears it
+    out0_hold("hold of channel 0 again");
+    first = cyc + 4;
+    long_wait_start(0, first, 80 + long_wait_offset[0]);
+    long_wait_end(0, first, waited);
+    check(waited == 80, $sformatf("channel 0: head waited %0d cycles, expected 80", waited));
+    apb_reset(8);
+    apb_expect(A_ERROR, ERROR_LONG_WAIT, "after presetn alone");
+    first = cyc + 4;
+    long_wait_start(1, first, -1);
+    while (cyc < first + 80)
+      @(posedge clk);
+    apb_expect(A_BLOCKED, blocked_code(1, 1'b1), "head waiting at rst_n");
+    fork
+      clk_reset(16);
+      begin
+        @(posedge rst_n);
+        apb_expect(A_ERROR, 32'h0, "first access after rst_n");
+      end
+    join
+    receiver_hold[0] = 1'b0;
+    wait_link_up();
+    apb_expect(A_BLOCKED, 32'h0, "after rst_n");
+    apb_expect(A_ERROR, 32'h0, "after rst_n");
+    for (int c = 0; c < 2; c++)
+      stream_watched[stream_of_pass(c, 1, TAG_PASS1)] = 1'b0;
+    routes_pass();
+    traffic_burst(8);
+    wait_drain(300, "long wait end");
+    expect_error_bits(32'h0, "long wait end");
+    check_credits_home("long wait");
+  endtask
+
   // ARITHMETIC
   localparam int VECTOR_WORDS = 1 << 20;
   logic [15:0] vector_memory [VECTOR_WORDS];
@@ -2896,6 +3218,7 @@
       "apb": test_apb();
       "arith": test_arith();
       "slots": test_slots();
+      "long_wait": test_long_wait();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
