// SRAM macro, simulation model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Follows the macro's Liberty and LEF behaviour as the project models it.
  logic [63:0] memory [0:255];
  logic        unknown_access;
  logic        unknown_write;

  assign unknown_access = (ce_in === 1'bx) | (ce_in === 1'bz) | (^addr_in === 1'bx);
  assign unknown_write = (we_in !== 1'b0) & (unknown_access | (we_in !== 1'b1));

  // An access that may have written an unknown word leaves every word unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (unknown_write) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (unknown_access) begin
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
