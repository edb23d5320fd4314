`timescale 1ns/1ps

module sfb_gate_check (
  input logic clk,
  input logic rst_n
);

  localparam int BINS = 64;
  localparam logic [31:0] UNLOADED = 32'hFFFF_FFFF;

  // EXPECTED FILE
  // Word addresses as model/gate_loads.py writes them.
  localparam int ADDRESS_PORT = 'h000;
  localparam int ADDRESS_DATA = 'h001;
  localparam int ADDRESS_DELAY = 'h002;
  localparam int ADDRESS_STORED = 'h040;
  localparam int ADDRESS_WRITES = 'h080;
  localparam int ADDRESS_CLAIMS = 'h0C0;
  localparam int WORDS = 'h100;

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

  // Gates count from the first release of the core reset on, while rst_n is high and scan_en low.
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

  function automatic logic loaded();
    for (int i = 0; i < WORDS; i++) begin
      if ((i <= ADDRESS_DELAY || i >= ADDRESS_STORED) && expected[i] === UNLOADED) begin
        return 1'b0;
      end
    end
    return 1'b1;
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

  final begin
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

bind woad_sfb sfb_gate_check u_gate_check (
  .clk(clk),
  .rst_n(rst_n)
);
