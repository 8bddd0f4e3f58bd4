// Detection FIFO and stream port
module zfe_det_fifo (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [DET_FIFO_DEPTH-1:0][63:0] entry;
  logic                            head_valid;
  logic                            pop;
  logic [2:0]                      slot;
  logic [2:0]                      count_next;

  assign pop = det_tvalid & det_tready;

  // Entries move towards the head, so the port is driven by entry 0.
  assign slot = count - {2'd0, pop};
  assign count_next = slot + {2'd0, push};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DET_FIFO_DEPTH; k++) begin
      if (push & (slot == 3'(k))) begin
        entry[k] <= detection;
      end else if (pop & (k < DET_FIFO_DEPTH - 1)) begin
        entry[k] <= entry[(k + 1) % DET_FIFO_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= (count_next != 3'd0);
    end
  end

  // The issue rule leaves room for every detection.
  always_ff @(posedge clk) begin
    if (rst_n & push) begin
      assert (slot < 3'(DET_FIFO_DEPTH));
    end
  end

  assign det_tdata = entry[0];
  assign det_tvalid = head_valid & port_open;
  assign det_tlast = det_tvalid;

endmodule
