// Self-checking top-level testbench of the ray-summation engine.
module bowhead_rse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_bench_pkg::*;

  rse_bench_if port ();
  rse_bench    bench;
  real         period_ns;

  // DESIGN
  bowhead_rse dut (
    .clk(port.clk),
    .rst_n(port.rst_n),
    .cfg_tvalid(port.cfg_tvalid),
    .cfg_tready(port.cfg_tready),
    .cfg_tdata(port.cfg_tdata),
    .cfg_tlast(port.cfg_tlast),
    .cfg_status(port.cfg_status),
    .tick(port.tick),
    .tap_rd_en(port.tap_rd_en),
    .tap_rd_addr(port.tap_rd_addr),
    .tap_rd_data(port.tap_rd_data),
    .tap_rd_valid(port.tap_rd_valid),
    .tap_swap(port.tap_swap),
    .tap_bank(port.tap_bank),
    .tap_clusters(port.tap_clusters),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out)
  );

  // CLOCK
  initial begin
    port.clk = 1'b0;
    period_ns = 0.8138;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.4f ns", period_ns);
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      port.clk = ~port.clk;
    end
  end

  // RUN
  initial begin
    bench = new(port);
    bench.run();
  end

endmodule
