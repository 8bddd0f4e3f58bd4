// Running peak of a cue
module zfe_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // sums from the east column
  input  logic        cell_valid,
  input  logic [19:0] cell_sum,
  input  logic [1:0]  cell_gate,
  input  logic [3:0]  cell_bin,

  input  logic [19:0] threshold,

  // strobe and read-out to the columns
  output logic        peak_strobe,
  output logic [1:0]  strobe_gate,
  output logic        readout_shift,

  // end of a cue
  output logic        cue_finished,
  output logic        peak_valid,
  output logic [18:0] peak_sum,
  output logic [1:0]  peak_gate,
  output logic [3:0]  peak_bin,
  output logic        peak_report
);

  import zfe_pkg::*;

  logic [19:0] best_sum;
  logic [1:0]  best_gate;
  logic [3:0]  best_bin;
  logic        first_cell;
  logic        last_cell;
  logic        new_peak;
  logic        cue_end;
  logic        readout_load;
  logic [3:0]  shift_count;
  logic        best_clk;

  // The first cell of a cue starts the search, and a later cell replaces the
  // peak only when its sum is strictly larger.
  assign first_cell = (cell_bin == 4'd0) & (cell_gate == 2'd0);
  assign last_cell = (cell_bin == 4'(BINS - 1)) & (cell_gate == 2'(WINDOW - 1));
  assign new_peak = cell_valid & (first_cell | (cell_sum > best_sum));

  // keep the peak and strobe it to the columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_strobe <= 1'b0;
      cue_end <= 1'b0;
    end else begin
      peak_strobe <= new_peak;
      cue_end <= cell_valid & last_cell;
    end
  end

  always_ff @(posedge clk) begin
    strobe_gate <= cell_gate;
  end

  zfe_scan_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (new_peak),
    .scan_enable (scan_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum <= cell_sum;
    best_gate <= cell_gate;
    best_bin <= cell_bin;
  end

  // Hand the peak over in the cycle after the last cell, before the next
  // cue's first cell can replace it.
  assign cue_finished = cue_end;
  assign peak_valid = cue_end;
  assign peak_sum = best_sum[18:0];
  assign peak_gate = best_gate;
  assign peak_bin = best_bin;
  assign peak_report = (best_sum >= threshold);

  // shift twelve values out once the last strobe has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_load <= 1'b0;
      shift_count <= 4'd0;
    end else begin
      readout_load <= cue_end;
      if (readout_load) begin
        shift_count <= 4'(CHANNELS);
      end else if (shift_count != 4'd0) begin
        shift_count <= shift_count - 4'd1;
      end
    end
  end

  assign readout_shift = (shift_count != 4'd0);

endmodule
