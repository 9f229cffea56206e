module x8_rx_cmp_112
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic restart,
  input logic mbist_active,
  input logic [31:0] pipe_rx_data,
  input logic pipe_rx_data_valid,
  input logic pipe_rx_start_block,
  input logic [1:0] pipe_rx_sync_header,
  input logic [7:0] cfg_burst_threshold,
  input logic [15:0] cfg_burst_window,
  input logic hit,
  input logic [7:0] hit_row,
  input logic [39:0] sent_index,
  input logic read_slot,
  input logic [63:0] read_data,
  input logic [7:0] written_row
);

  // one lane's receive side twice, the first as written and the second with the change
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [31:0] word;
    logic word_valid, word_first, word_after_skp, skp_seen;
    logic [1:0] word_position;
    logic search;
    logic read, rec_valid;
    logic [7:0] read_row;
    logic [39:0] rec_index;
    logic [31:0] rec_mask;
    logic [4:0] rec_flags;
    logic [1:0] state;
    logic [47:0] cnt_compared, cnt_errored, cnt_bits;
    logic [31:0] cnt_resync;

    if (copy == 0) begin : g_rx
      lpbk_lane_rx u_rx (.clk, .rst, .mbist_active, .pipe_rx_data, .pipe_rx_data_valid, .pipe_rx_start_block,
        .pipe_rx_sync_header, .word, .word_valid, .word_first, .word_position, .word_after_skp, .skp_seen);
    end else begin : g_rx
      lpbk_lane_rx_mutant u_rx (.clk, .rst, .mbist_active, .pipe_rx_data, .pipe_rx_data_valid, .pipe_rx_start_block,
        .pipe_rx_sync_header, .word, .word_valid, .word_first, .word_position, .word_after_skp, .skp_seen);
    end

    lpbk_lane_cmp u_cmp (.clk, .rst, .scan_en(1'b0), .restart, .mbist_active, .cfg_burst_threshold, .cfg_burst_window,
      .word, .word_valid, .word_first, .word_position, .word_after_skp, .skp_seen, .search, .hit, .hit_row,
      .sent_index, .read_slot, .read, .read_row, .read_data, .written_row, .rec_valid, .rec_index, .rec_mask,
      .rec_flags, .state, .cnt_compared, .cnt_errored, .cnt_bits, .cnt_resync);
  end

  `define G g_copy[0]
  `define M g_copy[1]

  // the table hits only on a search
  always_comb if (hit) assume (`G.search);

  // the receive side differs only in the first and position flags of a word that is not valid
  always_comb begin
    assert (`G.word == `M.word && `G.word_valid == `M.word_valid && `G.skp_seen == `M.skp_seen && `G.word_after_skp == `M.word_after_skp);
    assert (`G.g_rx.u_rx.in_set == `M.g_rx.u_rx.in_set && `G.g_rx.u_rx.position == `M.g_rx.u_rx.position);
    assert (`G.g_rx.u_rx.set_words == `M.g_rx.u_rx.set_words && `G.g_rx.u_rx.set_good == `M.g_rx.u_rx.set_good);
    assert (`G.g_rx.u_rx.skp_pending == `M.g_rx.u_rx.skp_pending);
    assert (`G.g_rx.u_rx.pin_valid == `M.g_rx.u_rx.pin_valid && `G.g_rx.u_rx.pin_start == `M.g_rx.u_rx.pin_start);
    assert (`G.g_rx.u_rx.pin_header == `M.g_rx.u_rx.pin_header && `G.g_rx.u_rx.pin_data == `M.g_rx.u_rx.pin_data);
    if (`G.word_first != `M.word_first || `G.word_position != `M.word_position) assert (!`G.word_valid);
    if (`G.u_cmp.compared3) assert (`G.u_cmp.position3 == `M.u_cmp.position3);
  end

  // compare registers stay equal
  always_comb begin
    assert (`G.search == `M.search);
    assert (`G.u_cmp.pointer_loaded == `M.u_cmp.pointer_loaded && `G.u_cmp.expect_index == `M.u_cmp.expect_index);
    assert (`G.u_cmp.aligned == `M.u_cmp.aligned && `G.u_cmp.blocks == `M.u_cmp.blocks);
    assert (`G.u_cmp.read_issued == `M.u_cmp.read_issued && `G.u_cmp.read_landing == `M.u_cmp.read_landing);
    assert (`G.u_cmp.row_held == `M.u_cmp.row_held && `G.u_cmp.queue_count == `M.u_cmp.queue_count);
    assert (`G.u_cmp.queue_head == `M.u_cmp.queue_head && `G.u_cmp.queue_tail == `M.u_cmp.queue_tail);
    assert (`G.u_cmp.g_queue[0].row == `M.u_cmp.g_queue[0].row && `G.u_cmp.g_queue[1].row == `M.u_cmp.g_queue[1].row);
    assert (`G.u_cmp.mask3 == `M.u_cmp.mask3 && `G.u_cmp.mismatch3 == `M.u_cmp.mismatch3 && `G.u_cmp.after_skp3 == `M.u_cmp.after_skp3);
    assert (`G.u_cmp.compared3 == `M.u_cmp.compared3 && `G.u_cmp.missing3 == `M.u_cmp.missing3 && `G.u_cmp.lost3 == `M.u_cmp.lost3);
    assert (`G.u_cmp.state == `M.u_cmp.state && `G.u_cmp.confirm_count == `M.u_cmp.confirm_count && `G.u_cmp.first_error == `M.u_cmp.first_error);
    assert (`G.u_cmp.bursts_on == `M.u_cmp.bursts_on && `G.u_cmp.last_error == `M.u_cmp.last_error && `G.u_cmp.window == `M.u_cmp.window);
    assert (`G.u_cmp.window_words == `M.u_cmp.window_words && `G.u_cmp.window_errors == `M.u_cmp.window_errors && `G.u_cmp.armed == `M.u_cmp.armed);
    assert (`G.u_cmp.bits4 == `M.u_cmp.bits4);
  end

  // ports of the lane's compare
  always_comb begin
    assert (`G.read == `M.read && `G.read_row == `M.read_row);
    assert (`G.state == `M.state);
    assert (`G.rec_valid == `M.rec_valid);
    assert (!`G.rec_valid || (`G.rec_index == `M.rec_index && `G.rec_mask == `M.rec_mask && `G.rec_flags == `M.rec_flags));
    assert (`G.cnt_compared == `M.cnt_compared && `G.cnt_errored == `M.cnt_errored);
    assert (`G.cnt_bits == `M.cnt_bits && `G.cnt_resync == `M.cnt_resync);
  end

endmodule
