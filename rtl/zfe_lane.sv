// Zoom multiply-accumulate lane
module zfe_lane (
  input  logic             clk,
  input  logic             issue_first,
  input  logic             operand_first,
  input  logic [2:0]       bank,
  input  logic [1:0]       sample,
  input  logic [15:0]      step,
  input  logic [7:0][63:0] read_data,
  output logic [15:0]      sum_i,
  output logic [15:0]      sum_q
);

  logic [15:0]       operand;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [8:0] cosine;
  logic signed [8:0] sine;

  zfe_bank_select u_bank_select (
    .clk(clk),
    .bank(bank),
    .sample(sample),
    .read_data(read_data),
    .operand(operand)
  );

  zfe_twiddle u_twiddle (
    .clk(clk),
    .first(issue_first),
    .step(step),
    .cosine(cosine),
    .sine(sine)
  );

  // split the sample, I in the low byte
  assign sample_i = operand[7:0];
  assign sample_q = operand[15:8];

  // Each lane keeps its own copy of the round's first mark, because one copy
  // selecting the start of all five lanes' accumulators was the longest path.
  logic product_first;

  always_ff @(posedge clk) begin
    product_first <= operand_first;
  end

  // register the four products
  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_qc;
  logic signed [16:0] product_is;

  always_ff @(posedge clk) begin
    product_ic <= sample_i * cosine;
    product_qs <= sample_q * sine;
    product_qc <= sample_q * cosine;
    product_is <= sample_i * sine;
  end

  // accumulate over the chirps
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic signed [23:0] start_re;
  logic signed [23:0] start_im;
  logic signed [23:0] sum_re_q;
  logic signed [23:0] sum_im_q;

  assign term_re = product_ic + product_qs;
  assign term_im = product_qc - product_is;

  // start from 128 instead of 0, so the top 16 bits are already rounded at chirp 63
  assign start_re = product_first ? 24'sd128 : sum_re_q;
  assign start_im = product_first ? 24'sd128 : sum_im_q;

  always_ff @(posedge clk) begin
    sum_re_q <= start_re + 24'(term_re);
    sum_im_q <= start_im + 24'(term_im);
  end

  assign sum_i = sum_re_q[23:8];
  assign sum_q = sum_im_q[23:8];

endmodule
