// Configuration stream input registers and packet parser.
module rse_cfg_parser
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_tvalid,
  input  logic         cfg_tready,
  input  logic [63:0]  cfg_tdata,
  input  logic         cfg_tlast,

  output logic         table_write,
  output logic [2:0]   table_select,
  output logic [7:0]   table_address,
  output logic [127:0] table_data,

  output logic [REG_STATUS_CLEAR:0] register_write,
  output logic [9:0]   register_value,
  output logic         enable_value,

  output logic         packet_fault,
  output logic         tables_loaded
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_LOW,
    EXPECT_HIGH,
    DROP
  } parser_state_t;

  // PIN REGISTERS
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        assembly_enable;

  always_ff @(posedge clk) begin
    beat_data <= cfg_tdata;
    beat_last <= cfg_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_tvalid && cfg_tready;
    end
  end

  // Reset opens the gate so that the parser state resets.
  always_ff @(posedge clk) begin
    assembly_enable <= rst || (cfg_tvalid && cfg_tready);
  end

  // ASSEMBLY CLOCK GATE
  logic assembly_clk;

  rse_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(assembly_enable),
    .test_enable(scan_en),
    .gated_clk(assembly_clk)
  );

  // BEAT DECODE
  logic       tag_header;
  logic       tag_data;
  logic [3:0] operation;
  logic [3:0] target;
  logic       value_legal;

  assign tag_header = beat_data[63:56] == TAG_HEADER;
  assign tag_data = beat_data[63:56] == TAG_DATA;
  assign operation = beat_data[55:52];
  assign target = beat_data[51:48];

  always_comb begin
    case (target)
      REG_CTRL:         value_legal = beat_data[31:1] == '0;
      REG_RAY_COUNT:    value_legal = (beat_data[31:10] == '0) && (beat_data[9:0] != '0) && (beat_data[9:0] <= 10'(MAX_RAYS));
      REG_TILE_MASK:    value_legal = beat_data[31:TILES] == '0;
      REG_LANE_MASK:    value_legal = beat_data[31:LANES] == '0;
      REG_STATUS_CLEAR: value_legal = beat_data[31:4] == '0;
      default:          value_legal = 1'b0;
    endcase
  end

  // PACKET STATE
  parser_state_t state;
  parser_state_t state_next;
  logic [7:0]    words_left;
  logic [7:0]    word_address;
  logic [55:0]   low_half;
  logic          start_table;
  logic          take_high;
  logic          take_register;
  logic          fault;
  logic          packet_done;

  always_comb begin
    state_next = state;
    start_table = 1'b0;
    take_high = 1'b0;
    take_register = 1'b0;
    fault = 1'b0;
    packet_done = 1'b0;

    // The assembly gate also passes the first edge after reset, when no beat
    // is registered, so every step waits for a beat.
    if (beat_valid) begin
      case (state)
        EXPECT_HEADER: begin
          if (tag_header && (operation == OP_REGISTER) && (target <= REG_STATUS_CLEAR)) begin
            if (!beat_last) begin
              fault = 1'b1;
              state_next = DROP;
            end else if (!value_legal) begin
              fault = 1'b1;
            end else begin
              take_register = 1'b1;
            end
          end else if (tag_header && (operation == OP_TABLE) && (target <= TABLE_RX_GAIN_HI)) begin
            if (beat_last) begin
              fault = 1'b1;
            end else begin
              start_table = 1'b1;
              state_next = EXPECT_LOW;
            end
          end else begin
            fault = 1'b1;
            state_next = beat_last ? EXPECT_HEADER : DROP;
          end
        end

        EXPECT_LOW: begin
          if (!tag_data) begin
            fault = 1'b1;
            state_next = beat_last ? EXPECT_HEADER : DROP;
          end else if (beat_last) begin
            fault = 1'b1;
            state_next = EXPECT_HEADER;
          end else begin
            state_next = EXPECT_HIGH;
          end
        end

        EXPECT_HIGH: begin
          if (!tag_data) begin
            fault = 1'b1;
            state_next = beat_last ? EXPECT_HEADER : DROP;
          end else begin
            take_high = 1'b1;
            if (words_left == '0) begin
              if (beat_last) begin
                packet_done = 1'b1;
                state_next = EXPECT_HEADER;
              end else begin
                fault = 1'b1;
                state_next = DROP;
              end
            end else if (beat_last) begin
              fault = 1'b1;
              state_next = EXPECT_HEADER;
            end else begin
              state_next = EXPECT_LOW;
            end
          end
        end

        default: begin
          if (beat_last) begin
            state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  // The assembly gate passes an edge only after an accepted beat, in reset
  // and at the first edge after reset, so these registers need no enable of
  // their own.
  always_ff @(posedge assembly_clk) begin
    if (rst) begin
      state <= EXPECT_HEADER;
    end else begin
      state <= state_next;
    end
  end

  // WORD ASSEMBLY
  // These registers load at every accepted beat. The low half is the beat
  // before a high beat, and the outputs count only with their write pulses.
  always_ff @(posedge assembly_clk) begin
    low_half <= beat_data[55:0];
    table_data[111:0] <= {beat_data[55:0], low_half};
    table_address <= word_address;
    register_value <= beat_data[9:0];
  end

  always_ff @(posedge assembly_clk) begin
    if (start_table) begin
      table_select <= target[2:0];
      word_address <= beat_data[47:40];
      words_left <= beat_data[39:32];
    end

    if (take_high) begin
      word_address <= word_address + 8'd1;
      words_left <= words_left - 8'd1;
    end
  end

  assign table_data[127:112] = '0;

  // PULSES AND FLAGS
  logic loaded_even;
  logic loaded_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      register_write <= '0;
      packet_fault <= 1'b0;
      loaded_even <= 1'b0;
      loaded_odd <= 1'b0;
    end else begin
      table_write <= take_high;

      // One strobe for each register address, decoded here to keep the
      // tick judging short.
      for (int r = 0; r <= REG_STATUS_CLEAR; r++) begin
        register_write[r] <= take_register && (target == 4'(r));
      end
      packet_fault <= fault;

      if (packet_done && (table_select == TABLE_RAY_EVEN[2:0])) begin
        loaded_even <= 1'b1;
      end

      if (packet_done && (table_select == TABLE_RAY_ODD[2:0])) begin
        loaded_odd <= 1'b1;
      end
    end
  end

  assign tables_loaded = loaded_even && loaded_odd;

  // ENABLE VALUE
  // A flop of its own for the CTRL value, which the tick judging reads in
  // the cycle of the write; it would else be shared with the table data.
  always_ff @(posedge clk) begin
    if (take_register && (target == REG_CTRL)) begin
      enable_value <= beat_data[0];
    end
  end

endmodule
