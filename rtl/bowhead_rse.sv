// Ray-summation engine: tables, ray path, eight summation tiles and tap buffers.
module bowhead_rse
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_tvalid,
  output logic         cfg_tready,
  input  logic [63:0]  cfg_tdata,
  input  logic         cfg_tlast,
  output logic [3:0]   cfg_status,

  input  logic         tick,

  input  logic         tap_rd_en,
  input  logic [7:0]   tap_rd_addr,
  output logic [127:0] tap_rd_data,
  output logic         tap_rd_valid,
  output logic         tap_swap,
  output logic         tap_bank,
  output logic [5:0]   tap_clusters,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic             ports_open;
  logic             rst_hub;
  logic             rst_ray_path;
  logic             rst_corner;
  logic [TILES-1:0] rst_tile;

  rse_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .rst_hub(rst_hub),
    .rst_ray_path(rst_ray_path),
    .rst_corner(rst_corner),
    .rst_tile(rst_tile)
  );

  // CONFIGURATION
  logic         table_write;
  logic [2:0]   table_select;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic [REG_STATUS_CLEAR:0] register_write;
  logic [9:0]   register_value;
  logic         enable_value;
  logic         packet_fault;
  logic         tables_loaded;

  rse_cfg_parser u_cfg_parser (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .cfg_tdata(cfg_tdata),
    .cfg_tlast(cfg_tlast),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_data(table_data),
    .register_write(register_write),
    .register_value(register_value),
    .enable_value(enable_value),
    .packet_fault(packet_fault),
    .tables_loaded(tables_loaded)
  );

  logic             cluster_fault;
  logic             overrun;
  logic             refused;
  logic             enable_next;
  logic [9:0]       ray_count;
  logic [TILES-1:0] tile_mask;
  logic [LANES-1:0] lane_mask;

  rse_cfg_registers u_cfg_registers (
    .clk(clk),
    .rst(rst_hub),
    .register_write(register_write),
    .register_value(register_value),
    .enable_value(enable_value),
    .packet_fault(packet_fault),
    .cluster_fault(cluster_fault),
    .overrun(overrun),
    .refused(refused),
    .enable_next(enable_next),
    .ray_count(ray_count),
    .tile_mask(tile_mask),
    .lane_mask(lane_mask),
    .cfg_status(cfg_status)
  );

  // PASS CONTROL
  logic             cluster_end;
  logic [4:0]       cluster_index;
  logic             pass_done;
  logic             pass_bad;
  logic [5:0]       pass_clusters;
  logic             window;
  logic             pass_start;
  logic [9:0]       shadow_ray_count;
  logic [TILES-1:0] shadow_tile_mask;
  logic [LANES-1:0] shadow_lane_mask;
  logic [TILES-1:0] tile_run;
  logic             bank_swap;
  logic             bank;
  logic [5:0]       bank_clusters;

  rse_pass_control u_pass_control (
    .clk(clk),
    .rst(rst_hub),
    .ports_open(ports_open),
    .tick(tick),
    .cfg_tready(cfg_tready),
    .enable_next(enable_next),
    .tables_loaded(tables_loaded),
    .ray_count(ray_count),
    .tile_mask(tile_mask),
    .lane_mask(lane_mask),
    .cluster_end(cluster_end),
    .pass_done(pass_done),
    .pass_bad(pass_bad),
    .pass_clusters(pass_clusters),
    .overrun(overrun),
    .refused(refused),
    .cluster_fault(cluster_fault),
    .window(window),
    .pass_start(pass_start),
    .shadow_ray_count(shadow_ray_count),
    .shadow_tile_mask(shadow_tile_mask),
    .shadow_lane_mask(shadow_lane_mask),
    .tile_run(tile_run),
    .bank_swap(bank_swap),
    .bank(bank),
    .bank_clusters(bank_clusters)
  );

  // TABLE MEMORIES
  logic         ray_even_enable;
  logic         ray_even_write;
  logic [7:0]   ray_even_address;
  logic [127:0] ray_even_write_data;
  logic [127:0] ray_even_read_data;
  logic         ray_odd_enable;
  logic         ray_odd_write;
  logic [7:0]   ray_odd_address;
  logic [127:0] ray_odd_write_data;
  logic [127:0] ray_odd_read_data;
  logic         tx_gain_enable;
  logic         tx_gain_write;
  logic [7:0]   tx_gain_address;
  logic [127:0] tx_gain_write_data;
  logic [127:0] tx_gain_read_data;
  logic         rx_gain_lo_enable;
  logic         rx_gain_lo_write;
  logic [7:0]   rx_gain_lo_address;
  logic [127:0] rx_gain_lo_write_data;
  logic [127:0] rx_gain_lo_read_data;
  logic         rx_gain_hi_enable;
  logic         rx_gain_hi_write;
  logic [7:0]   rx_gain_hi_address;
  logic [127:0] rx_gain_hi_write_data;
  logic [127:0] rx_gain_hi_read_data;

  rse_sram_256x128 u_ray_even (
    .clk(clk),
    .enable(ray_even_enable),
    .write(ray_even_write),
    .address(ray_even_address),
    .write_data(ray_even_write_data),
    .read_data(ray_even_read_data)
  );

  rse_sram_256x128 u_ray_odd (
    .clk(clk),
    .enable(ray_odd_enable),
    .write(ray_odd_write),
    .address(ray_odd_address),
    .write_data(ray_odd_write_data),
    .read_data(ray_odd_read_data)
  );

  rse_sram_256x128 u_tx_gain (
    .clk(clk),
    .enable(tx_gain_enable),
    .write(tx_gain_write),
    .address(tx_gain_address),
    .write_data(tx_gain_write_data),
    .read_data(tx_gain_read_data)
  );

  rse_sram_256x128 u_rx_gain_lo (
    .clk(clk),
    .enable(rx_gain_lo_enable),
    .write(rx_gain_lo_write),
    .address(rx_gain_lo_address),
    .write_data(rx_gain_lo_write_data),
    .read_data(rx_gain_lo_read_data)
  );

  rse_sram_256x128 u_rx_gain_hi (
    .clk(clk),
    .enable(rx_gain_hi_enable),
    .write(rx_gain_hi_write),
    .address(rx_gain_hi_address),
    .write_data(rx_gain_hi_write_data),
    .read_data(rx_gain_hi_read_data)
  );

  // RAY PATH
  logic [TILES-1:0]                  tile_valid_next;
  logic [TILES-1:0]                  tile_valid;
  logic [TILES-1:0]                  tile_first;
  logic [TILES-1:0]                  tile_last;
  logic [TILES-1:0][31:0]            tile_phasor;
  logic [TILES-1:0][23:0]            tile_rx_gain;
  logic [TILES-1:0][24*LANES-1:0]    tile_tx_gain;

  rse_ray_path u_ray_path (
    .clk(clk),
    .rst(rst_ray_path),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .ray_count(shadow_ray_count),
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
    .tile_valid_next(tile_valid_next),
    .tile_valid(tile_valid),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_phasor(tile_phasor),
    .tile_rx_gain(tile_rx_gain),
    .tile_tx_gain(tile_tx_gain),
    .cluster_end(cluster_end),
    .cluster_index(cluster_index),
    .pass_done(pass_done),
    .pass_bad(pass_bad),
    .pass_clusters(pass_clusters)
  );

  // TILE CLOCKS
  logic [TILES-1:0]            tile_clk;
  logic [TILES-1:0][LANES-1:0] tile_lane_en;

  for (genvar k = 0; k < TILES; k++) begin : tile_clock
    rse_tile_clock u_clock (
      .clk(clk),
      .rst(rst_tile[k]),
      .scan_en(scan_en),
      .run(tile_run[k]),
      .lane_mask(shadow_lane_mask),
      .tile_clk(tile_clk[k]),
      .lane_en(tile_lane_en[k])
    );
  end

  // TILES
  logic [TILES-1:0][127:0] tile_tap_word;
  logic [TILES-1:0]        tile_tap_valid;
  logic [TILES-1:0][3:0]   tile_scan_out;

  rse_tile u_tile_0 (
    .clk(tile_clk[0]),
    .rst(rst_tile[0]),
    .ray_valid_next(tile_valid_next[0]),
    .ray_valid(tile_valid[0]),
    .ray_first(tile_first[0]),
    .ray_last(tile_last[0]),
    .ray_phasor(tile_phasor[0]),
    .ray_rx_gain(tile_rx_gain[0]),
    .ray_tx_gain(tile_tx_gain[0]),
    .lane_en(tile_lane_en[0]),
    .tap_word(tile_tap_word[0]),
    .tap_valid(tile_tap_valid[0]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[0])
  );

  rse_tile u_tile_1 (
    .clk(tile_clk[1]),
    .rst(rst_tile[1]),
    .ray_valid_next(tile_valid_next[1]),
    .ray_valid(tile_valid[1]),
    .ray_first(tile_first[1]),
    .ray_last(tile_last[1]),
    .ray_phasor(tile_phasor[1]),
    .ray_rx_gain(tile_rx_gain[1]),
    .ray_tx_gain(tile_tx_gain[1]),
    .lane_en(tile_lane_en[1]),
    .tap_word(tile_tap_word[1]),
    .tap_valid(tile_tap_valid[1]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[1])
  );

  rse_tile u_tile_2 (
    .clk(tile_clk[2]),
    .rst(rst_tile[2]),
    .ray_valid_next(tile_valid_next[2]),
    .ray_valid(tile_valid[2]),
    .ray_first(tile_first[2]),
    .ray_last(tile_last[2]),
    .ray_phasor(tile_phasor[2]),
    .ray_rx_gain(tile_rx_gain[2]),
    .ray_tx_gain(tile_tx_gain[2]),
    .lane_en(tile_lane_en[2]),
    .tap_word(tile_tap_word[2]),
    .tap_valid(tile_tap_valid[2]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[2])
  );

  rse_tile u_tile_3 (
    .clk(tile_clk[3]),
    .rst(rst_tile[3]),
    .ray_valid_next(tile_valid_next[3]),
    .ray_valid(tile_valid[3]),
    .ray_first(tile_first[3]),
    .ray_last(tile_last[3]),
    .ray_phasor(tile_phasor[3]),
    .ray_rx_gain(tile_rx_gain[3]),
    .ray_tx_gain(tile_tx_gain[3]),
    .lane_en(tile_lane_en[3]),
    .tap_word(tile_tap_word[3]),
    .tap_valid(tile_tap_valid[3]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[3])
  );

  rse_tile u_tile_4 (
    .clk(tile_clk[4]),
    .rst(rst_tile[4]),
    .ray_valid_next(tile_valid_next[4]),
    .ray_valid(tile_valid[4]),
    .ray_first(tile_first[4]),
    .ray_last(tile_last[4]),
    .ray_phasor(tile_phasor[4]),
    .ray_rx_gain(tile_rx_gain[4]),
    .ray_tx_gain(tile_tx_gain[4]),
    .lane_en(tile_lane_en[4]),
    .tap_word(tile_tap_word[4]),
    .tap_valid(tile_tap_valid[4]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[4])
  );

  rse_tile u_tile_5 (
    .clk(tile_clk[5]),
    .rst(rst_tile[5]),
    .ray_valid_next(tile_valid_next[5]),
    .ray_valid(tile_valid[5]),
    .ray_first(tile_first[5]),
    .ray_last(tile_last[5]),
    .ray_phasor(tile_phasor[5]),
    .ray_rx_gain(tile_rx_gain[5]),
    .ray_tx_gain(tile_tx_gain[5]),
    .lane_en(tile_lane_en[5]),
    .tap_word(tile_tap_word[5]),
    .tap_valid(tile_tap_valid[5]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[5])
  );

  rse_tile u_tile_6 (
    .clk(tile_clk[6]),
    .rst(rst_tile[6]),
    .ray_valid_next(tile_valid_next[6]),
    .ray_valid(tile_valid[6]),
    .ray_first(tile_first[6]),
    .ray_last(tile_last[6]),
    .ray_phasor(tile_phasor[6]),
    .ray_rx_gain(tile_rx_gain[6]),
    .ray_tx_gain(tile_tx_gain[6]),
    .lane_en(tile_lane_en[6]),
    .tap_word(tile_tap_word[6]),
    .tap_valid(tile_tap_valid[6]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[6])
  );

  rse_tile u_tile_7 (
    .clk(tile_clk[7]),
    .rst(rst_tile[7]),
    .ray_valid_next(tile_valid_next[7]),
    .ray_valid(tile_valid[7]),
    .ray_first(tile_first[7]),
    .ray_last(tile_last[7]),
    .ray_phasor(tile_phasor[7]),
    .ray_rx_gain(tile_rx_gain[7]),
    .ray_tx_gain(tile_tx_gain[7]),
    .lane_en(tile_lane_en[7]),
    .tap_word(tile_tap_word[7]),
    .tap_valid(tile_tap_valid[7]),
    .scan_en(scan_en),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out[7])
  );

  // TAP RETURN
  logic [127:0] west_word;
  logic [127:0] east_word;

  rse_return_chain u_return_chain (
    .clk(clk),
    .rst(rst_corner),
    .scan_en(scan_en),
    .window(window),
    .tile_word(tile_tap_word),
    .tile_valid(tile_tap_valid),
    .west_word(west_word),
    .east_word(east_word)
  );

  logic         write_request;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  rse_tap_writer u_tap_writer (
    .clk(clk),
    .rst(rst_corner),
    .scan_en(scan_en),
    .window(window),
    .tile_mask(shadow_tile_mask),
    .cluster_end(cluster_end),
    .cluster_index(cluster_index),
    .west_word(west_word),
    .east_word(east_word),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data)
  );

  // TAP BUFFERS AND READ PORT
  logic [1:0]        buffer_enable;
  logic [1:0]        buffer_write;
  logic [1:0][7:0]   buffer_address;
  logic [1:0][127:0] buffer_read_data;

  rse_tap_port u_tap_port (
    .clk(clk),
    .rst(rst_corner),
    .scan_en(scan_en),
    .tap_rd_en(tap_rd_en),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_data(tap_rd_data),
    .tap_rd_valid(tap_rd_valid),
    .tap_swap(tap_swap),
    .tap_bank(tap_bank),
    .tap_clusters(tap_clusters),
    .bank_swap(bank_swap),
    .bank(bank),
    .bank_clusters(bank_clusters),
    .write_request(write_request),
    .write_address(write_address),
    .buffer_enable(buffer_enable),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data)
  );

  rse_sram_256x128 u_tap_0 (
    .clk(clk),
    .enable(buffer_enable[0]),
    .write(buffer_write[0]),
    .address(buffer_address[0]),
    .write_data(write_data),
    .read_data(buffer_read_data[0])
  );

  rse_sram_256x128 u_tap_1 (
    .clk(clk),
    .enable(buffer_enable[1]),
    .write(buffer_write[1]),
    .address(buffer_address[1]),
    .write_data(write_data),
    .read_data(buffer_read_data[1])
  );

  // ASSERTIONS
  // Checks start after a reset that lasted four edges, so that a random
  // power-up state, in which the reset tree itself starts at random, cannot
  // trip them. Synthesis drops these registers with the checks.
  bit [3:0] reset_history = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_hub};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // A tile that is not running keeps its outputs. Its run bit reaches the
  // gate through two registers, so the tile clock follows it by two edges.
  for (genvar k = 0; k < TILES; k++) begin : g_tile_steady
    tile_output_steady: assert property (
      @(posedge clk) disable iff (rst_tile[k] || !checks_armed)
      !$past(tile_run[k], 3) && !$past(rst_tile[k], 2) && !$past(scan_en) |-> $stable({tile_tap_word[k], tile_tap_valid[k]})
    );
  end

endmodule
