// Coarse buffer: level-one results waiting for level two, 64 samples for each coarse bin.
module sfb_coarse_buffer
  import sfb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // LEVEL-ONE RESULTS
  input  logic              result_valid,
  input  logic [31:0]       result_data,
  input  logic              result_level2,
  input  logic [2:0]        result_node,

  // READ COMMANDS AND CLAIMS
  input  logic              read_valid,
  input  logic              read_first,
  input  logic [1:0]        read_source,
  input  logic [2:0]        read_coarse,
  input  logic [7:0]        claim_coarse,
  input  logic [GROUPS-1:0] drop,            // results that level two will not read
  output logic [31:0]       coarse_data,
  output logic              coarse_zero,

  // STATE AND EVENTS
  output logic [GROUPS-1:0] coarse_ready,    // at least one sample written
  output logic              underflow
);

  // Fills hold the signed sample count plus DEFICIT_LIMIT, as in the input FIFOs, so
  // 31 is empty and 32 or more means that a sample is written.
  localparam logic [6:0] FILL_EMPTY = 7'(DEFICIT_LIMIT);

  // CLAIMS
  logic [6:0]        fill_q [GROUPS];
  logic [5:0]        write_pointer_q [GROUPS];
  logic [GROUPS-1:0] claimed;
  logic [GROUPS-1:0] starved;
  logic [GROUPS-1:0] round_zero_q;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      coarse_ready[c] = fill_q[c] > FILL_EMPTY;
      claimed[c] = read_first & claim_coarse[c];
      starved[c] = claimed[c] & ~coarse_ready[c];
    end
  end

  // WRITE DECISION
  logic       write_valid;
  logic [6:0] node_fill;
  logic [6:0] node_fill_claimed;
  logic       store;

  assign write_valid = result_valid & ~result_level2;
  assign node_fill = fill_q[result_node];
  assign node_fill_claimed = (claimed[result_node] && node_fill != '0) ? node_fill - 7'd1 : node_fill;
  assign store = write_valid & (node_fill_claimed >= FILL_EMPTY);

  // BUFFER STATE
  logic [GROUPS-1:0] fill_up;
  logic [GROUPS-1:0] fill_down;

  always_comb begin
    for (int c = 0; c < GROUPS; c++) begin
      fill_up[c] = write_valid & (result_node == 3'(c));
      fill_down[c] = claimed[c] & (fill_q[c] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < GROUPS; c++) begin
        fill_q[c] <= FILL_EMPTY;
        write_pointer_q[c] <= '0;
      end
      underflow <= 1'b0;
    end else begin
      for (int c = 0; c < GROUPS; c++) begin
        if (drop[c]) begin
          fill_q[c] <= FILL_EMPTY;
        end else if (fill_up[c] && !fill_down[c]) begin
          fill_q[c] <= fill_q[c] + 7'd1;
        end else if (fill_down[c] && !fill_up[c]) begin
          fill_q[c] <= fill_q[c] - 7'd1;
        end
        if (store && result_node == 3'(c)) begin
          write_pointer_q[c] <= write_pointer_q[c] + 6'd1;
        end
      end
      underflow <= |starved;
    end
  end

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
      round_zero_q <= starved;
    end
  end

  // READ COMMAND
  // A claimed sample is the oldest one written, so its slot follows from the write pointer
  // and the fill. Input 0 reads in its claim cycle, before the fill counts the claim.
  logic       coarse_read;
  logic [5:0] read_slot;
  logic       read_zero;

  assign coarse_read = read_valid & (read_source == SOURCE_COARSE);
  assign read_slot = write_pointer_q[read_coarse] - fill_q[read_coarse][5:0] + (read_first ? 6'd31 : 6'd30);
  assign read_zero = read_first ? starved[read_coarse] : round_zero_q[read_coarse];

  // READ PIPELINE
  logic        stage1_zero_q;
  logic        stage2_zero_q;
  logic        stage3_zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_zero_q <= 1'b0;
      stage2_zero_q <= 1'b0;
      stage3_zero_q <= 1'b0;
      coarse_zero <= 1'b0;
    end else begin
      stage1_zero_q <= coarse_read & read_zero;
      stage2_zero_q <= stage1_zero_q;
      stage3_zero_q <= stage2_zero_q;
      coarse_zero <= stage3_zero_q;
    end
  end

`ifdef SFB_BANKS_256
  // COARSE SRAMS
  // Two banks of 256 words, coarse bins 0 to 3 and 4 to 7.
  logic        stage1_bank_q;
  logic        stage2_bank_q;
  logic        stage3_bank_q;
  logic [31:0] bank_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_bank_q <= 1'b0;
      stage2_bank_q <= 1'b0;
      stage3_bank_q <= 1'b0;
    end else begin
      stage1_bank_q <= read_coarse[2];
      stage2_bank_q <= stage1_bank_q;
      stage3_bank_q <= stage2_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    coarse_data <= bank_data[stage3_bank_q];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sfb_sram_2p #(
      .DEPTH(256)
    ) u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_enable(store && result_node[2] == 1'(bank)),
      .write_address({result_node[1:0], write_pointer_q[result_node]}),
      .write_data(result_data),
      .read_enable(coarse_read && !read_zero && read_coarse[2] == 1'(bank)),
      .read_address({read_coarse[1:0], read_slot}),
      .read_data(bank_data[bank])
    );
  end
`else
  logic [31:0] ram_data;

  always_ff @(posedge clk) begin
    coarse_data <= ram_data;
  end

  // COARSE SRAM
  sfb_sram_2p #(
    .DEPTH(512)
  ) u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(store),
    .write_address({result_node, write_pointer_q[result_node]}),
    .write_data(result_data),
    .read_enable(coarse_read & ~read_zero),
    .read_address({read_coarse, read_slot}),
    .read_data(ram_data)
  );
`endif

endmodule
