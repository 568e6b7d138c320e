// Pipelined return chains that carry the tile words along the spine to the tap writer.
module rse_return_chain
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   window,
  input  logic [TILES-1:0][127:0] tile_word,
  input  logic [TILES-1:0]       tile_valid,
  output logic [127:0]           west_word,
  output logic [127:0]           east_word
);

  // Both chains load their words at the tap_valid edge and then move one
  // stage an edge toward the inner corner. The east chain loads six edges
  // later, so its two words follow the six of the west chain.
  localparam int EAST_DELAY = 6;

  // GATE ENABLES
  logic window_west;
  logic window_east;
  logic enable_west;
  logic enable_east;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_west <= 1'b0;
      window_east <= 1'b0;
    end else begin
      window_west <= window;
      window_east <= window;
    end
  end

  always_ff @(posedge clk) begin
    enable_west <= rst || window_west;
    enable_east <= rst || window_east;
  end

  logic clk_west;
  logic clk_east;

  rse_clock_gate u_gate_west (
    .clk(clk),
    .enable(enable_west),
    .test_enable(scan_en),
    .gated_clk(clk_west)
  );

  rse_clock_gate u_gate_east (
    .clk(clk),
    .enable(enable_east),
    .test_enable(scan_en),
    .gated_clk(clk_east)
  );

  // WEST CHAIN
  // Stages from the far end in the order of the tiles along the spine:
  // u_tile_4, u_tile_5, u_tile_6, u_tile_0, u_tile_7, u_tile_1 (west to
  // east), so that each word crosses every point of the spine once.
  logic [127:0] stage_tile_4;
  logic [127:0] stage_tile_5;
  logic [127:0] stage_tile_6;
  logic [127:0] stage_tile_0;
  logic [127:0] stage_tile_7;
  logic [127:0] stage_tile_1;

  always_ff @(posedge clk_west) begin
    stage_tile_4 <= tile_word[4];
    stage_tile_5 <= tile_valid[5] ? tile_word[5] : stage_tile_4;
    stage_tile_6 <= tile_valid[6] ? tile_word[6] : stage_tile_5;
    stage_tile_0 <= tile_valid[0] ? tile_word[0] : stage_tile_6;
    stage_tile_7 <= tile_valid[7] ? tile_word[7] : stage_tile_0;
    stage_tile_1 <= tile_valid[1] ? tile_word[1] : stage_tile_7;
  end

  assign west_word = stage_tile_1;

  // EAST CHAIN
  // Stages from the far end: u_tile_3, u_tile_2.
  logic [EAST_DELAY-1:0] east_load;
  logic [127:0]          stage_tile_3;
  logic [127:0]          stage_tile_2;

  always_ff @(posedge clk_east) begin
    if (rst) begin
      east_load <= '0;
    end else begin
      east_load <= {east_load[EAST_DELAY-2:0], tile_valid[2]};
    end
  end

  always_ff @(posedge clk_east) begin
    stage_tile_3 <= tile_word[3];
    stage_tile_2 <= east_load[EAST_DELAY-1] ? tile_word[2] : stage_tile_3;
  end

  assign east_word = stage_tile_2;

endmodule
