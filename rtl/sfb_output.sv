// Output stage: spreads each level-two round over sixteen cycles on the DAC bus.
module sfb_output
  import sfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LEVEL-TWO RESULTS
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic        result_level2,
  input  logic [2:0]  result_branch,

  // DAC BUS
  output logic        out_valid,
  output logic [31:0] out_data
);

  // ROUND START
  logic round_start;

  assign round_start = result_valid & result_level2 & (result_branch == 3'd0);

  // RESULT BUFFER
  // Result j of a round leaves 2j cycles after result 0, so it is taken from the entry that
  // holds the result of j cycles ago. Result 0 goes straight to the port register, which
  // makes the port register the buffer's eighth entry.
  logic [31:0] delay_q [1:BRANCHES - 1];

  always_ff @(posedge clk) begin
    delay_q[1] <= result_data;
    for (int d = 2; d <= BRANCHES - 1; d++) begin
      delay_q[d] <= delay_q[d - 1];
    end
  end

  // CADENCE
  logic [3:0]  step_q;    // cycles since result 0
  logic        emit;
  logic [31:0] buffered;

  assign emit = (step_q != 4'd0) & ~step_q[0];

  always_comb begin
    buffered = delay_q[BRANCHES - 1];
    for (int d = 1; d < BRANCHES - 1; d++) begin
      if (step_q[3:1] == 3'(d)) begin
        buffered = delay_q[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      if (round_start) begin
        step_q <= 4'd1;
      end else if (step_q != 4'd0) begin
        step_q <= step_q + 4'd1;
      end
      out_valid <= round_start | emit;
      if (round_start) begin
        out_data <= result_data;
      end else if (emit) begin
        out_data <= buffered;
      end
    end
  end

endmodule
