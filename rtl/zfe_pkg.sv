// Honeyeater-ZFE sizes
package zfe_pkg;

  // lanes and scan chains
  localparam int LANES = 5;
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 30;
  localparam int SCAN_PORTS = 6 * PART_CHAINS + TOP_CHAINS;

  // cube and cue sizes
  localparam int CHANNELS = 12;
  localparam int PARTITIONS = 6;
  localparam int CHIRPS = 64;
  localparam int GATES = 64;
  localparam int BINS = 16;
  localparam int ANGLE_BINS = 16;
  localparam int WINDOW = 4;
  localparam int WINDOW_MAX = 60;
  localparam int ITEMS = 128;

  // queues
  localparam int CUE_QUEUE_DEPTH = 8;
  localparam int DET_FIFO_DEPTH = 4;
  localparam int HIT_HISTORY = 32;

  // packet marks
  localparam logic [3:0] CUE_HEADER = 4'b1001;
  localparam logic [3:0] CONFIG_HEADER = 4'b1010;

endpackage
