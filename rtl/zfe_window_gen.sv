// Window address generator
module zfe_window_gen
  import zfe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // cue broadcast
  input  logic                        cue_valid,
  input  logic [5:0]                  cue_window,
  input  logic [15:0]                 cue_zoom_start,
  input  logic [15:0]                 cue_zoom_step,
  output logic                        cue_ready,

  // bank reads for the coming cycle
  output logic [7:0]                  read_bank,
  output logic [7:0][7:0]             read_address,

  // lane items, issue stage
  output logic [LANES-1:0][2:0]       lane_bank,
  output logic [LANES-1:0][1:0]       lane_sample,
  output logic [LANES-1:0][15:0]      lane_step,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][3:0]       lane_bin,
  output logic [LANES-1:0]            lane_channel,
  output logic [LANES-1:0][1:0]       lane_gate,

  // round marks along the lane pipeline
  output logic                        issue_first,
  output logic                        issue_last,
  output logic                        operand_first,
  output logic                        sum_last
);

  localparam logic [5:0] LAST_CHIRP = 6'(CHIRPS - 1);
  localparam logic [7:0] ROUND_ITEMS = 8'(LANES);
  localparam logic [7:0] CUE_ITEMS = 8'(ITEMS);

  // round and cue slots
  logic        busy_q;
  logic [5:0]  chirp_q;
  logic [6:0]  base_q;
  logic        span_q;
  logic [15:0] bin_step_q;
  logic [5:0]  head_window_q;
  logic [15:0] head_step_q;
  logic        next_valid_q;
  logic [5:0]  next_window_q;
  logic [15:0] next_start_q;
  logic [15:0] next_step_q;

  logic        round_end;
  logic [7:0]  base_sum;
  logic [7:0]  following_sum;
  logic        head_done;
  logic        bin_change;
  logic        advance;
  logic        promote;
  logic        take_cue;
  logic        stop;
  logic        next_valid_d;
  logic [15:0] bin_step_sum;

  // decide the next round at the last chirp
  assign round_end = busy_q & (chirp_q == LAST_CHIRP);
  assign base_sum = {1'b0, base_q} + ROUND_ITEMS;
  assign following_sum = {1'b0, base_sum[6:0]} + ROUND_ITEMS;
  assign head_done = base_sum[7];
  assign bin_change = base_sum[6:3] != base_q[6:3];
  assign advance = round_end & !head_done;
  assign promote = round_end & (span_q | (head_done & next_valid_q));
  assign take_cue = cue_valid & (!busy_q | (round_end & head_done & !span_q & !next_valid_q));
  assign stop = round_end & head_done & !span_q & !next_valid_q & !cue_valid;
  assign next_valid_d = (next_valid_q & !promote) | (cue_valid & !take_cue);
  assign bin_step_sum = bin_step_q + head_step_q;

  // run the round state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      chirp_q <= 6'd0;
      span_q <= 1'b0;
      next_valid_q <= 1'b0;
      cue_ready <= 1'b0;
    end else begin
      busy_q <= busy_q ? !stop : cue_valid;
      chirp_q <= busy_q ? chirp_q + 6'd1 : 6'd0;
      // Fill the head cue's last round with the first items of the next cue. Those are on
      // channel 0 and the head's remaining items on channel 1, so no bank is read twice.
      if (round_end | !busy_q) begin
        span_q <= advance & (following_sum > CUE_ITEMS) & next_valid_d;
      end
      next_valid_q <= next_valid_d;
      cue_ready <= !next_valid_d;
    end
  end

  // load the cue parameters
  always_ff @(posedge clk) begin
    if (advance | (promote & span_q)) begin
      base_q <= base_sum[6:0];
    end else if (take_cue | promote) begin
      base_q <= 7'd0;
    end

    if (take_cue) begin
      bin_step_q <= cue_zoom_start;
    end else if (promote) begin
      bin_step_q <= next_start_q;
    end else if (advance & bin_change) begin
      bin_step_q <= bin_step_sum;
    end

    if (take_cue) begin
      head_window_q <= cue_window;
      head_step_q <= cue_zoom_step;
    end else if (promote) begin
      head_window_q <= next_window_q;
      head_step_q <= next_step_q;
    end

    if (cue_valid) begin
      next_window_q <= cue_window;
      next_start_q <= cue_zoom_start;
      next_step_q <= cue_zoom_step;
    end
  end

  // map each lane to its item
  logic [LANES-1:0]       item_valid;
  logic [LANES-1:0][5:0]  item_gate;
  logic [LANES-1:0][6:0]  item_index;
  logic [LANES-1:0][2:0]  item_bank;
  logic [LANES-1:0][15:0] item_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] position;
    logic       from_next;
    logic [5:0] window;

    // items past the end of the head cue belong to the next cue
    assign position = {1'b0, base_q} + 8'(lane);
    assign from_next = position[7];
    assign item_index[lane] = position[6:0];
    assign item_valid[lane] = busy_q & (!from_next | span_q);
    assign window = from_next ? next_window_q : head_window_q;
    assign item_gate[lane] = window + {4'd0, position[1:0]};
    assign item_bank[lane] = {position[2], item_gate[lane][3:2]};

    // take d(k) of the lane's own cue and bin
    always_comb begin
      if (from_next) begin
        item_step[lane] = next_start_q;
      end else if (position[6:3] == base_q[6:3]) begin
        item_step[lane] = bin_step_q;
      end else begin
        item_step[lane] = bin_step_sum;
      end
    end

    // register the issue stage
    always_ff @(posedge clk) begin
      lane_bank[lane] <= item_bank[lane];
      lane_sample[lane] <= item_gate[lane][1:0];
      lane_step[lane] <= item_step[lane];
      lane_valid[lane] <= item_valid[lane];
      lane_bin[lane] <= item_index[lane][6:3];
      lane_channel[lane] <= item_index[lane][2];
      lane_gate[lane] <= item_index[lane][1:0];
    end
  end

  // steer the bank addresses, lanes on one bank sharing its word
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANES-1:0] hit;
    logic [LANES-1:0] group_low;
    logic [LANES-1:0] group_high;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign hit[lane] = item_valid[lane] & (item_bank[lane] == 3'(bank));
      assign group_low[lane] = hit[lane] & item_gate[lane][4];
      assign group_high[lane] = hit[lane] & item_gate[lane][5];
    end

    assign read_bank[bank] = |hit;
    assign read_address[bank] = {chirp_q, |group_high, |group_low};
  end

  // carry the round marks to the later stages
  logic read_first;
  logic read_last;
  logic operand_last;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_last <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      issue_first <= busy_q & (chirp_q == 6'd0);
      issue_last <= round_end;
      read_first <= issue_first;
      read_last <= issue_last;
      operand_first <= read_first;
      operand_last <= read_last;
      product_last <= operand_last;
      sum_last <= product_last;
    end
  end

endmodule
