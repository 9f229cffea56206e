--- a/model/lpbk_model_pkg.sv
+++ b/model/lpbk_model_pkg.sv
@@ -129,6 +129,7 @@
     record_t records [$];
     longint record_cycles [$];
     bit record_unplaced [$];
+    bit record_made;
     longint now;
 
     function new(int lane_number);
@@ -354,6 +355,7 @@
             record.flags[FLAG_BURST] = burst;
             record.flags[FLAG_AFTER_SKP] = was_after_skp;
             records.push_back(record);
+            record_made = 1'b1;
             record_cycles.push_back(now);
             record_unplaced.push_back(word < 0);
             errors_since_lock++;
@@ -380,13 +382,157 @@
     endfunction
   endclass
 
+  // Records from the lanes to the log, as counts. Neither merge's choice among equal
+  // candidates changes a count, so each record is followed by its waits left alone. A record
+  // may wait two cycles in the merges, one of them in the quad merge.
+  typedef enum int {DROP_QUAD, DROP_TOP, DROP_LOG} drop_source_t;
+
+  class lpbk_pipeline_model;
+    int waiting [QUADS];
+    int queue [$];
+    bit capture;
+    bit mbist;
+    longint logged;
+    longint drop_quad;
+    longint drop_top;
+    longint drop_log;
+    bit dropped;
+    bit undecided;
+    longint first_drop;
+    longint now;
+    longint last_record;
+
+    // A window spans a CONTROL write or an MBIST start, whose cycle in the core the bench
+    // does not know. Records made in it may land on either side.
+    bit window_open;
+    longint window_first;
+    longint window_last;
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void clear_counts();
+      logged = 0;
+      drop_quad = 0;
+      drop_top = 0;
+      drop_log = 0;
+      dropped = 1'b0;
+      undecided = 1'b0;
+      first_drop = -1;
+    endfunction
+
+    function void core_reset();
+      foreach (waiting[q]) waiting[q] = 0;
+      queue.delete();
+      capture = 1'b0;
+      mbist = 1'b0;
+      last_record = -1000;
+      window_open = 1'b0;
+      window_first = -1000;
+      window_last = -1000;
+      clear_counts();
+    endfunction
+
+    // the merges keep their records, which count in the new run
+    function void start_run();
+      clear_counts();
+      undecided = window_open && last_record >= window_first;
+    endfunction
+
+    function bit in_window(longint step);
+      return step >= window_first && (window_open || step <= window_last + 3);
+    endfunction
+
+    function void open_window(longint first);
+      window_open = 1'b1;
+      window_first = first;
+      if (last_record >= first) undecided = 1'b1;
+      if (dropped && first_drop >= first) begin
+        dropped = 1'b0;
+        undecided = 1'b1;
+      end
+    endfunction
+
+    function void close_window();
+      if (!window_open) return;
+      window_open = 1'b0;
+      window_last = now;
+    endfunction
+
+    function void count_drop(drop_source_t source, int count, bit sure);
+      if (count == 0) return;
+      case (source)
+        DROP_QUAD: drop_quad += count;
+        DROP_TOP: drop_top += count;
+        default: drop_log += count;
+      endcase
+      if (!sure || in_window(now)) begin
+        undecided = 1'b1;
+      end else if (!dropped) begin
+        dropped = 1'b1;
+        first_drop = now;
+      end
+    endfunction
+
+    function void log_take();
+      if (!capture || mbist) count_drop(DROP_LOG, 1, 1'b1);
+      else if (logged >= LOG_RECORDS) count_drop(DROP_LOG, 1, !undecided);
+      else logged++;
+    endfunction
+
+    function void step(longint cycle, int made [QUADS]);
+      int served;
+      int left [$];
+      now = cycle;
+      foreach (made[q]) begin
+        if (made[q] > 0) last_record = cycle;
+      end
+      if (last_record == cycle && in_window(cycle)) undecided = 1'b1;
+
+      // quad merges, waiting records first
+      foreach (waiting[q]) begin
+        if (waiting[q] > 0) begin
+          count_drop(DROP_QUAD, waiting[q] - 1, 1'b1);
+          queue.push_back(1);
+          waiting[q] = made[q];
+        end else if (made[q] > 0) begin
+          queue.push_back(2);
+          waiting[q] = made[q] - 1;
+        end
+      end
+
+      // top merge, the oldest first
+      if (queue.size() == 0) return;
+      served = 0;
+      foreach (queue[n]) begin
+        if (queue[n] < queue[served]) served = n;
+      end
+      foreach (queue[n]) begin
+        if (n == served) continue;
+        if (queue[n] == 0) count_drop(DROP_TOP, 1, 1'b1);
+        else left.push_back(queue[n] - 1);
+      end
+      queue = left;
+      log_take();
+    endfunction
+
+    // 1 or 0 as STATUS.dropped must read, -1 where a window leaves it open
+    function int flag();
+      if (dropped) return 1;
+      return undecided ? -1 : 0;
+    endfunction
+  endclass
+
   class lpbk_model;
     lpbk_frame_model frame;
     lpbk_lane_model lanes [LANES];
     lane_cfg_t cfg [LANES];
+    lpbk_pipeline_model pipeline;
 
     function new();
       frame = new();
+      pipeline = new();
       for (int g = 0; g < LANES; g++) begin
         lanes[g] = new(g);
         cfg[g] = default_cfg(g);
@@ -395,6 +541,7 @@
 
     function void core_reset();
       frame.restart();
+      pipeline.core_reset();
       for (int g = 0; g < LANES; g++) begin
         cfg[g] = default_cfg(g);
         lanes[g].core_reset();
@@ -403,9 +550,21 @@
 
     function void start_run();
       frame.restart();
+      pipeline.start_run();
       for (int g = 0; g < LANES; g++) lanes[g].restart(cfg[g]);
     endfunction
 
+    // records made in this cycle enter the merges
+    function void step(longint cycle);
+      int made [QUADS];
+      foreach (made[q]) made[q] = 0;
+      for (int g = 0; g < LANES; g++) begin
+        if (lanes[g].record_made) made[g / QUAD_LANES]++;
+        lanes[g].record_made = 1'b0;
+      end
+      pipeline.step(cycle, made);
+    endfunction
+
     function void mbist_begin();
       for (int g = 0; g < LANES; g++) lanes[g].mbist_begin();
     endfunction
--- a/tb/lpbk_loop_pkg.sv
+++ b/tb/lpbk_loop_pkg.sv
@@ -7,6 +7,7 @@
     bit start;
     bit [1:0] header;
     longint due;
+    bit data_word;
   } loop_word_t;
 
   // one lane of the phy loopback with its elastic buffer
@@ -46,6 +47,7 @@
     bit error_full_word;
     int error_period;
     int error_gap;
+    longint error_until;
     longint data_words;
     bit skp_just_passed;
     longint errors_planted;
@@ -75,6 +77,7 @@
       error_full_word = 1'b0;
       error_period = 0;
       error_gap = -1;
+      error_until = 0;
       data_words = 0;
       gap_rate = 0;
       flush_pending = 1'b0;
@@ -125,6 +128,7 @@
       item.start = start;
       item.header = header;
       item.due = due;
+      item.data_word = !in_os;
       fifo.push_back(item);
     endfunction
 
@@ -229,6 +233,12 @@
       data = fifo[0].data;
       start = fifo[0].start;
       header = fifo[0].start ? fifo[0].header : 2'b00;
+
+      // data words that return before error_until are corrupted on their way out
+      if (fifo[0].data_word && now < error_until) begin
+        data ^= error_mask();
+        errors_planted++;
+      end
       void'(fifo.pop_front());
       return 1'b1;
     endfunction
--- a/tb/lpbk_tb.sv
+++ b/tb/lpbk_tb.sv
@@ -337,6 +337,7 @@
       end
       tx_check();
       loop_step();
+      model.step(cycle);
     end
   end
 
@@ -423,6 +424,7 @@
         longint last_edge;
         bit bounded;
         bytes.delete();
+        if (requests[0].write && requests[0].addr == ADDR_CONTROL) control_write_begins(requests[0].data);
         bytes.push_back(requests[0].write ? 8'h02 : 8'h01);
         bytes.push_back(requests[0].addr[7:0]);
         bytes.push_back(requests[0].addr[15:8]);
@@ -474,12 +476,19 @@
     end
   end
 
+  // a run start, a capture change or an MBIST start lands in the core at a cycle that the
+  // bench does not know, so the model leaves records around it open
+  function automatic void control_write_begins(bit [31:0] data);
+    if ((data[0] && !control_reg[0]) || data[1] != control_reg[1] || (data & CONTROL_MBIST) != 0) model.pipeline.open_window(cycle);
+  endfunction
+
   function automatic void finish_access(request_t request);
     string access = $sformatf("%s of 0x%04h", request.write ? "write" : "read", request.addr);
     if (result_status == RSP_NONE) fatal($sformatf("no answer to %s%s", access, mbist_active ? " during the memory test" : ""));
     else if (request.expect_status != RSP_NONE && result_status != request.expect_status) fail($sformatf("%s answered 0x%02h", access, result_status));
     else if (request.check_data && result_data !== request.expected) fail($sformatf("%s (0x%04h): read 0x%08h expected 0x%08h", request.what, request.addr, result_data, request.expected));
     if (request.write && result_status == RSP_WRITE) note_write(request.addr, request.data);
+    if (request.write && request.addr == ADDR_CONTROL && (request.data & CONTROL_MBIST) == 0) model.pipeline.close_window();
   endfunction
 
   task automatic ring_request(input request_t request, output byte status, output bit [31:0] rdata);
@@ -521,7 +530,10 @@
 
   function automatic void note_write(bit [15:0] addr, bit [31:0] data);
     int g;
-    if (addr == ADDR_CONTROL) control_reg = data & (CONTROL_RUN | CONTROL_CAPTURE);
+    if (addr == ADDR_CONTROL) begin
+      control_reg = data & (CONTROL_RUN | CONTROL_CAPTURE);
+      model.pipeline.capture = control_reg[1];
+    end
     if (addr >= ADDR_LANE && addr < ADDR_LANE + 16'h0100) begin
       g = int'(addr[7:4]);
       if (addr[3:0] == 4'h0) cfg_reg[g] = data;
@@ -573,6 +585,7 @@
       waited++;
     end
     if (tx_state != TX_RUN) fatal("run did not start on the transmit ports");
+    log_full_flag = 1'b0;
   endtask
 
   task automatic stop_run(input bit capture);
@@ -653,12 +666,33 @@
     if ({high, low} !== 64'(model.frame.index[39:0])) fail($sformatf("%s: WORD_INDEX read %0d expected %0d", when, {high, low}, model.frame.index));
   endtask
 
-  function automatic bit [31:0] status_expected();
-    return {26'd0, log_full_flag, mbist_fail_flag, mbist_done_flag, 1'b0, control_reg[1:0]};
+  function automatic bit [31:0] status_expected(bit dropped);
+    return {25'd0, dropped, log_full_flag, mbist_fail_flag, mbist_done_flag, 1'b0, control_reg[1:0]};
+  endfunction
+
+  // STATUS.dropped against the drop counters of the same quiet period and against the model
+  function automatic void check_dropped(string when, bit [31:0] status, bit [31:0] drop_quad, bit [31:0] drop_top, bit [31:0] drop_log);
+    bit counted = (drop_quad | drop_top | drop_log) != 0;
+    int predicted = model.pipeline.flag();
+    if (status[6] !== counted) fail($sformatf("%s: STATUS.dropped %b with DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d", when, status[6], drop_quad, drop_top, drop_log));
+    else if (predicted >= 0 && status[6] !== predicted[0]) fail($sformatf("%s: STATUS.dropped %b, model predicts %0d", when, status[6], predicted));
   endfunction
 
+  // where the model leaves the flag open, the counters read next decide it
   task automatic check_status(input string when);
-    expect_read(ADDR_STATUS, status_expected(), $sformatf("STATUS %s", when));
+    bit [31:0] status;
+    bit [31:0] drop_quad;
+    bit [31:0] drop_top;
+    bit [31:0] drop_log;
+    int predicted = model.pipeline.flag();
+    reg_read(ADDR_STATUS, status);
+    if (predicted < 0) begin
+      reg_read(ADDR_DROP_QUAD, drop_quad);
+      reg_read(ADDR_DROP_TOP, drop_top);
+      reg_read(ADDR_DROP_LOG, drop_log);
+      predicted = (drop_quad | drop_top | drop_log) != 0;
+    end
+    if (status !== status_expected(predicted[0])) fail($sformatf("STATUS %s: read 0x%08h expected 0x%08h", when, status, status_expected(predicted[0])));
   endtask
 
   // registers whose value every run knows
@@ -756,9 +790,20 @@
     reg_read(ADDR_DROP_LOG, drop_log);
   endtask
 
+  // the counters and STATUS of one quiet period
+  task automatic check_drop_totals(input string when, output bit [31:0] count, output bit [31:0] drop_quad, output bit [31:0] drop_top, output bit [31:0] drop_log);
+    bit [31:0] status;
+    lpbk_pipeline_model pipeline = model.pipeline;
+    read_log_totals(count, drop_quad, drop_top, drop_log);
+    reg_read(ADDR_STATUS, status);
+    check_dropped(when, status, drop_quad, drop_top, drop_log);
+    if (pipeline.undecided) return;
+    if (count != pipeline.logged || drop_quad != pipeline.drop_quad || drop_top != pipeline.drop_top || drop_log != pipeline.drop_log) fail($sformatf("%s: LOG_COUNT %0d, DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d, model predicts %0d, %0d, %0d, %0d", when, count, drop_quad, drop_top, drop_log, pipeline.logged, pipeline.drop_quad, pipeline.drop_top, pipeline.drop_log));
+  endtask
+
   task automatic check_log_totals(input string when, output bit [31:0] count, output bit [31:0] drop_quad, output bit [31:0] drop_top, output bit [31:0] drop_log);
     longint total;
-    read_log_totals(count, drop_quad, drop_top, drop_log);
+    check_drop_totals(when, count, drop_quad, drop_top, drop_log);
     total = model.total_records();
     $display("%s: records %0d, LOG_COUNT %0d, DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d", when, total, count, drop_quad, drop_top, drop_log);
     if (longint'(count) + longint'(drop_quad) + longint'(drop_top) + longint'(drop_log) != total) fail($sformatf("%s: logged and dropped records %0d, model predicts %0d", when, longint'(count) + drop_quad + drop_top + drop_log, total));
@@ -812,8 +857,13 @@
       #0.2;
       mbist_start = 1'b1;
       started = cycle;
+
+      // records made shortly before the pin rose may still reach the log after the start
+      model.pipeline.open_window(started - 16);
     end
     mbist_started = started;
+    model.pipeline.capture = 1'b0;
+    model.pipeline.mbist = 1'b1;
     while (mbist_done !== 1'b0 && waited < 200) begin
       @(posedge core_clk);
       waited++;
@@ -832,6 +882,8 @@
     mbist_done_cycle = cycle;
     mbist_level = MBIST_HIGH;
     mbist_done_flag = 1'b1;
+    model.pipeline.mbist = 1'b0;
+    model.pipeline.close_window();
     mbist_active = 1'b0;
     mbist_start = 1'b0;
     control_reg = '0;
@@ -1747,11 +1799,263 @@
     stop_run(1'b0);
     drain();
     check_counters("errors in flight at restart", lanes, lanes_none);
-    read_log_totals(count, drop_quad, drop_top, drop_log);
+    check_drop_totals("errors in flight at restart", count, drop_quad, drop_top, drop_log);
     if (count != 0) fail($sformatf("errors in flight at restart: LOG_COUNT %0d without capture", count));
     report_lanes("errors in flight at restart");
   endtask
 
+  // STATUS.dropped
+  int lanes_quad0 [$] = '{0, 1, 2, 3};
+  int lanes_spread [$] = '{0, 4, 8, 12};
+  int lane_refused = 10;
+
+  // which counters a scenario must have moved
+  task automatic expect_sources(input string when, input bit quad, input bit top, input bit log, input bit totals);
+    bit [31:0] count;
+    bit [31:0] drop_quad;
+    bit [31:0] drop_top;
+    bit [31:0] drop_log;
+    if (totals) begin
+      check_log_totals(when, count, drop_quad, drop_top, drop_log);
+    end else begin
+      check_drop_totals(when, count, drop_quad, drop_top, drop_log);
+      $display("%s: LOG_COUNT %0d, DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d", when, count, drop_quad, drop_top, drop_log);
+    end
+    if ((drop_quad != 0) != quad || (drop_top != 0) != top || (drop_log != 0) != log) fail($sformatf("scenario not reached: %s gave DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d", when, drop_quad, drop_top, drop_log));
+  endtask
+
+  // while the run goes on, until every planted error has returned and been counted
+  task automatic settle();
+    int longest = 0;
+    foreach (loops[g]) begin
+      while (loops[g].error_burst > 0) wait_cycles(16);
+      if (loops[g].delay > longest) longest = loops[g].delay;
+    end
+    wait_cycles(longest + 40);
+  endtask
+
+  // a run start with the pipeline empty clears the flag and the counters
+  task automatic restart_clean(input bit capture, input string when);
+    stop_run(capture);
+    drain();
+    start_run(capture);
+    check_status(when);
+    expect_read(ADDR_DROP_LOG, 32'h0, $sformatf("DROP_LOG %s", when));
+  endtask
+
+  task automatic dropped_sources();
+    int cycles;
+    int delays [LANES] = delays_default;
+    foreach (lanes_quad0[n]) delays[lanes_quad0[n]] = 40;
+    foreach (lanes_spread[n]) delays[lanes_spread[n]] = 40;
+    set_delays(delays);
+    set_cfg(lane_refused, 1'b1, 1'b0, 8'd0, 16'd256);
+
+    // quad merge alone: four lanes of one quad err together
+    start_run(1'b1);
+    check_status("at the first run start");
+    wait_locked(1000);
+    wait_cycles(100);
+    check_status("locked, before any drop");
+    foreach (lanes_quad0[n]) loops[lanes_quad0[n]].error_burst = 2;
+    settle();
+    expect_sources("quad merge", 1'b1, 1'b0, 1'b0, 1'b1);
+
+    // held across reads and further drops
+    check_status("read again");
+    expect_read(ADDR_DROP_QUAD, 32'(model.pipeline.drop_quad), "DROP_QUAD read again");
+    foreach (lanes_quad0[n]) loops[lanes_quad0[n]].error_burst = 2;
+    check_status("while the quad merge drops again");
+    settle();
+    expect_sources("quad merge twice", 1'b1, 1'b0, 1'b0, 1'b1);
+
+    // top merge alone: one lane of each quad
+    restart_clean(1'b1, "after a run start with the pipeline empty");
+    wait_locked(1000);
+    foreach (lanes_spread[n]) loops[lanes_spread[n]].error_burst = 1;
+    settle();
+    expect_sources("top merge", 1'b0, 1'b1, 1'b0, 1'b1);
+
+    // the log refuses with capture clear, and run cleared alone keeps the flag
+    restart_clean(1'b0, "at a run start without capture");
+    wait_locked(1000);
+    loops[5].error_burst = 1;
+    settle();
+    expect_sources("capture clear", 1'b0, 1'b0, 1'b1, 1'b1);
+    stop_run(1'b0);
+    check_status("after run cleared");
+
+    // the log refuses when full; nothing is dropped before
+    start_run(1'b1);
+    check_status("at a run start after run cleared");
+    wait_locked(1000);
+    loops[lane_refused].error_burst = LOG_RECORDS + 40;
+    while (model.pipeline.logged < LOG_RECORDS / 2) wait_cycles(16);
+    check_status("with the log half full");
+    settle();
+    log_full_flag = 1'b1;
+    expect_sources("full log", 1'b0, 1'b0, 1'b1, 1'b1);
+    check_status("with a full log");
+
+    // records in flight when MBIST starts are refused
+    restart_clean(1'b1, "at a run start after a full log");
+    wait_locked(1000);
+    loops[lane_refused].error_until = cycle + 100000;
+    wait_cycles(100);
+    check_status("logging every cycle");
+    fork
+      mbist_run(1'b0, 32'h0, cycles);
+      begin
+        wait (mbist_start === 1'b1);
+        wait_cycles(2);
+        model.mbist_begin();
+        loops[lane_refused].error_until = 0;
+      end
+      begin
+        wait_cycles(300);
+        expect_read(ADDR_STATUS, 32'h44, "STATUS during the memory test");
+      end
+    join
+    if (cycles >= MBIST_LIMIT) fail($sformatf("memory test took %0d cycles", cycles));
+    check_mbist(-1, 0, macros_all);
+    expect_sources("records in flight at the MBIST start", 1'b0, 1'b0, 1'b1, 1'b0);
+  endtask
+
+  // A lane errs on every returned word, with capture clear, until a cycle that moves by one
+  // on each pass, so that the last refused record is counted before, at and after the run
+  // start edge. A first pass without errors finds the start relative to the request.
+  task automatic dropped_at_run_start();
+    bit [31:0] count;
+    bit [31:0] drop_quad;
+    bit [31:0] drop_top;
+    bit [31:0] drop_log;
+    int counts [$];
+    string listed = "";
+    int start_delay = 0;
+    int delays [LANES] = delays_default;
+    delays[lane_refused] = 300;
+    set_delays(delays);
+    start_run(1'b0);
+    wait_locked(2000);
+    for (int pass = -1; pass < 16; pass++) begin
+      longint origin;
+      stop_run(1'b0);
+      @(negedge ring_clk);
+      #1;
+      origin = cycle;
+      if (pass >= 0) loops[lane_refused].error_until = origin + start_delay - 20 + pass;
+      start_run(1'b0);
+      if (pass < 0) start_delay = int'(run_start_cycle - origin);
+      wait_cycles(60);
+      check_drop_totals($sformatf("run start, errors until %0d cycles before it", start_delay - (20 - pass)), count, drop_quad, drop_top, drop_log);
+      if (pass >= 0) begin
+        counts.push_back(int'(drop_log));
+        listed = {listed, $sformatf(" %0d", drop_log)};
+      end
+      wait_locked(2000);
+    end
+    $display("run start: DROP_LOG after it, errors ending 20 to 5 cycles before the first word:%s", listed);
+    if (!(0 inside {counts}) || !(1 inside {counts}) || counts[$] < 2) fail("scenario not reached: the last refused record did not move across the run start");
+    foreach (counts[n]) begin
+      if (n > 0 && counts[n] < counts[n - 1]) fail($sformatf("run start: DROP_LOG %0d after a later error end, %0d before", counts[n], counts[n - 1]));
+    end
+  endtask
+
+  // A STATUS read whose first byte is sampled lead ring cycles before the first rising edge
+  // of ring_clk after the reset pin rises. The reset is released just after a falling edge.
+  task automatic read_at_reset_end(input bit core, input int lead, output byte status, output bit [31:0] data);
+    fork
+      reg_access(1'b0, ADDR_STATUS, '0, status, data);
+      begin
+        repeat (lead + 1) @(negedge ring_clk);
+        #0.3;
+        if (core) core_rst_n = 1'b1;
+        else ring_rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  // core reset alone while the log refuses a record every cycle
+  task automatic dropped_core_reset(input int lead);
+    byte status;
+    bit [31:0] data;
+    int tries = 0;
+    if (tx_state != TX_RUN) begin
+      set_cfg(lane_refused, 1'b1, 1'b0, 8'd0, 16'd256);
+      start_run(1'b0);
+      wait_locked(2000);
+    end
+    loops[lane_refused].error_until = cycle + 100000;
+    wait_cycles(100);
+    check_status("refusing every cycle");
+    wait (requests.size() == 0);
+    latency_free = 1'b1;
+    @(negedge ring_clk);
+    #2.3;
+    core_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    #1.0;
+    read_at_reset_end(1'b1, lead, status, data);
+    $display("core reset: read whose first byte leads the first ring cycle by %0d answered 0x%02h", lead, status);
+
+    // its last byte comes in the first ring cycle, well before the core-ready flag is set
+    if (lead == 2 && status != RSP_NOT_READY) fail($sformatf("STATUS read ending in the first ring cycle after core reset answered 0x%02h", status));
+
+    // the access is refused while the core-ready flag is clear, and the first performed one reads 0
+    while (status != RSP_READ && tries < 10) begin
+      if (status != RSP_NOT_READY) fail($sformatf("STATUS after core reset answered 0x%02h", status));
+      reg_access(1'b0, ADDR_STATUS, '0, status, data);
+      tries++;
+    end
+    if (status != RSP_READ) fail("STATUS not answered after core reset");
+    else if (data !== 32'h0) fail($sformatf("first STATUS read after core reset: 0x%08h", data));
+    latency_free = 1'b0;
+    $display("core reset: STATUS performed after %0d refused accesses", tries);
+    loops[lane_refused].error_until = 0;
+    wait_cycles(300);
+    check_status("after core reset in mid-traffic");
+    expect_read(ADDR_DROP_LOG, 32'h0, "DROP_LOG after core reset");
+  endtask
+
+  // ring reset alone with the run going on and the flag set
+  task automatic dropped_ring_reset();
+    byte status;
+    bit [31:0] data;
+    bit [31:0] count;
+    bit [31:0] drop_quad;
+    bit [31:0] drop_top;
+    bit [31:0] drop_log;
+    set_cfg(lane_refused, 1'b1, 1'b0, 8'd0, 16'd256);
+    start_run(1'b0);
+    wait_locked(2000);
+    loops[lane_refused].error_until = cycle + 200;
+    wait_cycles(300);
+    check_drop_totals("before ring reset", count, drop_quad, drop_top, drop_log);
+    if (drop_log == 0) fail("scenario not reached: no record refused before the ring reset");
+    wait (requests.size() == 0);
+    @(negedge ring_clk);
+    #2.1;
+    ring_rst_n = 1'b0;
+    repeat (5) @(negedge ring_clk);
+    #1.0;
+    read_at_reset_end(1'b0, 0, status, data);
+    if (status != RSP_READ) fail($sformatf("STATUS in the first ring cycle after ring reset answered 0x%02h", status));
+    else if (data !== status_expected(1'b1)) fail($sformatf("STATUS in the first ring cycle after ring reset: 0x%08h expected 0x%08h", data, status_expected(1'b1)));
+    expect_read(ADDR_DROP_LOG, drop_log, "DROP_LOG after ring reset");
+    check_status("after ring reset");
+    stop_run(1'b0);
+    drain();
+  endtask
+
+  task automatic test_dropped();
+    dropped_sources();
+    dropped_at_run_start();
+    dropped_core_reset(0);
+    dropped_core_reset(2);
+    dropped_ring_reset();
+    report_lanes("dropped");
+  endtask
+
   // 128b/130b scrambler as the pci express base specification draws it, d22 feeding d0 and the
   // xors in front of d2, d5, d8, d16 and d21
   int scrambler_taps [5] = '{2, 5, 8, 16, 21};
@@ -2006,7 +2310,7 @@
 
   // run control
   bit bench_started = 1'b0;
-  string tests [14] = '{"workload", "errors", "resync", "skp", "log", "reset_core", "reset_ring", "mbist", "mbist_fault", "restart", "scrambler", "rx_ahead", "lanes", "reset_short"};
+  string tests [15] = '{"workload", "errors", "resync", "skp", "log", "reset_core", "reset_ring", "mbist", "mbist_fault", "restart", "scrambler", "rx_ahead", "lanes", "reset_short", "dropped"};
   function automatic longint cycle_limit(string name);
     case (name)
       "reset_ring": return 30000;
@@ -2021,6 +2325,7 @@
       "scrambler": return 40000;
       "rx_ahead": return 40000;
       "lanes": return 80000;
+      "dropped": return 80000;
       default: return 40000;
     endcase
   endfunction
@@ -2171,5 +2476,13 @@
       finish_test();
     end
   end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "dropped") begin
+      test_dropped();
+      finish_test();
+    end
+  end
 
 endmodule
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -10,6 +10,7 @@
   logic [15:0]   pipe_tx_data_valid;
   logic [15:0]   pipe_tx_start_block;
   logic [31:0]   pipe_tx_sync_header;
+  logic [7:0]    ring_in = 8'h00;
   logic [7:0]    ring_out;
   logic          mbist_done;
   logic [27:0]   scan_out;
@@ -32,7 +33,7 @@
     .pipe_rx_data_valid  ('0),
     .pipe_rx_start_block ('0),
     .pipe_rx_sync_header ('0),
-    .ring_in             (8'h00),
+    .ring_in             (ring_in),
     .ring_out            (ring_out),
     .mbist_start         (1'b0),
     .mbist_done          (mbist_done),
@@ -66,6 +67,33 @@
                                           dut.u_quad3.reg_rsp_valid, dut.u_quad3.mbist_done, dut.u_quad3.scan_out}));
   endtask
 
+  // a read of STATUS through the ring, every byte of its answer known and bit 6 low
+  task automatic read_status();
+    logic [7:0] request [3] = '{8'h01, 8'h02, 8'h00};
+    logic [39:0] answer = '0;
+    int bytes = 0;
+    int waited = 0;
+    foreach (request[k]) begin
+      @(negedge ring_clk);
+      ring_in = request[k];
+    end
+    @(negedge ring_clk);
+    ring_in = 8'h00;
+    while (bytes < 5 && waited < 40) begin
+      @(negedge ring_clk);
+      waited++;
+      if (bytes > 0 || ring_out !== 8'h00) begin
+        answer[8*bytes +: 8] = ring_out;
+        bytes++;
+      end
+    end
+    expect_known("STATUS read answer", 128'(answer));
+    if (answer[7:0] !== 8'h81 || answer[14] !== 1'b0) begin
+      unknowns++;
+      $display("STATUS read after reset answered 0x%010h, expected a read with dropped low", answer);
+    end
+  endtask
+
   // Both resets are held for four ring cycles and released apart. The outputs are then sampled
   // once a core cycle for 300 cycles, well past the reset synchronizers and the partitions'
   // reset register. Assertions are off until the reset registers have been clocked, because
@@ -83,6 +111,7 @@
       @(negedge core_clk);
       sample_outputs();
     end
+    read_status();
     if (unknowns != 0) begin
       $display("RESET X FAIL: %0d samples with unknown control outputs", unknowns);
       $error("unknown control outputs after reset");
