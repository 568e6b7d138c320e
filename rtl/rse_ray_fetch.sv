// Ray table access: reads, capture beside each macro, phase update and write-back.
module rse_ray_fetch
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         pipe_clk,
  input  logic         rst,

  // sequencer
  input  logic         issue_valid,
  input  logic [8:0]   issue_index,
  input  logic         read_valid,
  input  logic         read_odd,
  input  logic         word_valid,
  input  logic         word_odd,

  // configuration writes
  input  logic         table_write,
  input  logic [2:0]   table_select,
  input  logic [7:0]   table_address,
  input  logic [127:0] table_data,

  // ray tables
  output logic         ray_even_enable,
  output logic         ray_even_write,
  output logic [7:0]   ray_even_address,
  output logic [127:0] ray_even_write_data,
  input  logic [127:0] ray_even_read_data,
  output logic         ray_odd_enable,
  output logic         ray_odd_write,
  output logic [7:0]   ray_odd_address,
  output logic [127:0] ray_odd_write_data,
  input  logic [127:0] ray_odd_read_data,

  // stage 1 ray word
  output logic [127:0] ray_word
);

  logic [127:0] capture_even;
  logic [127:0] capture_odd;
  logic [7:0]   read_address;
  logic [7:0]   word_address;
  logic [7:0]   write_address;
  logic [31:0]  write_phase;
  logic         write_even;
  logic         write_odd;
  logic         config_even;
  logic         config_odd;
  logic         issue_even;
  logic         issue_odd;

  // CAPTURE
  // The macro gives unknown data after a cycle without a read, so each
  // register loads only in the cycle after its own macro was read.
  always_ff @(posedge pipe_clk) begin
    if (read_valid && !read_odd) begin
      capture_even <= ray_even_read_data;
    end
    if (read_valid && read_odd) begin
      capture_odd <= ray_odd_read_data;
    end
  end

  assign ray_word = word_odd ? capture_odd : capture_even;

  // ADDRESS PIPELINE
  always_ff @(posedge pipe_clk) begin
    read_address <= issue_index[8:1];
    word_address <= read_address;
    write_address <= word_address;
  end

  // PHASE UPDATE
  always_ff @(posedge pipe_clk) begin
    write_phase <= ray_word[31:0] + ray_word[63:32];
  end

  // WRITE-BACK FLAGS
  // A ray read at edge a is written back at a+3, where its macro is free
  // because reads alternate between the macros. The write takes the upper
  // bits straight from the capture register, which the macro samples at a+3
  // before the register takes its next word at that same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_even <= word_valid && !word_odd;
      write_odd <= word_valid && word_odd;
    end
  end

  // TABLE PINS
  assign config_even = table_write && (table_select == TABLE_RAY_EVEN[2:0]);
  assign config_odd = table_write && (table_select == TABLE_RAY_ODD[2:0]);
  assign issue_even = issue_valid && !issue_index[0];
  assign issue_odd = issue_valid && issue_index[0];

  assign ray_even_enable = issue_even || write_even || config_even;
  assign ray_even_write = write_even || config_even;
  assign ray_even_address = config_even ? table_address : (write_even ? write_address : issue_index[8:1]);
  assign ray_even_write_data = config_even ? table_data : {capture_even[127:32], write_phase};

  assign ray_odd_enable = issue_odd || write_odd || config_odd;
  assign ray_odd_write = write_odd || config_odd;
  assign ray_odd_address = config_odd ? table_address : (write_odd ? write_address : issue_index[8:1]);
  assign ray_odd_write_data = config_odd ? table_data : {capture_odd[127:32], write_phase};

  // CHECKS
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


  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      even_access_single: assert (!(issue_even && write_even));
      odd_access_single: assert (!(issue_odd && write_odd));
      no_table_write_in_pass: assert (!(table_write && (issue_valid || write_even || write_odd)));
    end
  end

endmodule
