module lpbk_top
  import lpbk_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  output logic [511:0]  pipe_tx_data,
  output logic [15:0]   pipe_tx_data_valid,
  output logic [15:0]   pipe_tx_start_block,
  output logic [31:0]   pipe_tx_sync_header,
  input  logic [511:0]  pipe_rx_data,
  input  logic [15:0]   pipe_rx_data_valid,
  input  logic [15:0]   pipe_rx_start_block,
  input  logic [31:0]   pipe_rx_sync_header,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,
  input  logic          mbist_start,
  output logic          mbist_done,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [27:0]   scan_in,
  output logic [27:0]   scan_out
);

  // core reset
  logic core_reset_n;
  logic core_rst;
  logic quad_rst_n;

  lpbk_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // One register stage feeds both the top's units and every partition pin,
  // so all lanes leave reset in the same cycle. Both copies assert together
  // with the synchronizer, so that no register runs from its power-up state
  // while the reset is still on its way.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_rst <= 1'b1;
      quad_rst_n <= 1'b0;
    end else begin
      core_rst <= 1'b0;
      quad_rst_n <= 1'b1;
    end
  end

  // partition chains pass through, the top's own four are stitched after placement
  logic [23:0] quad_scan_out;

  assign scan_out = {4'h0, quad_scan_out};

  // lanes in partition order, mirrored in quads 2 and 3
  logic [511:0] quad_tx_data;
  logic [15:0]  quad_tx_data_valid;
  logic [15:0]  quad_tx_start_block;
  logic [31:0]  quad_tx_sync_header;
  logic [511:0] quad_rx_data;
  logic [15:0]  quad_rx_data_valid;
  logic [15:0]  quad_rx_start_block;
  logic [31:0]  quad_rx_sync_header;

  for (genvar q = 0; q < QUADS; q++) begin : g_pipe_quad
    for (genvar j = 0; j < QUAD_LANES; j++) begin : g_lane
      localparam int G = (q < 2) ? 4 * q + j : 4 * q + 3 - j;
      localparam int L = 4 * q + j;

      assign pipe_tx_data[32*G +: 32] = quad_tx_data[32*L +: 32];
      assign pipe_tx_data_valid[G] = quad_tx_data_valid[L];
      assign pipe_tx_start_block[G] = quad_tx_start_block[L];
      assign pipe_tx_sync_header[2*G +: 2] = quad_tx_sync_header[2*L +: 2];
      assign quad_rx_data[32*L +: 32] = pipe_rx_data[32*G +: 32];
      assign quad_rx_data_valid[L] = pipe_rx_data_valid[G];
      assign quad_rx_start_block[L] = pipe_rx_start_block[G];
      assign quad_rx_sync_header[2*L +: 2] = pipe_rx_sync_header[2*G +: 2];
    end
  end

  // transmit schedule
  logic                  run;
  logic                  run_start;
  logic                  capture;
  logic                  frame_restart;
  logic                  frame_run;
  logic                  frame_valid;
  logic                  frame_start;
  logic                  frame_skp;
  logic [1:0]            frame_word;
  logic [INDEX_BITS-1:0] frame_word_index;

  lpbk_frame_seq u_frame (
    .clk              (core_clk),
    .rst              (core_rst),
    .run              (run),
    .frame_restart    (frame_restart),
    .frame_run        (frame_run),
    .frame_valid      (frame_valid),
    .frame_start      (frame_start),
    .frame_skp        (frame_skp),
    .frame_word       (frame_word),
    .frame_word_index (frame_word_index)
  );

  // partitions
  logic [LANES-1:0]      cfg_enable;
  logic [LANES-1:0]      cfg_pattern;
  logic [LANES*31-1:0]   cfg_seed;
  logic [LANES*8-1:0]    cfg_burst_threshold;
  logic [LANES*16-1:0]   cfg_burst_window;
  logic                  cfg_snapshot;
  logic [QUADS-1:0]      reg_req_valid;
  logic [5:0]            reg_req_addr;
  logic [QUADS-1:0]      reg_rsp_valid;
  logic [QUADS*32-1:0]   reg_rsp_data;
  logic [QUADS-1:0]      rec_valid;
  logic [QUADS*REC_BITS-1:0] rec_data;
  logic [QUADS*AGE_BITS-1:0] rec_age;
  logic [QUADS*3-1:0]    rec_drop_count;
  logic                  mbist_run;
  logic                  mbist_busy;
  logic [QUADS-1:0]      quad_mbist_done;

  lpbk_quad u_quad0 (
    .core_clk            (core_clk),
    .rst_n               (quad_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0 +: 6]),
    .scan_out            (quad_scan_out[0 +: 6]),
    .pipe_tx_data        (quad_tx_data[0 +: 128]),
    .pipe_tx_data_valid  (quad_tx_data_valid[0 +: 4]),
    .pipe_tx_start_block (quad_tx_start_block[0 +: 4]),
    .pipe_tx_sync_header (quad_tx_sync_header[0 +: 8]),
    .pipe_rx_data        (quad_rx_data[0 +: 128]),
    .pipe_rx_data_valid  (quad_rx_data_valid[0 +: 4]),
    .pipe_rx_start_block (quad_rx_start_block[0 +: 4]),
    .pipe_rx_sync_header (quad_rx_sync_header[0 +: 8]),
    .frame_restart       (frame_restart),
    .frame_run           (frame_run),
    .frame_valid         (frame_valid),
    .frame_start         (frame_start),
    .frame_skp           (frame_skp),
    .frame_word          (frame_word),
    .frame_word_index    (frame_word_index),
    .cfg_enable          (cfg_enable[0 +: 4]),
    .cfg_pattern         (cfg_pattern[0 +: 4]),
    .cfg_seed            (cfg_seed[0 +: 124]),
    .cfg_burst_threshold (cfg_burst_threshold[0 +: 32]),
    .cfg_burst_window    (cfg_burst_window[0 +: 64]),
    .cfg_snapshot        (cfg_snapshot),
    .reg_req_valid       (reg_req_valid[0]),
    .reg_req_addr        (reg_req_addr),
    .reg_rsp_valid       (reg_rsp_valid[0]),
    .reg_rsp_data        (reg_rsp_data[0 +: 32]),
    .rec_valid           (rec_valid[0]),
    .rec_data            (rec_data[0 +: REC_BITS]),
    .rec_age             (rec_age[0 +: AGE_BITS]),
    .rec_drop_count      (rec_drop_count[0 +: 3]),
    .mbist_run           (mbist_run),
    .mbist_done          (quad_mbist_done[0])
  );

  lpbk_quad u_quad1 (
    .core_clk            (core_clk),
    .rst_n               (quad_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[6 +: 6]),
    .scan_out            (quad_scan_out[6 +: 6]),
    .pipe_tx_data        (quad_tx_data[128 +: 128]),
    .pipe_tx_data_valid  (quad_tx_data_valid[4 +: 4]),
    .pipe_tx_start_block (quad_tx_start_block[4 +: 4]),
    .pipe_tx_sync_header (quad_tx_sync_header[8 +: 8]),
    .pipe_rx_data        (quad_rx_data[128 +: 128]),
    .pipe_rx_data_valid  (quad_rx_data_valid[4 +: 4]),
    .pipe_rx_start_block (quad_rx_start_block[4 +: 4]),
    .pipe_rx_sync_header (quad_rx_sync_header[8 +: 8]),
    .frame_restart       (frame_restart),
    .frame_run           (frame_run),
    .frame_valid         (frame_valid),
    .frame_start         (frame_start),
    .frame_skp           (frame_skp),
    .frame_word          (frame_word),
    .frame_word_index    (frame_word_index),
    .cfg_enable          (cfg_enable[4 +: 4]),
    .cfg_pattern         (cfg_pattern[4 +: 4]),
    .cfg_seed            (cfg_seed[124 +: 124]),
    .cfg_burst_threshold (cfg_burst_threshold[32 +: 32]),
    .cfg_burst_window    (cfg_burst_window[64 +: 64]),
    .cfg_snapshot        (cfg_snapshot),
    .reg_req_valid       (reg_req_valid[1]),
    .reg_req_addr        (reg_req_addr),
    .reg_rsp_valid       (reg_rsp_valid[1]),
    .reg_rsp_data        (reg_rsp_data[32 +: 32]),
    .rec_valid           (rec_valid[1]),
    .rec_data            (rec_data[REC_BITS +: REC_BITS]),
    .rec_age             (rec_age[AGE_BITS +: AGE_BITS]),
    .rec_drop_count      (rec_drop_count[3 +: 3]),
    .mbist_run           (mbist_run),
    .mbist_done          (quad_mbist_done[1])
  );

  lpbk_quad u_quad2 (
    .core_clk            (core_clk),
    .rst_n               (quad_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[12 +: 6]),
    .scan_out            (quad_scan_out[12 +: 6]),
    .pipe_tx_data        (quad_tx_data[256 +: 128]),
    .pipe_tx_data_valid  (quad_tx_data_valid[8 +: 4]),
    .pipe_tx_start_block (quad_tx_start_block[8 +: 4]),
    .pipe_tx_sync_header (quad_tx_sync_header[16 +: 8]),
    .pipe_rx_data        (quad_rx_data[256 +: 128]),
    .pipe_rx_data_valid  (quad_rx_data_valid[8 +: 4]),
    .pipe_rx_start_block (quad_rx_start_block[8 +: 4]),
    .pipe_rx_sync_header (quad_rx_sync_header[16 +: 8]),
    .frame_restart       (frame_restart),
    .frame_run           (frame_run),
    .frame_valid         (frame_valid),
    .frame_start         (frame_start),
    .frame_skp           (frame_skp),
    .frame_word          (frame_word),
    .frame_word_index    (frame_word_index),
    .cfg_enable          (cfg_enable[8 +: 4]),
    .cfg_pattern         (cfg_pattern[8 +: 4]),
    .cfg_seed            (cfg_seed[248 +: 124]),
    .cfg_burst_threshold (cfg_burst_threshold[64 +: 32]),
    .cfg_burst_window    (cfg_burst_window[128 +: 64]),
    .cfg_snapshot        (cfg_snapshot),
    .reg_req_valid       (reg_req_valid[2]),
    .reg_req_addr        (reg_req_addr),
    .reg_rsp_valid       (reg_rsp_valid[2]),
    .reg_rsp_data        (reg_rsp_data[64 +: 32]),
    .rec_valid           (rec_valid[2]),
    .rec_data            (rec_data[2*REC_BITS +: REC_BITS]),
    .rec_age             (rec_age[2*AGE_BITS +: AGE_BITS]),
    .rec_drop_count      (rec_drop_count[6 +: 3]),
    .mbist_run           (mbist_run),
    .mbist_done          (quad_mbist_done[2])
  );

  lpbk_quad u_quad3 (
    .core_clk            (core_clk),
    .rst_n               (quad_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[18 +: 6]),
    .scan_out            (quad_scan_out[18 +: 6]),
    .pipe_tx_data        (quad_tx_data[384 +: 128]),
    .pipe_tx_data_valid  (quad_tx_data_valid[12 +: 4]),
    .pipe_tx_start_block (quad_tx_start_block[12 +: 4]),
    .pipe_tx_sync_header (quad_tx_sync_header[24 +: 8]),
    .pipe_rx_data        (quad_rx_data[384 +: 128]),
    .pipe_rx_data_valid  (quad_rx_data_valid[12 +: 4]),
    .pipe_rx_start_block (quad_rx_start_block[12 +: 4]),
    .pipe_rx_sync_header (quad_rx_sync_header[24 +: 8]),
    .frame_restart       (frame_restart),
    .frame_run           (frame_run),
    .frame_valid         (frame_valid),
    .frame_start         (frame_start),
    .frame_skp           (frame_skp),
    .frame_word          (frame_word),
    .frame_word_index    (frame_word_index),
    .cfg_enable          (cfg_enable[12 +: 4]),
    .cfg_pattern         (cfg_pattern[12 +: 4]),
    .cfg_seed            (cfg_seed[372 +: 124]),
    .cfg_burst_threshold (cfg_burst_threshold[96 +: 32]),
    .cfg_burst_window    (cfg_burst_window[192 +: 64]),
    .cfg_snapshot        (cfg_snapshot),
    .reg_req_valid       (reg_req_valid[3]),
    .reg_req_addr        (reg_req_addr),
    .reg_rsp_valid       (reg_rsp_valid[3]),
    .reg_rsp_data        (reg_rsp_data[96 +: 32]),
    .rec_valid           (rec_valid[3]),
    .rec_data            (rec_data[3*REC_BITS +: REC_BITS]),
    .rec_age             (rec_age[3*AGE_BITS +: AGE_BITS]),
    .rec_drop_count      (rec_drop_count[9 +: 3]),
    .mbist_run           (mbist_run),
    .mbist_done          (quad_mbist_done[3])
  );

  // record merge and log
  logic                      merge_valid;
  logic [REC_BITS-1:0]       merge_record;
  logic [AGE_BITS-1:0]       merge_age;
  logic [31:0]               drop_quad;
  logic [31:0]               drop_top;
  logic [31:0]               drop_log;
  logic [11:0]               log_count;
  logic                      log_full;
  logic                      log_read_valid;
  logic [11:0]               log_read_record;
  logic                      log_read_cancel;
  logic                      log_read_busy;
  logic                      log_read_done;
  logic [REC_BITS-1:0]       log_read_data;
  logic                      march_ce;
  logic                      march_we;
  logic [7:0]                march_addr;
  logic [255:0]              march_wdata;
  logic [LOG_MACROS*256-1:0] march_rdata;

  lpbk_rec_merge u_merge (
    .clk             (core_clk),
    .rst             (core_rst),
    .run_start       (run_start),
    .quad_valid      (rec_valid),
    .quad_record     (rec_data),
    .quad_age        (rec_age),
    .quad_drop_count (rec_drop_count),
    .rec_valid       (merge_valid),
    .rec_record      (merge_record),
    .rec_age         (merge_age),
    .drop_quad       (drop_quad),
    .drop_top        (drop_top)
  );

  lpbk_log u_log (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .run_start    (run_start),
    .capture      (capture),
    .mbist_active (mbist_run),
    .rec_valid    (merge_valid),
    .rec_record   (merge_record),
    .rec_age      (merge_age),
    .read_valid   (log_read_valid),
    .read_record  (log_read_record),
    .read_cancel  (log_read_cancel),
    .read_busy    (log_read_busy),
    .read_done    (log_read_done),
    .read_data    (log_read_data),
    .log_count    (log_count),
    .log_full     (log_full),
    .drop_log     (drop_log),
    .bist_ce      (march_ce),
    .bist_we      (march_we),
    .bist_addr    (march_addr),
    .bist_wdata   (march_wdata),
    .bist_rdata   (march_rdata)
  );

  // register ring and register map
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_live;
  logic        bus_ready;
  logic        bus_done;
  logic [31:0] bus_rdata;

  lpbk_ring_ep u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_rst   (core_rst),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_live   (bus_live),
    .bus_ready  (bus_ready),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata)
  );

  logic                  mbist_request;
  logic                  mbist_stop;
  logic                  mbist_collect;
  logic                  mbist_collected;
  logic                  log_march_done;
  logic [LOG_MACROS-1:0] log_march_fail;
  logic [LOG_MACROS-1:0] log_march_tested;
  logic [LOG_MACROS*8-1:0] log_march_fail_row;

  lpbk_regs u_regs (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_live            (bus_live),
    .bus_ready           (bus_ready),
    .bus_done            (bus_done),
    .bus_rdata           (bus_rdata),
    .run                 (run),
    .run_start           (run_start),
    .capture             (capture),
    .snapshot            (cfg_snapshot),
    .frame_word_index    (frame_word_index),
    .cfg_enable          (cfg_enable),
    .cfg_pattern         (cfg_pattern),
    .cfg_seed            (cfg_seed),
    .cfg_burst_threshold (cfg_burst_threshold),
    .cfg_burst_window    (cfg_burst_window),
    .quad_req_valid      (reg_req_valid),
    .quad_req_addr       (reg_req_addr),
    .quad_rsp_valid      (reg_rsp_valid),
    .quad_rsp_data       (reg_rsp_data),
    .log_count           (log_count),
    .log_full            (log_full),
    .drop_quad           (drop_quad),
    .drop_top            (drop_top),
    .drop_log            (drop_log),
    .log_read_valid      (log_read_valid),
    .log_read_record     (log_read_record),
    .log_read_cancel     (log_read_cancel),
    .log_read_busy       (log_read_busy),
    .log_read_done       (log_read_done),
    .log_read_data       (log_read_data),
    .mbist_start         (mbist_request),
    .mbist_stop          (mbist_stop),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_collect       (mbist_collect),
    .mbist_collected     (mbist_collected),
    .log_mbist_fail      (log_march_fail),
    .log_mbist_tested    (log_march_tested),
    .log_mbist_fail_row  (log_march_fail_row)
  );

  // memory BIST
  lpbk_mbist_seq u_mbist (
    .clk           (core_clk),
    .rst           (core_rst),
    .start_pin     (mbist_start),
    .start_request (mbist_request),
    .quad_done     (quad_mbist_done),
    .log_done      (log_march_done),
    .collected     (mbist_collected),
    .mbist_run     (mbist_run),
    .stop          (mbist_stop),
    .collect       (mbist_collect),
    .busy          (mbist_busy),
    .done          (mbist_done)
  );

  lpbk_mbist_march #(
    .MACROS    (LOG_MACROS),
    .WIDTH     (256),
    .ADDR_BITS (8)
  ) u_log_march (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .run       (mbist_run),
    .done      (log_march_done),
    .fail      (log_march_fail),
    .fail_row  (log_march_fail_row),
    .tested    (log_march_tested),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (march_rdata)
  );

endmodule
