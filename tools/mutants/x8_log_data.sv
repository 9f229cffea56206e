module x8_log_data
  import lpbk_x8_pkg::LOG_MACROS;
  import lpbk_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic run_start,
  input logic capture,
  input logic mbist_active,
  input logic rec_valid,
  input logic [REC_BITS-1:0] rec_record [2],
  input logic [AGE_BITS-1:0] rec_age,
  input logic read_valid,
  input logic [11:0] read_record,
  input logic read_cancel,
  input logic bist_ce,
  input logic bist_we,
  input logic [7:0] bist_addr,
  input logic [255:0] bist_wdata
);

  logic [1:0] read_busy, read_done, log_full;
  logic [11:0] log_count [2];
  logic [31:0] drop_log [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [REC_BITS-1:0] read_data;
    logic [LOG_MACROS*256-1:0] bist_rdata;

    lpbk_log u_log (.clk, .rst, .scan_en(1'b0), .run_start, .capture, .mbist_active, .rec_valid,
      .rec_record(rec_record[copy]), .rec_age, .read_valid, .read_record, .read_cancel, .read_busy(read_busy[copy]),
      .read_done(read_done[copy]), .read_data, .log_count(log_count[copy]), .log_full(log_full[copy]),
      .drop_log(drop_log[copy]), .bist_ce, .bist_we, .bist_addr, .bist_wdata, .bist_rdata);
  end

  `define G g_copy[0].u_log
  `define M g_copy[1].u_log

  // records differ only while their valid is low
  always_comb if (rec_valid) assume (rec_record[0] == rec_record[1]);

  // the macros see the same pins, so they return the same data
  always_comb begin
    assert (`G.u_mem0.ram_ce == `M.u_mem0.ram_ce && `G.u_mem0.ram_we == `M.u_mem0.ram_we);
    assert (`G.u_mem0.ram_addr == `M.u_mem0.ram_addr && `G.u_mem0.ram_wdata == `M.u_mem0.ram_wdata);
    assert (`G.u_mem1.ram_ce == `M.u_mem1.ram_ce && `G.u_mem1.ram_we == `M.u_mem1.ram_we);
    assert (`G.u_mem1.ram_addr == `M.u_mem1.ram_addr && `G.u_mem1.ram_wdata == `M.u_mem1.ram_wdata);
  end

  always_comb begin
    assert (`G.row_data == `M.row_data);
    assert (`G.slot == `M.slot && `G.row == `M.row && `G.refused == `M.refused);
    assert (`G.drop_low == `M.drop_low && `G.drop_high == `M.drop_high && `G.drop_low_full == `M.drop_low_full);
    assert (`G.write_valid == `M.write_valid && `G.write_macro == `M.write_macro && `G.write_addr == `M.write_addr);
    assert (`G.write_age == `M.write_age && `G.loaded_row == `M.loaded_row);
    assert (`G.read_pending == `M.read_pending && `G.read_split == `M.read_split && `G.read_located == `M.read_located);
    assert (`G.issued == `M.issued && `G.returned == `M.returned && `G.read_number == `M.read_number);
    assert (`G.split_base == `M.split_base && `G.split_rest == `M.split_rest);
    assert (`G.read_row == `M.read_row && `G.read_slot == `M.read_slot);
    assert (`G.issued_slot == `M.issued_slot && `G.issued_macro == `M.issued_macro);
    assert (`G.returned_slot == `M.returned_slot && `G.returned_macro == `M.returned_macro);
    assert (`G.u_mem0.bist_ce_q == `M.u_mem0.bist_ce_q && `G.u_mem0.bist_we_q == `M.u_mem0.bist_we_q);
    assert (`G.u_mem0.bist_addr_q == `M.u_mem0.bist_addr_q && `G.u_mem0.bist_wdata_q == `M.u_mem0.bist_wdata_q);
    assert (read_busy[0] == read_busy[1] && read_done[0] == read_done[1] && log_full[0] == log_full[1]);
    assert (log_count[0] == log_count[1] && drop_log[0] == drop_log[1]);
  end

endmodule
