// Phase to 16-bit phasor by a 16-step CORDIC, stages 2 to 10.
module rse_phasor (
  input  logic        pipe_clk,

  // stage 1
  input  logic [31:0] phase,
  input  logic [15:0] amplitude,
  input  logic [7:0]  departure_bin,
  input  logic [7:0]  arrival_bin,

  // stage 10
  output logic [31:0] phasor,           // {Q, I}
  output logic [15:0] phasor_amplitude,
  output logic [7:0]  phasor_departure_bin,
  output logic [7:0]  phasor_arrival_bin
);

  localparam int ROTATIONS = 16;
  localparam int STAGES = ROTATIONS / 2;   // stages 2 to 9
  localparam logic signed [17:0] X_START = 18'sd79500;

  // round(2^32 * atan(2^-i) / (2 pi))
  localparam logic [31:0] ANGLE [ROTATIONS] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331, 32'd21354465, 32'd10679838, 32'd5340245,
    32'd2670163, 32'd1335087, 32'd667544, 32'd333772,
    32'd166886, 32'd83443, 32'd41722, 32'd20861
  };

  // Width of the residual angle after a number of rotations. It starts in
  // [0, 2^30) and each rotation folds it toward zero by ANGLE[i], so the
  // later stages carry fewer bits with exactly the 32-bit results.
  function automatic int angle_bits(int rotations);
    longint low;
    longint high;
    longint angle;
    int bits;
    low = 0;
    high = (longint'(1) << 30) - 1;
    for (int i = 0; i < rotations; i++) begin
      angle = longint'(ANGLE[i]);
      if (low >= 0) begin
        low = low - angle;
        high = high - angle;
      end else if (high < 0) begin
        low = low + angle;
        high = high + angle;
      end else begin
        low = (low + angle < -angle) ? low + angle : -angle;
        high = (high - angle > angle - 1) ? high - angle : angle - 1;
      end
    end
    bits = 1;
    while (low < -(longint'(1) << (bits - 1)) || high > (longint'(1) << (bits - 1)) - 1) begin
      bits++;
    end
    return bits;
  endfunction

  // MICRO-ROTATIONS, TWO PER STAGE
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;
    localparam int IN_BITS = (s == 0) ? 31 : angle_bits(FIRST);
    localparam int MID_BITS = angle_bits(SECOND);
    localparam int OUT_BITS = angle_bits(SECOND + 1);

    logic signed [17:0]         x_in;
    logic signed [17:0]         y_in;
    logic signed [IN_BITS-1:0]  z_in;
    logic                       back_first;     // residual below zero, rotate back
    logic                       back_second;
    logic signed [17:0]         x_mid;
    logic signed [17:0]         y_mid;
    logic signed [31:0]         z_up_full;
    logic signed [31:0]         z_down_full;
    logic signed [MID_BITS-1:0] z_mid;
    logic signed [17:0]         x_up;
    logic signed [17:0]         x_down;
    logic signed [17:0]         y_up;
    logic signed [17:0]         y_down;
    logic signed [17:0]         x_out;
    logic signed [17:0]         y_out;
    logic signed [17:0]         x;
    logic signed [17:0]         y;
    logic [1:0]                 quadrant;
    logic [15:0]                stage_amplitude;
    logic [7:0]                 stage_departure_bin;
    logic [7:0]                 stage_arrival_bin;

    if (s == 0) begin : g_input
      assign x_in = X_START;
      assign y_in = '0;
      assign z_in = {1'b0, phase[29:0]};
    end else begin : g_input
      assign x_in = g_stage[s-1].x;
      assign y_in = g_stage[s-1].y;
      assign z_in = g_stage[s-1].g_angle.z;
    end

    // first rotation
    assign back_first = z_in[IN_BITS-1];
    assign x_mid = back_first ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
    assign y_mid = back_first ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);
    assign z_up_full = 32'(z_in) + ANGLE[FIRST];
    assign z_down_full = 32'(z_in) - ANGLE[FIRST];
    assign z_mid = back_first ? z_up_full[MID_BITS-1:0] : z_down_full[MID_BITS-1:0];

    // second rotation
    // Both directions are summed while the sign of the first residual is
    // still settling, and the sign only selects, to keep the two rotations
    // within one cycle.
    assign back_second = z_mid[MID_BITS-1];
    assign x_up = x_mid + (y_mid >>> SECOND);
    assign x_down = x_mid - (y_mid >>> SECOND);
    assign y_up = y_mid + (x_mid >>> SECOND);
    assign y_down = y_mid - (x_mid >>> SECOND);
    assign x_out = back_second ? x_up : x_down;
    assign y_out = back_second ? y_down : y_up;

    always_ff @(posedge pipe_clk) begin
      x <= x_out;
      y <= y_out;
    end

    // residual after both rotations, from the stage input; the last stage
    // needs none
    if (s < STAGES - 1) begin : g_angle
      logic signed [31:0]         z_up_up;
      logic signed [31:0]         z_up_down;
      logic signed [31:0]         z_down_up;
      logic signed [31:0]         z_down_down;
      logic signed [31:0]         z_out_full;
      logic signed [OUT_BITS-1:0] z;

      assign z_up_up = 32'(z_in) + (ANGLE[FIRST] + ANGLE[SECOND]);
      assign z_up_down = 32'(z_in) + (ANGLE[FIRST] - ANGLE[SECOND]);
      assign z_down_up = 32'(z_in) - (ANGLE[FIRST] - ANGLE[SECOND]);
      assign z_down_down = 32'(z_in) - (ANGLE[FIRST] + ANGLE[SECOND]);

      always_comb begin
        case ({back_first, back_second})
          2'b11: z_out_full = z_up_up;
          2'b10: z_out_full = z_up_down;
          2'b01: z_out_full = z_down_up;
          default: z_out_full = z_down_down;
        endcase
      end

      always_ff @(posedge pipe_clk) begin
        z <= z_out_full[OUT_BITS-1:0];
      end
    end

    // ray attributes beside the rotations
    if (s == 0) begin : g_attributes
      always_ff @(posedge pipe_clk) begin
        quadrant <= phase[31:30];
        stage_amplitude <= amplitude;
        stage_departure_bin <= departure_bin;
        stage_arrival_bin <= arrival_bin;
      end
    end else begin : g_attributes
      always_ff @(posedge pipe_clk) begin
        quadrant <= g_stage[s-1].quadrant;
        stage_amplitude <= g_stage[s-1].stage_amplitude;
        stage_departure_bin <= g_stage[s-1].stage_departure_bin;
        stage_arrival_bin <= g_stage[s-1].stage_arrival_bin;
      end
    end
  end

  // QUADRANT AND ROUNDING
  // The four rounded sums are formed before the quadrant selects among
  // them, so the quadrant bits only drive the final multiplexers.
  logic signed [17:0] x_last;
  logic signed [17:0] y_last;
  logic signed [17:0] x_plus;             // x + 2
  logic signed [17:0] y_plus;
  logic signed [17:0] x_minus;            // -x + 2
  logic signed [17:0] y_minus;
  logic signed [17:0] u_rounded;
  logic signed [17:0] v_rounded;

  assign x_last = g_stage[STAGES-1].x;
  assign y_last = g_stage[STAGES-1].y;
  assign x_plus = x_last + 18'sd2;
  assign y_plus = y_last + 18'sd2;
  assign x_minus = 18'sd2 - x_last;
  assign y_minus = 18'sd2 - y_last;

  always_comb begin
    case (g_stage[STAGES-1].quadrant)
      2'd0: begin
        u_rounded = x_plus;
        v_rounded = y_plus;
      end
      2'd1: begin
        u_rounded = y_minus;
        v_rounded = x_plus;
      end
      2'd2: begin
        u_rounded = x_minus;
        v_rounded = y_minus;
      end
      default: begin
        u_rounded = y_plus;
        v_rounded = x_minus;
      end
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    phasor <= {v_rounded[17:2], u_rounded[17:2]};
    phasor_amplitude <= g_stage[STAGES-1].stage_amplitude;
    phasor_departure_bin <= g_stage[STAGES-1].stage_departure_bin;
    phasor_arrival_bin <= g_stage[STAGES-1].stage_arrival_bin;
  end

endmodule
