// Scan chain stand-in for the top
`ifndef SCAN_STUB_FAULT
`define SCAN_STUB_FAULT 0
`endif

module zfe (
  input  logic                           clk,
  input  logic                           rst_n,

  // cube stream
  input  logic [63:0]                    cube_tdata,
  input  logic [3:0]                     cube_tdest,
  input  logic [10:0]                    cube_tuser,
  input  logic                           cube_tlast,
  input  logic                           cube_tvalid,
  output logic                           cube_tready,

  // cue stream
  input  logic [63:0]                    cue_tdata,
  input  logic                           cue_tlast,
  input  logic                           cue_tvalid,
  output logic                           cue_tready,

  // detection stream
  output logic [63:0]                    det_tdata,
  output logic                           det_tlast,
  output logic                           det_tvalid,
  input  logic                           det_tready,

  // test
  input  logic                           test_mode,
  input  logic                           scan_en,
  output logic                           scan_frame,
  input  logic [zfe_pkg::SCAN_PORTS-1:0] scan_in,
  output logic [zfe_pkg::SCAN_PORTS-1:0] scan_out
);

  import zfe_pkg::*;

  // Fault 1 drops the last flop of one chain after LOST_FRAME test frames,
  // which falls inside the bench's compare window. Fault 2 feeds one chain
  // from the next chain's scan_in.
  localparam int FAULT = `SCAN_STUB_FAULT;
  localparam int CHAIN_MAX = 250;
  localparam int FIRST_TOP_PORT = PARTITIONS * PART_CHAINS;
  localparam int LOST_PORT = FIRST_TOP_PORT + 8;
  localparam int LOST_FRAME = 450;
  localparam int CROSSED_PORT = FIRST_TOP_PORT + 15;

  // list the chain lengths of the top ports, 0 for none
  localparam int LENGTHS [10] = '{1, 2, 3, 17, 64, 125, 200, 249, 250, 0};

  function automatic int first_length(input int port);
    int top_port;
    top_port = port - FIRST_TOP_PORT;
    if (port < FIRST_TOP_PORT) return 0;
    if (top_port == 7 || top_port == 27) return LENGTHS[top_port % 10] / 2;
    return LENGTHS[top_port % 10];
  endfunction

  function automatic int second_length(input int port);
    int top_port;
    top_port = port - FIRST_TOP_PORT;
    if (port < FIRST_TOP_PORT) return 0;
    if (top_port == 7 || top_port == 27) return LENGTHS[top_port % 10] - LENGTHS[top_port % 10] / 2;
    return 0;
  endfunction

  // Ports 7 and 27 of the top cross from group A to C and from C to A.
  function automatic int first_group(input int port);
    int top_port;
    top_port = port - FIRST_TOP_PORT;
    if (top_port == 7) return 0;
    if (top_port == 27) return 2;
    return top_port / 10;
  endfunction

  function automatic int second_group(input int port);
    return port - FIRST_TOP_PORT == 27 ? 0 : 2;
  endfunction

  // close the streams
  assign cube_tready = 1'b0;
  assign cue_tready = 1'b0;
  assign det_tdata = '0;
  assign det_tlast = 1'b0;
  assign det_tvalid = 1'b0;

  // count test frame states
  logic [2:0]  state;
  logic [15:0] frames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 3'd0;
      frames <= '0;
    end else if (state == 3'd5) begin
      state <= 3'd0;
      frames <= frames + 16'd1;
    end else begin
      state <= state + 3'd1;
    end
  end

  // mark state 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_frame <= 1'b1;
    end else begin
      scan_frame <= (state == 3'd5);
    end
  end

  // gate the phase group clocks
  logic [2:0] group_enable;
  logic [2:0] group_clk;

  always_latch begin
    if (!clk) begin
      group_enable[0] = test_mode & scan_en & (state == 3'd5);
      group_enable[1] = test_mode & scan_en & (state == 3'd0);
      group_enable[2] = test_mode & scan_en & (state == 3'd1);
    end
  end

  assign group_clk = {3{clk}} & group_enable;

  // shift the chains
  for (genvar port = 0; port < SCAN_PORTS; port++) begin : g_chain
    localparam int FIRST = first_length(port);
    localparam int SECOND = second_length(port);
    localparam int SOURCE = (FAULT == 2 && port == CROSSED_PORT) ? port + 1 : port;

    // Even ports use inverting flops, odd ports plain ones.
    localparam logic [CHAIN_MAX-1:0] FLIP = port % 2 == 0 ? '1 : '0;

    if (FIRST == 0) begin : g_none
      assign scan_out[port] = 1'b0;
    end else begin : g_flops
      logic [CHAIN_MAX-1:0] first_flops;
      logic [CHAIN_MAX-1:0] second_flops;
      logic                 first_out;

      always_ff @(posedge group_clk[first_group(port)]) begin
        first_flops <= {first_flops[CHAIN_MAX-2:0], scan_in[SOURCE]} ^ FLIP;
      end

      if (FAULT == 1 && port == LOST_PORT) begin : g_lost
        assign first_out = frames >= LOST_FRAME ? first_flops[FIRST-2] : first_flops[FIRST-1];
      end else begin : g_kept
        assign first_out = first_flops[FIRST-1];
      end

      if (SECOND == 0) begin : g_single
        assign second_flops = '0;
        assign scan_out[port] = first_out;
      end else begin : g_crossing
        always_ff @(posedge group_clk[second_group(port)]) begin
          second_flops <= {second_flops[CHAIN_MAX-2:0], first_out} ^ FLIP;
        end
        assign scan_out[port] = second_flops[SECOND-1];
      end
    end
  end

endmodule
