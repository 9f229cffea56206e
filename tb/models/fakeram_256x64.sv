module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [256];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  // a planted fault holds one bit of one row at its stuck value on every read
  function automatic logic [63:0] read_word(logic [7:0] row);
    logic [63:0] stored;
    stored = mem[row];
    if (lpbk_sram_fault_pkg::fault_instance.len() != 0
        && int'(row) == lpbk_sram_fault_pkg::fault_row
        && lpbk_sram_fault_pkg::path_matches(path)) begin
      stored[lpbk_sram_fault_pkg::fault_bit] = lpbk_sram_fault_pkg::fault_value;
    end
    return stored;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

endmodule
