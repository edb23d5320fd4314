`timescale 1ns/1ps

module sfb_status_tb;

  import sfb_tb_pkg::*;

  // METAL REVISION FIELDS
  localparam int STATUS_DISABLED_DROP = 9;
  localparam int REVISION_LSB = 28;

  // RUN LENGTHS
  localparam int TIMEOUT_CYCLES = 250000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 2;
  localparam int STICKY_READS = 4;

  // PLANS
  // Bin 9 is enabled by no plan of the bench. Every plan divides group 0 and never sends a
  // sample to all of its enabled bins, so node 0 never becomes ready, level two never starts
  // and the FIFOs keep what they are sent.
  localparam int          DROP_BIN = 9;
  localparam logic [7:0]  GROUP0_DIVIDED = 8'h01;
  localparam logic [31:0] BINS_0_1 = 32'h0000_0003;
  localparam logic [31:0] BINS_0_TO_2 = 32'h0000_0007;
  localparam int          FIFO_SLOTS = 32;

  // SWEEPS
  // The clear sweep drops a sample a number of clk cycles after the edge that samples bit 39 of
  // the clear's frame. The transfer sweep starts a read frame RING_LEAD ring cycles after a ring
  // edge, whose bit 7 is sampled about 620 ns later, and drops a sample a number of clk cycles
  // after that edge, so that the drops cover more than one status transfer before the read.
  localparam int CLEAR_SWEEP_FIRST = 0;
  localparam int CLEAR_SWEEP_LAST = 30;
  localparam int RING_LEAD = 8;
  localparam int TRANSFER_SWEEP_FIRST = 10;
  localparam int TRANSFER_SWEEP_LAST = 76;
  localparam int SETTLE_RING_CYCLES = 30;

  // RUN SETTINGS
  string test_name = "all";
  string case_name = "start";
  int    revision = -1;
  real   period_ns = CLK_PERIOD_NS;
  int    timeout_cycles = TIMEOUT_CYCLES;
  int    failures = 0;
  int    status_reads = 0;
  int    cycle = 0;
  logic  pairing = 1'b1;  // every drop since the last clear or core reset was for a disabled bin

  // CLOCKS
  // Both clocks count ticks of a twentieth of the clk period, rounded to the picosecond. clk
  // toggles every 10 ticks and ring_clk every even number of ticks from an odd one, so the edges
  // of the two never meet and their phase repeats after a whole number of ring periods (five at
  // 8.333 ns, with a ring period of 96 ticks).
  localparam int CLK_PERIOD_TICKS = 20;
  localparam int RING_START_TICKS = 17;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  tick_ns;
  int   ring_half_ticks;
  int   phase_ring_cycles;  // ring periods until both clocks meet the same phase again

  function automatic int common_divisor(input int a, input int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    tick_ns = real'($rtoi(period_ns * 1000.0 / CLK_PERIOD_TICKS + 0.5)) / 1000.0;
    ring_half_ticks = 2 * $rtoi(RING_PERIOD_NS / (4.0 * tick_ns) + 0.5);
    phase_ring_cycles = CLK_PERIOD_TICKS / common_divisor(2 * ring_half_ticks, CLK_PERIOD_TICKS);
    fork
      forever begin
        #(tick_ns * CLK_PERIOD_TICKS / 2);
        clk = ~clk;
      end
      begin
        #(tick_ns * RING_START_TICKS);
        forever begin
          #(tick_ns * ring_half_ticks);
          ring_clk = ~ring_clk;
        end
      end
    join
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [23:0] in_data = 24'h5A5_3C3;
  logic [5:0]  in_bin = '0;
  logic        in_superframe = 1'b0;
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
    .in_valid(in_valid),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_superframe(in_superframe),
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

  // FAILURES
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s", case_name, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle == timeout_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, timeout_cycles));
      $display("BENCH FAIL %0d checks failed", failures);
      $error("watchdog");
      $finish;
    end
  end

  // MODULATOR PORT
  // Inputs change at the falling edge of clk, half a cycle before the edge that samples them.
  task automatic offer(input int bin, input logic superframe);
    @(negedge clk);
    in_valid = 1'b1;
    in_bin = 6'(bin);
    in_superframe = superframe;
    @(negedge clk);
    in_valid = 1'b0;
    in_superframe = 1'b0;
  endtask

  task automatic offer_burst(input int bin, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_bin = 6'(bin);
      in_superframe = 1'b0;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // RESETS
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns at the falling edge that releases the reset. The ring takes its first frame bit at
  // the third rising edge after it.
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // A trial that starts on a falling edge of ring_clk whose count is a multiple of the phase
  // period meets the same phase of the two clocks as the trial before, so only its drop moves.
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  task automatic align_clocks();
    do begin
      @(negedge ring_clk);
    end while (ring_edges % phase_ring_cycles != 0);
  endtask

  // RING RECEIVER
  logic [39:0] collected = '0;
  int          collected_bits = 0;
  logic [39:0] returned = '0;
  int          returned_bits = 0;
  int          returned_frames = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (collected_bits < FRAME_BITS) begin
        collected[collected_bits] = ring_out_data;
      end
      collected_bits++;
    end else if (collected_bits != 0) begin
      returned = collected;
      returned_bits = collected_bits;
      returned_frames++;
      collected = '0;
      collected_bits = 0;
    end
  end

  // RING MASTER
  int ring_bit = -1;  // frame bit now on ring_in_data

  function automatic logic [39:0] frame_for(input logic write, input logic [2:0] address, input logic [31:0] data);
    return {data, address, write, 4'd0};
  endfunction

  // The first bit goes out at the next falling edge of ring_clk, one bit a cycle.
  task automatic send_frame(input logic [39:0] frame);
    for (int i = 0; i < FRAME_BITS; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
      ring_bit = i;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    ring_bit = -1;
  endtask

  task automatic ring_transfer(input logic [39:0] frame, input string what, output logic [39:0] back);
    int frames_before;
    frames_before = returned_frames;
    send_frame(frame);
    repeat (2) @(negedge ring_clk);
    back = returned;
    if (returned_frames != frames_before + 1) begin
      fail($sformatf("%s came back %0d times", what, returned_frames - frames_before));
    end else if (returned_bits != FRAME_BITS) begin
      fail($sformatf("%s came back with %0d bits", what, returned_bits));
    end
  endtask

  task automatic ring_read(input logic [2:0] address, output logic [31:0] data);
    logic [39:0] back;
    ring_transfer(frame_for(1'b0, address, 32'd0), $sformatf("read of register %0d", address), back);
    if (back[7:0] !== {address, 1'b0, 4'hF}) begin
      fail($sformatf("read of register %0d came back with header %02h", address, back[7:0]));
    end
    data = back[39:8];
  endtask

  task automatic ring_write(input logic [2:0] address, input logic [31:0] data);
    logic [39:0] frame;
    logic [39:0] back;
    frame = frame_for(1'b1, address, data);
    ring_transfer(frame, $sformatf("write of register %0d", address), back);
    if (back !== {frame[39:4], 4'hF}) begin
      fail($sformatf("write of register %0d came back as %010h", address, back));
    end
  endtask

  // STATUS CHECKS
  task automatic check_revision(input string where, input logic [31:0] status);
    if ($isunknown(status)) begin
      fail($sformatf("%s: STATUS reads %h", where, status));
    end
    if (status[31:REVISION_LSB] !== 4'(revision)) begin
      fail($sformatf("%s: bits 31:28 read %h, expected %0d", where, status[31:REVISION_LSB], revision));
    end
    if (status[27:10] !== '0) begin
      fail($sformatf("%s: bits 27:10 read %05h, expected 0", where, status[27:10]));
    end
  endtask

  // The base revisions read 0 in bit 9 whatever happens.
  task automatic check_bit9(input string where, input logic [31:0] status, input logic wanted);
    logic expected;
    expected = (revision == 1) ? wanted : 1'b0;
    if (status[STATUS_DISABLED_DROP] !== expected) begin
      fail($sformatf("%s: bit 9 reads %b, expected %b", where, status[STATUS_DISABLED_DROP], expected));
    end
  endtask

  task automatic expect_drops(input string where, input logic [31:0] status, input logic overflow,
                              input logic disabled_drop);
    if (status[STATUS_OVERFLOW] !== overflow) begin
      fail($sformatf("%s: bit 5 reads %b, expected %b", where, status[STATUS_OVERFLOW], overflow));
    end
    check_bit9(where, status, disabled_drop);
  endtask

  task automatic expect_armed(input string where, input logic [31:0] status, input logic armed);
    if (status[STATUS_ARMED] !== armed || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("%s: armed and refused read %b and %b, expected %b and 0", where, status[STATUS_ARMED],
                     status[STATUS_REFUSED], armed));
    end
  endtask

  task automatic expect_low_bits(input string where, input logic [31:0] status, input logic [8:0] wanted);
    if (status[8:0] !== wanted) begin
      fail($sformatf("%s: bits 8:0 read %03h, expected %03h", where, status[8:0], wanted));
    end
  endtask

  // Every read of STATUS is held to the revision. While all drops were for disabled bins,
  // bit 9 must also follow bit 5.
  task automatic read_status(input string where, output logic [31:0] status);
    ring_read(REG_STATUS, status);
    status_reads++;
    check_revision(where, status);
    if (pairing) begin
      check_bit9(where, status, status[STATUS_OVERFLOW]);
    end
  endtask

  task automatic settled_status(input string where, input logic overflow, input logic disabled_drop,
                                output logic [31:0] status);
    logic saved;
    #(STATUS_SETTLE_NS);
    saved = pairing;
    pairing = 1'b0;
    read_status(where, status);
    pairing = saved;
    expect_drops(where, status, overflow, disabled_drop);
  endtask

  task automatic poll_pending(input string where, output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_status(where, status);
      reads++;
    end while (status[STATUS_PENDING] !== 1'b0 && reads < PENDING_READ_LIMIT);
    if (status[STATUS_PENDING] !== 1'b0) begin
      fail($sformatf("%s: pending still high after %0d reads", where, reads));
    end
  endtask

  // COMMANDS
  task automatic clear_status(input string where);
    logic [31:0] status;
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    poll_pending(where, status);
    pairing = 1'b1;
    expect_drops(where, status, 1'b0, 1'b0);
  endtask

  task automatic commit_plan(input string where, input logic [7:0] divided, input logic [31:0] enabled_low,
                             input logic [31:0] command, output logic [31:0] status);
    ring_write(REG_ENABLE_LO, enabled_low);
    ring_write(REG_ENABLE_HI, 32'd0);
    ring_write(REG_DIVIDED, {24'd0, divided});
    ring_write(REG_COMMAND, command);
    poll_pending(where, status);
    expect_armed(where, status, 1'b1);
  endtask

  // CASE START
  // A core reset clears the sticky bits and the plans, so every bin is disabled.
  task automatic start_case(input string name);
    logic [31:0] status;
    case_name = name;
    $display("case %s", name);
    core_reset_pulse();
    pairing = 1'b1;
    settled_status("after the core reset", 1'b0, 1'b0, status);
    expect_low_bits("after the core reset", status, 9'h000);
  endtask

  task automatic end_case(input int failures_before, input int reads_before);
    $display("STATUS case %s: %0d reads, %0d failures", case_name, status_reads - reads_before,
             failures - failures_before);
  endtask

  // DROPS
  task automatic case_drop();
    logic [31:0] status;
    start_case("drop");

    offer(DROP_BIN, 1'b0);
    settled_status("sample for disabled bin 9", 1'b1, 1'b1, status);
    clear_status("clear after the disabled bin");

    // Bin 1 never gets a sample. The 33rd sample for bin 0 needs a credit that the block never
    // returned, so a modulator would not send it, but it must still be dropped at the full FIFO.
    commit_plan("commit of bins 0 and 1", GROUP0_DIVIDED, BINS_0_1, COMMAND_COMMIT | COMMAND_CLEAR, status);
    offer(0, 1'b1);
    offer_burst(0, FIFO_SLOTS - 1);
    settled_status("32 samples for bin 0", 1'b0, 1'b0, status);
    expect_armed("32 samples for bin 0", status, 1'b0);
    pairing = 1'b0;
    offer(0, 1'b0);
    settled_status("33rd sample for bin 0 at its full FIFO", 1'b1, 1'b0, status);
    clear_status("clear after the full FIFO");

    offer(2, 1'b0);
    settled_status("sample for bin 2, disabled in the active plan", 1'b1, 1'b1, status);
    offer(0, 1'b0);
    settled_status("full FIFO after the disabled bin", 1'b1, 1'b1, status);
  endtask

  // STICKY
  task automatic case_sticky();
    logic [31:0] status;
    start_case("sticky");

    offer(DROP_BIN, 1'b0);
    settled_status("drop", 1'b1, 1'b1, status);
    for (int read = 0; read < STICKY_READS; read++) begin
      settled_status($sformatf("read %0d after the drop", read + 1), 1'b1, 1'b1, status);
    end

    // neither a commit without clear nor a stored sample touches the sticky bits
    commit_plan("commit of bins 0 and 1 without clear", GROUP0_DIVIDED, BINS_0_1, COMMAND_COMMIT, status);
    expect_drops("commit of bins 0 and 1 without clear", status, 1'b1, 1'b1);
    offer(0, 1'b1);
    settled_status("stored strobe sample", 1'b1, 1'b1, status);
    expect_armed("stored strobe sample", status, 1'b0);
    offer(DROP_BIN, 1'b0);
    settled_status("second drop", 1'b1, 1'b1, status);
  endtask

  // CLEAR
  // Bits 5 and 9 are loaded on the same edge, so the drop of each trial either survives the
  // clear in both bits or in neither. A drop whose event meets the clear in one cycle survives.
  task automatic case_clear();
    logic [31:0] status;
    int          survived;
    int          cleared;
    int          first_survivor;
    string       outcomes;       // c cleared, s survived, one letter a trial
    start_case("clear");

    offer(DROP_BIN, 1'b0);
    settled_status("drop", 1'b1, 1'b1, status);
    clear_status("clear");
    offer(DROP_BIN, 1'b0);
    settled_status("drop after the clear", 1'b1, 1'b1, status);
    commit_plan("commit and clear of an empty plan", 8'd0, 32'd0, COMMAND_COMMIT | COMMAND_CLEAR, status);
    expect_drops("commit and clear of an empty plan", status, 1'b0, 1'b0);

    survived = 0;
    cleared = 0;
    first_survivor = -1;
    outcomes = "";
    for (int offset = CLEAR_SWEEP_FIRST; offset <= CLEAR_SWEEP_LAST; offset++) begin
      string where;
      where = $sformatf("drop %0d cycles after the clear frame", offset);
      align_clocks();
      fork
        ring_write(REG_COMMAND, COMMAND_CLEAR);
        begin
          wait (ring_bit == FRAME_BITS - 1);
          @(posedge ring_clk);
          repeat (offset) @(negedge clk);
          offer(DROP_BIN, 1'b0);
        end
      join
      poll_pending(where, status);
      #(STATUS_SETTLE_NS);
      read_status(where, status);
      if (status[STATUS_OVERFLOW] === 1'b1) begin
        survived++;
        outcomes = {outcomes, "s"};
        if (first_survivor < 0) begin
          first_survivor = offset;
        end
      end else begin
        cleared++;
        outcomes = {outcomes, "c"};
      end
    end
    $display("clear sweep from %0d to %0d cycles: %s", CLEAR_SWEEP_FIRST, CLEAR_SWEEP_LAST, outcomes);
    $display("clear sweep: %0d drops cleared, %0d survived, the first at %0d cycles", cleared, survived,
             first_survivor);
    if (survived == 0 || cleared == 0) begin
      fail($sformatf("clear sweep: %0d drops cleared and %0d survived, so the sweep missed the clear", cleared,
                     survived));
    end
  endtask

  // STATUS TRANSFER
  // A core reset before each trial clears the bits, and the read that follows the drop sees the
  // last status word taken before its bit 7. Some trials drop just before the word is taken.
  task automatic case_transfer();
    logic [31:0] status;
    int          shown;
    int          missed;
    string       outcomes;       // s shown, n not yet, one letter a trial
    start_case("transfer");

    shown = 0;
    missed = 0;
    outcomes = "";
    for (int offset = TRANSFER_SWEEP_FIRST; offset <= TRANSFER_SWEEP_LAST; offset++) begin
      string where;
      where = $sformatf("drop %0d cycles into the read", offset);
      align_clocks();
      core_reset_pulse();
      repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
      fork
        begin
          repeat (RING_LEAD - 1) @(negedge ring_clk);
          read_status(where, status);
        end
        begin
          repeat (offset) @(negedge clk);
          offer(DROP_BIN, 1'b0);
        end
      join
      if (status[STATUS_OVERFLOW] === 1'b1) begin
        shown++;
        outcomes = {outcomes, "s"};
      end else begin
        missed++;
        outcomes = {outcomes, "n"};
      end
      settled_status({where, ", next read"}, 1'b1, 1'b1, status);
    end
    $display("transfer sweep from %0d to %0d cycles: %s", TRANSFER_SWEEP_FIRST, TRANSFER_SWEEP_LAST, outcomes);
    $display("transfer sweep: %0d reads showed the drop, %0d did not yet", shown, missed);
    if (shown == 0 || missed == 0) begin
      fail($sformatf("transfer sweep: %0d reads showed the drop and %0d did not, so the sweep missed the word",
                     shown, missed));
    end
  endtask

  // STROBE SAMPLES
  task automatic case_strobe();
    logic [31:0] status;
    start_case("strobe");

    // The plan of the reset disables bin 1, the armed plan enables it.
    commit_plan("commit of bins 0 to 2", GROUP0_DIVIDED, BINS_0_TO_2, COMMAND_COMMIT | COMMAND_CLEAR, status);
    offer(1, 1'b1);
    settled_status("strobe sample for bin 1, enabled by the armed plan", 1'b0, 1'b0, status);
    expect_armed("strobe sample for bin 1", status, 1'b0);

    // The strobe sample was stored if bin 1 takes only 31 more.
    offer_burst(1, FIFO_SLOTS - 1);
    settled_status("31 samples for bin 1 after the strobe", 1'b0, 1'b0, status);
    pairing = 1'b0;
    offer(1, 1'b0);
    settled_status("next sample for bin 1 at its full FIFO", 1'b1, 1'b0, status);

    // The active plan enables bin 2, the armed plan disables it.
    commit_plan("commit and clear of bins 0 and 1", GROUP0_DIVIDED, BINS_0_1, COMMAND_COMMIT | COMMAND_CLEAR,
                status);
    pairing = 1'b1;
    expect_drops("commit and clear of bins 0 and 1", status, 1'b0, 1'b0);
    offer(2, 1'b0);
    settled_status("sample for bin 2 without the strobe", 1'b0, 1'b0, status);
    expect_armed("sample for bin 2 without the strobe", status, 1'b1);
    offer(2, 1'b1);
    settled_status("strobe sample for bin 2, disabled by the armed plan", 1'b1, 1'b1, status);
    expect_armed("strobe sample for bin 2", status, 1'b0);
  endtask

  // RESETS
  task automatic case_resets();
    logic [31:0] status;
    start_case("resets");

    // ring reset alone
    offer(DROP_BIN, 1'b0);
    settled_status("drop", 1'b1, 1'b1, status);
    ring_reset();
    settled_status("after a ring reset", 1'b1, 1'b1, status);
    expect_low_bits("after a ring reset", status, 9'h020);

    // While the core is held in reset it sends no status word, so the ring keeps its copy until
    // a ring reset clears it.
    @(negedge clk);
    rst_n = 1'b0;
    read_status("core held in reset", status);
    expect_drops("core held in reset", status, 1'b1, 1'b1);
    ring_reset();
    @(negedge ring_clk);
    read_status("ring reset while the core is held in reset", status);
    expect_low_bits("ring reset while the core is held in reset", status, 9'h100);
    check_bit9("ring reset while the core is held in reset", status, 1'b0);
    settled_status("still no status word", 1'b0, 1'b0, status);
    expect_low_bits("still no status word", status, 9'h100);
    @(negedge clk);
    rst_n = 1'b1;
    settled_status("core reset released", 1'b0, 1'b0, status);
    expect_low_bits("core reset released", status, 9'h000);

    // core reset alone
    offer(DROP_BIN, 1'b0);
    settled_status("drop before a core reset", 1'b1, 1'b1, status);
    core_reset_pulse();
    settled_status("after a core reset", 1'b0, 1'b0, status);
    expect_low_bits("after a core reset", status, 9'h000);
  endtask

  // FIRST ACCESS AFTER A RESET
  task automatic case_first_access();
    logic [31:0] status;
    int          frames_before;
    start_case("first_access");

    // in_valid from the reset's assertion to the second edge after its release is ignored
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_bin = 6'(DROP_BIN);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    in_valid = 1'b0;
    settled_status("samples up to the second edge after the core reset", 1'b0, 1'b0, status);

    core_reset_pulse();
    @(negedge clk);
    offer(DROP_BIN, 1'b0);
    settled_status("sample at the third edge after the core reset", 1'b1, 1'b1, status);

    // A frame whose first bit meets the second edge after the release loses that bit.
    ring_reset();
    frames_before = returned_frames;
    send_frame(frame_for(1'b0, REG_ID, 32'd0));
    repeat (2) @(negedge ring_clk);
    if (returned_frames != frames_before + 1 || returned_bits != FRAME_BITS - 1) begin
      fail($sformatf("frame at the second edge after the ring reset came back %0d times, with %0d bits",
                     returned_frames - frames_before, returned_bits));
    end

    // Until the next status word the copy reads 0, and after it the core's bits.
    ring_reset();
    @(negedge ring_clk);
    read_status("read at the third edge after the ring reset", status);
    if (status[6:0] !== 7'h20 && status[6:0] !== 7'h00) begin
      fail($sformatf("read at the third edge after the ring reset: bits 6:0 read %02h, expected 20 or 00",
                     status[6:0]));
    end
    settled_status("after the ring reset", 1'b1, 1'b1, status);
  endtask

  // RUN
  task automatic check_id();
    logic [31:0] id;
    ring_read(REG_ID, id);
    if (id[31:8] !== ID_BASE[31:8] || id[7:0] < 8'd6 || id[7:0] > 8'd10) begin
      fail($sformatf("ID reads %08h", id));
    end
    $display("ID %08h", id);
  endtask

  task automatic run_case(input string name);
    int failures_before;
    int reads_before;
    failures_before = failures;
    reads_before = status_reads;
    case (name)
      "drop": case_drop();
      "sticky": case_sticky();
      "clear": case_clear();
      "transfer": case_transfer();
      "strobe": case_strobe();
      "resets": case_resets();
      "first_access": case_first_access();
      default: fail($sformatf("no case %s", name));
    endcase
    end_case(failures_before, reads_before);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    if (!$value$plusargs("revision=%d", revision) || (revision != 0 && revision != 1)) begin
      fail("the run needs +revision=0 or +revision=1");
      $display("BENCH FAIL %0d checks failed", failures);
      $error("no revision");
      $finish;
    end

    #1;
    $display("test %s, revision %0d, clk period %0.3f ns, ring period %0.3f ns", test_name, revision,
             tick_ns * CLK_PERIOD_TICKS, tick_ns * 2 * ring_half_ticks);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(STATUS_SETTLE_NS);
    check_id();

    if (test_name == "all") begin
      run_case("drop");
      run_case("sticky");
      run_case("clear");
      run_case("transfer");
      run_case("strobe");
      run_case("resets");
      run_case("first_access");
    end else begin
      run_case(test_name);
    end

    $display("STATUS %0d clk cycles, %0d reads of STATUS", cycle, status_reads);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
