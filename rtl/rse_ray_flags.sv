// Ray flags of pipeline stages 3 to 14 and the pass result at the tile edge.
module rse_ray_flags (
  input  logic       clk,
  input  logic       rst,

  // stage 2
  input  logic       ray_valid,
  input  logic       ray_sent,
  input  logic       ray_first,
  input  logic       ray_end,
  input  logic       ray_pass_last,
  input  logic       pass_bad_state,
  input  logic [5:0] pass_clusters_state,

  // later stages
  output logic       pipe_busy,      // a ray in stages 3 to 13
  output logic       phasor_sent,    // stage 10
  output logic       product_sent,   // stage 11
  output logic       scaled_sent,    // stage 12
  output logic       hub_sent,       // stage 13
  output logic       scaled_first,   // stage 12
  output logic       scaled_end,     // stage 12

  // control block, sampled at the tile edge
  output logic       cluster_end,
  output logic [4:0] cluster_index,
  output logic       pass_done,
  output logic       pass_bad,
  output logic [5:0] pass_clusters
);

  logic [13:3] valid;
  logic [13:3] sent;
  logic [12:3] first;
  logic [14:3] last_of_cluster;
  logic [14:3] pass_last;
  logic [4:0]  clusters_sent;

  // FLAG PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sent <= '0;
      first <= '0;
      last_of_cluster <= '0;
      pass_last <= '0;
    end else begin
      valid <= {valid[12:3], ray_valid};
      sent <= {sent[12:3], ray_sent};
      first <= {first[11:3], ray_first};
      last_of_cluster <= {last_of_cluster[13:3], ray_end};
      pass_last <= {pass_last[13:3], ray_pass_last};
    end
  end

  assign pipe_busy = |valid[13:3];
  assign phasor_sent = sent[10];
  assign product_sent = sent[11];
  assign scaled_sent = sent[12];
  assign hub_sent = sent[13];
  assign scaled_first = first[12];
  assign scaled_end = last_of_cluster[12];

  // PASS RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_end <= 1'b0;
      cluster_index <= '0;
      clusters_sent <= '0;
      pass_done <= 1'b0;
      pass_bad <= 1'b0;
      pass_clusters <= '0;
    end else begin
      cluster_end <= last_of_cluster[14];
      pass_done <= pass_last[14];
      if (last_of_cluster[14]) begin
        cluster_index <= clusters_sent;
        clusters_sent <= clusters_sent + 5'd1;
      end
      if (pass_last[14]) begin
        clusters_sent <= '0;
        pass_bad <= pass_bad_state;
        pass_clusters <= pass_clusters_state;
      end
    end
  end

endmodule
