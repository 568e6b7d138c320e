// The tile's multiplier with its two parts joined, for the equivalence of
// two versions of rse_tile_multiply whose carry-save rows differ. Each lane
// holds the rows in a register of its own and sums them one edge later, and
// the tile's receive multiply keeps bits 28 to 0 of each row and reads bits
// 28 to 11 of their sum; nothing else reads the rows. Here the digits go
// straight back in and the rows straight to the sum, in both uses, so that
// the check compares the product of every pair of operands as the tile sees
// it, whatever rows carry it between the registers.
module rse_tile_multiply_composed (
  input  logic               clk,           // unused: the job names the clock
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  input  logic signed [17:0] a_i,
  input  logic signed [17:0] a_q,
  input  logic               round_bias,
  output logic [17:0]        digits_i,
  output logic [17:0]        digits_q,
  output logic [30:0]        product_real,  // as a lane uses it
  output logic [30:0]        product_imag,
  output logic [28:0]        kept_real,     // as the receive multiply uses it
  output logic [28:0]        kept_imag
);

  // AS A LANE USES IT
  logic [2:0][30:0] real_rows;
  logic [2:0][30:0] imag_rows;

  rse_tile_multiply u_lane_use (
    .b_i(b_i),
    .b_q(b_q),
    .digits_i(digits_i),
    .digits_q(digits_q),
    .a_i(a_i),
    .a_q(a_q),
    .held_digits_i(digits_i),
    .held_digits_q(digits_q),
    .round_bias(round_bias),
    .real_rows(real_rows),
    .imag_rows(imag_rows),
    .held_real_rows(real_rows),
    .held_imag_rows(imag_rows),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // AS THE RECEIVE MULTIPLY USES IT
  logic [17:0]      kept_digits_i;
  logic [17:0]      kept_digits_q;
  logic [2:0][30:0] kept_real_rows;
  logic [2:0][30:0] kept_imag_rows;
  logic [2:0][30:0] held_real_rows;
  logic [2:0][30:0] held_imag_rows;
  logic [30:0]      kept_sum_real;
  logic [30:0]      kept_sum_imag;

  rse_tile_multiply u_receive_use (
    .b_i(b_i),
    .b_q(b_q),
    .digits_i(kept_digits_i),
    .digits_q(kept_digits_q),
    .a_i(a_i),
    .a_q(a_q),
    .held_digits_i(kept_digits_i),
    .held_digits_q(kept_digits_q),
    .round_bias(round_bias),
    .real_rows(kept_real_rows),
    .imag_rows(kept_imag_rows),
    .held_real_rows(held_real_rows),
    .held_imag_rows(held_imag_rows),
    .product_real(kept_sum_real),
    .product_imag(kept_sum_imag)
  );

  for (genvar r = 0; r < 3; r++) begin : g_kept_row
    assign held_real_rows[r] = 31'(kept_real_rows[r][28:0]);
    assign held_imag_rows[r] = 31'(kept_imag_rows[r][28:0]);
  end

  assign kept_real = kept_sum_real[28:0];
  assign kept_imag = kept_sum_imag[28:0];

endmodule
