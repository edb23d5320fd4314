`timescale 1ns/1ps

module sfb_gate_check #(
  parameter int TAPS = 6
) (
  input logic clk,
  input logic rst_n
);

  localparam int BINS = 64;
  localparam int GROUPS = 8;
`ifdef SFB_BANKS_256
  localparam int BANKS = 8;
  localparam int COARSE_BANKS = 2;
`else
  localparam int BANKS = 4;
  localparam int COARSE_BANKS = 1;
`endif
  localparam int RELEASED_BANKS = 4;
  localparam int RELEASED_COARSE_BANKS = 1;
  localparam int EPOCHS = 16;
  localparam int EPOCH_STRIDE = 16;
  localparam int LEVEL2_ENTRY = 8;
  localparam int RESET_CREDITS = 32;
  localparam int DEFICIT_LIMIT = 31;
  localparam logic [31:0] UNLOADED = 32'hFFFF_FFFF;

  // EXPECTED FILE
  // Word addresses as model/gate_loads.py writes them.
  localparam int ADDRESS_PORT = 'h000;
  localparam int ADDRESS_DATA = 'h001;
  localparam int ADDRESS_DELAY = 'h002;
  localparam int ADDRESS_STORED = 'h040;
  localparam int ADDRESS_WRITES = 'h080;
  localparam int ADDRESS_CLAIMS = 'h0C0;
  localparam int ADDRESS_STROBES = 'h003;
  localparam int ADDRESS_ROUNDS = 'h004;
  localparam int ADDRESS_LEVEL1_ROUNDS = 'h005;
  localparam int ADDRESS_LEVEL2_ROUNDS = 'h006;
  localparam int ADDRESS_COARSE_WRITES = 'h007;
  localparam int ADDRESS_COARSE_READS = 'h008;
  localparam int ADDRESS_TAP_READS = 'h009;
  localparam int ADDRESS_CREDITS = 'h00A;
  localparam int ADDRESS_DIVIDED_WRITES = 'h00B;
  localparam int ADDRESS_EPOCHS = 'h00C;
  localparam int ADDRESS_TAPS = 'h00D;
  localparam int ADDRESS_INPUT_BANKS = 'h00E;
  localparam int ADDRESS_COARSE_BANKS = 'h00F;
  localparam int ADDRESS_BANK_WRITES = 'h010;
  localparam int ADDRESS_TAP_WRITES = 'h020;
  localparam int ADDRESS_NODE_ROUNDS = 'h030;
  localparam int ADDRESS_COARSE_CLAIMS = 'h038;
  localparam int ADDRESS_EPOCH_ROUNDS = 'h100;
  // The released files hold no bank counts, and their one coarse bank's counts are the coarse
  // buffer's. With 256-word banks, eight input banks fill 'h010 to 'h01F and the coarse banks'
  // counts come after the plans' words.
`ifdef SFB_BANKS_256
  localparam int ADDRESS_BANK_READS = 'h018;
  localparam int ADDRESS_COARSE_BANK_WRITES = 'h200;
  localparam int ADDRESS_COARSE_BANK_READS = 'h202;
  localparam int WORDS = 'h204;
`else
  localparam int ADDRESS_BANK_READS = 'h014;
  localparam int ADDRESS_COARSE_BANK_WRITES = ADDRESS_COARSE_WRITES;
  localparam int ADDRESS_COARSE_BANK_READS = ADDRESS_COARSE_READS;
  localparam int WORDS = 'h200;
`endif

  logic [31:0] expected [WORDS];
  string       expected_path;

  initial begin
    string case_name;
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = UNLOADED;
    end
    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("gates=%s", expected_path)) begin
      expected_path = {"tests/cases/", case_name, ".gates.hex"};
    end
    $readmemh(expected_path, expected);
  end

  // Gates count from the first release of the core's synchronized reset on, while it is high and
  // scan_en low. Gates whose enables are high in reset pulse until then, which loads nothing.
  logic reset_seen = 1'b0;
  logic released = 1'b0;
  logic counting;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge rst_n) begin
    released = reset_seen;
  end

  assign counting = released & (rst_n === 1'b1);

  // SINGLE GATES
  typedef enum int {PORT, DATA, DELAY, SINGLES} single_t;

  // Declarations start the counts, so that the list's initial blocks may run in any order.
  string       single_path [SINGLES] = '{default: ""};
  int          single_pulses [SINGLES] = '{default: 0};
  int          single_unknown [SINGLES] = '{default: 0};

`define SFB_GATE_SINGLE(GROUP, GATE) \
  initial single_path[GROUP] = `"GATE`"; \
  always @(posedge GATE.gated_clk) begin \
    if (counting && GATE.scan_en === 1'b0 && GATE.gated_clk === 1'b1) single_pulses[GROUP]++; \
  end \
  always @(GATE.gated_clk) begin \
    if (counting && $isunknown(GATE.gated_clk)) single_unknown[GROUP]++; \
  end

  // BIN GATES
  typedef enum int {FILL, POINTER, BIN_GROUPS} bin_group_t;

  string       bin_path [BIN_GROUPS] = '{default: ""};
  int          bin_pulses [BIN_GROUPS][BINS] = '{default: '{default: 0}};
  int          bin_unknown [BIN_GROUPS][BINS] = '{default: '{default: 0}};

