// Admission at the west end: one credit counter per destination, shared by both channels.
module spine_admit (
  input  logic            clk,
  input  logic            rst_n,

  // HEADS
  input  logic [1:0]      head_valid,
  input  logic [1:0][7:0] head_route,
  output logic [1:0]      admit,

  // CREDIT RETURNS
  input  logic [7:0][7:0] queue_credit,   // per core, 2 bits per queue
  input  logic [7:0]      assembly_free,  // four credits each
  input  logic [1:0]      pass_credit
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_QUEUE = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;
  localparam logic [1:0] KIND_PASS = 2'd3;

  logic [31:0][3:0] queue_count;
  logic [7:0][2:0]  assembly_count;
  logic [1:0][3:0]  pass_count;
  logic [7:0][1:0]  lock_index;      // words of the open descriptor, 0 when unlocked
  logic [7:0]       lock_owner;

  logic [1:0][1:0]  kind;
  logic [1:0][2:0]  core;
  logic [1:0][4:0]  queue_index;
  logic [1:0]       out;
  logic             same_queue;
  logic             same_core;
  logic             same_pass;
  logic [1:0]       need_two;        // channel 1 behind channel 0 on one destination
  logic [1:0]       accept;

  // HEAD ROUTES
  for (genvar c = 0; c < 2; c++) begin : g_route
    assign kind[c] = head_route[c][1:0];
    assign core[c] = head_route[c][4:2];
    assign queue_index[c] = {head_route[c][4:2], head_route[c][6:5]};
    assign out[c] = head_route[c][7];
  end

  assign same_queue = (kind[0] == KIND_QUEUE) && (kind[1] == KIND_QUEUE) && (queue_index[0] == queue_index[1]);
  assign same_core = (kind[0] == KIND_CONTROL) && (kind[1] == KIND_CONTROL) && (core[0] == core[1]);
  assign same_pass = (kind[0] == KIND_PASS) && (kind[1] == KIND_PASS) && (out[0] == out[1]);

  assign need_two[0] = 1'b0;
  assign need_two[1] = admit[0] && (same_queue || same_pass);

  // CREDIT CHECK
  // Channel 0 is decided first. Channel 1 needs a second credit when both want one
  // destination, and waits on a descriptor that channel 0 opens or continues.
  for (genvar c = 0; c < 2; c++) begin : g_check
    logic [3:0] queue_credits;
    logic [3:0] pass_credits;
    logic       queue_ok;
    logic       pass_ok;
    logic       control_ok;
    logic       lock_ok;

    assign queue_credits = queue_count[queue_index[c]];
    assign pass_credits = pass_count[out[c]];
    assign queue_ok = need_two[c] ? (queue_credits[3:1] != 3'd0) : (queue_credits != 4'd0);
    assign pass_ok = need_two[c] ? (pass_credits[3:1] != 3'd0) : (pass_credits != 4'd0);
    assign lock_ok = (lock_index[core[c]] == 2'd0) || (lock_owner[core[c]] == 1'(c));
    assign control_ok = (assembly_count[core[c]] != 3'd0) && lock_ok && !((c == 1) && admit[0] && same_core);

    always_comb begin
      case (kind[c])
        KIND_DROP:    accept[c] = 1'b1;
        KIND_QUEUE:   accept[c] = queue_ok;
        KIND_CONTROL: accept[c] = control_ok;
        default:      accept[c] = pass_ok;
      endcase
    end

    assign admit[c] = rst_n && head_valid[c] && accept[c];
  end

  // QUEUE COUNTERS
  for (genvar q = 0; q < 32; q++) begin : g_queue
    logic [1:0] taken;

    assign taken[0] = admit[0] && (kind[0] == KIND_QUEUE) && (queue_index[0] == 5'(q));
    assign taken[1] = admit[1] && (kind[1] == KIND_QUEUE) && (queue_index[1] == 5'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[q] <= 4'd0;
      end else begin
        queue_count[q] <= queue_count[q] + {2'd0, queue_credit[q / 4][2 * (q % 4) +: 2]} - {3'd0, taken[0]} - {3'd0, taken[1]};
      end
    end
  end

  // ASSEMBLY COUNTERS AND LOCKS
  for (genvar k = 0; k < 8; k++) begin : g_assembly
    logic [1:0] taken;

    assign taken[0] = admit[0] && (kind[0] == KIND_CONTROL) && (core[0] == 3'(k));
    assign taken[1] = admit[1] && (kind[1] == KIND_CONTROL) && (core[1] == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        assembly_count[k] <= 3'd0;
        lock_index[k] <= 2'd0;
        lock_owner[k] <= 1'b0;
      end else begin
        assembly_count[k] <= assembly_count[k] + {assembly_free[k], 2'd0} - {2'd0, |taken};
        if (|taken) begin
          lock_index[k] <= lock_index[k] + 2'd1;
          lock_owner[k] <= taken[1];
        end
      end
    end
  end

  // PASS-THROUGH COUNTERS
  for (genvar o = 0; o < 2; o++) begin : g_pass
    logic [1:0] taken;

    assign taken[0] = admit[0] && (kind[0] == KIND_PASS) && (out[0] == 1'(o));
    assign taken[1] = admit[1] && (kind[1] == KIND_PASS) && (out[1] == 1'(o));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_count[o] <= 4'd0;
      end else begin
        pass_count[o] <= pass_count[o] + {3'd0, pass_credit[o]} - {3'd0, taken[0]} - {3'd0, taken[1]};
      end
    end
  end

endmodule
