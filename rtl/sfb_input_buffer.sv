// Input bin buffers: modulator port registers, the bin SRAMs and the 64 bin FIFOs.
module sfb_input_buffer
  import sfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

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

  // SAMPLE ON THE BUS
  output logic                  bus_valid,
  output logic [5:0]            bus_bin,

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
  // The sample registers load only when a sample is offered. Every use of them waits for
  // port_valid_q, so they need not follow the port in the other cycles.
  logic        port_clk;
  logic        port_valid_q;
  logic [5:0]  port_bin_q;
  logic        port_superframe_q;
  logic [23:0] port_data_q;

  sfb_clock_gate u_port_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= in_valid;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bin_q <= '0;
      port_superframe_q <= 1'b0;
    end else begin
      port_bin_q <= in_bin;
      port_superframe_q <= in_superframe;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data_q <= in_data;
  end

  assign strobe = port_valid_q & port_superframe_q;
  assign bus_valid = port_valid_q;
  assign bus_bin = port_bin_q;

  // CLAIMS
  logic [5:0]      fill [BINS];
  logic [4:0]      write_pointer [BINS];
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
      starved[b] = claimed[b] & ~fill[b][5];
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
  assign port_fill = fill[port_bin_q];
  assign port_fill_claimed = (claimed[port_bin_q] && port_fill != '0) ? port_fill - 6'd1 : port_fill;
  assign accept = port_valid_q & bin_enabled & (port_fill != FILL_FULL);
  assign store = accept & (port_fill_claimed >= FILL_EMPTY);
  assign write_slot = write_pointer[port_bin_q];

  // FIFO STATE
  logic [BINS-1:0] fill_up;
  logic [BINS-1:0] fill_down;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      fill_up[b] = accept & (port_bin_q == 6'(b));
      fill_down[b] = claimed[b] & (fill[b] != '0);
    end
  end

  // BIN STATE
  // The fill's gate also opens in reset while the fill is not at its reset value. A simulation
  // that starts its registers at zero with the reset already low sees no reset edge, and only a
  // clock edge then gives the fill its reset value, which is not zero. Once there, the gate
  // stays shut for the rest of the reset.
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic       fill_clk;
    logic       pointer_clk;
    logic [5:0] fill_q;
    logic [4:0] write_pointer_q;

    sfb_clock_gate u_fill_gate (
      .clk(clk),
      .enable((fill_up[b] ^ fill_down[b]) | (~rst_n & (fill_q != FILL_EMPTY))),
      .scan_en(scan_en),
      .gated_clk(fill_clk)
    );

    sfb_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(store && port_bin_q == 6'(b)),
      .scan_en(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= FILL_EMPTY;
      end else begin
        fill_q <= fill_up[b] ? fill_q + 6'd1 : fill_q - 6'd1;
      end
    end

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
      end else begin
        write_pointer_q <= write_pointer_q + 5'd1;
      end
    end

    assign fill[b] = fill_q;
    assign write_pointer[b] = write_pointer_q;
    assign fifo_fill[6 * b +: 6] = fill_q;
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
  assign read_slot = write_pointer[read_bin] - fill[read_bin][4:0] + (read_first ? 5'd31 : 5'd30);
  assign read_zero = read_first ? round_zero[read_input] : round_zero_q[read_input];

  // ROUND ZEROS
  logic round_clk;

  sfb_clock_gate u_round_gate (
    .clk(clk),
    .enable(read_first),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_zero_q <= '0;
    end else begin
      round_zero_q <= round_zero;
    end
  end

  // READ PIPELINE
  // A bank holds the FIFOs of 16 bins in 512 words, or of 8 bins in 256 words.
  localparam int BANKS = BINS * FIFO_DEPTH / BANK_WORDS;
  localparam int BANK_BITS = $clog2(BANKS);

  logic                 stage1_zero_q;
  logic [BANK_BITS-1:0] stage1_bank_q;
  logic                 stage2_zero_q;
  logic [BANK_BITS-1:0] stage2_bank_q;
  logic                 stage3_zero_q;
  logic [BANK_BITS-1:0] stage3_bank_q;
  logic [31:0]          bank_data [BANKS];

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
      stage1_bank_q <= read_bin[5 -: BANK_BITS];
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
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sfb_sram_2p #(
      .DEPTH(BANK_WORDS)
    ) u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_enable(store && port_bin_q[5 -: BANK_BITS] == BANK_BITS'(bank)),
      .write_address({port_bin_q[5-BANK_BITS:0], write_slot}),
      .write_data({8'b0, port_data_q}),
      .read_enable(fifo_read && !read_zero && read_bin[5 -: BANK_BITS] == BANK_BITS'(bank)),
      .read_address({read_bin[5-BANK_BITS:0], read_slot}),
      .read_data(bank_data[bank])
    );
  end

endmodule
