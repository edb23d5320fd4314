// Woad-SFB nonuniform synthesis filter bank.

// A derivative's design file sets the tap count by this define.
`ifndef SFB_TAPS
`define SFB_TAPS 6
`endif

module woad_sfb
  import sfb_pkg::*;
#(
  parameter int TAPS = `SFB_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,

  // MODULATOR BUS
  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic [5:0]  in_bin,
  input  logic        in_superframe,
  output logic [3:0]  in_credit,

  // DAC BUS
  output logic        out_valid,
  output logic [31:0] out_data,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_domain_rst_n;

  sfb_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_rst_n)
  );

  sfb_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_domain_rst_n)
  );

  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // PLANS AND STATUS
  logic [BINS-1:0]        plan_enabled;
  logic [BINS-1:0]        shadow_enabled;
  logic                   strobe_ready;
  logic                   strobe;
  logic                   command_request;
  logic                   command_commit;
  logic                   command_clear;
  logic [GROUPS-1:0]      command_divided;
  logic [BINS-1:0]        command_enabled;
  logic                   command_accept;
  logic [STATUS_BITS-1:0] status_word;

  // BUFFER STATE
  logic              bus_valid;
  logic [5:0]        bus_bin;
  logic [BINS*6-1:0] fifo_fill;
  logic              fifo_underflow;
  logic              fifo_overflow;
  logic [GROUPS-1:0] coarse_ready;
  logic              coarse_underflow;
  logic [GROUPS-1:0] coarse_drop;

  // READ COMMANDS
  logic       read_valid;
  logic       read_first;
  logic [1:0] read_source;
  logic [5:0] read_bin;
  logic [2:0] read_coarse;
  logic       round_level2;
  logic [3:0] round_node;
  logic [3:0] round_phase;
  logic [3:0] round_depth;
  logic [7:0] claim_fifo;
  logic [7:0] claim_coarse;

  // READ DATA
  logic [23:0] fifo_data;
  logic        fifo_zero;
  logic [31:0] coarse_data;
  logic        coarse_zero;

  // BRANCHES AND RESULTS
  logic        branch_valid;
  logic [23:0] branch_data;
  logic [2:0]  branch_index;
  logic        branch_level2;
  logic [3:0]  branch_node;
  logic [3:0]  branch_phase;
  logic [3:0]  branch_depth;
  logic        ahead_valid;
  logic [3:0]  ahead_node;
  logic [2:0]  ahead_index;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_level2;
  logic [2:0]  result_node;
  logic [2:0]  result_branch;

  // UNITS
  sfb_input_buffer u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_superframe(in_superframe),
    .plan_enabled(plan_enabled),
    .shadow_enabled(shadow_enabled),
    .strobe_ready(strobe_ready),
    .strobe(strobe),
    .bus_valid(bus_valid),
    .bus_bin(bus_bin),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_source(read_source),
    .read_bin(read_bin),
    .round_level2(round_level2),
    .round_group(round_node[2:0]),
    .claim_fifo(claim_fifo),
    .fifo_data(fifo_data),
    .fifo_zero(fifo_zero),
    .fifo_fill(fifo_fill),
    .underflow(fifo_underflow),
    .overflow(fifo_overflow)
  );

  sfb_scheduler #(
    .TAPS(TAPS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_request(command_request),
    .command_commit(command_commit),
    .command_clear(command_clear),
    .command_divided(command_divided),
    .command_enabled(command_enabled),
    .command_accept(command_accept),
    .status_word(status_word),
    .strobe(strobe),
    .bus_valid(bus_valid),
    .bus_bin(bus_bin),
    .fifo_fill(fifo_fill),
    .fifo_underflow(fifo_underflow),
    .fifo_overflow(fifo_overflow),
    .plan_enabled(plan_enabled),
    .shadow_enabled(shadow_enabled),
    .strobe_ready(strobe_ready),
    .coarse_ready(coarse_ready),
    .coarse_underflow(coarse_underflow),
    .coarse_drop(coarse_drop),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_source(read_source),
    .read_bin(read_bin),
    .read_coarse(read_coarse),
    .round_level2(round_level2),
    .round_node(round_node),
    .round_phase(round_phase),
    .round_depth(round_depth),
    .claim_fifo(claim_fifo),
    .claim_coarse(claim_coarse),
    .in_credit(in_credit)
  );

  sfb_idft u_idft (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_source(read_source),
    .round_level2(round_level2),
    .round_node(round_node),
    .round_phase(round_phase),
    .round_depth(round_depth),
    .fifo_data(fifo_data),
    .fifo_zero(fifo_zero),
    .coarse_data(coarse_data),
    .coarse_zero(coarse_zero),
    .branch_valid(branch_valid),
    .branch_data(branch_data),
    .branch_index(branch_index),
    .branch_level2(branch_level2),
    .branch_node(branch_node),
    .branch_phase(branch_phase),
    .branch_depth(branch_depth),
    .ahead_valid(ahead_valid),
    .ahead_node(ahead_node),
    .ahead_index(ahead_index)
  );

  sfb_engine #(
    .TAPS(TAPS)
  ) u_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .branch_valid(branch_valid),
    .branch_data(branch_data),
    .branch_index(branch_index),
    .branch_level2(branch_level2),
    .branch_node(branch_node),
    .branch_phase(branch_phase),
    .branch_depth(branch_depth),
    .ahead_valid(ahead_valid),
    .ahead_node(ahead_node),
    .ahead_index(ahead_index),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_level2(result_level2),
    .result_node(result_node),
    .result_branch(result_branch)
  );

  sfb_coarse_buffer u_coarse (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_level2(result_level2),
    .result_node(result_node),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_source(read_source),
    .read_coarse(read_coarse),
    .claim_coarse(claim_coarse),
    .drop(coarse_drop),
    .coarse_data(coarse_data),
    .coarse_zero(coarse_zero),
    .coarse_ready(coarse_ready),
    .underflow(coarse_underflow)
  );

  sfb_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_level2(result_level2),
    .result_branch(result_branch),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  sfb_ring #(
    .TAPS(TAPS)
  ) u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .command_request(command_request),
    .command_commit(command_commit),
    .command_clear(command_clear),
    .command_divided(command_divided),
    .command_enabled(command_enabled),
    .command_accept(command_accept),
    .status_word(status_word)
  );

endmodule
