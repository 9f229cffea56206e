module lpbk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lpbk_pkg::*;
  import lpbk_model_pkg::*;
  import lpbk_loop_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4C50_424B;
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0001;
  localparam bit [15:0] ADDR_STATUS = 16'h0002;
  localparam bit [15:0] ADDR_WORD_INDEX_LO = 16'h0003;
  localparam bit [15:0] ADDR_WORD_INDEX_HI = 16'h0004;
  localparam bit [15:0] ADDR_LOG_COUNT = 16'h0005;
  localparam bit [15:0] ADDR_DROP_QUAD = 16'h0006;
  localparam bit [15:0] ADDR_DROP_TOP = 16'h0007;
  localparam bit [15:0] ADDR_DROP_LOG = 16'h0008;
  localparam bit [15:0] ADDR_LOG_ADDR = 16'h0009;
  localparam bit [15:0] ADDR_LOG_DATA0 = 16'h000A;
  localparam bit [15:0] ADDR_MBIST_RESULT = 16'h0010;
  localparam bit [15:0] ADDR_LANE = 16'h0100;

  localparam bit [31:0] CONTROL_RUN = 32'h1;
  localparam bit [31:0] CONTROL_CAPTURE = 32'h2;
  localparam bit [31:0] CONTROL_SNAPSHOT = 32'h10;
  localparam bit [31:0] CONTROL_MBIST = 32'h20;

  localparam byte RSP_READ = 8'h81;
  localparam byte RSP_WRITE = 8'h82;
  localparam byte RSP_NOT_READY = 8'hC0;
  localparam byte RSP_NONE = 8'h00;

  localparam int RING_LATENCY_LIMIT = 16;
  localparam int MBIST_LIMIT = 25000;
  localparam int MBIST_OPERATIONS = 10240;
  localparam int MBIST_QUAD_CYCLES = 10245;
  localparam int QUAD_READ_CYCLES = 3;
  localparam int AGE_NOMINAL = 10;

  // clocks and resets
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design
  logic [511:0] pipe_tx_data;
  logic [15:0] pipe_tx_data_valid;
  logic [15:0] pipe_tx_start_block;
  logic [31:0] pipe_tx_sync_header;
  logic [511:0] pipe_rx_data = '0;
  logic [15:0] pipe_rx_data_valid = '0;
  logic [15:0] pipe_rx_start_block = '0;
  logic [31:0] pipe_rx_sync_header = '0;
  logic [7:0] ring_in = 8'h00;
  logic [7:0] ring_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  lpbk_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_data_valid(pipe_tx_data_valid),
    .pipe_tx_start_block(pipe_tx_start_block),
    .pipe_tx_sync_header(pipe_tx_sync_header),
    .pipe_rx_data(pipe_rx_data),
    .pipe_rx_data_valid(pipe_rx_data_valid),
    .pipe_rx_start_block(pipe_rx_start_block),
    .pipe_rx_sync_header(pipe_rx_sync_header),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  string test_name = "workload";
  int failures = 0;
  int failure_limit = 5;

  function automatic void stop_bench();
    $display("%s: %0d cycles, %0d checks failed", test_name, cycle, failures);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (failures >= failure_limit) stop_bench();
  endfunction

  // a broken handshake or a lost lock makes every later check meaningless
  function automatic void fatal(string message);
    failures++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    stop_bench();
  endfunction

  // model, loops and bench state
  lpbk_model model;
  lpbk_loop_lane loops [LANES];
  longint cycle = 0;
  bit bench_ready = 1'b0;

  typedef enum int {TX_IDLE, TX_ARMED, TX_RUN, TX_STOPPING} tx_state_t;
  tx_state_t tx_state = TX_IDLE;
  longint tx_grace_until = 0;
  longint tx_words_checked = 0;
  bit core_rst_seen = 1'b0;
  longint run_start_cycle = 0;
  longint last_record_cycle [LANES];

  // expected levels of mbist_done and of the status bits the bench cannot read back otherwise
  typedef enum int {MBIST_FREE, MBIST_LOW, MBIST_HIGH} mbist_level_t;
  mbist_level_t mbist_level = MBIST_FREE;
  bit mbist_done_flag = 1'b0;
  bit mbist_fail_flag = 1'b0;
  bit log_full_flag = 1'b0;
  bit mbist_active = 1'b0;
  longint mbist_started = 0;
  longint mbist_done_cycle = -1;

  // line rate measurement
  bit measure_active = 1'b0;
  longint measure_left = 0;
  longint sent_bits [LANES];
  longint received_bits [LANES];

  // register shadows
  bit [31:0] cfg_reg [LANES];
  bit [31:0] seed_reg [LANES];
  bit [31:0] control_reg = '0;

  function automatic void reset_shadows();
    for (int g = 0; g < LANES; g++) begin
      cfg_reg[g] = 32'h0100_1001;
      seed_reg[g] = 32'(g + 1);
    end
    control_reg = '0;
    mbist_done_flag = 1'b0;
    mbist_fail_flag = 1'b0;
    log_full_flag = 1'b0;
  endfunction

  // transmit check
  function automatic void tx_check();
    bit expect_valid;
    bit expect_start;
    bit skp;
    int word;
    longint word_index;
    longint saved_cycle;
    longint saved_words;
    longint saved_index;
    bit any_valid;
    bit all_idle;

    any_valid = 1'b0;
    all_idle = 1'b1;
    for (int g = 0; g < LANES; g++) begin
      if (pipe_tx_data_valid[g] !== 1'b0) all_idle = 1'b0;
      if (pipe_tx_data_valid[g] === 1'b1) any_valid = 1'b1;
      if (cycle >= tx_grace_until && pipe_tx_data_valid[g] === 1'b0 && pipe_tx_start_block[g] !== 1'b0) fail($sformatf("lane %0d start_block without data_valid", g));
    end

    if (tx_state == TX_ARMED && any_valid) begin
      run_start_cycle = cycle;
      for (int g = 0; g < LANES; g++) begin
        last_record_cycle[g] = (model.lanes[g].record_cycles.size() > 0) ? model.lanes[g].record_cycles[$] : -1;
        model.cfg[g] = cfg_from_regs(cfg_reg[g], seed_reg[g]);
      end
      model.start_run();
      tx_state = TX_RUN;
    end

    if (tx_state == TX_IDLE || tx_state == TX_ARMED) begin
      if (!all_idle && cycle >= tx_grace_until) fail($sformatf("transmit valid 0x%04h while no run is active", pipe_tx_data_valid));
      return;
    end

    saved_cycle = model.frame.cycle;
    saved_words = model.frame.words;
    saved_index = model.frame.index;
    model.frame.step(expect_valid, expect_start, skp, word, word_index);

    if (tx_state == TX_STOPPING && expect_valid && all_idle) begin
      model.frame.cycle = saved_cycle;
      model.frame.words = saved_words;
      model.frame.index = saved_index;
      tx_state = TX_IDLE;
      return;
    end

    for (int g = 0; g < LANES; g++) begin
      lpbk_lane_model lane = model.lanes[g];
      bit [31:0] expect_data;
      bit [1:0] expect_header;
      if (!lane.cfg.enable || !expect_valid) begin
        if (pipe_tx_data_valid[g] !== 1'b0) fail($sformatf("lane %0d transmit valid in an idle or disabled slot (run cycle %0d)", g, model.frame.cycle - 1));
        continue;
      end
      expect_data = lane.tx_word(skp, word, word_index);
      expect_header = skp ? HEADER_OS : HEADER_DATA;
      if (pipe_tx_data_valid[g] !== 1'b1) begin
        fail($sformatf("lane %0d transmit valid low in a word slot (run cycle %0d)", g, model.frame.cycle - 1));
        continue;
      end
      if (pipe_tx_data[32*g +: 32] !== expect_data) fail($sformatf("lane %0d transmit word %0d (index %0d, skp %0b): got %08h expected %08h", g, word, word_index, skp, pipe_tx_data[32*g +: 32], expect_data));
      if (pipe_tx_start_block[g] !== expect_start) fail($sformatf("lane %0d start_block %b expected %b (run cycle %0d)", g, pipe_tx_start_block[g], expect_start, model.frame.cycle - 1));
      if (expect_start && pipe_tx_sync_header[2*g +: 2] !== expect_header) fail($sformatf("lane %0d sync header %b expected %b", g, pipe_tx_sync_header[2*g +: 2], expect_header));
    end
    if (expect_valid) tx_words_checked++;
  endfunction

  // receive side of single lanes altered on its way out of the loop
  longint rx_data_words [LANES];
  bit rx_in_set [LANES];
  longint rx_flip_index [LANES];
  bit [31:0] rx_flip_mask [LANES];
  bit [1:0] rx_set_header [LANES];
  int rx_extra_words [LANES];

  function automatic void rx_plain();
    for (int g = 0; g < LANES; g++) begin
      rx_data_words[g] = 0;
      rx_in_set[g] = 1'b0;
      rx_flip_index[g] = -1;
      rx_flip_mask[g] = '0;
      rx_set_header[g] = 2'b00;
      rx_extra_words[g] = 0;
    end
  endfunction

  // extra words go out only where the loop has none, two data blocks of random data
  function automatic void rx_alter(int g, inout bit valid, inout bit [31:0] data, inout bit start, inout bit [1:0] header);
    if (!valid && rx_extra_words[g] > 0) begin
      start = (rx_extra_words[g] % BLOCK_WORDS) == 0;
      header = start ? HEADER_DATA : 2'b00;
      data = loops[g].random32();
      valid = 1'b1;
      rx_extra_words[g]--;
      return;
    end
    if (!valid) return;
    if (start) begin
      rx_in_set[g] = (header == HEADER_OS);
      if (rx_in_set[g] && rx_set_header[g] != 2'b00) begin
        header = rx_set_header[g];
        rx_set_header[g] = 2'b00;
      end
    end
    if (rx_in_set[g]) return;
    if (rx_data_words[g] == rx_flip_index[g]) data ^= rx_flip_mask[g];
    rx_data_words[g]++;
  endfunction

  // phy loopback and receive drive
  function automatic void loop_step();
    bit [511:0] rx_data;
    bit [15:0] rx_valid;
    bit [15:0] rx_start;
    bit [31:0] rx_header;
    for (int g = 0; g < LANES; g++) begin
      lpbk_loop_lane loop = loops[g];
      bit [31:0] data;
      bit start;
      bit [1:0] header;
      bit valid;
      if (pipe_tx_data_valid[g] === 1'b1) loop.push(pipe_tx_data[32*g +: 32], pipe_tx_start_block[g] === 1'b1, pipe_tx_sync_header[2*g +: 2], cycle);
      valid = loop.pop(cycle, data, start, header);
      if (!valid) data = 32'hDEAD_BEEF ^ 32'(cycle);
      rx_alter(g, valid, data, start, header);
      rx_valid[g] = valid;
      rx_data[32*g +: 32] = data;
      rx_start[g] = start;
      rx_header[2*g +: 2] = header;
      if (rx_valid[g]) begin
        model.lanes[g].now = cycle;
        model.lanes[g].rx_word(data, start, header);
        if (measure_active) received_bits[g] += 32 + (start ? 2 : 0);
      end
      if (measure_active && pipe_tx_data_valid[g] === 1'b1) sent_bits[g] += 32 + (pipe_tx_start_block[g] === 1'b1 ? 2 : 0);
    end
    pipe_rx_data <= rx_data;
    pipe_rx_data_valid <= rx_valid;
    pipe_rx_start_block <= rx_start;
    pipe_rx_sync_header <= rx_header;
    if (measure_active) begin
      measure_left--;
      if (measure_left == 0) measure_active = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (bench_ready) begin
      if (core_rst_n !== 1'b1) begin
        if (!core_rst_seen) begin
          model.core_reset();
          reset_shadows();
          tx_state = TX_IDLE;
          tx_grace_until = cycle + 8;
          mbist_level = MBIST_LOW;
        end
        core_rst_seen = 1'b1;
      end else begin
        core_rst_seen = 1'b0;
      end
      if (cycle >= tx_grace_until) begin
        if (mbist_level == MBIST_LOW && mbist_done !== 1'b0) fail("mbist_done high without a memory test");
        if (mbist_level == MBIST_HIGH && mbist_done !== 1'b1) fail("mbist_done fell without a start or reset");
      end
      tx_check();
      loop_step();
    end
  end

  // register ring host
  typedef struct {
    byte status;
    bit [31:0] data;
    longint ring_edge;
  } response_t;
  response_t responses [$];
  longint ring_edges = 0;
  int outstanding = 0;
  int ring_reset_cycles = 0;
  int response_state = 0;
  int response_bytes = 0;
  longint response_edge;
  bit [31:0] response_data;

  always @(posedge ring_clk) ring_edges++;

  bit ring_on_core = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_on_core) begin
      response_state = 0;
    end else if (ring_rst_n !== 1'b1) begin
      ring_reset_cycles++;
      response_state = 0;
      responses.delete();
      outstanding = 0;
      if (bench_ready && ring_reset_cycles > 1 && ring_out !== 8'h00) fail($sformatf("ring_out 0x%02h during ring reset", ring_out));
    end else begin
      ring_reset_cycles = 0;
      if (response_state == 1) begin
        response_data[8*response_bytes +: 8] = ring_out;
        response_bytes++;
        if (response_bytes == 4) begin
          responses.push_back('{RSP_READ, response_data, response_edge});
          response_state = 0;
        end
      end else if (ring_out === RSP_READ) begin
        if (outstanding == 0) fail("read answer with no request outstanding");
        response_state = 1;
        response_bytes = 0;
        response_data = '0;
        response_edge = ring_edges;
      end else if (ring_out === RSP_WRITE || ring_out === RSP_NOT_READY) begin
        if (outstanding == 0) fail($sformatf("answer 0x%02h with no request outstanding", ring_out));
        responses.push_back('{byte'(ring_out), 32'h0, ring_edges});
      end else if (bench_ready && ring_out !== 8'h00) begin
        fail($sformatf("stray byte 0x%02h on ring_out", ring_out));
      end
    end
  end

  // one process drives the ring, so that the access tasks stay small
  typedef struct {
    bit send_only;
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    byte expect_status;
    bit check_data;
    bit [31:0] expected;
    string what;
  } request_t;
  request_t requests [$];
  longint requests_issued = 0;
  longint requests_done = 0;
  longint requests_sent = 0;
  byte result_status;
  longint result_cycle;
  bit [31:0] result_data;
  int latency_max = 0;
  bit latency_free = 1'b0;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (requests.size() > 0) begin
        byte bytes [$];
        int waited;
        int timeout;
        longint last_edge;
        bit bounded;
        bytes.delete();
        bytes.push_back(requests[0].write ? 8'h02 : 8'h01);
        bytes.push_back(requests[0].addr[7:0]);
        bytes.push_back(requests[0].addr[15:8]);
        if (requests[0].write) begin
          for (int k = 0; k < 4; k++) bytes.push_back(requests[0].data[8*k +: 8]);
        end
        ring_in = bytes[0];
        for (int k = 1; k < bytes.size(); k++) begin
          @(negedge ring_clk);
          ring_in = bytes[k];
        end
        requests_sent++;
        last_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in = 8'h00;
        outstanding++;
        result_status = RSP_NONE;
        result_data = '0;

        // log reads wait for the log and for the memory test
        bounded = !(requests[0].write && requests[0].addr == ADDR_LOG_ADDR) && !mbist_active && !latency_free;
        timeout = bounded ? 40 : mbist_active ? 2000 : 400;
        if (!requests[0].send_only) begin
          waited = 0;
          while (responses.size() == 0 && waited < timeout) begin
            @(negedge ring_clk);
            waited++;
          end
          #0.1;
          if (responses.size() > 0) begin
            int latency;
            result_status = responses[0].status;
            result_cycle = cycle;
            result_data = responses[0].data;
            latency = int'(responses[0].ring_edge - last_edge);
            void'(responses.pop_front());
            if (outstanding > 0) outstanding--;
            if (latency < 1) fail($sformatf("answer to 0x%04h started %0d ring cycles after the request", requests[0].addr, latency));
            if (bounded) begin
              if (latency > latency_max) latency_max = latency;
              if (latency > RING_LATENCY_LIMIT) fail($sformatf("answer to 0x%04h took %0d ring cycles", requests[0].addr, latency));
            end
          end
          finish_access(requests[0]);
        end
        void'(requests.pop_front());
        requests_done++;
      end
    end
  end

  function automatic void finish_access(request_t request);
    string access = $sformatf("%s of 0x%04h", request.write ? "write" : "read", request.addr);
    if (result_status == RSP_NONE) fatal($sformatf("no answer to %s%s", access, mbist_active ? " during the memory test" : ""));
    else if (request.expect_status != RSP_NONE && result_status != request.expect_status) fail($sformatf("%s answered 0x%02h", access, result_status));
    else if (request.check_data && result_data !== request.expected) fail($sformatf("%s (0x%04h): read 0x%08h expected 0x%08h", request.what, request.addr, result_data, request.expected));
    if (request.write && result_status == RSP_WRITE) note_write(request.addr, request.data);
  endfunction

  task automatic ring_request(input request_t request, output byte status, output bit [31:0] rdata);
    longint ticket = requests_issued;
    requests_issued++;
    requests.push_back(request);
    while (requests_done <= ticket) @(negedge ring_clk);
    #0.2;
    status = result_status;
    rdata = result_data;
  endtask

  task automatic ring_send(input bit write, input bit [15:0] addr, input bit [31:0] data);
    byte status;
    bit [31:0] unused;
    ring_request('{1'b1, write, addr, data, RSP_NONE, 1'b0, 32'h0, ""}, status, unused);
  endtask

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output byte status, output bit [31:0] rdata);
    ring_request('{1'b0, write, addr, wdata, RSP_NONE, 1'b0, 32'h0, ""}, status, rdata);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    byte status;
    ring_request('{1'b0, 1'b0, addr, 32'h0, RSP_READ, 1'b0, 32'h0, ""}, status, data);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    byte status;
    bit [31:0] unused;
    ring_request('{1'b0, 1'b1, addr, data, RSP_WRITE, 1'b0, 32'h0, ""}, status, unused);
  endtask

  task automatic expect_read(input bit [15:0] addr, input bit [31:0] expected, input string what);
    byte status;
    bit [31:0] data;
    ring_request('{1'b0, 1'b0, addr, 32'h0, RSP_READ, 1'b1, expected, what}, status, data);
  endtask

  function automatic void note_write(bit [15:0] addr, bit [31:0] data);
    int g;
    if (addr == ADDR_CONTROL) control_reg = data & (CONTROL_RUN | CONTROL_CAPTURE);
    if (addr >= ADDR_LANE && addr < ADDR_LANE + 16'h0100) begin
      g = int'(addr[7:4]);
      if (addr[3:0] == 4'h0) cfg_reg[g] = data;
      if (addr[3:0] == 4'h1) seed_reg[g] = {1'b0, data[30:0]};
    end
  endfunction

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets fall after time zero, so that the asynchronous reset acts on
  // every register before the first clock edge, whatever its power-up value.
  task automatic reset_all();
    #0.05;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    bench_ready = 1'b1;
    repeat (4) @(negedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID after reset");
  endtask

  task automatic set_lane(input int g, input bit enable, input bit pattern, input bit [30:0] seed, input bit [7:0] threshold, input bit [15:0] window);
    reg_write(ADDR_LANE + 16'(16 * g), {window, threshold, 6'd0, pattern, enable});
    reg_write(ADDR_LANE + 16'(16 * g + 1), {1'b0, seed});
  endtask

  task automatic set_cfg(input int g, input bit enable, input bit pattern, input bit [7:0] threshold, input bit [15:0] window);
    reg_write(ADDR_LANE + 16'(16 * g), {window, threshold, 6'd0, pattern, enable});
  endtask

  task automatic set_delays(input int delays [LANES]);
    for (int g = 0; g < LANES; g++) loops[g].delay = delays[g];
  endtask

  task automatic start_run(input bit capture);
    int waited = 0;
    tx_state = TX_ARMED;
    reg_write(ADDR_CONTROL, CONTROL_RUN | (capture ? CONTROL_CAPTURE : 32'h0));
    while (tx_state == TX_ARMED && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (tx_state != TX_RUN) fatal("run did not start on the transmit ports");
  endtask

  task automatic stop_run(input bit capture);
    int waited = 0;
    if (tx_state == TX_RUN) tx_state = TX_STOPPING;
    reg_write(ADDR_CONTROL, capture ? CONTROL_CAPTURE : 32'h0);
    while (tx_state == TX_STOPPING && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (tx_state != TX_IDLE) fatal("run did not stop on the transmit ports");
  endtask

  // wait until every returned word has reached the counters and the log
  task automatic drain();
    int busy;
    do begin
      wait_cycles(16);
      busy = 0;
      for (int g = 0; g < LANES; g++) busy += loops[g].fifo.size();
    end while (busy > 0);
    wait_cycles(40);
  endtask

  task automatic wait_locked(input int timeout);
    int waited = 0;
    while (!model.all_locked() && waited < timeout) begin
      wait_cycles(8);
      waited += 8;
    end
    if (!model.all_locked()) fatal("reference model lanes did not lock");
  endtask

  // lane sets, the sample has one lane of each quad and each local lane number
  int lanes_all [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
  int lanes_sample [$] = '{0, 5, 9, 12};
  int lanes_none [$] = {};

  function automatic bit listed(int g, int lanes [$]);
    foreach (lanes[n]) begin
      if (lanes[n] == g) return 1'b1;
    end
    return 1'b0;
  endfunction

  // live state of the lanes, which the model knows up to the receive pipeline
  task automatic check_states(input int lanes [$], input string when);
    bit [31:0] data;
    foreach (lanes[n]) begin
      int g = lanes[n];
      bit [1:0] expected = model.cfg[g].enable ? 2'(model.lanes[g].state) : STATE_SEARCH;
      reg_read(ADDR_LANE + 16'(16 * g + 2), data);
      if (data !== 32'(expected)) fail($sformatf("%s: LANE_STATUS %0d read 0x%08h expected state %0d", when, g, data, expected));
    end
  endtask

  task automatic check_counters(input string when, input int lanes [$], input int high_lanes [$]);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(ADDR_CONTROL, control_reg | CONTROL_SNAPSHOT);
    foreach (lanes[n]) begin
      int g = lanes[n];
      longint values [3];
      values[0] = model.lanes[g].compared;
      values[1] = model.lanes[g].errored;
      values[2] = model.lanes[g].bits;
      for (int c = 0; c < 3; c++) begin
        reg_read(ADDR_LANE + 16'(16 * g + 3 + 2 * c), low);
        high = 32'(values[c][47:32]);
        if (listed(g, high_lanes)) reg_read(ADDR_LANE + 16'(16 * g + 4 + 2 * c), high);
        if ({high, low} !== 64'(values[c][47:0])) fail($sformatf("%s: lane %0d %s read %0d expected %0d (lock at index %0d, next index %0d)", when, g, c == 0 ? "COMPARED" : c == 1 ? "ERRORED" : "BITS", {high, low}, values[c], model.lanes[g].lock_index, model.lanes[g].expected_index));
      end
      reg_read(ADDR_LANE + 16'(16 * g + 9), low);
      if (low !== model.lanes[g].resyncs[31:0]) fail($sformatf("%s: lane %0d RESYNCS read %0d expected %0d", when, g, low, model.lanes[g].resyncs));
    end
    reg_read(ADDR_WORD_INDEX_LO, low);
    reg_read(ADDR_WORD_INDEX_HI, high);
    if ({high, low} !== 64'(model.frame.index[39:0])) fail($sformatf("%s: WORD_INDEX read %0d expected %0d", when, {high, low}, model.frame.index));
  endtask

  function automatic bit [31:0] status_expected();
    return {26'd0, log_full_flag, mbist_fail_flag, mbist_done_flag, 1'b0, control_reg[1:0]};
  endfunction

  task automatic check_status(input string when);
    expect_read(ADDR_STATUS, status_expected(), $sformatf("STATUS %s", when));
  endtask

  // registers whose value every run knows
  task automatic check_static(input string when);
    expect_read(ADDR_CONTROL, control_reg, $sformatf("CONTROL %s", when));
    check_status(when);
    if (!mbist_done_flag) begin
      expect_read(ADDR_MBIST_RESULT, 32'h0, $sformatf("MBIST_RESULT 0 %s", when));
      expect_read(ADDR_MBIST_RESULT + 16'd18, 32'h0, $sformatf("MBIST_RESULT 18 %s", when));
    end
  endtask

  // error log
  record_t predicted [bit [43:0]];
  longint predicted_cycle [bit [43:0]];
  bit predicted_unplaced [bit [43:0]];
  bit logged [bit [43:0]];
  int age_min = 15;
  int age_max = 0;

  function automatic void build_prediction();
    predicted.delete();
    predicted_cycle.delete();
    predicted_unplaced.delete();
    logged.delete();
    for (int g = 0; g < LANES; g++) begin
      foreach (model.lanes[g].records[n]) begin
        bit [43:0] key = {model.lanes[g].records[n].lane, model.lanes[g].records[n].index};
        predicted[key] = model.lanes[g].records[n];
        predicted_cycle[key] = model.lanes[g].record_cycles[n];
        predicted_unplaced[key] = model.lanes[g].record_unplaced[n];
      end
    end
  endfunction

  task automatic read_record(input int number, output record_t record);
    bit [31:0] data [];
    data = new[3];
    reg_write(ADDR_LOG_ADDR, 32'(number));
    for (int k = 0; k < data.size(); k++) reg_read(ADDR_LOG_DATA0 + 16'(k), data[k]);
    record.mask = data[0];
    record.index = {data[2][7:0], data[1]};
    record.flags = data[2][16:8];
    record.lane = data[2][27:24];
  endtask

  // written is the receive cycle plus the stamped age, which is the log write cycle less a constant,
  // or -1 for a record the model did not make
  task automatic check_record(input int number, output longint written);
    record_t got;
    record_t expected;
    bit [43:0] key;
    bit [4:0] flags_checked;
    int age;
    written = -1;
    read_record(number, got);
    key = {got.lane, got.index};
    age = int'(got.flags[8:5]);
    if (age < age_min) age_min = age;
    if (age > age_max) age_max = age;
    if (age > AGE_LIMIT || age < AGE_NOMINAL) fail($sformatf("log record %0d (lane %0d index %0d) written at age %0d", number, got.lane, got.index, age));
    if (!predicted.exists(key)) begin
      fail($sformatf("log record %0d: lane %0d index %0d mask %08h flags %03h is not a predicted record", number, got.lane, got.index, got.mask, got.flags));
      return;
    end
    expected = predicted[key];
    written = predicted_cycle[key] + age;

    // a word after the end of a SKP ordered set has no position in a data block
    flags_checked = predicted_unplaced[key] ? 5'b11100 : 5'b11111;
    if (got.mask !== expected.mask || (got.flags[4:0] & flags_checked) !== (expected.flags[4:0] & flags_checked)) fail($sformatf("log record %0d lane %0d index %0d: mask %08h flags %02h expected mask %08h flags %02h", number, got.lane, got.index, got.mask, got.flags[4:0], expected.mask, expected.flags[4:0]));
    if (logged.exists(key)) fail($sformatf("log record %0d: lane %0d index %0d logged twice", number, got.lane, got.index));
    logged[key] = 1'b1;
  endtask

  // the log takes at most one record a cycle, so the write cycles of its records must rise
  function automatic void check_log_order(int number, longint written, inout longint previous);
    if (written >= 0 && previous >= 0 && written <= previous) fail($sformatf("log record %0d: receive cycle plus age %0d, not after %0d of the record before", number, written, previous));
    previous = written;
  endfunction

  task automatic check_records(input int first, input int count);
    longint previous = -1;
    longint written;
    for (int n = first; n < first + count; n++) begin
      check_record(n, written);
      check_log_order(n, written, previous);
    end
  endtask

  task automatic read_log_totals(output bit [31:0] count, output bit [31:0] drop_quad, output bit [31:0] drop_top, output bit [31:0] drop_log);
    reg_read(ADDR_LOG_COUNT, count);
    reg_read(ADDR_DROP_QUAD, drop_quad);
    reg_read(ADDR_DROP_TOP, drop_top);
    reg_read(ADDR_DROP_LOG, drop_log);
  endtask

  task automatic check_log_totals(input string when, output bit [31:0] count, output bit [31:0] drop_quad, output bit [31:0] drop_top, output bit [31:0] drop_log);
    longint total;
    read_log_totals(count, drop_quad, drop_top, drop_log);
    total = model.total_records();
    $display("%s: records %0d, LOG_COUNT %0d, DROP_QUAD %0d, DROP_TOP %0d, DROP_LOG %0d", when, total, count, drop_quad, drop_top, drop_log);
    if (longint'(count) + longint'(drop_quad) + longint'(drop_top) + longint'(drop_log) != total) fail($sformatf("%s: logged and dropped records %0d, model predicts %0d", when, longint'(count) + drop_quad + drop_top + drop_log, total));
    if (count > LOG_RECORDS) fail($sformatf("%s: LOG_COUNT %0d beyond the log", when, count));
  endtask

  // every record read back, and all of them when nothing was dropped
  task automatic check_whole_log(input string when);
    longint previous = -1;
    longint written;
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    build_prediction();
    check_log_totals(when, count, drop_quad, drop_top, drop_log);
    for (int n = 0; n < int'(count) && n < LOG_RECORDS; n++) begin
      check_record(n, written);
      check_log_order(n, written, previous);
    end
    if (drop_quad == 0 && drop_top == 0 && drop_log == 0 && logged.size() != predicted.size()) fail($sformatf("%s: %0d records logged, %0d predicted", when, logged.size(), predicted.size()));
    $display("%s: %0d records read, age at log write %0d to %0d", when, count, age_min, age_max);
  endtask

  function automatic void report_lanes(string when);
    longint compared = 0;
    longint errored = 0;
    longint resyncs = 0;
    for (int g = 0; g < LANES; g++) begin
      compared += model.lanes[g].compared;
      errored += model.lanes[g].errored;
      resyncs += model.lanes[g].resyncs;
    end
    $display("%s: compared %0d, errored %0d, resyncs %0d, transmit words checked %0d", when, compared, errored, resyncs, tx_words_checked);
  endfunction

  // memory test
  task automatic mbist_run(input bit by_register, input bit [31:0] also, output int cycles);
    longint started;
    int waited = 0;
    if (tx_state == TX_RUN) tx_state = TX_STOPPING;
    mbist_level = MBIST_FREE;
    mbist_active = 1'b1;
    mbist_done_cycle = -1;
    started = cycle;
    if (by_register) begin
      reg_write(ADDR_CONTROL, control_reg | CONTROL_MBIST | also);
      control_reg = '0;
    end else begin
      @(posedge core_clk);
      #0.2;
      mbist_start = 1'b1;
      started = cycle;
    end
    mbist_started = started;
    while (mbist_done !== 1'b0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (mbist_done !== 1'b0) fatal("mbist_done did not fall at the start");
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (mbist_done !== 1'b1) fatal("mbist_done did not rise");
    cycles = int'(cycle - started);
    if (cycles < MBIST_OPERATIONS + MBIST_DRAIN_CYCLES) fail($sformatf("mbist_done rose %0d cycles after the start, before the march could end", cycles));

    // sixteen ring results read first
    if (cycles < MBIST_DRAIN_CYCLES + MBIST_QUAD_CYCLES + LANES * QUAD_READ_CYCLES) fail($sformatf("mbist_done rose %0d cycles after the start, before the ring results could be collected", cycles));
    mbist_done_cycle = cycle;
    mbist_level = MBIST_HIGH;
    mbist_done_flag = 1'b1;
    mbist_active = 1'b0;
    mbist_start = 1'b0;
    control_reg = '0;
    if (tx_state == TX_STOPPING) fail("run did not stop when the memory test started");
    tx_state = TX_IDLE;
  endtask

  // answered once the march is over, and soon after mbist_done at the latest
  function automatic void check_read_after_march(longint answered);
    longint late = longint'(RING_LATENCY_LIMIT * 10.0 / period_ns);
    if (answered - mbist_started < MBIST_OPERATIONS) fail($sformatf("log read during the memory test answered %0d cycles after the start, before the march could end", answered - mbist_started));
    if (mbist_done_cycle >= 0 && answered - mbist_done_cycle > late) fail($sformatf("log read during the memory test answered %0d cycles after mbist_done", answered - mbist_done_cycle));
    $display("mbist: log read answered %0d cycles after the start, mbist_done after %0d", answered - mbist_started, (mbist_done_cycle >= 0) ? mbist_done_cycle - mbist_started : -1);
  endfunction

  int macros_all [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18};

  task automatic check_mbist(input int faulty, input int row, input int macros [$]);
    bit [31:0] data;
    mbist_fail_flag = (faulty >= 0);
    foreach (macros[n]) begin
      int m = macros[n];
      reg_read(ADDR_MBIST_RESULT + 16'(m), data);
      if (m == faulty) begin
        if (data !== {2'b11, 22'd0, 8'(row)}) fail($sformatf("MBIST_RESULT %0d read 0x%08h, expected a fail at row %0d", m, data, row));
      end else if (data !== 32'h4000_0000) begin
        fail($sformatf("MBIST_RESULT %0d read 0x%08h, expected tested and passed", m, data));
      end
    end
    check_status("after the memory test");
  endtask

  // tests
  int delays_default [LANES] = '{8, 300, 23, 61, 97, 140, 185, 230, 12, 44, 76, 111, 159, 207, 263, 35};
  // two of each quad, and the other two in the skp run, so every lane sends both patterns
  int lanes_scrambled [$] = '{1, 2, 5, 7, 8, 11, 12, 14};
  int lanes_scrambled_other [$] = '{0, 3, 4, 6, 9, 10, 13, 15};

  task automatic scramble_some(input int lanes [$]);
    foreach (lanes[n]) set_cfg(lanes[n], 1'b1, 1'b1, 8'd16, 16'd256);
  endtask

  task automatic test_workload();
    bit [31:0] first_read;
    int periods = 24;
    real total = 0.0;
    set_delays(delays_default);
    scramble_some(lanes_scrambled);
    start_run(1'b1);
    check_status("in a run");
    wait_locked(1000);
    wait_cycles(100);

    // line rate over whole periods
    for (int g = 0; g < LANES; g++) begin
      sent_bits[g] = 0;
      received_bits[g] = 0;
    end
    measure_left = PERIOD_CYCLES * periods;
    measure_active = 1'b1;
    while (measure_active) @(posedge core_clk);
    for (int g = 0; g < LANES; g++) begin
      longint least = (sent_bits[g] < received_bits[g]) ? sent_bits[g] : received_bits[g];
      total += real'(least) / (real'(PERIOD_CYCLES * periods) * period_ns);
    end
    $display("FIGURE line_gbps %0.1f", total);
    if (total < 511.95) fail($sformatf("line rate %0.2f Gb/s below 512", total));

    // a second run write while running must not restart
    reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_CAPTURE);
    check_states(lanes_all, "workload");

    // counters read back the snapshot, not the live count
    reg_write(ADDR_CONTROL, control_reg | CONTROL_SNAPSHOT);
    reg_read(ADDR_LANE + 16'(16 * 9 + 3), first_read);
    wait_cycles(300);
    expect_read(ADDR_LANE + 16'(16 * 9 + 3), first_read, "COMPARED_LO 9 between snapshots");
    if (first_read == 0) fail("COMPARED_LO 9 zero in a running snapshot");
    stop_run(1'b1);
    drain();
    check_counters("workload", lanes_all, lanes_sample);
    check_whole_log("workload");
    check_static("after the workload");

    // configuration read back, unmapped and read-only addresses
    expect_read(ADDR_LANE + 16'(16 * 5), cfg_reg[5], "LANE_CFG 5");
    expect_read(ADDR_LANE + 16'(16 * 12 + 1), seed_reg[12], "LANE_SEED 12");
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_LANE + 16'(16 * 2 + 3), 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_LANE + 16'(16 * 2 + 3), 32'(model.lanes[2].compared), "COMPARED_LO 2 after a write");
    expect_read(16'h000D, 32'h0, "unmapped 0x000D");
    expect_read(16'h0023, 32'h0, "unmapped 0x0023");
    expect_read(16'h010A, 32'h0, "unmapped 0x010A");
    expect_read(16'h01FF, 32'h0, "unmapped 0x01FF");
    expect_read(16'h8102, 32'h0, "unmapped 0x8102");

    for (int g = 0; g < LANES; g++) begin
      if (model.lanes[g].compared < 3000) fail($sformatf("lane %0d compared only %0d words", g, model.lanes[g].compared));
      if (model.lanes[g].errored != 0) fail($sformatf("lane %0d errored on a clean loop", g));
    end
    report_lanes("workload");
  endtask

  task automatic test_errors();
    int delays [LANES] = delays_default;
    int stressed [$] = '{1, 3, 6, 9, 12, 14, 0, 4, 8, 5, 13};
    int high [$] = '{3, 14};
    int aligned [$] = '{0, 4, 8, 12};
    bit after_skp_seen = 1'b0;
    delays[3] = 300;
    delays[1] = 150;
    foreach (aligned[n]) delays[aligned[n]] = 8;
    set_delays(delays);
    set_lane(3, 1'b1, 1'b1, 31'h2B5E_9C41, 8'd16, 16'd256);
    set_lane(6, 1'b1, 1'b0, 31'h6D0F_3A17, 8'd16, 16'd256);
    set_lane(9, 1'b1, 1'b1, 31'h0F1E_2D3C, 8'd16, 16'd256);
    set_lane(14, 1'b1, 1'b0, 31'h7ACE_0BD5, 8'd16, 16'd256);
    set_cfg(5, 1'b1, 1'b0, 8'd2, 16'h0240);
    set_cfg(13, 1'b1, 1'b0, 8'd2, 16'h1040);
    for (int g = 0; g < LANES; g++) begin
      loops[g].skp_lengths = '{2, 3, 4, 5, 6};
      loops[g].skp_next = g;
    end
    start_run(1'b1);
    wait_locked(1000);
    foreach (loops[g]) begin
      if (g inside {1, 3, 6, 9, 12, 14}) loops[g].error_rate = 110;
    end
    loops[9].error_after_skp = 1'b1;
    loops[14].error_full_word = 1'b1;

    // errors 100 words apart resynchronize only in a window longer than 64
    loops[5].error_period = 100;
    loops[13].error_period = 100;

    wait_cycles(350);
    loops[5].error_period = 0;
    loops[13].error_period = 0;

    // records of four quads reach the top merge together, so some wait in its queues
    foreach (aligned[n]) loops[aligned[n]].error_burst = 3;
    wait_cycles(600);
    foreach (aligned[n]) loops[aligned[n]].error_burst = 3;
    wait_cycles(1050);
    foreach (loops[g]) begin
      loops[g].error_rate = 0;
      loops[g].error_after_skp = 1'b0;
      loops[g].error_period = 0;
    end
    stop_run(1'b1);
    drain();
    check_counters("errors", stressed, high);
    check_whole_log("errors");
    check_static("after errors");
    foreach (model.lanes[9].records[n]) begin
      if (model.lanes[9].records[n].flags[FLAG_AFTER_SKP]) after_skp_seen = 1'b1;
    end
    if (!after_skp_seen) fail("scenario not reached: no error on the first word after a skp");
    if (model.lanes[5].resyncs == 0 || model.lanes[13].resyncs == 0) fail("scenario not reached: lanes 5 and 13 did not resynchronize in their long windows");
    if (model.total_records() < 6) fail($sformatf("scenario not reached: only %0d records", model.total_records()));
    report_lanes("errors");
  endtask

  task automatic test_resync();
    int delays [LANES] = delays_default;
    int stressed [$] = '{2, 4, 6, 9, 11, 13, 0, 7, 10, 15};
    int high [$] = '{9};
    int long_sets [$] = '{7, 10, 15};
    int waited = 0;
    delays[6] = 60;
    delays[11] = 250;
    set_delays(delays);
    set_cfg(2, 1'b1, 1'b0, 8'd3, 16'd256);
    set_cfg(6, 1'b1, 1'b0, 8'd3, 16'd256);
    set_cfg(11, 1'b1, 1'b1, 8'd3, 16'd256);
    set_cfg(13, 1'b1, 1'b0, 8'd3, 16'd256);
    set_cfg(7, 1'b1, 1'b0, 8'd3, 16'd256);
    set_cfg(15, 1'b1, 1'b0, 8'd3, 16'd256);

    // six-word skps, the first without its end word
    loops[0].skp_lengths = '{6};
    loops[0].skp_end_lost = 1;
    loops[0].error_after_skp = 1'b1;
    start_run(1'b1);
    wait_locked(1000);

    // error bursts, a lost skp, then loop delay changes
    wait_cycles(300);
    loops[2].error_burst = 24;
    loops[13].error_burst = 40;
    loops[9].skp_drop = 1;
    loops[4].skp_spoil = 1;
    loops[4].skp_keep = 1;

    // sets longer than six words without an end word in the first six: lane 7 pads to eight
    // words and loses the end word, lane 15 sends the end word seventh, and lane 10 loses the
    // end word of a six-word set and the block start of the data block after it
    loops[7].skp_long = '{8};
    loops[7].skp_end_lost = 1;
    loops[15].skp_long = '{7};
    loops[10].skp_long = '{6};
    loops[10].skp_end_lost = 1;
    loops[10].skp_unframe = 1;
    wait_cycles(500);
    loops[6].change_delay(220);
    loops[11].change_delay(20);

    // lane 9 counts from its lock, lane 4 from the skp before the one with a bad first word
    while (!(model.lanes[4].resyncs == 1 && model.lanes[10].resyncs == 1 && model.all_locked()) && waited < 4000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (waited >= 4000) fatal("reference model lanes did not relock after the lost skps");
    loops[0].error_after_skp = 1'b0;
    wait_cycles(100);
    if (loops[9].skps_dropped != 1 || loops[4].skps_spoiled != 1 || loops[0].skps_end_lost != 1) fail("scenario not reached: lanes 0, 4 and 9 lost no skp");
    foreach (long_sets[n]) begin
      if (loops[long_sets[n]].skps_long != 1) fail($sformatf("scenario not reached: lane %0d sent no long skp", long_sets[n]));
    end
    if (loops[10].blocks_unframed != 1) fail("scenario not reached: lane 10 lost no block start");
    check_states(stressed, "after resync");
    stop_run(1'b1);
    drain();
    check_counters("resync", stressed, high);
    check_whole_log("resync");
    check_after_endless_skp(0);
    check_after_endless_skp(7);
    check_after_endless_skp(15);
    if (model.lanes[10].errored != 0) fail($sformatf("lane 10 errored %0d times on the data block after a long skp in the reference model", model.lanes[10].errored));
    check_static("after resync");
    foreach (model.lanes[g]) begin
      if (g inside {0, 2, 4, 6, 7, 9, 10, 11, 13, 15}) begin
        if (model.lanes[g].resyncs != 1) fail($sformatf("scenario gave lane %0d %0d resyncs in the reference model", g, model.lanes[g].resyncs));
      end else if (model.lanes[g].resyncs != 0) begin
        fail($sformatf("lane %0d resynchronized in the reference model", g));
      end
    end
    report_lanes("resync");
    resync_steady();
  endtask

  // record after a skp without its end word
  task automatic check_after_endless_skp(input int g);
    foreach (model.lanes[g].records[n]) begin
      record_t record = model.lanes[g].records[n];
      if (record.flags[FLAG_AFTER_SKP]) begin
        if (!logged.exists({record.lane, record.index})) fail($sformatf("scenario not reached: lane %0d record after a skp without its end word not logged", g));
        return;
      end
    end
    fail($sformatf("scenario not reached: lane %0d no error after a skp without its end word", g));
  endtask

  // an error every 80 words on every lane resynchronizes it 24 times and moves its next match
  // five signature entries on each time, and a second error 14 to 21 words later often falls
  // into the confirm words; on odd lanes the first error is the last word before a signature
  // block, which is then searched at once
  task automatic resync_steady();
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    for (int g = 0; g < LANES; g++) set_cfg(g, 1'b1, cfg_reg[g][1], 8'd1, 16'd256);
    start_run(1'b0);
    wait_locked(1000);
    for (int g = 0; g < LANES; g++) begin
      loops[g].data_words = g[0] ? model.frame.index + 1 : 0;
      loops[g].error_gap = 14 + g % 8;
      loops[g].error_period = 80;
    end
    wait_cycles(2100);
    foreach (loops[g]) loops[g].error_period = 0;
    wait_cycles(100);
    stop_run(1'b0);
    drain();
    check_counters("steady errors", lanes_all, lanes_none);
    check_log_totals("steady errors", count, drop_quad, drop_top, drop_log);
    if (count != 0) fail("steady errors: records logged without capture");
    for (int g = 0; g < LANES; g++) begin
      foreach (model.lanes[g].entry_hits[e]) begin
        if (model.lanes[g].entry_hits[e] == 0) fail($sformatf("scenario not reached: lane %0d never locked through signature entry %0d", g, e));
      end
      if (g[0] && model.lanes[g].quick_hits == 0) fail($sformatf("scenario not reached: lane %0d never matched the word right after a resync", g));
    end
    check_static("after steady errors");
    report_lanes("steady errors");
  endtask

  task automatic test_skp();
    int checked [$] = '{0, 3, 5, 6, 9, 12, 15};
    int high [$] = '{6};
    int waited = 0;
    bit done;
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    set_delays(delays_default);
    scramble_some(lanes_scrambled_other);
    for (int g = 0; g < LANES; g++) begin
      loops[g].skp_lengths = '{2, 6, 3, 5, 4};
      loops[g].skp_next = g % 5;
      loops[g].gap_rate = (g % 3 == 0) ? 200 : 0;
      loops[g].skp_end_noise = g[0];
    end
    start_run(1'b1);
    wait_locked(1000);

    // eight skps through every lane, the eighth is the first one followed by the idle cycle,
    // and a word index past bit 14
    check_states(lanes_all, "skp");
    do begin
      wait_cycles(16);
      waited += 16;
      done = (model.frame.index > 40'h4100);
      foreach (model.lanes[g]) begin
        if (model.lanes[g].skps_seen < 8) done = 1'b0;
      end
    end while (!done && waited < 20000);
    if (!done) fatal("skps did not come back");
    wait_cycles(20);
    check_states(checked, "skp");
    stop_run(1'b1);
    drain();
    check_counters("skp", checked, high);
    build_prediction();
    check_log_totals("skp", count, drop_quad, drop_top, drop_log);
    check_static("after skp");
    foreach (loops[g]) begin
      for (int length = 2; length <= 6; length++) begin
        if (loops[g].edits_seen[length] == 0) fail($sformatf("lane %0d saw no skp of %0d words", g, length));
      end
    end
    for (int g = 0; g < LANES; g++) begin
      if (model.lanes[g].errored != 0 || model.lanes[g].resyncs != 0) fail($sformatf("lane %0d errors on skp edits in the reference model", g));
    end
    report_lanes("skp");
  endtask

  task automatic test_log();
    longint written;
    int checked [$] = '{10, 0, 5, 9, 12};
    int high [$] = '{10};
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    for (int g = 0; g < LANES; g++) loops[g].delay = 40 + g;
    set_cfg(10, 1'b1, 1'b1, 8'd0, 16'd256);
    set_cfg(12, 1'b1, 1'b0, 8'd2, 16'd16);
    start_run(1'b1);
    wait_locked(600);
    wait_cycles(50);

    // every lane errs in the same cycles, so both merges drop
    foreach (loops[g]) loops[g].error_burst = 24;
    wait_cycles(200);

    // one lane alone fills the log, and a record is read meanwhile
    loops[10].error_burst = 2400;
    loops[12].error_rate = 2000;
    wait_cycles(300);
    build_prediction();
    check_record(3, written);
    while (loops[10].error_burst > 0) wait_cycles(16);
    loops[12].error_rate = 0;
    wait_cycles(100);
    stop_run(1'b1);
    drain();
    check_counters("log", checked, high);
    if (model.lanes[12].resyncs < 3) fail($sformatf("scenario not reached: lane 12 resynchronized %0d times", model.lanes[12].resyncs));
    build_prediction();
    check_log_totals("log", count, drop_quad, drop_top, drop_log);
    if (count != LOG_RECORDS) fail($sformatf("LOG_COUNT %0d, log not full", count));
    if (drop_quad == 0) fail("no record dropped at the quad merges");
    if (drop_top == 0) fail("no record dropped at the top merge");
    if (drop_log == 0) fail("no record dropped at the full log");
    log_full_flag = 1'b1;
    check_static("with a full log");
    check_records(0, 6);
    check_records(LOG_RECORDS - 6, 6);
    expect_read(ADDR_LOG_ADDR, 32'(LOG_RECORDS - 1), "LOG_ADDR");
    $display("log: age at log write %0d to %0d", age_min, age_max);
    report_lanes("log");
  endtask

  // a read around a core reset may be refused but never answered with wrong data
  task automatic access_around_reset(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] reset_value, input string when, input bit must_refuse);
    byte status;
    bit [31:0] data;
    reg_access(1'b0, addr, '0, status, data);
    if (status == RSP_READ) begin
      if (must_refuse) fail($sformatf("%s: read answered during core reset", when));
      else if (data !== value && data !== reset_value) fail($sformatf("%s: read 0x%04h answered 0x%08h", when, addr, data));
    end else if (status != RSP_NOT_READY) begin
      fail($sformatf("%s: read answered 0x%02h", when, status));
    end
  endtask

  task automatic core_reset_during_access(input int offset_ring_cycles, input real offset_ns);
    bit [15:0] seed_addr = ADDR_LANE + 16'(16 * 4 + 1);
    bit [31:0] seed_value = seed_reg[4];
    latency_free = 1'b1;

    // assert edge inside an access
    fork
      access_around_reset(ADDR_ID, ID_VALUE, ID_VALUE, "access across the reset assertion", 1'b0);
      begin
        repeat (offset_ring_cycles) @(negedge ring_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
      end
    join
    access_around_reset(ADDR_ID, ID_VALUE, ID_VALUE, "access in core reset", 1'b1);

    // release edge inside an access
    fork
      access_around_reset(seed_addr, seed_value, 32'd5, "access across the reset release", 1'b0);
      begin
        repeat (offset_ring_cycles) @(negedge ring_clk);
        #(offset_ns);
        core_rst_n = 1'b1;
      end
    join

    // first ring cycle after release
    repeat (2) begin
      core_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      #(offset_ns);
      core_rst_n = 1'b1;
      @(posedge ring_clk);
      #0.5;
      access_around_reset(ADDR_ID, ID_VALUE, ID_VALUE, "access in the first ring cycle after core reset", 1'b0);
      offset_ns = offset_ns + 4.0;
    end
    repeat (10) @(negedge ring_clk);
    latency_free = 1'b0;
    expect_read(ADDR_ID, ID_VALUE, "ID after core reset");
  endtask

  task automatic test_reset_core();
    int checked [$] = '{5, 0, 9, 12};
    int disabled [$] = '{5, 10};
    int high [$] = '{5};
    int waited = 0;
    set_delays(delays_default);
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(300);

    // a resync on lane 1 before the reset, so that its snapshot holds a count
    loops[1].error_burst = 24;
    while (!(model.lanes[1].resyncs == 1 && model.all_locked()) && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (model.lanes[1].resyncs != 1) fail("scenario not reached: lane 1 made no resync before the core reset");

    // core reset alone in mid-traffic, with accesses at both edges
    reg_write(ADDR_CONTROL, control_reg | CONTROL_SNAPSHOT);
    core_reset_during_access(2, 1.3);
    check_static("after core reset");
    for (int g = 0; g < LANES; g++) expect_read(ADDR_LANE + 16'(16 * g + 9), 32'h0, $sformatf("RESYNCS %0d after core reset", g));
    expect_read(ADDR_LANE + 16'(16 * 7), 32'h0100_1001, "LANE_CFG 7 after core reset");
    expect_read(ADDR_LANE + 16'(16 * 9 + 3), 32'h0, "COMPARED_LO 9 after core reset");

    // a disabled lane through another core reset
    set_lane(5, 1'b0, 1'b1, 31'h0BAD_5EED, 8'd16, 16'd256);
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(300);
    check_states(disabled, "with lane 5 disabled");
    core_reset_during_access(5, 7.1);
    wait_cycles(100);
    check_states(disabled, "after core reset");
    expect_read(ADDR_LANE + 16'(16 * 5), 32'h0100_1001, "LANE_CFG 5 after core reset");
    expect_read(ADDR_LANE + 16'(16 * 5 + 1), 32'd6, "LANE_SEED 5 after core reset");
    check_counters("after core reset", disabled, high);

    // lane 5 enabled again locks and counts from zero
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(500);
    check_states(checked, "reset_core");
    stop_run(1'b1);
    drain();
    check_counters("reset_core", checked, lanes_none);
    check_whole_log("reset_core");
    check_static("at the end");
    report_lanes("reset_core");
    reset_short_sweep();
  endtask

  // short core resets right after the last byte of a write
  int short_points = 0;
  int short_refused = 0;
  int short_written = 0;
  int short_failed = 0;

  // the reset falls offset_ns after the edge that samples the write's last byte, and the read
  // follows gap ring cycles after the answer
  task automatic write_across_short_reset(input bit [31:0] value, input real offset_ns, input int hold, input int gap);
    bit [15:0] seed_addr = ADDR_LANE + 16'h0001;
    longint sent = requests_sent;
    int failures_before = failures;
    int tries = 0;
    string when;
    byte answer;
    byte status;
    bit [31:0] data;
    bit [31:0] expected;

    fork
      reg_access(1'b1, seed_addr, value, answer, data);
      begin
        wait (requests_sent != sent);
        @(posedge ring_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
        #(hold * period_ns);
        core_rst_n = 1'b1;
      end
    join
    short_points++;
    when = $sformatf("write of 0x%08h to LANE_SEED 0 with a core reset %0.2f ns after its last byte for %0d cycles", value, offset_ns, hold);

    // the reset begins while the write is pending, so only a not-ready answer is right
    expected = 32'h1;
    if (answer == RSP_NOT_READY) begin
      short_refused++;
    end else if (answer == RSP_WRITE) begin
      short_written++;
      expected = {1'b0, value[30:0]};
      fail($sformatf("%s answered 0x82", when));
    end else begin
      fail($sformatf("%s answered 0x%02h", when, answer));
    end

    // the host repeats a refused read
    repeat (gap) @(negedge ring_clk);
    do begin
      if (tries > 0) repeat (4) @(negedge ring_clk);
      reg_access(1'b0, seed_addr, 32'h0, status, data);
      tries++;
    end while (status == RSP_NOT_READY && tries < 4);
    if (status != RSP_READ) fail($sformatf("%s: read after it answered 0x%02h %0d times", when, status, tries));
    else if (data !== expected) fail($sformatf("%s answered 0x%02h, then LANE_SEED 0 read 0x%08h expected 0x%08h", when, answer, data, expected));
    if (failures != failures_before) short_failed++;
  endtask

  task automatic reset_short_sweep();
    short_points = 0;
    short_refused = 0;
    short_written = 0;
    short_failed = 0;
    latency_free = 1'b1;

    // reset 0.5 ns after the next edge, held 17 cycles
    write_across_short_reset(32'h0000_7000, 10.5, 17, 8);

    // falls over the two ring cycles after the last byte, holds of 16 to 20 cycles
    for (int hold = 16; hold <= 20; hold++) begin
      for (int step = 0; step < 40; step++) write_across_short_reset(32'h0000_7000 + 32'(step), 0.25 + 0.5 * step, hold, 4);
    end

    repeat (10) @(negedge ring_clk);
    latency_free = 1'b0;
    expect_read(ADDR_ID, ID_VALUE, "ID after short core resets");
    $display("reset_short: %0d writes across a short core reset, %0d answered 0xC0, %0d answered 0x82, %0d failed", short_points, short_refused, short_written, short_failed);
  endtask

  task automatic test_reset_short();
    wait_cycles(200);
    reset_short_sweep();
  endtask

  task automatic test_reset_ring();
    int stressed [$] = '{0, 5, 10, 15};
    int high [$] = '{15};
    byte stray [$] = '{8'h55, 8'h81, 8'hC0, 8'hFF, 8'h82, 8'h7E};
    byte status;
    bit [31:0] data;
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    set_delays(delays_default);
    foreach (stressed[n]) set_cfg(stressed[n], 1'b1, 1'b0, 8'd0, 16'd256);
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(200);

    // ring reset alone in mid-traffic
    @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID after ring reset");
    check_status("after ring reset");

    // ring reset while a log read waits behind capture
    foreach (stressed[n]) loops[stressed[n]].error_burst = 1000;
    wait_cycles(300);
    ring_send(1'b1, ADDR_LOG_ADDR, 32'd2);
    repeat (15) @(negedge ring_clk);
    if (responses.size() != 0) fail("scenario not reached: the log read during capture was answered before the ring reset");
    #1.1;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;

    // release takes two ring cycles, the write goes in the next one
    @(negedge ring_clk);
    #0.1;
    begin
      bit [15:0] addr = ADDR_LANE + 16'(16 * 7 + 1);
      bit [31:0] value = 32'h0ABC_DEF1;
      reg_access(1'b1, addr, value, status, data);
      if (status != RSP_WRITE) fail($sformatf("write in the first ring cycle after ring reset answered 0x%02h", status));
      expect_read(addr, value, "LANE_SEED 7 written after ring reset");

      // a request whose last byte comes while another is answered is discarded
      ring_send(1'b0, addr, 32'h0);
      ring_send(1'b0, ADDR_ID, 32'h0);
      repeat (30) @(negedge ring_clk);
      if (responses.size() != 1 || responses[0].status != RSP_READ || responses[0].data !== value) fail($sformatf("%0d answers to two overlapping reads, expected one with 0x%08h", responses.size(), value));
      responses.delete();
      outstanding = 0;
    end

    // bytes other than a command are ignored while idle
    @(negedge ring_clk);
    foreach (stray[k]) begin
      ring_in = stray[k];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
    expect_read(ADDR_ID, ID_VALUE, "ID after stray bytes");
    while (loops[0].error_burst > 0) wait_cycles(16);
    wait_cycles(50);
    stop_run(1'b1);
    drain();
    check_counters("reset_ring", stressed, high);
    build_prediction();
    check_log_totals("reset_ring", count, drop_quad, drop_top, drop_log);
    if (drop_top == 0) fail("scenario not reached: no record dropped at the top merge");
    check_records(0, 6);
    ring_access_test_mode();
    check_static("after ring reset");
    report_lanes("reset_ring");
  endtask

  // in test mode core_clk clocks the ring half, so this access is driven and sampled on core_clk
  task automatic ring_access_test_mode();
    byte request [3] = '{8'h01, ADDR_ID[7:0], ADDR_ID[15:8]};
    bit [39:0] answer = '0;
    int bytes = 0;
    int waited = 0;
    wait (requests.size() == 0);
    @(negedge ring_clk);
    ring_on_core = 1'b1;
    test_mode = 1'b1;
    repeat (8) @(negedge core_clk);
    foreach (request[k]) begin
      ring_in = request[k];
      @(negedge core_clk);
    end
    ring_in = 8'h00;
    while (bytes < 5 && waited < 200) begin
      @(negedge core_clk);
      waited++;
      if (bytes > 0 || ring_out !== 8'h00) begin
        answer[8*bytes +: 8] = ring_out;
        bytes++;
      end
    end
    if (answer !== {ID_VALUE, RSP_READ}) fail($sformatf("read of ID in test mode answered 0x%010h after %0d cycles", answer, waited));
    repeat (8) @(negedge core_clk);
    test_mode = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_on_core = 1'b0;
    expect_read(ADDR_ID, ID_VALUE, "ID after test mode");
  endtask

  task automatic test_mbist();
    int cycles;
    int checked [$] = '{0, 7, 13, 9};
    int high [$] = '{13};
    bit [31:0] log_before [4];
    bit [31:0] log_after [4];
    set_delays(delays_default);
    start_run(1'b1);
    wait_locked(1000);
    foreach (loops[g]) begin
      if (g inside {0, 7, 13}) loops[g].error_rate = 300;
    end
    wait_cycles(1000);
    foreach (loops[g]) loops[g].error_rate = 0;
    wait_cycles(400);
    build_prediction();
    read_log_totals(log_before[0], log_before[1], log_before[2], log_before[3]);
    check_records(0, (log_before[0] < 3) ? int'(log_before[0]) : 3);

    // memory test in mid-traffic, with the returned words held back until it runs
    foreach (loops[g]) loops[g].paused = 1'b1;
    wait_cycles(2);
    model.mbist_begin();
    fork
      mbist_run(1'b0, 32'h0, cycles);
      begin
        wait_cycles(80);
        foreach (loops[g]) loops[g].paused = 1'b0;
      end
      begin
        wait_cycles(150);
        expect_read(ADDR_STATUS, 32'h4, "STATUS during the memory test");
      end
      begin
        // a log read waits for the controllers, its data is march residue
        wait_cycles(300);
        reg_write(ADDR_LOG_ADDR, 32'd1);
        check_read_after_march(result_cycle);
      end
    join
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= MBIST_LIMIT) fail($sformatf("memory test took %0d cycles", cycles));
    check_mbist(-1, 0, macros_all);
    drain();
    check_counters("after memory test", checked, high);
    read_log_totals(log_after[0], log_after[1], log_after[2], log_after[3]);
    for (int k = 0; k < 4; k++) begin
      if (log_after[k] !== log_before[k]) fail($sformatf("log register %0d changed by the memory test: 0x%08h to 0x%08h", 5 + k, log_before[k], log_after[k]));
    end
    build_prediction();
    check_log_totals("before memory test", log_after[0], log_after[1], log_after[2], log_after[3]);

    // lanes work again after the memory test
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(400);
    check_states(lanes_sample, "after memory test");
    stop_run(1'b1);
    drain();
    check_counters("run after memory test", checked, lanes_none);
    check_whole_log("run after memory test");
    check_static("after memory test");
    report_lanes("mbist");
  endtask

  task automatic test_mbist_fault();
    int cycles;
    int macros_some [$] = '{6, 7, 14, 17, 18};
    int macros_quad0 [$] = '{0, 1, 2, 3, 16};
    lpbk_sram_fault_pkg::fault_instance = "u_quad3.u_lane1.u_ring.u_ram";
    lpbk_sram_fault_pkg::fault_row = 201;
    lpbk_sram_fault_pkg::fault_bit = 40;

    // starts by register during the test are ignored, run included
    fork
      mbist_run(1'b0, 32'h0, cycles);
      begin
        wait_cycles(600);
        reg_write(ADDR_CONTROL, CONTROL_RUN | CONTROL_MBIST);
        control_reg = '0;

        // results are cleared at the start and not yet collected
        wait_cycles(4000);
        for (int m = 8; m < 12; m++) expect_read(ADDR_MBIST_RESULT + 16'(m), 32'h0, $sformatf("MBIST_RESULT %0d during the memory test", m));
        expect_read(ADDR_MBIST_RESULT + 16'd16, 32'h0, "MBIST_RESULT 16 during the memory test");
      end
    join
    $display("mbist_fault: ring of lane 14 row 201 bit 40, %0d cycles", cycles);
    if (cycles > MBIST_OPERATIONS + 400) fail($sformatf("memory test took %0d cycles, restarted by a start during the test", cycles));
    check_mbist(14, 201, macros_all);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after the memory test");

    // run and mbist_start together, the memory test wins
    lpbk_sram_fault_pkg::fault_instance = "u_log.u_mem1.u_ram";
    lpbk_sram_fault_pkg::fault_row = 140;
    lpbk_sram_fault_pkg::fault_bit = 250;
    fork
      mbist_run(1'b1, CONTROL_RUN | CONTROL_CAPTURE, cycles);
      begin
        wait_cycles(1000);
        expect_read(ADDR_STATUS, 32'h4, "STATUS during the memory test");
      end
      begin
        // a pin edge during a test started by register is ignored as well
        wait_cycles(2000);
        mbist_start = 1'b1;
        wait_cycles(100);
        mbist_start = 1'b0;
      end
    join
    $display("mbist_fault: log macro 1 row 140 bit 250, %0d cycles", cycles);
    if (cycles > MBIST_OPERATIONS + 400) fail($sformatf("memory test took %0d cycles, restarted by a pin edge during the test", cycles));
    check_mbist(17, 140, macros_all);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after the memory test");

    // the ring of a lane in an unmirrored quad
    lpbk_sram_fault_pkg::fault_instance = "u_quad1.u_lane2.u_ring.u_ram";
    lpbk_sram_fault_pkg::fault_row = 77;
    lpbk_sram_fault_pkg::fault_bit = 13;
    mbist_run(1'b0, 32'h0, cycles);
    $display("mbist_fault: ring of lane 6 row 77 bit 13, %0d cycles", cycles);
    check_mbist(6, 77, macros_some);

    // A bit stuck at 0 on an even row and an even bit is written 1 only by the
    // march's inverted elements, because every background writes it 0.
    lpbk_sram_fault_pkg::fault_instance = "u_quad0.u_lane1.u_ring.u_ram";
    lpbk_sram_fault_pkg::fault_row = 118;
    lpbk_sram_fault_pkg::fault_bit = 22;
    lpbk_sram_fault_pkg::fault_value = 1'b0;
    mbist_run(1'b0, 32'h0, cycles);
    $display("mbist_fault: ring of lane 1 row 118 bit 22 stuck at 0, %0d cycles", cycles);
    check_mbist(1, 118, macros_quad0);
    lpbk_sram_fault_pkg::fault_instance = "";
    lpbk_sram_fault_pkg::fault_value = 1'b1;

    // core reset abandons a memory test and clears the results
    mbist_level = MBIST_FREE;
    mbist_start = 1'b1;
    wait_cycles(3000);
    core_rst_n = 1'b0;
    wait_cycles(40);
    mbist_start = 1'b0;
    core_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    check_status("after core reset in a memory test");
    expect_read(ADDR_MBIST_RESULT + 16'd14, 32'h0, "MBIST_RESULT 14 after core reset");
    expect_read(ADDR_MBIST_RESULT + 16'd17, 32'h0, "MBIST_RESULT 17 after core reset");
    expect_read(ADDR_MBIST_RESULT + 16'd3, 32'h0, "MBIST_RESULT 3 after core reset");
  endtask

  task automatic test_restart();
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    int delays [LANES] = delays_default;

    // long loops in every quad, so old words still return when the next run has begun
    delays[4] = 260;
    delays[6] = 300;
    delays[8] = 290;
    delays[11] = 280;
    set_delays(delays);
    scramble_some(lanes_scrambled);
    start_run(1'b0);
    check_status("in a run without capture");
    wait_locked(1000);
    foreach (loops[g]) loops[g].error_burst = 8;
    wait_cycles(400);

    // restart after the loop has drained, with a new configuration
    stop_run(1'b1);
    drain();
    check_counters("restart, first run", lanes_sample, lanes_none);
    check_log_totals("restart, first run", count, drop_quad, drop_top, drop_log);
    if (count != 0 || drop_log == 0) fail("scenario not reached: records reached the log without capture");
    set_lane(3, 1'b1, 1'b0, 31'h0, 8'd16, 16'd256);
    set_lane(6, 1'b1, 1'b1, 31'h2A80_0000, 8'd16, 16'd256);
    set_lane(9, 1'b1, 1'b0, 31'h0F0F_1239, 8'd16, 16'd256);
    set_lane(12, 1'b1, 1'b0, 31'h0F0F_123C, 8'd16, 16'd256);
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(400);

    // restart with words of the old run still in the loop
    stop_run(1'b1);
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(600);
    check_states(lanes_all, "restart");
    stop_run(1'b1);
    drain();
    check_counters("restart", lanes_all, lanes_sample);
    check_whole_log("restart");
    check_static("after restart");
    for (int g = 0; g < LANES; g++) begin
      if (model.lanes[g].errored != 0) fail($sformatf("lane %0d errors after restart in the reference model", g));
    end
    report_lanes("restart");
    restart_errors_in_flight();
  endtask

  // errored words of the run before return at a run start
  task automatic restart_errors_in_flight();
    int lanes [$] = '{1, 6, 8, 14};
    bit [31:0] count;
    bit [31:0] drop_quad;
    bit [31:0] drop_top;
    bit [31:0] drop_log;
    foreach (lanes[n]) set_cfg(lanes[n], 1'b1, cfg_reg[lanes[n]][1], 8'd0, 16'd256);
    start_run(1'b0);
    wait_locked(1000);
    foreach (lanes[n]) loops[lanes[n]].error_rate = 100000;
    wait_cycles(150);
    stop_run(1'b0);
    foreach (lanes[n]) loops[lanes[n]].error_rate = 0;
    start_run(1'b0);
    foreach (lanes[n]) begin
      int g = lanes[n];
      if (last_record_cycle[g] < 0 || run_start_cycle - last_record_cycle[g] > 16) fail($sformatf("scenario not reached: no errored word of lane %0d returned at the run start", g));
    end
    wait_locked(1000);
    wait_cycles(200);
    stop_run(1'b0);
    drain();
    check_counters("errors in flight at restart", lanes, lanes_none);
    read_log_totals(count, drop_quad, drop_top, drop_log);
    if (count != 0) fail($sformatf("errors in flight at restart: LOG_COUNT %0d without capture", count));
    report_lanes("errors in flight at restart");
  endtask

  // 128b/130b scrambler as the pci express base specification draws it, d22 feeding d0 and the
  // xors in front of d2, d5, d8, d16 and d21
  int scrambler_taps [5] = '{2, 5, 8, 16, 21};
  bit [22:0] pcie_seeds [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB, 23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};
  localparam int KEYSTREAM_WORDS = 1600;

  function automatic bit [31:0] keystream_word(inout bit [22:0] d);
    bit [31:0] word;
    bit out;
    for (int k = 0; k < 32; k++) begin
      out = d[22];
      word[k] = out;
      d = {d[21:0], out};
      foreach (scrambler_taps[t]) d[scrambler_taps[t]] ^= out;
    end
    return word;
  endfunction

  // every lane's data words on its transmit port against the keystream
  bit keystream_on = 1'b0;
  bit [22:0] keystream_state [LANES];
  bit keystream_in_set [LANES];
  int keystream_words [LANES];
  int keystream_sets [LANES];
  int keystream_errors [LANES];

  function automatic void keystream_check();
    bit [31:0] expected;
    bit [31:0] seen;
    for (int g = 0; g < LANES; g++) begin
      if (pipe_tx_data_valid[g] !== 1'b1) continue;
      if (pipe_tx_start_block[g] === 1'b1) begin
        keystream_in_set[g] = (pipe_tx_sync_header[2*g +: 2] === HEADER_OS);
        if (keystream_in_set[g]) keystream_sets[g]++;
      end
      if (keystream_in_set[g] || keystream_words[g] >= KEYSTREAM_WORDS) continue;
      expected = keystream_word(keystream_state[g]);
      seen = pipe_tx_data[32*g +: 32];
      if (seen !== expected) begin
        if (keystream_errors[g] == 0) fail($sformatf("lane %0d scrambler data word %0d: expected %08h, seen %08h", g, keystream_words[g], expected, seen));
        keystream_errors[g]++;
      end
      keystream_words[g]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (keystream_on) keystream_check();
  end

  task automatic test_scrambler();
    bit [22:0] state = pcie_seeds[0];
    bit [31:0] first;
    bit [31:0] second;
    int waited = 0;
    bit done;

    // lane 0's first two words as the standard gives them
    first = keystream_word(state);
    second = keystream_word(state);
    if (first !== 32'h9894_BD6C || second !== 32'hCED8_C653) fatal($sformatf("scrambler keystream of seed 1DBFBC starts %08h %08h, expected 9894bd6c ced8c653", first, second));

    // lanes 8 to 15 take the seeds of lanes 0 to 7
    set_delays(delays_default);
    for (int g = 0; g < LANES; g++) begin
      set_lane(g, 1'b1, 1'b1, 31'(pcie_seeds[g % 8]), 8'd16, 16'd256);
      keystream_state[g] = pcie_seeds[g % 8];
      keystream_in_set[g] = 1'b0;
      keystream_words[g] = 0;
      keystream_sets[g] = 0;
      keystream_errors[g] = 0;
    end
    keystream_on = 1'b1;
    start_run(1'b1);

    // past the first skp ordered set
    do begin
      wait_cycles(16);
      waited += 16;
      done = 1'b1;
      foreach (keystream_words[g]) begin
        if (keystream_words[g] < KEYSTREAM_WORDS) done = 1'b0;
      end
    end while (!done && waited < 4000);
    keystream_on = 1'b0;
    foreach (keystream_words[g]) begin
      if (keystream_words[g] != KEYSTREAM_WORDS || keystream_sets[g] == 0) fail($sformatf("scenario not reached: lane %0d sent %0d data words and %0d skp ordered sets", g, keystream_words[g], keystream_sets[g]));
      if (keystream_errors[g] != 0) fail($sformatf("lane %0d: %0d of %0d data words differ from the scrambler keystream", g, keystream_errors[g], keystream_words[g]));
    end
    $display("scrambler: %0d data words of each of %0d lanes checked against the keystream, %0d skp ordered set on lane 0", keystream_words[0], LANES, keystream_sets[0]);

    // the same stream returns and locks
    wait_locked(1000);
    check_states(lanes_all, "scrambler");
    stop_run(1'b1);
    drain();
    check_counters("scrambler", lanes_all, lanes_none);
    check_whole_log("scrambler");
    check_static("after scrambler");
    for (int g = 0; g < LANES; g++) begin
      if (model.lanes[g].errored != 0) fail($sformatf("lane %0d errored on a clean loop", g));
    end
    report_lanes("scrambler");
  endtask

  // data words sent in the first cycles of a run
  function automatic longint run_data_words(longint cycles);
    longint slots = cycles - cycles / PERIOD_CYCLES;
    longint group = SKP_INTERVAL_BLOCKS * BLOCK_WORDS;
    longint skp = (slots / group) * SKP_SENT_WORDS;
    if (slots % group > group - SKP_SENT_WORDS) skp += slots % group - (group - SKP_SENT_WORDS);
    return slots - skp;
  endfunction

  // a clean run after the input, the lanes lock and count no error
  task automatic ahead_recovers(input int lanes [$], input string when);
    rx_plain();
    start_run(1'b1);
    wait_locked(1000);
    wait_cycles(300);
    check_states(lanes, when);
    stop_run(1'b1);
    drain();
    check_counters(when, lanes, lanes_none);
    check_whole_log(when);
    foreach (lanes[n]) begin
      int g = lanes[n];
      if (model.lanes[g].errored != 0 || model.lanes[g].compared < 200) fail($sformatf("%s: lane %0d compared %0d and errored %0d in the reference model", when, g, model.lanes[g].compared, model.lanes[g].errored));
    end
  endtask

  // lane 0 resynchronizes on word w - 6 and the run stops after word w + 3, so block w hits and
  // loads the row of word w + 4, which is never written. a run's length moves in steps of one
  // ring cycle, so w is the first multiple of 16 from 800 whose block can end a run. a stop takes
  // effect one cycle sooner after its write than a start.
  task automatic ahead_stopped_search();
    int g = 0;
    int lanes [$] = '{0};
    int delays [LANES] = delays_default;
    longint origin;
    longint start_delay;
    longint last;
    longint w = -1;
    delays[g] = 100;
    set_delays(delays);
    set_cfg(g, 1'b1, 1'b0, 8'd1, 16'd64);
    rx_plain();
    wait (requests.size() == 0);
    @(negedge ring_clk);
    #1;
    origin = cycle;
    start_run(1'b0);
    start_delay = run_start_cycle - origin;
    while (w < 0) begin
      @(negedge ring_clk);
      #1;
      last = run_data_words(cycle + start_delay - 1 - run_start_cycle) - 1;
      if (last >= 803 && (last - 3) % SIG_STRIDE_WORDS == 0) w = last - 3;
    end
    rx_flip_index[g] = w - 6;
    rx_flip_mask[g] = 32'h0000_0010;
    stop_run(1'b0);
    if (model.frame.index != w + 4) fatal($sformatf("scenario not reached: the run sent %0d data words, planned %0d", model.frame.index, w + 4));
    drain();
    $display("rx_ahead a: word %0d flipped, last word sent %0d, lane 0 state %0d, expected index %0d", w - 6, model.frame.index - 1, model.lanes[g].state, model.lanes[g].expected_index);
    if (model.lanes[g].resyncs != 1 || model.lanes[g].state != int'(STATE_CONFIRM) || model.lanes[g].expected_index != w + 4) fail($sformatf("scenario not reached: lane 0 made %0d resyncs and is in state %0d expecting word %0d", model.lanes[g].resyncs, model.lanes[g].state, model.lanes[g].expected_index));
    check_states(lanes, "after a hit on the last block sent");
    check_counters("after a hit on the last block sent", lanes, lanes_none);
    ahead_recovers(lanes, "run after a hit on the last block sent");
  endtask

  // two data blocks of random words after the last word sent
  task automatic ahead_after_run();
    int lanes [$] = '{2, 5, 7};
    int lane_delays [3] = '{20, 64, 120};
    int delays [LANES] = delays_default;
    foreach (lanes[n]) delays[lanes[n]] = lane_delays[n];
    set_delays(delays);
    rx_plain();
    start_run(1'b0);
    wait_locked(1000);
    wait_cycles(300);
    stop_run(1'b0);
    drain();
    check_counters("before words after the run", lanes, lanes_none);
    foreach (lanes[n]) begin
      if (model.lanes[lanes[n]].state != int'(STATE_LOCKED)) fail($sformatf("scenario not reached: lane %0d not locked at the end of the run", lanes[n]));
      rx_extra_words[lanes[n]] = 2 * BLOCK_WORDS;
    end
    wait_cycles(40);
    foreach (lanes[n]) begin
      if (rx_extra_words[lanes[n]] != 0) fail($sformatf("scenario not reached: lane %0d has %0d words left to return", lanes[n], rx_extra_words[lanes[n]]));
    end
    $display("rx_ahead b: two data blocks after the last word sent on lanes 2, 5 and 7 at loops of 20, 64 and 120 cycles");
    ahead_recovers(lanes, "run after words after the run");
  endtask

  // a skp ordered set whose sync header arrives as 2'b11 is taken as a data block at a loop of 8
  task automatic ahead_set_as_data();
    int g = 3;
    int lanes [$] = '{3};
    int delays [LANES] = delays_default;
    int waited = 0;
    delays[g] = 8;
    set_delays(delays);
    set_cfg(g, 1'b1, 1'b0, 8'd0, 16'd256);
    rx_plain();
    rx_set_header[g] = 2'b11;
    start_run(1'b0);
    wait_locked(1000);
    while (rx_set_header[g] != 2'b00 && waited < 3000) begin
      wait_cycles(16);
      waited += 16;
    end
    if (rx_set_header[g] != 2'b00) fatal("scenario not reached: no skp ordered set returned on lane 3");
    wait_cycles(200);
    if (model.lanes[g].state != int'(STATE_LOCKED) || model.lanes[g].errored == 0) fail($sformatf("scenario not reached: lane 3 in state %0d with %0d errored words after the set", model.lanes[g].state, model.lanes[g].errored));
    stop_run(1'b0);
    drain();
    $display("rx_ahead c: a skp ordered set with sync header 11 on lane 3 at a loop of 8 cycles");
    ahead_recovers(lanes, "run after a skp ordered set taken as data");
  endtask

  string ahead_case = "";

  task automatic test_rx_ahead();
    void'($value$plusargs("case=%s", ahead_case));
    if (!(ahead_case inside {"", "a", "b", "c"})) fatal($sformatf("unknown case %s", ahead_case));
    if (ahead_case inside {"", "a"}) ahead_stopped_search();
    if (ahead_case inside {"", "b"}) ahead_after_run();
    if (ahead_case inside {"", "c"}) ahead_set_as_data();
    check_static("after rx_ahead");
    report_lanes("rx_ahead");
  endtask

  // sign-off takes twelve runs at most, so both tests also run in one, each from a fresh model
  // and a reset of both domains
  task automatic fresh_start();
    model = new();
    for (int g = 0; g < LANES; g++) loops[g] = new(g, delays_default[g]);
    reset_shadows();
    rx_plain();
    lpbk_sram_fault_pkg::fault_instance = "";
    reset_all();
  endtask

  task automatic test_lanes();
    test_scrambler();
    fresh_start();
    test_rx_ahead();
  endtask

  // run control
  bit bench_started = 1'b0;
  string tests [14] = '{"workload", "errors", "resync", "skp", "log", "reset_core", "reset_ring", "mbist", "mbist_fault", "restart", "scrambler", "rx_ahead", "lanes", "reset_short"};
  function automatic longint cycle_limit(string name);
    case (name)
      "reset_ring": return 30000;
      "resync": return 60000;
      "skp": return 45000;
      "log": return 35000;
      "reset_core": return 140000;
      "reset_short": return 110000;
      "errors": return 50000;
      "mbist", "restart": return 50000;
      "mbist_fault": return 70000;
      "scrambler": return 40000;
      "rx_ahead": return 40000;
      "lanes": return 80000;
      default: return 40000;
    endcase
  endfunction

  task automatic finish_test();
    wait_cycles(20);
    $display("%s: %0d cycles, longest ring answer %0d cycles", test_name, cycle, latency_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("failures=%d", failure_limit));
    model = new();
    for (int g = 0; g < LANES; g++) loops[g] = new(g, delays_default[g]);
    reset_shadows();
    rx_plain();
    lpbk_sram_fault_pkg::fault_instance = "";
    if (!(test_name inside {tests})) fatal($sformatf("unknown test %s", test_name));
    reset_all();
    bench_started = 1'b1;
  end

  // a hang fails the run early
  initial begin
    longint limit;
    wait (bench_started);
    limit = cycle_limit(test_name);
    wait (cycle >= limit);
    fatal($sformatf("test %s still running after %0d cycles", test_name, cycle));
  end

  // each test in its own process keeps the simulator build small
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "errors") begin
      test_errors();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resync") begin
      test_resync();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "skp") begin
      test_skp();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "log") begin
      test_log();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_short") begin
      test_reset_short();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "restart") begin
      test_restart();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "scrambler") begin
      test_scrambler();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "rx_ahead") begin
      test_rx_ahead();
      finish_test();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lanes") begin
      test_lanes();
      finish_test();
    end
  end

endmodule
