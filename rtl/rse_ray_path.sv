// Ray pipeline of the top, from the sequencer to the tile inputs.
module rse_ray_path
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // pass control
  input  logic                                pass_start,
  input  logic [9:0]                          ray_count,

  // configuration writes
  input  logic                                table_write,
  input  logic [2:0]                          table_select,
  input  logic [7:0]                          table_address,
  input  logic [127:0]                        table_data,

  // table memories
  output logic                                ray_even_enable,
  output logic                                ray_even_write,
  output logic [7:0]                          ray_even_address,
  output logic [127:0]                        ray_even_write_data,
  input  logic [127:0]                        ray_even_read_data,
  output logic                                ray_odd_enable,
  output logic                                ray_odd_write,
  output logic [7:0]                          ray_odd_address,
  output logic [127:0]                        ray_odd_write_data,
  input  logic [127:0]                        ray_odd_read_data,
  output logic                                tx_gain_enable,
  output logic                                tx_gain_write,
  output logic [7:0]                          tx_gain_address,
  output logic [127:0]                        tx_gain_write_data,
  input  logic [127:0]                        tx_gain_read_data,
  output logic                                rx_gain_lo_enable,
  output logic                                rx_gain_lo_write,
  output logic [7:0]                          rx_gain_lo_address,
  output logic [127:0]                        rx_gain_lo_write_data,
  input  logic [127:0]                        rx_gain_lo_read_data,
  output logic                                rx_gain_hi_enable,
  output logic                                rx_gain_hi_write,
  output logic [7:0]                          rx_gain_hi_address,
  output logic [127:0]                        rx_gain_hi_write_data,
  input  logic [127:0]                        rx_gain_hi_read_data,

  // tiles
  output logic [TILES-1:0]                    tile_valid_next,
  output logic [TILES-1:0]                    tile_valid,
  output logic [TILES-1:0]                    tile_first,
  output logic [TILES-1:0]                    tile_last,
  output logic [TILES-1:0][31:0]              tile_phasor,
  output logic [TILES-1:0][23:0]              tile_rx_gain,
  output logic [TILES-1:0][24*LANES-1:0]      tile_tx_gain,

  // pass result
  output logic                                cluster_end,
  output logic [4:0]                          cluster_index,
  output logic                                pass_done,
  output logic                                pass_bad,
  output logic [5:0]                          pass_clusters
);

  logic                 pipe_enable;
  logic                 pipe_clk;
  logic                 issue_valid;
  logic [8:0]           issue_index;
  logic                 read_valid;
  logic                 read_odd;
  logic                 word_valid;
  logic                 word_odd;
  logic                 word_last;
  logic [127:0]         ray_word;
  logic                 ray_valid;
  logic                 ray_sent;
  logic                 ray_first;
  logic                 ray_end;
  logic                 ray_pass_last;
  logic                 pass_bad_state;
  logic [5:0]           pass_clusters_state;
  logic                 pipe_busy;
  logic                 phasor_sent;
  logic                 product_sent;
  logic                 scaled_sent;
  logic                 hub_sent;
  logic                 scaled_first;
  logic                 scaled_end;
  logic [31:0]          phasor;
  logic [15:0]          phasor_amplitude;
  logic [7:0]           phasor_departure_bin;
  logic [7:0]           phasor_arrival_bin;
  logic [31:0]          scaled;
  logic [7:0]           scaled_departure_bin;
  logic [95:0]          rx_gain_lo;
  logic [95:0]          rx_gain_hi;
  logic [24*LANES-1:0]  tx_gain;

  // PIPELINE CLOCK GATE
  // Open from the pass start pulse until the last ray has left stage 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_enable <= 1'b1;
    end else begin
      pipe_enable <= pass_start || issue_valid || read_valid || word_valid || ray_valid || pipe_busy;
    end
  end

  rse_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // SEQUENCER
  rse_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .pass_start(pass_start),
    .ray_count(ray_count),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .read_valid(read_valid),
    .read_odd(read_odd),
    .word_valid(word_valid),
    .word_odd(word_odd),
    .word_last(word_last)
  );

  // RAY TABLES
  rse_ray_fetch u_ray_fetch (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .read_valid(read_valid),
    .read_odd(read_odd),
    .word_valid(word_valid),
    .word_odd(word_odd),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_data(table_data),
    .ray_even_enable(ray_even_enable),
    .ray_even_write(ray_even_write),
    .ray_even_address(ray_even_address),
    .ray_even_write_data(ray_even_write_data),
    .ray_even_read_data(ray_even_read_data),
    .ray_odd_enable(ray_odd_enable),
    .ray_odd_write(ray_odd_write),
    .ray_odd_address(ray_odd_address),
    .ray_odd_write_data(ray_odd_write_data),
    .ray_odd_read_data(ray_odd_read_data),
    .ray_word(ray_word)
  );

  // CLUSTER RULE AND RAY FLAGS
  rse_cluster_rule u_cluster_rule (
    .clk(clk),
    .rst(rst),
    .pass_start(pass_start),
    .word_valid(word_valid),
    .word_last(word_last),
    .word_end(ray_word[96]),
    .ray_valid(ray_valid),
    .ray_sent(ray_sent),
    .ray_first(ray_first),
    .ray_end(ray_end),
    .ray_pass_last(ray_pass_last),
    .pass_bad(pass_bad_state),
    .pass_clusters(pass_clusters_state)
  );

  rse_ray_flags u_ray_flags (
    .clk(clk),
    .rst(rst),
    .ray_valid(ray_valid),
    .ray_sent(ray_sent),
    .ray_first(ray_first),
    .ray_end(ray_end),
    .ray_pass_last(ray_pass_last),
    .pass_bad_state(pass_bad_state),
    .pass_clusters_state(pass_clusters_state),
    .pipe_busy(pipe_busy),
    .phasor_sent(phasor_sent),
    .product_sent(product_sent),
    .scaled_sent(scaled_sent),
    .hub_sent(hub_sent),
    .scaled_first(scaled_first),
    .scaled_end(scaled_end),
    .cluster_end(cluster_end),
    .cluster_index(cluster_index),
    .pass_done(pass_done),
    .pass_bad(pass_bad),
    .pass_clusters(pass_clusters)
  );

  // PHASOR AND SCALING
  rse_phasor u_phasor (
    .pipe_clk(pipe_clk),
    .phase(ray_word[31:0]),
    .amplitude(ray_word[79:64]),
    .departure_bin(ray_word[87:80]),
    .arrival_bin(ray_word[95:88]),
    .phasor(phasor),
    .phasor_amplitude(phasor_amplitude),
    .phasor_departure_bin(phasor_departure_bin),
    .phasor_arrival_bin(phasor_arrival_bin)
  );

  rse_scale u_scale (
    .pipe_clk(pipe_clk),
    .phasor(phasor),
    .amplitude(phasor_amplitude),
    .departure_bin(phasor_departure_bin),
    .scaled(scaled),
    .scaled_departure_bin(scaled_departure_bin)
  );

  // GAIN TABLES
  rse_gain_fetch u_gain_fetch (
    .pipe_clk(pipe_clk),
    .rx_address_valid(phasor_sent),
    .rx_address(phasor_arrival_bin),
    .rx_read_valid(product_sent),
    .tx_address_valid(scaled_sent),
    .tx_address(scaled_departure_bin),
    .tx_read_valid(hub_sent),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_data(table_data),
    .tx_gain_enable(tx_gain_enable),
    .tx_gain_write(tx_gain_write),
    .tx_gain_address(tx_gain_address),
    .tx_gain_write_data(tx_gain_write_data),
    .tx_gain_read_data(tx_gain_read_data),
    .rx_gain_lo_enable(rx_gain_lo_enable),
    .rx_gain_lo_write(rx_gain_lo_write),
    .rx_gain_lo_address(rx_gain_lo_address),
    .rx_gain_lo_write_data(rx_gain_lo_write_data),
    .rx_gain_lo_read_data(rx_gain_lo_read_data),
    .rx_gain_hi_enable(rx_gain_hi_enable),
    .rx_gain_hi_write(rx_gain_hi_write),
    .rx_gain_hi_address(rx_gain_hi_address),
    .rx_gain_hi_write_data(rx_gain_hi_write_data),
    .rx_gain_hi_read_data(rx_gain_hi_read_data),
    .rx_gain_lo(rx_gain_lo),
    .rx_gain_hi(rx_gain_hi),
    .tx_gain(tx_gain)
  );

  // TRUNK
  rse_trunk u_trunk (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst(rst),
    .scan_en(scan_en),
    .sent_next(product_sent),
    .sent(scaled_sent),
    .first(scaled_first),
    .last(scaled_end),
    .phasor(scaled),
    .rx_gain_lo(rx_gain_lo),
    .rx_gain_hi(rx_gain_hi),
    .tx_gain(tx_gain),
    .tile_valid_next(tile_valid_next),
    .tile_valid(tile_valid),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_phasor(tile_phasor),
    .tile_rx_gain(tile_rx_gain),
    .tile_tx_gain(tile_tx_gain)
  );

  // CHECKS
  // Checks start after a reset that lasted four edges, so that a random
  // power-up state, in which the reset tree itself starts at random, cannot
  // trip them. Synthesis drops these registers with the checks.
  bit [3:0] reset_history = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end


  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      pass_start_when_idle: assert (!(pass_start && (issue_valid || read_valid || word_valid || ray_valid || pipe_busy)));
    end
  end

  // The pipeline registers hold while the gate is closed, which is two edges
  // after the enable terms fall.
  pipe_steady: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    $past(!rst && !(pass_start || issue_valid || read_valid || word_valid || ray_valid || pipe_busy), 2) && !$past(scan_en)
      |-> $stable({phasor, phasor_amplitude, phasor_departure_bin, phasor_arrival_bin, scaled, scaled_departure_bin, rx_gain_lo, rx_gain_hi, tx_gain})
  );

endmodule
