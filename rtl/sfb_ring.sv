// Register ring bank with plan staging and both clock-domain transfers.
module sfb_ring
  import sfb_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  // SERIAL RING
  input  logic                   ring_in_data,
  input  logic                   ring_in_frame,
  output logic                   ring_out_data,
  output logic                   ring_out_frame,

  // CORE SIDE
  output logic                   command_request,
  output logic                   command_commit,
  output logic                   command_clear,
  output logic [GROUPS-1:0]      command_divided,
  output logic [BINS-1:0]        command_enabled,
  input  logic                   command_accept,
  input  logic [STATUS_BITS-1:0] status_word
);

  // FRAME LAYOUT
  localparam int HOP_BITS = 4;
  localparam int WRITE_BIT = 4;
  localparam int ADDRESS_LAST = 7;
  localparam int DATA_FIRST = 8;
  localparam int INDEX_BITS = $clog2(FRAME_BITS + 1);

  // REGISTER ADDRESSES
  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_ENABLE_LO = 3'd1;
  localparam logic [2:0] ADDRESS_ENABLE_HI = 3'd2;
  localparam logic [2:0] ADDRESS_DIVIDED = 3'd3;
  localparam logic [2:0] ADDRESS_COMMAND = 3'd4;
  localparam logic [2:0] ADDRESS_STATUS = 3'd5;

  // The command is offered once the synchronized request has stayed high for four cycles after
  // the capture. The last of these was sampled from the ring two edges after the capture, so a
  // request that falls within two cycles of the capture is never offered.
  localparam logic [2:0] CONFIRM_AGE = 3'd4;

  // FRAME POSITION
  // The rest of a frame cut by a ring reset is taken as a new frame. It is shorter than 40 bits,
  // so it writes nothing.
  logic [INDEX_BITS-1:0] bit_index_q;   // index of the bit now on ring_in_data
  logic                  hop_zero_q;    // hop bits so far all zero, also the decrement borrow
  logic                  write_q;
  logic [2:0]            address_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bit_index_q <= '0;
    end else if (!ring_in_frame) begin
      bit_index_q <= '0;
    end else if (bit_index_q != INDEX_BITS'(FRAME_BITS)) begin
      bit_index_q <= bit_index_q + 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hop_zero_q <= 1'b1;
    end else if (!ring_in_frame) begin
      hop_zero_q <= 1'b1;
    end else if (bit_index_q < INDEX_BITS'(HOP_BITS)) begin
      hop_zero_q <= hop_zero_q & ~ring_in_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_q <= 1'b0;
      address_q <= '0;
    end else if (ring_in_frame) begin
      if (bit_index_q == INDEX_BITS'(WRITE_BIT)) begin
        write_q <= ring_in_data;
      end
      if (bit_index_q > INDEX_BITS'(WRITE_BIT) && bit_index_q <= INDEX_BITS'(ADDRESS_LAST)) begin
        address_q <= {ring_in_data, address_q[2:1]};
      end
    end
  end

  logic in_data_field;
  logic read_target;
  logic read_load;
  logic write_last;

  assign in_data_field = bit_index_q >= INDEX_BITS'(DATA_FIRST) && bit_index_q < INDEX_BITS'(FRAME_BITS);
  assign read_target = hop_zero_q && !write_q;
  assign read_load = ring_in_frame && read_target && bit_index_q == INDEX_BITS'(ADDRESS_LAST);
  assign write_last = ring_in_frame && hop_zero_q && write_q && bit_index_q == INDEX_BITS'(FRAME_BITS - 1);

  // REGISTER READ
  logic [31:0]            read_value;
  logic                   pending;
  logic                   write_refused_q;
  logic [STATUS_BITS-1:0] status_capture_q;
  logic [31:0]            staged_enabled_low_q;
  logic [31:0]            staged_enabled_high_q;
  logic [GROUPS-1:0]      staged_divided_q;

  always_comb begin
    case ({ring_in_data, address_q[2:1]})
      ADDRESS_ID: read_value = RING_ID_BASE + 32'(TAPS);
      ADDRESS_ENABLE_LO: read_value = staged_enabled_low_q;
      ADDRESS_ENABLE_HI: read_value = staged_enabled_high_q;
      ADDRESS_DIVIDED: read_value = {{(32 - GROUPS){1'b0}}, staged_divided_q};
      ADDRESS_STATUS: read_value = {23'd0, pending, write_refused_q, status_capture_q};
      default: read_value = '0;
    endcase
  end

  // DATA SHIFT
  // One register shifts in the write data and shifts out the read data.
  logic [31:0] shift_q;
  logic        shift_enable;
  logic        shift_clk;

  assign shift_enable = read_load || (ring_in_frame && in_data_field);

  sfb_clock_gate u_shift_gate (
    .clk(ring_clk),
    .enable(shift_enable),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (read_load) begin
      shift_q <= read_value;
    end else begin
      shift_q <= {ring_in_data, shift_q[31:1]};
    end
  end

  // RING OUTPUT
  logic ring_next_data;

  always_comb begin
    ring_next_data = ring_in_data;
    if (bit_index_q < INDEX_BITS'(HOP_BITS)) begin
      ring_next_data = ring_in_data ^ hop_zero_q;
    end else if (read_target && in_data_field) begin
      ring_next_data = shift_q[0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 1'b0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= ring_in_frame && ring_next_data;
      ring_out_frame <= ring_in_frame;
    end
  end

  // REGISTER WRITE
  // The write is applied in the cycle after bit 39, from the complete shift register.
  logic write_strobe_q;
  logic staging_write;
  logic write_accepted;
  logic enabled_low_write;
  logic enabled_high_write;
  logic divided_write;
  logic command_write;
  logic command_start;
  logic command_clear_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_strobe_q <= 1'b0;
    end else begin
      write_strobe_q <= write_last;
    end
  end

  assign staging_write = write_strobe_q && address_q >= ADDRESS_ENABLE_LO && address_q <= ADDRESS_COMMAND;
  assign write_accepted = staging_write && !pending;
  assign enabled_low_write = write_accepted && address_q == ADDRESS_ENABLE_LO;
  assign enabled_high_write = write_accepted && address_q == ADDRESS_ENABLE_HI;
  assign divided_write = write_accepted && address_q == ADDRESS_DIVIDED;
  assign command_write = write_accepted && address_q == ADDRESS_COMMAND;
  assign command_start = command_write && (shift_q[0] || shift_q[1]);
  assign command_clear_write = command_write && shift_q[1];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_refused_q <= 1'b0;
    end else if (staging_write && pending) begin
      write_refused_q <= 1'b1;
    end else if (command_clear_write) begin
      write_refused_q <= 1'b0;
    end
  end

  // PLAN STAGING
  // No reset here: a ring reset keeps the staged plan, so a transfer that it cuts short can never
  // carry a cleared plan to the core.
  logic       enabled_low_clk;
  logic       enabled_high_clk;
  logic       divided_clk;
  logic [1:0] staged_command_q;  // clear, commit

  sfb_clock_gate u_enabled_low_gate (
    .clk(ring_clk),
    .enable(enabled_low_write),
    .scan_en(scan_en),
    .gated_clk(enabled_low_clk)
  );

  sfb_clock_gate u_enabled_high_gate (
    .clk(ring_clk),
    .enable(enabled_high_write),
    .scan_en(scan_en),
    .gated_clk(enabled_high_clk)
  );

  sfb_clock_gate u_divided_gate (
    .clk(ring_clk),
    .enable(divided_write),
    .scan_en(scan_en),
    .gated_clk(divided_clk)
  );

  always_ff @(posedge enabled_low_clk) begin
    staged_enabled_low_q <= shift_q;
  end

  always_ff @(posedge enabled_high_clk) begin
    staged_enabled_high_q <= shift_q;
  end

  always_ff @(posedge divided_clk) begin
    staged_divided_q <= shift_q[GROUPS-1:0];
  end

  always_ff @(posedge ring_clk) begin
    if (command_start) begin
      staged_command_q <= shift_q[1:0];
    end
  end

  // COMMAND TRANSFER, RING SIDE
  // A ring reset leaves the transfer in its release phase, so pending stays high until the core's
  // acknowledge is seen low.
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_REQUEST,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t command_state_q;
  logic           ring_command_request_q;
  logic           command_acknowledge_synced;
  logic           core_command_acknowledge_q;

  sfb_sync #(
    .RESET_VALUE(1'b1)
  ) u_command_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_command_acknowledge_q),
    .q(command_acknowledge_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_state_q <= COMMAND_RELEASE;
      ring_command_request_q <= 1'b0;
    end else begin
      case (command_state_q)
        COMMAND_IDLE: begin
          if (command_start) begin
            command_state_q <= COMMAND_REQUEST;
          end
        end
        COMMAND_REQUEST: begin
          if (!ring_command_request_q && !command_acknowledge_synced) begin
            ring_command_request_q <= 1'b1;
          end else if (ring_command_request_q && command_acknowledge_synced) begin
            ring_command_request_q <= 1'b0;
            command_state_q <= COMMAND_RELEASE;
          end
        end
        default: begin
          if (!command_acknowledge_synced) begin
            command_state_q <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // STATUS TRANSFER, RING SIDE
  logic                   status_request_synced;
  logic                   core_status_request_q;
  logic                   ring_status_acknowledge_q;
  logic                   status_capture;
  logic [STATUS_BITS-1:0] status_hold_q;
  logic [1:0]             status_words_q;  // words received since the command transfer ended

  sfb_sync #(
    .RESET_VALUE(1'b0)
  ) u_status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_status_request_q),
    .q(status_request_synced)
  );

  assign status_capture = status_request_synced && !ring_status_acknowledge_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status_acknowledge_q <= 1'b0;
      status_capture_q <= '0;
    end else begin
      ring_status_acknowledge_q <= status_request_synced;
      if (status_capture) begin
        status_capture_q <= status_hold_q;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_words_q <= '0;
    end else if (command_state_q != COMMAND_IDLE) begin
      status_words_q <= '0;
    end else if (status_capture && status_words_q != 2'd2) begin
      status_words_q <= status_words_q + 1'b1;
    end
  end

  assign pending = command_state_q != COMMAND_IDLE || status_words_q != 2'd2;

  // COMMAND TRANSFER, CORE SIDE
  logic        command_request_synced;
  logic [2:0]  command_age_q;  // cycles of synchronized request since the capture
  logic        command_request_q;
  logic        command_capture_enable;
  logic        command_capture_clk;
  logic [73:0] command_capture_q;

  sfb_sync #(
    .RESET_VALUE(1'b0)
  ) u_command_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_command_request_q),
    .q(command_request_synced)
  );

  assign command_capture_enable = command_request_synced && command_age_q == '0;

  sfb_clock_gate u_command_capture_gate (
    .clk(clk),
    .enable(command_capture_enable),
    .scan_en(scan_en),
    .gated_clk(command_capture_clk)
  );

  always_ff @(posedge command_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_capture_q <= '0;
    end else begin
      command_capture_q <= {staged_command_q, staged_divided_q, staged_enabled_high_q, staged_enabled_low_q};
    end
  end

  // A request that falls before the confirmation withdraws the command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_age_q <= '0;
      command_request_q <= 1'b0;
      core_command_acknowledge_q <= 1'b0;
    end else if (!command_request_synced) begin
      command_age_q <= '0;
      command_request_q <= 1'b0;
      core_command_acknowledge_q <= 1'b0;
    end else if (command_request_q && command_accept) begin
      command_request_q <= 1'b0;
      core_command_acknowledge_q <= 1'b1;
    end else if (command_age_q != CONFIRM_AGE) begin
      command_age_q <= command_age_q + 1'b1;
    end else if (!core_command_acknowledge_q) begin
      command_request_q <= 1'b1;
    end
  end

  assign command_request = command_request_q;
  assign command_clear = command_capture_q[73];
  assign command_commit = command_capture_q[72];
  assign command_divided = command_capture_q[71:64];
  assign command_enabled = command_capture_q[63:0];

  // STATUS TRANSFER, CORE SIDE
  // After a reset the first request waits 16 cycles. A request that the reset cut off may still be
  // captured and acknowledged by the ring up to two ring_clk periods later, and that acknowledge
  // must be seen before a new request can start. The wait covers this for ring_clk periods up to
  // about 43 ns at the shortest clk period of any level (6.666 ns).
  logic [3:0] status_settle_q;
  logic       status_acknowledge_synced;
  logic       status_start;

  sfb_sync #(
    .RESET_VALUE(1'b1)
  ) u_status_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_status_acknowledge_q),
    .q(status_acknowledge_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_settle_q <= '0;
    end else if (status_settle_q != '1) begin
      status_settle_q <= status_settle_q + 1'b1;
    end
  end

  assign status_start = status_settle_q == '1 && !core_status_request_q && !status_acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status_request_q <= 1'b0;
    end else if (status_start) begin
      core_status_request_q <= 1'b1;
    end else if (status_acknowledge_synced) begin
      core_status_request_q <= 1'b0;
    end
  end

  // No reset: the word must not change under a capture by the ring while the core is in reset.
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_q <= status_word;
    end
  end

endmodule
