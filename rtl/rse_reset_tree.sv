// Reset synchronizer and pipelined synchronous reset tree of the engine.
module rse_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ports_open,
  output logic       rst_hub,
  output logic       rst_ray_path,
  output logic       rst_corner,
  output logic [7:0] rst_tile
);

  logic reset_released;
  logic rst_root;

  // SYNCHRONIZER
  // Let F be the first edge that samples rst_n low. The synchronizer's output
  // falls at edge F+1, the root rises at F+2 and the branches at F+3, so the
  // registers behind them reset at edge F+4. ports_open is the synchronizer's
  // output: a ready register that it clears is sampled 0 from edge F+3, so a
  // transfer taken up to edge F+2 is processed at F+3, before the reset acts.
  rse_sync u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(reset_released)
  );

  assign ports_open = reset_released;

  // ROOT
  always_ff @(posedge clk) begin
    rst_root <= !reset_released;
  end

  // BRANCHES
  // Each branch register stands beside the logic it resets, so the wire from
  // the root is the only delay in that stage.
  always_ff @(posedge clk) begin
    rst_hub <= rst_root;
    rst_ray_path <= rst_root;
    rst_corner <= rst_root;
    rst_tile <= {8{rst_root}};
  end

endmodule
