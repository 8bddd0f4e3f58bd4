// Cue stream port and packet decoder
module zfe_cue_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        port_open,

  // cue stream
  input  logic [63:0] cue_tdata,
  input  logic        cue_tlast,
  input  logic        cue_tvalid,
  output logic        cue_tready,

  // queue
  input  logic [3:0]  queue_count,
  input  logic        queue_pop,
  output logic        queue_write,
  output logic        queue_cue,
  output logic [103:0] queue_payload,

  // cue taken
  output logic        cue_taken,
  output logic        cue_activity
);

  import zfe_pkg::*;

  localparam logic [2:0] TYPE_CUE = CUE_HEADER[2:0];
  localparam logic [2:0] TYPE_CONFIG = CONFIG_HEADER[2:0];

  // stream register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        ready_reg;

  // open packet
  logic        packet_open;
  logic [2:0]  packet_type;
  logic [1:0]  packet_length;
  logic [47:0] config_header;
  logic        beat_clk;
  logic        header_clk;

  logic        handshake;
  logic        header;
  logic        take_cue;
  logic        take_config;
  logic [5:0]  window;
  logic [3:0]  count_next;

  assign handshake = cue_tvalid & cue_tready;

  // register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= handshake;
    end
  end

  // Load the beat whenever the port is ready, so that cue_tvalid keeps its
  // port budget and reaches no clock gate. The beat is read only with
  // beat_valid.
  zfe_scan_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (cue_tready),
    .scan_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cue_tdata;
    beat_last <= cue_tlast;
  end

  // A header always opens a packet, a payload beat extends the open one, and
  // the beat with tlast takes the packet only at its type's exact length.
  assign header = beat_data[63];
  assign take_cue = beat_valid & beat_last & header & (beat_data[62:60] == TYPE_CUE);
  assign take_config = beat_valid & beat_last & !header & packet_open & (packet_type == TYPE_CONFIG) & (packet_length == 2'd1);

  // follow the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_type <= 3'd0;
      packet_length <= 2'd0;
    end else if (beat_valid) begin
      if (header) begin
        packet_open <= !beat_last;
        packet_type <= beat_data[62:60];
        packet_length <= 2'd1;
      end else if (packet_open) begin
        packet_open <= !beat_last;
        if (packet_length != 2'd3) begin
          packet_length <= packet_length + 2'd1;
        end
      end
    end
  end

  // keep the configuration header for its payload
  zfe_scan_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_valid & header),
    .scan_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    config_header <= beat_data[47:0];
  end

  // clamp the window start
  assign window = (beat_data[59:54] > 6'(WINDOW_MAX)) ? 6'(WINDOW_MAX) : beat_data[59:54];

  // build the queue entry
  assign queue_write = take_cue | take_config;
  assign queue_cue = take_cue;
  assign queue_payload = take_cue ? {44'd0, beat_data[37:0], window, beat_data[53:38]} : {config_header, beat_data[59:28], beat_data[27:24], beat_data[19:0]};
  assign cue_taken = take_cue;

  // Ready counts the beat that can still arrive with tlast, because it is
  // written one cycle after its handshake.
  assign count_next = queue_count + {3'd0, queue_write} - {3'd0, queue_pop} + {3'd0, handshake & cue_tlast};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (count_next < 4'(CUE_QUEUE_DEPTH));
    end
  end

  assign cue_tready = ready_reg & port_open;
  assign cue_activity = beat_valid | cue_tvalid;

endmodule
