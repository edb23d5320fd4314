// Constants shared by the Woad-SFB units.
package sfb_pkg;

  // READ SOURCES
  localparam logic [1:0] SOURCE_ZERO = 2'd0;    // disabled bin, no access
  localparam logic [1:0] SOURCE_NARROW = 2'd1;  // input FIFO, level one
  localparam logic [1:0] SOURCE_WIDE = 2'd2;    // input FIFO, level two
  localparam logic [1:0] SOURCE_COARSE = 2'd3;  // coarse buffer, level two

  // SIZES
  localparam int BINS = 64;
  localparam int GROUPS = 8;
  localparam int BRANCHES = 8;
  localparam int LEVEL2_NODE = 8;
  localparam int FIFO_DEPTH = 32;
  localparam int COARSE_DEPTH = 64;
`ifdef SFB_BANKS_256
  localparam int BANK_WORDS = 256;    // input and coarse banks
`else
  localparam int BANK_WORDS = 512;
`endif

  // PIPELINE
  localparam int READ_LATENCY = 4;    // read command to data at the IDFT
  localparam int ENGINE_AHEAD = 3;    // tap word request ahead of its branch sample
  localparam int ENGINE_LATENCY = 4;  // branch sample to result

  // SCHEDULING
  localparam int DUE_LEAD = 12;      // ready node goes first
  localparam int FORCE_LEAD = 1;     // node runs without its samples
  localparam int READY_LEAD = 56;
  localparam int START_WAIT = 3;     // cycles between level two's start condition and its start
  localparam int BOOKED_START = 22;  // last booked slot, as a ready cycle, to level two's start condition
  localparam int DEFICIT_LIMIT = 31;

  // STATUS WORD
  localparam int STATUS_ARMED = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_SWAP = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_UNDERFLOW = 4;
  localparam int STATUS_OVERFLOW = 5;
  localparam int STATUS_LATE_STROBE = 6;
  localparam int STATUS_BITS = 7;

  // RING
  localparam int FRAME_BITS = 40;
  localparam logic [31:0] RING_ID_BASE = 32'h5346_4200;

endpackage
