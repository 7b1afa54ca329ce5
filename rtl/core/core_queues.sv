// Four fabric queues and the cascade queue, with their read-out and credit return.
module core_queues
  import mti_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // WRITE PORTS
  input  logic                qin0_valid,
  input  logic [1:0]          qin0_queue,
  input  logic [31:0]         qin0_data,
  input  logic                qin1_valid,
  input  logic [1:0]          qin1_queue,
  input  logic [31:0]         qin1_data,
  input  logic                cin_valid,
  input  logic [31:0]         cin_data,

  // P1 READ-OUT OF THE CLAIMED WORDS (queue 4 is the cascade queue)
  input  logic                pop_a_valid,
  input  logic [2:0]          pop_a_queue,
  input  logic                pop_b_valid,
  input  logic [2:0]          pop_b_queue,

  // FLUSH
  input  logic [4:0]          flushing,
  input  logic [4:0][3:0]     unclaimed,

  // OPERAND WORDS IN P2, LOW WORD FIRST
  output logic [32*WORDS_PER_STEP-1:0] a_words,
  output logic [32*WORDS_PER_STEP-1:0] b_words,

  // CREDITS
  output logic [7:0]          qcredit,
  output logic                cin_credit
);

  localparam int W = WORDS_PER_STEP;
  localparam int QUEUES = 5;
  localparam int CASCADE = 4;

  // WRITE POSITIONS
  // Channel 0 takes the tail when both ports write one queue, channel 1 the entry after it.
  logic [QUEUES-1:0][2:0] write_pointer;
  logic [QUEUES-1:0][2:0] read_pointer;
  logic [QUEUES-1:0]      write0;
  logic [QUEUES-1:0]      write1;
  logic [QUEUES-1:0][2:0] position1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      write0[q] = qin0_valid & (qin0_queue == 2'(q));
      write1[q] = qin1_valid & (qin1_queue == 2'(q));
    end
    write0[CASCADE] = cin_valid;
    write1[CASCADE] = 1'b0;
    for (int q = 0; q < QUEUES; q++)
      position1[q] = write_pointer[q] + {2'd0, write0[q]};
  end

  // ENTRIES
  logic [QUEUES-1:0][QUEUE_DEPTH-1:0][31:0] entry;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic take0;
      logic take1;
      logic entry_clk;

      assign take0 = write0[q] & (write_pointer[q] == 3'(e));
      assign take1 = write1[q] & (position1[q] == 3'(e));

      mti_clock_gate u_gate (
        .clk         (clk),
        .enable      (take0 | take1 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] word;

      if (q == CASCADE) begin : g_cascade
        always_ff @(posedge entry_clk)
          word <= cin_data;
      end else begin : g_fabric
        always_ff @(posedge entry_clk)
          word <= take1 ? qin1_data : qin0_data;
      end

      assign entry[q][e] = word;
    end
  end

  // POINTERS
  // A flush drops every word behind the claimed ones. Claimed words leave in this
  // same cycle, so the read pointer can jump to the old write pointer.
  logic [QUEUES-1:0] pop;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pop[q] = (pop_a_valid & (pop_a_queue == 3'(q))) | (pop_b_valid & (pop_b_queue == 3'(q)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        write_pointer[q] <= write_pointer[q] + {2'd0, write0[q]} + {2'd0, write1[q]};
        if (flushing[q])
          read_pointer[q] <= write_pointer[q];
        else if (pop[q])
          read_pointer[q] <= read_pointer[q] + 3'(W);
      end
    end
  end

  // READ-OUT
  logic [QUEUES-1:0][32*WORDS_PER_STEP-1:0] head;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      for (int k = 0; k < W; k++)
        head[q][32*k +: 32] = entry[q][read_pointer[q] + 3'(k)];
  end

  always_ff @(posedge clk) begin
    a_words <= pop_a_queue[2] ? head[CASCADE] : head[pop_a_queue[1:0]];
    b_words <= pop_b_queue[2] ? head[CASCADE] : head[pop_b_queue[1:0]];
  end

  // CREDIT RETURN
  // Each queue owes its depth after reset and then one credit per freed entry. A
  // fabric queue returns up to two a cycle, the cascade queue one.
  logic [QUEUES-1:0][3:0] owed;
  logic [QUEUES-1:0][3:0] available;
  logic [QUEUES-1:0][1:0] returned;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      available[q] = owed[q]
                   + (pop[q] ? 4'(W) : 4'd0)
                   + (flushing[q] ? unclaimed[q] : 4'd0);
      if (q == CASCADE)
        returned[q] = {1'b0, available[q] != 4'd0};
      else if (available[q] >= 4'd2)
        returned[q] = 2'd2;
      else
        returned[q] = available[q][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= {QUEUES{4'(QUEUE_DEPTH)}};
      qcredit <= '0;
      cin_credit <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++)
        owed[q] <= available[q] - {2'd0, returned[q]};
      qcredit <= {returned[3], returned[2], returned[1], returned[0]};
      cin_credit <= returned[CASCADE][0];
    end
  end

endmodule
