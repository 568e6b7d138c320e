package rse_model_pkg;
  import rse_pkg::*;

  typedef enum int {TICK_STARTS, TICK_IGNORED, TICK_OVERRUN, TICK_REFUSED} tick_result_t;

  typedef enum int {PARSE_HEADER, PARSE_DATA, PARSE_DROP} parse_state_t;

  // CORDIC ANGLES
  // round(2^32 * atan(2^-i) / (2 pi)), one turn is 2^32
  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_ANGLE [CORDIC_STEPS] = '{
    536870912, 316933406, 167458907, 85004756,
    42667331, 21354465, 10679838, 5340245,
    2670163, 1335087, 667544, 333772,
    166886, 83443, 41722, 20861
  };
  localparam int CORDIC_START = 79500;

  localparam int TABLE_COUNT = 5;
  localparam int WORDS = 256;
  localparam int TX_TABLE = int'(TABLE_TX_GAIN);
  localparam int RX_LO_TABLE = int'(TABLE_RX_GAIN_LO);
  localparam int RX_HI_TABLE = int'(TABLE_RX_GAIN_HI);

  // ARITHMETIC

  function automatic logic [31:0] cordic_phasor(logic [31:0] phase);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [31:0] z;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic signed [31:0] z_next;
    logic signed [17:0] u;
    logic signed [17:0] v;
    int phasor_i;
    int phasor_q;

    if ($isunknown(phase)) begin
      return 'x;
    end

    x = 18'(CORDIC_START);
    y = '0;
    z = {2'b00, phase[29:0]};

    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z_next = z - CORDIC_ANGLE[i];
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z_next = z + CORDIC_ANGLE[i];
      end
      x = x_next;
      y = y_next;
      z = z_next;
    end

    // quadrant
    case (phase[31:30])
      2'd0: begin
        u = x;
        v = y;
      end
      2'd1: begin
        u = -y;
        v = x;
      end
      2'd2: begin
        u = -x;
        v = -y;
      end
      default: begin
        u = y;
        v = -x;
      end
    endcase

    phasor_i = (int'(u) + 2) >>> 2;
    phasor_q = (int'(v) + 2) >>> 2;
    return {phasor_q[15:0], phasor_i[15:0]};
  endfunction

  function automatic logic [31:0] scale_phasor(logic [31:0] phasor, logic [15:0] amplitude);
    longint phasor_i;
    longint phasor_q;
    longint gain;
    longint scaled_i;
    longint scaled_q;

    if ($isunknown({phasor, amplitude})) begin
      return 'x;
    end

    phasor_i = longint'($signed(phasor[15:0]));
    phasor_q = longint'($signed(phasor[31:16]));
    gain = longint'(amplitude);
    scaled_i = (phasor_i * gain + 32768) >>> 16;
    scaled_q = (phasor_q * gain + 32768) >>> 16;
    return {scaled_q[15:0], scaled_i[15:0]};
  endfunction

  function automatic logic [35:0] rx_product(logic [31:0] scaled, logic [23:0] rx_gain);
    longint s_i;
    longint s_q;
    longint g_i;
    longint g_q;
    longint r_i;
    longint r_q;

    if ($isunknown({scaled, rx_gain})) begin
      return 'x;
    end

    s_i = longint'($signed(scaled[15:0]));
    s_q = longint'($signed(scaled[31:16]));
    g_i = longint'($signed(rx_gain[11:0]));
    g_q = longint'($signed(rx_gain[23:12]));
    r_i = (s_i * g_i - s_q * g_q + 1024) >>> 11;
    r_q = (s_i * g_q + s_q * g_i + 1024) >>> 11;
    return {r_q[17:0], r_i[17:0]};
  endfunction

  function automatic logic [61:0] lane_product(logic [35:0] rx, logic [23:0] tx_gain);
    longint r_i;
    longint r_q;
    longint t_i;
    longint t_q;
    longint l_i;
    longint l_q;

    if ($isunknown({rx, tx_gain})) begin
      return 'x;
    end

    r_i = longint'($signed(rx[17:0]));
    r_q = longint'($signed(rx[35:18]));
    t_i = longint'($signed(tx_gain[11:0]));
    t_q = longint'($signed(tx_gain[23:12]));
    l_i = r_i * t_i - r_q * t_q;
    l_q = r_i * t_q + r_q * t_i;
    return {l_q[30:0], l_i[30:0]};
  endfunction

  function automatic logic [15:0] round_tap(logic [39:0] acc);
    longint whole;
    longint fraction;

    if ($isunknown(acc)) begin
      return 'x;
    end

    whole = longint'($signed(acc)) >>> 15;
    fraction = longint'(acc[14:0]);
    if (fraction > 16384 || (fraction == 16384 && (whole & 1) != 0)) begin
      whole = whole + 1;
    end

    // saturate
    // The range is symmetric, so that every tap negates within 16 bits.
    if (whole > 32767) begin
      whole = 32767;
    end
    if (whole < -32767) begin
      whole = -32767;
    end
    return whole[15:0];
  endfunction

  // ENGINE STATE

  class rse_model;
    logic [127:0] table_words [TABLE_COUNT][WORDS];  // 0 ray even, 1 ray odd, 2 tx, 3 rx lo, 4 rx hi
    logic [127:0] tap_buffer [2][WORDS];             // words the model knows; 'x where never written
    logic         enable;
    logic [9:0]   ray_count;
    logic [7:0]   tile_mask;
    logic [LANES-1:0] lane_mask;
    logic [3:0]   status;
    logic         tap_bank;                          // idle buffer
    logic [5:0]   tap_clusters;
    logic         tables_loaded;                     // both ray tables written since reset
    logic         last_pass_clean;                   // the previous pass since reset ended clean
    logic [5:0]   last_pass_clusters;
    bit           pass_ran_since_reset;

    // Two-state record of what the model knows, because Verilator has no X.
    // A word is known once written from the stream; a tap word is known when
    // every word that fed it was known.
    bit           table_known [TABLE_COUNT][WORDS];
    bit           phase_known [2][WORDS];
    bit           tap_known [2][WORDS];
    bit           last_pass_rule_known;              // every ray word the cluster rule read was known

    // shadow registers of the last pass
    logic         shadow_enable;
    logic [9:0]   shadow_ray_count;
    logic [7:0]   shadow_tile_mask;
    logic [LANES-1:0] shadow_lane_mask;
    logic         last_pass_bank;                    // buffer the last pass wrote

    // configuration parser
    parse_state_t parse_state;
    int           packet_table;
    logic [7:0]   packet_address;
    int           packet_words_left;
    bit           half_valid;
    logic [55:0]  half_data;
    bit           ray_table_written [2];

    function new();
      for (int t = 0; t < TABLE_COUNT; t++) begin
        for (int a = 0; a < WORDS; a++) begin
          table_words[t][a] = 'x;
          table_known[t][a] = 0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < WORDS; a++) begin
          tap_buffer[b][a] = 'x;
          tap_known[b][a] = 0;
          phase_known[b][a] = 0;
        end
      end
      shadow_enable = 0;
      shadow_ray_count = 10'd512;
      shadow_tile_mask = 8'hFF;
      shadow_lane_mask = '1;
      last_pass_bank = 1;
      last_pass_rule_known = 1;
      do_reset();
    endfunction

    // RESET

    function void do_reset();
      enable = 0;
      ray_count = 10'd512;
      tile_mask = 8'hFF;
      lane_mask = '1;
      status = '0;
      tap_bank = 0;
      tap_clusters = '0;
      tables_loaded = 0;
      last_pass_clean = 0;
      last_pass_clusters = '0;
      pass_ran_since_reset = 0;
      parse_state = PARSE_HEADER;
      packet_table = 0;
      packet_address = '0;
      packet_words_left = 0;
      half_valid = 0;
      half_data = '0;
      ray_table_written[0] = 0;
      ray_table_written[1] = 0;
    endfunction

    // A reset inside a pass window leaves the pass's phase write-backs and tap
    // writes undecided. The bench calls this before do_reset in that case.
    function void cut_pass();
      for (int i = 0; i < int'(shadow_ray_count); i++) begin
        table_words[i % 2][i / 2][31:0] = 'x;
        phase_known[i % 2][i / 2] = 0;
      end
      for (int a = 0; a < WORDS; a++) begin
        if (a < 8 * int'(last_pass_clusters) || !last_pass_rule_known) begin
          tap_buffer[last_pass_bank][a] = 'x;
          tap_known[last_pass_bank][a] = 0;
        end
      end
    endfunction

    // CONFIGURATION STREAM

    function void packet_fault(logic last);
      status[STATUS_PACKET] = 1;
      half_valid = 0;
      parse_state = last ? PARSE_HEADER : PARSE_DROP;
    endfunction

    function void register_write(logic [3:0] address, logic [31:0] value);
      case (address)
        REG_CTRL: begin
          if (value[31:1] == '0) begin
            enable = value[0];
          end else begin
            status[STATUS_PACKET] = 1;
          end
        end
        REG_RAY_COUNT: begin
          if (value >= 1 && value <= MAX_RAYS) begin
            ray_count = value[9:0];
          end else begin
            status[STATUS_PACKET] = 1;
          end
        end
        REG_TILE_MASK: begin
          if (value[31:8] == '0) begin
            tile_mask = value[7:0];
          end else begin
            status[STATUS_PACKET] = 1;
          end
        end
        REG_LANE_MASK: begin
          if ((value >> LANES) == 0) begin
            lane_mask = value[LANES-1:0];
          end else begin
            status[STATUS_PACKET] = 1;
          end
        end
        REG_STATUS_CLEAR: begin
          if (value[31:4] == '0) begin
            status = status & ~value[3:0];
          end else begin
            status[STATUS_PACKET] = 1;
          end
        end
        default: begin
          status[STATUS_PACKET] = 1;
        end
      endcase
    endfunction

    function void table_write(logic [127:0] word);
      table_words[packet_table][packet_address] = word;
      table_known[packet_table][packet_address] = 1;
      if (packet_table < 2) begin
        phase_known[packet_table][packet_address] = 1;
      end
      packet_address = packet_address + 8'd1;
      packet_words_left = packet_words_left - 1;
    endfunction

    function void beat(logic [63:0] data, logic last);
      logic [7:0] tag;
      logic [3:0] operation;
      logic [3:0] target;

      tag = data[63:56];
      operation = data[55:52];
      target = data[51:48];

      case (parse_state)
        PARSE_HEADER: begin
          if (tag != TAG_HEADER) begin
            packet_fault(last);
          end else if (operation == OP_REGISTER && target <= REG_STATUS_CLEAR) begin
            if (last) begin
              register_write(target, data[31:0]);
            end else begin
              packet_fault(last);
            end
          end else if (operation == OP_TABLE && target <= TABLE_RX_GAIN_HI) begin
            if (last) begin
              packet_fault(last);
            end else begin
              packet_table = int'(target);
              packet_address = data[47:40];
              packet_words_left = int'(data[39:32]) + 1;
              half_valid = 0;
              parse_state = PARSE_DATA;
            end
          end else begin
            packet_fault(last);
          end
        end

        PARSE_DATA: begin
          if (tag != TAG_DATA) begin
            packet_fault(last);
          end else if (!half_valid) begin
            half_data = data[55:0];
            half_valid = 1;
            if (last) begin
              packet_fault(last);
            end
          end else begin
            table_write({16'h0000, data[55:0], half_data});
            half_valid = 0;
            if (packet_words_left == 0 && last) begin
              if (packet_table < 2) begin
                ray_table_written[packet_table] = 1;
              end
              tables_loaded = ray_table_written[0] && ray_table_written[1];
              parse_state = PARSE_HEADER;
            end else if (packet_words_left == 0 || last) begin
              packet_fault(last);
            end
          end
        end

        default: begin
          if (last) begin
            parse_state = PARSE_HEADER;
          end
        end
      endcase
    endfunction

    // TICKS

    function tick_result_t tick(bit window_open, output bit swapped);
      swapped = 0;

      if (window_open) begin
        status[STATUS_OVERRUN] = 1;
        return TICK_OVERRUN;
      end
      if (!enable) begin
        return TICK_IGNORED;
      end
      if (!tables_loaded) begin
        status[STATUS_REFUSED] = 1;
        return TICK_REFUSED;
      end

      if (pass_ran_since_reset && last_pass_clean) begin
        tap_bank = !tap_bank;
        tap_clusters = last_pass_clusters;
        swapped = 1;
      end
      return TICK_STARTS;
    endfunction

    // PASS

    function logic [127:0] tile_word(logic [39:0] acc_i [LANES], logic [39:0] acc_q [LANES], bit tile_on);
      logic [127:0] word;

      word = '0;
      if (tile_on) begin
        for (int k = 0; k < LANES; k++) begin
          if (shadow_lane_mask[k]) begin
            word[32*k +: 16] = round_tap(acc_i[k]);
            word[32*k+16 +: 16] = round_tap(acc_q[k]);
          end
        end
      end
      return word;
    endfunction

    function void run_pass();
      logic [39:0] acc_i [TILES][LANES];
      logic [39:0] acc_q [TILES][LANES];
      bit          tile_known [TILES];
      logic [127:0] ray;
      logic [127:0] tx_word;
      logic [127:0] rx_word;
      logic [31:0] scaled;
      logic [35:0] rx;
      logic [61:0] lane;
      logic [7:0]  address;
      bit          ray_known;
      bit          rx_known;
      bit          first;
      bit          bad;
      bit          cluster_end;
      bit          rule_known;
      int          ends;
      int          last;
      int          count;
      int          active;

      // shadows
      shadow_enable = enable;
      shadow_ray_count = ray_count;
      shadow_tile_mask = tile_mask;
      shadow_lane_mask = lane_mask;
      count = int'(ray_count);
      active = tap_bank ? 0 : 1;

      ends = 0;
      last = -1;
      bad = 0;
      first = 1;
      rule_known = 1;

      for (int i = 0; i < count; i++) begin
        ray = table_words[i % 2][i / 2];

        // A ray word never written makes every later end, and so every
        // later tap address, unknown.
        if (rule_known && !table_known[i % 2][i / 2]) begin
          rule_known = 0;
          for (int a = 8 * ends; a < WORDS; a++) begin
            tap_known[active][a] = 0;
          end
        end

        if (ends == MAX_CLUSTERS) begin
          bad = 1;
          continue;
        end

        // ray to the tiles
        ray_known = phase_known[i % 2][i / 2] && table_known[i % 2][i / 2];
        scaled = scale_phasor(cordic_phasor(ray[31:0]), ray[79:64]);
        tx_word = table_words[TX_TABLE][ray[87:80]];
        ray_known = ray_known && table_known[TX_TABLE][ray[87:80]];

        for (int t = 0; t < TILES; t++) begin
          if (t < 4) begin
            rx_word = table_words[RX_LO_TABLE][ray[95:88]];
            rx_known = table_known[RX_LO_TABLE][ray[95:88]];
          end else begin
            rx_word = table_words[RX_HI_TABLE][ray[95:88]];
            rx_known = table_known[RX_HI_TABLE][ray[95:88]];
          end
          rx = rx_product(scaled, rx_word[24*(t%4) +: 24]);

          for (int k = 0; k < LANES; k++) begin
            lane = lane_product(rx, tx_word[24*k +: 24]);
            if (first) begin
              acc_i[t][k] = {{9{lane[30]}}, lane[30:0]};
              acc_q[t][k] = {{9{lane[61]}}, lane[61:31]};
            end else begin
              acc_i[t][k] = acc_i[t][k] + {{9{lane[30]}}, lane[30:0]};
              acc_q[t][k] = acc_q[t][k] + {{9{lane[61]}}, lane[61:31]};
            end
          end

          if (first) begin
            tile_known[t] = 1;
          end
          tile_known[t] = tile_known[t] && ray_known && rx_known;
        end
        first = 0;

        // cluster rule
        cluster_end = ray[96] || i == count - 1;
        if (cluster_end && (ends == 0 || i - last >= MIN_CLUSTER_RAYS)) begin
          for (int t = 0; t < TILES; t++) begin
            address = {ends[4:0], t[2:0]};
            tap_buffer[active][address] = tile_word(acc_i[t], acc_q[t], shadow_tile_mask[t]);
            tap_known[active][address] = rule_known && (tile_known[t] || !shadow_tile_mask[t]);
          end
          ends = ends + 1;
          last = i;
          first = 1;
        end else if (cluster_end) begin
          bad = 1;
        end
      end

      // phase write-back of every ray, left over or not
      for (int i = 0; i < count; i++) begin
        table_words[i % 2][i / 2][31:0] = table_words[i % 2][i / 2][31:0] + table_words[i % 2][i / 2][63:32];
        phase_known[i % 2][i / 2] = phase_known[i % 2][i / 2] && table_known[i % 2][i / 2];
      end

      if (bad) begin
        status[STATUS_CLUSTER] = 1;
      end
      last_pass_clean = !bad;
      last_pass_clusters = 6'(ends);
      last_pass_bank = active[0];
      last_pass_rule_known = rule_known;
      pass_ran_since_reset = 1;
    endfunction

    // TAP READ PORT

    function logic [127:0] expected_tap_read(logic [7:0] address);
      return tap_buffer[tap_bank][address];
    endfunction

    function bit expected_tap_known(logic [7:0] address);
      return tap_known[tap_bank][address];
    endfunction
  endclass
endpackage
