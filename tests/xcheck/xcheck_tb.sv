`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 3.1;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  SETTLE_EDGES = 2;
  localparam int  IDLE_CYCLES = 300;
  localparam int  FRAME_BITS = 40;
  localparam int  FRAME_GAP = 3;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_START_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  // Every input is known from time zero, and both resets are low. Nothing inside the block is
  // given a start value.
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  wire  [3:0]  in_credit;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  woad_sfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_data(24'd0),
    .in_bin(6'd0),
    .in_superframe(1'b0),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CHECK WINDOWS
  // A domain's outputs are checked at every falling edge of its clock from the second rising
  // edge after its reset is released.
  int core_edges = -1;
  int ring_edges = -1;
  int failures = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges <= -1;
    end else if (core_edges < SETTLE_EDGES) begin
      core_edges <= core_edges < 0 ? 1 : core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges <= -1;
    end else if (ring_edges < SETTLE_EDGES) begin
      ring_edges <= ring_edges < 0 ? 1 : ring_edges + 1;
    end
  end

  // OUTPUT CHECKS
  localparam int CHECKED_OUTPUTS = 7;

  int samples [string];
  int unknown [string];

  function automatic void check_output(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = width == 32 ? '1 : (32'd1 << width) - 1;
    samples[name]++;
    if ($isunknown(value & mask)) begin
      unknown[name]++;
      if (unknown[name] == 1) begin
        $display("XCHECK FAIL %s unknown (%0b) at %0.1f ns", name, value & mask, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      check_output("in_credit", 32'(in_credit), 4);
      check_output("out_valid", 32'(out_valid), 1);
      check_output("out_data", out_data, 32);
      check_output("scan_out[6:0]", 32'(scan_out[6:0]), 7);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      check_output("ring_out_data", 32'(ring_out_data), 1);
      check_output("ring_out_frame", 32'(ring_out_frame), 1);
      check_output("scan_out[7]", 32'(scan_out[7]), 1);
    end
  end

  // START STATE
  initial begin
    #1;
    $display("XCHECK at %0.1f ns, in reset: %0d of %0d output bits unknown", $realtime,
             $countbits({in_credit, out_valid, out_data, ring_out_data, ring_out_frame, scan_out}, 1'bx, 1'bz),
             $bits({in_credit, out_valid, out_data, ring_out_data, ring_out_frame, scan_out}));
  end

  // RING FRAMES
  // Frames go out least significant bit first on the falling edge of ring_clk. Each returned
  // frame is kept for the comparison at the end.
  logic [FRAME_BITS-1:0] returned [$];
  logic [FRAME_BITS-1:0] collecting;
  int                    collected = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      collecting[collected] = ring_out_data;
      collected++;
    end else if (collected > 0) begin
      if (collected != FRAME_BITS) begin
        $display("XCHECK FAIL a frame of %0d bits returned at %0.1f ns", collected, $realtime);
        failures++;
      end
      returned.push_back(collecting);
      collecting = 'x;
      collected = 0;
    end
  end

  function automatic logic [FRAME_BITS-1:0] frame(logic [3:0] hop, logic write, logic [2:0] address,
                                                  logic [31:0] data);
    return {data, address, write, hop};
  endfunction

  task automatic send_frame(logic [FRAME_BITS-1:0] bits);
    for (int index = 0; index < FRAME_BITS; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bits[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    repeat (FRAME_GAP) @(negedge ring_clk);
  endtask

  // RUN
  // The fault argument forces one output to X for a cycle after the frames, to show that the
  // check sees it.
  localparam logic [31:0] ENABLE_LO_VALUE = 32'h0F0F_A5A5;
  localparam logic [2:0]  ADDRESS_ID = 3'd0;
  localparam logic [2:0]  ADDRESS_ENABLE_LO = 3'd1;
  localparam logic [2:0]  ADDRESS_STATUS = 3'd5;

  logic [FRAME_BITS-1:0] sent [$];
  string                 fault = "";

  initial begin
    void'($value$plusargs("force_unknown=%s", fault));

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // The ring ignores its inputs up to the second ring_clk edge after its release.
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);

    sent.push_back(frame(4'd0, 1'b0, ADDRESS_ID, 32'd0));
    sent.push_back(frame(4'd0, 1'b1, ADDRESS_ENABLE_LO, ENABLE_LO_VALUE));
    sent.push_back(frame(4'd0, 1'b0, ADDRESS_ENABLE_LO, 32'd0));
    sent.push_back(frame(4'd3, 1'b0, ADDRESS_ID, 32'h1234_5678));
    sent.push_back(frame(4'd0, 1'b0, ADDRESS_STATUS, 32'd0));
    foreach (sent[index]) begin
      send_frame(sent[index]);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    if (fault != "") begin
      $display("XCHECK forcing %s to X for one cycle of its clock", fault);
      case (fault)
        "in_credit": begin
          force in_credit = 'x;
          @(negedge clk);
        end
        "out_valid": begin
          force out_valid = 1'bx;
          @(negedge clk);
        end
        "ring_out_frame": begin
          force ring_out_frame = 1'bx;
          @(negedge ring_clk);
        end
        default: $fatal(1, "XCHECK FAIL no output named %s can be forced", fault);
      endcase
      #1;
      release in_credit;
      release out_valid;
      release ring_out_frame;
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    // RETURNED FRAMES
    if (returned.size() != sent.size()) begin
      $display("XCHECK FAIL %0d frames sent, %0d returned", sent.size(), returned.size());
      failures++;
    end
    foreach (returned[index]) begin
      logic [FRAME_BITS-1:0] expected;
      logic [FRAME_BITS-1:0] care;
      if (index >= sent.size()) break;
      expected = sent[index];
      expected[3:0] = sent[index][3:0] - 4'd1;
      care = '1;

      // A read at hop 0 returns the register. The ID's low byte is TAPS, and STATUS need only
      // be known.
      if (sent[index][3:0] == 4'd0 && !sent[index][4]) begin
        case (sent[index][7:5])
          ADDRESS_ID: expected[39:16] = 24'h53_4642;
          ADDRESS_ENABLE_LO: expected[39:8] = ENABLE_LO_VALUE;
          default: ;
        endcase
        care[15:8] = sent[index][7:5] == ADDRESS_ID ? 8'h00 : 8'hff;
        if (sent[index][7:5] == ADDRESS_STATUS) care[39:8] = '0;
      end
      $display("XCHECK frame %0d sent %h returned %h", index, sent[index], returned[index]);
      if ($isunknown(returned[index]) || ((returned[index] ^ expected) & care) != '0) begin
        $display("XCHECK FAIL frame %0d returned %h, expected %h under mask %h", index, returned[index],
                 expected, care);
        failures++;
      end
    end

    // SUMMARY
    foreach (samples[name]) begin
      $display("XCHECK %s samples %0d unknown %0d", name, samples[name], unknown.exists(name) ? unknown[name] : 0);
    end
    failures += unknown.num();
    if (samples.num() != CHECKED_OUTPUTS) begin
      $display("XCHECK FAIL %0d of %0d outputs checked", samples.num(), CHECKED_OUTPUTS);
      failures++;
    end
    if (failures > 0) begin
      $error("XCHECK FAIL %0d faults", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * 20000);
    $fatal(1, "XCHECK FAIL watchdog");
  end

endmodule
