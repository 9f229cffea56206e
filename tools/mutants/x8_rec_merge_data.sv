module x8_rec_merge_data
  import lpbk_x8_pkg::QUADS;
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic run_start,
  input logic [QUADS-1:0] quad_valid,
  input logic [QUADS*REC_BITS-1:0] quad_record [2],
  input logic [QUADS*AGE_BITS-1:0] quad_age,
  input logic [QUADS*3-1:0] quad_drop_count
);

  logic [1:0] rec_valid;
  logic [REC_BITS-1:0] rec_record [2];
  logic [AGE_BITS-1:0] rec_age [2];
  logic [31:0] drop_quad [2];
  logic [31:0] drop_top [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lpbk_rec_merge u_merge (.clk, .rst, .run_start, .quad_valid, .quad_record(quad_record[copy]), .quad_age,
      .quad_drop_count, .rec_valid(rec_valid[copy]), .rec_record(rec_record[copy]), .rec_age(rec_age[copy]),
      .drop_quad(drop_quad[copy]), .drop_top(drop_top[copy]));
  end

  `define G g_copy[0].u_merge
  `define M g_copy[1].u_merge

  // quad records differ only while their valid is low
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    always_comb begin
      if (quad_valid[q]) assume (quad_record[0][q*REC_BITS +: REC_BITS] == quad_record[1][q*REC_BITS +: REC_BITS]);
      if (`G.in_valid[q]) assert (`G.in_record[q*REC_BITS +: REC_BITS] == `M.in_record[q*REC_BITS +: REC_BITS]);
      if (`G.first_valid[q]) assert (`G.first_record[q*REC_BITS +: REC_BITS] == `M.first_record[q*REC_BITS +: REC_BITS]);
      if (`G.second_valid[q]) assert (`G.second_record[q*REC_BITS +: REC_BITS] == `M.second_record[q*REC_BITS +: REC_BITS]);
    end
  end

  always_comb begin
    assert (`G.in_valid == `M.in_valid && `G.in_age == `M.in_age && `G.in_drop == `M.in_drop);
    assert (`G.in_young == `M.in_young && `G.in_stays == `M.in_stays);
    assert (`G.first_valid == `M.first_valid && `G.first_age == `M.first_age && `G.first_stays == `M.first_stays);
    assert (`G.second_valid == `M.second_valid && `G.second_age == `M.second_age && `G.second_stays == `M.second_stays);
    assert (`G.priority_base == `M.priority_base && `G.top_drops == `M.top_drops);
    assert (`G.quad_drop_step == `M.quad_drop_step && `G.top_drop_step == `M.top_drop_step);
    assert (`G.quad_drop_high_next == `M.quad_drop_high_next && `G.top_drop_high_next == `M.top_drop_high_next);
    assert (rec_valid[0] == rec_valid[1] && rec_age[0] == rec_age[1]);
    assert (drop_quad[0] == drop_quad[1] && drop_top[0] == drop_top[1]);
    if (rec_valid[0]) assert (rec_record[0] == rec_record[1]);
  end

endmodule
