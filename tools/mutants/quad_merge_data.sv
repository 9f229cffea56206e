module quad_merge_data
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [QUAD_LANES-1:0] lane_valid,
  input logic [QUAD_LANES*REC_BITS-1:0] lane_data [2],
  input logic [QUAD_LANES*AGE_BITS-1:0] lane_age
);

  logic [1:0] rec_valid;
  logic [REC_BITS-1:0] rec_data [2];
  logic [AGE_BITS-1:0] rec_age [2];
  logic [2:0] rec_drop_count [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lpbk_quad_merge u_merge (.clk, .rst, .lane_valid, .lane_data(lane_data[copy]), .lane_age,
      .rec_valid(rec_valid[copy]), .rec_data(rec_data[copy]), .rec_age(rec_age[copy]), .rec_drop_count(rec_drop_count[copy]));
  end

  `define G g_copy[0].u_merge
  `define M g_copy[1].u_merge

  // lane records differ only while their valid is low
  for (genvar j = 0; j < QUAD_LANES; j++) begin : g_lane
    always_comb begin
      if (lane_valid[j]) assume (lane_data[0][j*REC_BITS +: REC_BITS] == lane_data[1][j*REC_BITS +: REC_BITS]);
      if (`G.wait_valid[j]) assert (`G.wait_data[j] == `M.wait_data[j]);
      assert (`G.wait_age[j] == `M.wait_age[j]);
    end
  end

  always_comb begin
    assert (`G.wait_valid == `M.wait_valid && `G.pointer == `M.pointer);
    assert (`G.select_valid == `M.select_valid && `G.select_lane == `M.select_lane);
    assert (`G.select_age == `M.select_age && `G.select_drop_count == `M.select_drop_count);
    if (`G.select_valid) assert (`G.select_data == `M.select_data);
    assert (rec_valid[0] == rec_valid[1] && rec_age[0] == rec_age[1] && rec_drop_count[0] == rec_drop_count[1]);
    if (rec_valid[0]) assert (rec_data[0] == rec_data[1]);
  end

endmodule
