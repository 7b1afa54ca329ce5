// Eight SRAM banks with two read ports and one write port through a crossbar.
// Each bank's clock passes a clock gate only in the cycle of its access.
module core_banks
  import mti_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // P1 READS
  input  logic         read_a_valid,
  input  logic [2:0]   read_a_bank,
  input  logic [7:0]   read_a_addr,
  input  logic         read_b_valid,
  input  logic [2:0]   read_b_bank,
  input  logic [7:0]   read_b_addr,

  // P8 WRITE
  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,

  // P2 READ DATA
  output logic [63:0]  a_word,
  output logic [63:0]  b_word
);

  // BANK PORTS
  // The picker keeps the two reads and the write of one cycle in distinct banks.
  logic [BANKS-1:0][63:0] read_data;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic       hit_a;
    logic       hit_b;
    logic       hit_write;
    logic       access;
    logic       bank_clk;
    logic [7:0] address;

    assign hit_a = read_a_valid & (read_a_bank == 3'(k));
    assign hit_b = read_b_valid & (read_b_bank == 3'(k));
    assign hit_write = write_valid & (write_bank == 3'(k));

    always_comb begin
      if (hit_write)
        address = write_addr;
      else if (hit_a)
        address = read_a_addr;
      else
        address = read_b_addr;
    end

    assign access = hit_a | hit_b | hit_write;

    // BANK CLOCK GATE
    // Open only in the cycle of the bank's access. The enable is the bank's
    // own, decoded from the issue registers (P1) and the write register (P8),
    // so it settles early in the cycle and the gate stands beside the bank's
    // clock pin. Reset does not open it: the bank has no reset, and its
    // enable is low while the core is in reset.
    mti_clock_gate u_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    mti_sram_256x64 u_sram (
      .clk        (bank_clk),
      .enable     (access),
      .write      (hit_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[k])
    );
  end

  // READ CROSSBAR
  logic [2:0] bank_a;
  logic [2:0] bank_b;

  always_ff @(posedge clk) begin
    bank_a <= read_a_bank;
    bank_b <= read_b_bank;
  end

  assign a_word = read_data[bank_a];
  assign b_word = read_data[bank_b];

endmodule
