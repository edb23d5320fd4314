// Credit return: a pending count per coarse group, sent one a cycle with the groups in turn.
module sfb_credit
  import sfb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // RETURNED CREDITS
  input  logic              credit_valid,
  input  logic [2:0]        credit_group,
  input  logic              credit_old,      // read of the old plan of a swap

  // REGROUPING STROBE
  input  logic              strobe_acts,
  input  logic [GROUPS-1:0] strobe_changed,

  // MODULATOR PORT
  output logic [3:0]        in_credit
);

  // The strobe's port cycle is one before strobe_acts. Credits for a changed group stay
  // off in_credit up to the eighth cycle after the port cycle, which covers the
  // selections of the six cycles after strobe_acts.
  localparam logic [2:0] HOLD_CYCLES = 3'd6;
  localparam logic [5:0] RESET_CREDITS = 6'(FIFO_DEPTH);

  // RETURNS
  logic [GROUPS-1:0] changed_q;
  logic [GROUPS-1:0] returned;
  logic [GROUPS-1:0] dropped;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      returned[g] = credit_valid & (credit_group == 3'(g)) & ~(credit_old & changed_q[g]);
      dropped[g] = strobe_acts & strobe_changed[g];
    end
  end

  // ROUND-ROBIN SELECTION
  // The strobe masks the selected credit rather than the requests, which keeps the port
  // register off the path of the selection. A masked cycle sends nothing.
  logic [5:0]        pending_q [GROUPS];
  logic [2:0]        hold_q;
  logic [GROUPS-1:0] after_last_q;    // groups that follow the last one sent
  logic [GROUPS-1:0] request;
  logic [GROUPS-1:0] pool;
  logic [GROUPS-1:0] chosen;
  logic              send;
  logic [2:0]        send_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      request[g] = (pending_q[g] != '0) & ~((hold_q != '0) & changed_q[g]);
    end
    pool = (|(request & after_last_q)) ? (request & after_last_q) : request;
    chosen = pool & (~pool + 1'b1);
    send = |(chosen & ~dropped);
    send_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (chosen[g]) begin
        send_group = 3'(g);
      end
    end
  end

  // PENDING COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        pending_q[g] <= RESET_CREDITS;
      end
      hold_q <= '0;
      in_credit <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (dropped[g]) begin
          pending_q[g] <= '0;
        end else if (returned[g] && !(send && chosen[g])) begin
          pending_q[g] <= pending_q[g] + 6'd1;
        end else if (send && chosen[g] && !returned[g]) begin
          pending_q[g] <= pending_q[g] - 6'd1;
        end
      end
      if (strobe_acts) begin
        hold_q <= HOLD_CYCLES;
      end else if (hold_q != '0) begin
        hold_q <= hold_q - 3'd1;
      end
      in_credit <= {send, send_group};
    end
  end

  // GATED STATE
  logic changed_clk;
  logic sent_clk;

  sfb_clock_gate u_changed_gate (
    .clk(clk),
    .enable(strobe_acts),
    .scan_en(scan_en),
    .gated_clk(changed_clk)
  );

  sfb_clock_gate u_sent_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge changed_clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_q <= '0;
    end else begin
      changed_q <= strobe_changed;
    end
  end

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_q <= '0;
    end else begin
      after_last_q <= ~((chosen << 1) - 1'b1);
    end
  end

endmodule
