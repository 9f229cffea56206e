module lpbk_mbist_march #(
  parameter int MACROS = 4,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    run,
  output logic                    done,
  output logic [MACROS-1:0]       fail,
  output logic [MACROS*8-1:0]     fail_row,
  output logic [MACROS-1:0]       tested,
  output logic                    mem_ce,
  output logic                    mem_we,
  output logic [ADDR_BITS-1:0]    mem_addr,
  output logic [WIDTH-1:0]        mem_wdata,
  input  logic [MACROS*WIDTH-1:0] mem_rdata
);

  import lpbk_pkg::MEM_READ_LATENCY;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  localparam int LAST_ELEMENT = 5;

  state_t state;
  logic gated_clk;
  logic busy;

  logic [1:0] background;
  logic [2:0] element;
  logic operation;
  logic [ADDR_BITS-1:0] row;

  logic down;
  logic single;
  logic last_operation;
  logic is_write;
  logic polarity;
  logic invert_pair;
  logic [ADDR_BITS-1:0] address;
  logic pattern_even;
  logic pattern_odd;
  logic final_operation;

  logic issue_valid;
  logic issue_we;
  logic [ADDR_BITS-1:0] issue_addr;
  logic issue_even;
  logic issue_odd;

  logic [MEM_READ_LATENCY-1:0] compare_valid;
  logic [ADDR_BITS-1:0] compare_row [MEM_READ_LATENCY];
  logic [MEM_READ_LATENCY-1:0] compare_even;
  logic [MEM_READ_LATENCY-1:0] compare_odd;
  logic [WIDTH-1:0] expected;
  logic [MACROS-1:0] mismatch;

  logic start;
  logic pipeline_empty;

  // clock gate
  assign busy = state != IDLE;

  lpbk_clock_gate u_gate (
    .clk         (clk),
    .enable      (run | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // current operation, elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign down = element >= 3'd3;
  assign single = element == 3'd0 || element == 3'(LAST_ELEMENT);
  assign last_operation = single || operation;
  assign is_write = element == 3'd0 || (!single && operation);
  assign invert_pair = element == 3'd2 || element == 3'd4;
  assign polarity = !single && (operation ^ invert_pair);
  assign address = row ^ {ADDR_BITS{down}};
  assign final_operation = last_operation && row == '1 && element == 3'(LAST_ELEMENT) && background == 2'd3;

  // data background: solid, checkerboard, row stripe, column stripe
  always_comb begin
    case (background)
      2'd0: begin
        pattern_even = 1'b0;
        pattern_odd = 1'b0;
      end
      2'd1: begin
        pattern_even = address[0];
        pattern_odd = !address[0];
      end
      2'd2: begin
        pattern_even = address[0];
        pattern_odd = address[0];
      end
      default: begin
        pattern_even = 1'b0;
        pattern_odd = 1'b1;
      end
    endcase
  end

  // sequence
  assign start = state == IDLE && run;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!run) begin
            state <= IDLE;
          end else if (final_operation) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!run) begin
            state <= IDLE;
          end else if (pipeline_empty) begin
            state <= DONE;
          end
        end
        default: begin
          if (!run) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      background <= '0;
      element <= '0;
      operation <= 1'b0;
      row <= '0;
    end else if (state == MARCH) begin
      if (!last_operation) begin
        operation <= 1'b1;
      end else begin
        operation <= 1'b0;
        if (row != '1) begin
          row <= row + 1'b1;
        end else begin
          row <= '0;
          if (element != 3'(LAST_ELEMENT)) begin
            element <= element + 1'b1;
          end else begin
            element <= '0;
            background <= background + 1'b1;
          end
        end
      end
    end
  end

  // issue register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_we <= 1'b0;
      issue_addr <= '0;
      issue_even <= 1'b0;
      issue_odd <= 1'b0;
    end else begin
      issue_valid <= state == MARCH && run;
      issue_we <= is_write;
      issue_addr <= address;
      issue_even <= pattern_even ^ polarity;
      issue_odd <= pattern_odd ^ polarity;
    end
  end

  assign mem_ce = issue_valid;
  assign mem_we = issue_we;
  assign mem_addr = issue_addr;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      mem_wdata[bit_index] = bit_index % 2 == 0 ? issue_even : issue_odd;
    end
  end

  // expected data travels with each read
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[MEM_READ_LATENCY-2:0], issue_valid && !issue_we};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_even <= '0;
      compare_odd <= '0;
      for (int i = 0; i < MEM_READ_LATENCY; i++) begin
        compare_row[i] <= '0;
      end
    end else begin
      compare_even <= {compare_even[MEM_READ_LATENCY-2:0], issue_even};
      compare_odd <= {compare_odd[MEM_READ_LATENCY-2:0], issue_odd};
      compare_row[0] <= issue_addr;
      for (int i = 1; i < MEM_READ_LATENCY; i++) begin
        compare_row[i] <= compare_row[i-1];
      end
    end
  end

  assign pipeline_empty = !issue_valid && compare_valid[MEM_READ_LATENCY-2:0] == '0;

  // compare
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expected[bit_index] = bit_index % 2 == 0 ? compare_even[MEM_READ_LATENCY-1] : compare_odd[MEM_READ_LATENCY-1];
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = compare_valid[MEM_READ_LATENCY-1] && (mem_rdata[m*WIDTH +: WIDTH] != expected);
    end
  end

  // results
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      fail <= '0;
      fail_row <= '0;
      tested <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (mismatch[m] && !fail[m]) begin
          fail[m] <= 1'b1;
          fail_row[8*m +: 8] <= 8'(compare_row[MEM_READ_LATENCY-1]);
        end
      end
      if (state == DRAIN && run && pipeline_empty) begin
        tested <= '1;
      end
    end
  end

  assign done = state == DONE;

  // The checks start once a reset has reached this unit: a simulation from a random power-up state
  // holds random values in every register until then. Synthesis reads none of the checks.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end
  // checks
  a_no_issue_when_idle: assert property (@(posedge clk) disable iff (!checks_armed || rst) !busy |=> !mem_ce);
  a_done_after_full_march: assert property (@(posedge clk) disable iff (!checks_armed || rst) done |-> tested == '1);
`endif

endmodule
