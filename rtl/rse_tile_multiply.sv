// Complex product of an 18-bit and a 12-bit operand in three parts, with the caller's pipeline registers between them.
module rse_tile_multiply (
  input  logic signed [11:0] b_i,
  input  logic signed [11:0] b_q,
  output logic [17:0]        digits_i,        // b_i in radix-4 digits, {negate, two, one} each
  output logic [17:0]        digits_q,
  input  logic signed [17:0] a_i,
  input  logic signed [17:0] a_q,
  input  logic [17:0]        held_digits_i,   // digits_i as the caller holds them
  input  logic [17:0]        held_digits_q,
  input  logic               round_bias,      // adds 2^10 to both parts
  output logic [2:0][30:0]   real_rows,       // rows add up to a_i*b_i - a_q*b_q, modulo 2^31
  output logic [2:0][30:0]   imag_rows,       // rows add up to a_i*b_q + a_q*b_i, modulo 2^31
  input  logic [2:0][30:0]   held_real_rows,  // real_rows one stage later
  input  logic [2:0][30:0]   held_imag_rows,
  output logic [30:0]        product_real,
  output logic [30:0]        product_imag
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 6;                 // radix-4 digits of a 12-bit operand
  localparam int ROWS = 2 * DIGITS + 1;      // two products and a row for the last negation bits

  typedef logic [WIDTH-1:0] row_t;

  // RECODING
  assign digits_i = recode(b_i);
  assign digits_q = recode(b_q);

  // ROWS
  assign real_rows = product_rows(a_i, held_digits_i, a_q, held_digits_q, 1'b1, round_bias);
  assign imag_rows = product_rows(a_i, held_digits_q, a_q, held_digits_i, 1'b0, round_bias);

  // SUM
  assign product_real = row_sum(held_real_rows);
  assign product_imag = row_sum(held_imag_rows);

  // Radix-4 Booth digits of y as {negate, two, one}
  function automatic logic [3*DIGITS-1:0] recode(input logic signed [11:0] y);
    logic [12:0] bits;
    logic [2:0] digit;
    logic [3*DIGITS-1:0] digits;

    bits = {y, 1'b0};

    for (int j = 0; j < DIGITS; j++) begin
      digit = bits[2*j +: 3];
      digits[3*j] = digit[1] ^ digit[0];
      digits[3*j+1] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      digits[3*j+2] = digit[2];
    end

    return digits;
  endfunction

  // Booth rows of x1*y1 +/- x2*y2 from the digits of y1 and y2, reduced by carry-save adders to three rows
  function automatic logic [2:0][WIDTH-1:0] product_rows(
    input logic signed [17:0]    x1,
    input logic [3*DIGITS-1:0]   y1,
    input logic signed [17:0]    x2,
    input logic [3*DIGITS-1:0]   y2,
    input logic                  subtract,
    input logic                  bias
  );
    logic [DIGITS-1:0] negate1;
    logic [DIGITS-1:0] negate2;
    row_t rows [3*ROWS-6];

    // partial products
    for (int j = 0; j < DIGITS; j++) begin
      negate1[j] = y1[3*j+2];
      negate2[j] = y2[3*j+2] ^ subtract;
      rows[j] = booth_row(x1, y1[3*j], y1[3*j+1], negate1[j], 2*j);
      rows[DIGITS+j] = booth_row(x2, y2[3*j], y2[3*j+1], negate2[j], 2*j);
    end

    // The +1 of a negated row sits in the empty low bits of the next row of
    // its product. The last two and the bias share one row at weight 2^10,
    // with the rows' sign constants, which lie at 2^19 and above.
    for (int j = 1; j < DIGITS; j++) begin
      rows[j][2*j-2] = negate1[j-1];
      rows[DIGITS+j][2*j-2] = negate2[j-1];
    end
    rows[2*DIGITS] = sign_row();
    rows[2*DIGITS][2*DIGITS-2] = negate1[DIGITS-1] ^ negate2[DIGITS-1] ^ bias;
    rows[2*DIGITS][2*DIGITS-1] = (negate1[DIGITS-1] & negate2[DIGITS-1]) | (negate1[DIGITS-1] & bias) | (negate2[DIGITS-1] & bias);

    // carry-save reduction, oldest rows first, stopping at three rows
    for (int k = 0; k < ROWS - 3; k++) begin
      rows[ROWS+2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      rows[ROWS+2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
    end

    return {rows[3*ROWS-7], rows[3*ROWS-8], rows[3*ROWS-9]};
  endfunction

  // One row x * digit << shift, inverted for a negative digit; the +1 of the
  // negation is placed by the caller. The row is the 19-bit two's complement
  // value with its sign bit inverted and no sign extension: -s * 2^18 is
  // (1 - s) * 2^18 - 2^18, and the -2^18 of every row, shifted, is summed
  // once into sign_row(). The columns above each row's bit 18 then hold no
  // copies of its sign.
  function automatic row_t booth_row(
    input logic signed [17:0] x,
    input logic               one,
    input logic               two,
    input logic               invert,
    input int                 shift
  );
    logic [18:0] magnitude;
    logic [18:0] value;

    if (one) begin
      magnitude = 19'(x);
    end else if (two) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = '0;
    end

    value = invert ? ~magnitude : magnitude;
    return WIDTH'({~value[18], value[17:0]}) << shift;
  endfunction

  // The sum of -2^(2j+18) over the DIGITS rows of both products, modulo 2^WIDTH
  function automatic row_t sign_row();
    row_t sum;

    sum = '0;
    for (int j = 0; j < DIGITS; j++) begin
      sum = sum - (row_t'(2) << (2 * j + 18));
    end

    return sum;
  endfunction

  // Last carry-save row and the carry-propagate adder
  function automatic row_t row_sum(input logic [2:0][WIDTH-1:0] rows);
    row_t sum;
    row_t carry;

    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;

    return sum + carry;
  endfunction

endmodule
