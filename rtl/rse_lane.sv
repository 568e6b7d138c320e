// One transmit lane of a tile: operands, lane product, accumulator and tap rounding.
module rse_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               lane_enable,
  input  logic [4:0]         stage_valid,         // tile stages 0 to 4
  input  logic               stage_first,         // first ray of its cluster in stage 4
  input  logic signed [17:0] rx_product_i,
  input  logic signed [17:0] rx_product_q,
  input  logic [23:0]        tx_gain,             // {Q, I}, sampled at edge c+2
  output logic [31:0]        tap                  // rounded accumulator, {Q, I}
);

  // ACCUMULATE FLAGS
  // Each lane keeps its own copy of the stage 5 flags, so that no flag fans
  // out across the lanes to their accumulators.
  logic accumulate_valid;
  logic accumulate_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      accumulate_valid <= stage_valid[4];
      accumulate_first <= stage_first;
    end
  end

  // LANE CLOCK GATE
  // Stages 0 to 4 hold the rays that the lane registers take at the next edge.
  logic gate_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    gate_enable <= rst | (lane_enable & (|stage_valid[4:0]));
  end

  rse_clock_gate u_lane_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // TRANSMIT GAIN INPUT (EDGE C+2)
  logic signed [11:0] tx_gain_i;
  logic signed [11:0] tx_gain_q;

  always_ff @(posedge lane_clk) begin
    tx_gain_i <= tx_gain[11:0];
    tx_gain_q <= tx_gain[23:12];
  end

  // OPERANDS (EDGE C+3)
  // The transmit gain is held as Booth digits, recoded in the stage before, so
  // that the recoding and its fanout stay out of the product rows stage.
  logic [17:0]        tx_digits_i;
  logic [17:0]        tx_digits_q;
  logic signed [17:0] operand_r_i;
  logic signed [17:0] operand_r_q;
  logic [17:0]        operand_t_i;
  logic [17:0]        operand_t_q;

  always_ff @(posedge lane_clk) begin
    operand_r_i <= rx_product_i;
    operand_r_q <= rx_product_q;
    operand_t_i <= tx_digits_i;
    operand_t_q <= tx_digits_q;
  end

  // PRODUCT ROWS (EDGE C+4)
  // The multiplier leaves three carry-save rows per part for the second stage.
  logic [2:0][30:0] rows_real;
  logic [2:0][30:0] rows_imag;
  logic [2:0][30:0] product_rows_real;
  logic [2:0][30:0] product_rows_imag;
  logic [30:0]      product_real;
  logic [30:0]      product_imag;

  rse_tile_multiply u_multiply (
    .b_i(tx_gain_i),
    .b_q(tx_gain_q),
    .digits_i(tx_digits_i),
    .digits_q(tx_digits_q),
    .a_i(operand_r_i),
    .a_q(operand_r_q),
    .held_digits_i(operand_t_i),
    .held_digits_q(operand_t_q),
    .round_bias(1'b0),
    .real_rows(rows_real),
    .imag_rows(rows_imag),
    .held_real_rows(product_rows_real),
    .held_imag_rows(product_rows_imag),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  always_ff @(posedge lane_clk) begin
    product_rows_real <= rows_real;
    product_rows_imag <= rows_imag;
  end

  // LANE PRODUCT (EDGE C+5)
  // The 31-bit sum wraps exactly as the full-precision product needs.
  logic signed [30:0] lane_product_i;
  logic signed [30:0] lane_product_q;

  always_ff @(posedge lane_clk) begin
    lane_product_i <= product_real;
    lane_product_q <= product_imag;
  end

  // ACCUMULATORS (EDGE C+6)
  // The gate also opens for rays in earlier stages, so the loop holds unless stage 5 is valid.
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;

  always_ff @(posedge lane_clk) begin
    if (accumulate_valid) begin
      accumulator_i <= accumulate_first ? 40'(lane_product_i) : accumulator_i + 40'(lane_product_i);
      accumulator_q <= accumulate_first ? 40'(lane_product_q) : accumulator_q + 40'(lane_product_q);
    end
  end

  // TAP ROUNDING
  assign tap[15:0] = round_tap(accumulator_i);
  assign tap[31:16] = round_tap(accumulator_q);

  // Bits 39:15 to nearest, ties to even, saturated to 16 bits
  function automatic logic [15:0] round_tap(input logic signed [39:0] value);
    logic signed [24:0] truncated;
    logic round_up;
    logic signed [25:0] rounded;

    truncated = value[39:15];
    round_up = value[14] & ((|value[13:0]) | value[15]);
    rounded = 26'(truncated) + 26'(round_up);

    if (rounded > 26'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -26'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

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


  // The gate enable lags lane_enable by one edge, so the operands hold from the edge after.
  operand_steady: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    $past(!rst && !lane_enable, 2) |-> $stable({operand_r_i, operand_r_q, operand_t_i, operand_t_q})
  );

endmodule
