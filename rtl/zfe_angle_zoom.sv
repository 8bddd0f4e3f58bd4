// One-lane angle zoom on the peak cell
module zfe_angle_zoom (
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic [31:0] value,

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
  logic [CHANNELS-1:0][31:0] values;
  logic [18:0] sum;
  logic [1:0]  gate;
  logic [3:0]  bin;
  logic        report;
  logic [6:0]  number;
  logic [5:0]  window;
  logic [15:0] zoom_start;
  logic        loading;
  logic [3:0]  slot;

  // issue counters
  logic        running;
  logic [3:0]  channel;
  logic [3:0]  angle_bin;
  logic [15:0] phase;
  logic [15:0] phase_step;

  // multiply-accumulate pipeline
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  issue_bin;
  logic [3:0]  issue_channel;
  logic [31:0] channel_value;
  logic [7:0]  issue_index;

  logic signed [8:0]  table_cosine;
  logic signed [8:0]  table_sine;
  logic signed [8:0]  cosine;
  logic signed [8:0]  sine;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic [2:0]         twiddle_flags;
  logic [3:0]         twiddle_bin;

  // products ic, qs, qc and is, each split by value byte and twiddle part
  logic signed [15:0] factor_value [4];
  logic signed [8:0]  factor_twiddle [4];
  logic signed [13:0] partial_upper_high [4];
  logic signed [13:0] partial_upper_low [4];
  logic signed [13:0] partial_lower_high [4];
  logic signed [13:0] partial_lower_low [4];
  logic [2:0]         partial_flags;
  logic [3:0]         partial_bin;

  logic signed [20:0] product_ic_high;
  logic signed [20:0] product_ic_low;
  logic signed [20:0] product_qs_high;
  logic signed [20:0] product_qs_low;
  logic signed [20:0] product_qc_high;
  logic signed [20:0] product_qc_low;
  logic signed [20:0] product_is_high;
  logic signed [20:0] product_is_low;
  logic [2:0]         product_flags;
  logic [3:0]         product_bin;

  logic signed [TERM_WIDTH-1:0] full_ic;
  logic signed [TERM_WIDTH-1:0] full_qs;
  logic signed [TERM_WIDTH-1:0] full_qc;
  logic signed [TERM_WIDTH-1:0] full_is;
  logic [2:0]                   full_flags;
  logic [3:0]                   full_bin;

  logic signed [TERM_WIDTH-1:0] term_real;
  logic signed [TERM_WIDTH-1:0] term_imag;
  logic [2:0]                   term_flags;
  logic [3:0]                   term_bin;

  logic signed [ACC_WIDTH-1:0] acc_real;
  logic signed [ACC_WIDTH-1:0] acc_imag;
  logic                        acc_done;
  logic [3:0]                  acc_bin;

  logic [ACC_WIDTH-1:0]              amplitude;
  logic [AMPLITUDE_LATENCY-1:0]      amplitude_done;
  logic [AMPLITUDE_LATENCY-1:0][3:0] amplitude_bin;

  logic [ACC_WIDTH-1:0] best_amplitude;
  logic [3:0]           best_bin;

  // result stages
  logic        finish;
  logic        finish_products;
  logic [15:0] angle_offset;
  logic [15:0] doppler_offset;
  logic [5:0]  gate_sum;

  // copy the peak's tags when the cue ends
  always_ff @(posedge clk) begin
    if (peak_valid) begin
      sum <= peak_sum;
      gate <= peak_gate;
      bin <= peak_bin;
      report <= peak_report;
      number <= peak_number;
      window <= peak_window;
      zoom_start <= peak_zoom_start;
    end
  end

  // The previous cue's zoom must be done before the next peak arrives.
  always_ff @(posedge clk) begin
    if (rst_n & peak_valid) begin
      assert (!loading & !running);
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

  always_ff @(posedge clk) begin
    if (loading & value_valid) begin
      values[SLOT_CHANNEL[4*slot +: 4]] <= value;
    end
  end

  // step through sixteen angle bins of twelve channels each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      channel <= 4'd0;
      angle_bin <= 4'd0;
    end else if (loading & value_valid & (slot == 4'(CHANNELS - 1)) & report) begin
      running <= 1'b1;
      channel <= 4'd0;
      angle_bin <= 4'd0;
    end else if (running) begin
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

  // phase of channel c is c times the bin's angle
  always_ff @(posedge clk) begin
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
    issue_first <= (channel == 4'd0);
    issue_last <= (channel == 4'(CHANNELS - 1));
    issue_bin <= angle_bin;
    issue_channel <= channel;
    issue_index <= phase[15:8];
  end

  // look up the twiddle and select the channel
  zfe_sine_table u_sine_table (
    .index  (issue_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  assign channel_value = values[issue_channel];

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
    value_i <= channel_value[15:0];
    value_q <= channel_value[31:16];
    twiddle_flags <= {issue_valid, issue_first, issue_last};
    twiddle_bin <= issue_bin;
  end

  // Each 16 x 9 product is split into a signed upper part and an unsigned
  // lower nibble of the twiddle, and each of those into two stages by value
  // byte, to keep every multiplier step well within one cycle.
  assign factor_value = '{value_i, value_q, value_q, value_i};
  assign factor_twiddle = '{cosine, sine, cosine, sine};

  // multiply the value bytes by the twiddle parts
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial_upper_high[k] <= 14'($signed(factor_value[k][15:8]) * $signed(factor_twiddle[k][8:4]));
      partial_upper_low[k] <= 14'($signed(factor_value[k][15:8]) * $signed({1'b0, factor_twiddle[k][3:0]}));
      partial_lower_high[k] <= 14'($signed({1'b0, factor_value[k][7:0]}) * $signed(factor_twiddle[k][8:4]));
      partial_lower_low[k] <= 14'($signed({1'b0, factor_value[k][7:0]}) * $signed({1'b0, factor_twiddle[k][3:0]}));
    end
    partial_flags <= twiddle_flags;
    partial_bin <= twiddle_bin;
  end

  // join the bytes
  always_ff @(posedge clk) begin
    product_ic_high <= (21'(partial_upper_high[0]) <<< 8) + 21'(partial_lower_high[0]);
    product_ic_low <= (21'(partial_upper_low[0]) <<< 8) + 21'(partial_lower_low[0]);
    product_qs_high <= (21'(partial_upper_high[1]) <<< 8) + 21'(partial_lower_high[1]);
    product_qs_low <= (21'(partial_upper_low[1]) <<< 8) + 21'(partial_lower_low[1]);
    product_qc_high <= (21'(partial_upper_high[2]) <<< 8) + 21'(partial_lower_high[2]);
    product_qc_low <= (21'(partial_upper_low[2]) <<< 8) + 21'(partial_lower_low[2]);
    product_is_high <= (21'(partial_upper_high[3]) <<< 8) + 21'(partial_lower_high[3]);
    product_is_low <= (21'(partial_upper_low[3]) <<< 8) + 21'(partial_lower_low[3]);
    product_flags <= partial_flags;
    product_bin <= partial_bin;
  end

  // join the twiddle parts of each product
  always_ff @(posedge clk) begin
    full_ic <= (TERM_WIDTH'(product_ic_high) <<< 4) + TERM_WIDTH'(product_ic_low);
    full_qs <= (TERM_WIDTH'(product_qs_high) <<< 4) + TERM_WIDTH'(product_qs_low);
    full_qc <= (TERM_WIDTH'(product_qc_high) <<< 4) + TERM_WIDTH'(product_qc_low);
    full_is <= (TERM_WIDTH'(product_is_high) <<< 4) + TERM_WIDTH'(product_is_low);
    full_flags <= product_flags;
    full_bin <= product_bin;
  end

  // add the products of one channel
  always_ff @(posedge clk) begin
    term_real <= full_ic + full_qs;
    term_imag <= full_qc - full_is;
    term_flags <= full_flags;
    term_bin <= full_bin;
  end

  // accumulate over the twelve channels
  always_ff @(posedge clk) begin
    if (term_flags[2]) begin
      if (term_flags[1]) begin
        acc_real <= ACC_WIDTH'(term_real);
        acc_imag <= ACC_WIDTH'(term_imag);
      end else begin
        acc_real <= acc_real + ACC_WIDTH'(term_real);
        acc_imag <= acc_imag + ACC_WIDTH'(term_imag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= term_flags[2] & term_flags[0];
    end
  end

  always_ff @(posedge clk) begin
    acc_bin <= term_bin;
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
  always_ff @(posedge clk) begin
    if (amplitude_done[AMPLITUDE_LATENCY-1]) begin
      if ((amplitude_bin[AMPLITUDE_LATENCY-1] == 4'd0) | (amplitude > best_amplitude)) begin
        best_amplitude <= amplitude;
        best_bin <= amplitude_bin[AMPLITUDE_LATENCY-1];
      end
    end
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
  always_ff @(posedge clk) begin
    if (finish_products) begin
      result_report <= report;
      result_number <= number;
      result_sum <= sum;
      result_gate <= gate_sum;
      result_angle <= angle_start + angle_offset;
      result_doppler <= zoom_start + doppler_offset;
    end
  end

endmodule
