// Sizes and codes shared by the engine and its tiles.
package rse_pkg;

  // SIZING
  localparam int LANES = 4;                 // transmit antennas served per tile
  localparam int TILES = 8;                 // receive antennas
  localparam int MAX_RAYS = 512;
  localparam int MAX_CLUSTERS = 32;
  localparam int MIN_CLUSTER_RAYS = 8;

  // CONFIGURATION STREAM
  localparam logic [7:0] TAG_HEADER = 8'hA5;
  localparam logic [7:0] TAG_DATA = 8'h5A;
  localparam logic [3:0] OP_TABLE = 4'd1;
  localparam logic [3:0] OP_REGISTER = 4'd2;

  // TABLES
  localparam logic [3:0] TABLE_RAY_EVEN = 4'd0;
  localparam logic [3:0] TABLE_RAY_ODD = 4'd1;
  localparam logic [3:0] TABLE_TX_GAIN = 4'd2;
  localparam logic [3:0] TABLE_RX_GAIN_LO = 4'd3;
  localparam logic [3:0] TABLE_RX_GAIN_HI = 4'd4;

  // REGISTERS
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_RAY_COUNT = 4'd1;
  localparam logic [3:0] REG_TILE_MASK = 4'd2;
  localparam logic [3:0] REG_LANE_MASK = 4'd3;
  localparam logic [3:0] REG_STATUS_CLEAR = 4'd4;

  // STATUS BITS
  localparam int STATUS_PACKET = 0;
  localparam int STATUS_CLUSTER = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_REFUSED = 3;

  // PORT TIMING
  localparam int READY_EDGE = 8;            // first edge after reset at which ports take transfers
  localparam int FIRST_READ_DELAY = 6;      // tick edge to the read of ray 0
  localparam int TILE_LATENCY = 7;          // tile input edge to tap word load
  localparam int TAP_READ_LATENCY = 3;

endpackage
