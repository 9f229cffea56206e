module lpbk_ring_ep (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_live,
  input  logic        bus_ready,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] RSP_READ = 8'h81;
  localparam logic [7:0] RSP_WRITE = 8'h82;
  localparam logic [7:0] RSP_NOT_READY = 8'hC0;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_PENDING,
    RING_RESPOND
  } ring_state_t;

  typedef enum logic [2:0] {
    CORE_WAIT_CLEAR,
    CORE_WAIT_SET,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // ring domain clock and reset
  logic ring_domain_clk;
  logic ring_reset_n;
  logic ring_rst;

  lpbk_clock_mux u_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

  lpbk_reset_sync u_ring_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  assign ring_rst = ~ring_reset_n;

  // core-ready flag and acknowledge, four ring stages each
  logic       core_ready_sync;
  logic [1:0] core_ready_delay;
  logic       core_ready;
  logic       ack_q;
  logic       ack_sync;
  logic [1:0] ack_delay;
  logic       ack_seen;

  lpbk_reset_sync u_core_ready_sync (
    .clk       (ring_domain_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready_sync)
  );

  lpbk_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (ring_domain_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // The acknowledge stages reset high so that a ring reset never shows a
  // stale low acknowledge before the synchronizer has caught up.
  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      core_ready_delay <= '0;
      ack_delay <= '1;
    end else begin
      core_ready_delay <= {core_ready_delay[0], core_ready_sync};
      ack_delay <= {ack_delay[0], ack_sync};
    end
  end

  assign core_ready = core_ready_delay[1];
  assign ack_seen = ack_delay[1];

  // byte input
  // Two unreset stages sit ahead of the parser because the ring reset
  // synchronizer releases it two cycles after ring_rst_n rises, and a packet
  // may start in the first of those cycles.
  logic [7:0] byte_in;
  logic [7:0] byte_now;

  always_ff @(posedge ring_domain_clk) begin
    byte_in <= ring_in;
    byte_now <= byte_in;
  end

  // packet parser
  logic        packet_active;
  logic        packet_write;
  logic [2:0]  packet_field;
  logic [15:0] packet_addr;
  logic [23:0] packet_data;
  logic        packet_last;

  assign packet_last = packet_active & (packet_field == (packet_write ? 3'd5 : 3'd1));

  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      packet_active <= 1'b0;
      packet_write <= 1'b0;
      packet_field <= '0;
    end else if (!packet_active) begin
      packet_active <= (byte_now == CMD_READ) | (byte_now == CMD_WRITE);
      packet_write <= (byte_now == CMD_WRITE);
      packet_field <= '0;
    end else begin
      packet_active <= ~packet_last;
      packet_field <= packet_field + 1'b1;
    end
  end

  always_ff @(posedge ring_domain_clk) begin
    if (packet_active) begin
      case (packet_field)
        3'd0: packet_addr[7:0] <= byte_now;
        3'd1: packet_addr[15:8] <= byte_now;
        3'd2: packet_data[7:0] <= byte_now;
        3'd3: packet_data[15:8] <= byte_now;
        3'd4: packet_data[23:16] <= byte_now;
        default: ;
      endcase
    end
  end

  // access held for the core half
  ring_state_t ring_state;
  logic        req_q;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [39:0] response;
  logic [2:0]  response_bytes;
  logic [31:0] core_response;

  always_ff @(posedge ring_domain_clk) begin
    if (ring_state == RING_IDLE && packet_last) begin
      req_write <= packet_write;
      req_addr <= packet_write ? packet_addr : {byte_now, packet_addr[7:0]};
      req_wdata <= {byte_now, packet_data};
    end
  end

  // A request is raised only with the acknowledge seen low, which also holds
  // off the first request after a ring reset until the core half has let go.
  always_ff @(posedge ring_domain_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      req_q <= 1'b0;
      response_bytes <= '0;
      ring_out <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (packet_last) begin
            ring_state <= RING_PENDING;
          end
        end
        RING_PENDING: begin
          if (!core_ready) begin
            req_q <= 1'b0;
            response <= {32'h0, RSP_NOT_READY};
            response_bytes <= 3'd1;
            ring_state <= RING_RESPOND;
          end else if (req_q && ack_seen) begin
            req_q <= 1'b0;
            response <= req_write ? {32'h0, RSP_WRITE} : {core_response, RSP_READ};
            response_bytes <= req_write ? 3'd1 : 3'd5;
            ring_state <= RING_RESPOND;
          end else if (!ack_seen) begin
            req_q <= 1'b1;
          end
        end
        default: begin
          if (response_bytes == 3'd0) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase

      // response shifter
      if (ring_state == RING_RESPOND && response_bytes != 3'd0) begin
        ring_out <= response[7:0];
        response <= {8'h00, response[39:8]};
        response_bytes <= response_bytes - 1'b1;
      end else begin
        ring_out <= 8'h00;
      end
    end
  end

  // core half
  core_state_t core_state;
  logic        req_sync;
  logic        ready_sync;

  lpbk_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  lpbk_sync #(.WIDTH(1), .STAGES(2)) u_ready_sync (
    .clk (core_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // The ring half sees a core reset two ring cycles late, so after a short reset
  // it can still raise a request on the old flag. After its reset the core half
  // takes nothing until it has seen the flag clear and then set again.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= CORE_WAIT_CLEAR;
      ack_q <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (core_state)
        CORE_WAIT_CLEAR: begin
          if (!ready_sync) begin
            core_state <= CORE_WAIT_SET;
          end
        end
        CORE_WAIT_SET: begin
          if (ready_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_sync && bus_ready) begin
            bus_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (bus_done) begin
            ack_q <= 1'b1;
            core_state <= CORE_ACK;
          end else if (!req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // command and response registers, not reset
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_sync && bus_ready) begin
      bus_write <= req_write;
      bus_addr <= req_addr;
      bus_wdata <= req_wdata;
    end
    if (core_state == CORE_BUSY && bus_done) begin
      core_response <= bus_rdata;
    end
  end

  assign bus_live = (core_state == CORE_BUSY);

endmodule
