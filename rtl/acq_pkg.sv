// Sizes and constants shared by the acquisition engine.
package acq_pkg;

  // MATCHED FILTER
  localparam int TAPS = 128;
  localparam int SEGS = 2048 / TAPS;
  localparam int LOAD_WORDS = TAPS / 4;
  localparam int BLOCK_SAMPLES = 2046;
  localparam int BLOCK_WORDS = 512;
  localparam int CELLS = 512;

  // TEST ACCESS
  localparam int SCAN_PART = 7;
  localparam int SCAN_TOP = 4;
  localparam int SCAN_CHAINS = 4 * SCAN_PART + SCAN_TOP;
  localparam logic [31:0] IDCODE = 32'h1ACA_0001;

  // REGISTER RING
  localparam logic [5:0] RING_NODE = 6'd1;
  localparam logic [15:0] RING_ID = 16'hAC01;

endpackage
