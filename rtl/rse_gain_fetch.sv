// Receive and transmit gain reads by angle bin, captured beside their macros.
module rse_gain_fetch
  import rse_pkg::*;
(
  input  logic                  pipe_clk,

  // ray pipeline
  input  logic                  rx_address_valid,  // stage 10
  input  logic [7:0]            rx_address,
  input  logic                  rx_read_valid,     // stage 11
  input  logic                  tx_address_valid,  // stage 12
  input  logic [7:0]            tx_address,
  input  logic                  tx_read_valid,     // stage 13

  // configuration writes
  input  logic                  table_write,
  input  logic [2:0]            table_select,
  input  logic [7:0]            table_address,
  input  logic [127:0]          table_data,

  // gain tables
  output logic                  tx_gain_enable,
  output logic                  tx_gain_write,
  output logic [7:0]            tx_gain_address,
  output logic [127:0]          tx_gain_write_data,
  input  logic [127:0]          tx_gain_read_data,
  output logic                  rx_gain_lo_enable,
  output logic                  rx_gain_lo_write,
  output logic [7:0]            rx_gain_lo_address,
  output logic [127:0]          rx_gain_lo_write_data,
  input  logic [127:0]          rx_gain_lo_read_data,
  output logic                  rx_gain_hi_enable,
  output logic                  rx_gain_hi_write,
  output logic [7:0]            rx_gain_hi_address,
  output logic [127:0]          rx_gain_hi_write_data,
  input  logic [127:0]          rx_gain_hi_read_data,

  // captured gains
  output logic [95:0]           rx_gain_lo,        // stage 12, receive antennas 0 to 3
  output logic [95:0]           rx_gain_hi,        // stage 12, receive antennas 4 to 7
  output logic [24*LANES-1:0]   tx_gain            // stage 14
);

  logic config_tx;
  logic config_rx_lo;
  logic config_rx_hi;

  // TABLE PINS
  assign config_tx = table_write && (table_select == TABLE_TX_GAIN[2:0]);
  assign config_rx_lo = table_write && (table_select == TABLE_RX_GAIN_LO[2:0]);
  assign config_rx_hi = table_write && (table_select == TABLE_RX_GAIN_HI[2:0]);

  assign tx_gain_enable = tx_address_valid || config_tx;
  assign tx_gain_write = config_tx;
  assign tx_gain_address = config_tx ? table_address : tx_address;
  assign tx_gain_write_data = table_data;

  assign rx_gain_lo_enable = rx_address_valid || config_rx_lo;
  assign rx_gain_lo_write = config_rx_lo;
  assign rx_gain_lo_address = config_rx_lo ? table_address : rx_address;
  assign rx_gain_lo_write_data = table_data;

  assign rx_gain_hi_enable = rx_address_valid || config_rx_hi;
  assign rx_gain_hi_write = config_rx_hi;
  assign rx_gain_hi_address = config_rx_hi ? table_address : rx_address;
  assign rx_gain_hi_write_data = table_data;

  // CAPTURE
  always_ff @(posedge pipe_clk) begin
    if (rx_read_valid) begin
      rx_gain_lo <= rx_gain_lo_read_data[95:0];
      rx_gain_hi <= rx_gain_hi_read_data[95:0];
    end
    if (tx_read_valid) begin
      tx_gain <= tx_gain_read_data[24*LANES-1:0];
    end
  end

endmodule
