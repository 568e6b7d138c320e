// The tile with bit 0 of each tap field left off its ports.
module rse_tile_compared
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                ray_valid_next,
  input  logic                ray_valid,
  input  logic                ray_first,
  input  logic                ray_last,
  input  logic [31:0]         ray_phasor,
  input  logic [23:0]         ray_rx_gain,
  input  logic [24*LANES-1:0] ray_tx_gain,
  input  logic [LANES-1:0]    lane_en,
  output logic [15:1]         tap_field_0,
  output logic [15:1]         tap_field_1,
  output logic [15:1]         tap_field_2,
  output logic [15:1]         tap_field_3,
  output logic [15:1]         tap_field_4,
  output logic [15:1]         tap_field_5,
  output logic [15:1]         tap_field_6,
  output logic [15:1]         tap_field_7,
  output logic                tap_valid,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic [127:0] tap_word;

  rse_tile u_tile (
    .clk(clk),
    .rst(rst),
    .ray_valid_next(ray_valid_next),
    .ray_valid(ray_valid),
    .ray_first(ray_first),
    .ray_last(ray_last),
    .ray_phasor(ray_phasor),
    .ray_rx_gain(ray_rx_gain),
    .ray_tx_gain(ray_tx_gain),
    .lane_en(lane_en),
    .tap_word(tap_word),
    .tap_valid(tap_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FIELDS WITHOUT BIT 0
  assign tap_field_0 = tap_word[15:1];
  assign tap_field_1 = tap_word[31:17];
  assign tap_field_2 = tap_word[47:33];
  assign tap_field_3 = tap_word[63:49];
  assign tap_field_4 = tap_word[79:65];
  assign tap_field_5 = tap_word[95:81];
  assign tap_field_6 = tap_word[111:97];
  assign tap_field_7 = tap_word[127:113];

endmodule
