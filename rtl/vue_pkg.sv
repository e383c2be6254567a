// Shared sizes of the engine and its bank partition
package vue_pkg;

  localparam int BANKS = 8;
  localparam int PORTS = 4;
  localparam int QUEUE_DEPTH = 40;
  localparam int CACHE_ENTRIES = 16;
  localparam int INDEX_BITS = 11;
  localparam int VALUE_BITS = 32;
  localparam int WINDOW_BITS = 18;
  localparam int DRAIN_ADDR_BITS = 10;
  localparam int DRAIN_LATENCY = 4;
  localparam int RESET_HOLD_CYCLES = 32;

  // Scan chains, set from the flop counts of the first synthesis
  localparam int BANK_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 13;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

endpackage
