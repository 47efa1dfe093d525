// Mode-decision engine package

package mde_pkg;

  // Lane count, chosen after the first synthesis
  localparam int LANES = 4;

  // Scan chains: core chains first, the ring chain last
  localparam int SCAN_CORE_CHAINS = 8;
  localparam int SCAN_CHAINS      = SCAN_CORE_CHAINS + 1;

  // Register ring length in bits
  localparam int RING_BITS = 64;

  // Cost width and the cost of an untested mode
  localparam int COST_BITS = 20;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

endpackage
