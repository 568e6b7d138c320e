// Amplitude scaling of the phasor, stages 11 and 12.
module rse_scale (
  input  logic        pipe_clk,

  // stage 10
  input  logic [31:0] phasor,          // {Q, I}
  input  logic [15:0] amplitude,
  input  logic [7:0]  departure_bin,

  // stage 12
  output logic [31:0] scaled,          // {S_Q, S_I}
  output logic [7:0]  scaled_departure_bin
);

  logic signed [24:0] product_i_high;  // phasor times amplitude[15:8]
  logic signed [24:0] product_i_low;   // phasor times amplitude[7:0]
  logic signed [24:0] product_q_high;
  logic signed [24:0] product_q_low;
  logic [7:0]         product_departure_bin;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  // PARTIAL PRODUCTS
  always_ff @(posedge pipe_clk) begin
    product_i_high <= signed'(phasor[15:0]) * signed'({1'b0, amplitude[15:8]});
    product_i_low <= signed'(phasor[15:0]) * signed'({1'b0, amplitude[7:0]});
    product_q_high <= signed'(phasor[31:16]) * signed'({1'b0, amplitude[15:8]});
    product_q_low <= signed'(phasor[31:16]) * signed'({1'b0, amplitude[7:0]});
    product_departure_bin <= departure_bin;
  end

  // SUM AND ROUNDING
  assign sum_i = (33'(product_i_high) <<< 8) + 33'(product_i_low) + 33'sd32768;
  assign sum_q = (33'(product_q_high) <<< 8) + 33'(product_q_low) + 33'sd32768;

  always_ff @(posedge pipe_clk) begin
    scaled <= {sum_q[31:16], sum_i[31:16]};
    scaled_departure_bin <= product_departure_bin;
  end

endmodule
