// Partition column of the central channel sum
module zfe_column #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // results of the north and south partitions
  input  logic        res_valid,
  input  logic [63:0] res_north,
  input  logic [63:0] res_south,
  input  logic [1:0]  res_gate,
  input  logic [3:0]  res_bin,

  // partial sum from the west
  input  logic        west_valid,
  input  logic [19:0] west_sum,
  input  logic [1:0]  west_gate,
  input  logic [3:0]  west_bin,

  // partial sum to the east
  output logic        east_valid,
  output logic [19:0] east_sum,
  output logic [1:0]  east_gate,
  output logic [3:0]  east_bin,

  // peak values and their serial read-out
  input  logic        peak_strobe,
  input  logic [1:0]  peak_gate,
  input  logic        readout_shift,
  input  logic [29:0] readout_west,
  output logic [29:0] readout_east
);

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

  localparam int MAGNITUDE_LATENCY = 4;
  localparam int OWN_DELAY = COLUMN;
  localparam int LINE = MAGNITUDE_LATENCY + 1;

  // A slot is read by the magnitude and by the peak strobe within this many
  // cycles of its write: three cells waiting, four channels of its own, the
  // operand, magnitude and sum stages, the chain and the peak.
  localparam int SLOT_LIFE = 3 * 4 + 4 + 1 + MAGNITUDE_LATENCY + 1 + 3 + 2;

  // Doppler zoom results are at most 11,552 in each component, so the
  // slots keep the low 15 bits of each.
  logic [127:0]      cell_result;
  logic [7:0][14:0]  compact;
  logic [3:0][119:0] slot_values;
  logic [119:0]      held;
  logic              held_clk;

  // cells waiting for the magnitude
  logic [3:0][5:0] waiting;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      waiting_count;

  // serial magnitude
  logic        work_busy;
  logic [1:0]  work_channel;
  logic [1:0]  work_gate;
  logic [3:0]  work_bin;
  logic [119:0] work_slot;
  logic        start;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [5:0]  operand_tags;
  logic [29:0] operand;
  logic [15:0] magnitude;
  logic [MAGNITUDE_LATENCY-1:0] flag_valid;
  logic [MAGNITUDE_LATENCY-1:0] flag_first;
  logic [MAGNITUDE_LATENCY-1:0] flag_last;
  logic [LINE-1:0][5:0]         flag_tags;
  logic        own_ready;
  logic [5:0]  own_tags;
  logic [OWN_DELAY:0][17:0] own_line;
  logic        own_clk;

  // store each cell in the slot of its gate
  assign cell_result = {res_south, res_north};

  for (genvar part = 0; part < 8; part++) begin : g_compact
    assign compact[part] = cell_result[16*part +: 15];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [119:0] stored;

    zfe_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_valid & (res_gate == 2'(slot))),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= compact;
    end

    assign slot_values[slot] = stored;
  end

  // queue the cells for the magnitude
  always_ff @(posedge clk) begin
    if (res_valid) begin
      waiting[write_pointer] <= {res_bin, res_gate};
    end
  end

  assign start = (waiting_count != 3'd0) & (!work_busy | (work_channel == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      waiting_count <= 3'd0;
    end else begin
      if (res_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (start) begin
        read_pointer <= read_pointer + 2'd1;
      end
      waiting_count <= waiting_count + {2'd0, res_valid} - {2'd0, start};
    end
  end

  // walk the four channels of each cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_busy <= 1'b0;
      work_channel <= 2'd0;
    end else if (start) begin
      work_busy <= 1'b1;
      work_channel <= 2'd0;
    end else if (work_busy) begin
      work_busy <= (work_channel != 2'd3);
      work_channel <= work_channel + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      {work_bin, work_gate} <= waiting[read_pointer];
    end
  end

  // pick the channel's value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= work_busy;
    end
  end

  assign work_slot = slot_values[work_gate];

  always_ff @(posedge clk) begin
    operand_first <= (work_channel == 2'd0);
    operand_last <= (work_channel == 2'd3);
    operand_tags <= {work_bin, work_gate};
    operand <= work_slot[30*work_channel +: 30];
  end

  zfe_magnitude #(
    .WIDTH (16)
  ) u_magnitude (
    .clk       (clk),
    .in_i      ({operand[14], operand[14:0]}),
    .in_q      ({operand[29], operand[29:15]}),
    .magnitude (magnitude)
  );

  // carry the marks beside the magnitude
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[MAGNITUDE_LATENCY-2:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    flag_first <= {flag_first[MAGNITUDE_LATENCY-2:0], operand_first};
    flag_last <= {flag_last[MAGNITUDE_LATENCY-2:0], operand_last};
    flag_tags <= {flag_tags[LINE-2:0], operand_tags};
  end

  // add the four channels of a cell
  zfe_scan_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (flag_valid[MAGNITUDE_LATENCY-1]),
    .scan_enable (scan_enable),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_line[0] <= (flag_first[MAGNITUDE_LATENCY-1] ? 18'd0 : own_line[0]) + 18'(magnitude);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_ready <= 1'b0;
    end else begin
      own_ready <= flag_valid[MAGNITUDE_LATENCY-1] & flag_last[MAGNITUDE_LATENCY-1];
    end
  end

  assign own_tags = flag_tags[MAGNITUDE_LATENCY];

  // line the own sum up with the partial sum from the west
  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= OWN_DELAY; stage++) begin
      own_line[stage] <= own_line[stage-1];
    end
  end

  // add and pass east
  always_ff @(posedge clk) begin
    east_sum <= west_sum + 20'(own_line[OWN_DELAY]);
  end

  if (COLUMN == 0) begin : g_tags_own

    // carry the cell's tags beside its sum
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
      end else begin
        east_valid <= own_ready;
      end
    end

    always_ff @(posedge clk) begin
      {east_bin, east_gate} <= own_tags;
    end

    // Nothing arrives from the west of the first column.
    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (zfe.test_mode | !zfe.sync_rst_n | ({west_valid, west_bin, west_gate} == 7'd0));
      end
    end

  end else begin : g_tags_west

    // take the tags from the west
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
      end else begin
        east_valid <= west_valid;
      end
    end

    always_ff @(posedge clk) begin
      east_gate <= west_gate;
      east_bin <= west_bin;
    end

    // All partitions present the same cell in the same cycle.
    logic [OWN_DELAY-1:0][6:0] check_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_line <= '0;
      end else begin
        check_line <= (OWN_DELAY*7)'({check_line, {own_ready, own_tags}});
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed & rst_n & check_line[OWN_DELAY-1][6]) begin
        assert (zfe.test_mode | !zfe.sync_rst_n | ({west_valid, west_bin, west_gate} == check_line[OWN_DELAY-1]));
      end
    end

  end

  // Hold the peak cell's values, then shift them out, own channels first. The
  // next strobe comes with the next cue's first cell, long after the shift.
  zfe_scan_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (peak_strobe | readout_shift),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (peak_strobe) begin
      held <= slot_values[peak_gate];
    end else begin
      held <= {readout_west, held[119:30]};
    end
  end

  assign readout_east = held[29:0];

  // Results come in bursts of at most four cells, one round of the lanes
  // apart, so a slot keeps its cell until the magnitude and the strobe have
  // read it. A fifth waiting cell would need a slot written twice within
  // that time, so the queue of four never overflows either.
  logic [3:0][5:0] slot_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_age <= '1;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (res_valid & (res_gate == 2'(slot))) begin
          slot_age[slot] <= 6'd0;
        end else if (slot_age[slot] != '1) begin
          slot_age[slot] <= slot_age[slot] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed & rst_n) begin
      if (res_valid) begin
        for (int part = 0; part < 8; part++) begin
          assert (zfe.test_mode | !zfe.sync_rst_n | (cell_result[16*part+15] == cell_result[16*part+14]));
        end
        assert (zfe.test_mode | !zfe.sync_rst_n | (slot_age[res_gate] >= 6'(SLOT_LIFE)));
      end
      assert (zfe.test_mode | !zfe.sync_rst_n | (!(peak_strobe & readout_shift)));
    end
  end

endmodule
