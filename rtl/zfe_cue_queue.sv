// Cue and configuration queue
module zfe_cue_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         write,
  input  logic         write_cue,
  input  logic [103:0] write_payload,

  input  logic         pop,
  output logic         head_valid,
  output logic         head_cue,
  output logic [103:0] head_payload,

  output logic [3:0]   count,
  output logic [3:0]   cue_count
);

  import zfe_pkg::*;

  logic [CUE_QUEUE_DEPTH-1:0]        entry_cue;
  logic [CUE_QUEUE_DEPTH-1:0][103:0] entry_payload;
  logic [2:0]                        head;
  logic [2:0]                        tail;

  // store at the tail, each entry behind its own clock gate
  for (genvar index = 0; index < CUE_QUEUE_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic         stored_cue;
    logic [103:0] stored_payload;

    zfe_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (tail == 3'(index))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_cue <= write_cue;
      stored_payload <= write_payload;
    end

    assign entry_cue[index] = stored_cue;
    assign entry_payload[index] = stored_payload;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      cue_count <= 4'd0;
    end else begin
      if (write) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
      cue_count <= cue_count + {3'd0, write & write_cue} - {3'd0, pop & head_cue};
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_cue = entry_cue[head];
  assign head_payload = entry_payload[head];

endmodule
