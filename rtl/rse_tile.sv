// Summation tile for one receive antenna, with one lane per transmit antenna.
module rse_tile
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                ray_valid_next,
  input  logic                ray_valid,
  input  logic                ray_first,
  input  logic                ray_last,
  input  logic [31:0]         ray_phasor,         // {Q, I}
  input  logic [23:0]         ray_rx_gain,        // {Q, I}
  input  logic [24*LANES-1:0] ray_tx_gain,        // two edges after the phasor
  input  logic [LANES-1:0]    lane_en,
  output logic [127:0]        tap_word,
  output logic                tap_valid,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // CONTROL PIPELINE
  // Stage k is the register loaded at edge c+k for a ray sampled at edge c.
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [6:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], ray_valid};
      stage_first <= {stage_first[3:0], ray_valid & ray_first};
      stage_last <= {stage_last[5:0], ray_valid & ray_last};
    end
  end

  // INPUT AND RECEIVE CLOCK GATE
  logic input_gate_enable;
  logic input_clk;

  always_ff @(posedge clk) begin
    input_gate_enable <= rst | ray_valid_next | ray_valid | stage_valid[0];
  end

  rse_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_gate_enable),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  // INPUT REGISTERS (EDGE C)
  logic signed [15:0] phasor_i;
  logic signed [15:0] phasor_q;
  logic signed [11:0] rx_gain_i;
  logic signed [11:0] rx_gain_q;

  always_ff @(posedge input_clk) begin
    phasor_i <= ray_phasor[15:0];
    phasor_q <= ray_phasor[31:16];
    rx_gain_i <= ray_rx_gain[11:0];
    rx_gain_q <= ray_rx_gain[23:12];
  end

  // RECEIVE PRODUCT ROWS (EDGE C+1)
  // The receive product fits in 29 bits, so the rows are kept modulo 2^29.
  // The multiplier adds the rounding constant 2^10 into its rows.
  logic [2:0][30:0] rows_real;
  logic [2:0][30:0] rows_imag;
  logic [2:0][28:0] rx_rows_real;
  logic [2:0][28:0] rx_rows_imag;
  logic [2:0][30:0] held_rows_real;
  logic [2:0][30:0] held_rows_imag;
  logic [30:0]      rx_sum_i;
  logic [30:0]      rx_sum_q;
  logic [17:0]      rx_digits_i;
  logic [17:0]      rx_digits_q;

  rse_tile_multiply u_rx_multiply (
    .b_i(rx_gain_i),
    .b_q(rx_gain_q),
    .digits_i(rx_digits_i),
    .digits_q(rx_digits_q),
    .a_i(18'(phasor_i)),
    .a_q(18'(phasor_q)),
    .held_digits_i(rx_digits_i),
    .held_digits_q(rx_digits_q),
    .round_bias(1'b1),
    .real_rows(rows_real),
    .imag_rows(rows_imag),
    .held_real_rows(held_rows_real),
    .held_imag_rows(held_rows_imag),
    .product_real(rx_sum_i),
    .product_imag(rx_sum_q)
  );

  for (genvar r = 0; r < 3; r++) begin : g_rx_row
    always_ff @(posedge input_clk) begin
      rx_rows_real[r] <= rows_real[r][28:0];
      rx_rows_imag[r] <= rows_imag[r][28:0];
    end

    assign held_rows_real[r] = 31'(rx_rows_real[r]);
    assign held_rows_imag[r] = 31'(rx_rows_imag[r]);
  end

  // RECEIVE PRODUCT (EDGE C+2)
  logic signed [17:0] rx_product_i;
  logic signed [17:0] rx_product_q;

  always_ff @(posedge input_clk) begin
    rx_product_i <= rx_sum_i[28:11];
    rx_product_q <= rx_sum_q[28:11];
  end

  // LANES
  logic [31:0] lane_tap [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rse_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane_enable(lane_en[k]),
      .stage_valid(stage_valid),
      .stage_first(stage_first[4]),
      .rx_product_i(rx_product_i),
      .rx_product_q(rx_product_q),
      .tx_gain(ray_tx_gain[24*k +: 24]),
      .tap(lane_tap[k])
    );
  end

  // OUTPUT WORD CLOCK GATE
  logic output_gate_enable;
  logic output_clk;

  always_ff @(posedge clk) begin
    output_gate_enable <= rst | stage_last[5];
  end

  rse_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_gate_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // SYMMETRIC SATURATION
  // A field of 16'h8000 (-32768) is stored as 16'h8001 (-32767), so that
  // every tap negates within 16 bits. The logic stands before the tap word
  // register, whose outputs drive the tap_word ports through their buffers
  // alone. A disabled lane's field is 0, which saturates to itself.
  logic [32*LANES-1:0] lane_fields;
  logic [32*LANES-1:0] saturated_fields;
  logic [2*LANES-1:0]  field_most_negative;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_field
    assign lane_fields[32*k +: 32] = lane_en[k] ? lane_tap[k] : 32'h0;
  end

  for (genvar f = 0; f < 2*LANES; f++) begin : g_field
    assign field_most_negative[f] = lane_fields[16*f+15] & ~(|lane_fields[16*f+1 +: 14]);
    assign saturated_fields[16*f] = lane_fields[16*f] | field_most_negative[f];
    assign saturated_fields[16*f+1 +: 15] = lane_fields[16*f+1 +: 15];
  end

  // TAP WORD (EDGE C+7)
  logic [32*LANES-1:0] tap_fields;

  for (genvar k = 0; k < LANES; k++) begin : g_tap
    always_ff @(posedge output_clk) begin
      tap_fields[32*k +: 32] <= saturated_fields[32*k +: 32];
    end
  end

  assign tap_word = tap_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= stage_last[6];
    end
  end

  // SCAN
  assign scan_out = '0;

  // ASSERTIONS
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


  // Loads are at least eight edges apart
  tap_valid_spacing: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    tap_valid |-> !($past(tap_valid, 1) || $past(tap_valid, 2) || $past(tap_valid, 3) || $past(tap_valid, 4)
                    || $past(tap_valid, 5) || $past(tap_valid, 6) || $past(tap_valid, 7))
  );

endmodule
