// Duplicate suppression against recent hits
module zfe_dup_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // tolerances
  input  logic [3:0]  gate_tolerance,
  input  logic [15:0] doppler_tolerance,
  input  logic [15:0] angle_tolerance,

  // hits, written as cues are issued
  input  logic        hit_write,
  input  logic [6:0]  hit_number,
  input  logic [37:0] hit,

  // result of the angle zoom, held until its next result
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

  localparam int COMPARES = 8;

  // The newest hit in the history is at most three cues ahead of the
  // detection under test, because at most four cues are in flight.
  localparam int HISTORY = COMPARES + 3;

  // hits of the latest cues, newest first
  logic [HISTORY-1:0]       hit_valid;
  logic [HISTORY-1:0][37:0] hits;
  logic [3:0]               newest_number;
  logic                     history_clk;
  logic                     valid_clk;

  // hits on their way from the west region
  logic        carry_write;
  logic [6:0]  carry_number;
  logic [37:0] carry_hit;
  logic        store_write;
  logic [6:0]  store_number;
  logic [37:0] store_hit;

  // detection under test
  logic        checking;
  logic [2:0]  step;
  logic [3:0]  offset;

  // compare pipeline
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

  // Carry each issued cue's hit across the die in two stages. The hit is read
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
    carry_number <= hit_number;
    carry_hit <= hit;
    store_number <= carry_number;
    store_hit <= carry_hit;
  end

  // shift the hit in, in cue order
  zfe_scan_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (store_write),
    .scan_enable (scan_enable),
    .gated_clk   (history_clk)
  );

  zfe_scan_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (store_write | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge history_clk) begin
    hits <= {hits[HISTORY-2:0], store_hit};
  end

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
      newest_number <= 4'd0;
    end else begin
      hit_valid <= {hit_valid[HISTORY-2:0], 1'b1};
      newest_number <= store_number[3:0];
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

  // Count the position of the hit under test from the newest, which moves
  // back one place with every step and every hit shifted in.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      offset <= newest_number - result_number[3:0] + {3'd0, store_write};
    end else if (checking) begin
      offset <= offset + 4'd1 + {3'd0, store_write};
    end
  end

  // read the hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= checking;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= (step == 3'(COMPARES - 1));
    read_present <= hit_valid[offset];
    read_hit <= hits[offset];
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
    gate_difference <= 7'(result_gate) - 7'(read_hit[37:32]);
    doppler_difference <= result_doppler - read_hit[31:16];
    angle_difference <= result_angle - read_hit[15:0];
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

  assign detection = {result_number, result_sum, result_gate, result_angle, result_doppler};

  // The result stays in the angle zoom's registers until its next result,
  // which comes a cue time later, and the hit under test stays in the history.
  logic       busy;
  logic [6:0] busy_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (result_valid) begin
      busy <= 1'b1;
    end else if (cue_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      busy_number <= result_number;
    end
  end

  // Arm the assertions once reset has acted, because a random start can
  // hold any state before it. The register serves only the assertions.
  // Each check also rests while the top is in test mode or its reset pin is
  // low, because scan data leaves any state and a test is left only through
  // a reset that acts on the units while rst_n is still low. The checks read
  // both from zfe by name, because a port, even one that only assertions
  // read, changes synthesis's mapping of the top.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed & rst_n) begin
      assert (zfe.test_mode | !zfe.sync_rst_n | (!(result_valid & busy)));
      if (busy & store_write) begin
        assert (zfe.test_mode | !zfe.sync_rst_n | (7'(store_number - busy_number) < 7'(HISTORY - COMPARES + 1)));
      end
      if (checking) begin
        assert (zfe.test_mode | !zfe.sync_rst_n | (offset < 4'(HISTORY)));
      end
    end
  end

endmodule
