// Tap buffer access and the tap read port toward the convolver.
module rse_tap_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_rd_en,
  input  logic [7:0]   tap_rd_addr,
  output logic [127:0] tap_rd_data,
  output logic         tap_rd_valid,
  output logic         tap_swap,
  output logic         tap_bank,
  output logic [5:0]   tap_clusters,

  input  logic         bank_swap,
  input  logic         bank,
  input  logic [5:0]   bank_clusters,

  input  logic         write_request,
  input  logic [7:0]   write_address,

  output logic [1:0]        buffer_enable,
  output logic [1:0]        buffer_write,
  output logic [1:0][7:0]   buffer_address,
  input  logic [1:0][127:0] buffer_read_data
);

  // PORT READINESS
  // The branch reset falls at edge 4 after reset ends; a request is taken
  // from edge 8 on.
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // BANK OUTPUTS
  // Copies of the bank state kept beside the port, one edge after the
  // pass control decides a swap.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_swap <= 1'b0;
      tap_bank <= 1'b0;
      tap_clusters <= '0;
    end else begin
      tap_swap <= bank_swap;
      tap_bank <= bank;
      tap_clusters <= bank_clusters;
    end
  end

  // BUFFER INPUT REGISTERS
  // The idle buffer takes the read request straight from the pins; the
  // active buffer takes the tap writer.
  logic read_request;

  assign read_request = tap_rd_en && settle[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_enable <= '0;
      buffer_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_enable[b] <= (tap_bank == b[0]) ? read_request : write_request;
        buffer_write[b] <= (tap_bank != b[0]) && write_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      buffer_address[b] <= (tap_bank == b[0]) ? tap_rd_addr : write_address;
    end
  end

  // READ PIPELINE
  logic [1:0] read_valid;
  logic [1:0] read_bank;
  logic       data_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      tap_rd_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], read_request};
      tap_rd_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], tap_bank};
  end

  always_ff @(posedge clk) begin
    data_enable <= rst || read_valid[0];
  end

  logic data_clk;

  rse_clock_gate u_read_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // The two macro outputs meet in one 2:1 multiplexer in front of the output
  // register, because the port's three-edge latency leaves no stage for a
  // capture register. The macros stand beside this register.
  always_ff @(posedge data_clk) begin
    tap_rd_data <= read_bank[1] ? buffer_read_data[1] : buffer_read_data[0];
  end

endmodule
