`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  RING_CHAIN = 7;
  localparam int  MARKER_BITS = 8;
  localparam int  BODY_BITS = 64;
  localparam real PERIOD_NS = 50.0;
  localparam real RING_OFFSET_NS = 10.0;   // keeps the two clocks' edges apart

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  // Shift mode: resets held inactive at the ports, which scan_mode passes straight to the flops.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [3:0]        in_credit;
  wire               out_valid;
  wire  [31:0]       out_data;
  wire               ring_out_data;
  wire               ring_out_frame;

  woad_sfb dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_data(24'd0),
    .in_bin(6'd0),
    .in_superframe(1'b0),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(1'b0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Each chain gets a marker that names it, then 0011 repeated, so that every flop passes all
  // four transitions.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {5'b11010, 3'(chain)};
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER_BITS-1:0] head;
    head = marker(chain);
    if (index < MARKER_BITS) begin
      return head[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // SHIFT
  // Bit k enters at rising edge k + 1. After rising edge n, scan_out shows bit n - L of a chain of
  // L flops, and the bench samples it at the falling edge that follows.
  logic observed [CHAINS][$];

  task automatic shift_core(int edges);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < RING_CHAIN; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, edge_number);
      end
    end
  endtask

  task automatic shift_ring(int edges);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge ring_clk);
      observed[RING_CHAIN].push_back(scan_out[RING_CHAIN]);
      scan_in[RING_CHAIN] = pattern_bit(RING_CHAIN, edge_number);
    end
  endtask

  // CHECK
  // The measured length is the edge at which the chain's marker first comes out. From the
  // reported length on, every sampled bit must equal the bit sent that many edges before.
  function automatic int measured_length(int chain);
    logic [MARKER_BITS-1:0] window;
    for (int edge_number = 0; edge_number + MARKER_BITS <= observed[chain].size(); edge_number++) begin
      for (int bit_number = 0; bit_number < MARKER_BITS; bit_number++) begin
        window[MARKER_BITS - 1 - bit_number] = observed[chain][edge_number + bit_number];
      end
      if (window === marker(chain)) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  // RUN
  int reported [CHAINS];
  int longest = 0;
  int edges;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), reported[chain])) begin
        $fatal(1, "SCAN FAIL no +length%0d given", chain);
      end
      longest = reported[chain] > longest ? reported[chain] : longest;
    end
    edges = longest + MARKER_BITS + BODY_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
      observed[chain].push_back(scan_out[chain]);
    end
    fork
      shift_core(edges);
      shift_ring(edges);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    compared;
      int    wrong;
      int    first_wrong;
      string clock_name;
      length = measured_length(chain);
      compared = 0;
      wrong = 0;
      first_wrong = -1;
      for (int edge_number = reported[chain]; edge_number < observed[chain].size(); edge_number++) begin
        compared++;
        if (observed[chain][edge_number] !== pattern_bit(chain, edge_number - reported[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = edge_number;
          end
        end
      end
      clock_name = chain == RING_CHAIN ? "ring_clk" : "clk";
      $display("SCAN chain %0d %s reported %0d measured %0d compared %0d wrong %0d",
               chain, clock_name, reported[chain], length, compared, wrong);
      if (length < 0) begin
        $display("SCAN FAIL chain %0d: its marker never came out", chain);
        failures++;
      end else if (length != reported[chain]) begin
        $display("SCAN FAIL chain %0d: %0d flops shifted, the report gives %0d", chain, length, reported[chain]);
        failures++;
      end
      if (wrong > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at edge %0d", chain, wrong, compared, first_wrong);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SCAN FAIL %0d faults", failures);
    end else begin
      $display("SCAN PASS %0d chains, %0d edges of each clock", CHAINS, edges);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
