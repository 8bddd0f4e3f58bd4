// SRAM macro, scan simulation model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The contents start at zero and an access with an unknown control,
  // address or data bit is skipped. Scan clocks the macros with whatever the
  // chains hold, and an unknown word would reach the operand registers at
  // capture, where the tester would mask it anyway.
  logic [63:0] memory [0:255];

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = '0;
    end
    rd_out = '0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in && !$isunknown(wd_in)) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
