// Twiddle generator
module zfe_twiddle (
  input  logic              clk,
  input  logic              first,
  input  logic [15:0]       step,
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  logic [15:0]       phase_q;
  logic signed [8:0] table_cosine;
  logic signed [8:0] table_sine;

  // advance the phase by d(k) each chirp, from 0 at chirp 0
  always_ff @(posedge clk) begin
    if (first) begin
      phase_q <= 16'd0;
    end else begin
      phase_q <= phase_q + step;
    end
  end

  zfe_sine_table u_table (
    .index(phase_q[15:8]),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

endmodule
