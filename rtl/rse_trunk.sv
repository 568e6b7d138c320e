// Ray trunk to the tiles, three register stages on every path.
module rse_trunk
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                pipe_clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // stage 11 and 12 flags
  input  logic                                sent_next,
  input  logic                                sent,
  input  logic                                first,
  input  logic                                last,

  // stage 12 data, transmit gains at stage 14
  input  logic [31:0]                         phasor,
  input  logic [95:0]                         rx_gain_lo,
  input  logic [95:0]                         rx_gain_hi,
  input  logic [24*LANES-1:0]                 tx_gain,

  // tiles
  output logic [TILES-1:0]                    tile_valid_next,
  output logic [TILES-1:0]                    tile_valid,
  output logic [TILES-1:0]                    tile_first,
  output logic [TILES-1:0]                    tile_last,
  output logic [TILES-1:0][31:0]              tile_phasor,
  output logic [TILES-1:0][23:0]              tile_rx_gain,
  output logic [TILES-1:0][24*LANES-1:0]      tile_tx_gain
);

  // Tiles 2 and 3 stand east of the tap buffers and form the east arm; the
  // other six form the west arm.
  localparam int ARMS = 2;
  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam logic [TILES-1:0] EAST_TILES = 8'b0000_1100;

  logic                     hub_valid_next;
  logic                     hub_valid;
  logic                     hub_first;
  logic                     hub_last;
  logic [31:0]              hub_phasor;
  logic [95:0]              hub_rx_gain_lo;
  logic [95:0]              hub_rx_gain_hi;
  logic [24*LANES-1:0]      hub_tx_gain;

  // FIRST STAGE, AT THE HUB
  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid_next <= 1'b0;
      hub_valid <= 1'b0;
    end else begin
      hub_valid_next <= sent_next;
      hub_valid <= sent;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      hub_first <= 1'b0;
      hub_last <= 1'b0;
    end else begin
      hub_first <= first;
      hub_last <= last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    hub_phasor <= phasor;
    hub_rx_gain_lo <= rx_gain_lo;
    hub_rx_gain_hi <= rx_gain_hi;
    hub_tx_gain <= tx_gain;
  end

  // SECOND AND THIRD STAGES, ONE SET PER ARM
  for (genvar a = 0; a < ARMS; a++) begin : g_arm
    logic                   enable;
    logic                   arm_clk;
    logic                   middle_valid_next;
    logic                   middle_valid;
    logic                   middle_first;
    logic                   middle_last;
    logic [31:0]            middle_phasor;
    logic [24*LANES-1:0]    middle_tx_gain;
    logic                   valid_next;
    logic                   valid;
    logic                   arm_first;
    logic                   arm_last;
    logic [31:0]            arm_phasor;
    logic [24*LANES-1:0]    arm_tx_gain;

    // The arm clocks the phasor at stages 14 and 15 and the transmit gains
    // two edges later, so its gate opens from stage 12 through stage 15.
    always_ff @(posedge clk) begin
      if (rst) begin
        enable <= 1'b1;
      end else begin
        enable <= sent || hub_valid || middle_valid || valid;
      end
    end

    rse_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(arm_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        middle_valid_next <= 1'b0;
        middle_valid <= 1'b0;
        valid_next <= 1'b0;
        valid <= 1'b0;
      end else begin
        middle_valid_next <= hub_valid_next;
        middle_valid <= hub_valid;
        valid_next <= middle_valid_next;
        valid <= middle_valid;
      end
    end

    always_ff @(posedge arm_clk) begin
      if (rst) begin
        middle_first <= 1'b0;
        middle_last <= 1'b0;
        arm_first <= 1'b0;
        arm_last <= 1'b0;
      end else begin
        middle_first <= hub_first;
        middle_last <= hub_last;
        arm_first <= middle_first;
        arm_last <= middle_last;
      end
    end

    always_ff @(posedge arm_clk) begin
      middle_phasor <= hub_phasor;
      middle_tx_gain <= hub_tx_gain;
      arm_phasor <= middle_phasor;
      arm_tx_gain <= middle_tx_gain;
    end
  end

  // RECEIVE GAINS AND TILE PORTS
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    localparam int ARM = EAST_TILES[k] ? EAST : WEST;

    logic [23:0] middle_rx_gain;
    logic [23:0] arm_rx_gain;

    // tiles 0 to 3 take entries of the low receive gain word, 4 to 7 of the high
    if (k < TILES / 2) begin : g_rx_low
      always_ff @(posedge g_arm[ARM].arm_clk) begin
        middle_rx_gain <= hub_rx_gain_lo[24*k +: 24];
      end
    end else begin : g_rx_high
      always_ff @(posedge g_arm[ARM].arm_clk) begin
        middle_rx_gain <= hub_rx_gain_hi[24*(k-TILES/2) +: 24];
      end
    end

    always_ff @(posedge g_arm[ARM].arm_clk) begin
      arm_rx_gain <= middle_rx_gain;
    end

    assign tile_valid_next[k] = g_arm[ARM].valid_next;
    assign tile_valid[k] = g_arm[ARM].valid;
    assign tile_first[k] = g_arm[ARM].arm_first;
    assign tile_last[k] = g_arm[ARM].arm_last;
    assign tile_phasor[k] = g_arm[ARM].arm_phasor;
    assign tile_rx_gain[k] = arm_rx_gain;
    assign tile_tx_gain[k] = g_arm[ARM].arm_tx_gain;
  end

endmodule
