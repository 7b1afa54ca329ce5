// Operation slots: descriptor load checks, commands and the running state of each slot.
module core_desc_table
  import mti_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // DESCRIPTOR PORT
  input  logic                    desc_valid,
  input  logic [2:0]              desc_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            desc_data,      // reserved fields are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // PICK AND ADDRESS WRITE-BACK
  input  logic [SLOTS-1:0]        grant,
  input  logic [SLOTS-1:0]        advance_select, // one-hot slot of the step issued last cycle
  input  logic [7:0]              advance_a_addr,
  input  logic [7:0]              advance_b_addr,
  input  logic [7:0]              advance_d_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    advance_a_half, // read at 2 lanes only
  input  logic                    advance_b_half,
  input  logic                    advance_d_half,
  /* verilator lint_on UNUSEDSIGNAL */

  // LAST RESULT OF AN OPERATION IN P8
  input  logic                    final_valid,
  input  logic [2:0]              final_slot,

  // SLOT STATE
  output logic [SLOTS-1:0]        issuing,
  output logic [SLOTS-1:0]        last_step,
  output logic [SLOTS-1:0]        last_result,
  output logic [SLOTS-1:0]        first_step,
  output logic [SLOTS-1:0][1:0]   a_src,
  output logic [SLOTS-1:0][2:0]   a_bank,
  output logic [SLOTS-1:0][1:0]   a_queue,
  output logic [SLOTS-1:0][1:0]   b_src,
  output logic [SLOTS-1:0][2:0]   b_bank,
  output logic [SLOTS-1:0][1:0]   b_queue,
  output logic [SLOTS-1:0][1:0]   dst,
  output logic [SLOTS-1:0][2:0]   d_bank,
  output logic [SLOTS-1:0][4:0]   tag,
  output logic [SLOTS-1:0]        chan,
  output logic [SLOTS-1:0][7:0]   a_stride,
  output logic [SLOTS-1:0][7:0]   b_stride,
  output logic [SLOTS-1:0][7:0]   d_stride,
  output logic [SLOTS-1:0][7:0]   a_addr,         // forwarded from the write-back
  output logic [SLOTS-1:0]        a_half,
  output logic [SLOTS-1:0][7:0]   b_addr,
  output logic [SLOTS-1:0]        b_half,
  output logic [SLOTS-1:0][7:0]   d_addr,
  output logic [SLOTS-1:0]        d_half,

  // QUEUE FLUSH
  output logic [4:0]              flushing,       // queues 0 to 3, cascade queue 4

  // STATUS
  output logic [SLOTS-1:0]        desc_done,
  output logic [SLOTS-1:0]        stat_busy,
  output logic                    stat_err_busy,
  output logic                    stat_err_bad
);

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_QUEUE = 2'd1;
  localparam logic [1:0] SRC_CASCADE = 2'd2;
  localparam logic [1:0] DST_CASCADE = 2'd2;
  localparam logic [1:0] DST_INVALID = 2'd3;
  localparam logic [1:0] OP_RUN = 2'd0;
  localparam logic [1:0] OP_ABORT = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_REFUSED = 2'd3;

  // Cycles from an abort to the end of its last issued step, so that desc_done
  // follows D + 1 cycles after the abort is loaded.
  localparam logic [7:0] ABORT_WAIT = 8'(WRITE_DEPTH - 1);

  // QUEUE USE
  // Bits 3:0 are the fabric queues and bit 4 the cascade queue.
  function automatic logic [4:0] queue_use(input logic [1:0] src, input logic [1:0] queue);
    logic [4:0] use_bits;
    use_bits = 5'd0;
    if (src == SRC_QUEUE)
      use_bits[{1'b0, queue}] = 1'b1;
    if (src == SRC_CASCADE)
      use_bits[4] = 1'b1;
    return use_bits;
  endfunction

  // DESCRIPTOR INPUT REGISTER
  // The checks that need only the descriptor itself are decoded before the
  // register, so that the load decision is short in the next cycle.
  logic [1:0]  port_op;
  logic [4:0]  port_a_use;
  logic [4:0]  port_b_use;
  logic        port_self_bad;

  assign port_op = desc_data[1:0];
  assign port_a_use = queue_use(desc_data[3:2], desc_data[8:7]);
  assign port_b_use = queue_use(desc_data[10:9], desc_data[15:14]);
  assign port_self_bad = (port_op == OP_REFUSED)
                       | (desc_data[17:16] == DST_INVALID)
                       | ((desc_data[3:2] == SRC_BANK) & (desc_data[10:9] == SRC_BANK)
                         & (desc_data[6:4] == desc_data[13:11]))
                       | ((port_a_use & port_b_use) != 5'd0);

  logic              in_descriptor;
  logic              in_abort;
  logic [SLOTS-1:0]  in_slot;
  logic [4:0]        in_use;
  logic              in_self_bad;
  logic              in_cascade_out;
  logic [26:2]       in_control;
  logic [23:0]       in_addr;
  logic [7:0]        in_len_m1;
  logic [15:0]       in_count_m1;
  logic [23:0]       in_stride;
  logic              in_clk;

  mti_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (desc_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_descriptor <= 1'b0;
      in_abort <= 1'b0;
      flushing <= 5'd0;
    end else begin
      in_descriptor <= desc_valid & ((port_op == OP_RUN) | (port_op == OP_REFUSED));
      in_abort <= desc_valid & (port_op == OP_ABORT);
      for (int q = 0; q < 5; q++)
        flushing[q] <= desc_valid & (port_op == OP_FLUSH)
                     & (desc_data[4] ? (q == 4) : ((q < 4) && (desc_data[3:2] == 2'(q))));
    end
  end

  always_ff @(posedge in_clk) begin
    for (int s = 0; s < SLOTS; s++)
      in_slot[s] <= desc_slot == 3'(s);
    in_use <= port_a_use | port_b_use;
    in_self_bad <= port_self_bad;
    in_cascade_out <= desc_data[17:16] == DST_CASCADE;
    in_control <= desc_data[26:2];
    in_addr <= desc_data[55:32];
    in_len_m1 <= desc_data[71:64];
    in_count_m1 <= desc_data[95:80];
    in_stride <= desc_data[119:96];
  end

  // FIELDS OF THE WAITING DESCRIPTOR
  logic [1:0] in_a_src;
  logic [2:0] in_a_bank;
  logic [1:0] in_a_queue;
  logic [1:0] in_b_src;
  logic [2:0] in_b_bank;
  logic [1:0] in_b_queue;
  logic [1:0] in_dst;

  assign in_a_src = in_control[3:2];
  assign in_a_bank = in_control[6:4];
  assign in_a_queue = in_control[8:7];
  assign in_b_src = in_control[10:9];
  assign in_b_bank = in_control[13:11];
  assign in_b_queue = in_control[15:14];
  assign in_dst = in_control[17:16];

  logic [SLOTS-1:0]       active;
  logic [SLOTS-1:0]       aborting;
  logic [SLOTS-1:0][7:0]  step_count;
  logic [SLOTS-1:0][15:0] result_count;
  logic [4:0]             queues_in_use;
  logic                   cascade_out_in_use;

  always_comb begin
    queues_in_use = 5'd0;
    cascade_out_in_use = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (active[s]) begin
        queues_in_use = queues_in_use | queue_use(a_src[s], a_queue[s]) | queue_use(b_src[s], b_queue[s]);
        cascade_out_in_use = cascade_out_in_use | (dst[s] == DST_CASCADE);
      end
    end
  end

  // LOAD CHECKS
  logic in_slot_active;
  logic in_bad;
  logic refuse_busy;
  logic refuse_bad;
  logic accept;

  assign in_slot_active = (in_slot & active) != '0;
  assign in_bad = in_self_bad
                | ((in_use & queues_in_use) != 5'd0)
                | (in_cascade_out & cascade_out_in_use);

  assign refuse_busy = in_descriptor & in_slot_active;
  assign refuse_bad = in_descriptor & ~in_slot_active & in_bad;
  assign accept = in_descriptor & ~in_slot_active & ~in_bad;

  // PER-SLOT EVENTS
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] abort_end;
  logic [SLOTS-1:0] done_now;
  logic [SLOTS-1:0] abort_hit;
  logic [SLOTS-1:0] advance_hit;
  logic [SLOTS-1:0] refuse_bad_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      load[s] = accept & in_slot[s];
      refuse_bad_slot[s] = refuse_bad & in_slot[s];
      finish[s] = final_valid & (final_slot == 3'(s)) & active[s] & ~aborting[s];
      abort_end[s] = aborting[s] & (step_count[s] == 8'd0);
      done_now[s] = finish[s] | abort_end[s];
      abort_hit[s] = in_abort & in_slot[s] & active[s] & ~aborting[s] & ~done_now[s];
      advance_hit[s] = advance_select[s];
    end
  end

  // SLOT FIELDS
  // Fields change only at load, so each slot's copy sits behind its own clock gate.
  logic [SLOTS-1:0][7:0] len_m1;

  for (genvar s = 0; s < SLOTS; s++) begin : g_fields
    logic field_clk;
    logic address_clk;

    mti_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (load[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    logic [1:0] a_src_q;
    logic [2:0] a_bank_q;
    logic [1:0] a_queue_q;
    logic [1:0] b_src_q;
    logic [2:0] b_bank_q;
    logic [1:0] b_queue_q;
    logic [1:0] dst_q;
    logic [2:0] d_bank_q;
    logic [4:0] tag_q;
    logic       chan_q;
    logic [7:0] len_m1_q;
    logic [7:0] a_stride_q;
    logic [7:0] b_stride_q;
    logic [7:0] d_stride_q;

    always_ff @(posedge field_clk) begin
      a_src_q <= in_a_src;
      a_bank_q <= in_a_bank;
      a_queue_q <= in_a_queue;
      b_src_q <= in_b_src;
      b_bank_q <= in_b_bank;
      b_queue_q <= in_b_queue;
      dst_q <= in_dst;
      d_bank_q <= in_control[20:18];
      tag_q <= in_control[25:21];
      chan_q <= in_control[26];
      len_m1_q <= in_len_m1;
      a_stride_q <= in_stride[7:0];
      b_stride_q <= in_stride[15:8];
      d_stride_q <= in_stride[23:16];
    end

    assign a_src[s] = a_src_q;
    assign a_bank[s] = a_bank_q;
    assign a_queue[s] = a_queue_q;
    assign b_src[s] = b_src_q;
    assign b_bank[s] = b_bank_q;
    assign b_queue[s] = b_queue_q;
    assign dst[s] = dst_q;
    assign d_bank[s] = d_bank_q;
    assign tag[s] = tag_q;
    assign chan[s] = chan_q;
    assign len_m1[s] = len_m1_q;
    assign a_stride[s] = a_stride_q;
    assign b_stride[s] = b_stride_q;
    assign d_stride[s] = d_stride_q;

    // ADDRESSES
    logic [7:0] a_addr_q;
    logic [7:0] b_addr_q;
    logic [7:0] d_addr_q;

    mti_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load[s] | advance_hit[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (load[s]) begin
        a_addr_q <= in_addr[7:0];
        b_addr_q <= in_addr[15:8];
        d_addr_q <= in_addr[23:16];
      end else begin
        a_addr_q <= advance_a_addr;
        b_addr_q <= advance_b_addr;
        d_addr_q <= advance_d_addr;
      end
    end

    // A step issued in the last cycle is written back only now, so it is forwarded.
    assign a_addr[s] = advance_hit[s] ? advance_a_addr : a_addr_q;
    assign b_addr[s] = advance_hit[s] ? advance_b_addr : b_addr_q;
    assign d_addr[s] = advance_hit[s] ? advance_d_addr : d_addr_q;

    // Word halves exist at 2 lanes only.
    if (LANES == 2) begin : g_halves
      logic a_half_q;
      logic b_half_q;
      logic d_half_q;

      always_ff @(posedge address_clk) begin
        a_half_q <= ~load[s] & advance_a_half;
        b_half_q <= ~load[s] & advance_b_half;
        d_half_q <= ~load[s] & advance_d_half;
      end

      assign a_half[s] = advance_hit[s] ? advance_a_half : a_half_q;
      assign b_half[s] = advance_hit[s] ? advance_b_half : b_half_q;
      assign d_half[s] = advance_hit[s] ? advance_d_half : d_half_q;
    end else begin : g_whole
      assign a_half[s] = 1'b0;
      assign b_half[s] = 1'b0;
      assign d_half[s] = 1'b0;
    end
  end

  // STEP AND RESULT COUNTERS
  // step_count holds the steps left in the current result after the next one,
  // and counts down the abort wait once the slot is aborted.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load[s]) begin
        step_count[s] <= in_len_m1;
        last_step[s] <= in_len_m1 == 8'd0;
        result_count[s] <= in_count_m1;
        last_result[s] <= in_count_m1 == 16'd0;
        first_step[s] <= 1'b1;
      end else if (abort_hit[s]) begin
        step_count[s] <= ABORT_WAIT;
      end else if (aborting[s]) begin
        step_count[s] <= step_count[s] - 8'd1;
      end else if (grant[s]) begin
        first_step[s] <= last_step[s];
        if (last_step[s]) begin
          step_count[s] <= len_m1[s];
          last_step[s] <= len_m1[s] == 8'd0;
          result_count[s] <= result_count[s] - 16'd1;
          last_result[s] <= result_count[s] == 16'd1;
        end else begin
          step_count[s] <= step_count[s] - 8'd1;
          last_step[s] <= step_count[s] == 8'd1;
        end
      end
    end
  end

  // SLOT FLAGS
  logic [SLOTS-1:0] active_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      active_next[s] = load[s] | (active[s] & ~done_now[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      issuing <= '0;
      aborting <= '0;
    end else begin
      active <= active_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (load[s]) begin
          issuing[s] <= 1'b1;
          aborting[s] <= 1'b0;
        end else begin
          if (abort_hit[s] | (grant[s] & last_step[s] & last_result[s]))
            issuing[s] <= 1'b0;
          if (abort_hit[s])
            aborting[s] <= 1'b1;
          else if (abort_end[s])
            aborting[s] <= 1'b0;
        end
      end
    end
  end

  // STATUS OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_done <= '0;
      stat_busy <= '0;
      stat_err_busy <= 1'b0;
      stat_err_bad <= 1'b0;
    end else begin
      desc_done <= done_now | refuse_bad_slot;
      stat_busy <= active_next;
      stat_err_busy <= refuse_busy;
      stat_err_bad <= refuse_bad;
    end
  end

endmodule
