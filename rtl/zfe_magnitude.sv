// Magnitude estimate, four stages
module zfe_magnitude #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic [WIDTH-1:0]        magnitude
);

  logic [WIDTH-1:0] abs_i;
  logic [WIDTH-1:0] abs_q;
  logic [WIDTH-1:0] larger;
  logic [WIDTH-1:0] smaller;
  logic [WIDTH-1:0] larger_delayed;
  logic [WIDTH-1:0] fraction;

  // take absolute values
  always_ff @(posedge clk) begin
    abs_i <= in_i[WIDTH-1] ? WIDTH'(-in_i) : WIDTH'(in_i);
    abs_q <= in_q[WIDTH-1] ? WIDTH'(-in_q) : WIDTH'(in_q);
  end

  // order them
  always_ff @(posedge clk) begin
    if (abs_i >= abs_q) begin
      larger <= abs_i;
      smaller <= abs_q;
    end else begin
      larger <= abs_q;
      smaller <= abs_i;
    end
  end

  // scale the smaller one by three eighths
  always_ff @(posedge clk) begin
    larger_delayed <= larger;
    fraction <= (smaller >> 2) + (smaller >> 3);
  end

  // add them
  always_ff @(posedge clk) begin
    magnitude <= larger_delayed + fraction;
  end

endmodule
