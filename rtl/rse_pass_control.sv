// Tick judging, pass window, shadow registers and tap buffer bank of a pass.
module rse_pass_control
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             ports_open,

  input  logic             tick,
  output logic             cfg_tready,

  input  logic             enable_next,
  input  logic             tables_loaded,
  input  logic [9:0]       ray_count,
  input  logic [TILES-1:0] tile_mask,
  input  logic [LANES-1:0] lane_mask,

  input  logic             cluster_end,
  input  logic             pass_done,
  input  logic             pass_bad,
  input  logic [5:0]       pass_clusters,

  output logic             overrun,
  output logic             refused,
  output logic             cluster_fault,

  output logic             window,
  output logic             pass_start,
  output logic [9:0]       shadow_ray_count,
  output logic [TILES-1:0] shadow_tile_mask,
  output logic [LANES-1:0] shadow_lane_mask,
  output logic [TILES-1:0] tile_run,

  output logic             bank_swap,
  output logic             bank,
  output logic [5:0]       bank_clusters
);

  // A cluster end at edge c has its last tap word written at edge c+17.
  localparam logic [4:0] WRITE_DRAIN = 5'd17;

  // PORT READINESS
  // The branch reset falls at edge 4 after reset ends, so these three
  // registers rise at edges 5, 6 and 7: cfg_tready is sampled high at edge 8
  // and a tick is taken from edge 8 on.
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // TICK
  logic tick_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_sampled <= 1'b0;
    end else begin
      tick_sampled <= tick && settle[2];
    end
  end

  // JUDGING
  logic start;
  logic ending;
  logic bad_seen;

  assign start = tick_sampled && !window && enable_next && tables_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
      refused <= 1'b0;
      cluster_fault <= 1'b0;
    end else begin
      overrun <= tick_sampled && window;
      refused <= tick_sampled && !window && enable_next && !tables_loaded;
      cluster_fault <= ending && (bad_seen || (pass_done && pass_bad));
    end
  end

  // PASS END
  // The window closes at the later of the pass_done edge and the last tap
  // write, which follows the last cluster end by a fixed count.
  logic [4:0] write_drain;
  logic       done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_drain <= '0;
    end else if (cluster_end) begin
      write_drain <= WRITE_DRAIN;
    end else if (write_drain != '0) begin
      write_drain <= write_drain - 5'd1;
    end
  end

  assign ending = window && (pass_done || done_seen) && !cluster_end && (write_drain <= 5'd1);

  // The cluster error is set at the window end, which may follow pass_done
  // by up to the write drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
      bad_seen <= 1'b0;
    end else begin
      done_seen <= window && !ending && (done_seen || pass_done);
      bad_seen <= window && !ending && (bad_seen || (pass_done && pass_bad));
    end
  end

  // WINDOW AND READY
  // cfg_tready also falls with ports_open, at edge F+2 after rst_n is first
  // sampled low at F, so that every beat it takes is processed at F+3 at the
  // latest, one edge before the parser resets.
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 1'b0;
      cfg_tready <= 1'b0;
    end else begin
      window <= start || (window && !ending);
      cfg_tready <= ports_open && settle[1] && !start && !(window && !ending);
    end
  end

  // PASS START
  // Beats accepted up to the edge after the tick reach the registers two
  // edges later, so the shadows are loaded three edges after the window opens.
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      pass_start <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start};
      pass_start <= start_delay[2];
    end
  end

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_ray_count <= 10'(MAX_RAYS);
      shadow_tile_mask <= '1;
      shadow_lane_mask <= '1;
      tile_run <= '0;
    end else if (start_delay[2]) begin
      shadow_ray_count <= ray_count;
      shadow_tile_mask <= tile_mask;
      shadow_lane_mask <= lane_mask;
      tile_run <= tile_mask;
    end else if (ending) begin
      tile_run <= '0;
    end
  end

  // TAP BUFFER BANK
  logic       last_pass_clean;
  logic [5:0] last_pass_clusters;
  logic       swap;

  assign swap = start && last_pass_clean;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pass_clean <= 1'b0;
      last_pass_clusters <= '0;
      bank_swap <= 1'b0;
      bank <= 1'b0;
      bank_clusters <= '0;
    end else begin
      if (pass_done) begin
        last_pass_clean <= !pass_bad;
        last_pass_clusters <= pass_clusters;
      end

      bank_swap <= swap;

      if (swap) begin
        bank <= !bank;
        bank_clusters <= last_pass_clusters;
      end
    end
  end

endmodule
