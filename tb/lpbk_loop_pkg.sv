package lpbk_loop_pkg;

  import lpbk_pkg::*;

  typedef struct {
    bit [31:0] data;
    bit start;
    bit [1:0] header;
    longint due;
  } loop_word_t;

  // one lane of the phy loopback with its elastic buffer
  class lpbk_loop_lane;
    int delay;
    loop_word_t fifo [$];
    bit [63:0] random_state;

    // skp edits
    int skp_lengths [$];
    int skp_next;
    int skp_drop;
    int skp_spoil;
    int skp_keep;
    int skp_end_lost;
    int skp_long [$];
    int skp_unframe;
    bit skp_end_noise;
    bit in_os;
    bit os_dropping;
    bit os_spoiled;
    bit os_end_lost;
    bit os_unframe;
    int os_target;
    int os_passed;
    int edits_seen [9];
    int skps_dropped;
    int skps_spoiled;
    int skps_end_lost;
    int skps_long;
    int blocks_unframed;

    // bit errors
    int error_rate;
    int error_burst;
    bit error_after_skp;
    bit error_full_word;
    int error_period;
    int error_gap;
    longint data_words;
    bit skp_just_passed;
    longint errors_planted;

    // gaps and resynchronization
    int gap_rate;
    bit flush_pending;
    bit paused;

    function new(int lane, int loop_delay);
      delay = loop_delay;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(lane + 1) * 64'hBF58_476D_1CE4_E5B9);
      skp_next = 0;
      skp_drop = 0;
      skp_spoil = 0;
      skp_keep = 0;
      skp_end_lost = 0;
      skp_unframe = 0;
      skp_end_noise = 1'b0;
      skps_spoiled = 0;
      skps_end_lost = 0;
      skps_long = 0;
      blocks_unframed = 0;
      error_rate = 0;
      error_burst = 0;
      error_after_skp = 1'b0;
      error_full_word = 1'b0;
      error_period = 0;
      error_gap = -1;
      data_words = 0;
      gap_rate = 0;
      flush_pending = 1'b0;
      paused = 1'b0;
      in_os = 1'b0;
      os_dropping = 1'b0;
      os_spoiled = 1'b0;
      os_end_lost = 1'b0;
      os_unframe = 1'b0;
      os_target = 3;
      os_passed = 0;
      skp_just_passed = 1'b0;
      errors_planted = 0;
      skps_dropped = 0;
      for (int n = 0; n < 9; n++) edits_seen[n] = 0;
    endfunction

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function bit [31:0] error_mask();
      bit [31:0] mask = '0;
      int flips;
      if (error_full_word) begin
        mask = random32();
        if (mask == 0) mask = 32'h1;
        return mask;
      end
      flips = 1 + int'(random32() % 4);
      for (int n = 0; n < flips; n++) mask[random32() % 32] = 1'b1;
      return mask;
    endfunction

    // a change of loop delay loses the words in flight up to the next block start
    function void change_delay(int loop_delay);
      fifo.delete();
      flush_pending = 1'b1;
      delay = loop_delay;
    endfunction

    function void put(bit [31:0] data, bit start, bit [1:0] header, longint due);
      loop_word_t item;
      item.data = data;
      item.start = start;
      item.header = header;
      item.due = due;
      fifo.push_back(item);
    endfunction

    function void push(bit [31:0] data, bit start, bit [1:0] header, longint now);
      longint due = now + delay - 1;
      bit corrupt;
      bit [31:0] noise;

      if (flush_pending) begin
        if (!start) return;
        flush_pending = 1'b0;
      end

      // ordered sets: drop whole, spoil the first or the end word, or trim and pad the skp words
      if (start) in_os = (header == HEADER_OS);
      if (in_os) begin
        if (start) begin
          os_dropping = (skp_drop > 0 && skp_keep == 0);
          os_spoiled = (skp_spoil > 0 && skp_keep == 0 && !os_dropping);
          os_end_lost = (skp_end_lost > 0 && skp_keep == 0 && !os_dropping && !os_spoiled);
          os_unframe = (skp_unframe > 0 && skp_keep == 0 && !os_dropping);
          if (skp_keep > 0) skp_keep--;
          if (os_dropping) begin
            skp_drop--;
            skps_dropped++;
          end
          if (os_spoiled) begin
            skp_spoil--;
            skps_spoiled++;
          end
          if (os_end_lost) begin
            skp_end_lost--;
            skps_end_lost++;
          end
          if (os_unframe) skp_unframe--;
          os_target = 3;
          if (skp_lengths.size() > 0) begin
            os_target = skp_lengths[skp_next % skp_lengths.size()] - 1;
            skp_next++;
          end

          // one length each for the next sets
          if (skp_long.size() > 0 && !os_dropping) begin
            os_target = skp_long.pop_front() - 1;
            skps_long++;
          end
          os_passed = 0;
          if (!os_dropping) edits_seen[os_target + 1]++;
        end
        if (os_dropping) return;
        if (data[7:0] == SKP_END_SYMBOL && !start) begin
          while (os_passed < os_target) begin
            put(SKP_WORD, 1'b0, header, due);
            os_passed++;
          end
          if (skp_end_noise) begin
            noise = random32();
            data[31:8] = noise[31:8];
          end
          if (os_end_lost) data[7:0] = data[7:0] ^ 8'h10;
          put(data, 1'b0, header, due);
          skp_just_passed = 1'b1;
          return;
        end
        if (os_passed < os_target) begin
          put((start && os_spoiled) ? data ^ 32'h1 : data, start, header, due);
          os_passed++;
        end
        return;
      end

      // data words, the first block after an unframed set loses its block start
      if (start && os_unframe) begin
        start = 1'b0;
        os_unframe = 1'b0;
        blocks_unframed++;
      end
      corrupt = 1'b0;
      if (error_burst > 0) begin
        corrupt = 1'b1;
        error_burst--;
      end
      if (error_rate > 0 && (random32() % 100000) < error_rate) corrupt = 1'b1;
      if (error_after_skp && skp_just_passed) corrupt = 1'b1;
      if (error_period > 0 && (data_words % error_period == 0 || data_words % error_period == error_gap)) corrupt = 1'b1;
      data_words++;
      skp_just_passed = 1'b0;
      if (corrupt) begin
        data ^= error_mask();
        errors_planted++;
      end
      put(data, start, header, due);
    endfunction

    function bit pop(longint now, output bit [31:0] data, output bit start, output bit [1:0] header);
      data = '0;
      start = 1'b0;
      header = 2'b00;
      if (paused || fifo.size() == 0) return 1'b0;
      if (fifo[0].due > now) return 1'b0;
      if (gap_rate > 0 && (random32() % 100000) < gap_rate) return 1'b0;
      data = fifo[0].data;
      start = fifo[0].start;
      header = fifo[0].start ? fifo[0].header : 2'b00;
      void'(fifo.pop_front());
      return 1'b1;
    endfunction
  endclass

endpackage
