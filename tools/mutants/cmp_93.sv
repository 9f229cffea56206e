module cmp_93
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic restart,
  input logic mbist_active,
  input logic [7:0] cfg_burst_threshold,
  input logic [15:0] cfg_burst_window,
  input logic [31:0] word,
  input logic word_valid,
  input logic word_first,
  input logic [1:0] word_position,
  input logic word_after_skp,
  input logic skp_seen,
  input logic hit,
  input logic [7:0] hit_row,
  input logic [39:0] sent_index,
  input logic read_slot,
  input logic [63:0] read_data,
  input logic [7:0] written_row
);
  logic search_g, search_m, read_g, read_m, rec_valid_g, rec_valid_m;
  logic [7:0] read_row_g, read_row_m;
  logic [39:0] rec_index_g, rec_index_m;
  logic [31:0] rec_mask_g, rec_mask_m;
  logic [4:0] rec_flags_g, rec_flags_m;
  logic [1:0] state_g, state_m;
  logic [47:0] cmp_g, cmp_m, err_g, err_m, bits_g, bits_m;
  logic [31:0] res_g, res_m;

  lpbk_lane_cmp gold (.clk, .rst, .scan_en(1'b0), .restart, .mbist_active, .cfg_burst_threshold, .cfg_burst_window,
    .word, .word_valid, .word_first, .word_position, .word_after_skp, .skp_seen, .search(search_g), .hit, .hit_row,
    .sent_index, .read_slot, .read(read_g), .read_row(read_row_g), .read_data, .written_row, .rec_valid(rec_valid_g),
    .rec_index(rec_index_g), .rec_mask(rec_mask_g), .rec_flags(rec_flags_g), .state(state_g), .cnt_compared(cmp_g),
    .cnt_errored(err_g), .cnt_bits(bits_g), .cnt_resync(res_g));
  lpbk_lane_cmp_mutant mutant (.clk, .rst, .scan_en(1'b0), .restart, .mbist_active, .cfg_burst_threshold, .cfg_burst_window,
    .word, .word_valid, .word_first, .word_position, .word_after_skp, .skp_seen, .search(search_m), .hit, .hit_row,
    .sent_index, .read_slot, .read(read_m), .read_row(read_row_m), .read_data, .written_row, .rec_valid(rec_valid_m),
    .rec_index(rec_index_m), .rec_mask(rec_mask_m), .rec_flags(rec_flags_m), .state(state_m), .cnt_compared(cmp_m),
    .cnt_errored(err_m), .cnt_bits(bits_m), .cnt_resync(res_m));

  // the signature table hits only on a search
  always_comb if (hit) assume (search_g);

  // registers that the change leaves equal
  always_comb begin
    assert (gold.read_row == mutant.read_row);
    assert (gold.aligned == mutant.aligned);
    assert (gold.read_issued == mutant.read_issued && gold.read_landing == mutant.read_landing);
    assert (gold.row_held == mutant.row_held);
    assert (gold.queue_count == mutant.queue_count && gold.queue_head == mutant.queue_head && gold.queue_tail == mutant.queue_tail);
    assert (gold.g_queue[0].row == mutant.g_queue[0].row && gold.g_queue[1].row == mutant.g_queue[1].row);
    assert (gold.position3 == mutant.position3 && gold.after_skp3 == mutant.after_skp3);
    assert (gold.blocks == mutant.blocks);
    assert (gold.compared3 == mutant.compared3 && gold.missing3 == mutant.missing3 && gold.lost3 == mutant.lost3);
    assert (gold.state == mutant.state);
    assert (gold.confirm_count == mutant.confirm_count);
    assert (gold.bursts_on == mutant.bursts_on && gold.last_error == mutant.last_error && gold.window == mutant.window);
    assert (gold.window_words == mutant.window_words && gold.window_errors == mutant.window_errors && gold.armed == mutant.armed);
    assert (gold.first_error == mutant.first_error);
    assert (gold.rec_valid == mutant.rec_valid && gold.rec_flags == mutant.rec_flags);
    assert (gold.bits4 == mutant.bits4);
    assert (gold.cnt_compared == mutant.cnt_compared && gold.cnt_errored == mutant.cnt_errored);
    assert (gold.cnt_bits == mutant.cnt_bits && gold.cnt_resync == mutant.cnt_resync);
  end

  // the pointer flag and the expected index differ only in search, until the next load
  always_comb begin
    if (gold.pointer_loaded != mutant.pointer_loaded) assert (gold.state == STATE_SEARCH);
    if (gold.expect_index != mutant.expect_index) assert (gold.state == STATE_SEARCH || (gold.pointer_loaded && mutant.pointer_loaded));
    if (gold.compared3) assert (gold.mask3 == mutant.mask3 && gold.mismatch3 == mutant.mismatch3 && gold.expect_index == mutant.expect_index);
  end

  // ports
  always_comb begin
    assert (search_g == search_m);
    assert (read_g == read_m);
    assert (read_row_g == read_row_m);
    assert (rec_valid_g == rec_valid_m);
    assert (!rec_valid_g || (rec_index_g == rec_index_m && rec_mask_g == rec_mask_m));
    assert (rec_flags_g == rec_flags_m);
    assert (state_g == state_m);
    assert (cmp_g == cmp_m && err_g == err_m && bits_g == bits_m && res_g == res_m);
  end
endmodule
