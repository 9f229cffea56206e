module lpbk_quad
  import lpbk_pkg::*;
#(
  parameter int SIG_ENTRIES = lpbk_pkg::SIG_TABLE_ENTRIES
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out,

  output logic [127:0]  pipe_tx_data,
  output logic [3:0]    pipe_tx_data_valid,
  output logic [3:0]    pipe_tx_start_block,
  output logic [7:0]    pipe_tx_sync_header,
  input  logic [127:0]  pipe_rx_data,
  input  logic [3:0]    pipe_rx_data_valid,
  input  logic [3:0]    pipe_rx_start_block,
  input  logic [7:0]    pipe_rx_sync_header,

  input  logic          frame_restart,
  input  logic          frame_run,
  input  logic          frame_valid,
  input  logic          frame_start,
  input  logic          frame_skp,
  input  logic [1:0]    frame_word,
  input  logic [39:0]   frame_word_index,

  input  logic [3:0]    cfg_enable,
  input  logic [3:0]    cfg_pattern,
  input  logic [123:0]  cfg_seed,
  input  logic [31:0]   cfg_burst_threshold,
  input  logic [63:0]   cfg_burst_window,
  input  logic          cfg_snapshot,

  input  logic          reg_req_valid,
  input  logic [5:0]    reg_req_addr,
  output logic          reg_rsp_valid,
  output logic [31:0]   reg_rsp_data,

  output logic          rec_valid,
  output logic [84:0]   rec_data,
  output logic [3:0]    rec_age,
  output logic [2:0]    rec_drop_count,

  input  logic          mbist_run,
  output logic          mbist_done
);

  logic rst;

  logic restart;
  logic run;
  logic valid;
  logic start;
  logic skp;
  logic [1:0] word;
  logic [INDEX_BITS-1:0] word_index;
  logic [3:0] pattern;
  logic [123:0] seed;
  logic [31:0] burst_threshold;
  logic [63:0] burst_window;
  logic snapshot;
  logic req_valid;
  logic [5:0] req_addr;
  logic mbist_active;

  logic [QUAD_LANES-1:0] lane_enable;
  logic [QUAD_LANES-1:0] lane_run;
  logic [QUAD_LANES-1:0] lane_clock_enable;
  logic [QUAD_LANES-1:0] lane_clocked;
  logic [QUAD_LANES-1:0] lane_clk;

  logic [QUAD_LANES-1:0] lane_rec_valid;
  logic [QUAD_LANES*REC_BITS-1:0] lane_rec_data;
  logic [QUAD_LANES*AGE_BITS-1:0] lane_rec_age;
  logic [QUAD_LANES*2-1:0] lane_state;
  logic [QUAD_LANES*48-1:0] cnt_compared;
  logic [QUAD_LANES*48-1:0] cnt_errored;
  logic [QUAD_LANES*48-1:0] cnt_bits;
  logic [QUAD_LANES*32-1:0] cnt_resync;

  logic march_done;
  logic [QUAD_LANES-1:0] march_fail;
  logic [QUAD_LANES-1:0] march_tested;
  logic [QUAD_LANES*8-1:0] march_fail_row;
  logic mem_ce;
  logic mem_we;
  logic [7:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [QUAD_LANES*64-1:0] mem_rdata;

  // reset from the top, registered once more
  // The register asserts with the pin, so that no unit of the partition runs
  // from its power-up state while the reset is still a cycle away.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rst <= 1'b1;
    end else begin
      rst <= 1'b0;
    end
  end

  // input registers at the partition pins take their reset straight from the
  // port, so a transfer in the first cycle after reset reaches logic that has
  // just left reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
      run <= 1'b0;
      valid <= 1'b0;
      start <= 1'b0;
      skp <= 1'b0;
      word <= '0;
      word_index <= '0;
      pattern <= '0;
      seed <= '0;
      burst_threshold <= '0;
      burst_window <= '0;
      snapshot <= 1'b0;
      req_valid <= 1'b0;
      req_addr <= '0;
      mbist_active <= 1'b0;
    end else begin
      restart <= frame_restart;
      run <= frame_run;
      valid <= frame_valid;
      start <= frame_start;
      skp <= frame_skp;
      word <= frame_word;
      word_index <= frame_word_index;
      pattern <= cfg_pattern;
      seed <= cfg_seed;
      burst_threshold <= cfg_burst_threshold;
      burst_window <= cfg_burst_window;
      snapshot <= cfg_snapshot;
      req_valid <= reg_req_valid;
      req_addr <= reg_req_addr;
      mbist_active <= mbist_run;
    end
  end

  // lane enables are taken at run start only
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else if (frame_restart) begin
      lane_enable <= cfg_enable;
    end
  end

  // lane clock gates
  assign lane_run = lane_enable & {QUAD_LANES{run && !mbist_active}};
  assign lane_clock_enable = lane_enable | {QUAD_LANES{restart | mbist_active | rst}};

  // a lane output changes only after an edge of its own clock, so a record
  // left in a stopped lane's output register is not taken again
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_clocked <= '0;
    end else begin
      lane_clocked <= lane_clock_enable;
    end
  end

  // lanes
  for (genvar j = 0; j < QUAD_LANES; j++) begin : g_lane
    lpbk_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lane_clock_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );
  end

  lpbk_lane #(.SIG_ENTRIES(SIG_ENTRIES)) u_lane0 (
    .clk                 (lane_clk[0]),
    .rst                 (rst),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .restart             (restart),
    .run                 (lane_run[0]),
    .frame_valid         (valid),
    .frame_start         (start),
    .frame_skp           (skp),
    .frame_word          (word),
    .frame_word_index    (word_index),
    .cfg_pattern         (pattern[0]),
    .cfg_seed            (seed[30:0]),
    .cfg_burst_threshold (burst_threshold[7:0]),
    .cfg_burst_window    (burst_window[15:0]),
    .pipe_tx_data        (pipe_tx_data[31:0]),
    .pipe_tx_data_valid  (pipe_tx_data_valid[0]),
    .pipe_tx_start_block (pipe_tx_start_block[0]),
    .pipe_tx_sync_header (pipe_tx_sync_header[1:0]),
    .pipe_rx_data        (pipe_rx_data[31:0]),
    .pipe_rx_data_valid  (pipe_rx_data_valid[0]),
    .pipe_rx_start_block (pipe_rx_start_block[0]),
    .pipe_rx_sync_header (pipe_rx_sync_header[1:0]),
    .rec_valid           (lane_rec_valid[0]),
    .rec_data            (lane_rec_data[84:0]),
    .rec_age             (lane_rec_age[3:0]),
    .state               (lane_state[1:0]),
    .cnt_compared        (cnt_compared[47:0]),
    .cnt_errored         (cnt_errored[47:0]),
    .cnt_bits            (cnt_bits[47:0]),
    .cnt_resync          (cnt_resync[31:0]),
    .mbist_active        (mbist_active),
    .mbist_ce            (mem_ce),
    .mbist_we            (mem_we),
    .mbist_addr          (mem_addr),
    .mbist_wdata         (mem_wdata),
    .mbist_rdata         (mem_rdata[63:0])
  );

  lpbk_lane #(.SIG_ENTRIES(SIG_ENTRIES)) u_lane1 (
    .clk                 (lane_clk[1]),
    .rst                 (rst),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .restart             (restart),
    .run                 (lane_run[1]),
    .frame_valid         (valid),
    .frame_start         (start),
    .frame_skp           (skp),
    .frame_word          (word),
    .frame_word_index    (word_index),
    .cfg_pattern         (pattern[1]),
    .cfg_seed            (seed[61:31]),
    .cfg_burst_threshold (burst_threshold[15:8]),
    .cfg_burst_window    (burst_window[31:16]),
    .pipe_tx_data        (pipe_tx_data[63:32]),
    .pipe_tx_data_valid  (pipe_tx_data_valid[1]),
    .pipe_tx_start_block (pipe_tx_start_block[1]),
    .pipe_tx_sync_header (pipe_tx_sync_header[3:2]),
    .pipe_rx_data        (pipe_rx_data[63:32]),
    .pipe_rx_data_valid  (pipe_rx_data_valid[1]),
    .pipe_rx_start_block (pipe_rx_start_block[1]),
    .pipe_rx_sync_header (pipe_rx_sync_header[3:2]),
    .rec_valid           (lane_rec_valid[1]),
    .rec_data            (lane_rec_data[169:85]),
    .rec_age             (lane_rec_age[7:4]),
    .state               (lane_state[3:2]),
    .cnt_compared        (cnt_compared[95:48]),
    .cnt_errored         (cnt_errored[95:48]),
    .cnt_bits            (cnt_bits[95:48]),
    .cnt_resync          (cnt_resync[63:32]),
    .mbist_active        (mbist_active),
    .mbist_ce            (mem_ce),
    .mbist_we            (mem_we),
    .mbist_addr          (mem_addr),
    .mbist_wdata         (mem_wdata),
    .mbist_rdata         (mem_rdata[127:64])
  );

  lpbk_lane #(.SIG_ENTRIES(SIG_ENTRIES)) u_lane2 (
    .clk                 (lane_clk[2]),
    .rst                 (rst),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .restart             (restart),
    .run                 (lane_run[2]),
    .frame_valid         (valid),
    .frame_start         (start),
    .frame_skp           (skp),
    .frame_word          (word),
    .frame_word_index    (word_index),
    .cfg_pattern         (pattern[2]),
    .cfg_seed            (seed[92:62]),
    .cfg_burst_threshold (burst_threshold[23:16]),
    .cfg_burst_window    (burst_window[47:32]),
    .pipe_tx_data        (pipe_tx_data[95:64]),
    .pipe_tx_data_valid  (pipe_tx_data_valid[2]),
    .pipe_tx_start_block (pipe_tx_start_block[2]),
    .pipe_tx_sync_header (pipe_tx_sync_header[5:4]),
    .pipe_rx_data        (pipe_rx_data[95:64]),
    .pipe_rx_data_valid  (pipe_rx_data_valid[2]),
    .pipe_rx_start_block (pipe_rx_start_block[2]),
    .pipe_rx_sync_header (pipe_rx_sync_header[5:4]),
    .rec_valid           (lane_rec_valid[2]),
    .rec_data            (lane_rec_data[254:170]),
    .rec_age             (lane_rec_age[11:8]),
    .state               (lane_state[5:4]),
    .cnt_compared        (cnt_compared[143:96]),
    .cnt_errored         (cnt_errored[143:96]),
    .cnt_bits            (cnt_bits[143:96]),
    .cnt_resync          (cnt_resync[95:64]),
    .mbist_active        (mbist_active),
    .mbist_ce            (mem_ce),
    .mbist_we            (mem_we),
    .mbist_addr          (mem_addr),
    .mbist_wdata         (mem_wdata),
    .mbist_rdata         (mem_rdata[191:128])
  );

  lpbk_lane #(.SIG_ENTRIES(SIG_ENTRIES)) u_lane3 (
    .clk                 (lane_clk[3]),
    .rst                 (rst),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .restart             (restart),
    .run                 (lane_run[3]),
    .frame_valid         (valid),
    .frame_start         (start),
    .frame_skp           (skp),
    .frame_word          (word),
    .frame_word_index    (word_index),
    .cfg_pattern         (pattern[3]),
    .cfg_seed            (seed[123:93]),
    .cfg_burst_threshold (burst_threshold[31:24]),
    .cfg_burst_window    (burst_window[63:48]),
    .pipe_tx_data        (pipe_tx_data[127:96]),
    .pipe_tx_data_valid  (pipe_tx_data_valid[3]),
    .pipe_tx_start_block (pipe_tx_start_block[3]),
    .pipe_tx_sync_header (pipe_tx_sync_header[7:6]),
    .pipe_rx_data        (pipe_rx_data[127:96]),
    .pipe_rx_data_valid  (pipe_rx_data_valid[3]),
    .pipe_rx_start_block (pipe_rx_start_block[3]),
    .pipe_rx_sync_header (pipe_rx_sync_header[7:6]),
    .rec_valid           (lane_rec_valid[3]),
    .rec_data            (lane_rec_data[339:255]),
    .rec_age             (lane_rec_age[15:12]),
    .state               (lane_state[7:6]),
    .cnt_compared        (cnt_compared[191:144]),
    .cnt_errored         (cnt_errored[191:144]),
    .cnt_bits            (cnt_bits[191:144]),
    .cnt_resync          (cnt_resync[127:96]),
    .mbist_active        (mbist_active),
    .mbist_ce            (mem_ce),
    .mbist_we            (mem_we),
    .mbist_addr          (mem_addr),
    .mbist_wdata         (mem_wdata),
    .mbist_rdata         (mem_rdata[255:192])
  );

  // record merge
  lpbk_quad_merge u_merge (
    .clk            (core_clk),
    .rst            (rst),
    .lane_valid     (lane_rec_valid & lane_clocked),
    .lane_data      (lane_rec_data),
    .lane_age       (lane_rec_age),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_age        (rec_age),
    .rec_drop_count (rec_drop_count)
  );

  // register slave
  lpbk_quad_regs u_regs (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .snapshot       (snapshot),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .rsp_valid      (reg_rsp_valid),
    .rsp_data       (reg_rsp_data),
    .lane_state     (lane_state),
    .cnt_compared   (cnt_compared),
    .cnt_errored    (cnt_errored),
    .cnt_bits       (cnt_bits),
    .cnt_resync     (cnt_resync),
    .mbist_fail     (march_fail),
    .mbist_tested   (march_tested),
    .mbist_fail_row (march_fail_row)
  );

  // ring memory test
  lpbk_mbist_march #(
    .MACROS    (QUAD_LANES),
    .WIDTH     (64),
    .ADDR_BITS (8)
  ) u_march (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .run       (mbist_active),
    .done      (march_done),
    .fail      (march_fail),
    .fail_row  (march_fail_row),
    .tested    (march_tested),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= march_done;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
