// Sizes shared by the core and the spine.
`ifndef MTI_LANES
`define MTI_LANES 4
`endif

package mti_pkg;

  // The lane count is 4; the 2- and 3-lane runs of the core set MTI_LANES.
  localparam int LANES = `MTI_LANES;                   // BF16 lanes per core (2 to 4)
  localparam int VEC_BITS = 16 * LANES;                // one operand vector
  localparam int WORDS_PER_STEP = (LANES == 2) ? 1 : 2;  // fabric words per vector
  localparam int WRITE_DEPTH = 8;                      // issue to bank write (D)
  localparam int QUEUE_DEPTH = 8;
  localparam int SLOTS = 8;
  localparam int BANKS = 8;
  localparam int CORES = 8;
  localparam int CORE_SCAN_CHAINS = 3;                // about 2,000 flops each
  localparam int SPINE_SCAN_CHAINS = 4;               // three on clk, one on pclk
  localparam int SCAN_CHAINS = CORES * CORE_SCAN_CHAINS + SPINE_SCAN_CHAINS;
  localparam int FABRIC_GRANT_DELAY = 64;              // first fin credit after reset
  localparam int SPINE_GRANT_DELAY = 8;                // spine receivers toward the cores

endpackage
