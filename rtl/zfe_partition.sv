// Zoom engine partition
module zfe_partition
  import zfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // cube words
  input  logic                  cube_tvalid,
  input  logic [63:0]           cube_tdata,
  input  logic                  cube_channel,
  input  logic [5:0]            cube_chirp,
  input  logic [3:0]            cube_group,
  output logic                  cube_tready,

  // cue broadcast
  input  logic                  cue_valid,
  input  logic [5:0]            cue_window,
  input  logic [15:0]           cue_zoom_start,
  input  logic [15:0]           cue_zoom_step,
  output logic                  cue_ready,

  // result cells
  output logic                  res_valid,
  output logic [63:0]           res_data,
  output logic [1:0]            res_gate,
  output logic [3:0]            res_bin,

  // scan
  input  logic                  scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // cube writes
  logic [7:0] write_bank;
  logic [7:0] write_address;

  zfe_cube_writer u_cube_writer (
    .clk(clk),
    .rst_n(rst_n),
    .cube_tvalid(cube_tvalid),
    .cube_channel(cube_channel),
    .cube_chirp(cube_chirp),
    .cube_group(cube_group),
    .cube_tready(cube_tready),
    .write_bank(write_bank),
    .write_address(write_address)
  );

  // window reads and lane items
  logic [7:0]             read_bank;
  logic [7:0][7:0]        read_address;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][1:0]  lane_sample;
  logic [LANES-1:0][15:0] lane_step;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][3:0]  lane_bin;
  logic [LANES-1:0]       lane_channel;
  logic [LANES-1:0][1:0]  lane_gate;
  logic                   issue_first;
  logic                   issue_last;
  logic                   operand_first;
  logic                   sum_last;

  zfe_window_gen u_window_gen (
    .clk(clk),
    .rst_n(rst_n),
    .cue_valid(cue_valid),
    .cue_window(cue_window),
    .cue_zoom_start(cue_zoom_start),
    .cue_zoom_step(cue_zoom_step),
    .cue_ready(cue_ready),
    .read_bank(read_bank),
    .read_address(read_address),
    .lane_bank(lane_bank),
    .lane_sample(lane_sample),
    .lane_step(lane_step),
    .lane_valid(lane_valid),
    .lane_bin(lane_bin),
    .lane_channel(lane_channel),
    .lane_gate(lane_gate),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .operand_first(operand_first),
    .sum_last(sum_last)
  );

  // cube memory
  logic [7:0][63:0] read_data;

  zfe_sram_array u_sram_array (
    .clk(clk),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(cube_tdata),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data)
  );

  // zoom lanes
  logic [LANES-1:0][15:0] lane_sum_i;
  logic [LANES-1:0][15:0] lane_sum_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zfe_lane u_lane (
      .clk(clk),
      .issue_first(issue_first),
      .operand_first(operand_first),
      .bank(lane_bank[lane]),
      .sample(lane_sample[lane]),
      .step(lane_step[lane]),
      .read_data(read_data),
      .sum_i(lane_sum_i[lane]),
      .sum_q(lane_sum_q[lane])
    );
  end

  // result cells
  zfe_result_collect u_result_collect (
    .clk(clk),
    .rst_n(rst_n),
    .issue_last(issue_last),
    .lane_valid(lane_valid),
    .lane_bin(lane_bin),
    .lane_channel(lane_channel),
    .lane_gate(lane_gate),
    .sum_last(sum_last),
    .lane_sum_i(lane_sum_i),
    .lane_sum_q(lane_sum_q),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_gate(res_gate),
    .res_bin(res_bin)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
