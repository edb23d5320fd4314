// Node scheduler: plans and swaps, readiness, the one-cycle pick and the read command bus.
module sfb_scheduler
  import sfb_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RING COMMANDS
  input  logic                   command_request,
  input  logic                   command_commit,
  input  logic                   command_clear,
  input  logic [GROUPS-1:0]      command_divided,
  input  logic [BINS-1:0]        command_enabled,
  output logic                   command_accept,
  output logic [STATUS_BITS-1:0] status_word,

  // INPUT BUFFER
  input  logic                   strobe,
  input  logic                   bus_valid,
  input  logic [5:0]             bus_bin,
  input  logic [BINS*6-1:0]      fifo_fill,
  input  logic                   fifo_underflow,
  input  logic                   fifo_overflow,
  output logic [BINS-1:0]        plan_enabled,
  output logic [BINS-1:0]        shadow_enabled,
  output logic                   strobe_ready,

  // COARSE BUFFER
  input  logic [GROUPS-1:0]      coarse_ready,
  input  logic                   coarse_underflow,
  output logic [GROUPS-1:0]      coarse_drop,

  // READ COMMANDS AND CLAIMS
  output logic                   read_valid,
  output logic                   read_first,
  output logic [1:0]             read_source,
  output logic [5:0]             read_bin,
  output logic [2:0]             read_coarse,
  output logic                   round_level2,
  output logic [3:0]             round_node,
  output logic [3:0]             round_phase,
  output logic [3:0]             round_depth,
  output logic [7:0]             claim_fifo,
  output logic [7:0]             claim_coarse,

  // CREDITS
  output logic [3:0]             in_credit
);

  localparam int NODES = GROUPS + 1;
  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

  // SEQUENCER STATE
  logic       read_valid_q;
  logic       read_first_q;
  logic [2:0] read_input_q;
  logic       round_level2_q;
  logic [3:0] round_node_q;
  logic [7:0] claim_fifo_q;
  logic [7:0] claim_coarse_q;
  logic       round_old_q;

  // PLAN REGISTERS
  logic [GROUPS-1:0] shadow_divided_q;
  logic [BINS-1:0]   shadow_enabled_q;
  logic [GROUPS-1:0] old_divided_q;
  logic [BINS-1:0]   old_enabled_q;
  logic [GROUPS-1:0] new_divided_q;
  logic [BINS-1:0]   new_enabled_q;
  logic              armed_q;
  logic              swap_q;
  logic              strobe_acts;
  logic              commit_legal;

  assign strobe_acts = strobe & armed_q & ~swap_q;
  assign strobe_ready = armed_q & ~swap_q;
  assign plan_enabled = new_enabled_q;
  assign shadow_enabled = shadow_enabled_q;

  logic shadow_clk;
  logic plan_clk;

  sfb_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(commit_legal),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  sfb_clock_gate u_plan_gate (
    .clk(clk),
    .enable(strobe_acts),
    .scan_en(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_divided_q <= '0;
      shadow_enabled_q <= '0;
    end else begin
      shadow_divided_q <= command_divided;
      shadow_enabled_q <= command_enabled;
    end
  end

  // ACTIVE NODES
  logic [GROUPS-1:0] old_active;
  logic [GROUPS-1:0] new_active;
  logic [GROUPS-1:0] shadow_active;
  logic [GROUPS-1:0] shadow_source;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      old_active[c] = old_divided_q[c] & |old_enabled_q[BRANCHES * c +: BRANCHES];
      new_active[c] = new_divided_q[c] & |new_enabled_q[BRANCHES * c +: BRANCHES];
      shadow_active[c] = shadow_divided_q[c] & |shadow_enabled_q[BRANCHES * c +: BRANCHES];
      shadow_source[c] = shadow_active[c] | (~shadow_divided_q[c] & shadow_enabled_q[BRANCHES * c + 4]);
    end
  end

  // STROBE REFERENCES
  // The bins whose counts give R1 and R2 depend on the plan alone, so they are found
  // from the armed plan and stored with it, off the path of the strobe.
  logic [2:0] shadow_lowest [GROUPS];
  logic [5:0] shadow_reference;
  logic       shadow_reference_node;
  logic       shadow_reference_wide;

  always_comb begin
    shadow_reference = '0;
    shadow_reference_node = 1'b0;
    shadow_reference_wide = 1'b0;
    for (int c = GROUPS - 1; c >= 0; c--) begin
      shadow_lowest[c] = '0;
      for (int k = BRANCHES - 1; k >= 0; k--) begin
        if (shadow_enabled_q[BRANCHES * c + k]) begin
          shadow_lowest[c] = 3'(k);
        end
      end
      if (shadow_source[c]) begin
        shadow_reference = {3'(c), shadow_lowest[c]};
        shadow_reference_node = shadow_active[c];
        shadow_reference_wide = ~shadow_active[c];
      end
    end
  end

  // The old plan takes the current one while the armed plan becomes current.
  logic [2:0] new_lowest_q [GROUPS];    // lowest enabled bin of each group
  logic [5:0] reference_q;              // bin whose count gives R2
  logic       reference_node_q;
  logic       reference_wide_q;

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_divided_q <= '0;
      old_enabled_q <= '0;
      new_divided_q <= '0;
      new_enabled_q <= '0;
      for (int c = 0; c < GROUPS; c++) begin
        new_lowest_q[c] <= '0;
      end
      reference_q <= '0;
      reference_node_q <= 1'b0;
      reference_wide_q <= 1'b0;
    end else begin
      old_divided_q <= new_divided_q;
      old_enabled_q <= new_enabled_q;
      new_divided_q <= shadow_divided_q;
      new_enabled_q <= shadow_enabled_q;
      for (int c = 0; c < GROUPS; c++) begin
        new_lowest_q[c] <= shadow_lowest[c];
      end
      reference_q <= shadow_reference;
      reference_node_q <= shadow_reference_node;
      reference_wide_q <= shadow_reference_wide;
    end
  end

  // SWAP COUNTERS
  logic [8:0]        level2_rounds_q;          // R2, old rounds left at level two
  logic              level2_old_q;             // R2 above zero
  logic [GROUPS-1:0] node_old;                 // R1 above zero
  logic signed [7:0] backlog [GROUPS];         // coarse samples not yet claimed by level two
  // PLAN OF EACH NODE
  logic [7:0]        node_bins [GROUPS];
  logic [GROUPS-1:0] node_active;
  logic [GROUPS-1:0] node_new_only;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      if (node_old[c]) begin
        node_bins[c] = old_enabled_q[BRANCHES * c +: BRANCHES];
        node_active[c] = old_active[c];
      end else begin
        node_bins[c] = new_enabled_q[BRANCHES * c +: BRANCHES];
        node_active[c] = new_active[c];
      end
      node_new_only[c] = ~old_active[c] & new_active[c];
    end
  end

  // PLAN OF LEVEL TWO
  logic [GROUPS-1:0] old_wide;
  logic [GROUPS-1:0] new_wide;
  logic [GROUPS-1:0] level2_coarse;
  logic [GROUPS-1:0] level2_wide;
  logic              level2_any;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      old_wide[c] = ~old_divided_q[c] & old_enabled_q[BRANCHES * c + 4];
      new_wide[c] = ~new_divided_q[c] & new_enabled_q[BRANCHES * c + 4];
    end
  end

  assign level2_coarse = level2_old_q ? old_active : new_active;
  assign level2_wide = level2_old_q ? old_wide : new_wide;
  assign level2_any = level2_old_q ? |old_enabled_q : |new_enabled_q;

  // FIFO FILLS
  logic [5:0]      fill [BINS];
  logic [BINS-1:0] stored;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      fill[b] = fifo_fill[6 * b +: 6];
      stored[b] = fill[b][5];
    end
  end

  // READINESS
  logic signed [9:0] lead [GROUPS];
  logic [GROUPS-1:0] bins_stored;
  logic [GROUPS-1:0] dropped;
  logic [GROUPS-1:0] ready_next;
  logic [GROUPS-1:0] due_next;
  logic [GROUPS-1:0] wide_stored;
  logic              level2_start_next;
  logic [GROUPS-1:0] ready_q;
  logic [GROUPS-1:0] due_q;
  logic [5:0]        due_key_q [GROUPS];    // lead + 32, ordered for due nodes
  logic              level2_start_q;
  logic              running_q;
  logic              booked;
  logic [GROUPS-1:0] wide_met;
  logic [GROUPS-1:0] wide_ahead;
  logic [3:0]        level2_nodes;
  logic [1:0]        wide_extra;    // samples beyond the first that a wide bin on a node phase holds

  // Node samples on a wide bin's phase can hold its samples up on the bus by a whole burst of
  // node rounds, up to seven samples a node, so the wide bin holds one more sample for each
  // 16 cycles of such a burst.
  always_comb begin
    level2_nodes = '0;
    for (int c = 0; c < GROUPS; c++) begin
      level2_nodes = level2_nodes + {3'd0, level2_coarse[c]};
    end
    if (level2_nodes <= 4'd2) begin
      wide_extra = 2'd1;
    end else if (level2_nodes <= 4'd4) begin
      wide_extra = 2'd2;
    end else begin
      wide_extra = 2'd3;
    end
  end

  // Once level two runs only the new plan, it reads no result of a node that this plan does
  // not run. Such a node's old rounds still run, to empty its FIFOs and end the swap, but they
  // take no due slot and their results are dropped.
  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      lead[c] = 10'(backlog[c]);
      if (node_new_only[c]) begin
        lead[c] = lead[c] + $signed({1'b0, level2_rounds_q});
      end
      bins_stored[c] = &(stored[BRANCHES * c +: BRANCHES] | ~node_bins[c]);
      dropped[c] = ~level2_old_q & ~new_active[c];
      ready_next[c] = node_active[c] & (bins_stored[c] | dropped[c]) & (lead[c] <= 10'(READY_LEAD));
      due_next[c] = running_q & node_active[c] & ~dropped[c]
                    & ((bins_stored[c] & (lead[c] <= 10'(DUE_LEAD))) | (lead[c] <= 10'(FORCE_LEAD)));
      wide_stored[c] = stored[BRANCHES * c + 4];
      wide_ahead[c] = wide_stored[c] & (~wide_met[c] | (fill[BRANCHES * c + 4][4:0] >= {3'd0, wide_extra}));
    end
    level2_start_next = level2_any & (&(coarse_ready | ~level2_coarse)) & (&(wide_ahead | ~level2_wide)) & booked;
  end

  assign coarse_drop = dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      due_q <= '0;
      for (int c = 0; c < GROUPS; c++) begin
        due_key_q[c] <= '0;
      end
      level2_start_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      due_q <= due_next;
      for (int c = 0; c < GROUPS; c++) begin
        due_key_q[c] <= 6'(lead[c] + 10'sd32);
      end
      level2_start_q <= level2_start_next;
    end
  end

  // START WAIT
  // Level two starts START_WAIT cycles after its sources hold data. Its level-one slots then
  // fall one cycle after a node's rounds are ready, when they arrive on the phase of the last
  // source's first round, so the round is written before level two reads it.
  logic [1:0] start_wait_q;
  logic       start_waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait_q <= '0;
    end else if (running_q || !level2_start_q) begin
      start_wait_q <= '0;
    end else if (!start_waited) begin
      start_wait_q <= start_wait_q + 2'd1;
    end
  end

  assign start_waited = start_wait_q == 2'(START_WAIT);

  // SLOTS
  logic [3:0]        frame_q;           // cycles since the last level-two round started
  logic              block_q;           // readiness predates the strobe of the last cycle
  logic              free_q;            // no read of a running round follows this cycle
  logic [GROUPS-1:0] just_before_q;     // node whose round reads its last input now
  logic              level2_slot;
  logic              level2_stop;
  logic              level2_pick;
  logic              level1_window;
  logic [GROUPS-1:0] candidates;

  // Level two starts only when no level-one node is ready or due, so the two picks of a
  // free cycle never meet.
  assign candidates = ready_q & ~just_before_q;
  assign level2_slot = running_q & (frame_q == 4'd0);
  assign level2_stop = level2_slot & ~level2_any;
  assign level2_pick = (level2_slot & level2_any)
                       | (~running_q & free_q & ~block_q & level2_start_q & start_waited & ~|candidates & ~|due_q);
  assign level1_window = free_q & ~block_q & (~running_q | (frame_q == 4'd8));

  // LEVEL-ONE PICK
  logic [GROUPS-1:0] after_last_q;      // nodes that follow the last one picked
  logic [GROUPS-1:0] first_due;
  logic [GROUPS-1:0] pool;
  logic [GROUPS-1:0] pick;
  logic [2:0]        pick_node;
  logic              pick_any;
  logic              level1_pick;

  // The due node with the lowest lead goes first, the lower index among equal leads.
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      first_due[i] = due_q[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (j < i) begin
          first_due[i] = first_due[i] & (~due_q[j] | (due_key_q[i] < due_key_q[j]));
        end else if (j > i) begin
          first_due[i] = first_due[i] & (~due_q[j] | (due_key_q[i] <= due_key_q[j]));
        end
      end
    end
  end

  always_comb begin
    pool = (|(candidates & after_last_q)) ? (candidates & after_last_q) : candidates;
    if (|due_q) begin
      pick = first_due;
    end else begin
      pick = pool & (~pool + 1'b1);
    end
    pick_node = '0;
    for (int c = 0; c < GROUPS; c++) begin
      if (pick[c]) begin
        pick_node = 3'(c);
      end
    end
  end

  // Some node is picked whenever one is due or a candidate, which is known before the
  // comparisons above settle. The clock gates of the round registers take this early form.
  assign pick_any = (|due_q) | (|candidates);
  assign level1_pick = level1_window & pick_any;

  // NODE COUNTERS
  logic [3:0] phase_q [NODES];
  logic [3:0] depth_q [NODES];
  logic       claim_level1;
  logic       claim_level2;
  logic [2:0] claim_node;

  assign claim_level1 = read_first_q & ~round_level2_q;
  assign claim_level2 = read_first_q & round_level2_q;
  assign claim_node = round_node_q[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        phase_q[n] <= '0;
        depth_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < GROUPS; n++) begin
        if (claim_level1 && claim_node == 3'(n)) begin
          phase_q[n] <= (phase_q[n] == LAST_TAP) ? 4'd0 : phase_q[n] + 4'd1;
          depth_q[n] <= (depth_q[n] == LAST_TAP) ? LAST_TAP : depth_q[n] + 4'd1;
        end else if (strobe_acts && !new_active[n] && shadow_active[n]) begin
          phase_q[n] <= '0;
          depth_q[n] <= '0;
        end
      end
      if (claim_level2) begin
        phase_q[LEVEL2_NODE] <= (phase_q[LEVEL2_NODE] == LAST_TAP) ? 4'd0 : phase_q[LEVEL2_NODE] + 4'd1;
        depth_q[LEVEL2_NODE] <= (depth_q[LEVEL2_NODE] == LAST_TAP) ? LAST_TAP : depth_q[LEVEL2_NODE] + 4'd1;
      end else if (level2_stop) begin
        phase_q[LEVEL2_NODE] <= '0;
        depth_q[LEVEL2_NODE] <= '0;
      end
    end
  end

  // LEVEL-ONE BOOKINGS
  // While level two is stopped, each node's first round books a level-one slot of the running
  // pitch when it becomes ready. A round ready less than 16 cycles after the last booked slot
  // meets the rounds booked before it. The samples of rounds that meet may come in another order
  // in later periods, so that all of them are ready only as late as the last, and then queue for
  // one level-one slot in 16 cycles. The group's last slot is therefore booked 16 cycles for each
  // earlier round of the group after the last round's ready cycle. Level two starts no earlier
  // than BOOKED_START cycles after the last booked slot, which gives the round booked last the
  // lead of a node that arrived alone.
  logic [GROUPS-1:0] first_ready;
  logic              booking;
  logic              booking_meets;
  logic [2:0]        booked_rounds_q;    // rounds of the last group, up to seven
  logic [7:0]        booked_q;           // cycles until the bookings allow level two to start

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      first_ready[c] = ready_next[c] & ~ready_q[c] & (backlog[c] < 8'sd8) & ~dropped[c];
    end
  end

  assign booking = ~running_q & (|first_ready);
  assign booking_meets = booked_q > 8'(BOOKED_START - 16);
  assign booked = booked_q == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      booked_rounds_q <= '0;
      booked_q <= '0;
    end else if (booking && booking_meets) begin
      booked_rounds_q <= (booked_rounds_q == 3'd7) ? 3'd7 : booked_rounds_q + 3'd1;
      booked_q <= 8'(BOOKED_START - 1) + {1'b0, booked_rounds_q, 4'b0000};
    end else if (booking) begin
      booked_rounds_q <= 3'd1;
      booked_q <= 8'(BOOKED_START - 1);
    end else if (!booked) begin
      booked_q <= booked_q - 8'd1;
    end
  end

  // WIDE BINS BEHIND NODE ROUNDS
  // While level two is stopped, the scheduler marks the cycles of the 16-cycle pitch in which a
  // node's sample was on the bus. A wide bin with a sample in a marked cycle can be held up there
  // by node rounds once level two runs, so it must hold more than one sample before the start.
  logic [3:0]        bus_phase_q;
  logic [15:0]       node_phases_q;
  logic [GROUPS-1:0] wide_met_q;
  logic              bus_node;
  logic              bus_wide;

  assign bus_node = bus_valid & (bus_bin[2:0] != 3'd4);
  assign bus_wide = bus_valid & (bus_bin[2:0] == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_phase_q <= '0;
      node_phases_q <= '0;
      wide_met_q <= '0;
    end else begin
      bus_phase_q <= bus_phase_q + 4'd1;
      if (running_q) begin
        node_phases_q <= '0;
        wide_met_q <= '0;
      end else begin
        if (bus_node) begin
          node_phases_q[bus_phase_q] <= 1'b1;
        end
        if (bus_wide && node_phases_q[bus_phase_q]) begin
          wide_met_q[bus_bin[5:3]] <= 1'b1;
        end
      end
    end
  end

  assign wide_met = wide_met_q;

  // OLD ROUNDS AT THE STROBE
  // R1 is the unclaimed count of a node's lowest enabled bin. R2 comes from the lowest
  // coarse bin with a source: its wide bin's count, or its node's backlog plus 8 x R1.
  // Both leave out the claim of this cycle, which the registered counts do not show yet.
  logic [5:0]        lowest_fill [GROUPS];
  logic [GROUPS-1:0] lowest_stored;
  logic [GROUPS-1:0] claimed_now;
  logic [5:0]        old_rounds_load [GROUPS];

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      lowest_fill[c] = fill[BRANCHES * c + int'(new_lowest_q[c])];
      lowest_stored[c] = lowest_fill[c][5];
      claimed_now[c] = claim_level1 & (claim_node == 3'(c));
      if (new_active[c] && lowest_fill[c][5]) begin
        old_rounds_load[c] = {1'b0, lowest_fill[c][4:0]} + {5'd0, ~claimed_now[c]};
      end else begin
        old_rounds_load[c] = '0;
      end
    end
  end

  logic [5:0]         reference_fill;
  logic [2:0]         reference_group;
  logic               reference_level1_claimed;
  logic               reference_level2_claimed;
  logic [5:0]         reference_count;
  logic signed [10:0] level2_total;
  logic [8:0]         level2_rounds_load;
  logic               old_startable;

  // A stopped level two takes old rounds only if the old plan meets its start condition, counting
  // the rounds that the nodes' stored samples will give. Otherwise level two would never start on
  // the old plan, and the swap would wait for it for ever.
  logic [GROUPS-1:0] old_rounds_one;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      old_rounds_one[c] = (backlog[c] >= 8'sd8) | lowest_stored[c];
    end
    old_startable = running_q;
    if (!running_q) begin
      old_startable = (&(old_rounds_one | ~new_active)) & (&(wide_ahead | ~new_wide));
    end
  end

  assign reference_fill = fill[reference_q];
  assign reference_group = reference_q[5:3];
  assign reference_level1_claimed = claimed_now[reference_group];
  assign reference_level2_claimed = claim_level2 & (claim_fifo_q[reference_group] | claim_coarse_q[reference_group]);

  always_comb begin
    reference_count = reference_fill[5] ? {1'b0, reference_fill[4:0]} + 6'd1 : 6'd0;
    level2_total = '0;
    if (reference_node_q) begin
      // a round claimed in this cycle counts as eight even if it found its bins empty
      if (!reference_fill[5] && reference_level1_claimed) begin
        reference_count = 6'd1;
      end
      level2_total = 11'(backlog[reference_group]) + $signed({2'b0, reference_count, 3'b000});
    end else if (reference_wide_q) begin
      level2_total = $signed({5'b0, reference_count});
    end
    level2_total = level2_total - $signed({10'b0, reference_level2_claimed});
    if (!old_startable) begin
      level2_total = '0;
    end
    level2_rounds_load = (level2_total > 0) ? level2_total[8:0] : '0;
  end

  // SWAP
  logic rounds_left;

  assign rounds_left = level2_old_q | (|node_old);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      block_q <= 1'b0;
    end else begin
      swap_q <= strobe_acts | (swap_q & rounds_left);
      block_q <= strobe_acts;
    end
  end

  // Rounds left at level two
  logic level2_clk;

  sfb_clock_gate u_level2_gate (
    .clk(clk),
    .enable(strobe_acts || (claim_level2 && level2_old_q)),
    .scan_en(scan_en),
    .gated_clk(level2_clk)
  );

  always_ff @(posedge level2_clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_rounds_q <= '0;
      level2_old_q <= 1'b0;
    end else if (strobe_acts) begin
      level2_rounds_q <= level2_rounds_load;
      level2_old_q <= level2_total > 0;
    end else begin
      level2_rounds_q <= level2_rounds_q - 9'd1;
      level2_old_q <= level2_rounds_q != 9'd1;
    end
  end

  // Rounds left and backlog of each node
  // Each node's counters load on a condition of their own, so each node has its own two gates.
  for (genvar c = 0; c < GROUPS; c++) begin : g_node
    logic              rounds_clk;
    logic              backlog_clk;
    logic [5:0]        old_rounds_q;    // R1
    logic              node_old_q;
    logic signed [7:0] backlog_q;

    sfb_clock_gate u_rounds_gate (
      .clk(clk),
      .enable(strobe_acts || (claimed_now[c] && node_old_q)),
      .scan_en(scan_en),
      .gated_clk(rounds_clk)
    );

    sfb_clock_gate u_backlog_gate (
      .clk(clk),
      .enable(claimed_now[c] || (claim_level2 && claim_coarse_q[c] && backlog_q != -8'(DEFICIT_LIMIT))
              || (dropped[c] && backlog_q != '0)),
      .scan_en(scan_en),
      .gated_clk(backlog_clk)
    );

    always_ff @(posedge rounds_clk or negedge rst_n) begin
      if (!rst_n) begin
        old_rounds_q <= '0;
        node_old_q <= 1'b0;
      end else if (strobe_acts) begin
        old_rounds_q <= old_rounds_load[c];
        node_old_q <= old_rounds_load[c] != '0;
      end else begin
        old_rounds_q <= old_rounds_q - 6'd1;
        node_old_q <= old_rounds_q != 6'd1;
      end
    end

    always_ff @(posedge backlog_clk or negedge rst_n) begin
      if (!rst_n) begin
        backlog_q <= '0;
      end else if (dropped[c]) begin
        backlog_q <= '0;
      end else if (claimed_now[c]) begin
        backlog_q <= backlog_q + 8'sd8;
      end else begin
        backlog_q <= backlog_q - 8'sd1;
      end
    end

    assign node_old[c] = node_old_q;
    assign backlog[c] = backlog_q;
  end

  // LEVEL TWO RUNNING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      frame_q <= '0;
    end else begin
      if (level2_pick) begin
        running_q <= 1'b1;
        frame_q <= 4'd1;
      end else if (level2_stop) begin
        running_q <= 1'b0;
        frame_q <= '0;
      end else if (running_q) begin
        frame_q <= frame_q + 4'd1;
      end
    end
  end

  // ROUND DESCRIPTOR
  logic       round_start;
  logic [3:0] start_node;
  logic [7:0] start_fifo;
  logic [7:0] start_coarse;
  logic       start_old;

  assign round_start = level2_pick | level1_pick;

  always_comb begin
    if (level2_pick) begin
      start_node = 4'(LEVEL2_NODE);
      start_fifo = level2_wide;
      start_coarse = level2_coarse;
      start_old = level2_old_q;
    end else begin
      start_node = {1'b0, pick_node};
      start_fifo = '0;
      start_coarse = '0;
      start_old = |(pick & node_old);
      for (int c = 0; c < GROUPS; c++) begin
        start_fifo = start_fifo | (pick[c] ? node_bins[c] : 8'd0);
      end
    end
  end

  // READ COMMAND BUS
  logic       next_valid;
  logic       next_level2;
  logic [2:0] next_node;
  logic [2:0] next_input;
  logic [7:0] next_fifo;
  logic [7:0] next_coarse;
  logic [1:0] next_source;

  assign next_valid = round_start | (read_valid_q & (read_input_q != 3'd7));

  always_comb begin
    if (round_start) begin
      next_level2 = level2_pick;
      next_node = start_node[2:0];
      next_input = '0;
      next_fifo = start_fifo;
      next_coarse = start_coarse;
    end else begin
      next_level2 = round_level2_q;
      next_node = round_node_q[2:0];
      next_input = (read_valid_q && read_input_q != 3'd7) ? read_input_q + 3'd1 : read_input_q;
      next_fifo = claim_fifo_q;
      next_coarse = claim_coarse_q;
    end
    if (next_fifo[next_input]) begin
      next_source = next_level2 ? SOURCE_WIDE : SOURCE_NARROW;
    end else if (next_coarse[next_input]) begin
      next_source = SOURCE_COARSE;
    end else begin
      next_source = SOURCE_ZERO;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_input_q <= '0;
      read_source <= SOURCE_ZERO;
      read_bin <= '0;
      round_old_q <= 1'b0;
      free_q <= 1'b1;
      just_before_q <= '0;
    end else begin
      read_valid_q <= next_valid;
      free_q <= ~next_valid | (next_input == 3'd7);
      just_before_q <= '0;
      if (next_valid && next_input == 3'd7 && !next_level2) begin
        just_before_q[next_node] <= 1'b1;
      end
      read_first_q <= round_start;
      read_input_q <= next_input;
      read_source <= next_source;
      read_bin <= next_level2 ? {next_input, 3'd4} : {next_node, next_input};
      if (round_start) begin
        round_old_q <= start_old | strobe_acts;
      end else begin
        round_old_q <= round_old_q | strobe_acts;
      end
    end
  end

  // Round descriptor and claims, loaded at a round's start
  logic round_clk;
  logic after_last_clk;

  sfb_clock_gate u_round_gate (
    .clk(clk),
    .enable(round_start),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  sfb_clock_gate u_after_last_gate (
    .clk(clk),
    .enable(level1_pick),
    .scan_en(scan_en),
    .gated_clk(after_last_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_level2_q <= 1'b0;
      round_node_q <= '0;
      round_phase <= '0;
      round_depth <= '0;
      claim_fifo_q <= '0;
      claim_coarse_q <= '0;
    end else begin
      round_level2_q <= level2_pick;
      round_node_q <= start_node;
      claim_fifo_q <= start_fifo;
      claim_coarse_q <= start_coarse;
      if (level2_pick) begin
        round_phase <= phase_q[LEVEL2_NODE];
        round_depth <= depth_q[LEVEL2_NODE];
      end else begin
        round_phase <= phase_q[{1'b0, pick_node}];
        round_depth <= depth_q[{1'b0, pick_node}];
      end
    end
  end

  always_ff @(posedge after_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_q <= '0;
    end else begin
      after_last_q <= ~((pick << 1) - 1'b1);
    end
  end

  assign read_valid = read_valid_q;
  assign read_first = read_first_q;
  assign read_coarse = read_input_q;
  assign round_level2 = round_level2_q;
  assign round_node = round_node_q;
  assign claim_fifo = claim_fifo_q;
  assign claim_coarse = claim_coarse_q;

  // CREDITS
  logic       credit_valid;
  logic [2:0] credit_group;

  assign credit_valid = read_valid_q & (round_level2_q ? (read_source == SOURCE_WIDE) : (read_input_q == 3'd7));
  assign credit_group = round_level2_q ? read_input_q : round_node_q[2:0];

  sfb_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .credit_valid(credit_valid),
    .credit_group(credit_group),
    .credit_old(round_old_q),
    .strobe_acts(strobe_acts),
    .strobe_changed(new_divided_q ^ shadow_divided_q),
    .in_credit(in_credit)
  );

  // COMMANDS
  logic plan_legal;
  logic command_taken_q;
  logic command_take;
  logic commit_refused;
  logic clear;

  always_comb begin
    plan_legal = ~&command_divided;
    for (int c = 0; c < GROUPS; c++) begin
      if (command_divided[c]) begin
        plan_legal = plan_legal & ~command_enabled[BRANCHES * c + 4];
      end else begin
        plan_legal = plan_legal & ((command_enabled[BRANCHES * c +: BRANCHES] & 8'b1110_1111) == '0);
      end
    end
  end

  assign command_take = command_request & ~command_taken_q & ~swap_q & ~(strobe & armed_q);
  assign commit_legal = command_take & command_commit & plan_legal;
  assign commit_refused = command_take & command_commit & ~plan_legal;
  assign clear = command_take & command_clear;

  // STATUS
  logic refused_q;
  logic underflow_q;
  logic overflow_q;
  logic late_strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_taken_q <= 1'b0;
      command_accept <= 1'b0;
      armed_q <= 1'b0;
      refused_q <= 1'b0;
      underflow_q <= 1'b0;
      overflow_q <= 1'b0;
      late_strobe_q <= 1'b0;
    end else begin
      command_taken_q <= command_request & (command_taken_q | command_take);
      command_accept <= command_take;
      armed_q <= commit_legal | (armed_q & ~strobe_acts);
      refused_q <= commit_refused | (refused_q & ~commit_legal & ~clear);
      underflow_q <= fifo_underflow | coarse_underflow | (underflow_q & ~clear);
      overflow_q <= fifo_overflow | (overflow_q & ~clear);
      late_strobe_q <= (strobe & swap_q) | (late_strobe_q & ~clear);
    end
  end

  always_comb begin
    status_word = '0;
    status_word[STATUS_ARMED] = armed_q;
    status_word[STATUS_REFUSED] = refused_q;
    status_word[STATUS_SWAP] = swap_q;
    status_word[STATUS_RUNNING] = running_q;
    status_word[STATUS_UNDERFLOW] = underflow_q;
    status_word[STATUS_OVERFLOW] = overflow_q;
    status_word[STATUS_LATE_STROBE] = late_strobe_q;
  end

endmodule
