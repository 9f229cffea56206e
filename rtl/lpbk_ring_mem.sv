module lpbk_ring_mem (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write,
  input  logic [7:0] write_row,
  input  logic [63:0] write_data,
  output logic [7:0] written_row,
  output logic read_slot,
  input  logic read,
  input  logic [7:0] read_row,
  output logic [63:0] read_data,
  input  logic mbist_active,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic [63:0] mbist_wdata
);

  logic phase;
  logic held;
  logic spare_full;
  logic [7:0] held_row;
  logic [7:0] spare_row;
  logic [63:0] spare_data;
  logic spare_clk;
  logic stored;
  logic issue;
  logic [7:0] issue_row;
  logic hold_load;
  logic spare_load;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic write_clk;
  logic read_done;
  logic read_clk;

  // read slots have phase high
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign read_slot = phase;

  // pair store
  // A pair waits at the macro pins in ram_wdata (held) and one more in the spare register.
  // The first read after a match may take a write slot. A pair it displaces is written in
  // the next cycle without a read, read slots included, which keeps the store at two pairs.
  assign stored = held | spare_full;
  assign issue = !mbist_active & !read & (stored | (write & !phase));
  assign issue_row = held ? held_row : (spare_full ? spare_row : write_row);
  assign hold_load = !held & (spare_full | write);
  assign spare_load = write & stored;

  always_ff @(posedge clk) begin
    if (rst || mbist_active) begin
      held <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      held <= (stored | write) & !issue;
      spare_full <= held ? (spare_full | write) : (spare_full & write);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load)
      held_row <= spare_full ? spare_row : write_row;
    if (spare_load)
      spare_row <= write_row;
  end

  lpbk_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load | rst),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      written_row <= 8'd0;
    else if (issue)
      written_row <= issue_row;
  end

  // collar
  always_ff @(posedge clk) begin
    if (rst)
      ram_ce <= 1'b0;
    else if (mbist_active)
      ram_ce <= mbist_ce;
    else
      ram_ce <= read | issue;
  end

  always_ff @(posedge clk) begin
    if (mbist_active) begin
      ram_we <= mbist_we;
      ram_addr <= mbist_addr;
    end else if (read) begin
      ram_we <= 1'b0;
      ram_addr <= read_row;
    end else begin
      ram_we <= 1'b1;
      ram_addr <= issue_row;
    end
  end

  // a pair stays at the macro pins until the cycle after its write
  lpbk_clock_gate u_write_gate (
    .clk(clk),
    .enable(hold_load | mbist_active | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (mbist_active)
      ram_wdata <= mbist_wdata;
    else if (spare_full)
      ram_wdata <= spare_data;
    else
      ram_wdata <= write_data;
  end

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= ram_ce & !ram_we;
  end

  lpbk_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_rdata;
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
  a_slot_taken_once: assert property (@(posedge clk) disable iff (!checks_armed || rst || mbist_active) (read && !phase) |-> $past(!read));
  a_two_pairs_wait: assert property (@(posedge clk) disable iff (!checks_armed || rst || mbist_active) !(held && spare_full && write));
`endif

endmodule
