// Result collection
module zfe_result_collect
  import zfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lane items at the issue stage
  input  logic                   issue_last,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][3:0]  lane_bin,
  input  logic [LANES-1:0]       lane_channel,
  input  logic [LANES-1:0][1:0]  lane_gate,

  // lane sums after chirp 63
  input  logic                   sum_last,
  input  logic [LANES-1:0][15:0] lane_sum_i,
  input  logic [LANES-1:0][15:0] lane_sum_q,

  // result cells
  output logic                   res_valid,
  output logic [63:0]            res_data,
  output logic [1:0]             res_gate,
  output logic [3:0]             res_bin
);

  logic [LANES-1:0]       item_valid;
  logic [LANES-1:0][3:0]  item_bin;
  logic [LANES-1:0]       item_channel;
  logic [LANES-1:0][1:0]  item_gate;
  logic [LANES-1:0][31:0] item_sum;
  logic [LANES-1:0]       scan_q;

  // hold each lane's item and sums for the scan
  always_ff @(posedge clk) begin
    if (issue_last) begin
      item_valid <= lane_valid;
      item_bin <= lane_bin;
      item_channel <= lane_channel;
      item_gate <= lane_gate;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (sum_last) begin
        item_sum[lane] <= {lane_sum_q[lane], lane_sum_i[lane]};
      end
    end
  end

  // scan the lanes in item order, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= '0;
    end else begin
      scan_q <= {scan_q[LANES-2:0], sum_last};
    end
  end

  logic        scan_valid;
  logic [3:0]  scan_bin;
  logic        scan_channel;
  logic [1:0]  scan_gate;
  logic [31:0] scan_sum;

  always_comb begin
    scan_valid = 1'b0;
    scan_bin = 4'd0;
    scan_channel = 1'b0;
    scan_gate = 2'd0;
    scan_sum = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scan_q[lane]) begin
        scan_valid = scan_valid | item_valid[lane];
        scan_bin = scan_bin | item_bin[lane];
        scan_channel = scan_channel | item_channel[lane];
        scan_gate = scan_gate | item_gate[lane];
        scan_sum = scan_sum | item_sum[lane];
      end
    end
  end

  // keep channel 0 of each gate until channel 1 of the cell arrives
  logic [3:0][31:0] channel_zero;

  always_ff @(posedge clk) begin
    if (scan_valid & !scan_channel) begin
      channel_zero[scan_gate] <= scan_sum;
    end
  end

  // send the cell with channel 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= scan_valid & scan_channel;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {scan_sum, channel_zero[scan_gate]};
    res_gate <= scan_gate;
    res_bin <= scan_bin;
  end

endmodule
