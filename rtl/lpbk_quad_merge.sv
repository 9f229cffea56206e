module lpbk_quad_merge
  import lpbk_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [QUAD_LANES-1:0]          lane_valid,
  input  logic [QUAD_LANES*REC_BITS-1:0] lane_data,
  input  logic [QUAD_LANES*AGE_BITS-1:0] lane_age,
  output logic                           rec_valid,
  output logic [REC_BITS-1:0]            rec_data,
  output logic [AGE_BITS-1:0]            rec_age,
  output logic [2:0]                     rec_drop_count
);

  // a record leaves the quad at age 7 at most, which leaves the top merge
  // one cycle of waiting. The select and output registers add two, so a lane
  // record (age 4) can wait here for one cycle.
  localparam int OUT_AGE_LIMIT = 7;
  localparam int SELECT_AGE_LIMIT = OUT_AGE_LIMIT - 2;

  // the lane field and the log's age flags are zero until later stages fill them
  localparam int UPPER_LSB = FLAG_AGE_LSB + AGE_BITS;
  localparam int PAYLOAD_BITS = REC_LANE_LSB - UPPER_LSB + FLAG_AGE_LSB;

  logic [QUAD_LANES-1:0] wait_valid;
  logic [PAYLOAD_BITS-1:0] wait_data [QUAD_LANES];
  logic [AGE_BITS-1:0] wait_age [QUAD_LANES];
  logic [QUAD_LANES-1:0] wait_eligible;

  logic [PAYLOAD_BITS-1:0] fresh_data [QUAD_LANES];
  logic [AGE_BITS-1:0] fresh_age [QUAD_LANES];

  logic from_wait;
  logic [QUAD_LANES-1:0] candidates;
  logic [1:0] pointer;
  logic [1:0] granted_lane;
  logic granted;
  logic [QUAD_LANES-1:0] grant_fresh;
  logic [QUAD_LANES-1:0] grant_wait;
  logic [QUAD_LANES-1:0] dropped;
  logic [2:0] drop_count;

  logic [PAYLOAD_BITS-1:0] chosen_data;
  logic [AGE_BITS-1:0] chosen_age;

  logic select_valid;
  logic [1:0] select_lane;
  logic [PAYLOAD_BITS-1:0] select_data;
  logic [AGE_BITS-1:0] select_age;
  logic [2:0] select_drop_count;

  logic [1:0] rec_lane;
  logic [PAYLOAD_BITS-1:0] rec_payload;

  always_comb begin
    for (int j = 0; j < QUAD_LANES; j++) begin
      fresh_data[j] = {lane_data[j*REC_BITS+UPPER_LSB +: REC_LANE_LSB-UPPER_LSB], lane_data[j*REC_BITS +: FLAG_AGE_LSB]};
      fresh_age[j] = lane_age[j*AGE_BITS +: AGE_BITS];
      wait_eligible[j] = wait_valid[j] && int'(wait_age[j]) <= SELECT_AGE_LIMIT;
    end
  end

  // waiting records go first, round robin within each group
  assign from_wait = wait_eligible != '0;
  assign candidates = from_wait ? wait_eligible : lane_valid;
  assign granted = candidates != '0;

  always_comb begin
    granted_lane = pointer;
    for (int k = QUAD_LANES - 1; k >= 0; k--) begin
      if (candidates[pointer + 2'(k)]) begin
        granted_lane = pointer + 2'(k);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < QUAD_LANES; j++) begin
      grant_fresh[j] = granted && !from_wait && granted_lane == 2'(j);
      grant_wait[j] = granted && from_wait && granted_lane == 2'(j);
    end
  end

  assign chosen_data = from_wait ? wait_data[granted_lane] : fresh_data[granted_lane];
  assign chosen_age = from_wait ? wait_age[granted_lane] : fresh_age[granted_lane];

  // a waiting record that is not taken now could only leave the quad late
  assign dropped = wait_valid & ~grant_wait;

  always_comb begin
    drop_count = '0;
    for (int j = 0; j < QUAD_LANES; j++) begin
      drop_count = drop_count + 3'(dropped[j]);
    end
  end

  // wait slots
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
      for (int j = 0; j < QUAD_LANES; j++) begin
        wait_data[j] <= '0;
        wait_age[j] <= '0;
      end
    end else begin
      wait_valid <= lane_valid & ~grant_fresh;
      for (int j = 0; j < QUAD_LANES; j++) begin
        wait_data[j] <= fresh_data[j];
        wait_age[j] <= fresh_age[j] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (granted) begin
      pointer <= granted_lane + 1'b1;
    end
  end

  // select register
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_lane <= '0;
      select_data <= '0;
      select_age <= '0;
      select_drop_count <= '0;
    end else begin
      select_valid <= granted;
      select_lane <= granted_lane;
      select_data <= chosen_data;
      select_age <= chosen_age + 1'b1;
      select_drop_count <= drop_count;
    end
  end

  // output register at the partition pins
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_lane <= '0;
      rec_payload <= '0;
      rec_age <= '0;
      rec_drop_count <= '0;
    end else begin
      rec_valid <= select_valid;
      rec_lane <= select_lane;
      rec_payload <= select_data;
      rec_age <= select_age + 1'b1;
      rec_drop_count <= select_drop_count;
    end
  end

  assign rec_data = {2'b00, rec_lane, rec_payload[PAYLOAD_BITS-1:FLAG_AGE_LSB], AGE_BITS'(0), rec_payload[FLAG_AGE_LSB-1:0]};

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
  for (genvar j = 0; j < QUAD_LANES; j++) begin : g_check
    a_lane_record_eligible: assert property (@(posedge clk) disable iff (!checks_armed || rst)
      lane_valid[j] |-> int'(lane_age[j*AGE_BITS +: AGE_BITS]) + 1 <= SELECT_AGE_LIMIT);
    a_lane_fields_clear: assert property (@(posedge clk) disable iff (!checks_armed || rst)
      lane_valid[j] |-> lane_data[j*REC_BITS+REC_LANE_LSB +: REC_BITS-REC_LANE_LSB] == '0
                        && lane_data[j*REC_BITS+FLAG_AGE_LSB +: AGE_BITS] == '0);
  end

  a_output_age: assert property (@(posedge clk) disable iff (!checks_armed || rst)
    rec_valid |-> int'(rec_age) <= OUT_AGE_LIMIT);
`endif

endmodule
