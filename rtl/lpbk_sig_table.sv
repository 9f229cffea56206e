module lpbk_sig_table
  import lpbk_pkg::*;
#(
  parameter int SIG_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic write,
  input  logic [$clog2(SIG_ENTRIES)-1:0] write_entry,
  input  logic [WORD_BITS-1:0] write_signature,
  input  logic [RING_ADDR_BITS-1:0] write_address,
  input  logic search,
  input  logic [WORD_BITS-1:0] search_word,
  output logic hit,
  output logic [7:0] hit_row
);

  localparam int ENTRY_BITS = $clog2(SIG_ENTRIES);

  // Every stored address is {block[4:0], 4'b0100}. With a power-of-two table the low
  // ENTRY_BITS of block equal the entry number, so only the rest is stored.
  localparam int IMPLIED_BITS = ((1 << ENTRY_BITS) == SIG_ENTRIES) ? ENTRY_BITS : 0;
  localparam int STORED_BITS = 5 - IMPLIED_BITS;

  logic [SIG_ENTRIES-1:0] valid;
  logic [SIG_ENTRIES-1:0] match;
  logic [4:0] block [SIG_ENTRIES];
  logic [4:0] hit_block;

  always_ff @(posedge clk) begin
    if (rst || clear)
      valid <= '0;
    else if (write)
      valid[write_entry] <= 1'b1;
  end

  for (genvar i = 0; i < SIG_ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [WORD_BITS-1:0] signature;

    lpbk_clock_gate u_gate (
      .clk(clk),
      .enable((write && write_entry == ENTRY_BITS'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      signature <= write_signature;
    end

    if (STORED_BITS == 0) begin : g_implied
      assign block[i] = 5'(i);
    end else if (IMPLIED_BITS == 0) begin : g_stored
      logic [4:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= write_address[8:4];
      end

      assign block[i] = stored;
    end else begin : g_split
      logic [STORED_BITS-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= write_address[8 -: STORED_BITS];
      end

      assign block[i] = {stored, IMPLIED_BITS'(i)};
    end

    assign match[i] = search & valid[i] & (signature == search_word);
  end

  // one-hot select of the stored address
  always_comb begin
    hit_block = 5'd0;
    for (int i = 0; i < SIG_ENTRIES; i++) begin
      hit_block = hit_block | ({5{match[i]}} & block[i]);
    end
  end

  assign hit = |match;
  assign hit_row = {hit_block, 3'b010};

  // The checks start once a reset has reached this unit: a simulation from a random power-up state
  // holds random values in every register until then. Synthesis reads none of the checks.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end
  a_address_format: assert property (@(posedge clk) disable iff (!checks_armed || rst) write |-> write_address[3:0] == 4'b0100);

  if (IMPLIED_BITS > 0) begin : g_implied_check
    a_address_implied: assert property (@(posedge clk) disable iff (!checks_armed || rst)
      write |-> write_address[4 +: IMPLIED_BITS] == write_entry[IMPLIED_BITS-1:0]);
  end
`endif

endmodule
