// Register file of the spine in clk: configuration, commands, status, errors and counters.
module spine_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            presetn_clk_n,

  // ACCESS FROM THE APB SLAVE
  input  logic            access,
  input  logic            access_write,
  input  logic [9:0]      access_addr,
  input  logic [11:0]     access_wdata,
  output logic [31:0]     access_rdata,
  output logic            access_slverr,

  // ROUTE TABLES
  output logic [1:0]      route_write,
  output logic [4:0]      route_index,
  output logic [7:0]      route_data,
  input  logic [1:0][7:0] route_rdata,

  // CASCADE EXITS
  output logic [1:0][4:0] cascade_tag,
  output logic [1:0]      cascade_chan,

  // COMMANDS
  output logic            cmd_valid,
  output logic [2:0]      cmd_core,
  output logic [1:0]      cmd_kind,
  output logic [1:0]      cmd_queue,
  output logic [2:0]      cmd_slot,

  // STATUS AND EVENTS
  input  logic [1:0][6:0] blocked,
  input  logic [7:0][7:0] busy,
  input  logic [7:0]      refused,
  input  logic            station_refused,
  input  logic [1:0]      route_drop,
  input  logic [1:0]      reset_drop,
  input  logic [7:0]      step_issue
);

  localparam logic [31:0] ID_VALUE = 32'h4D544902;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CMD = 10'h004;
  localparam logic [9:0] ADDR_CASCADE_EXIT0 = 10'h008;
  localparam logic [9:0] ADDR_CASCADE_EXIT1 = 10'h009;
  localparam logic [9:0] ADDR_BLOCKED = 10'h00C;
  localparam logic [9:0] ADDR_ERROR = 10'h00D;
  localparam logic [9:0] ADDR_BUSY_LO = 10'h00E;
  localparam logic [9:0] ADDR_BUSY_HI = 10'h00F;
  localparam logic [9:0] ADDR_DROPS = 10'h010;
  localparam logic [9:0] ADDR_RESET_DROPS = 10'h011;
  localparam logic [9:0] ADDR_PERF_CTRL = 10'h014;
  localparam logic [9:0] ADDR_PERF_CYCLES = 10'h015;
  localparam logic [9:0] ADDR_PERF_STEPS = 10'h016;

  logic        write;
  logic        is_route;
  logic [11:0] error;
  logic [11:0] error_set;
  logic [15:0] drops;
  logic [15:0] reset_drops;
  logic        reset_arrival;    // a word arrived during the last clk reset
  logic [31:0] cycle_count;
  logic [31:0] step_count;
  logic [3:0]  step_sum;
  logic [31:0] snapshot_cycles;
  logic [31:0] snapshot_steps;

  assign write = access && access_write;
  assign is_route = access_addr[9:6] == 4'b0001;

  // ROUTE TABLE ACCESS
  assign route_index = access_addr[4:0];
  assign route_data = access_wdata[7:0];
  assign route_write[0] = write && is_route && !access_addr[5];
  assign route_write[1] = write && is_route && access_addr[5];

  // CASCADE EXITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cascade_tag <= '0;
      cascade_chan <= 2'b00;
    end else if (write && (access_addr == ADDR_CASCADE_EXIT0)) begin
      cascade_tag[0] <= access_wdata[4:0];
      cascade_chan[0] <= access_wdata[8];
    end else if (write && (access_addr == ADDR_CASCADE_EXIT1)) begin
      cascade_tag[1] <= access_wdata[4:0];
      cascade_chan[1] <= access_wdata[8];
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_core <= 3'd0;
      cmd_kind <= 2'd0;
      cmd_queue <= 2'd0;
      cmd_slot <= 3'd0;
    end else begin
      cmd_valid <= write && (access_addr == ADDR_CMD) && (access_wdata[9:8] != 2'd0);
      if (write && (access_addr == ADDR_CMD)) begin
        cmd_core <= access_wdata[2:0];
        cmd_slot <= access_wdata[5:3];
        cmd_queue <= access_wdata[7:6];
        cmd_kind <= access_wdata[9:8];
      end
    end
  end

  // ERROR FLAGS
  // An event in the cycle of a clearing write wins, so that no event is lost.
  assign error_set = {blocked[1][6] || blocked[0][6], reset_arrival && rst_n, |route_drop, station_refused, refused};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 12'd0;
    end else if (write && (access_addr == ADDR_ERROR)) begin
      error <= (error & ~access_wdata[11:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else begin
      drops <= saturate_add(drops, route_drop);
    end
  end

  // RESET_DROPS and its flag live through rst_n and are cleared by presetn only.
  always_ff @(posedge clk) begin
    if (!presetn_clk_n) begin
      reset_drops <= 16'd0;
      reset_arrival <= 1'b0;
    end else begin
      reset_drops <= saturate_add(reset_drops, reset_drop);
      if (reset_drop != 2'b00) begin
        reset_arrival <= 1'b1;
      end else if (rst_n) begin
        reset_arrival <= 1'b0;
      end
    end
  end

  // PERFORMANCE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_sum <= 4'd0;
      cycle_count <= 32'd0;
      step_count <= 32'd0;
      snapshot_cycles <= 32'd0;
      snapshot_steps <= 32'd0;
    end else begin
      step_sum <= ones(step_issue);
      cycle_count <= cycle_count + 32'd1;
      step_count <= step_count + {28'd0, step_sum};
      if (write && (access_addr == ADDR_PERF_CTRL) && access_wdata[0]) begin
        snapshot_cycles <= cycle_count;
        snapshot_steps <= step_count;
      end
    end
  end

  // READ DATA AND ERRORS
  always_comb begin
    access_rdata = 32'd0;
    access_slverr = 1'b0;
    if (is_route) begin
      access_rdata = {24'd0, route_rdata[access_addr[5]]};
    end else begin
      case (access_addr)
        ADDR_ID: begin
          access_rdata = ID_VALUE;
          access_slverr = access_write;
        end
        ADDR_CMD, ADDR_PERF_CTRL: begin
          access_rdata = 32'd0;
        end
        ADDR_CASCADE_EXIT0: begin
          access_rdata = {23'd0, cascade_chan[0], 3'd0, cascade_tag[0]};
        end
        ADDR_CASCADE_EXIT1: begin
          access_rdata = {23'd0, cascade_chan[1], 3'd0, cascade_tag[1]};
        end
        ADDR_BLOCKED: begin
          access_rdata = {9'd0, blocked[1], 9'd0, blocked[0]};
          access_slverr = access_write;
        end
        ADDR_ERROR: begin
          access_rdata = {20'd0, error};
        end
        ADDR_BUSY_LO: begin
          access_rdata = {busy[3], busy[2], busy[1], busy[0]};
          access_slverr = access_write;
        end
        ADDR_BUSY_HI: begin
          access_rdata = {busy[7], busy[6], busy[5], busy[4]};
          access_slverr = access_write;
        end
        ADDR_DROPS: begin
          access_rdata = {16'd0, drops};
          access_slverr = access_write;
        end
        ADDR_RESET_DROPS: begin
          access_rdata = {16'd0, reset_drops};
          access_slverr = access_write;
        end
        ADDR_PERF_CYCLES: begin
          access_rdata = snapshot_cycles;
          access_slverr = access_write;
        end
        ADDR_PERF_STEPS: begin
          access_rdata = snapshot_steps;
          access_slverr = access_write;
        end
        default: begin
          access_slverr = 1'b1;
        end
      endcase
    end
    if (access_slverr) begin
      access_rdata = 32'd0;
    end
  end

  // HELPERS
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, events[0]} + {15'd0, events[1]};
    saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
  endfunction

endmodule
