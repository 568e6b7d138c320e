interface rse_bench_if;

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

endinterface
