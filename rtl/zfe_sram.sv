// Cube memory bank
module zfe_sram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // pass the clock only in access cycles, because the macro draws its clock energy on every edge
  zfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
