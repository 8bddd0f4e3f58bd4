// One-lane angle zoom on the peak cell
module zfe_angle_zoom (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // configuration
  input  logic [15:0] angle_start,
  input  logic [15:0] angle_step,
  input  logic [15:0] doppler_step,

  // peak of a finished cue, with the cue's context
  input  logic        peak_valid,
  input  logic [18:0] peak_sum,
  input  logic [1:0]  peak_gate,
  input  logic [3:0]  peak_bin,
  input  logic        peak_report,
  input  logic [6:0]  peak_number,
  input  logic [5:0]  peak_window,
  input  logic [15:0] peak_zoom_start,

  // the twelve values, serially from the columns
  input  logic        value_valid,
  input  logic [29:0] value,

  // result
  output logic        result_valid,
  output logic        result_report,
  output logic [6:0]  result_number,
  output logic [18:0] result_sum,
  output logic [5:0]  result_gate,
  output logic [15:0] result_angle,
  output logic [15:0] result_doppler
);

  import zfe_pkg::*;

  localparam int ACC_WIDTH = 30;
  localparam int TERM_WIDTH = 26;
  localparam int AMPLITUDE_LATENCY = 4;

  // channel of each read-out slot, east column first
  localparam logic [47:0] SLOT_CHANNEL = {
    4'd7, 4'd6, 4'd1, 4'd0,
    4'd9, 4'd8, 4'd3, 4'd2,
    4'd11, 4'd10, 4'd5, 4'd4
  };

  // own copy of the peak
  logic [CHANNELS-1:0][29:0] values;
  logic [18:0] sum;
  logic [1:0]  gate;
  logic [3:0]  bin;
  logic        report;
  logic [6:0]  number;
  logic [5:0]  window;
  logic [15:0] zoom_start;
  logic        loading;
  logic [3:0]  slot;
  logic [3:0]  load_channel;
  logic        tags_clk;

  // issue counters
  logic        running;
  logic [1:0]  part;
  logic [3:0]  channel;
  logic [3:0]  angle_bin;
  logic [15:0] phase;
  logic [15:0] phase_step;
  logic        phase_clk;

  // The four real products of a channel, ic and qs into the real sum, qc and
  // is into the imaginary one, go through one multiplier in turn.
  logic        issue_valid;
  logic        issue_clear;
  logic        issue_last;
  logic [1:0]  issue_part;
  logic [3:0]  issue_bin;
  logic [3:0]  issue_channel;
  logic [29:0] channel_value;
  logic [7:0]  issue_index;

  logic signed [8:0]  table_cosine;
  logic signed [8:0]  table_sine;
  logic signed [15:0] factor_value;
  logic signed [8:0]  factor_twiddle;
  logic [4:0]         factor_flags;
  logic [3:0]         factor_bin;

  // product split by value byte and twiddle part
  logic signed [13:0] partial_upper_high;
  logic signed [13:0] partial_upper_low;
  logic signed [13:0] partial_lower_high;
  logic signed [13:0] partial_lower_low;
  logic [4:0]         partial_flags;
  logic [3:0]         partial_bin;

  logic signed [20:0] product_high;
  logic signed [20:0] product_low;
  logic [4:0]         product_flags;
  logic [3:0]         product_bin;

  logic signed [TERM_WIDTH-1:0] full;
  logic [4:0]                   full_flags;
  logic [3:0]                   full_bin;

  logic signed [ACC_WIDTH-1:0] acc_real;
  logic signed [ACC_WIDTH-1:0] acc_imag;
  logic signed [ACC_WIDTH-1:0] acc_term;
  logic                        acc_done;
  logic [3:0]                  acc_bin;
  logic                        real_clk;
  logic                        imag_clk;

  logic [ACC_WIDTH-1:0]              amplitude;
  logic [AMPLITUDE_LATENCY-1:0]      amplitude_done;
  logic [AMPLITUDE_LATENCY-1:0][3:0] amplitude_bin;

  logic [ACC_WIDTH-1:0] best_amplitude;
  logic [3:0]           best_bin;
  logic                 best_clk;

  // result stages
  logic        finish;
  logic        finish_products;
  logic [15:0] angle_offset;
  logic [15:0] doppler_offset;
  logic [5:0]  gate_sum;
  logic        result_clk;

  // copy the peak's tags when the cue ends
  zfe_scan_clock_gate u_tags_gate (
    .clk         (clk),
    .enable      (peak_valid),
    .scan_enable (scan_enable),
    .gated_clk   (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    sum <= peak_sum;
    gate <= peak_gate;
    bin <= peak_bin;
    report <= peak_report;
    number <= peak_number;
    window <= peak_window;
    zoom_start <= peak_zoom_start;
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

  // The previous cue's zoom must be done before the next peak arrives.
  always_ff @(posedge clk) begin
    if (checks_armed & rst_n & peak_valid) begin
      assert (zfe.test_mode | !zfe.sync_rst_n | (!loading & !running));
    end
  end

  // copy the twelve values as they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      slot <= 4'd0;
    end else if (peak_valid) begin
      loading <= 1'b1;
      slot <= 4'd0;
    end else if (loading & value_valid) begin
      slot <= slot + 4'd1;
      if (slot == 4'(CHANNELS - 1)) begin
        loading <= 1'b0;
      end
    end
  end

  assign load_channel = SLOT_CHANNEL[4*slot +: 4];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_value
    logic        value_clk;
    logic [29:0] stored;

    zfe_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (loading & value_valid & (load_channel == 4'(c))),
      .scan_enable (scan_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      stored <= value;
    end

    assign values[c] = stored;
  end

  // step through sixteen angle bins of twelve channels of four products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      part <= 2'd0;
      channel <= 4'd0;
      angle_bin <= 4'd0;
    end else if (loading & value_valid & (slot == 4'(CHANNELS - 1)) & report) begin
      running <= 1'b1;
      part <= 2'd0;
      channel <= 4'd0;
      angle_bin <= 4'd0;
    end else if (running) begin
      part <= part + 2'd1;
      if (part == 2'd3) begin
        if (channel == 4'(CHANNELS - 1)) begin
          channel <= 4'd0;
          angle_bin <= angle_bin + 4'd1;
          if (angle_bin == 4'(ANGLE_BINS - 1)) begin
            running <= 1'b0;
          end
        end else begin
          channel <= channel + 4'd1;
        end
      end
    end
  end

  // phase of channel c is c times the bin's angle
  zfe_scan_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (!running | (part == 2'd3)),
    .scan_enable (scan_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!running) begin
      phase <= 16'd0;
      phase_step <= angle_start;
    end else if (channel == 4'(CHANNELS - 1)) begin
      phase <= 16'd0;
      phase_step <= phase_step + angle_step;
    end else begin
      phase <= phase + phase_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    issue_clear <= (channel == 4'd0) & !part[0];
    issue_last <= (channel == 4'(CHANNELS - 1)) & (part == 2'd3);
    issue_part <= part;
    issue_bin <= angle_bin;
    issue_channel <= channel;
    issue_index <= phase[15:8];
  end

  // look up the twiddle and pick the factors of this product
  zfe_sine_table u_sine_table (
    .index  (issue_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  assign channel_value = values[issue_channel];

  always_ff @(posedge clk) begin
    if ((issue_part == 2'd1) | (issue_part == 2'd2)) begin
      factor_value <= {channel_value[29], channel_value[29:15]};
    end else begin
      factor_value <= {channel_value[14], channel_value[14:0]};
    end
    factor_twiddle <= issue_part[0] ? table_sine : table_cosine;
    factor_flags <= {issue_valid, issue_clear, issue_last, issue_part};
    factor_bin <= issue_bin;
  end

  // Split the 16 x 9 product into a signed upper part and an unsigned lower
  // nibble of the twiddle, and each of those into two stages by value byte,
  // to keep every multiplier step well within one cycle.
  always_ff @(posedge clk) begin
    partial_upper_high <= 14'($signed(factor_value[15:8]) * $signed(factor_twiddle[8:4]));
    partial_upper_low <= 14'($signed(factor_value[15:8]) * $signed({1'b0, factor_twiddle[3:0]}));
    partial_lower_high <= 14'($signed({1'b0, factor_value[7:0]}) * $signed(factor_twiddle[8:4]));
    partial_lower_low <= 14'($signed({1'b0, factor_value[7:0]}) * $signed({1'b0, factor_twiddle[3:0]}));
    partial_flags <= factor_flags;
    partial_bin <= factor_bin;
  end

  // join the bytes
  always_ff @(posedge clk) begin
    product_high <= (21'(partial_upper_high) <<< 8) + 21'(partial_lower_high);
    product_low <= (21'(partial_upper_low) <<< 8) + 21'(partial_lower_low);
    product_flags <= partial_flags;
    product_bin <= partial_bin;
  end

  // join the twiddle parts
  always_ff @(posedge clk) begin
    full <= (TERM_WIDTH'(product_high) <<< 4) + TERM_WIDTH'(product_low);
    full_flags <= product_flags;
    full_bin <= product_bin;
  end

  // accumulate over the twelve channels, subtracting is
  assign acc_term = (full_flags[1:0] == 2'd3) ? -ACC_WIDTH'(full) : ACC_WIDTH'(full);

  zfe_scan_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (full_flags[4] & !full_flags[1]),
    .scan_enable (scan_enable),
    .gated_clk   (real_clk)
  );

  zfe_scan_clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (full_flags[4] & full_flags[1]),
    .scan_enable (scan_enable),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge real_clk) begin
    acc_real <= (full_flags[3] ? '0 : acc_real) + acc_term;
  end

  always_ff @(posedge imag_clk) begin
    acc_imag <= (full_flags[3] ? '0 : acc_imag) + acc_term;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= full_flags[4] & full_flags[2];
    end
  end

  always_ff @(posedge clk) begin
    acc_bin <= full_bin;
  end

  // amplitude of each angle bin
  zfe_magnitude #(
    .WIDTH (ACC_WIDTH)
  ) u_magnitude (
    .clk       (clk),
    .in_i      (acc_real),
    .in_q      (acc_imag),
    .magnitude (amplitude)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_done <= '0;
    end else begin
      amplitude_done <= {amplitude_done[AMPLITUDE_LATENCY-2:0], acc_done};
    end
  end

  always_ff @(posedge clk) begin
    amplitude_bin <= {amplitude_bin[AMPLITUDE_LATENCY-2:0], acc_bin};
  end

  // keep the first largest amplitude
  zfe_scan_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (amplitude_done[AMPLITUDE_LATENCY-1] & ((amplitude_bin[AMPLITUDE_LATENCY-1] == 4'd0) | (amplitude > best_amplitude))),
    .scan_enable (scan_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_amplitude <= amplitude;
    best_bin <= amplitude_bin[AMPLITUDE_LATENCY-1];
  end

  // finish after the last bin, or at once when nothing is reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      finish_products <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finish <= (amplitude_done[AMPLITUDE_LATENCY-1] & (amplitude_bin[AMPLITUDE_LATENCY-1] == 4'(ANGLE_BINS - 1))) | (loading & value_valid & (slot == 4'(CHANNELS - 1)) & !report);
      finish_products <= finish;
      result_valid <= finish_products;
    end
  end

  // scale the bins to phase steps
  always_ff @(posedge clk) begin
    angle_offset <= 16'(best_bin * angle_step);
    doppler_offset <= 16'(bin * doppler_step);
    gate_sum <= window + 6'(gate);
  end

  // form the detection
  zfe_scan_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish_products),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_report <= report;
    result_number <= number;
    result_sum <= sum;
    result_gate <= gate_sum;
    result_angle <= angle_start + angle_offset;
    result_doppler <= zoom_start + doppler_offset;
  end

endmodule
