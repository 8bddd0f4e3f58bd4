// Detection FIFO and stream port
module zfe_det_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        port_open,

  input  logic        push,
  input  logic [63:0] detection,
  output logic [2:0]  count,

  // detection stream
  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready
);

  import zfe_pkg::*;

  // The output register is one of the four entries, so the store holds three.
  localparam int STORE_DEPTH = DET_FIFO_DEPTH - 1;

  logic [STORE_DEPTH-1:0][63:0] entry;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [1:0]                   stored;
  logic                         store_empty;
  logic                         output_valid;
  logic [63:0]                  output_data;
  logic                         take;
  logic                         pop;
  logic [1:0]                   stored_held;
  logic [1:0]                   stored_popped;

  // det_tready reaches only the output register enable and the store's pop,
  // so that it keeps its port budget.
  assign take = !output_valid | (det_tready & port_open);
  assign pop = take & !store_empty;

  // prepare the store's next count for both pop outcomes
  assign stored_held = stored + {1'b0, push};
  assign stored_popped = stored_held - 2'd1;

  // write pushes into the store
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_word;

    zfe_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(index))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= detection;
    end

    assign entry[index] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      store_empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= pop ? stored_popped : stored_held;
      store_empty <= pop ? (stored_popped == 2'd0) : (stored_held == 2'd0);
    end
  end

  // refill the output register from the head of the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (take) begin
      output_valid <= !store_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      output_data <= entry[read_pointer];
    end
  end

  // The issue rule leaves room for every detection, counting the output
  // register as an entry.
  // Arm the assertions once reset has acted, because a random start can
  // hold any state before it. The register serves only the assertions.
  // Each check also rests while the top is in test mode or its reset pin is
  // low, because scan data leaves any state and a test is left only through
  // a reset that acts on the units while rst_n is still low. The checks read
  // both from zfe by name, because a port, even one that only assertions
  // read, changes synthesis's mapping of the top.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed & rst_n & push) begin
      assert (zfe.test_mode | !zfe.sync_rst_n | ((stored < 2'(STORE_DEPTH)) | pop));
    end
  end

  assign count = 3'(stored) + 3'(output_valid);

  assign det_tdata = output_data;
  assign det_tvalid = output_valid & port_open;
  assign det_tlast = det_tvalid;

endmodule
