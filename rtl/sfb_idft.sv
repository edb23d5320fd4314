// Streaming 8-point IDFT that turns a round's eight inputs into its eight branch samples.
module sfb_idft
  import sfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic        read_first,
  input  logic [1:0]  read_source,
  input  logic        round_level2,
  input  logic [3:0]  round_node,
  input  logic [3:0]  round_phase,
  input  logic [3:0]  round_depth,
  input  logic [23:0] fifo_data,
  input  logic        fifo_zero,
  input  logic [31:0] coarse_data,
  input  logic        coarse_zero,
  output logic        branch_valid,
  output logic [23:0] branch_data,
  output logic [2:0]  branch_index,
  output logic        branch_level2,
  output logic [3:0]  branch_node,
  output logic [3:0]  branch_phase,
  output logic [3:0]  branch_depth,
  output logic        ahead_valid,
  output logic [3:0]  ahead_node,
  output logic [2:0]  ahead_index
);

  typedef struct packed {
    logic       level2;
    logic [3:0] node;
    logic [3:0] phase;
    logic [3:0] depth;
  } descriptor_t;

  // COMMAND DELAY
  logic [READ_LATENCY-1:0] valid_delay_q;
  logic [READ_LATENCY-1:0] first_delay_q;
  logic [1:0]              source_delay_q [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
      first_delay_q <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[READ_LATENCY-2:0], read_valid};
      first_delay_q <= {first_delay_q[READ_LATENCY-2:0], read_first};
    end
  end

  always_ff @(posedge clk) begin
    source_delay_q[0] <= read_source;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      source_delay_q[stage] <= source_delay_q[stage - 1];
    end
  end

  // ROUND DESCRIPTORS
  // A round's descriptor moves from the capture register to the pending one when its first input
  // reaches the accumulators, because the next round is captured eight cycles after it.
  descriptor_t round_q;
  descriptor_t pending_q;
  logic        round_clk;
  logic        pending_clk;

  sfb_clock_gate u_round_gate (
    .clk(clk),
    .enable(read_valid && read_first),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_q <= {round_level2, round_node, round_phase, round_depth};
  end

  // INPUT SELECT AND SCALING
  logic               input_valid;
  logic               input_first;
  logic [1:0]         input_source;
  logic [2:0]         input_index;
  logic [2:0]         input_count_q;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;

  assign input_valid = valid_delay_q[READ_LATENCY-1];
  assign input_first = first_delay_q[READ_LATENCY-1];
  assign input_source = source_delay_q[READ_LATENCY-1];
  assign input_index = input_first ? 3'd0 : input_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count_q <= '0;
    end else if (input_valid) begin
      input_count_q <= input_index + 3'd1;
    end
  end

  always_comb begin
    input_i = '0;
    input_q = '0;
    case (input_source)
      SOURCE_NARROW: begin
        if (!fifo_zero) begin
          input_i = 16'($signed(fifo_data[23:12]));
          input_q = 16'($signed(fifo_data[11:0]));
        end
      end
      SOURCE_WIDE: begin
        if (!fifo_zero) begin
          input_i = {fifo_data[23], fifo_data[23:12], 3'b000};
          input_q = {fifo_data[11], fifo_data[11:0], 3'b000};
        end
      end
      SOURCE_COARSE: begin
        if (!coarse_zero) begin
          input_i = coarse_data[31:16];
          input_q = coarse_data[15:0];
        end
      end
      default: begin
      end
    endcase
  end

  // PRE-ADDERS AND ROTATION
  localparam logic signed [14:0] ROOT_HALF = 15'sd11585;  // 2**14 / sqrt(2)

  logic               pipeline_clk;
  logic               scaled_valid_q;
  logic               term_valid_q;
  logic [2:0]         scaled_index_q;
  logic [2:0]         term_index_q;
  logic signed [15:0] scaled_i_q;
  logic signed [15:0] scaled_q_q;
  logic signed [16:0] plus_q;   // I + Q
  logic signed [16:0] minus_q;  // I - Q
  logic signed [15:0] term_i_q;
  logic signed [15:0] term_q_q;
  logic signed [30:0] rotated_plus_q;
  logic signed [30:0] rotated_minus_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      scaled_valid_q <= input_valid;
      term_valid_q <= scaled_valid_q;
    end
  end

  sfb_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(input_valid || scaled_valid_q),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    scaled_index_q <= input_index;
    scaled_i_q <= input_i;
    scaled_q_q <= input_q;
    plus_q <= 17'(input_i) + 17'(input_q);
    minus_q <= 17'(input_i) - 17'(input_q);
    term_index_q <= scaled_index_q;
    term_i_q <= scaled_i_q;
    term_q_q <= scaled_q_q;
    rotated_plus_q <= plus_q * ROOT_HALF;
    rotated_minus_q <= minus_q * ROOT_HALF;
  end

  // ACCUMULATORS
  // Each accumulator starts from half an output step, so the final rounding is a bit selection.
  logic               accumulator_clk;
  logic               last;
  logic signed [33:0] round_offset;
  logic signed [33:0] accumulator_i_q [8];
  logic signed [33:0] accumulator_q_q [8];
  logic signed [33:0] accumulated_i [8];
  logic signed [33:0] accumulated_q [8];

  assign last = term_valid_q && term_index_q == 3'd7;
  assign round_offset = round_q.level2 ? 34'sd524288 : 34'sd65536;

  // Input k adds u(k) * W(k * p mod 8) to branch p. The quarter turns of W exchange I and Q,
  // and the odd eighths take C * (I + Q) and C * (I - Q).
  always_comb begin
    logic [2:0]         twiddle;
    logic signed [33:0] whole_i;
    logic signed [33:0] whole_q;
    logic signed [33:0] magnitude_i;
    logic signed [33:0] magnitude_q;
    logic               negate_i;
    logic               negate_q;
    logic signed [33:0] start_i;
    logic signed [33:0] start_q;

    whole_i = 34'(term_i_q) <<< 14;
    whole_q = 34'(term_q_q) <<< 14;
    for (int p = 0; p < 8; p++) begin
      twiddle = 3'(term_index_q * 3'(p));
      case (twiddle[1:0])
        2'd0: begin
          magnitude_i = whole_i;
          magnitude_q = whole_q;
        end
        2'd1: begin
          magnitude_i = 34'(rotated_minus_q);
          magnitude_q = 34'(rotated_plus_q);
        end
        2'd2: begin
          magnitude_i = whole_q;
          magnitude_q = whole_i;
        end
        default: begin
          magnitude_i = 34'(rotated_plus_q);
          magnitude_q = 34'(rotated_minus_q);
        end
      endcase
      negate_i = twiddle[2] ^ twiddle[1];
      negate_q = twiddle[2];
      start_i = (term_index_q == 3'd0) ? round_offset : accumulator_i_q[p];
      start_q = (term_index_q == 3'd0) ? round_offset : accumulator_q_q[p];
      accumulated_i[p] = start_i + (magnitude_i ^ {34{negate_i}}) + 34'(negate_i);
      accumulated_q[p] = start_q + (magnitude_q ^ {34{negate_q}}) + 34'(negate_q);
    end
  end

  sfb_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(term_valid_q),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_i_q <= accumulated_i;
    accumulator_q_q <= accumulated_q;
  end

  // Descriptor of the round in the accumulators
  sfb_clock_gate u_pending_gate (
    .clk(clk),
    .enable(term_valid_q && term_index_q == 3'd0),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_q <= round_q;
  end

  // OUTPUT BUFFER
  logic        buffer_clk;
  logic        unload_start_q;
  logic        buffer_level2_q;
  logic [33:0] buffer_q [8];  // I and Q, 17 bits each
  logic [16:0] head_i;
  logic [16:0] head_q;

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end
    if (value < -17'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  sfb_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(last || unload_start_q || branch_valid),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  // The last entry has no shift input: it is read only by the first shift after its load.
  always_ff @(posedge buffer_clk) begin
    for (int p = 0; p < 7; p++) begin
      buffer_q[p] <= last ? {accumulated_i[p][33:17], accumulated_q[p][33:17]} : buffer_q[p + 1];
    end
    buffer_q[7] <= {accumulated_i[7][33:17], accumulated_q[7][33:17]};
    if (last) begin
      buffer_level2_q <= pending_q.level2;
    end
  end

  // Level two rounds three bits further
  assign head_i = buffer_level2_q ? 17'($signed(buffer_q[0][33:20])) : buffer_q[0][33:17];
  assign head_q = buffer_level2_q ? 17'($signed(buffer_q[0][16:3])) : buffer_q[0][16:0];

  always_ff @(posedge buffer_clk) begin
    branch_data <= {saturate(head_i), saturate(head_q)};
  end

  // BRANCH SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_start_q <= 1'b0;
      branch_valid <= 1'b0;
      branch_index <= '0;
      branch_level2 <= 1'b0;
      branch_node <= '0;
      branch_phase <= '0;
      branch_depth <= '0;
    end else begin
      unload_start_q <= last;
      if (unload_start_q) begin
        branch_valid <= 1'b1;
        branch_index <= '0;
        {branch_level2, branch_node, branch_phase, branch_depth} <= pending_q;
      end else if (branch_valid) begin
        branch_valid <= branch_index != 3'd7;
        branch_index <= branch_index + 3'd1;
      end
    end
  end

  // TAP WORD REQUEST
  // Requests start when input 7 arrives, three cycles (ENGINE_AHEAD) before branch 0 leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_node <= '0;
      ahead_index <= '0;
    end else begin
      if (input_valid && input_index == 3'd7) begin
        ahead_valid <= 1'b1;
        ahead_index <= '0;
        ahead_node <= pending_q.node;
      end else if (ahead_valid) begin
        ahead_valid <= ahead_index != 3'd7;
        ahead_index <= ahead_index + 3'd1;
      end
    end
  end

endmodule
