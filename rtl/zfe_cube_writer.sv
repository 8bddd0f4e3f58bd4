// Cube word writer
module zfe_cube_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cube_tvalid,
  input  logic        cube_channel,
  input  logic [5:0]  cube_chirp,
  input  logic [3:0]  cube_group,
  output logic        cube_tready,
  output logic [7:0]  write_bank,
  output logic [7:0]  write_address
);

  logic [2:0] bank;

  // accept a word in every cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cube_tready <= 1'b0;
    end else begin
      cube_tready <= 1'b1;
    end
  end

  // steer channel c, group m to bank 4c + m[1:0] at {n, m[3:2]}
  assign bank = {cube_channel, cube_group[1:0]};
  assign write_address = {cube_chirp, cube_group[3:2]};

  for (genvar index = 0; index < 8; index++) begin : g_bank
    assign write_bank[index] = cube_tvalid & cube_tready & (bank == index);
  end

endmodule
