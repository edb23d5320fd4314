// Input bin buffers: modulator port registers, four bin SRAMs and the 64 bin FIFOs.
module sfb_input_buffer
  import sfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // MODULATOR PORT
  input  logic                  in_valid,
  input  logic [23:0]           in_data,
  input  logic [5:0]            in_bin,
  input  logic                  in_superframe,

  // PLANS
  input  logic [BINS-1:0]       plan_enabled,    // write-side plan
  input  logic [BINS-1:0]       shadow_enabled,
  input  logic                  strobe_ready,    // a strobe would act now
  output logic                  strobe,

  // READ COMMANDS AND CLAIMS
  input  logic                  read_valid,
  input  logic                  read_first,
  input  logic [1:0]            read_source,
  input  logic [5:0]            read_bin,
  input  logic                  round_level2,
  input  logic [2:0]            round_group,
  input  logic [7:0]            claim_fifo,
  output logic [23:0]           fifo_data,
  output logic                  fifo_zero,

  // FIFO STATE AND EVENTS
  output logic [BINS*6-1:0]     fifo_fill,
  output logic                  underflow,
  output logic                  overflow
);

  // Fills hold the signed sample count plus DEFICIT_LIMIT, so 0 is the deepest deficit,
  // 31 an empty FIFO and bit 5 set means that at least one sample is stored.
  localparam logic [5:0] FILL_EMPTY = 6'(DEFICIT_LIMIT);
  localparam logic [5:0] FILL_FULL = 6'(DEFICIT_LIMIT + FIFO_DEPTH);

  // PORT REGISTERS
  logic        port_valid_q;
  logic [5:0]  port_bin_q;
  logic        port_superframe_q;
  logic [23:0] port_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_bin_q <= '0;
      port_superframe_q <= 1'b0;
    end else begin
      port_valid_q <= in_valid;
      port_bin_q <= in_bin;
      port_superframe_q <= in_superframe;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= in_data;
  end

  assign strobe = port_valid_q & port_superframe_q;

  // CLAIMS
  logic [5:0]      fill_q [BINS];
  logic [4:0]      write_pointer_q [BINS];
  logic [BINS-1:0] claimed;
  logic [BINS-1:0] starved;
  logic [7:0]      round_zero;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      if (round_level2) begin
        claimed[b] = read_first & (b % BRANCHES == 4) & claim_fifo[b / BRANCHES];
      end else begin
        claimed[b] = read_first & (3'(b / BRANCHES) == round_group) & claim_fifo[b % BRANCHES];
      end
      starved[b] = claimed[b] & ~fill_q[b][5];
    end
  end

  // Level one claims one group and level two only the bins 8k+4, so each input k
  // collects the starved bins of its own row.
  always_comb begin
    for (int k = 0; k < BRANCHES; k++) begin
      round_zero[k] = 1'b0;
      for (int i = 0; i < BRANCHES; i++) begin
        if (round_level2) begin
          round_zero[k] = round_zero[k] | starved[BRANCHES * k + i];
        end else begin
          round_zero[k] = round_zero[k] | starved[BRANCHES * i + k];
        end
      end
    end
  end

  // WRITE DECISION
  logic       strobe_acts;
  logic       bin_enabled;
  logic [5:0] port_fill;
  logic [5:0] port_fill_claimed;
  logic       accept;
  logic       store;
  logic [4:0] write_slot;

  assign strobe_acts = strobe & strobe_ready;
  assign bin_enabled = strobe_acts ? shadow_enabled[port_bin_q] : plan_enabled[port_bin_q];
  assign port_fill = fill_q[port_bin_q];
  assign port_fill_claimed = (claimed[port_bin_q] && port_fill != '0) ? port_fill - 6'd1 : port_fill;
  assign accept = port_valid_q & bin_enabled & (port_fill != FILL_FULL);
  assign store = accept & (port_fill_claimed >= FILL_EMPTY);
  assign write_slot = write_pointer_q[port_bin_q];

  // FIFO STATE
  logic [BINS-1:0] fill_up;
  logic [BINS-1:0] fill_down;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      fill_up[b] = accept & (port_bin_q == 6'(b));
      fill_down[b] = claimed[b] & (fill_q[b] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BINS; b++) begin
        fill_q[b] <= FILL_EMPTY;
        write_pointer_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (fill_up[b] && !fill_down[b]) begin
          fill_q[b] <= fill_q[b] + 6'd1;
        end else if (fill_down[b] && !fill_up[b]) begin
          fill_q[b] <= fill_q[b] - 6'd1;
        end
        if (store && port_bin_q == 6'(b)) begin
          write_pointer_q[b] <= write_slot + 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      fifo_fill[6 * b +: 6] = fill_q[b];
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else begin
      underflow <= |starved;
      overflow <= port_valid_q & ~accept;
    end
  end

  // READ COMMAND
  // A claimed sample is the oldest one stored, so its slot follows from the write pointer
  // and the fill. Input 0 reads in its claim cycle, before the fill counts the claim.
  logic       fifo_read;
  logic [2:0] read_input;
  logic [4:0] read_slot;
  logic       read_zero;
  logic [7:0] round_zero_q;

  assign fifo_read = read_valid & (read_source == SOURCE_NARROW || read_source == SOURCE_WIDE);
  assign read_input = (read_source == SOURCE_NARROW) ? read_bin[2:0] : read_bin[5:3];
  assign read_slot = write_pointer_q[read_bin] - fill_q[read_bin][4:0] + (read_first ? 5'd31 : 5'd30);
  assign read_zero = read_first ? round_zero[read_input] : round_zero_q[read_input];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_zero_q <= '0;
    end else if (read_first) begin
      round_zero_q <= round_zero;
    end
  end

  // READ PIPELINE
  logic        stage1_zero_q;
  logic [1:0]  stage1_bank_q;
  logic        stage2_zero_q;
  logic [1:0]  stage2_bank_q;
  logic        stage3_zero_q;
  logic [1:0]  stage3_bank_q;
  logic [31:0] bank_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_zero_q <= 1'b0;
      stage1_bank_q <= '0;
      stage2_zero_q <= 1'b0;
      stage2_bank_q <= '0;
      stage3_zero_q <= 1'b0;
      stage3_bank_q <= '0;
      fifo_zero <= 1'b0;
    end else begin
      stage1_zero_q <= fifo_read & read_zero;
      stage1_bank_q <= read_bin[5:4];
      stage2_zero_q <= stage1_zero_q;
      stage2_bank_q <= stage1_bank_q;
      stage3_zero_q <= stage2_zero_q;
      stage3_bank_q <= stage2_bank_q;
      fifo_zero <= stage3_zero_q;
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= bank_data[stage3_bank_q][23:0];
  end

  // BIN SRAMS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sfb_sram_2p #(
      .DEPTH(512)
    ) u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(store && port_bin_q[5:4] == 2'(bank)),
      .write_address({port_bin_q[3:0], write_slot}),
      .write_data({8'b0, port_data_q}),
      .read_enable(fifo_read && !read_zero && read_bin[5:4] == 2'(bank)),
      .read_address({read_bin[3:0], read_slot}),
      .read_data(bank_data[bank])
    );
  end

endmodule
