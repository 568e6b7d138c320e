// Issue counter of the ray pipeline and the flags of the read and capture stages.
module rse_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       pass_start,
  input  logic [9:0] ray_count,
  output logic       issue_valid,  // a ray read is on the table pins
  output logic [8:0] issue_index,
  output logic       read_valid,   // stage 0: a ray was read at the last edge
  output logic       read_odd,
  output logic       word_valid,   // stage 1: a ray word is in its capture register
  output logic       word_odd,
  output logic       word_last
);

  logic [8:0] issue_remaining;
  logic       issue_last;
  logic       read_last;

  // ISSUE COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
      issue_remaining <= '0;
    end else if (pass_start) begin
      issue_valid <= 1'b1;
      issue_index <= '0;
      issue_remaining <= 9'(ray_count - 10'd1);
    end else if (issue_valid) begin
      issue_valid <= !issue_last;
      issue_index <= issue_index + 9'd1;
      issue_remaining <= issue_remaining - 9'd1;
    end
  end

  assign issue_last = (issue_remaining == '0);

  // READ AND CAPTURE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_odd <= 1'b0;
      read_last <= 1'b0;
      word_valid <= 1'b0;
      word_odd <= 1'b0;
      word_last <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_odd <= issue_index[0];
      read_last <= issue_valid && issue_last;
      word_valid <= read_valid;
      word_odd <= read_odd;
      word_last <= read_last;
    end
  end

endmodule
