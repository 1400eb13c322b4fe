// Sizes and constants shared by the design and its bench.
package langkawi_pkg;

  // COMBINING
  localparam int LANES = 1;                // set by the first synthesis, accepted 1 to 2

  // CARRIER AND CORESET
  localparam int MAX_PRBS = 264;
  localparam int MAX_SYMBOLS = 3;
  localparam int BITMAP_WORDS = 9;         // 288 bits, PRBs 264 and above unused
  localparam int SYMBOL_ROWS = 66;         // estimate and weight rows per symbol

  // STORES
  localparam int RE_MACROS = 14;
  localparam int RE_WORDS = RE_MACROS * 256;
  localparam int BANKS = 4;

  // TEST
  localparam int SCAN_CHAINS = 32;

endpackage
