module regs_92
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [QUADS-1:0] quad_rst,
  input logic bus_valid,
  input logic bus_write,
  input logic [15:0] bus_addr,
  input logic [31:0] bus_wdata,
  input logic bus_live,
  input logic [INDEX_BITS-1:0] frame_word_index,
  input logic [QUADS-1:0] quad_rsp_valid [2],
  input logic [QUADS*32-1:0] quad_rsp_data,
  input logic [11:0] log_count,
  input logic log_full,
  input logic [31:0] drop_quad,
  input logic [31:0] drop_top,
  input logic [31:0] drop_log,
  input logic log_read_busy,
  input logic log_read_done,
  input logic [REC_BITS-1:0] log_read_data,
  input logic mbist_stop,
  input logic mbist_busy,
  input logic mbist_done,
  input logic mbist_collect,
  input logic [LOG_MACROS-1:0] log_mbist_fail,
  input logic [LOG_MACROS-1:0] log_mbist_tested,
  input logic [LOG_MACROS*8-1:0] log_mbist_fail_row
);

  // the partitions' reset follows the top's by at most one edge, and their answers differ
  // only after an edge in the partitions' reset
  logic rst_before = 1'b0;
  logic [QUADS-1:0] quad_rst_before = '0;
  always_ff @(posedge clk) begin
    rst_before <= rst;
    quad_rst_before <= quad_rst;
  end
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      if (quad_rst[q]) assume (rst || rst_before);
      if (quad_rsp_valid[0][q] != quad_rsp_valid[1][q]) assume (quad_rst_before[q]);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic bus_ready, bus_done, run, run_start, capture, snapshot;
    logic [31:0] bus_rdata;
    logic [LANES-1:0] cfg_enable, cfg_pattern;
    logic [LANES*31-1:0] cfg_seed;
    logic [LANES*8-1:0] cfg_burst_threshold;
    logic [LANES*16-1:0] cfg_burst_window;
    logic [QUADS-1:0] quad_req_valid;
    logic [5:0] quad_req_addr;
    logic log_read_valid, log_read_cancel, mbist_start, mbist_collected;
    logic [11:0] log_read_record;

    lpbk_regs u_regs (.clk, .rst, .scan_en(1'b0), .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_live, .bus_ready,
      .bus_done, .bus_rdata, .run, .run_start, .capture, .snapshot, .frame_word_index, .cfg_enable, .cfg_pattern,
      .cfg_seed, .cfg_burst_threshold, .cfg_burst_window, .quad_req_valid, .quad_req_addr,
      .quad_rsp_valid(quad_rsp_valid[copy]), .quad_rsp_data, .log_count, .log_full, .drop_quad, .drop_top, .drop_log,
      .log_read_valid, .log_read_record, .log_read_cancel, .log_read_busy, .log_read_done, .log_read_data,
      .mbist_start, .mbist_stop, .mbist_busy, .mbist_done, .mbist_collect, .mbist_collected, .log_mbist_fail,
      .log_mbist_tested, .log_mbist_fail_row);
  end

  `define G g_copy[0]
  `define M g_copy[1]
  `define EQ(name) assert (`G.u_regs.name == `M.u_regs.name)

  // A response that differs is registered while no access waits for one. Codes 3 and 8 are
  // S_QUAD_WAIT and S_SWEEP_WAIT, whose names the harness cannot reach.
  always_comb begin
    if (`G.u_regs.rsp_valid != `M.u_regs.rsp_valid) assert (`G.u_regs.state != 4'd3 && `G.u_regs.state != 4'd8);
  end

  always_comb begin
    `EQ(state); `EQ(in_decode); `EQ(in_execute); `EQ(bus_done); `EQ(quad_req_valid); `EQ(quad_req_addr);
    `EQ(quad_target); `EQ(sweep_index); `EQ(collect_pending); `EQ(mbist_collected); `EQ(ring_fail);
    `EQ(access_addr); `EQ(access_wdata); `EQ(access_write); `EQ(answer); `EQ(rsp_data);
    `EQ(dec_control); `EQ(dec_lane); `EQ(dec_lane_cfg); `EQ(dec_lane_seed); `EQ(dec_log_addr); `EQ(dec_quad);
    `EQ(dec_quad_addr); `EQ(dec_quad_read); `EQ(dec_read_value);
    `EQ(cfg_write); `EQ(cfg_write_data); `EQ(cfg_write_lane); `EQ(cfg_write_seed);
    `EQ(lane_enable); `EQ(lane_pattern); `EQ(lane_seed); `EQ(lane_threshold); `EQ(lane_window);
    `EQ(run); `EQ(run_start); `EQ(capture); `EQ(snapshot); `EQ(mbist_start); `EQ(index_snapshot);
    `EQ(log_addr); `EQ(log_data); `EQ(log_read_cancel); `EQ(log_read_record); `EQ(log_read_valid);
    `EQ(read_control); `EQ(read_drop_log); `EQ(read_drop_quad); `EQ(read_drop_top); `EQ(read_id);
    `EQ(read_index_high); `EQ(read_index_low); `EQ(read_lane_cfg); `EQ(read_lane_seed); `EQ(read_log_addr);
    `EQ(read_log_count); `EQ(read_log_data0); `EQ(read_log_data1); `EQ(read_log_data2); `EQ(read_log_result);
    `EQ(read_status);
  end

  // ports
  always_comb begin
    assert (`G.bus_ready == `M.bus_ready && `G.bus_done == `M.bus_done && `G.bus_rdata == `M.bus_rdata);
    assert (`G.run == `M.run && `G.run_start == `M.run_start && `G.capture == `M.capture && `G.snapshot == `M.snapshot);
    assert (`G.cfg_enable == `M.cfg_enable && `G.cfg_pattern == `M.cfg_pattern && `G.cfg_seed == `M.cfg_seed);
    assert (`G.cfg_burst_threshold == `M.cfg_burst_threshold && `G.cfg_burst_window == `M.cfg_burst_window);
    assert (`G.quad_req_valid == `M.quad_req_valid && `G.quad_req_addr == `M.quad_req_addr);
    assert (`G.log_read_valid == `M.log_read_valid && `G.log_read_record == `M.log_read_record);
    assert (`G.log_read_cancel == `M.log_read_cancel && `G.mbist_start == `M.mbist_start);
    assert (`G.mbist_collected == `M.mbist_collected);
  end

endmodule