`define SFB_GATE_BINS(GROUP, BLOCK, GATE) \
  initial bin_path[GROUP] = `"BLOCK[0..63].GATE`"; \
  for (genvar b = 0; b < BINS; b++) begin : g_``GATE \
    always @(posedge BLOCK[b].GATE.gated_clk) begin \
      if (counting && BLOCK[b].GATE.scan_en === 1'b0 && BLOCK[b].GATE.gated_clk === 1'b1) bin_pulses[GROUP][b]++; \
    end \
    always @(BLOCK[b].GATE.gated_clk) begin \
      if (counting && $isunknown(BLOCK[b].GATE.gated_clk)) bin_unknown[GROUP][b]++; \
    end \
  end

  // GATE LIST
  // One line a gate, paths below the design's top. A missing instance stops the build.
  `SFB_GATE_SINGLE(PORT, u_input.u_port_gate)
  `SFB_GATE_SINGLE(DATA, u_output.u_data_gate)
  `SFB_GATE_SINGLE(DELAY, u_output.u_delay_gate)
  `SFB_GATE_BINS(FILL, u_input.g_bin, u_fill_gate)
  `SFB_GATE_BINS(POINTER, u_input.g_bin, u_pointer_gate)

  // INPUT BUFFER EVENTS
  // The cycles in which a bin is both written and claimed come from the input buffer itself,
  // since the model works in signal time. Writes and claims are counted too, to hold them to
  // the model's.
`define SFB_GATE_WRITE(b) u_input.fill_up[b]
`define SFB_GATE_CLAIM(b) u_input.fill_down[b]

  int bin_writes [BINS] = '{default: 0};
  int bin_claims [BINS] = '{default: 0};
  int bin_coincident [BINS] = '{default: 0};
  int event_unknown = 0;

  for (genvar b = 0; b < BINS; b++) begin : g_events
    always @(posedge clk) begin
      if (counting) begin
        if ($isunknown(`SFB_GATE_WRITE(b)) || $isunknown(`SFB_GATE_CLAIM(b))) begin
          event_unknown++;
        end
        if (`SFB_GATE_WRITE(b) === 1'b1) begin
          bin_writes[b]++;
        end
        if (`SFB_GATE_CLAIM(b) === 1'b1) begin
          bin_claims[b]++;
        end
        if (`SFB_GATE_WRITE(b) === 1'b1 && `SFB_GATE_CLAIM(b) === 1'b1) begin
          bin_coincident[b]++;
        end
      end
    end
  end

  // SECOND SET OF GATES
  // SRAM wrappers, the round and claim registers, the credit unit and the ring's divided mask.
  // Each group holds up to 16 gates, numbered as their instances.
  typedef enum int {
    BANK_WRITE, BANK_READ, BANK_CAPTURE, COARSE_WRITE, COARSE_READ, COARSE_CAPTURE, TAP_WRITE, TAP_READ,
    TAP_CAPTURE, INPUT_ROUND, COARSE_ROUND, IDFT_ROUND, IDFT_PENDING, SCHEDULER_ROUND, AFTER_LAST, LEVEL2, NODE_ROUNDS,
    BACKLOG, CHANGED, SENT, DIVIDED, GATE_GROUPS
  } gate_group_t;
  localparam int GROUP_GATES = 16;

  string gate_path [GATE_GROUPS] = '{default: ""};
  int    gate_size [GATE_GROUPS] = '{default: 0};
  int    gate_pulses [GATE_GROUPS][GROUP_GATES] = '{default: '{default: 0}};
  int    gate_unknown [GATE_GROUPS][GROUP_GATES] = '{default: '{default: 0}};

