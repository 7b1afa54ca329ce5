// Step picker: ready vector, lowest ready slot, queue claims, outbound places and bank write reservations.
module core_picker
  import mti_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // SLOT STATE
  input  logic [SLOTS-1:0]        issuing,
  input  logic [SLOTS-1:0]        last_step,
  input  logic [SLOTS-1:0]        last_result,
  input  logic [SLOTS-1:0]        first_step,
  input  logic [SLOTS-1:0][1:0]   a_src,
  input  logic [SLOTS-1:0][2:0]   a_bank,
  input  logic [SLOTS-1:0][1:0]   a_queue,
  input  logic [SLOTS-1:0][1:0]   b_src,
  input  logic [SLOTS-1:0][2:0]   b_bank,
  input  logic [SLOTS-1:0][1:0]   b_queue,
  input  logic [SLOTS-1:0][1:0]   dst,
  input  logic [SLOTS-1:0][2:0]   d_bank,
  input  logic [SLOTS-1:0][7:0]   a_addr,
  input  logic [SLOTS-1:0]        a_half,
  input  logic [SLOTS-1:0][7:0]   b_addr,
  input  logic [SLOTS-1:0]        b_half,
  input  logic [SLOTS-1:0][7:0]   d_addr,
  input  logic [SLOTS-1:0]        d_half,

  // QUEUE ARRIVALS AND FLUSH
  input  logic                    qin0_valid,
  input  logic [1:0]              qin0_queue,
  input  logic                    qin1_valid,
  input  logic [1:0]              qin1_queue,
  input  logic                    cin_valid,
  input  logic [4:0]              flushing,

  // OUTBOUND PLACES FREED
  input  logic                    freed_res,
  input  logic                    freed_cascade,

  output logic [SLOTS-1:0]        grant,
  output logic [4:0][3:0]         unclaimed,

  // ISSUE REGISTER (P1)
  output logic                    iss_valid,
  output logic [SLOTS-1:0]        iss_select,     // one-hot copy of iss_slot
  output logic [2:0]              iss_slot,
  output logic                    iss_first,
  output logic                    iss_last,
  output logic                    iss_last_result,
  output logic [1:0]              iss_a_src,
  output logic [2:0]              iss_a_bank,
  output logic [1:0]              iss_a_queue,
  output logic [7:0]              iss_a_addr,
  output logic                    iss_a_half,
  output logic [1:0]              iss_b_src,
  output logic [2:0]              iss_b_bank,
  output logic [1:0]              iss_b_queue,
  output logic [7:0]              iss_b_addr,
  output logic                    iss_b_half,
  output logic [7:0]              iss_d_addr,
  output logic                    iss_d_half,

  // BANK WRITE OF THIS CYCLE
  output logic                    write_valid,
  output logic [2:0]              write_bank,
  output logic [7:0]              write_addr,
  output logic                    write_pair      // at 2 lanes: joins the held even result
);

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_QUEUE = 2'd1;
  localparam logic [1:0] SRC_CASCADE = 2'd2;
  localparam logic [1:0] DST_BANK = 2'd0;
  localparam logic [1:0] DST_FABRIC = 2'd1;
  localparam logic [1:0] DST_CASCADE = 2'd2;
  localparam int W = WORDS_PER_STEP;
  localparam int TABLE = WRITE_DEPTH - 1;

  // BANK RESERVATION TABLE
  // Entry k holds the write of cycle now + k. A write step is entered from the issue
  // register one cycle after its pick, at k = D - 2, which is still ahead of entry 1
  // that the ready vector reads.
  logic [TABLE-1:0]       table_valid;
  logic [TABLE-1:0][2:0]  table_bank;
  logic [TABLE-1:0][7:0]  table_addr;
  logic                   iss_write;
  logic [2:0]             iss_d_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= {iss_valid & iss_write, table_valid[TABLE-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    table_bank <= {iss_d_bank, table_bank[TABLE-1:1]};
    table_addr <= {iss_d_addr, table_addr[TABLE-1:1]};
  end

  assign write_valid = table_valid[0];
  assign write_bank = table_bank[0];
  assign write_addr = table_addr[0];

  // QUEUE AVAILABILITY
  logic [4:0] queue_writes_1;
  logic [4:0] queue_writes_2;
  logic [4:0] queue_ready;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_writes_1[q] = (qin0_valid & (qin0_queue == 2'(q))) ^ (qin1_valid & (qin1_queue == 2'(q)));
      queue_writes_2[q] = (qin0_valid & (qin0_queue == 2'(q))) & (qin1_valid & (qin1_queue == 2'(q)));
    end
    queue_writes_1[4] = cin_valid;
    queue_writes_2[4] = 1'b0;
    for (int q = 0; q < 5; q++)
      queue_ready[q] = (unclaimed[q] >= 4'(W)) & ~flushing[q];
  end

  // OUTBOUND PLACES
  logic [3:0] free_res;
  logic [3:0] free_cascade;
  logic       res_ready;
  logic       cascade_ready;

  assign res_ready = free_res >= 4'(W);
  assign cascade_ready = free_cascade >= 4'(W);

  // READY VECTOR
  logic [SLOTS-1:0]      ready;
  logic [SLOTS-1:0][4:0] queue_use;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic bank_blocked;
      logic outbound_blocked;
      queue_use[s] = 5'd0;
      if (a_src[s] == SRC_QUEUE)
        queue_use[s][{1'b0, a_queue[s]}] = 1'b1;
      if (b_src[s] == SRC_QUEUE)
        queue_use[s][{1'b0, b_queue[s]}] = 1'b1;
      queue_use[s][4] = (a_src[s] == SRC_CASCADE) | (b_src[s] == SRC_CASCADE);
      bank_blocked = table_valid[1]
                   & (((a_src[s] == SRC_BANK) & (a_bank[s] == table_bank[1]))
                   | ((b_src[s] == SRC_BANK) & (b_bank[s] == table_bank[1])));
      outbound_blocked = last_step[s]
                       & (((dst[s] == DST_FABRIC) & ~res_ready)
                       | ((dst[s] == DST_CASCADE) & ~cascade_ready));
      ready[s] = issuing[s] & ~bank_blocked & ~outbound_blocked & ((queue_use[s] & ~queue_ready) == 5'd0);
    end
  end

  // PRIORITY SELECT
  always_comb begin
    logic lower_ready;
    lower_ready = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      grant[s] = ready[s] & ~lower_ready;
      lower_ready = lower_ready | ready[s];
    end
  end

  // CLAIMS AND RESERVATIONS
  logic [4:0] claim;
  logic       reserve_res;
  logic       reserve_cascade;

  always_comb begin
    claim = 5'd0;
    reserve_res = 1'b0;
    reserve_cascade = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      claim = claim | ({5{grant[s]}} & queue_use[s]);
      reserve_res = reserve_res | (grant[s] & last_step[s] & (dst[s] == DST_FABRIC));
      reserve_cascade = reserve_cascade | (grant[s] & last_step[s] & (dst[s] == DST_CASCADE));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unclaimed <= '0;
      free_res <= 4'(QUEUE_DEPTH);
      free_cascade <= 4'(QUEUE_DEPTH);
    end else begin
      for (int q = 0; q < 5; q++) begin
        // The write count comes late from the ports and the claim late from the
        // pick, so both only select among sums of the registered count.
        logic [3:0] kept;
        logic [3:0] claimed;
        kept = unclaimed[q];
        claimed = unclaimed[q] - 4'(W);
        if (flushing[q])
          unclaimed[q] <= {2'd0, queue_writes_2[q], queue_writes_1[q]};
        else if (queue_writes_2[q])
          unclaimed[q] <= claim[q] ? claimed + 4'd2 : kept + 4'd2;
        else if (queue_writes_1[q])
          unclaimed[q] <= claim[q] ? claimed + 4'd1 : kept + 4'd1;
        else
          unclaimed[q] <= claim[q] ? claimed : kept;
      end
      free_res <= free_res + {3'd0, freed_res} - (reserve_res ? 4'(W) : 4'd0);
      free_cascade <= free_cascade + {3'd0, freed_cascade} - (reserve_cascade ? 4'(W) : 4'd0);
    end
  end

  // ISSUE REGISTER
  logic [2:0]  pick_slot;
  logic        pick_first;
  logic        pick_last;
  logic        pick_last_result;
  logic        pick_write;
  logic [1:0]  pick_a_src;
  logic [2:0]  pick_a_bank;
  logic [1:0]  pick_a_queue;
  logic [7:0]  pick_a_addr;
  logic        pick_a_half;
  logic [1:0]  pick_b_src;
  logic [2:0]  pick_b_bank;
  logic [1:0]  pick_b_queue;
  logic [7:0]  pick_b_addr;
  logic        pick_b_half;
  logic [2:0]  pick_d_bank;
  logic [7:0]  pick_d_addr;
  logic        pick_d_half;

  always_comb begin
    pick_slot = 3'd0;
    pick_first = 1'b0;
    pick_last = 1'b0;
    pick_last_result = 1'b0;
    pick_write = 1'b0;
    pick_a_src = 2'd0;
    pick_a_bank = 3'd0;
    pick_a_queue = 2'd0;
    pick_a_addr = 8'd0;
    pick_a_half = 1'b0;
    pick_b_src = 2'd0;
    pick_b_bank = 3'd0;
    pick_b_queue = 2'd0;
    pick_b_addr = 8'd0;
    pick_b_half = 1'b0;
    pick_d_bank = 3'd0;
    pick_d_addr = 8'd0;
    pick_d_half = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      logic write_step;
      // At 2 lanes only the odd result of a pair, or an odd last one, writes.
      write_step = last_step[s] & (dst[s] == DST_BANK) & ((LANES != 2) | d_half[s] | last_result[s]);
      pick_slot = pick_slot | ({3{grant[s]}} & 3'(s));
      pick_first = pick_first | (grant[s] & first_step[s]);
      pick_last = pick_last | (grant[s] & last_step[s]);
      pick_last_result = pick_last_result | (grant[s] & last_result[s]);
      pick_write = pick_write | (grant[s] & write_step);
      pick_a_src = pick_a_src | ({2{grant[s]}} & a_src[s]);
      pick_a_bank = pick_a_bank | ({3{grant[s]}} & a_bank[s]);
      pick_a_queue = pick_a_queue | ({2{grant[s]}} & a_queue[s]);
      pick_a_addr = pick_a_addr | ({8{grant[s]}} & a_addr[s]);
      pick_a_half = pick_a_half | (grant[s] & a_half[s]);
      pick_b_src = pick_b_src | ({2{grant[s]}} & b_src[s]);
      pick_b_bank = pick_b_bank | ({3{grant[s]}} & b_bank[s]);
      pick_b_queue = pick_b_queue | ({2{grant[s]}} & b_queue[s]);
      pick_b_addr = pick_b_addr | ({8{grant[s]}} & b_addr[s]);
      pick_b_half = pick_b_half | (grant[s] & b_half[s]);
      pick_d_bank = pick_d_bank | ({3{grant[s]}} & d_bank[s]);
      pick_d_addr = pick_d_addr | ({8{grant[s]}} & d_addr[s]);
      pick_d_half = pick_d_half | (grant[s] & d_half[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_select <= '0;
    end else begin
      iss_valid <= grant != '0;
      iss_select <= grant;
    end
  end

  always_ff @(posedge clk) begin
    iss_slot <= pick_slot;
    iss_first <= pick_first;
    iss_last <= pick_last;
    iss_last_result <= pick_last_result;
    iss_write <= pick_write;
    iss_a_src <= pick_a_src;
    iss_a_bank <= pick_a_bank;
    iss_a_queue <= pick_a_queue;
    iss_a_addr <= pick_a_addr;
    iss_b_src <= pick_b_src;
    iss_b_bank <= pick_b_bank;
    iss_b_queue <= pick_b_queue;
    iss_b_addr <= pick_b_addr;
    iss_d_bank <= pick_d_bank;
    iss_d_addr <= pick_d_addr;
  end

  // WORD HALVES AT 2 LANES
  if (LANES == 2) begin : g_halves
    logic [TABLE-1:0] table_pair;

    always_ff @(posedge clk) begin
      iss_a_half <= pick_a_half;
      iss_b_half <= pick_b_half;
      iss_d_half <= pick_d_half;
      table_pair <= {iss_d_half, table_pair[TABLE-1:1]};
    end

    assign write_pair = table_pair[0];
  end else begin : g_whole
    assign iss_a_half = 1'b0;
    assign iss_b_half = 1'b0;
    assign iss_d_half = 1'b0;
    assign write_pair = 1'b0;
  end

endmodule
