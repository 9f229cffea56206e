module lpbk_lane_rx
  import lpbk_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic mbist_active,
  input  logic [WORD_BITS-1:0] pipe_rx_data,
  input  logic pipe_rx_data_valid,
  input  logic pipe_rx_start_block,
  input  logic [1:0] pipe_rx_sync_header,
  output logic [WORD_BITS-1:0] word,
  output logic word_valid,
  output logic word_first,
  output logic [1:0] word_position,
  output logic word_after_skp,
  output logic skp_seen
);

  logic [WORD_BITS-1:0] pin_data;
  logic pin_valid;
  logic pin_start;
  logic [1:0] pin_header;
  logic take;
  logic set_start;
  logic block_start;
  logic set_word;
  logic [2:0] words_now;
  logic first_good;
  logic end_symbol;
  logic set_end;
  logic in_set;
  logic [2:0] set_words;
  logic set_good;
  logic [1:0] position;
  logic [1:0] position_now;
  logic skp_pending;

  // pin register
  always_ff @(posedge clk) begin
    if (rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= pipe_rx_data_valid;
  end

  always_ff @(posedge clk) begin
    pin_data <= pipe_rx_data;
    pin_start <= pipe_rx_start_block;
    pin_header <= pipe_rx_sync_header;
  end

  // block tracking
  assign take = pin_valid & !mbist_active;
  assign set_start = pin_start & (pin_header == HEADER_OS);
  assign block_start = pin_start & (pin_header != HEADER_OS);
  assign set_word = set_start | (!pin_start & in_set);
  assign words_now = set_start ? 3'd1 : set_words + 3'd1;
  assign first_good = set_start ? (pin_data == SKP_WORD) : set_good;
  assign end_symbol = pin_data[7:0] == SKP_END_SYMBOL;
  assign set_end = set_word & (end_symbol | (words_now == 3'(SKP_MAX_WORDS)));
  assign position_now = block_start ? 2'd0 : position + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_set <= 1'b0;
      set_words <= 3'd0;
      set_good <= 1'b0;
      position <= 2'd0;
      skp_pending <= 1'b0;
    end else if (take) begin
      in_set <= set_word & !set_end;
      set_words <= words_now;
      set_good <= first_good;
      if (!set_word)
        position <= position_now;
      skp_pending <= set_word & (skp_pending | set_end);
    end
  end

  // ordered set strip
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_after_skp <= 1'b0;
      skp_seen <= 1'b0;
    end else begin
      word_valid <= take & !set_word;
      word_first <= take & block_start;
      word_after_skp <= skp_pending;
      skp_seen <= take & set_end & end_symbol & first_good;
    end
  end

  always_ff @(posedge clk) begin
    word <= pin_data;
    word_position <= position_now;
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
  a_set_length: assert property (@(posedge clk) disable iff (!checks_armed || rst) in_set |-> set_words < 3'(SKP_MAX_WORDS));
`endif

endmodule
