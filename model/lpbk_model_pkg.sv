package lpbk_model_pkg;

  import lpbk_pkg::*;

  localparam int SIG_ENTRIES = SIG_TABLE_ENTRIES;
  localparam int HISTORY_WORDS = 4096;
  localparam int WATCHDOG_LIMIT = LOST_SKP_BLOCKS;

  typedef struct packed {
    logic [3:0] lane;
    logic [39:0] index;
    logic [31:0] mask;
    logic [8:0] flags;
  } record_t;

  typedef struct {
    bit enable;
    bit pattern;
    bit [30:0] seed;
    bit [7:0] burst_threshold;
    bit [15:0] burst_window;
  } lane_cfg_t;

  function automatic lane_cfg_t default_cfg(int lane);
    lane_cfg_t cfg;
    cfg.enable = 1'b1;
    cfg.pattern = 1'b0;
    cfg.seed = 31'(lane + 1);
    cfg.burst_threshold = 8'd16;
    cfg.burst_window = 16'd256;
    return cfg;
  endfunction

  function automatic lane_cfg_t cfg_from_regs(bit [31:0] lane_cfg, bit [31:0] lane_seed);
    lane_cfg_t cfg;
    cfg.enable = lane_cfg[0];
    cfg.pattern = lane_cfg[1];
    cfg.burst_threshold = lane_cfg[15:8];
    cfg.burst_window = lane_cfg[31:16];
    cfg.seed = lane_seed[30:0];
    return cfg;
  endfunction

  function automatic bit [31:0] cfg_to_reg(lane_cfg_t cfg);
    return {cfg.burst_window, cfg.burst_threshold, 6'd0, cfg.pattern, cfg.enable};
  endfunction

  function automatic int popcount32(bit [31:0] value);
    int count = 0;
    for (int k = 0; k < 32; k++) count += int'(value[k]);
    return count;
  endfunction

  // transmit schedule shared by all lanes
  class lpbk_frame_model;
    longint cycle;
    longint words;
    longint index;

    function void restart();
      cycle = 0;
      words = 0;
      index = 0;
    endfunction

    function void step(output bit valid, output bit start, output bit skp, output int word, output longint word_index);
      longint block;
      valid = (cycle % PERIOD_CYCLES) < (PERIOD_CYCLES - 1);
      start = 1'b0;
      skp = 1'b0;
      word = 0;
      word_index = index;
      if (valid) begin
        block = words / BLOCK_WORDS;
        word = int'(words % BLOCK_WORDS);
        start = (word == 0);
        skp = (block % SKP_INTERVAL_BLOCKS) == (SKP_INTERVAL_BLOCKS - 1);
        if (!skp) index++;
        words++;
      end
      cycle++;
    endfunction
  endclass

  class lpbk_lane_model;
    int lane;
    lane_cfg_t cfg;

    // transmit side
    bit [30:0] prbs;
    bit [22:0] scrambler;
    bit [31:0] sent [HISTORY_WORDS];
    longint sent_count;
    bit [31:0] sig_word [SIG_ENTRIES];
    longint sig_index [SIG_ENTRIES];
    bit sig_valid [SIG_ENTRIES];

    // receive framing
    bit in_os;
    int os_words;
    bit os_wellformed;
    bit os_done;
    int position;
    bit after_skp;

    // lane state
    int state;
    bit ignore_rx;
    longint expected_index;
    int confirm_words;
    bit confirm_wait;
    int watchdog;
    int window_words;
    int window_errors;
    longint errors_since_lock;

    // counters
    longint compared;
    longint errored;
    longint bits;
    longint resyncs;
    longint locks;
    longint lock_index;
    longint skps_seen;
    int entry_hits [SIG_ENTRIES];
    longint resync_cycle;
    int quick_hits;

    record_t records [$];
    longint record_cycles [$];
    bit record_unplaced [$];
    longint now;

    function new(int lane_number);
      lane = lane_number;
      cfg = default_cfg(lane_number);
      core_reset();
    endfunction

    function void clear_rx();
      in_os = 1'b0;
      os_words = 0;
      os_wellformed = 1'b0;
      os_done = 1'b1;
      position = 0;
      after_skp = 1'b0;
      state = int'(STATE_SEARCH);
      expected_index = 0;
      confirm_words = 0;
      watchdog = 0;
      window_words = 0;
      window_errors = 0;
      errors_since_lock = 0;
    endfunction

    function void clear_counters();
      compared = 0;
      errored = 0;
      bits = 0;
      resyncs = 0;
      resync_cycle = -2;
      quick_hits = 0;
      records.delete();
      record_cycles.delete();
      record_unplaced.delete();
    endfunction

    function void core_reset();
      cfg = default_cfg(lane);
      locks = 0;
      lock_index = 0;
      skps_seen = 0;
      for (int e = 0; e < SIG_ENTRIES; e++) sig_valid[e] = 1'b0;
      sent_count = 0;
      ignore_rx = 1'b0;
      clear_rx();
      clear_counters();
    endfunction

    function void restart(lane_cfg_t latched);
      cfg = latched;
      prbs = (latched.seed == 0) ? 31'h1 : latched.seed;
      scrambler = (latched.seed[22:0] == 0) ? 23'h1 : latched.seed[22:0];
      for (int e = 0; e < SIG_ENTRIES; e++) sig_valid[e] = 1'b0;
      sent_count = 0;
      ignore_rx = 1'b0;
      clear_rx();
      clear_counters();
    endfunction

    // mbist takes the lane out of the loop until the next run start
    function void mbist_begin();
      ignore_rx = 1'b1;
      clear_rx();
    endfunction

    function bit [31:0] payload();
      bit [31:0] word;
      bit feedback;
      if (!cfg.pattern) begin
        for (int k = 0; k < 32; k++) begin
          feedback = prbs[30] ^ prbs[27];
          prbs = {prbs[29:0], feedback};
          word[k] = feedback;
        end
      end else begin
        for (int k = 0; k < 32; k++) begin
          word[k] = scrambler[22];
          scrambler = {scrambler[21:0], scrambler[22]} ^ (23'h21_0124 & {23{scrambler[22]}});
        end
      end
      return word;
    endfunction

    // next sent word of the schedule, data words also go to the ring and signature table
    function bit [31:0] tx_word(bit skp, int word, longint word_index);
      bit [31:0] data;
      int entry;
      if (skp) return (word == BLOCK_WORDS - 1) ? SKP_END_WORD : SKP_WORD;
      data = payload();
      sent[word_index % HISTORY_WORDS] = data;
      sent_count = word_index + 1;
      if (word == 0 && (word_index % SIG_STRIDE_WORDS) == 0) begin
        entry = int'((word_index / SIG_STRIDE_WORDS) % SIG_ENTRIES);
        sig_word[entry] = data;
        sig_index[entry] = word_index;
        sig_valid[entry] = 1'b1;
      end
      return data;
    endfunction

    function bit [31:0] sent_word(longint word_index);
      if (word_index < 0 || word_index >= sent_count || word_index < sent_count - (1 << RING_ADDR_BITS)) return ~sent[word_index % HISTORY_WORDS];
      return sent[word_index % HISTORY_WORDS];
    endfunction

    function void enter_search();
      state = int'(STATE_SEARCH);
      confirm_words = 0;
      watchdog = 0;
    endfunction

    function void rx_word(bit [31:0] data, bit start, bit [1:0] header);
      if (ignore_rx) return;

      // framing and skp strip
      if (start) begin
        in_os = (header == HEADER_OS);
        position = 0;
        if (in_os) begin
          os_words = 0;
          os_done = 1'b0;
          os_wellformed = (data == SKP_WORD);
        end
      end else if (!in_os) begin
        position++;
      end

      // The set ends at its end word or at its sixth word. Words after that and before the
      // next block start are data words, which have no position in a data block.
      if (in_os) begin
        if (os_done) begin
          data_word(data, 1'b0, -1);
          return;
        end
        os_words++;
        if (data[7:0] == SKP_END_SYMBOL || os_words == SKP_MAX_WORDS) begin
          os_done = 1'b1;
          after_skp = 1'b1;
          if (os_wellformed && data[7:0] == SKP_END_SYMBOL) begin
            watchdog = 0;
            skps_seen++;
          end
        end
        return;
      end

      data_word(data, start, position & 3);
    endfunction

    function void data_word(bit [31:0] data, bit first, int word);
      bit [31:0] expected;
      bit [31:0] mask;
      bit was_after_skp = after_skp;
      bit watchdog_expired;
      bit resync;
      int entry_state = state;
      after_skp = 1'b0;
      resync = 1'b0;

      // lost skp watchdog, held in search, and the word reaching the limit is still compared
      watchdog_expired = 1'b0;
      if (first && entry_state != int'(STATE_SEARCH)) begin
        watchdog++;
        watchdog_expired = (watchdog == WATCHDOG_LIMIT);
      end

      case (state)
        int'(STATE_SEARCH): begin
          if (!first) return;
          for (int e = 0; e < SIG_ENTRIES; e++) begin
            if (sig_valid[e] && sig_word[e] == data) begin
              expected_index = sig_index[e] + BLOCK_WORDS;
              entry_hits[e]++;
              if (now == resync_cycle + 1) quick_hits++;
              watchdog = 0;
              state = int'(STATE_CONFIRM);
              confirm_words = 0;
              confirm_wait = 1'b1;
              break;
            end
          end
        end
        int'(STATE_CONFIRM): begin
          // the pointer was loaded with the next block, so the rest of the matched block is skipped
          if (confirm_wait && !first) return;
          confirm_wait = 1'b0;
          expected = sent_word(expected_index);
          if (data != expected) begin
            enter_search();
          end else begin
            expected_index++;
            confirm_words++;
            if (confirm_words == 2 * BLOCK_WORDS) begin
              state = int'(STATE_LOCKED);
              locks++;
              lock_index = expected_index;
              watchdog = 0;
              window_words = 0;
              window_errors = 0;
              errors_since_lock = 0;
            end
          end
        end
        default: begin
          record_t record;
          bit burst;
          expected = sent_word(expected_index);
          mask = data ^ expected;
          compared++;
          burst = 1'b0;
          if (mask != 0) begin
            errored++;
            bits += popcount32(mask);
            window_errors++;
            burst = (cfg.burst_threshold != 0) && (window_errors == int'(cfg.burst_threshold));
            record.lane = 4'(lane);
            record.index = expected_index[39:0];
            record.mask = mask;
            record.flags = '0;
            record.flags[1:0] = 2'(word);
            record.flags[FLAG_FIRST_ERROR] = (errors_since_lock == 0);
            record.flags[FLAG_BURST] = burst;
            record.flags[FLAG_AFTER_SKP] = was_after_skp;
            records.push_back(record);
            record_cycles.push_back(now);
            record_unplaced.push_back(word < 0);
            errors_since_lock++;
          end
          expected_index++;
          window_words++;
          if (window_words == int'(cfg.burst_window)) begin
            window_words = 0;
            window_errors = 0;
          end
          resync = burst;
        end
      endcase

      // a burst and an expired watchdog on one word count one resync
      if (watchdog_expired && entry_state == int'(STATE_LOCKED)) resync = 1'b1;
      if (resync) begin
        resyncs++;
        resync_cycle = now;
        enter_search();
      end else if (watchdog_expired && entry_state == int'(STATE_CONFIRM)) begin
        enter_search();
      end
    endfunction
  endclass

  class lpbk_model;
    lpbk_frame_model frame;
    lpbk_lane_model lanes [LANES];
    lane_cfg_t cfg [LANES];

    function new();
      frame = new();
      for (int g = 0; g < LANES; g++) begin
        lanes[g] = new(g);
        cfg[g] = default_cfg(g);
      end
    endfunction

    function void core_reset();
      frame.restart();
      for (int g = 0; g < LANES; g++) begin
        cfg[g] = default_cfg(g);
        lanes[g].core_reset();
      end
    endfunction

    function void start_run();
      frame.restart();
      for (int g = 0; g < LANES; g++) lanes[g].restart(cfg[g]);
    endfunction

    function void mbist_begin();
      for (int g = 0; g < LANES; g++) lanes[g].mbist_begin();
    endfunction

    function longint total_records();
      longint total = 0;
      for (int g = 0; g < LANES; g++) total += lanes[g].errored;
      return total;
    endfunction

    function bit all_locked();
      for (int g = 0; g < LANES; g++) begin
        if (cfg[g].enable && lanes[g].state != int'(STATE_LOCKED)) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
