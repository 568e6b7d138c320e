// Configuration registers and sticky status bits.
module rse_cfg_registers
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [REG_STATUS_CLEAR:0] register_write,
  input  logic [9:0]       register_value,
  input  logic             enable_value,

  input  logic             packet_fault,
  input  logic             cluster_fault,
  input  logic             overrun,
  input  logic             refused,

  output logic             enable_next,
  output logic [9:0]       ray_count,
  output logic [TILES-1:0] tile_mask,
  output logic [LANES-1:0] lane_mask,
  output logic [3:0]       cfg_status
);

  logic enable;
  logic write_ctrl;
  logic write_ray_count;
  logic write_tile_mask;
  logic write_lane_mask;
  logic write_status_clear;

  assign write_ctrl = register_write[REG_CTRL];
  assign write_ray_count = register_write[REG_RAY_COUNT];
  assign write_tile_mask = register_write[REG_TILE_MASK];
  assign write_lane_mask = register_write[REG_LANE_MASK];
  assign write_status_clear = register_write[REG_STATUS_CLEAR];

  // A tick is judged against a write that lands at the same edge, so the
  // pass control sees the value ENABLE takes at the next edge.
  assign enable_next = write_ctrl ? enable_value : enable;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      ray_count <= 10'(MAX_RAYS);
      tile_mask <= '1;
      lane_mask <= '1;
    end else begin
      enable <= enable_next;

      if (write_ray_count) begin
        ray_count <= register_value;
      end

      if (write_tile_mask) begin
        tile_mask <= register_value[TILES-1:0];
      end

      if (write_lane_mask) begin
        lane_mask <= register_value[LANES-1:0];
      end
    end
  end

  // STATUS
  logic [3:0] status_set;
  logic [3:0] status_clear;

  always_comb begin
    status_set = '0;
    status_set[STATUS_PACKET] = packet_fault;
    status_set[STATUS_CLUSTER] = cluster_fault;
    status_set[STATUS_OVERRUN] = overrun;
    status_set[STATUS_REFUSED] = refused;
  end

  assign status_clear = write_status_clear ? register_value[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_status <= '0;
    end else begin
      cfg_status <= (cfg_status & ~status_clear) | status_set;
    end
  end

endmodule
