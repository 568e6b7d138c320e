// Clock gate and lane enables of one tile.
module rse_tile_clock
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,
  input  logic [LANES-1:0] lane_mask,
  output logic             tile_clk,
  output logic [LANES-1:0] lane_en
);

  // GATE ENABLE
  // The run bit crosses the spine in a stage of its own, so the enable
  // register beside the gate sees only local logic.
  logic run_local;
  logic gate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_local <= 1'b0;
    end else begin
      run_local <= run;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst || run_local;
  end

  rse_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // LANE ENABLES
  always_ff @(posedge tile_clk) begin
    if (rst) begin
      lane_en <= '1;
    end else begin
      lane_en <= lane_mask;
    end
  end

endmodule
