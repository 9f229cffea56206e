module lpbk_lane_cmp
  import lpbk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic restart,
  input  logic mbist_active,
  input  logic [7:0] cfg_burst_threshold,
  input  logic [15:0] cfg_burst_window,
  input  logic [WORD_BITS-1:0] word,
  input  logic word_valid,
  input  logic word_first,
  input  logic [1:0] word_position,
  input  logic word_after_skp,
  input  logic skp_seen,
  output logic search,
  input  logic hit,
  input  logic [7:0] hit_row,
  input  logic [INDEX_BITS-1:0] sent_index,
  input  logic read_slot,
  output logic read,
  output logic [7:0] read_row,
  input  logic [63:0] read_data,
  input  logic [7:0] written_row,
  output logic rec_valid,
  output logic [INDEX_BITS-1:0] rec_index,
  output logic [WORD_BITS-1:0] rec_mask,
  output logic [4:0] rec_flags,
  output logic [1:0] state,
  output logic [47:0] cnt_compared,
  output logic [47:0] cnt_errored,
  output logic [47:0] cnt_bits,
  output logic [31:0] cnt_resync
);

  logic stop;
  logic searching;
  logic tracking;
  logic pointer_loaded;
  logic seek;
  logic aligned;
  logic take;
  logic compare;
  logic [INDEX_BITS-1:0] expect_index;
  logic borrow;
  logic [7:0] rows_ahead;
  logic written;
  logic read_issued;
  logic read_landing;
  logic row_held;
  logic [1:0] queue_count;
  logic queue_head;
  logic queue_tail;
  logic [63:0] queue_row [2];
  logic [2:0] rows_owned;
  logic row_ready;
  logic row_done;
  logic push;
  logic pop;
  logic [63:0] expected_row;
  logic [WORD_BITS-1:0] expected_word;
  logic [8:0] blocks;
  logic lost_now;
  logic compared3;
  logic missing3;
  logic lost3;
  logic [WORD_BITS-1:0] mask3;
  logic mismatch3;
  logic [1:0] position3;
  logic after_skp3;
  logic locked;
  logic confirming;
  logic errored;
  logic counted;
  logic recorded;
  logic burst;
  logic resync;
  logic confirm_fail;
  logic lock_now;
  logic [2:0] confirm_count;
  logic bursts_on;
  logic [7:0] last_error;
  logic armed;
  logic [7:0] errors_next;
  logic [15:0] window;
  logic [15:0] window_words;
  logic [7:0] window_errors;
  logic first_error;
  logic [5:0] mask_ones;
  logic [5:0] bits4;

  assign stop = restart | mbist_active;
  assign searching = state == STATE_SEARCH;
  assign locked = state == STATE_LOCKED;
  assign confirming = state == STATE_CONFIRM;

  // The word after a resync is already searched, because it may start the next signature block.
  assign seek = searching | resync;

  // signature match request
  assign search = seek & word_valid & word_first & !stop;

  // ring read pointer, loaded by the match
  always_ff @(posedge clk) begin
    if (hit)
      read_row <= hit_row;
    else if (read)
      read_row <= read_row + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pointer_loaded <= 1'b0;
    else
      pointer_loaded <= hit;
  end

  // words of the matched block are passed until the next block starts
  assign tracking = !seek & !pointer_loaded;
  assign take = word_valid & tracking & (aligned | word_first);
  assign compare = take;

  always_ff @(posedge clk) begin
    if (rst || seek)
      aligned <= 1'b0;
    else if (take)
      aligned <= 1'b1;
  end

  // index of the last word taken, loaded from the newest sent word at the loaded address
  assign borrow = {read_row, 1'b0} > sent_index[8:0];

  always_ff @(posedge clk) begin
    if (pointer_loaded)
      expect_index <= {sent_index[39:9] - {30'd0, borrow}, read_row[7:3], 4'b0011};
    else if (take)
      expect_index <= expect_index + 40'd1;
  end

  // prefetch, at most three rows owned between the read data register and the queue
  // A short loop could prefetch past the transmitter, so a row is not read while it lies up
  // to seven rows beyond the last write. The first row after a load is read in the next cycle
  // even when that is a write cycle, so that it lands for the first word of the next block.
  assign rows_ahead = read_row - written_row;
  assign written = (rows_ahead[7:3] != 5'd0) | (rows_ahead[2:0] == 3'd0);
  assign rows_owned = {2'd0, row_held} + {1'b0, queue_count} + {2'd0, read_issued} + {2'd0, read_landing};
  assign row_done = compare & !expect_index[0];
  assign read = (read_slot | pointer_loaded) & !seek & !stop & written & (rows_owned <= 3'd2 + {2'd0, row_done});

  always_ff @(posedge clk) begin
    if (rst || seek) begin
      read_issued <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_issued <= read;
      read_landing <= read_issued;
    end
  end

  // the read data register holds the newest row, older rows wait in the queue
  assign row_ready = (queue_count != 2'd0) | row_held;
  assign pop = row_done & (queue_count != 2'd0);
  assign push = read_landing & row_held & !(row_done & (queue_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst || seek)
      row_held <= 1'b0;
    else if (read_landing)
      row_held <= 1'b1;
    else if (row_done && queue_count == 2'd0)
      row_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || seek) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      queue_head <= queue_head ^ pop;
      queue_tail <= queue_tail ^ push;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic queue_clk;

    lpbk_clock_gate u_gate (
      .clk(clk),
      .enable((push && queue_tail == 1'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    logic [63:0] row;

    always_ff @(posedge queue_clk) begin
      row <= read_data;
    end

    assign queue_row[i] = row;
  end

  // compare
  assign expected_row = (queue_count != 2'd0) ? queue_row[queue_head] : read_data;
  assign expected_word = expect_index[0] ? expected_row[31:0] : expected_row[63:32];

  always_ff @(posedge clk) begin
    mask3 <= word ^ expected_word;
    mismatch3 <= word != expected_word;
    position3 <= word_position;
    after_skp3 <= word_after_skp;
  end

  // lost SKP watchdog
  assign lost_now = word_valid & word_first & (blocks == 9'(LOST_SKP_BLOCKS - 1));

  // The lock decision of the last confirm word meets the first word of the
  // next block when no gap lies between them; that block is the first one
  // counted after lock.
  always_ff @(posedge clk) begin
    if (rst || seek || skp_seen)
      blocks <= 9'd0;
    else if (lock_now)
      blocks <= 9'(word_valid & word_first);
    else if (word_valid && word_first)
      blocks <= blocks + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      compared3 <= 1'b0;
      missing3 <= 1'b0;
      lost3 <= 1'b0;
    end else begin
      compared3 <= compare;
      missing3 <= compare & !row_ready;
      lost3 <= lost_now & tracking;
    end
  end

  // error decision
  assign errored = compared3 & mismatch3;
  assign counted = compared3 & locked & !stop;
  assign recorded = counted & errored;
  assign burst = recorded & armed;
  assign resync = locked & !stop & (burst | lost3);
  assign confirm_fail = confirming & ((compared3 & (errored | missing3)) | lost3);
  assign lock_now = confirming & !stop & !lost3 & compared3 & !errored & !missing3 & (confirm_count == 3'd7);

  always_ff @(posedge clk) begin
    if (rst || stop)
      state <= STATE_SEARCH;
    else if (hit)
      state <= STATE_CONFIRM;
    else if (resync || confirm_fail)
      state <= STATE_SEARCH;
    else if (lock_now)
      state <= STATE_LOCKED;
  end

  always_ff @(posedge clk) begin
    if (rst || seek)
      confirm_count <= 3'd0;
    else if (confirming && compared3 && !errored && !missing3)
      confirm_count <= confirm_count + 3'd1;
  end

  // burst window
  always_ff @(posedge clk) begin
    if (restart) begin
      bursts_on <= cfg_burst_threshold != 8'd0;
      last_error <= cfg_burst_threshold - 8'd1;
      window <= cfg_burst_window;
    end
  end

  always_comb begin
    errors_next = window_errors;
    if (rst || lock_now)
      errors_next = 8'd0;
    else if (counted && window_words + 16'd1 == window)
      errors_next = 8'd0;
    else if (counted)
      errors_next = window_errors + {7'd0, errored};
  end

  always_ff @(posedge clk) begin
    if (rst || lock_now)
      window_words <= 16'd0;
    else if (counted && window_words + 16'd1 == window)
      window_words <= 16'd0;
    else if (counted)
      window_words <= window_words + 16'd1;
  end

  // armed marks that the next counted error completes the burst
  always_ff @(posedge clk) begin
    window_errors <= errors_next;
    armed <= bursts_on & (errors_next == last_error);
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_error <= 1'b0;
    else if (lock_now)
      first_error <= 1'b1;
    else if (recorded)
      first_error <= 1'b0;
  end

  // record
  always_ff @(posedge clk) begin
    if (rst)
      rec_valid <= 1'b0;
    else
      rec_valid <= recorded;
  end

  always_ff @(posedge clk) begin
    rec_index <= expect_index;
    rec_mask <= mask3;
    rec_flags <= {after_skp3, burst, first_error, position3};
  end

  // counters, error bits one cycle later
  always_comb begin
    mask_ones = 6'd0;
    for (int k = 0; k < WORD_BITS; k++) begin
      mask_ones = mask_ones + {5'd0, mask3[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bits4 <= 6'd0;
    else
      bits4 <= counted ? mask_ones : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      cnt_compared <= 48'd0;
      cnt_errored <= 48'd0;
      cnt_bits <= 48'd0;
      cnt_resync <= 32'd0;
    end else begin
      cnt_compared <= cnt_compared + {47'd0, counted};
      cnt_errored <= cnt_errored + {47'd0, recorded};
      cnt_bits <= cnt_bits + {42'd0, bits4};
      cnt_resync <= cnt_resync + {31'd0, resync};
    end
  end

  // The checks start once a reset has reached this unit: a simulation from a random power-up state
  // holds random values in every register until then. Synthesis reads none of the checks.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end
  // A returned stream that runs ahead of the transmitter (words after the last word sent, or an
  // ordered set taken as data words at a short loop) can need a row that has not been written:
  // the read waits for it, and a locked word whose row has not landed is compared with the last
  // row read. Such input is legal, so these two are covers; the testbench's scoreboard finds a
  // compare against a wrong row on a stream that the transmitter has already sent.
  c_row_late: cover property (@(posedge clk) disable iff (!checks_armed || rst) compare && locked && !row_ready);
  c_load_unwritten: cover property (@(posedge clk) disable iff (!checks_armed || rst || stop) pointer_loaded && !written);
  // a loaded row that the transmitter has written is read at once
  a_load_read: assert property (@(posedge clk) disable iff (!checks_armed || rst || stop) (pointer_loaded && written) |-> read);
  a_queue_room: assert property (@(posedge clk) disable iff (!checks_armed || rst) push |-> (queue_count != 2'd2 || pop));
  a_read_written: assert property (@(posedge clk) disable iff (!checks_armed || rst) read |-> written);
`endif

endmodule
