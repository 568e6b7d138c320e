// Four-state check that no control output of the engine is unknown after reset.
module reset_x_check;

  timeunit 1ns;
  timeprecision 1ps;

  // The functional clock of the 1.35168 GHz grade.
  localparam real PERIOD_NS = 0.7398;
  localparam int  FALL_EDGE = 4;
  localparam int  RESET_CYCLES = 8;
  localparam int  KNOWN_BY = 5;
  localparam int  CHECKED_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic         cfg_tvalid;
  logic         cfg_tready;
  logic [63:0]  cfg_tdata;
  logic         cfg_tlast;
  logic [3:0]   cfg_status;
  logic         tick;
  logic         tap_rd_en;
  logic [7:0]   tap_rd_addr;
  logic [127:0] tap_rd_data;
  logic         tap_rd_valid;
  logic         tap_swap;
  logic         tap_bank;
  logic [5:0]   tap_clusters;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int edge_count;
  int fall_edge;
  int rise_edge;
  int first_known;
  int unknown_samples;
  int data_unknown_samples;
  int samples;
  int valid_samples;

  bowhead_rse dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .cfg_tdata(cfg_tdata),
    .cfg_tlast(cfg_tlast),
    .cfg_status(cfg_status),
    .tick(tick),
    .tap_rd_en(tap_rd_en),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_data(tap_rd_data),
    .tap_rd_valid(tap_rd_valid),
    .tap_swap(tap_swap),
    .tap_bank(tap_bank),
    .tap_clusters(tap_clusters),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // CONTROL OUTPUTS
  function automatic bit control_unknown();
    return $isunknown({cfg_tready, cfg_status, tap_rd_valid, tap_swap, tap_bank, tap_clusters, scan_out});
  endfunction

  // STIMULUS
  // Every input is unknown until rst_n falls, then held idle apart from one
  // refused tick, one read and one malformed beat after the release.
  initial begin
    edge_count = 0;
    first_known = -1;
    unknown_samples = 0;
    data_unknown_samples = 0;
    samples = 0;
    valid_samples = 0;
    rst_n = 1'bx;
    cfg_tvalid = 1'bx;
    cfg_tdata = 'x;
    cfg_tlast = 1'bx;
    tick = 1'bx;
    tap_rd_en = 1'bx;
    tap_rd_addr = 'x;
    scan_en = 1'bx;
    scan_in = 'x;

    wait (edge_count == FALL_EDGE);
    @(negedge clk);
    fall_edge = edge_count;
    rst_n = 1'b0;
    cfg_tvalid = 1'b0;
    cfg_tdata = '0;
    cfg_tlast = 1'b0;
    tick = 1'b0;
    tap_rd_en = 1'b0;
    tap_rd_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Edge 1 after the release is the first edge that samples rst_n high.
    wait (edge_count == fall_edge + RESET_CYCLES);
    @(negedge clk);
    rise_edge = edge_count;
    rst_n = 1'b1;
    wait (edge_count == rise_edge + 7);
    @(negedge clk);
    tick = 1'b1;
    @(negedge clk);
    tick = 1'b0;
    tap_rd_en = 1'b1;
    @(negedge clk);
    tap_rd_en = 1'b0;
    cfg_tvalid = 1'b1;
    cfg_tlast = 1'b1;
    wait (cfg_tready === 1'b1);
    @(negedge clk);
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;

    wait (edge_count == rise_edge + CHECKED_CYCLES);
    @(negedge clk);
    $display("reset-x-check: rst_n low at edges %0d to %0d, released at edge %0d, checked to edge %0d",
      fall_edge + 1, rise_edge, rise_edge + 1, edge_count);
    if (first_known < 0) begin
      $display("reset-x-check: control outputs never all known");
    end else begin
      $display("reset-x-check: control outputs known from edge %0d after rst_n fell (specified: %0d)",
        first_known, KNOWN_BY);
    end
    $display("reset-x-check: %0d of %0d samples from edge %0d on with an unknown control output",
      unknown_samples, samples, KNOWN_BY);
    $display("reset-x-check: tap_rd_data unknown in %0d samples (allowed until written)", data_unknown_samples);
    $display("reset-x-check: tap_rd_valid high in %0d samples, cfg_status %b at the end", valid_samples, cfg_status);
    if (first_known >= 1 && first_known <= KNOWN_BY && unknown_samples == 0 && samples > 0) begin
      $display("reset-x-check PASS");
    end else begin
      $error("reset-x-check FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((FALL_EDGE + RESET_CYCLES + CHECKED_CYCLES + 50) * PERIOD_NS * 1ns);
    $error("reset-x-check FAIL: the run did not end");
    $finish;
  end

  // SAMPLING
  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that they follow.
  always @(negedge clk) begin
    if (fall_edge > 0 && edge_count > fall_edge) begin
      if (first_known < 0 && !control_unknown()) begin
        first_known = edge_count - fall_edge;
      end
      if (edge_count - fall_edge >= KNOWN_BY) begin
        samples++;
        if (control_unknown()) begin
          unknown_samples++;
          if (unknown_samples <= 10) begin
            $display("reset-x-check: edge %0d after rst_n fell: cfg_tready %b cfg_status %b tap_rd_valid %b tap_swap %b tap_bank %b tap_clusters %b scan_out %b",
              edge_count - fall_edge, cfg_tready, cfg_status, tap_rd_valid, tap_swap, tap_bank, tap_clusters, scan_out);
          end
        end
        if (tap_rd_valid === 1'b1) begin
          valid_samples++;
        end
        if ($isunknown(tap_rd_data)) begin
          data_unknown_samples++;
        end
      end
    end
  end

endmodule
