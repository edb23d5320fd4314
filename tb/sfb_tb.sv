`timescale 1ns/1ps

module sfb_tb;

  import sfb_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  real   period_ns = CLK_PERIOD_NS;
  int    watchdog_cycles = WATCHDOG_CYCLES;
  int    max_failures = 1;
  int    failures = 0;
  int    taps = 0;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CLK_PERIOD_NS;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the clk grid, so the two phases drift slowly.
  initial begin
    #(RING_START_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [23:0] in_data = '0;
  logic [5:0]  in_bin = '0;
  logic        in_superframe = 1'b0;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        scan_mode = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [63:0] stim [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];
  int          sample_round [STIM_WORDS];

  // SENDER STATE
  int          bin_queue [BINS][$];
  int          queued = 0;
  int          strobe_index = -1;
  int          credit_count [GROUPS];
  int          credits_received [GROUPS];
  int          paid_round [GROUPS];
  int          group_rounds [GROUPS];
  int          ignore_until [GROUPS];
  int          quiet_from [GROUPS];
  int          quiet_to [GROUPS];
  logic        credit_relaxed [GROUPS];  // a withheld sample is owed after its underflow
  int          samples_sent = 0;
  int          probe_bins [$];           // samples outside the case, first one with the strobe
  int          last_no_credit_cycle = -1;

  // PLANS AS THE MODULATOR SEES THEM
  logic [63:0] staged_enable = '0;
  logic        armed_valid = 1'b0;
  logic [63:0] armed_enable = '0;
  logic [7:0]  armed_divided = '0;
  logic [63:0] active_enable = '0;
  logic [7:0]  active_divided = '0;
  logic        output_allowed = 1'b0;
  logic        stop_allowed = 1'b0;
  int          overflow_state = 0;  // 0 clear, 1 set, 2 unknown

  // OUTPUT CHECKER STATE
  int          cycle = 0;
  logic        checks_on = 1'b0;
  logic        checking = 1'b0;
  int          expect_index = 0;
  int          section_first = 0;
  int          section_number = 0;
  int          section_outputs = 0;
  int          outputs_checked = 0;
  logic        counting = 1'b0;          // outputs counted, not compared
  int          outputs_counted = 0;
  logic        cadence_on = 1'b0;
  logic        previous_valid = 1'b0;
  logic        held_valid = 1'b0;        // out_data holds a sample since the last core reset
  logic [31:0] held_data = '0;
  int          outputs_since_reset = 0;
  int          window_start_cycle = -1;
  int          window_last_cycle = -1;
  int          window_last_output = 0;
  int          mark_cycle = -1;
  logic        latency_armed = 1'b0;
  int          latency_cycles = -1;

  // CORE RESET SEQUENCER
  typedef enum int {RESET_IDLE, RESET_REQUESTED, RESET_ACTIVE, RESET_AFTER, RESET_PULSE} reset_phase_t;
  reset_phase_t reset_phase = RESET_IDLE;
  int          reset_cycles = 0;        // 0 holds the reset until reset_hold drops
  logic        reset_hold = 1'b0;
  logic        reset_first_valid = 1'b0;
  logic        reset_flood = 1'b0;      // in_valid through the reset and two cycles after it
  logic        reset_event = 1'b0;
  logic        reset_new_section = 1'b0;
  int          reset_count = 0;
  int          reset_release_cycle = -1;
  int          credit_check_cycle = -1;
  logic        pulse_aim = 1'b0;         // wait for the first output of a level-two round
  logic        pulse_at_command = 1'b0;  // the next command frame gets the pulse
  real         pulse_command_ns = 0.0;
  int          pulse_requested_cycle = -1;
  int          scan_mode_until = -1;
  int          pulses = 0;
  int          pulse_repeats = 0;

  event        cycle_done;

  // FAILURES
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= max_failures) begin
      $error("%0d failures, the last: %s", failures, message);
      $finish;
    end
  endtask

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic int cycles_for_ns(input real ns);
    return int'(ns / period_ns) + 1;
  endfunction

  // SAMPLE RULES
  function automatic int group_of(input int index);
    return int'(stim[index][29:27]);
  endfunction

  function automatic logic needs_credit(input int index, input logic [7:0] divided);
    int group;
    group = group_of(index);
    if (stim[index][FIELD_NO_CREDIT]) begin
      return 1'b0;
    end
    if (divided[group]) begin
      return sample_round[index] > paid_round[group];
    end
    return 1'b1;
  endfunction

  function automatic logic sendable(input int index);
    int group;
    group = group_of(index);
    if (stim[index][FIELD_WITHHOLD] && credits_received[group] < release_credits(stim[index])) begin
      return 1'b0;
    end
    return !needs_credit(index, active_divided) || credit_count[group] > 0;
  endfunction

  task automatic put_sample(input int index);
    logic [63:0] word;
    word = stim[index];
    in_valid = 1'b1;
    in_data = word[23:0];
    in_bin = word[29:24];
    in_superframe = word[FIELD_SUPERFRAME];
    samples_sent++;
    if (word[FIELD_NO_CREDIT]) begin
      last_no_credit_cycle = cycle;
      overflow_state = 1;
    end
    if (word[FIELD_MARK]) begin
      mark_cycle = cycle;
      latency_armed = 1'b1;
    end
  endtask

  task automatic spend_credit(input int index, input logic [7:0] divided);
    int group;
    group = group_of(index);
    if (needs_credit(index, divided)) begin
      credit_count[group]--;
      if (divided[group]) begin
        paid_round[group] = sample_round[index];
      end
    end
  endtask

  // STROBE
  // A regrouped group restarts at 32 credits in the strobe's cycle, and its credits are
  // ignored from that cycle to the eighth after it, because old ones may still be in flight.
  task automatic try_strobe();
    logic [63:0] word;
    logic [7:0]  changed;
    logic [7:0]  plan_changed;
    logic [7:0]  divided;
    int          group;
    int          available;
    word = stim[strobe_index];
    group = group_of(strobe_index);
    changed = word[55:48];
    plan_changed = armed_valid ? (active_divided ^ armed_divided) : 8'd0;
    divided = armed_valid ? armed_divided : active_divided;
    available = changed[group] ? CREDITS : credit_count[group];
    if (needs_credit(strobe_index, divided) && available == 0) begin
      return;
    end
    if (changed !== plan_changed) begin
      fail($sformatf("strobe word %0d marks groups %02h as changed, but the plans change %02h",
                     strobe_index, changed, plan_changed));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (changed[g]) begin
        credit_count[g] = CREDITS;
        ignore_until[g] = cycle + CHANGED_IGNORE_CYCLES;
        quiet_from[g] = cycle + CHANGED_QUIET_FIRST;
        quiet_to[g] = cycle + CHANGED_IGNORE_CYCLES;
      end
    end
    if (armed_valid) begin
      active_enable = armed_enable;
      active_divided = armed_divided;
      armed_valid = 1'b0;
      if (active_enable == '0) begin
        stop_allowed = 1'b1;
      end else begin
        output_allowed = 1'b1;
      end
      $display("cycle %0d: strobe to plan divided %02h enabled %016h", cycle, active_divided, active_enable);
    end
    spend_credit(strobe_index, active_divided);
    put_sample(strobe_index);
    strobe_index = -1;
  endtask

  // SENDER
  task automatic drive_sender();
    int best_bin;
    int best_index;
    int index;
    if (strobe_index >= 0) begin
      try_strobe();
      return;
    end
    if (queued == 0) begin
      return;
    end
    best_bin = -1;
    best_index = STIM_WORDS;
    for (int b = 0; b < BINS; b++) begin
      if (bin_queue[b].size() != 0) begin
        index = bin_queue[b][0];
        if (index < best_index && sendable(index)) begin
          best_index = index;
          best_bin = b;
        end
      end
    end
    if (best_bin >= 0) begin
      void'(bin_queue[best_bin].pop_front());
      queued--;
      spend_credit(best_index, active_divided);
      put_sample(best_index);
    end
  endtask

  task automatic clear_queues();
    for (int b = 0; b < BINS; b++) begin
      bin_queue[b].delete();
    end
    queued = 0;
    strobe_index = -1;
  endtask

  // CREDITS
  task automatic take_credit(input int group);
    if (cycle >= quiet_from[group] && cycle <= quiet_to[group]) begin
      fail($sformatf("credit for regrouped group %0d %0d cycles after its strobe", group,
                     cycle - quiet_from[group] + CHANGED_QUIET_FIRST));
    end
    if (cycle <= ignore_until[group]) begin
      return;
    end
    if (credit_count[group] >= CREDITS && !credit_relaxed[group]) begin
      fail($sformatf("credit for group %0d beyond %0d outstanding samples", group, CREDITS));
    end
    credit_count[group]++;
    credits_received[group]++;
  endtask

  task automatic check_reset_credits();
    for (int g = 0; g < GROUPS; g++) begin
      if (credits_received[g] != CREDITS) begin
        fail($sformatf("group %0d returned %0d credits after the core reset, not %0d", g,
                       credits_received[g], CREDITS));
      end
    end
  endtask

  // OUTPUT CHECKER
  task automatic check_output(input logic [31:0] data);
    logic [63:0] word;
    word = expected[expect_index];
    if (word[63:60] != EXPECT_SAMPLE) begin
      fail($sformatf("extra output %08h after %0d samples of section %0d", data, section_outputs,
                     section_number));
      return;
    end
    if (data !== word[31:0]) begin
      fail($sformatf("output %0d of section %0d is %08h, expected %08h", section_outputs, section_number,
                     data, word[31:0]));
    end
    expect_index++;
    section_outputs++;
    outputs_checked++;
  endtask

  // A core reset may cut a section, so its remaining samples are skipped.
  task automatic next_section();
    logic [63:0] word;
    while (expect_index < EXPECT_WORDS - 1 && expected[expect_index][63:60] == EXPECT_SAMPLE) begin
      expect_index++;
    end
    word = expected[expect_index];
    if (word[63:60] != EXPECT_SECTION) begin
      fail($sformatf("core reset, but section %0d has no end in the expected file", section_number));
      return;
    end
    if (word[31:0] != 32'(expect_index - section_first)) begin
      fail($sformatf("section %0d holds %0d samples, its end word says %0d", section_number,
                     expect_index - section_first, word[31:0]));
    end
    $display("cycle %0d: section %0d ends after %0d of %0d outputs", cycle, section_number, section_outputs,
             expect_index - section_first);
    expect_index++;
    section_first = expect_index;
    section_outputs = 0;
    section_number++;
  endtask

  function automatic logic section_done();
    return expected[expect_index][63:60] != EXPECT_SAMPLE;
  endfunction

  task automatic observe_outputs();
    logic valid;
    valid = out_valid;
    if (valid === 1'b1 && !output_allowed) begin
      fail("out_valid before a plan with enabled bins has been strobed since the core reset");
    end

    // cadence
    if (cadence_on) begin
      if (valid === 1'b1 && previous_valid) begin
        fail("out_valid high in two consecutive cycles");
      end
      if (valid !== 1'b1 && !previous_valid) begin
        if (stop_allowed) begin
          cadence_on = 1'b0;
          $display("cycle %0d: output stopped under a plan with no enabled bin", cycle);
        end else begin
          fail("gap in out_valid while level two runs");
        end
      end
    end else if (valid === 1'b1) begin
      cadence_on = 1'b1;
      if (active_enable != '0) begin
        stop_allowed = 1'b0;
      end
    end
    previous_valid = (valid === 1'b1);

    if (valid !== 1'b1 && held_valid && out_data !== held_data) begin
      fail($sformatf("out_data changed from %08h to %08h with out_valid low", held_data, out_data));
    end
    if (valid === 1'b1) begin
      held_valid = 1'b1;
      held_data = out_data;
    end

    if (valid === 1'b1) begin
      outputs_since_reset++;
      if (counting) begin
        outputs_counted++;
      end
      if (latency_armed && cycle > mark_cycle) begin
        latency_cycles = cycle - mark_cycle;
        latency_armed = 1'b0;
      end
      if (checking) begin
        check_output(out_data);
        if (outputs_since_reset == WINDOW_FIRST_OUTPUT) begin
          window_start_cycle = cycle;
        end
        window_last_cycle = cycle;
        window_last_output = outputs_since_reset;
      end
    end
  endtask

  // CORE RESET
  task automatic enter_core_reset();
    rst_n = 1'b0;
    reset_count++;
    clear_queues();
    for (int g = 0; g < GROUPS; g++) begin
      credit_count[g] = 0;
      credits_received[g] = 0;
      ignore_until[g] = -1;
      quiet_from[g] = 1;
      quiet_to[g] = 0;
      credit_relaxed[g] = 1'b0;
    end
    armed_valid = 1'b0;
    active_enable = '0;
    active_divided = '0;
    output_allowed = 1'b0;
    stop_allowed = 1'b0;
    cadence_on = 1'b0;
    previous_valid = 1'b0;
    held_valid = 1'b0;
    overflow_state = 0;
    latency_armed = 1'b0;
    outputs_since_reset = 0;
    window_start_cycle = -1;
    credit_check_cycle = -1;
    if (checking && reset_new_section) begin
      next_section();
    end
  endtask

  // A sample for bin 0, which no plan enables after a core reset.
  task automatic drive_ignored();
    in_valid = 1'b1;
    in_data = '0;
    in_bin = '0;
    in_superframe = 1'b0;
  endtask

  // The pulse starts at the falling edge and ends a quarter period later, so it lies between two
  // rising edges, and only flops with an asynchronous reset see it.
  task automatic fire_pulse();
    enter_core_reset();
    pulses++;
    reset_release_cycle = cycle;
    credit_check_cycle = cycle + CREDIT_CHECK_CYCLES;
    scan_mode_until = cycle + SCAN_MODE_CYCLES;
    reset_first_valid = 1'b0;
    reset_event = 1'b0;
    reset_phase = RESET_AFTER;
    fork
      begin
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join_none
    if (pulse_aim) begin
      $display("cycle %0d: core reset pulse in scan mode after the first output of a level-two round", cycle);
    end else begin
      $display("cycle %0d: core reset pulse in scan mode %0.0f ns after the command frame", cycle, pulse_command_ns);
    end
  endtask

  task automatic step_reset();
    case (reset_phase)
      RESET_REQUESTED: begin
        enter_core_reset();
        reset_phase = RESET_ACTIVE;
      end
      RESET_ACTIVE: begin
        if (reset_flood) begin
          drive_ignored();
        end
        if (reset_cycles > 0) begin
          reset_cycles--;
        end
        if (reset_cycles == 0 && !reset_hold) begin
          rst_n = 1'b1;
          reset_release_cycle = cycle;
          credit_check_cycle = cycle + CREDIT_CHECK_CYCLES;
          if (reset_first_valid) begin
            drive_ignored();
          end
          reset_phase = RESET_AFTER;
        end
      end
      RESET_PULSE: begin
        if (scan_mode !== 1'b1) begin
          scan_mode = 1'b1;
        end else if (!pulse_aim || (previous_valid && outputs_since_reset % 8 == 1)) begin
          fire_pulse();
        end else if (cycle - pulse_requested_cycle >= PULSE_AIM_CYCLES) begin
          fail("no level-two round to aim the core reset pulse at");
          fire_pulse();
        end
      end
      RESET_AFTER: begin
        // The block ignores in_valid up to the second edge after the release, so the event comes
        // on the third.
        if (reset_flood && cycle == reset_release_cycle + 1) begin
          drive_ignored();
        end
        if (cycle == reset_release_cycle + 2) begin
          if (reset_event) begin
            in_valid = 1'b1;
            in_data = '0;
            in_bin = 6'd1;
            in_superframe = 1'b0;
            overflow_state = 1;
          end
          reset_phase = RESET_IDLE;
        end
      end
      default: ;
    endcase
  endtask

  // MAIN LOOP
  // Everything on the modulator and DAC buses happens at the falling edge: the outputs are
  // sampled first, then the inputs for the next rising edge are driven.
  always @(negedge clk) begin
    logic       credit_valid;
    logic [2:0] credit_group;
    cycle++;
    credit_valid = (in_credit[3] === 1'b1);
    credit_group = in_credit[2:0];

    if (checks_on) begin
      if (rst_n === 1'b0) begin
        if (in_credit[3] !== 1'b0) begin
          fail("credit during a core reset");
        end
        if (out_valid !== 1'b0) begin
          fail("out_valid during a core reset");
        end
      end else if ($isunknown(in_credit) || $isunknown(out_valid)) begin
        fail("unknown value on in_credit or out_valid");
      end
      observe_outputs();
    end

    in_valid = 1'b0;
    in_superframe = 1'b0;
    if (reset_phase != RESET_IDLE) begin
      step_reset();
    end else if (rst_n === 1'b1 && probe_bins.size() != 0) begin
      in_valid = 1'b1;
      in_data = 24'h123_456;
      in_superframe = (probe_bins.size() == PROBE_SAMPLES);
      in_bin = 6'(probe_bins.pop_front());
      credit_count[in_bin[5:3]]--;
    end else if (rst_n === 1'b1) begin
      drive_sender();
    end

    if (checks_on && rst_n === 1'b1 && credit_valid) begin
      take_credit(int'(credit_group));
    end
    if (cycle == credit_check_cycle) begin
      check_reset_credits();
    end
    if (cycle == scan_mode_until) begin
      scan_mode = 1'b0;
    end
    if (cycle >= watchdog_cycles) begin
      max_failures = failures + 1;
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
    end
    ->cycle_done;
  end

  // RING RECEIVER
  logic [63:0] return_shift = '0;
  int          return_bits = 0;
  logic [63:0] returned_frame = '0;
  int          returned_length = 0;
  int          return_count = 0;
  int          ring_bit = -1;

  logic        ring_reset_before = 1'b0;

  // A ring reset that lands on this edge is judged at the next one.
  always @(negedge ring_clk) begin
    if (checks_on && ring_reset_before && ring_rst_n === 1'b0 &&
        (ring_out_data !== 1'b0 || ring_out_frame !== 1'b0)) begin
      fail($sformatf("ring outputs not low during a ring reset (data %b, frame %b)", ring_out_data,
                     ring_out_frame));
    end
    if (ring_out_frame === 1'b1) begin
      if (return_bits < 64) begin
        return_shift[return_bits] = ring_out_data;
      end
      return_bits++;
    end else if (return_bits != 0) begin
      returned_frame = return_shift;
      returned_length = return_bits;
      return_count++;
      return_bits = 0;
      return_shift = '0;
    end
    ring_reset_before = (ring_rst_n === 1'b0);
  end

  // RING CONTROLLER
  task automatic send_frame(input logic [39:0] frame, input int bits);
    for (int i = 0; i < bits; i++) begin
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

  task automatic ring_transfer(input logic [39:0] frame, output logic [39:0] returned);
    int count_before;
    count_before = return_count;
    send_frame(frame, FRAME_BITS);
    repeat (2) @(negedge ring_clk);
    returned = returned_frame[39:0];
    if (return_count != count_before + 1) begin
      fail($sformatf("frame %010h came back %0d times", frame, return_count - count_before));
    end else if (returned_length != FRAME_BITS) begin
      fail($sformatf("frame %010h came back with %0d bits", frame, returned_length));
    end
  endtask

  task automatic check_passed(input logic [39:0] frame, input logic [39:0] returned);
    logic [39:0] wanted;
    wanted = {frame[39:4], frame[3:0] - 4'd1};
    if (returned !== wanted) begin
      fail($sformatf("frame %010h came back as %010h, expected %010h", frame, returned, wanted));
    end
  endtask

  task automatic ring_write(input logic [2:0] address, input logic [31:0] data);
    logic [39:0] frame;
    logic [39:0] returned;
    frame = make_frame(4'd0, 1'b1, address, data);
    ring_transfer(frame, returned);
    check_passed(frame, returned);
  endtask

  task automatic ring_read(input logic [2:0] address, output logic [31:0] data);
    logic [39:0] frame;
    logic [39:0] returned;
    frame = make_frame(4'd0, 1'b0, address, 32'd0);
    ring_transfer(frame, returned);
    data = returned[39:8];
    if (returned[7:0] !== {address, 1'b0, 4'hF}) begin
      fail($sformatf("read of register %0d came back with header %02h", address, returned[7:0]));
    end
  endtask

  task automatic ring_expect(input logic [2:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, address, data, wanted));
    end
  endtask

  task automatic poll_pending(output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      ring_read(REG_STATUS, status);
      reads++;
      if (reads > PENDING_READ_LIMIT) begin
        fail($sformatf("STATUS.pending still high after %0d reads", reads));
        return;
      end
    end while (status[STATUS_PENDING] !== 1'b0);
  endtask

  task automatic ring_reset(input int cycles, input logic frame_after);
    logic [39:0] frame;
    frame = make_frame(4'd0, 1'b0, REG_STATUS, 32'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (frame_after) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame[0];
      for (int i = 1; i < FRAME_BITS; i++) begin
        @(negedge ring_clk);
        ring_in_data = frame[i];
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
    end
    repeat (4) @(negedge ring_clk);
  endtask

  // The reset lands at a chosen time after the edge that samples bit 39 of the command frame.
  task automatic interrupted_command(input real offset_ns);
    fork
      send_frame(make_frame(4'd0, 1'b1, REG_COMMAND, COMMAND_COMMIT | COMMAND_CLEAR), FRAME_BITS);
      begin
        wait (ring_bit == FRAME_BITS - 1);
        #(RING_PERIOD_NS / 2.0 + offset_ns);
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
  endtask

  // The core reset pulse lands while the core acknowledges the command.
  task automatic pulsed_command();
    fork
      send_frame(make_frame(4'd0, 1'b1, REG_COMMAND, COMMAND_COMMIT | COMMAND_CLEAR), FRAME_BITS);
      begin
        wait (ring_bit == FRAME_BITS - 1);
        #(RING_PERIOD_NS / 2.0 + pulse_command_ns);
        request_pulse(1'b0);
      end
    join
    wait_core_reset();
    repeat (4) @(negedge ring_clk);
  endtask

  // PLAN COMMIT
  logic sweep_ring_resets = 1'b0;
  int   commits = 0;
  int   sweep_armed = 0;
  int   sweep_recommitted = 0;

  task automatic commit_plan(input logic [7:0] divided, input logic expect_refused);
    logic [31:0] status;
    logic        armed_before;
    logic        armed_wanted;
    int          command_cycle;
    real         offset;
    armed_before = armed_valid;
    ring_write(REG_ENABLE_LO, staged_enable[31:0]);
    ring_write(REG_ENABLE_HI, staged_enable[63:32]);
    ring_write(REG_DIVIDED, {24'd0, divided});
    command_cycle = cycle;
    if (sweep_ring_resets) begin
      offset = case_commit_offset_ns(commits);
      interrupted_command(offset);
      poll_pending(status);
      if (!armed_before && status[STATUS_ARMED] === 1'b1) begin
        sweep_armed++;
        $display("cycle %0d: ring reset %0.1f ns after the command: armed by the interrupted command", cycle,
                 offset);
      end else begin
        sweep_recommitted++;
        $display("cycle %0d: ring reset %0.1f ns after the command: not armed, committed again", cycle, offset);
        ring_write(REG_COMMAND, COMMAND_COMMIT | COMMAND_CLEAR);
        poll_pending(status);
      end
    end else if (pulse_at_command) begin
      pulse_at_command = 1'b0;
      pulsed_command();
      poll_pending(status);
      if (status[STATUS_REFUSED] !== 1'b0 || status[STATUS_WRITE_REFUSED] !== 1'b0) begin
        fail($sformatf("STATUS %03h after a core reset pulse during the command transfer", status[8:0]));
      end
      if (status[STATUS_ARMED] === 1'b1) begin
        pulse_repeats++;
        $display("cycle %0d: the core did the command again after the pulse", cycle);
      end else begin
        $display("cycle %0d: the command was not done again after the pulse, committed again", cycle);
        ring_write(REG_COMMAND, COMMAND_COMMIT | COMMAND_CLEAR);
        poll_pending(status);
      end
      // The credits after the reset are counted before the plan's traffic returns more.
      while (cycle <= credit_check_cycle) begin
        next_cycle();
      end
    end else begin
      ring_write(REG_COMMAND, COMMAND_COMMIT | COMMAND_CLEAR);
      poll_pending(status);
    end
    commits++;

    // A refused plan leaves an armed one armed.
    armed_wanted = expect_refused ? armed_before : 1'b1;
    if (status[STATUS_ARMED] !== armed_wanted || status[STATUS_REFUSED] !== expect_refused ||
        status[STATUS_WRITE_REFUSED] !== 1'b0) begin
      fail($sformatf("commit of divided %02h enabled %016h: STATUS %03h, expected armed %0d refused %0d",
                     divided, staged_enable, status[8:0], armed_wanted, expect_refused));
    end
    if (!expect_refused) begin
      armed_valid = 1'b1;
      armed_enable = staged_enable;
      armed_divided = divided;
    end
    overflow_state = (last_no_credit_cycle >= command_cycle) ? 2 : 0;
  endtask

  task automatic check_status(input int index);
    logic [31:0] status;
    logic [8:0]  wanted;
    logic [8:0]  mask;
    wanted = stim[index][8:0];
    mask = stim[index][24:16];
    ring_read(REG_STATUS, status);
    if ((status[8:0] & mask) !== (wanted & mask)) begin
      fail($sformatf("stimulus word %0d: STATUS %03h, expected %03h under mask %03h", index, status[8:0], wanted,
                     mask));
    end
  endtask

  // PARSER
  task automatic wait_sent();
    while (queued != 0 || strobe_index >= 0) begin
      next_cycle();
    end
  endtask

  task automatic start_core_reset(input int cycles, input logic first_valid, input logic event_sample,
                                  input logic new_section);
    reset_cycles = cycles;
    reset_first_valid = first_valid;
    reset_event = event_sample;
    reset_new_section = new_section;
    reset_phase = RESET_REQUESTED;
  endtask

  task automatic request_pulse(input logic aim);
    pulse_aim = aim;
    pulse_requested_cycle = cycle;
    reset_new_section = 1'b1;
    reset_phase = RESET_PULSE;
  endtask

  task automatic wait_core_reset();
    while (reset_phase != RESET_IDLE) begin
      next_cycle();
    end
  endtask

  task automatic request_core_reset(input int cycles, input logic first_valid, input logic event_sample,
                                    input logic new_section);
    start_core_reset(cycles, first_valid, event_sample, new_section);
    wait_core_reset();
  endtask

  task automatic drain_outputs();
    int quiet;
    quiet = 0;
    while (!section_done()) begin
      next_cycle();
      quiet = previous_valid ? 0 : quiet + 1;
      if (quiet == DRAIN_QUIET_CYCLES) begin
        fail($sformatf("no output for %0d cycles, %0d outputs of section %0d still expected", quiet,
                       expected_left(), section_number));
        return;
      end
    end
  endtask

  task automatic wait_stopped();
    int quiet;
    quiet = 0;
    while (quiet < DRAIN_QUIET_CYCLES) begin
      next_cycle();
      quiet = (cadence_on || previous_valid) ? 0 : quiet + 1;
      if (stop_allowed && !cadence_on && quiet > 2) begin
        return;
      end
    end
    fail("output did not stop after the strobe to a plan without enabled bins");
  endtask

  function automatic int expected_left();
    int count;
    count = 0;
    while (expect_index + count < EXPECT_WORDS && expected[expect_index + count][63:60] == EXPECT_SAMPLE) begin
      count++;
    end
    return count;
  endfunction

  task automatic enqueue(input int index);
    int group;
    group = group_of(index);
    if (stim[index][FIELD_ROUND_FIRST]) begin
      group_rounds[group]++;
    end
    sample_round[index] = group_rounds[group];
    if (stim[index][FIELD_WITHHOLD]) begin
      credit_relaxed[group] = 1'b1;
    end
    if (stim[index][FIELD_SUPERFRAME]) begin
      wait_sent();
      strobe_index = index;
      wait_sent();
    end else begin
      bin_queue[stim[index][29:24]].push_back(index);
      queued++;
    end
  endtask

  task automatic run_case(input int first);
    logic [63:0] word;
    int          index;
    logic        running;
    index = first;
    running = 1'b1;
    while (running) begin
      if (index >= STIM_WORDS) begin
        fail("stimulus has no END word");
        return;
      end
      word = stim[index];
      case (word[63:60])
        OP_SAMPLE: enqueue(index);
        OP_ENABLE_LO: staged_enable[31:0] = word[31:0];
        OP_ENABLE_HI: staged_enable[63:32] = word[31:0];
        OP_COMMIT: commit_plan(word[7:0], word[8]);
        OP_WAIT: begin
          wait_sent();
          wait_cycles(int'(word[31:0]));
        end
        OP_DRAIN: begin
          wait_sent();
          if (counting) begin
            wait_stopped();
          end else begin
            drain_outputs();
          end
        end
        OP_CHECK_STATUS: begin
          wait_cycles(STATUS_SETTLE_CYCLES);
          check_status(index);
        end
        OP_CORE_RESET: begin
          if (word[FIELD_AT_COMMAND]) begin
            pulse_at_command = 1'b1;
            pulse_command_ns = real'(word[15:0]);
          end else if (word[FIELD_SCAN_PULSE]) begin
            request_pulse(1'b1);
            wait_core_reset();
          end else begin
            request_core_reset((word[15:0] == 16'd0) ? 1 : int'(word[15:0]), word[16], 1'b0, 1'b1);
          end
        end
        OP_RING_RESET: ring_reset((word[15:0] == 16'd0) ? 1 : int'(word[15:0]), word[16]);
        OP_END: running = 1'b0;
        default: begin
          fail($sformatf("stimulus word %0d has unknown opcode %h", index, word[63:60]));
          return;
        end
      endcase
      index++;
    end
  endtask

  // END OF CASE
  task automatic finish_case();
    logic [31:0] status;
    wait_sent();
    if (pulse_at_command) begin
      fail("a core reset pulse waited for a command frame that never came");
    end
    if (expected[expect_index][63:60] != EXPECT_END) begin
      fail($sformatf("case ended after %0d outputs of section %0d, the expected file has more", section_outputs,
                     section_number));
    end
    // Level two has read every stored sample and every owed one has been sent, so each
    // group holds all 32 credits again.
    for (int g = 0; g < GROUPS; g++) begin
      if (credit_count[g] != CREDITS) begin
        fail($sformatf("group %0d holds %0d credits at the end, not %0d", g, credit_count[g], CREDITS));
      end
    end
    $display("credits at the end: %0d %0d %0d %0d %0d %0d %0d %0d", credit_count[0], credit_count[1],
             credit_count[2], credit_count[3], credit_count[4], credit_count[5], credit_count[6], credit_count[7]);

    // outputs stay checked here, so that any after the last expected one fail
    ring_read(REG_STATUS, status);
    if (status[STATUS_ARMED] !== armed_valid) begin
      fail($sformatf("STATUS %03h at the end, expected armed %0d", status[8:0], armed_valid));
    end
    if (overflow_state != 2 && status[STATUS_OVERFLOW] !== overflow_state[0]) begin
      fail($sformatf("STATUS %03h at the end, expected overflow %0d", status[8:0], overflow_state));
    end
    checking = 1'b0;
  endtask

  // RING CHECKS
  task automatic check_id();
    logic [31:0] id;
    ring_read(REG_ID, id);
    taps = int'(id[7:0]);
    if (id[31:8] !== ID_BASE[31:8] || taps < 6 || taps > 10) begin
      fail($sformatf("ID reads %08h", id));
    end
    $display("ID %08h, TAPS %0d", id, taps);
  endtask

  task automatic check_registers();
    logic [39:0] frame;
    logic [39:0] returned;
    logic [31:0] status;

    // staging registers and the map
    ring_write(REG_ENABLE_LO, 32'hCAFE_F00D);
    ring_write(REG_ENABLE_HI, 32'h0123_4567);
    ring_write(REG_DIVIDED, 32'hFFFF_FF5A);
    ring_expect(REG_ENABLE_LO, 32'hCAFE_F00D, "staging");
    ring_expect(REG_ENABLE_HI, 32'h0123_4567, "staging");
    ring_expect(REG_DIVIDED, 32'h0000_005A, "staging");
    ring_expect(REG_COMMAND, 32'd0, "command");
    ring_write(3'd6, 32'hFFFF_FFFF);
    ring_expect(3'd6, 32'd0, "unused address");
    ring_expect(3'd7, 32'd0, "unused address");

    // frames for other banks
    frame = make_frame(4'd3, 1'b1, REG_ENABLE_LO, 32'h1234_5678);
    ring_transfer(frame, returned);
    check_passed(frame, returned);
    frame = make_frame(4'd5, 1'b0, REG_STATUS, 32'hA5A5_5A5A);
    ring_transfer(frame, returned);
    check_passed(frame, returned);
    frame = make_frame(4'd15, 1'b1, REG_ENABLE_LO, 32'h8765_4321);
    ring_transfer(frame, returned);
    check_passed(frame, returned);
    ring_expect(REG_ENABLE_LO, 32'hCAFE_F00D, "after frames for other banks");

    // a write frame cut before bit 39
    send_frame(make_frame(4'd0, 1'b1, REG_ENABLE_LO, 32'h0BAD_0BAD), 30);
    repeat (4) @(negedge ring_clk);
    ring_expect(REG_ENABLE_LO, 32'hCAFE_F00D, "after a cut write frame");

    // a write while a command waits for the core
    ring_write(REG_ENABLE_LO, 32'd0);
    ring_write(REG_ENABLE_HI, 32'd0);
    ring_write(REG_DIVIDED, 32'd0);
    reset_hold = 1'b1;
    start_core_reset(0, 1'b0, 1'b0, 1'b0);
    ring_write(REG_COMMAND, COMMAND_COMMIT);
    frame = make_frame(4'd0, 1'b1, REG_ENABLE_LO, 32'h5555_AAAA);
    ring_transfer(frame, returned);
    check_passed(frame, returned);
    ring_read(REG_STATUS, status);
    if (status[STATUS_PENDING] !== 1'b1 || status[STATUS_WRITE_REFUSED] !== 1'b1) begin
      fail($sformatf("STATUS %03h after a write during a pending command", status[8:0]));
    end
    ring_expect(REG_ENABLE_LO, 32'd0, "after a refused write");
    reset_hold = 1'b0;
    wait_core_reset();
    poll_pending(status);
    if (status[STATUS_ARMED] !== 1'b1 || status[STATUS_WRITE_REFUSED] !== 1'b1) begin
      fail($sformatf("STATUS %03h after the waiting commit of an empty plan", status[8:0]));
    end
    request_core_reset(8, 1'b0, 1'b0, 1'b0);
    ring_write(REG_COMMAND, COMMAND_CLEAR);
    poll_pending(status);
    if (status[8:0] !== 9'd0) begin
      fail($sformatf("STATUS %03h after a core reset and a clear", status[8:0]));
    end
  endtask

  // STATUS AFTER SHORT CORE RESETS
  // Each reset lands at another phase of the repeating status transfer. The overflow bit
  // alternates between trials, so a status word lost after a reset leaves a stale value.
  // in_valid stays high through each reset and the two cycles after it, and must be ignored.
  task automatic status_sweep();
    logic [31:0] status;
    logic [8:0]  wanted;
    logic        event_sample;
    for (int trial = 0; trial < STATUS_SWEEP_TRIALS; trial++) begin
      event_sample = (trial % 2 == 0);
      wanted = event_sample ? 9'h020 : 9'h000;
      wait_cycles(1 + STATUS_SWEEP_STEP * trial);
      reset_flood = 1'b1;
      request_core_reset(STATUS_SWEEP_RESET, 1'b1, event_sample, 1'b0);
      reset_flood = 1'b0;
      wait_cycles(cycles_for_ns(STATUS_SETTLE_NS));
      for (int read = 0; read < 2; read++) begin
        ring_read(REG_STATUS, status);
        if ((status[8:0] & 9'h17F) !== wanted) begin
          fail($sformatf("status sweep trial %0d read %0d: STATUS %03h, expected %03h", trial, read, status[8:0],
                         wanted));
        end
      end
    end
    $display("status sweep: %0d short core resets", STATUS_SWEEP_TRIALS);
  endtask

  // RING RESETS DURING A PLAN TRANSFER
  // The plan enables a narrow bin in the low word, a wide bin in the high word and divides
  // group 0, so a cleared staging word shows as an overflow on a probe sample or as a
  // refused plan. The staging registers are written once and must survive every reset.
  task automatic ring_reset_sweep();
    logic [31:0] status;
    real         offset;
    int          armed = 0;
    ring_write(REG_ENABLE_LO, SWEEP_ENABLE_LO);
    ring_write(REG_ENABLE_HI, SWEEP_ENABLE_HI);
    ring_write(REG_DIVIDED, SWEEP_DIVIDED);
    for (int point = 0; point < RING_SWEEP_POINTS; point++) begin
      offset = ring_sweep_offset_ns(point);
      interrupted_command(offset);
      poll_pending(status);
      if (status[STATUS_REFUSED] !== 1'b0) begin
        fail($sformatf("ring reset %0.1f ns after the command: plan refused, STATUS %03h", offset, status[8:0]));
      end
      $display("cycle %0d: ring reset %0.1f ns after the command frame: %s", cycle, offset,
               (status[STATUS_ARMED] === 1'b1) ? "armed" : "not armed");
      if (status[STATUS_ARMED] === 1'b1) begin
        armed++;
        probe_bins.push_back(SWEEP_PROBE_LO);
        probe_bins.push_back(SWEEP_PROBE_HI);
        wait_cycles(STATUS_SETTLE_CYCLES);
        ring_read(REG_STATUS, status);
        if (status[8:0] !== 9'h000) begin
          fail($sformatf("ring reset %0.1f ns after the command: STATUS %03h after the probe strobe", offset,
                         status[8:0]));
        end
      end
      request_core_reset(8, 1'b0, 1'b0, 1'b0);
    end
    ring_expect(REG_ENABLE_LO, SWEEP_ENABLE_LO, "staging after ring resets");
    ring_expect(REG_ENABLE_HI, SWEEP_ENABLE_HI, "staging after ring resets");
    ring_expect(REG_DIVIDED, SWEEP_DIVIDED, "staging after ring resets");
    $display("ring reset sweep: %0d of %0d interrupted commands armed the plan", armed, RING_SWEEP_POINTS);
  endtask

  // SPARSE PLANS
  // No generated case has these plans, so their samples are counted rather than compared.
  // Every sample is read exactly once, and each level-two round gives 8 outputs.
  int          program_end = 0;
  logic [7:0]  program_divided = '0;

  task automatic emit(input logic [63:0] word);
    stim[program_end] = word;
    program_end++;
  endtask

  task automatic emit_commit(input logic [63:0] enabled, input logic [7:0] divided);
    emit(control_word(OP_ENABLE_LO, enabled[31:0]));
    emit(control_word(OP_ENABLE_HI, enabled[63:32]));
    emit(control_word(OP_COMMIT, {24'd0, divided}));
  endtask

  task automatic emit_sample(input int bin, input int value, input logic round_first);
    emit(sample_word(bin, value, 1'b0, 1'b0, round_first, 8'd0));
  endtask

  task automatic emit_strobe(input int bin, input int value, input logic [7:0] divided);
    emit(sample_word(bin, value, 1'b1, 1'b0, 1'b1, program_divided ^ divided));
    program_divided = divided;
  endtask

  // The commit runs while the samples before it flow, and its strobe waits for all of them.
  task automatic emit_stop();
    emit_commit(64'd0, 8'd0);
    emit(sample_word(0, 0, 1'b1, 1'b1, 1'b0, program_divided));
    program_divided = '0;
  endtask

  task automatic emit_underflow_check();
    emit(control_word(OP_CHECK_STATUS, 32'h0010_0000));
  endtask

  function automatic int level(input int n);
    return 240 * (n % 7) - 720;
  endfunction

  task automatic emit_node_round(input int first_bin, input int last_bin, input int n);
    emit_sample(first_bin, level(n), 1'b1);
    emit_sample(last_bin, level(n + 3), 1'b0);
  endtask

  task automatic sparse_plans();
    int wide_last;
    int wide_other;
    if (stim[SPARSE_BASE] != UNLOADED) begin
      fail("case too long for the bench's own program");
      return;
    end
    program_end = SPARSE_BASE;
    program_divided = active_divided;

    // Coarse bin 7 alone: level two must take its old rounds from it at the swap.
    emit_commit(64'd1 << 60, 8'd0);
    emit_strobe(60, 720, 8'd0);
    for (int n = 1; n < SPARSE_WIDE_SAMPLES; n++) begin
      emit_sample(60, (n % 2 == 0) ? 720 : -720, 1'b1);
    end
    emit_stop();

    // Nodes 1 and 6 with bins 0 and 7, wide carriers on coarse bins 2 and 5. With the engine idle
    // each node must wait for its late bin 7, and level two for the wide carrier that comes last.
    for (int pass = 0; pass < 2; pass++) begin
      wide_last = (pass == 0) ? 20 : 44;
      wide_other = (pass == 0) ? 44 : 20;
      emit_commit((64'd1 << 8) | (64'd1 << 15) | (64'd1 << 20) | (64'd1 << 44) | (64'd1 << 48) | (64'd1 << 55),
                  8'h42);
      emit_strobe(8, level(0), 8'h42);
      emit_sample(48, level(1), 1'b1);
      emit(control_word(OP_WAIT, SPARSE_LAST_BIN_DELAY));
      emit_sample(15, level(2), 1'b0);
      emit_sample(55, level(3), 1'b0);

      // the nodes run ahead of level two before it starts, as the modulator keeps them
      for (int n = 1; n < SPARSE_LEAD_ROUNDS; n++) begin
        emit_node_round(8, 15, n);
        emit_node_round(48, 55, n + 1);
      end
      emit_sample(wide_other, level(4), 1'b1);
      emit(control_word(OP_WAIT, SPARSE_LAST_WIDE_DELAY));
      emit_sample(wide_last, level(5), 1'b1);
      for (int r = 1; r < 8 * SPARSE_LEAD_ROUNDS; r++) begin
        emit_sample(20, level(r), 1'b1);
        emit_sample(44, level(r + 2), 1'b1);
      end
      for (int n = SPARSE_LEAD_ROUNDS; n < SPARSE_PAIR_ROUNDS; n++) begin
        emit_node_round(8, 15, n);
        emit_node_round(48, 55, n + 1);
        for (int r = 0; r < 8; r++) begin
          emit_sample(20, level(n + r), 1'b1);
          emit_sample(44, level(n + r + 2), 1'b1);
        end
      end
      emit_underflow_check();
      emit_stop();
    end

    // Nodes 3 and 4 keep running across a swap that changes their bins, with old rounds left
    // over, which they must finish before they take the new bins.
    emit_commit((64'd1 << 24) | (64'd1 << 31) | (64'd1 << 32) | (64'd1 << 39), 8'h18);
    emit_strobe(24, level(0), 8'h18);
    emit_sample(31, level(1), 1'b0);
    emit_node_round(32, 39, 2);
    for (int n = 1; n < SPARSE_PAIR_ROUNDS; n++) begin
      emit_node_round(24, 31, n);
      emit_node_round(32, 39, n + 2);
    end
    emit_commit((64'd1 << 25) | (64'd1 << 30) | (64'd1 << 33) | (64'd1 << 38), 8'h18);
    emit_strobe(25, level(3), 8'h18);
    emit_sample(30, level(4), 1'b0);
    emit_node_round(33, 38, 5);
    for (int n = 1; n < SPARSE_PAIR_ROUNDS; n++) begin
      emit_node_round(25, 30, n);
      emit_node_round(33, 38, n + 4);
    end
    emit(control_word(OP_WAIT, SPARSE_CHECK_DELAY));
    emit_underflow_check();
    emit_stop();
    emit(control_word(OP_DRAIN, 32'd0));
    emit(WORD_END);

    counting = 1'b1;
    outputs_counted = 0;
    run_case(SPARSE_BASE);
    counting = 1'b0;
    if (outputs_counted != SPARSE_OUTPUTS) begin
      fail($sformatf("sparse plans gave %0d outputs, not %0d", outputs_counted, SPARSE_OUTPUTS));
    end
    finish_case();
    $display("sparse plans: %0d outputs", outputs_counted);
  endtask

  // FIGURES
  task automatic report_figures();
    int window;
    int outputs;
    if (test_name == "workload") begin
      window = window_last_cycle - window_start_cycle;
      outputs = window_last_output - WINDOW_FIRST_OUTPUT;
      if (window_start_cycle < 0 || window < WINDOW_MIN_CYCLES) begin
        fail($sformatf("steady window of %0d cycles is shorter than %0d", window, WINDOW_MIN_CYCLES));
      end
      $display("FIGURE window_cycles %0d", window);
      $display("FIGURE output_samples %0d", outputs);
      if (window > 2 * outputs) begin
        fail($sformatf("%0d outputs in %0d cycles", outputs, window));
      end
    end
    if (test_name == "latency") begin
      if (latency_cycles < 0) begin
        fail("no output after the marked sample");
      end
      $display("FIGURE latency_cycles %0d", latency_cycles);
      if (latency_cycles > LATENCY_LIMIT) begin
        fail($sformatf("latency of %0d cycles is above %0d", latency_cycles, LATENCY_LIMIT));
      end
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN
  initial begin
    string stim_path;
    string expect_path;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_failures=%d", max_failures));

    for (int i = 0; i < STIM_WORDS; i++) begin
      stim[i] = UNLOADED;
      sample_round[i] = 0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected[i] = UNLOADED;
    end
    for (int g = 0; g < GROUPS; g++) begin
      credit_count[g] = 0;
      credits_received[g] = 0;
      paid_round[g] = 0;
      group_rounds[g] = 0;
      ignore_until[g] = -1;
      quiet_from[g] = 1;
      quiet_to[g] = 0;
      credit_relaxed[g] = 1'b0;
    end
    clear_queues();
    stim_path = {"tests/cases/", case_name, ".stim.hex"};
    expect_path = {"tests/cases/", case_name, ".expect.hex"};
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);

    // both resets from the start
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start_core_reset(8, 1'b0, 1'b0, 1'b0);
    wait_cycles(2);
    checks_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_core_reset();
    repeat (4) @(negedge ring_clk);

    if (stim[0] == UNLOADED || expected[0] == UNLOADED) begin
      fail($sformatf("case files %s and %s are missing or empty", stim_path, expect_path));
    end
    check_id();
    if (test_name == "commit_rules") begin
      check_registers();
    end
    if (test_name == "ring_reset") begin
      ring_reset_sweep();
      sweep_ring_resets = 1'b1;
    end

    checking = 1'b1;
    run_case(0);
    finish_case();
    if (test_name == "commit_rules") begin
      sparse_plans();
    end
    if (test_name == "core_reset") begin
      status_sweep();
    end
    if (pulses != 0) begin
      $display("%0d core reset pulses in scan mode, %0d cut commands done again by the core", pulses, pulse_repeats);
    end
    if (sweep_ring_resets) begin
      $display("commits of the case: %0d armed by the interrupted command, %0d committed again", sweep_armed,
               sweep_recommitted);
    end
    $display("%0d samples sent, %0d outputs checked in %0d sections, %0d core resets after the first",
             samples_sent, outputs_checked, section_number + 1, reset_count - 1);
    report_figures();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
