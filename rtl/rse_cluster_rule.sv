// Cluster rule of a pass, applied to each ray word in stage 2.
module rse_cluster_rule
  import rse_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       pass_start,

  // stage 1
  input  logic       word_valid,
  input  logic       word_last,     // last ray of the pass
  input  logic       word_end,      // cluster-end bit of the ray word

  // stage 2
  output logic       ray_valid,     // ray read, sent or left over
  output logic       ray_sent,
  output logic       ray_first,
  output logic       ray_end,       // counted cluster end
  output logic       ray_pass_last,

  // pass result, steady from the last ray's stage 2 to the next pass start
  output logic       pass_bad,
  output logic [5:0] pass_clusters
);

  logic [3:0] spacing;              // rays since the last counted end, held at 8
  logic       first_pending;
  logic       pass_full;
  logic       end_marked;
  logic       end_allowed;
  logic       end_counted;

  assign pass_full = (pass_clusters == 6'(MAX_CLUSTERS));
  assign end_marked = word_end || word_last;
  assign end_allowed = (pass_clusters == '0) || (spacing >= 4'(MIN_CLUSTER_RAYS));
  assign end_counted = word_valid && !pass_full && end_marked && end_allowed;

  // CLUSTER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_clusters <= '0;
      spacing <= '0;
      first_pending <= 1'b0;
      pass_bad <= 1'b0;
    end else if (pass_start) begin
      pass_clusters <= '0;
      spacing <= '0;
      first_pending <= 1'b1;
      pass_bad <= 1'b0;
    end else if (word_valid) begin
      if (pass_full || (end_marked && !end_allowed)) begin
        pass_bad <= 1'b1;
      end
      if (end_counted) begin
        pass_clusters <= pass_clusters + 6'd1;
        spacing <= 4'd1;
      end else if (spacing < 4'(MIN_CLUSTER_RAYS)) begin
        spacing <= spacing + 4'd1;
      end
      if (!pass_full) begin
        first_pending <= end_counted;
      end
    end
  end

  // STAGE 2 FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_valid <= 1'b0;
      ray_sent <= 1'b0;
      ray_first <= 1'b0;
      ray_end <= 1'b0;
      ray_pass_last <= 1'b0;
    end else begin
      ray_valid <= word_valid;
      ray_sent <= word_valid && !pass_full;
      ray_first <= word_valid && !pass_full && first_pending;
      ray_end <= end_counted;
      ray_pass_last <= word_valid && word_last;
    end
  end

endmodule
