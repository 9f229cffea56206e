module lpbk_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] ID_VALUE = 32'h4C50_424B;
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0002;
  localparam bit [15:0] ADDR_MBIST_RESULT = 16'h0010;
  localparam byte RSP_READ = 8'h81;
  localparam int MACROS = 19;
  localparam int RING_MACROS = 16;
  localparam longint MBIST_LIMIT = 25000;
  localparam int ANSWER_LIMIT = 200;
  localparam real WATCHDOG_NS = 200000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design, lanes idle
  wire [511:0] pipe_tx_data;
  wire [15:0] pipe_tx_data_valid;
  wire [15:0] pipe_tx_start_block;
  wire [31:0] pipe_tx_sync_header;
  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [27:0] scan_out;

  lpbk_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pipe_tx_data(pipe_tx_data),
    .pipe_tx_data_valid(pipe_tx_data_valid),
    .pipe_tx_start_block(pipe_tx_start_block),
    .pipe_tx_sync_header(pipe_tx_sync_header),
    .pipe_rx_data(512'h0),
    .pipe_rx_data_valid(16'h0),
    .pipe_rx_start_block(16'h0),
    .pipe_rx_sync_header(32'h0),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(28'h0),
    .scan_out(scan_out)
  );

  longint cycle = 0;
  int failures = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(string message);
    failures++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void stop_bench(string message);
    fail(message);
    $display("MBIST BENCH FAIL");
    $finish;
  endfunction

  // register ring host, reads only
  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    byte request [3] = '{8'h01, addr[7:0], addr[15:8]};
    byte status;
    int waited = 0;
    foreach (request[k]) begin
      @(negedge ring_clk);
      ring_in = request[k];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;

    while (ring_out === 8'h00 && waited < ANSWER_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_out;
    if (status !== RSP_READ) stop_bench($sformatf("read of 0x%04h answered 0x%02h after %0d ring cycles", addr, status, waited));
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      data[8*k +: 8] = ring_out;
    end
    @(negedge ring_clk);
  endtask

  // Both resets fall after time zero, so that the asynchronous reset acts on
  // every register before the first clock edge, whatever its power-up value.
  task automatic reset_all();
    bit [31:0] id;
    #0.05;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    reg_read(ADDR_ID, id);
    if (id !== ID_VALUE) stop_bench($sformatf("ID read 0x%08h", id));
  endtask

  // macro names
  function automatic string macro_name(int macro);
    int quad;
    int local_lane;
    if (macro >= RING_MACROS) return $sformatf("log macro %0d (u_log.u_mem%0d)", macro - RING_MACROS, macro - RING_MACROS);
    quad = macro / 4;
    local_lane = (quad >= 2) ? 3 - macro % 4 : macro % 4;
    return $sformatf("ring of lane %0d (u_quad%0d.u_lane%0d)", macro, quad, local_lane);
  endfunction

  // one march from the mbist_start pin, then every result over the ring
  task automatic mbist_run(input string name);
    longint started;
    int cycles;
    bit [31:0] status;
    bit [31:0] result;

    if (lpbk_sram_fault_pkg::fault_instance.len() != 0) begin
      $display("mbist %s: planted %s row %0d bit %0d stuck at %0d", name, lpbk_sram_fault_pkg::fault_instance,
               lpbk_sram_fault_pkg::fault_row, lpbk_sram_fault_pkg::fault_bit, lpbk_sram_fault_pkg::fault_value);
    end

    @(negedge core_clk);
    mbist_start = 1'b1;
    started = cycle;
    while (mbist_done !== 1'b0 && cycle - started < 200) @(negedge core_clk);
    if (mbist_done !== 1'b0) stop_bench("mbist_done did not fall at the start");

    // STATUS.mbist_busy in mid-march
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h4) fail($sformatf("STATUS read 0x%08h during the march", status));

    while (mbist_done !== 1'b1 && cycle - started <= MBIST_LIMIT) @(negedge core_clk);
    if (mbist_done !== 1'b1) stop_bench($sformatf("mbist_done not risen %0d cycles after mbist_start", MBIST_LIMIT));
    cycles = int'(cycle - started);
    mbist_start = 1'b0;

    reg_read(ADDR_STATUS, status);
    $display("mbist %s: %0d cycles from mbist_start to mbist_done, STATUS 0x%08h", name, cycles, status);
    for (int macro = 0; macro < MACROS; macro++) begin
      reg_read(ADDR_MBIST_RESULT + 16'(macro), result);
      if (result[31]) begin
        $display("mbist %s: macro %0d, %s: fail at row %0d (0x%08h)", name, macro, macro_name(macro), result[7:0], result);
      end else begin
        $display("mbist %s: macro %0d, %s: pass (0x%08h)", name, macro, macro_name(macro), result);
      end
    end
  endtask

  function automatic void plant(string macro_path, int row, int bit_index, bit value);
    lpbk_sram_fault_pkg::fault_instance = macro_path;
    lpbk_sram_fault_pkg::fault_row = row;
    lpbk_sram_fault_pkg::fault_bit = bit_index;
    lpbk_sram_fault_pkg::fault_value = value;
  endfunction

  string test_name = "pass";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    lpbk_sram_fault_pkg::fault_instance = "";
    reset_all();

    case (test_name)
      "pass": mbist_run("pass");
      "faults": begin
        // the ring of lane 11, in a mirrored partition
        plant("u_quad2.u_lane0.u_ring.u_ram", 173, 37, 1'b1);
        mbist_run("ring_fault");

        // the log macro 2, a bit stuck at 0
        plant("u_log.u_mem2.u_ram", 58, 131, 1'b0);
        repeat (4) @(negedge core_clk);
        mbist_run("log_fault");
        plant("", 0, 0, 1'b1);
      end
      default: stop_bench($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d core cycles simulated", cycle);
    $display("MBIST BENCH %s: %0d errors", (failures == 0) ? "DONE" : "FAIL", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    stop_bench($sformatf("still running after %0.0f ns", WATCHDOG_NS));
  end

endmodule