`define SFB_GATE_AT(GROUP, INDEX, GATE) \
  always @(posedge GATE.gated_clk) begin \
    if (counting && GATE.scan_en === 1'b0 && GATE.gated_clk === 1'b1) gate_pulses[GROUP][INDEX]++; \
  end \
  always @(GATE.gated_clk) begin \
    if (counting && $isunknown(GATE.gated_clk)) gate_unknown[GROUP][INDEX]++; \
  end

`define SFB_GATE_NAME(GROUP, SIZE, PATH) \
  initial begin \
    gate_path[GROUP] = PATH; \
    gate_size[GROUP] = SIZE; \
  end

  // GATE LIST, SECOND SET
  `SFB_GATE_NAME(BANK_WRITE, BANKS, $sformatf("u_input.g_bank[0..%0d].u_ram.u_write_gate", BANKS - 1))
  `SFB_GATE_NAME(BANK_READ, BANKS, $sformatf("u_input.g_bank[0..%0d].u_ram.u_read_gate", BANKS - 1))
  `SFB_GATE_NAME(BANK_CAPTURE, BANKS, $sformatf("u_input.g_bank[0..%0d].u_ram.u_capture_gate", BANKS - 1))
  for (genvar k = 0; k < BANKS; k++) begin : g_bank_gates
    `SFB_GATE_AT(BANK_WRITE, k, u_input.g_bank[k].u_ram.u_write_gate)
    `SFB_GATE_AT(BANK_READ, k, u_input.g_bank[k].u_ram.u_read_gate)
    `SFB_GATE_AT(BANK_CAPTURE, k, u_input.g_bank[k].u_ram.u_capture_gate)
  end

`ifdef SFB_BANKS_256
  `SFB_GATE_NAME(COARSE_WRITE, COARSE_BANKS, "u_coarse.g_bank[0..1].u_ram.u_write_gate")
  `SFB_GATE_NAME(COARSE_READ, COARSE_BANKS, "u_coarse.g_bank[0..1].u_ram.u_read_gate")
  `SFB_GATE_NAME(COARSE_CAPTURE, COARSE_BANKS, "u_coarse.g_bank[0..1].u_ram.u_capture_gate")
  for (genvar k = 0; k < COARSE_BANKS; k++) begin : g_coarse_gates
    `SFB_GATE_AT(COARSE_WRITE, k, u_coarse.g_bank[k].u_ram.u_write_gate)
    `SFB_GATE_AT(COARSE_READ, k, u_coarse.g_bank[k].u_ram.u_read_gate)
    `SFB_GATE_AT(COARSE_CAPTURE, k, u_coarse.g_bank[k].u_ram.u_capture_gate)
  end
`else
  `SFB_GATE_NAME(COARSE_WRITE, 1, "u_coarse.u_ram.u_write_gate")
  `SFB_GATE_NAME(COARSE_READ, 1, "u_coarse.u_ram.u_read_gate")
  `SFB_GATE_NAME(COARSE_CAPTURE, 1, "u_coarse.u_ram.u_capture_gate")
  `SFB_GATE_AT(COARSE_WRITE, 0, u_coarse.u_ram.u_write_gate)
  `SFB_GATE_AT(COARSE_READ, 0, u_coarse.u_ram.u_read_gate)
  `SFB_GATE_AT(COARSE_CAPTURE, 0, u_coarse.u_ram.u_capture_gate)
