// West-edge ingress of one fabric channel: input register, ingress buffer, lookup register and credit return.
module spine_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fabric_grant,

  // FABRIC PORT
  input  logic [31:0] fin_data,
  input  logic [4:0]  fin_tag,
  input  logic        fin_valid,
  output logic        fin_credit,

  // ROUTE AND ADMISSION
  output logic [4:0]  head_tag,
  input  logic [7:0]  head_route,
  output logic        head_valid,
  input  logic        admit,

  // LOOKUP REGISTER
  output logic        lookup_valid,
  output logic [1:0]  lookup_kind,
  output logic [2:0]  lookup_core,
  output logic [1:0]  lookup_queue,
  output logic        lookup_out,
  output logic [4:0]  lookup_tag,
  output logic [31:0] lookup_data,

  // STATUS
  output logic        route_drop,
  output logic        reset_drop,
  output logic [6:0]  blocked
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_QUEUE = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd2;

  logic        input_valid;
  logic [4:0]  input_tag;
  logic [31:0] input_data;
  logic        buffer_valid;
  logic        buffer_push;
  logic        buffer_pop;
  logic [36:0] buffer_head;
  logic [36:0] head_word;
  logic [1:0]  head_kind;
  logic [5:0]  head_code;
  logic [3:0]  owed;             // credits not yet returned west
  logic        credit_pulse;
  logic [6:0]  wait_count;
  logic [5:0]  wait_code;

  // INPUT REGISTER
  // No reset here, so that a word arriving during reset is still seen and counted.
  always_ff @(posedge clk) begin
    input_valid <= fin_valid;
    input_tag <= fin_tag;
    input_data <= fin_data;
  end

  assign reset_drop = !rst_n && input_valid;

  // INGRESS BUFFER
  // Every arriving word is written to the free entry at the write pointer, and the
  // pointer moves only if the word was not admitted at once. This keeps the
  // admission decision off the clock gate enables.
  spine_fifo #(
    .WIDTH (37),
    .DEPTH (8)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (input_valid),
    .push      (buffer_push),
    .push_data ({input_tag, input_data}),
    .pop       (buffer_pop),
    .not_empty (buffer_valid),
    .head      (buffer_head)
  );

  // HEAD WORD
  // An empty buffer is bypassed: the input register word is the head.
  assign head_word = buffer_valid ? buffer_head : {input_tag, input_data};
  assign head_valid = rst_n && (buffer_valid || input_valid);
  assign head_tag = head_word[36:32];
  assign head_kind = head_route[1:0];

  assign buffer_push = rst_n && input_valid && (buffer_valid || !admit);
  assign buffer_pop = admit && buffer_valid;

  assign route_drop = admit && (head_kind == KIND_DROP);

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= admit && (head_kind != KIND_DROP);
    end
  end

  always_ff @(posedge clk) begin
    lookup_kind <= head_kind;
    lookup_core <= head_route[4:2];
    lookup_queue <= head_route[6:5];
    lookup_out <= head_route[7];
    lookup_tag <= head_word[36:32];
    lookup_data <= head_word[31:0];
  end

  // CREDIT RETURN
  // Eight credits are owed once the grant delay has passed, then one per admitted word.
  assign credit_pulse = owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'd0;
      fin_credit <= 1'b0;
    end else begin
      owed <= owed + {fabric_grant, 3'd0} + {3'd0, admit} - {3'd0, credit_pulse};
      fin_credit <= credit_pulse;
    end
  end

  // BLOCKED STATUS
  always_comb begin
    case (head_kind)
      KIND_QUEUE:   head_code = {1'b0, head_route[4:2], head_route[6:5]};
      KIND_CONTROL: head_code = {3'b100, head_route[4:2]};
      default:      head_code = {5'b10100, head_route[7]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 7'd0;
      wait_code <= 6'd0;
    end else if (head_valid && !admit) begin
      if (!wait_count[6]) begin
        wait_count <= wait_count + 7'd1;
      end
      wait_code <= head_code;
    end else begin
      wait_count <= 7'd0;
      wait_code <= 6'd0;
    end
  end

  assign blocked = {wait_count[6], wait_code};

endmodule
