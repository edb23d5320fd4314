// Polyphase engine: tap banks, multipliers, adder tree and rounding for both levels.
module sfb_engine #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        branch_valid,
  input  logic [23:0] branch_data,
  input  logic [2:0]  branch_index,
  input  logic        branch_level2,
  input  logic [3:0]  branch_node,
  input  logic [3:0]  branch_phase,
  input  logic [3:0]  branch_depth,
  input  logic        ahead_valid,
  input  logic [3:0]  ahead_node,
  input  logic [2:0]  ahead_index,
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        result_level2,
  output logic [2:0]  result_node,
  output logic [2:0]  result_branch
);

  `include "sfb_coefficients.svh"

  localparam int PAIRS = (TAPS + 1) / 2;

  // TAP READ REQUEST
  // The read is issued one cycle after ahead_valid, so the tap words arrive together with the
  // registered branch sample and its coefficients.
  logic       request_valid_q;
  logic [6:0] request_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_word_q <= {ahead_node, ahead_index};
  end

  // CONTROL PIPELINE
  logic       operand_valid_q;
  logic       pair_valid_q;
  logic       total_valid_q;
  logic [6:0] operand_tag_q;  // level2, node, branch
  logic [6:0] pair_tag_q;
  logic [6:0] total_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
      result_valid <= 1'b0;
      operand_tag_q <= '0;
      pair_tag_q <= '0;
      total_tag_q <= '0;
      result_level2 <= 1'b0;
      result_node <= '0;
      result_branch <= '0;
    end else begin
      operand_valid_q <= branch_valid;
      pair_valid_q <= operand_valid_q;
      total_valid_q <= pair_valid_q;
      result_valid <= total_valid_q;
      operand_tag_q <= {branch_level2, branch_node[2:0], branch_index};
      pair_tag_q <= operand_tag_q;
      total_tag_q <= pair_tag_q;
      result_level2 <= total_tag_q[6];
      result_node <= total_tag_q[5:3];
      result_branch <= total_tag_q[2:0];
    end
  end

  // TAP BANKS AND MULTIPLIERS
  logic [PAIRS-1:0]   operand_clk;
  logic [23:0]        pair_sample [PAIRS];
  logic signed [25:0] product_i [TAPS];
  logic signed [25:0] product_q [TAPS];

  for (genvar s = 0; s < TAPS; s++) begin : g_tap
    localparam logic [4:0] BANK = 5'(s);

    logic [31:0]        read_data;
    logic [4:0]         offset;
    logic [3:0]         age;
    logic signed [13:0] coefficient_q;
    logic               take_new_q;
    logic               take_old_q;
    logic [23:0]        operand;

    sfb_sram_2p #(
      .DEPTH(256)
    ) u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_enable(branch_valid && branch_phase == BANK[3:0]),
      .write_address({1'b0, branch_node, branch_index}),
      .write_data({8'b0, branch_data}),
      .read_enable(request_valid_q),
      .read_address({1'b0, request_word_q}),
      .read_data(read_data)
    );

    // Tap age t = (phase - s) mod TAPS
    assign offset = {1'b0, branch_phase} - BANK;
    assign age = offset[4] ? offset[3:0] + 4'(TAPS) : offset[3:0];

    always_ff @(posedge operand_clk[s / 2]) begin
      coefficient_q <= sfb_coefficient(TAPS, int'({age, branch_index}));
      take_new_q <= (age == 4'd0);
      take_old_q <= (age != 4'd0) && (age <= branch_depth);
    end

    // Taps older than the node's start are zeroed at the operand rather than at the coefficient.
    // Their bank word may never have been written, and an unknown word times zero stays unknown
    // in a four-state simulation.
    assign operand = ({24{take_new_q}} & pair_sample[s / 2]) | ({24{take_old_q}} & read_data[23:0]);

    assign product_i[s] = $signed(operand[23:12]) * coefficient_q;
    assign product_q[s] = $signed(operand[11:0]) * coefficient_q;
  end

  // PAIR SUMS
  logic signed [26:0] pair_i [PAIRS];
  logic signed [26:0] pair_q [PAIRS];

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic               sum_clk;
    logic [23:0]        sample_q;
    logic signed [26:0] sum_i_q;
    logic signed [26:0] sum_q_q;

    sfb_clock_gate u_operand_gate (
      .clk(clk),
      .enable(branch_valid),
      .scan_en(scan_en),
      .gated_clk(operand_clk[i])
    );

    sfb_clock_gate u_sum_gate (
      .clk(clk),
      .enable(operand_valid_q),
      .scan_en(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge operand_clk[i]) begin
      sample_q <= branch_data;
    end

    assign pair_sample[i] = sample_q;

    if (2 * i + 1 < TAPS) begin : g_two
      always_ff @(posedge sum_clk) begin
        sum_i_q <= 27'(product_i[2 * i]) + 27'(product_i[2 * i + 1]);
        sum_q_q <= 27'(product_q[2 * i]) + 27'(product_q[2 * i + 1]);
      end
    end else begin : g_one
      always_ff @(posedge sum_clk) begin
        sum_i_q <= 27'(product_i[2 * i]);
        sum_q_q <= 27'(product_q[2 * i]);
      end
    end

    assign pair_i[i] = sum_i_q;
    assign pair_q[i] = sum_q_q;
  end

  // FINAL SUM
  // Five pair sums could need 30 bits, but with 12-bit samples and the generated tables the sum
  // stays within 25 bits, so the specification's 29 bits never wrap.
  logic               total_clk;
  logic signed [28:0] total_i;
  logic signed [28:0] total_q;
  logic signed [28:0] total_i_q;
  logic signed [28:0] total_q_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int i = 0; i < PAIRS; i++) begin
      total_i = total_i + 29'(pair_i[i]);
      total_q = total_q + 29'(pair_q[i]);
    end
  end

  sfb_clock_gate u_total_gate (
    .clk(clk),
    .enable(pair_valid_q),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i_q <= total_i;
    total_q_q <= total_q;
  end

  // ROUNDING
  // Nearest, ties upward, then limited to 16 bits
  function automatic logic [15:0] round_result(input logic signed [28:0] total, input logic level2);
    logic signed [22:0] half;
    logic signed [22:0] rounded;
    half = level2 ? 23'(total >>> 7) : 23'(total >>> 8);
    rounded = (half + 23'sd1) >>> 1;
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -23'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic result_clk;

  sfb_clock_gate u_result_gate (
    .clk(clk),
    .enable(total_valid_q),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {round_result(total_i_q, total_tag_q[6]), round_result(total_q_q, total_tag_q[6])};
  end

endmodule
