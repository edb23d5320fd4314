// Output stage: spreads each level-two round over sixteen cycles on the DAC bus.
module sfb_output
  import sfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LEVEL-TWO RESULTS
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic        result_level2,
  input  logic [2:0]  result_branch,

  // DAC BUS
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int ENTRIES = BRANCHES / 2;

  // ROUND START
  logic round_start;

  assign round_start = result_valid & result_level2 & (result_branch == 3'd0);

  // RESULT BUFFER
  // The line shifts only on level-two results, and a round's eight results come on consecutive
  // cycles. Result j leaves 2j cycles after result 0: up to result 4 it is then in entry j, and
  // once result 7 is in, the line stands still with result j in entry 8 - j. So four entries
  // are enough, and result 0 goes straight to the port register.
  logic        delay_clk;
  logic [31:0] delay_q [1:ENTRIES];

  sfb_clock_gate u_delay_gate (
    .clk(clk),
    .enable(result_valid & result_level2),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_q[1] <= result_data;
    for (int d = 2; d <= ENTRIES; d++) begin
      delay_q[d] <= delay_q[d - 1];
    end
  end

  // CADENCE
  logic [3:0]  step_q;    // cycles since result 0
  logic        emit;
  logic [31:0] buffered;

  assign emit = (step_q != 4'd0) & ~step_q[0];

  always_comb begin
    buffered = delay_q[1];
    for (int d = 2; d <= ENTRIES; d++) begin
      if (step_q[3:1] == 3'(d) || step_q[3:1] == 3'(BRANCHES - d)) begin
        buffered = delay_q[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      out_valid <= 1'b0;
    end else begin
      if (round_start) begin
        step_q <= 4'd1;
      end else if (step_q != 4'd0) begin
        step_q <= step_q + 4'd1;
      end
      out_valid <= round_start | emit;
    end
  end

  // PORT REGISTER
  logic data_clk;

  sfb_clock_gate u_data_gate (
    .clk(clk),
    .enable(round_start | emit),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= round_start ? result_data : buffered;
    end
  end

  // ROUND TIMING
  // The buffer holds its results only if each level-two round brings its eight results on
  // consecutive cycles and no level-two result comes in the next eight, so that rounds start
  // at least 16 cycles apart.
  assert property (@(posedge clk)
    (step_q != 4'd0 && !step_q[3]) |-> (result_valid && result_level2 && result_branch == step_q[2:0]));

  assert property (@(posedge clk)
    (result_valid && result_level2) |-> (step_q == 4'd0 ? result_branch == 3'd0 : !step_q[3]));

endmodule
