// Column station: queue writes, descriptor assembly and result collection for one north and one south core.
module spine_station #(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                assembly_grant,

  // LOOKUP REGISTERS
  input  logic [1:0]          lookup_valid,
  input  logic [1:0][1:0]     lookup_kind,
  input  logic [1:0][2:0]     lookup_core,
  input  logic [1:0][1:0]     lookup_queue,
  input  logic [1:0][31:0]    lookup_data,

  // COMMANDS
  input  logic                cmd_valid,
  input  logic [2:0]          cmd_core,
  input  logic [1:0]          cmd_kind,
  input  logic [1:0]          cmd_queue,
  input  logic [2:0]          cmd_slot,

  // CORE PORTS, NORTH CORE IN BIT 0 AND SOUTH CORE IN BIT 1
  output logic [1:0]          qin0_valid,
  output logic [1:0]          qin0_queue,
  output logic [31:0]         qin0_data,
  output logic [1:0]          qin1_valid,
  output logic [1:0]          qin1_queue,
  output logic [31:0]         qin1_data,
  input  logic [1:0][7:0]     qcredit,
  output logic [1:0]          desc_valid,
  output logic [1:0][2:0]     desc_slot,
  output logic [1:0][127:0]   desc_data,
  input  logic [1:0][7:0]     desc_done,
  input  logic [1:0]          res_valid,
  input  logic [1:0][31:0]    res_data,
  input  logic [1:0][4:0]     res_tag,
  input  logic [1:0]          res_chan,
  input  logic [1:0]          stat_issue,
  input  logic [1:0]          stat_err_busy,
  input  logic [1:0]          stat_err_bad,

  // TOWARD THE WEST END
  output logic [1:0][7:0]     queue_credit,
  output logic [1:0]          assembly_free,
  output logic [1:0][7:0]     busy,
  output logic [1:0]          step_issue,
  output logic [1:0]          refused,
  output logic                station_refused,

  // TOWARD THE MERGE
  output logic [1:0]          result_valid,
  output logic [1:0][37:0]    result_word
);

  localparam logic [1:0] KIND_QUEUE = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;
  localparam logic [1:0] SOURCE_CASCADE = 2'd2;
  localparam bit CASCADE_TIED = COLUMN == 0;     // cores 0 and 4 have no cascade input

  logic [1:0][1:0] queue_hit;                     // [channel][row]
  logic [1:0][1:0] queue_latch;
  logic [1:0][1:0] queue_field;
  logic [1:0][31:0] queue_word;
  logic [1:0]      row_refuse;
  logic [4:0]      command_word;

  // QUEUE WORDS
  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign queue_hit[c][r] = lookup_valid[c] && (lookup_kind[c] == KIND_QUEUE) && (lookup_core[c] == 3'(COLUMN + 4 * r));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_latch[c] <= 2'b00;
      end else begin
        queue_latch[c] <= queue_hit[c];
      end
    end

    always_ff @(posedge clk) begin
      queue_field[c] <= lookup_queue[c];
      queue_word[c] <= lookup_data[c];
    end
  end

  assign qin0_valid = queue_latch[0];
  assign qin0_queue = queue_field[0];
  assign qin0_data = queue_word[0];
  assign qin1_valid = queue_latch[1];
  assign qin1_queue = queue_field[1];
  assign qin1_data = queue_word[1];

  // COMMAND FIELDS
  // Held from the command pulse while its descriptor is on the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_word <= 5'd0;
    end else if (cmd_valid && (cmd_core[1:0] == 2'(COLUMN))) begin
      command_word <= (cmd_kind == 2'd1) ? 5'b00001 : {cmd_kind == 2'd3, cmd_queue, 2'b10};
    end
  end

  // DESCRIPTOR ASSEMBLY AND LAUNCH
  for (genvar r = 0; r < 2; r++) begin : g_core
    localparam logic [2:0] CORE = 3'(COLUMN + 4 * r);

    logic [1:0]        control_hit;
    logic              word_write;
    logic [31:0]       word_data;
    logic [2:0]        fill;
    logic [3:0]        word_clk;
    logic [3:0][31:0]  word;
    logic [127:0]      word_bits;
    logic              complete;
    logic              operation;
    logic              cascade_source;
    logic              refuse;
    logic              command;
    logic [7:0]        free_slots;
    logic [7:0]        lowest_free;
    logic [2:0]        lowest_index;
    logic              launch_operation;
    logic              release_register;
    logic              is_command;

    assign control_hit[0] = lookup_valid[0] && (lookup_kind[0] == KIND_CONTROL) && (lookup_core[0] == CORE);
    assign control_hit[1] = lookup_valid[1] && (lookup_kind[1] == KIND_CONTROL) && (lookup_core[1] == CORE);
    assign word_write = |control_hit;
    assign word_data = control_hit[1] ? lookup_data[1] : lookup_data[0];

    // assembly words
    for (genvar w = 0; w < 4; w++) begin : g_word
      mti_clock_gate u_gate (
        .clk         (clk),
        .enable      ((word_write && (fill[1:0] == 2'(w))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );

      logic [31:0] value;

      always_ff @(posedge word_clk[w]) begin
        value <= word_data;
      end

      assign word[w] = value;
    end

    // launch decision
    assign complete = fill[2];
    assign operation = word[0][1:0] == 2'd0;
    assign cascade_source = (word[0][3:2] == SOURCE_CASCADE) || (word[0][10:9] == SOURCE_CASCADE);
    assign refuse = complete && (!operation || (CASCADE_TIED && cascade_source));
    assign command = cmd_valid && (cmd_core == CORE) && (cmd_kind != 2'd0);

    assign free_slots = ~busy[r];
    assign lowest_free = free_slots & (~free_slots + 8'd1);

    always_comb begin
      lowest_index = 3'd0;
      for (int s = 7; s >= 0; s--) begin
        if (free_slots[s]) begin
          lowest_index = 3'(s);
        end
      end
    end

    // A command from CMD goes ahead of a waiting descriptor. Commands come only
    // from CMD, so an assembled descriptor that is not an operation is refused.
    assign launch_operation = !command && complete && !refuse && (free_slots != 8'd0);
    assign release_register = launch_operation || refuse;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill <= 3'd0;
        busy[r] <= 8'd0;
        desc_valid[r] <= 1'b0;
        is_command <= 1'b0;
        assembly_free[r] <= 1'b0;
      end else begin
        if (release_register) begin
          fill <= 3'd0;
        end else if (word_write) begin
          fill <= fill + 3'd1;
        end
        busy[r] <= (busy[r] & ~desc_done[r]) | (launch_operation ? lowest_free : 8'd0);
        desc_valid[r] <= command || launch_operation;
        is_command <= command;
        assembly_free[r] <= release_register || assembly_grant;
      end
    end

    always_ff @(posedge clk) begin
      if (command) begin
        desc_slot[r] <= cmd_slot;
      end else begin
        desc_slot[r] <= lowest_index;
      end
    end

    // A command only defines bits 4:0, so the select reaches five bits and
    // not the whole 128-bit bus; the core ignores the rest of a command.
    assign word_bits = word;
    assign desc_data[r][127:5] = word_bits[127:5];
    assign desc_data[r][4:0] = is_command ? command_word : word_bits[4:0];
    assign row_refuse[r] = refuse;
  end

  // STATION REFUSAL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_refused <= 1'b0;
    end else begin
      station_refused <= |row_refuse;
    end
  end

  // RETURNS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit <= '0;
      step_issue <= 2'b00;
      refused <= 2'b00;
      result_valid <= 2'b00;
    end else begin
      queue_credit <= qcredit;
      step_issue <= stat_issue;
      refused <= stat_err_busy | stat_err_bad;
      result_valid <= res_valid;
    end
  end

  // RESULT REGISTERS
  for (genvar r = 0; r < 2; r++) begin : g_result
    always_ff @(posedge clk) begin
      result_word[r] <= {res_chan[r], res_tag[r], res_data[r]};
    end
  end

endmodule