`endif

  `SFB_GATE_NAME(TAP_WRITE, TAPS, $sformatf("u_engine.g_tap[0..%0d].u_ram.u_write_gate", TAPS - 1))
  `SFB_GATE_NAME(TAP_READ, TAPS, $sformatf("u_engine.g_tap[0..%0d].u_ram.u_read_gate", TAPS - 1))
  `SFB_GATE_NAME(TAP_CAPTURE, TAPS, $sformatf("u_engine.g_tap[0..%0d].u_ram.u_capture_gate", TAPS - 1))
  for (genvar s = 0; s < TAPS; s++) begin : g_tap_gates
    `SFB_GATE_AT(TAP_WRITE, s, u_engine.g_tap[s].u_ram.u_write_gate)
    `SFB_GATE_AT(TAP_READ, s, u_engine.g_tap[s].u_ram.u_read_gate)
    `SFB_GATE_AT(TAP_CAPTURE, s, u_engine.g_tap[s].u_ram.u_capture_gate)
  end

  `SFB_GATE_NAME(INPUT_ROUND, 1, "u_input.u_round_gate")
  `SFB_GATE_NAME(COARSE_ROUND, 1, "u_coarse.u_round_gate")
  `SFB_GATE_NAME(IDFT_ROUND, 1, "u_idft.u_round_gate")
  `SFB_GATE_NAME(IDFT_PENDING, 1, "u_idft.u_pending_gate")
  `SFB_GATE_NAME(SCHEDULER_ROUND, 1, "u_scheduler.u_round_gate")
  `SFB_GATE_NAME(AFTER_LAST, 1, "u_scheduler.u_after_last_gate")
  `SFB_GATE_NAME(LEVEL2, 1, "u_scheduler.u_level2_gate")
  `SFB_GATE_AT(INPUT_ROUND, 0, u_input.u_round_gate)
  `SFB_GATE_AT(COARSE_ROUND, 0, u_coarse.u_round_gate)
  `SFB_GATE_AT(IDFT_ROUND, 0, u_idft.u_round_gate)
  `SFB_GATE_AT(IDFT_PENDING, 0, u_idft.u_pending_gate)
  `SFB_GATE_AT(SCHEDULER_ROUND, 0, u_scheduler.u_round_gate)
  `SFB_GATE_AT(AFTER_LAST, 0, u_scheduler.u_after_last_gate)
  `SFB_GATE_AT(LEVEL2, 0, u_scheduler.u_level2_gate)

  `SFB_GATE_NAME(NODE_ROUNDS, GROUPS, "u_scheduler.g_node[0..7].u_rounds_gate")
  `SFB_GATE_NAME(BACKLOG, GROUPS, "u_scheduler.g_node[0..7].u_backlog_gate")
  for (genvar c = 0; c < GROUPS; c++) begin : g_node_gates
    `SFB_GATE_AT(NODE_ROUNDS, c, u_scheduler.g_node[c].u_rounds_gate)
    `SFB_GATE_AT(BACKLOG, c, u_scheduler.g_node[c].u_backlog_gate)
  end

  `SFB_GATE_NAME(CHANGED, 1, "u_scheduler.u_credit.u_changed_gate")
  `SFB_GATE_NAME(SENT, 1, "u_scheduler.u_credit.u_sent_gate")
  `SFB_GATE_NAME(DIVIDED, 1, "u_ring.u_divided_gate")
  `SFB_GATE_AT(CHANGED, 0, u_scheduler.u_credit.u_changed_gate)
  `SFB_GATE_AT(SENT, 0, u_scheduler.u_credit.u_sent_gate)
  `SFB_GATE_AT(DIVIDED, 0, u_ring.u_divided_gate)

  // SCHEDULER AND CREDIT EVENTS
  // The model works in signal time, so it does not say how many rounds of the old plan are
  // still to come when a strobe acts. The checker counts, for each plan, the rounds that the
  // design claims from that plan before the next strobe acts: a claim with no old rounds left,
  // including one in the strobe's own cycle. The model's rounds of the plan less these are the
  // old rounds after the strobe. A claim of the old plan after the strobe is not counted here.
  int design_strobes = 0;
  int plan_claims [EPOCHS][LEVEL2_ENTRY + 1] = '{default: '{default: 0}};
  int floor_claims [GROUPS] = '{default: 0};
  int credit_returns = 0;
  int credit_suppressed = 0;
  int credit_dropped = 0;
  int credit_left = 0;
  int scheduler_unknown = 0;

  always @(posedge clk) begin
    int plan;
    if (counting) begin
      plan = (design_strobes < EPOCHS) ? design_strobes : EPOCHS - 1;
      if ($isunknown(u_scheduler.strobe_acts) || $isunknown(u_scheduler.claimed_now) ||
          $isunknown(u_scheduler.node_old) || $isunknown(u_scheduler.claim_level2) ||
          $isunknown(u_scheduler.level2_old_q) || $isunknown(u_scheduler.u_credit.credit_valid) ||
          $isunknown(u_scheduler.u_credit.dropped)) begin
        scheduler_unknown++;
      end
      for (int c = 0; c < GROUPS; c++) begin
        if (u_scheduler.claimed_now[c] === 1'b1 && u_scheduler.node_old[c] === 1'b0) begin
          plan_claims[plan][c]++;
        end
        if (u_scheduler.claim_level2 === 1'b1 && u_scheduler.claim_coarse_q[c] === 1'b1 &&
            u_scheduler.backlog[c] === -8'(DEFICIT_LIMIT)) begin
          floor_claims[c]++;
        end
        if (u_scheduler.u_credit.dropped[c] === 1'b1) begin
          credit_dropped += int'(u_scheduler.u_credit.pending_q[c]) + int'(u_scheduler.u_credit.returned[c]);
        end
      end
      if (u_scheduler.claim_level2 === 1'b1 && u_scheduler.level2_old_q === 1'b0) begin
        plan_claims[plan][LEVEL2_ENTRY]++;
      end
      if (u_scheduler.u_credit.credit_valid === 1'b1) begin
        credit_returns++;
        if (u_scheduler.u_credit.credit_old === 1'b1 &&
            u_scheduler.u_credit.changed_q[u_scheduler.u_credit.credit_group] === 1'b1) begin
          credit_suppressed++;
        end
      end
      if (u_scheduler.strobe_acts === 1'b1) begin
        design_strobes++;
      end
    end
  end

  // REPORT
  int faults = 0;

  function automatic string single_name(input int group);
    case (group)
      PORT: return "port";
      DATA: return "data";
      DELAY: return "delay";
      default: return "?";
    endcase
  endfunction

  function automatic string single_meaning(input int group);
    case (group)
      PORT: return "samples offered";
      DATA: return "composite samples";
      DELAY: return "level-two results";
      default: return "?";
    endcase
  endfunction

  function automatic int single_address(input int group);
    case (group)
      PORT: return ADDRESS_PORT;
      DATA: return ADDRESS_DATA;
      default: return ADDRESS_DELAY;
    endcase
  endfunction

  function automatic void fault(input string message);
    faults++;
    $display("GATES FAIL %s", message);
  endfunction

  function automatic logic needed(input int i);
    int plans;
    plans = int'(expected[ADDRESS_EPOCHS]);
    if (i <= ADDRESS_TAPS || (i >= ADDRESS_BANK_WRITES && i < ADDRESS_BANK_READS + BANKS)) begin
      return 1'b1;
    end
    if ((i >= ADDRESS_TAP_WRITES && i < ADDRESS_TAP_WRITES + TAPS) || (i >= ADDRESS_NODE_ROUNDS && i < ADDRESS_EPOCH_ROUNDS)) begin
      return 1'b1;
    end
    if ((i >= ADDRESS_COARSE_BANK_WRITES && i < ADDRESS_COARSE_BANK_WRITES + COARSE_BANKS) ||
        (i >= ADDRESS_COARSE_BANK_READS && i < ADDRESS_COARSE_BANK_READS + COARSE_BANKS)) begin
      return 1'b1;
    end
    return i >= ADDRESS_EPOCH_ROUNDS && (i - ADDRESS_EPOCH_ROUNDS) / EPOCH_STRIDE < plans
           && (i - ADDRESS_EPOCH_ROUNDS) % EPOCH_STRIDE <= LEVEL2_ENTRY;
  endfunction

  function automatic logic loaded();
    if (expected[ADDRESS_EPOCHS] === UNLOADED || int'(expected[ADDRESS_EPOCHS]) > EPOCHS) begin
      return 1'b0;
    end
    for (int i = 0; i < WORDS; i++) begin
      if (needed(i) && expected[i] === UNLOADED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int word(input int address);
    return int'(expected[address]);
  endfunction

  // Bank count of a gates file, the released count where the file holds none
  function automatic int file_banks(input int address, input int released_count);
    return (expected[address] === UNLOADED) ? released_count : word(address);
  endfunction

  function automatic void report_single(input int group);
    int want;
    string verdict;
    want = int'(expected[single_address(group)]);
    verdict = (single_pulses[group] == want && single_unknown[group] == 0) ? "pass" : "FAIL";
    $display("GATES %s %s: %0d pulses, %0d %s expected, %0d unknown: %s", single_name(group), single_path[group],
             single_pulses[group], want, single_meaning(group), single_unknown[group], verdict);
    if (single_pulses[group] != want) begin
      fault($sformatf("%s: %0d pulses, %0d expected", single_name(group), single_pulses[group], want));
    end
    if (single_unknown[group] != 0) begin
      fault($sformatf("%s: gated clock unknown %0d times", single_name(group), single_unknown[group]));
    end
  endfunction

  function automatic void report_pointer();
    int counted;
    int want;
    int differ;
    counted = 0;
    want = 0;
    differ = 0;
    for (int b = 0; b < BINS; b++) begin
      counted += bin_pulses[POINTER][b];
      want += int'(expected[ADDRESS_STORED + b]);
      if (bin_pulses[POINTER][b] != int'(expected[ADDRESS_STORED + b]) || bin_unknown[POINTER][b] != 0) begin
        differ++;
      end
    end
    $display("GATES pointer %s: %0d pulses, %0d samples stored expected, %0d of %0d bins differ: %s",
             bin_path[POINTER], counted, want, differ, BINS, differ == 0 ? "pass" : "FAIL");
    for (int b = 0; b < BINS; b++) begin
      if (bin_pulses[POINTER][b] != int'(expected[ADDRESS_STORED + b])) begin
        fault($sformatf("pointer bin %0d: %0d pulses, %0d expected", b, bin_pulses[POINTER][b],
                        int'(expected[ADDRESS_STORED + b])));
      end
      if (bin_unknown[POINTER][b] != 0) begin
        fault($sformatf("pointer bin %0d: gated clock unknown %0d times", b, bin_unknown[POINTER][b]));
      end
    end
  endfunction

  function automatic void report_fill();
    int counted;
    int want;
    int writes;
    int claims;
    int coincident;
    int differ;
    int bin_want [BINS];
    counted = 0;
    want = 0;
    writes = 0;
    claims = 0;
    coincident = 0;
    differ = 0;
    for (int b = 0; b < BINS; b++) begin
      bin_want[b] = int'(expected[ADDRESS_WRITES + b]) + int'(expected[ADDRESS_CLAIMS + b]) - 2 * bin_coincident[b];
      counted += bin_pulses[FILL][b];
      want += bin_want[b];
      writes += int'(expected[ADDRESS_WRITES + b]);
      claims += int'(expected[ADDRESS_CLAIMS + b]);
      coincident += bin_coincident[b];
      if (bin_pulses[FILL][b] != bin_want[b] || bin_unknown[FILL][b] != 0) begin
        differ++;
      end
    end
    $display("GATES fill %s: %0d pulses, %0d expected (%0d writes + %0d claims - 2 x %0d coincident), %0d of %0d bins differ: %s",
             bin_path[FILL], counted, want, writes, claims, coincident, differ, BINS, differ == 0 ? "pass" : "FAIL");
    for (int b = 0; b < BINS; b++) begin
      if (bin_pulses[FILL][b] != bin_want[b]) begin
        fault($sformatf("fill bin %0d: %0d pulses, %0d expected (%0d writes + %0d claims - 2 x %0d coincident)", b,
                        bin_pulses[FILL][b], bin_want[b], int'(expected[ADDRESS_WRITES + b]),
                        int'(expected[ADDRESS_CLAIMS + b]), bin_coincident[b]));
      end
      if (bin_unknown[FILL][b] != 0) begin
        fault($sformatf("fill bin %0d: gated clock unknown %0d times", b, bin_unknown[FILL][b]));
      end
    end
  endfunction

  function automatic void report_events();
    int writes;
    int claims;
    int want_writes;
    int want_claims;
    int differ;
    writes = 0;
    claims = 0;
    want_writes = 0;
    want_claims = 0;
    differ = 0;
    for (int b = 0; b < BINS; b++) begin
      writes += bin_writes[b];
      claims += bin_claims[b];
      want_writes += int'(expected[ADDRESS_WRITES + b]);
      want_claims += int'(expected[ADDRESS_CLAIMS + b]);
      if (bin_writes[b] != int'(expected[ADDRESS_WRITES + b]) || bin_claims[b] != int'(expected[ADDRESS_CLAIMS + b])) begin
        differ++;
      end
    end
    $display("GATES fill events: %0d writes and %0d claims in the design, %0d and %0d expected, %0d of %0d bins differ, %0d unknown: %s",
             writes, claims, want_writes, want_claims, differ, BINS, event_unknown,
             (differ == 0 && event_unknown == 0) ? "pass" : "FAIL");
    for (int b = 0; b < BINS; b++) begin
      if (bin_writes[b] != int'(expected[ADDRESS_WRITES + b])) begin
        fault($sformatf("fill events bin %0d: %0d writes in the design, %0d expected", b, bin_writes[b],
                        int'(expected[ADDRESS_WRITES + b])));
      end
      if (bin_claims[b] != int'(expected[ADDRESS_CLAIMS + b])) begin
        fault($sformatf("fill events bin %0d: %0d claims in the design, %0d expected", b, bin_claims[b],
                        int'(expected[ADDRESS_CLAIMS + b])));
      end
    end
    if (event_unknown != 0) begin
      fault($sformatf("fill events: write or claim unknown %0d times", event_unknown));
    end
  endfunction


  // SECOND SET, EXPECTED
  function automatic string group_name(input int group);
    case (group)
      BANK_WRITE: return "bank-write";
      BANK_READ: return "bank-read";
      BANK_CAPTURE: return "bank-capture";
      COARSE_WRITE: return "coarse-write";
      COARSE_READ: return "coarse-read";
      COARSE_CAPTURE: return "coarse-capture";
      TAP_WRITE: return "tap-write";
      TAP_READ: return "tap-read";
      TAP_CAPTURE: return "tap-capture";
      INPUT_ROUND: return "input-round";
      COARSE_ROUND: return "coarse-round";
      IDFT_ROUND: return "idft-round";
      IDFT_PENDING: return "idft-pending";
      SCHEDULER_ROUND: return "round";
      AFTER_LAST: return "after-last";
      LEVEL2: return "level-two";
      NODE_ROUNDS: return "node-rounds";
      BACKLOG: return "backlog";
      CHANGED: return "changed";
      SENT: return "sent";
      DIVIDED: return "divided";
      default: return "?";
    endcase
  endfunction

  // Old rounds after the strobes: the model's rounds of each plan that a strobe ends, less those
  // that the design claimed from that plan before the strobe acted
  function automatic int model_plan_rounds(input int entry);
    int total;
    total = 0;
    for (int plan = 0; plan < word(ADDRESS_STROBES) && plan < EPOCHS; plan++) begin
      total += word(ADDRESS_EPOCH_ROUNDS + EPOCH_STRIDE * plan + entry);
    end
    return total;
  endfunction

  function automatic int claimed_before_strobes(input int entry);
    int total;
    total = 0;
    for (int plan = 0; plan < word(ADDRESS_STROBES) && plan < EPOCHS; plan++) begin
      total += plan_claims[plan][entry];
    end
    return total;
  endfunction

  function automatic int want(input int group, input int index);
    case (group)
      BANK_WRITE: return word(ADDRESS_BANK_WRITES + index);
      BANK_READ, BANK_CAPTURE: return word(ADDRESS_BANK_READS + index);
      COARSE_WRITE: return word(ADDRESS_COARSE_BANK_WRITES + index);
      COARSE_READ, COARSE_CAPTURE: return word(ADDRESS_COARSE_BANK_READS + index);
      TAP_WRITE: return word(ADDRESS_TAP_WRITES + index);
      TAP_READ, TAP_CAPTURE: return word(ADDRESS_TAP_READS);
      INPUT_ROUND, COARSE_ROUND, IDFT_ROUND, IDFT_PENDING, SCHEDULER_ROUND: return word(ADDRESS_ROUNDS);
      AFTER_LAST: return word(ADDRESS_LEVEL1_ROUNDS);
      LEVEL2: return word(ADDRESS_STROBES) + model_plan_rounds(LEVEL2_ENTRY) - claimed_before_strobes(LEVEL2_ENTRY);
      NODE_ROUNDS: return word(ADDRESS_STROBES) + model_plan_rounds(index) - claimed_before_strobes(index);
      BACKLOG: return word(ADDRESS_NODE_ROUNDS + index) + word(ADDRESS_COARSE_CLAIMS + index) - floor_claims[index];
      CHANGED: return word(ADDRESS_STROBES);
      SENT: return word(ADDRESS_CREDITS) - credit_suppressed - credit_dropped - credit_left;
      DIVIDED: return word(ADDRESS_DIVIDED_WRITES);
      default: return -1;
    endcase
  endfunction

  function automatic string formula(input int group);
    int model_old;
    int design_old;
    int floors;
    model_old = 0;
    design_old = 0;
    floors = 0;
    for (int c = 0; c < GROUPS; c++) begin
      model_old += model_plan_rounds(c);
      design_old += claimed_before_strobes(c);
      floors += floor_claims[c];
    end
    case (group)
      BANK_WRITE: return $sformatf("samples stored in the bank's %0d bins, model", BINS / BANKS);
      BANK_READ, BANK_CAPTURE: return $sformatf("claims of the bank's %0d bins, model", BINS / BANKS);
      COARSE_WRITE: return (COARSE_BANKS > 1) ? $sformatf("8 x level-one rounds of the bank's %0d nodes, model", GROUPS / COARSE_BANKS)
                                              : "8 x level-one rounds, model";
      COARSE_READ, COARSE_CAPTURE: return (COARSE_BANKS > 1)
          ? $sformatf("level-two claims of the bank's %0d coarse bins fed by a node, model", GROUPS / COARSE_BANKS)
          : "level-two claims of coarse bins fed by a node, model";
      TAP_WRITE: return "8 x rounds in the bank's phase, model";
      TAP_READ, TAP_CAPTURE: return "8 x rounds of both levels, model";
      INPUT_ROUND, COARSE_ROUND, IDFT_ROUND, IDFT_PENDING, SCHEDULER_ROUND: return "rounds of both levels, model";
      AFTER_LAST: return "level-one rounds, model";
      LEVEL2: return $sformatf("%0d strobes, model, + %0d level-two rounds of the plans that they end, model, - %0d claimed before the strobes, design",
                               word(ADDRESS_STROBES), model_plan_rounds(LEVEL2_ENTRY), claimed_before_strobes(LEVEL2_ENTRY));
      NODE_ROUNDS: return $sformatf("each %0d strobes, model, + the node's rounds of the plans that they end, %0d in all, model, - %0d claimed before the strobes, design",
                                    word(ADDRESS_STROBES), model_old, design_old);
      BACKLOG: return $sformatf("the node's level-one rounds + level-two claims of its coarse bin, model, - %0d claims at the backlog floor, design", floors);
      CHANGED: return "strobes that act, model";
      SENT: return $sformatf("%0d credits at reset and returned by reads, model, - %0d suppressed old reads, %0d dropped at regrouping strobes and %0d left pending, design",
                             word(ADDRESS_CREDITS), credit_suppressed, credit_dropped, credit_left);
      DIVIDED: return "commit words, stimulus";
      default: return "?";
    endcase
  endfunction

  function automatic void report_group(input int group);
    int counted;
    int wanted;
    int unknown;
    int differ;
    counted = 0;
    wanted = 0;
    unknown = 0;
    differ = 0;
    for (int i = 0; i < gate_size[group]; i++) begin
      counted += gate_pulses[group][i];
      wanted += want(group, i);
      unknown += gate_unknown[group][i];
      if (gate_pulses[group][i] != want(group, i) || gate_unknown[group][i] != 0) begin
        differ++;
      end
    end
    if (gate_size[group] > 1) begin
      $display("GATES %s %s: %0d pulses, %0d expected (%s), %0d of %0d gates differ, %0d unknown: %s", group_name(group),
               gate_path[group], counted, wanted, formula(group), differ, gate_size[group], unknown,
               differ == 0 ? "pass" : "FAIL");
    end else begin
      $display("GATES %s %s: %0d pulses, %0d expected (%s), %0d unknown: %s", group_name(group), gate_path[group],
               counted, wanted, formula(group), unknown, differ == 0 ? "pass" : "FAIL");
    end
    for (int i = 0; i < gate_size[group]; i++) begin
      string name;
      name = (gate_size[group] > 1) ? $sformatf("%s %0d", group_name(group), i) : group_name(group);
      if (gate_pulses[group][i] != want(group, i)) begin
        fault($sformatf("%s: %0d pulses, %0d expected", name, gate_pulses[group][i], want(group, i)));
      end
      if (gate_unknown[group][i] != 0) begin
        fault($sformatf("%s: gated clock unknown %0d times", name, gate_unknown[group][i]));
      end
    end
  endfunction

  function automatic void report_second_events();
    int returns;
    returns = word(ADDRESS_CREDITS) - GROUPS * RESET_CREDITS;
    $display("GATES scheduler events: %0d strobes acted in the design, %0d expected, %0d unknown: %s", design_strobes,
             word(ADDRESS_STROBES), scheduler_unknown,
             (design_strobes == word(ADDRESS_STROBES) && scheduler_unknown == 0) ? "pass" : "FAIL");
    if (design_strobes != word(ADDRESS_STROBES)) begin
      fault($sformatf("scheduler events: %0d strobes acted in the design, %0d expected", design_strobes,
                      word(ADDRESS_STROBES)));
    end
    if (scheduler_unknown != 0) begin
      fault($sformatf("scheduler events: strobe, claim or credit unknown %0d times", scheduler_unknown));
    end
    $display("GATES credit events: %0d credits returned by reads in the design, %0d expected: %s", credit_returns,
             returns, credit_returns == returns ? "pass" : "FAIL");
    if (credit_returns != returns) begin
      fault($sformatf("credit events: %0d credits returned by reads in the design, %0d expected", credit_returns,
                      returns));
    end
  endfunction

  // Final blocks run in no set order, so the credits left are read here, before the report.
  final begin
    for (int g = 0; g < GROUPS; g++) begin
      credit_left += int'(u_scheduler.u_credit.pending_q[g]);
    end
    if (!released) begin
      fault("the core reset was never released");
    end
    if (!loaded()) begin
      fault($sformatf("expected counts missing from %s", expected_path));
    end else begin
      for (int g = 0; g < SINGLES; g++) begin
        if (single_path[g] == "") begin
          $display("GATES %s: not in the gate list", single_name(g));
        end else begin
          report_single(g);
        end
      end
      if (bin_path[POINTER] == "") begin
        $display("GATES pointer: not in the gate list");
      end else begin
        report_pointer();
      end
      if (bin_path[FILL] == "") begin
        $display("GATES fill: not in the gate list");
      end else begin
        report_fill();
        report_events();
      end
      if (word(ADDRESS_TAPS) != TAPS) begin
        fault($sformatf("the gates file is for %0d taps, the design has %0d", word(ADDRESS_TAPS), TAPS));
      end
      if (file_banks(ADDRESS_INPUT_BANKS, RELEASED_BANKS) != BANKS ||
          file_banks(ADDRESS_COARSE_BANKS, RELEASED_COARSE_BANKS) != COARSE_BANKS) begin
        fault($sformatf("the gates file is for %0d input and %0d coarse banks, the design has %0d and %0d",
                        file_banks(ADDRESS_INPUT_BANKS, RELEASED_BANKS),
                        file_banks(ADDRESS_COARSE_BANKS, RELEASED_COARSE_BANKS), BANKS, COARSE_BANKS));
      end
      for (int g = 0; g < GATE_GROUPS; g++) begin
        if (gate_path[g] == "") begin
          $display("GATES %s: not in the gate list", group_name(g));
        end else begin
          report_group(g);
        end
      end
      report_second_events();
    end
    if (faults != 0) begin
      $error("%0d clock gate faults", faults);
      $display("GATES FAIL");
    end else begin
      $display("GATES PASS");
    end
  end

endmodule

`undef SFB_GATE_SINGLE
`undef SFB_GATE_BINS
`undef SFB_GATE_WRITE
`undef SFB_GATE_CLAIM
`undef SFB_GATE_AT
`undef SFB_GATE_NAME

bind woad_sfb sfb_gate_check #(
  .TAPS(TAPS)
) u_gate_check (
  .clk(clk),
  .rst_n(core_rst_n)
);
