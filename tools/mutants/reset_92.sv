module reset_92 (
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic [511:0] pipe_rx_data,
  input logic [15:0] pipe_rx_data_valid,
  input logic [15:0] pipe_rx_start_block,
  input logic [31:0] pipe_rx_sync_header,
  input logic [7:0] ring_in,
  input logic mbist_start,
  input logic test_mode,
  input logic scan_en,
  input logic [27:0] scan_in
);

  lpbk_top dut (.core_clk, .core_rst_n, .ring_clk, .ring_rst_n, .pipe_tx_data(), .pipe_tx_data_valid(),
    .pipe_tx_start_block(), .pipe_tx_sync_header(), .pipe_rx_data, .pipe_rx_data_valid, .pipe_rx_start_block,
    .pipe_rx_sync_header, .ring_in, .ring_out(), .mbist_start, .mbist_done(), .test_mode, .scan_en, .scan_in,
    .scan_out());

  // the core reset pin is low at the first edge
  logic started = 1'b0;
  always_ff @(posedge core_clk) started <= 1'b1;
  always_comb if (!started) assume (!core_rst_n);

  // each partition's reset register is high only with the top's reset register or one edge after it
  logic core_rst_before = 1'b0;
  always_ff @(posedge core_clk) core_rst_before <= dut.core_rst;

  always_comb begin
    if (dut.u_quad0.rst) assert (dut.core_rst || core_rst_before);
    if (dut.u_quad1.rst) assert (dut.core_rst || core_rst_before);
    if (dut.u_quad2.rst) assert (dut.core_rst || core_rst_before);
    if (dut.u_quad3.rst) assert (dut.core_rst || core_rst_before);
  end

endmodule
