// Reset synchronizer: asynchronous assertion, release after two clock edges.
module sfb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The tester drives the reset directly in scan mode.
  assign sync_rst_n = scan_mode ? rst_n : stage_q[1];

endmodule
