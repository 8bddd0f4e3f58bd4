// Partition column of the central channel sum
module zfe_column #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic        readout_load,
  input  logic        readout_shift,
  input  logic [31:0] readout_west,
  output logic [31:0] readout_east
);

  // The strobe for a cell comes back from the east region nine cycles after
  // the cell sat in the input register: four magnitude stages, the own sum,
  // three column stages and the peak compare.
  localparam int MAGNITUDE_LATENCY = 4;
  localparam int LAST_COLUMN = 2;
  localparam int HOLD_DELAY = MAGNITUDE_LATENCY + 2 + LAST_COLUMN + 1;
  localparam int OWN_DELAY = COLUMN;

  // input register
  logic        cell_valid;
  logic [127:0] cell_values;
  logic [1:0]  cell_gate;
  logic [3:0]  cell_bin;

  logic [3:0][15:0]            magnitude;
  logic [OWN_DELAY:0][17:0]    own_line;
  logic [HOLD_DELAY-1:0][127:0] value_line;
  logic [127:0]                held;
  logic [3:0][31:0]            readout;

  // register the partitions' results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell_values <= {res_south, res_north};
    cell_gate <= res_gate;
    cell_bin <= res_bin;
  end

  // magnitudes of the four channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_magnitude
    zfe_magnitude #(
      .WIDTH (16)
    ) u_magnitude (
      .clk       (clk),
      .in_i      (cell_values[32*channel +: 16]),
      .in_q      (cell_values[32*channel+16 +: 16]),
      .magnitude (magnitude[channel])
    );
  end

  // add the own channels and line them up with the partial sum from the west
  always_ff @(posedge clk) begin
    own_line[0] <= 18'(magnitude[0]) + 18'(magnitude[1]) + 18'(magnitude[2]) + 18'(magnitude[3]);
    for (int stage = 1; stage <= OWN_DELAY; stage++) begin
      own_line[stage] <= own_line[stage-1];
    end
  end

  // add and pass east
  always_ff @(posedge clk) begin
    east_sum <= west_sum + 20'(own_line[OWN_DELAY]);
  end

  if (COLUMN == 0) begin : g_tags_own
    logic [MAGNITUDE_LATENCY:0] valid_line;
    logic [MAGNITUDE_LATENCY:0][5:0] tag_line;

    // carry the cell's tags beside its sum
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_line <= '0;
        east_valid <= 1'b0;
      end else begin
        valid_line <= {valid_line[MAGNITUDE_LATENCY-1:0], cell_valid};
        east_valid <= valid_line[MAGNITUDE_LATENCY];
      end
    end

    always_ff @(posedge clk) begin
      tag_line <= {tag_line[MAGNITUDE_LATENCY-1:0], {cell_bin, cell_gate}};
      {east_bin, east_gate} <= tag_line[MAGNITUDE_LATENCY];
    end

    // Nothing arrives from the west of the first column.
    always_ff @(posedge clk) begin
      assert ({west_valid, west_bin, west_gate} == 7'd0);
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
    logic [OWN_DELAY+MAGNITUDE_LATENCY:0][6:0] check_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check_line <= '0;
      end else begin
        check_line <= {check_line[OWN_DELAY+MAGNITUDE_LATENCY-1:0], {cell_valid, cell_bin, cell_gate}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n & check_line[OWN_DELAY+MAGNITUDE_LATENCY][6]) begin
        assert ({west_valid, west_bin, west_gate} == check_line[OWN_DELAY+MAGNITUDE_LATENCY]);
      end
    end

  end

  // delay the complex values to meet the strobe
  always_ff @(posedge clk) begin
    value_line <= {value_line[HOLD_DELAY-2:0], cell_values};
  end

  // hold the peak cell's values
  always_ff @(posedge clk) begin
    if (peak_strobe) begin
      held <= value_line[HOLD_DELAY-1];
    end
  end

  // read them out serially, own channels first
  always_ff @(posedge clk) begin
    if (readout_load) begin
      readout <= held;
    end else if (readout_shift) begin
      readout <= {readout_west, readout[3:1]};
    end
  end

  assign readout_east = readout[0];

endmodule
