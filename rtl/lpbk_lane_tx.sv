module lpbk_lane_tx
  import lpbk_pkg::*;
#(
  parameter int SIG_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic restart,
  input  logic run,
  input  logic mbist_active,
  input  logic frame_valid,
  input  logic frame_start,
  input  logic frame_skp,
  input  logic [1:0] frame_word,
  input  logic [INDEX_BITS-1:0] frame_word_index,
  input  logic cfg_pattern,
  input  logic [30:0] cfg_seed,
  output logic [WORD_BITS-1:0] pipe_tx_data,
  output logic pipe_tx_data_valid,
  output logic pipe_tx_start_block,
  output logic [1:0] pipe_tx_sync_header,
  output logic [INDEX_BITS-1:0] sent_index,
  output logic ring_write,
  output logic [7:0] ring_write_row,
  output logic [63:0] ring_write_data,
  output logic sig_write,
  output logic [$clog2(SIG_ENTRIES)-1:0] sig_write_entry,
  output logic [WORD_BITS-1:0] sig_write_signature,
  output logic [RING_ADDR_BITS-1:0] sig_write_address
);

  localparam int ENTRY_BITS = $clog2(SIG_ENTRIES);

  logic send;
  logic send_data;
  logic pattern;
  logic [30:0] lfsr;
  logic [30:0] prbs_seed;
  logic [22:0] scrambler_seed;
  logic [30:0] prbs_state;
  logic [31:0] prbs_word;
  logic [22:0] scrambler_state;
  logic [31:0] scrambler_word;
  logic sent_data;
  logic low_pending;
  logic low_write;
  logic low_clk;
  logic [31:0] low_word;
  logic flush;

  assign send = run & frame_valid & !mbist_active;
  assign send_data = send & !frame_skp;

  // payload, 32 steps a word
  always_comb begin
    prbs_state = lfsr;
    for (int k = 0; k < 32; k++) begin
      prbs_word[k] = prbs_state[30] ^ prbs_state[27];
      prbs_state = {prbs_state[29:0], prbs_word[k]};
    end
  end

  // 128b/130b scrambler as the PCI Express Base Specification draws it: D22 is the output
  // and feeds D0 and the XORs in front of D2, D5, D8, D16 and D21
  localparam logic [22:0] SCRAMBLER_TAPS = 23'h21_0124;

  always_comb begin
    scrambler_state = lfsr[22:0];
    for (int k = 0; k < 32; k++) begin
      scrambler_word[k] = scrambler_state[22];
      scrambler_state = {scrambler_state[21:0], scrambler_state[22]}
                        ^ (SCRAMBLER_TAPS & {23{scrambler_state[22]}});
    end
  end

  // a zero seed would lock the generator
  assign prbs_seed = (cfg_seed == 31'd0) ? 31'd1 : cfg_seed;
  assign scrambler_seed = (cfg_seed[22:0] == 23'd0) ? 23'd1 : cfg_seed[22:0];

  always_ff @(posedge clk) begin
    if (restart) begin
      pattern <= cfg_pattern;
      lfsr <= cfg_pattern ? {8'd0, scrambler_seed} : prbs_seed;
    end else if (send_data) begin
      lfsr <= pattern ? {8'd0, scrambler_state} : prbs_state;
    end
  end

  // PIPE TX register
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_tx_data_valid <= 1'b0;
      pipe_tx_start_block <= 1'b0;
      sent_data <= 1'b0;
    end else begin
      pipe_tx_data_valid <= send;
      pipe_tx_start_block <= send & frame_start;
      sent_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    pipe_tx_sync_header <= frame_skp ? HEADER_OS : HEADER_DATA;
    if (!frame_skp)
      pipe_tx_data <= pattern ? scrambler_word : prbs_word;
    else if (frame_word == 2'd3)
      pipe_tx_data <= SKP_END_WORD;
    else
      pipe_tx_data <= SKP_WORD;
  end

  always_ff @(posedge clk) begin
    if (send_data)
      sent_index <= frame_word_index;
  end

  // ring write pairing
  assign low_write = sent_data & !sent_index[0];

  lpbk_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_write | rst),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= pipe_tx_data;
  end

  always_ff @(posedge clk) begin
    if (rst || restart)
      low_pending <= 1'b0;
    else if (sent_data)
      low_pending <= !sent_index[0];
    else if (flush)
      low_pending <= 1'b0;
  end

  // a run that stops after an even word still writes that word
  assign flush = low_pending & !sent_data & !run;
  assign ring_write = (sent_data & sent_index[0]) | flush;
  assign ring_write_row = sent_index[8:1];
  assign ring_write_data = {pipe_tx_data, low_word};

  // signature capture
  assign sig_write = sent_data & (sent_index[3:0] == 4'd0);
  assign sig_write_signature = pipe_tx_data;
  assign sig_write_address = {sent_index[8:4], 4'b0100};

  if ((1 << ENTRY_BITS) == SIG_ENTRIES) begin : g_index_entry
    assign sig_write_entry = sent_index[4 +: ENTRY_BITS];
  end else begin : g_counted_entry
    logic [ENTRY_BITS-1:0] entry_count;

    always_ff @(posedge clk) begin
      if (rst || restart)
        entry_count <= '0;
      else if (sig_write)
        entry_count <= (entry_count == ENTRY_BITS'(SIG_ENTRIES - 1)) ? '0 : entry_count + 1'b1;
    end

    assign sig_write_entry = entry_count;
  end

endmodule
