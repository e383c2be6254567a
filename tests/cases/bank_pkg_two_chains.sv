// vue_pkg with two bank scan chains, too few for the bank's flops
package vue_pkg;

  localparam int BANK_SCAN_CHAINS = 2;

endpackage
