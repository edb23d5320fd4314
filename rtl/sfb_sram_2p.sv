// Two-port 32-bit SRAM with registered pins: port A writes, port B reads.
module sfb_sram_2p #(
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data       // two cycles after read_enable, then held
);

  // PIN REGISTERS
  logic                    write_enable_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [31:0]             write_data_q;
  logic                    read_enable_q;
  logic [ADDRESS_BITS-1:0] read_address_q;
  logic                    capture_enable_q;   // read word at the macro's output
  logic [31:0]             read_pins;
  logic                    write_clk;
  logic                    read_clk;
  logic                    capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      capture_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q <= read_enable;
      capture_enable_q <= read_enable_q;
    end
  end

  sfb_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  sfb_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  sfb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable_q),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  // The capture flops take the macro's output pins directly: the 512-word read path has
  // little margin, so the read is qualified on the clock alone.
  always_ff @(posedge capture_clk) begin
    read_data <= read_pins;
  end

  // MACRO
  // The delay inputs are tied to 1 as the datasheet asks, and the BIST port is tied off.
  if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(write_enable_q),
      .A_WEN(write_enable_q),
      .A_REN(1'b0),
      .A_ADDR(write_address_q),
      .A_DIN(write_data_q),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0),
      .B_CLK(clk),
      .B_MEN(read_enable_q),
      .B_WEN(1'b0),
      .B_REN(read_enable_q),
      .B_ADDR(read_address_q),
      .B_DIN('0),
      .B_DLY(1'b1),
      .B_DOUT(read_pins),
      .B_BM('0),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR('0),
      .B_BIST_DIN('0),
      .B_BIST_BM('0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(write_enable_q),
      .A_WEN(write_enable_q),
      .A_REN(1'b0),
      .A_ADDR(write_address_q),
      .A_DIN(write_data_q),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0),
      .A_BIST_DIN('0),
      .A_BIST_BM('0),
      .B_CLK(clk),
      .B_MEN(read_enable_q),
      .B_WEN(1'b0),
      .B_REN(read_enable_q),
      .B_ADDR(read_address_q),
      .B_DIN('0),
      .B_DLY(1'b1),
      .B_DOUT(read_pins),
      .B_BM('0),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR('0),
      .B_BIST_DIN('0),
      .B_BIST_BM('0)
    );
  end

endmodule
