// Duplicate suppression against recent hits
module zfe_dup_filter (
  input  logic        clk,
  input  logic        rst_n,

  // tolerances
  input  logic [3:0]  gate_tolerance,
  input  logic [15:0] doppler_tolerance,
  input  logic [15:0] angle_tolerance,

  // hits, written as cues are taken
  input  logic        hit_write,
  input  logic [4:0]  hit_index,
  input  logic [37:0] hit,

  // result of the angle zoom
  input  logic        result_valid,
  input  logic        result_report,
  input  logic [6:0]  result_number,
  input  logic [18:0] result_sum,
  input  logic [5:0]  result_gate,
  input  logic [15:0] result_angle,
  input  logic [15:0] result_doppler,

  // surviving detection, and the cue's end
  output logic        push,
  output logic [63:0] detection,
  output logic        cue_done
);

  import zfe_pkg::*;

  localparam int COMPARES = 8;

  // history of hits by cue number
  logic [HIT_HISTORY-1:0]        hit_valid;
  logic [HIT_HISTORY-1:0][37:0]  hits;

  // hits on their way from the west region
  logic        carry_write;
  logic [4:0]  carry_index;
  logic [37:0] carry_hit;
  logic        store_write;
  logic [4:0]  store_index;
  logic [37:0] store_hit;

  // detection under test
  logic        checking;
  logic [2:0]  step;
  logic [5:0]  gate;
  logic [15:0] angle;
  logic [15:0] doppler;

  // compare pipeline
  logic [4:0]  read_index;
  logic        select_valid;
  logic        select_last;
  logic [1:0]  select_quarter;
  logic [3:0]  quarter_present;
  logic [3:0][37:0] quarter_hit;

  logic        read_valid;
  logic        read_last;
  logic        read_present;
  logic [37:0] read_hit;

  logic        difference_valid;
  logic        difference_last;
  logic        difference_present;
  logic signed [6:0]  gate_difference;
  logic signed [15:0] doppler_difference;
  logic signed [15:0] angle_difference;

  logic        distance_valid;
  logic        distance_last;
  logic        distance_present;
  logic [6:0]  gate_distance;
  logic [16:0] doppler_distance;
  logic [16:0] angle_distance;

  logic        match_valid;
  logic        match_last;
  logic        match;
  logic        duplicate;
  logic        skip;

  // Carry each taken cue's hit across the die in two stages. The hit is read
  // only after its cue has run, thousands of cycles later, so the delay is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_write <= 1'b0;
      store_write <= 1'b0;
    end else begin
      carry_write <= hit_write;
      store_write <= carry_write;
    end
  end

  always_ff @(posedge clk) begin
    carry_index <= hit_index;
    carry_hit <= hit;
    store_index <= carry_index;
    store_hit <= carry_hit;
  end

  // write the hit by cue number
  always_ff @(posedge clk) begin
    if (store_write) begin
      hits[store_index] <= store_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else if (store_write) begin
      hit_valid[store_index] <= 1'b1;
    end
  end

  // take a reported detection and walk its own hit and the seven before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      step <= 3'd0;
    end else if (result_valid & result_report) begin
      checking <= 1'b1;
      step <= 3'd0;
    end else if (checking) begin
      step <= step + 3'd1;
      if (step == 3'(COMPARES - 1)) begin
        checking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      gate <= result_gate;
      angle <= result_angle;
      doppler <= result_doppler;
      detection <= {result_number, result_sum, result_gate, result_angle, result_doppler};
    end
  end

  // walk the read index down from the cue's own number
  always_ff @(posedge clk) begin
    if (result_valid) begin
      read_index <= result_number[4:0];
    end else if (checking) begin
      read_index <= read_index - 5'd1;
    end
  end

  // select within each quarter of the history, then among the quarters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      select_valid <= checking;
      read_valid <= select_valid;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    always_ff @(posedge clk) begin
      quarter_present[quarter] <= hit_valid[{2'(quarter), read_index[2:0]}];
      quarter_hit[quarter] <= hits[{2'(quarter), read_index[2:0]}];
    end
  end

  always_ff @(posedge clk) begin
    select_last <= (step == 3'(COMPARES - 1));
    select_quarter <= read_index[4:3];
    read_last <= select_last;
    read_present <= quarter_present[select_quarter];
    read_hit <= quarter_hit[select_quarter];
  end

  // take differences, Doppler and angle modulo 65,536
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_last <= read_last;
    difference_present <= read_present;
    gate_difference <= 7'(gate) - 7'(read_hit[37:32]);
    doppler_difference <= doppler - read_hit[31:16];
    angle_difference <= angle - read_hit[15:0];
  end

  // take distances
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    distance_last <= difference_last;
    distance_present <= difference_present;
    gate_distance <= gate_difference[6] ? 7'(-gate_difference) : 7'(gate_difference);
    doppler_distance <= doppler_difference[15] ? -17'(doppler_difference) : 17'(doppler_difference);
    angle_distance <= angle_difference[15] ? -17'(angle_difference) : 17'(angle_difference);
  end

  // compare with the tolerances
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_last <= distance_last;
    match <= distance_present & (gate_distance <= 7'(gate_tolerance)) & (doppler_distance <= 17'(doppler_tolerance)) & (angle_distance <= 17'(angle_tolerance));
  end

  // gather the matches
  always_ff @(posedge clk) begin
    if (result_valid) begin
      duplicate <= 1'b0;
    end else if (match_valid & match) begin
      duplicate <= 1'b1;
    end
  end

  // finish the cue, pushing a detection that survived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
      push <= 1'b0;
      cue_done <= 1'b0;
    end else begin
      skip <= result_valid & !result_report;
      push <= match_valid & match_last & !duplicate & !match;
      cue_done <= skip | (match_valid & match_last);
    end
  end

endmodule
