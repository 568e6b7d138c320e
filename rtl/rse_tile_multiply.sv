// Complex product of an 18-bit and a 12-bit operand, left in carry-save form for the next stage.
module rse_tile_multiply (
  input  logic signed [17:0] a_i,
  input  logic signed [17:0] a_q,
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  output logic [30:0]        real_sum,       // real_sum + real_carry = a_i*b_i - a_q*b_q, modulo 2^31
  output logic [30:0]        real_carry,
  output logic [30:0]        imag_sum,       // imag_sum + imag_carry = a_i*b_q + a_q*b_i, modulo 2^31
  output logic [30:0]        imag_carry
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 6;                 // radix-4 digits of a 12-bit operand
  localparam int ROWS = 2 * DIGITS + 2;      // two products and their negation bits

  typedef logic [WIDTH-1:0] row_t;

  // PARTS
  assign {real_carry, real_sum} = product_sum(a_i, b_i, a_q, b_q, 1'b1);
  assign {imag_carry, imag_sum} = product_sum(a_i, b_q, a_q, b_i, 1'b0);

  // Booth rows of x1*y1 +/- x2*y2, reduced by carry-save adders to two rows {carry, sum}
  function automatic logic [2*WIDTH-1:0] product_sum(
    input logic signed [17:0] x1,
    input logic signed [11:0] y1,
    input logic signed [17:0] x2,
    input logic signed [11:0] y2,
    input logic               subtract
  );
    logic [12:0] digits1;
    logic [12:0] digits2;
    row_t rows [3*ROWS-4];

    digits1 = {y1, 1'b0};
    digits2 = {y2, 1'b0};
    rows[2*DIGITS] = '0;
    rows[2*DIGITS+1] = '0;

    // partial products
    for (int j = 0; j < DIGITS; j++) begin
      rows[j] = booth_row(x1, digits1[2*j +: 3], digits1[2*j+2], 2*j);
      rows[DIGITS+j] = booth_row(x2, digits2[2*j +: 3], digits2[2*j+2] ^ subtract, 2*j);
      rows[2*DIGITS][2*j] = digits1[2*j+2];
      rows[2*DIGITS+1][2*j] = digits2[2*j+2] ^ subtract;
    end

    // carry-save reduction, oldest rows first
    for (int k = 0; k < ROWS - 2; k++) begin
      rows[ROWS+2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      rows[ROWS+2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
    end

    return {rows[3*ROWS-5], rows[3*ROWS-6]};
  endfunction

  // One row x * digit << shift, inverted for a negative digit; the +1 of the negation is a separate bit
  function automatic row_t booth_row(
    input logic signed [17:0] x,
    input logic [2:0]         digit,
    input logic               invert,
    input int                 shift
  );
    logic one;
    logic two;
    row_t magnitude;

    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);

    if (one) begin
      magnitude = WIDTH'(x);
    end else if (two) begin
      magnitude = WIDTH'(x) << 1;
    end else begin
      magnitude = '0;
    end

    return (invert ? ~magnitude : magnitude) << shift;
  endfunction

endmodule
