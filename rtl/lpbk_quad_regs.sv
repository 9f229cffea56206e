module lpbk_quad_regs
  import lpbk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     snapshot,
  input  logic                     req_valid,
  input  logic [5:0]               req_addr,
  output logic                     rsp_valid,
  output logic [31:0]              rsp_data,
  input  logic [QUAD_LANES*2-1:0]  lane_state,
  input  logic [QUAD_LANES*48-1:0] cnt_compared,
  input  logic [QUAD_LANES*48-1:0] cnt_errored,
  input  logic [QUAD_LANES*48-1:0] cnt_bits,
  input  logic [QUAD_LANES*32-1:0] cnt_resync,
  input  logic [QUAD_LANES-1:0]    mbist_fail,
  input  logic [QUAD_LANES-1:0]    mbist_tested,
  input  logic [QUAD_LANES*8-1:0]  mbist_fail_row
);

  logic snapshot_clk;

  logic [47:0] snap_compared [QUAD_LANES];
  logic [47:0] snap_errored [QUAD_LANES];
  logic [47:0] snap_bits [QUAD_LANES];
  logic [31:0] snap_resync [QUAD_LANES];

  logic [1:0] lane;
  logic [2:0] field;
  logic [31:0] lane_word;
  logic [31:0] mbist_word;
  logic [31:0] read_word;

  logic read_valid;
  logic [31:0] read_data;

  // snapshot registers
  lpbk_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int j = 0; j < QUAD_LANES; j++) begin
      if (rst) begin
        snap_compared[j] <= '0;
        snap_errored[j] <= '0;
        snap_bits[j] <= '0;
        snap_resync[j] <= '0;
      end else begin
        snap_compared[j] <= cnt_compared[j*48 +: 48];
        snap_errored[j] <= cnt_errored[j*48 +: 48];
        snap_bits[j] <= cnt_bits[j*48 +: 48];
        snap_resync[j] <= cnt_resync[j*32 +: 32];
      end
    end
  end

  // read decode
  assign lane = req_addr[4:3];
  assign field = req_addr[2:0];

  always_comb begin
    case (field)
      3'd0: lane_word = {30'd0, lane_state[2*lane +: 2]};
      3'd1: lane_word = snap_compared[lane][31:0];
      3'd2: lane_word = {16'd0, snap_compared[lane][47:32]};
      3'd3: lane_word = snap_errored[lane][31:0];
      3'd4: lane_word = {16'd0, snap_errored[lane][47:32]};
      3'd5: lane_word = snap_bits[lane][31:0];
      3'd6: lane_word = {16'd0, snap_bits[lane][47:32]};
      default: lane_word = snap_resync[lane];
    endcase
  end

  assign mbist_word = {mbist_fail[req_addr[1:0]], mbist_tested[req_addr[1:0]], 22'd0, mbist_fail_row[8*req_addr[1:0] +: 8]};

  always_comb begin
    if (!req_addr[5]) begin
      read_word = lane_word;
    end else if (req_addr[4:2] == 3'd0) begin
      read_word = mbist_word;
    end else begin
      read_word = '0;
    end
  end

  // read register, then the response register at the partition pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_data <= '0;
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      read_valid <= req_valid;
      read_data <= read_word;
      rsp_valid <= read_valid;
      rsp_data <= read_data;
    end
  end

  // checks
  // The checks start once a reset has reached this unit: a simulation from a random power-up state
  // holds random values in every register until then. Synthesis reads none of the checks.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end
  a_one_response_per_request: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) rsp_valid === ($past(req_valid, 2) === 1'b1));
`endif

endmodule
