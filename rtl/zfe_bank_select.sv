// Lane bank and sample select
module zfe_bank_select (
  input  logic             clk,
  input  logic [2:0]       bank,
  input  logic [1:0]       sample,
  input  logic [7:0][63:0] read_data,
  output logic [15:0]      operand
);

  logic [2:0]  bank_q;
  logic [1:0]  sample_q;
  logic [63:0] word;
  logic [15:0] chosen;

  // align the select with the macro output
  always_ff @(posedge clk) begin
    bank_q <= bank;
    sample_q <= sample;
  end

  // pick the bank, then the sample
  assign word = read_data[bank_q];
  assign chosen = word[16*sample_q +: 16];

  always_ff @(posedge clk) begin
    operand <= chosen;
  end

endmodule
