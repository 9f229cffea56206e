module quad_regs_92
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic snapshot,
  input logic req_valid,
  input logic [5:0] req_addr,
  input logic [QUAD_LANES*2-1:0] lane_state,
  input logic [QUAD_LANES*48-1:0] cnt_compared,
  input logic [QUAD_LANES*48-1:0] cnt_errored,
  input logic [QUAD_LANES*48-1:0] cnt_bits,
  input logic [QUAD_LANES*32-1:0] cnt_resync,
  input logic [QUAD_LANES-1:0] mbist_fail,
  input logic [QUAD_LANES-1:0] mbist_tested,
  input logic [QUAD_LANES*8-1:0] mbist_fail_row
);

  logic [1:0] rsp_valid;
  logic [31:0] rsp_data [2];

  lpbk_quad_regs gold (.clk, .rst, .scan_en(1'b0), .snapshot, .req_valid, .req_addr, .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[0]), .lane_state, .cnt_compared, .cnt_errored, .cnt_bits, .cnt_resync, .mbist_fail,
    .mbist_tested, .mbist_fail_row);
  lpbk_quad_regs_mutant mutant (.clk, .rst, .scan_en(1'b0), .snapshot, .req_valid, .req_addr, .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[1]), .lane_state, .cnt_compared, .cnt_errored, .cnt_bits, .cnt_resync, .mbist_fail,
    .mbist_tested, .mbist_fail_row);

  `define EQ(name) assert (gold.name == mutant.name)

  // the response valid differs only after an edge in reset
  logic rst_before = 1'b0;
  always_ff @(posedge clk) rst_before <= rst;

  always_comb begin
    `EQ(read_valid); `EQ(read_data);
    for (int j = 0; j < QUAD_LANES; j++) begin
      `EQ(snap_compared[j]); `EQ(snap_errored[j]); `EQ(snap_bits[j]); `EQ(snap_resync[j]);
    end
    assert (rsp_data[0] == rsp_data[1]);
    assert (rsp_valid[0] == rsp_valid[1] || rst_before);
  end

endmodule
