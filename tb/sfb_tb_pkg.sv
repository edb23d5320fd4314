package sfb_tb_pkg;

  // TIMING
  localparam real CLK_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 7.3;
  localparam int  WATCHDOG_CYCLES = 80000;

  // CASE FILES
  localparam int STIM_WORDS = 65536;
  localparam int EXPECT_WORDS = 65536;
  localparam logic [63:0] UNLOADED = 64'hD000_0000_0000_0000;  // opcode that no generated word has

  // STIMULUS OPCODES
  localparam logic [3:0] OP_SAMPLE = 4'h0;
  localparam logic [3:0] OP_ENABLE_LO = 4'h1;
  localparam logic [3:0] OP_ENABLE_HI = 4'h2;
  localparam logic [3:0] OP_COMMIT = 4'h3;
  localparam logic [3:0] OP_WAIT = 4'h4;
  localparam logic [3:0] OP_DRAIN = 4'h5;
  localparam logic [3:0] OP_CHECK_STATUS = 4'h6;
  localparam logic [3:0] OP_CORE_RESET = 4'h7;
  localparam logic [3:0] OP_RING_RESET = 4'h8;
  localparam logic [3:0] OP_END = 4'hF;
  localparam logic [63:0] WORD_END = 64'hF000_0000_0000_0000;

  // SAMPLE FIELDS
  localparam int FIELD_SUPERFRAME = 30;
  localparam int FIELD_MARK = 31;
  localparam int FIELD_WITHHOLD = 32;
  localparam int FIELD_NO_CREDIT = 33;
  localparam int FIELD_ROUND_FIRST = 34;

  // EXPECTED OPCODES
  localparam logic [3:0] EXPECT_SAMPLE = 4'h0;
  localparam logic [3:0] EXPECT_SECTION = 4'h1;
  localparam logic [3:0] EXPECT_END = 4'hF;

  // CREDITS
  localparam int GROUPS = 8;
  localparam int BINS = 64;
  localparam int CREDITS = 32;
  localparam int CHANGED_IGNORE_CYCLES = 8;  // strobe cycle to the eighth after it
  localparam int CHANGED_QUIET_FIRST = 2;    // in-flight credits may still show in the first two
  localparam int CREDIT_CHECK_CYCLES = 300;  // after a core reset, 256 credits one a cycle

  // REGISTER RING
  localparam int FRAME_BITS = 40;
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_ENABLE_LO = 3'd1;
  localparam logic [2:0] REG_ENABLE_HI = 3'd2;
  localparam logic [2:0] REG_DIVIDED = 3'd3;
  localparam logic [2:0] REG_COMMAND = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_CLEAR = 32'd2;
  localparam logic [31:0] ID_BASE = 32'h5346_4200;

  // STATUS BITS
  localparam int STATUS_ARMED = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_SWAP = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_UNDERFLOW = 4;
  localparam int STATUS_OVERFLOW = 5;
  localparam int STATUS_LATE_STROBE = 6;
  localparam int STATUS_WRITE_REFUSED = 7;
  localparam int STATUS_PENDING = 8;
  localparam int STATUS_SETTLE_CYCLES = 64;  // two status transfers and some margin
  localparam int PENDING_READ_LIMIT = 100;
  localparam int DRAIN_QUIET_CYCLES = 2000;

  // SPARSE PLANS
  localparam int SPARSE_BASE = STIM_WORDS - 4096;   // words of the bench's own program
  localparam int SPARSE_WIDE_SAMPLES = 120;         // coarse bin 7 alone
  localparam int SPARSE_PAIR_ROUNDS = 20;           // level-one rounds of each node
  localparam int SPARSE_LEAD_ROUNDS = 4;            // node rounds sent before level two starts
  localparam int SPARSE_LAST_BIN_DELAY = 4;         // a node's last bin after its first
  localparam int SPARSE_LAST_WIDE_DELAY = 64;       // the last wide carrier after the nodes' first round
  localparam int SPARSE_CHECK_DELAY = 600;          // past the old rounds of a continued node
  localparam int SPARSE_OUTPUTS = 8 * SPARSE_WIDE_SAMPLES + 2 * 64 * SPARSE_PAIR_ROUNDS +
                                  2 * 64 * SPARSE_PAIR_ROUNDS;

  // FIGURES
  localparam int WINDOW_FIRST_OUTPUT = 200;
  localparam int WINDOW_MIN_CYCLES = 4000;
  localparam int LATENCY_LIMIT = 52;

  // CORE RESET PULSES IN SCAN MODE
  // A CORE_RESET word with the pulse bit gives a reset shorter than a clk cycle with scan_mode
  // high, which bypasses the reset synchronizer. With the command bit it waits for the next
  // command frame, and bits 15:0 give its delay in ns from the edge that samples bit 39.
  localparam int FIELD_SCAN_PULSE = 17;
  localparam int FIELD_AT_COMMAND = 18;
  localparam int PULSE_AIM_CYCLES = 64;  // for the first output of a level-two round
  localparam int SCAN_MODE_CYCLES = 4;   // scan_mode high after the pulse

  // RESET SWEEPS
  localparam int STATUS_SWEEP_TRIALS = 12;
  localparam int STATUS_SWEEP_STEP = 3;      // clk cycles between reset phases
  localparam int STATUS_SWEEP_RESET = 4;
  localparam real STATUS_SETTLE_NS = 1200.0;
  localparam int RING_SWEEP_POINTS = 33;
  localparam logic [31:0] SWEEP_ENABLE_LO = 32'h0000_0003;  // bins 0 and 1 of divided group 0
  localparam logic [31:0] SWEEP_ENABLE_HI = 32'h0000_1000;  // wide bin 44
  localparam logic [31:0] SWEEP_DIVIDED = 32'h0000_0001;
  localparam int SWEEP_PROBE_LO = 0;
  localparam int SWEEP_PROBE_HI = 44;
  localparam int PROBE_SAMPLES = 2;
  localparam int RING_SWEEP_RESET = 2;       // ring_clk cycles

  // Ring reset after the command frame, measured from the edge that samples its bit 39.
  // The sweep steps by about one clk period through the whole transfer, and no offset lands
  // on a ring_clk edge.
  function automatic real ring_sweep_offset_ns(input int point);
    return -11.0 + 8.0 * point;
  endfunction

  // Offsets for the commits of the case, whose plans a strobe and exact outputs then prove.
  function automatic real case_commit_offset_ns(input int commit);
    case (commit % 4)
      0: return 133.0;
      1: return 21.0;
      2: return 197.0;
      default: return 117.0;
    endcase
  endfunction

  function automatic logic [39:0] make_frame(input logic [3:0] hop, input logic write, input logic [2:0] address,
                                             input logic [31:0] data);
    return {data, address, write, hop};
  endfunction

  function automatic logic [63:0] sample_word(input int bin, input int value, input logic superframe,
                                              input logic no_credit, input logic round_first,
                                              input logic [7:0] changed);
    logic [11:0] part;
    part = 12'(value);
    return {8'd0, changed, 13'd0, round_first, no_credit, 2'b00, superframe, 6'(bin), part, -part};
  endfunction

  function automatic logic [63:0] control_word(input logic [3:0] opcode, input logic [31:0] value);
    return {opcode, 28'd0, value};
  endfunction

  function automatic int release_credits(input logic [63:0] word);
    return int'(word[47:40]) + 256 * int'(word[59:56]);
  endfunction

endpackage
