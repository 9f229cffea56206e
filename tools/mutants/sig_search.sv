module sig_search
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic clear,
  input logic write,
  input logic [4:0] write_entry,
  input logic [31:0] write_signature,
  input logic [8:0] write_address,
  input logic [1:0] search,
  input logic [31:0] search_word
);

  logic [1:0] hit;
  logic [7:0] hit_row [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lpbk_sig_table #(.SIG_ENTRIES(SIG_TABLE_ENTRIES)) u_sig (.clk, .rst, .scan_en(1'b0), .clear, .write, .write_entry,
      .write_signature, .write_address, .search(search[copy]), .search_word, .hit(hit[copy]), .hit_row(hit_row[copy]));
  end

  // the two searches differ only right after a clear
  logic clear_before = 1'b0;
  always_ff @(posedge clk) clear_before <= clear;
  always_comb if (search[0] != search[1]) assume (clear_before);

  always_comb begin
    assert (g_copy[0].u_sig.valid == g_copy[1].u_sig.valid);
    if (clear_before) assert (g_copy[0].u_sig.valid == '0);
    assert (hit[0] == hit[1] && hit_row[0] == hit_row[1]);
    assert (!hit[0] || search[0]);
  end

  for (genvar i = 0; i < SIG_TABLE_ENTRIES; i++) begin : g_entry
    always_comb assert (g_copy[0].u_sig.g_entry[i].signature == g_copy[1].u_sig.g_entry[i].signature
                        && g_copy[0].u_sig.g_entry[i].g_stored.stored == g_copy[1].u_sig.g_entry[i].g_stored.stored);
  end

endmodule
