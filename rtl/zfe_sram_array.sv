// Cube memory, eight banks
module zfe_sram_array (
  input  logic             clk,
  input  logic [7:0]       write_bank,
  input  logic [7:0]       write_address,
  input  logic [63:0]      write_data,
  input  logic [7:0]       read_bank,
  input  logic [7:0][7:0]  read_address,
  output logic [7:0][63:0] read_data
);

  logic [63:0] data_q;

  // register the write word shared by all banks
  always_ff @(posedge clk) begin
    data_q <= write_data;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       enable_q;
    logic       write_q;
    logic [7:0] address_q;

    // register the access, a write taking the bank over a read
    always_ff @(posedge clk) begin
      enable_q <= write_bank[bank] | read_bank[bank];
      write_q <= write_bank[bank];
      address_q <= write_bank[bank] ? write_address : read_address[bank];
    end

    zfe_sram u_sram (
      .clk(clk),
      .chip_enable(enable_q),
      .write_enable(write_q),
      .address(address_q),
      .write_data(data_q),
      .read_data(read_data[bank])
    );
  end

endmodule
