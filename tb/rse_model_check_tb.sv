module rse_model_check_tb;
  import rse_pkg::*;
  import rse_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real TURN = 4294967296.0;

  // CORDIC angles as typed in the specification
  localparam int SPEC_ANGLE [16] = '{
    536870912, 316933406, 167458907, 85004756,
    42667331, 21354465, 10679838, 5340245,
    2670163, 1335087, 667544, 333772,
    166886, 83443, 41722, 20861
  };

  int passed;
  int failed;

  rse_model model;
  logic [127:0] ray_snapshot [2][256];
  logic [31:0] random_state;

  // CHECKING

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic int field(logic [31:0] word, int low);
    return int'($signed(word[low +: 16]));
  endfunction

  // Same sequence in every simulator
  function automatic logic [31:0] next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  // STREAM

  function automatic logic [63:0] header_beat(logic [3:0] operation, logic [3:0] target, logic [7:0] address,
                                              logic [7:0] count_less_one, logic [31:0] value);
    return {TAG_HEADER, operation, target, address, count_less_one, value};
  endfunction

  function automatic logic [63:0] data_beat(logic [55:0] payload);
    return {TAG_DATA, payload};
  endfunction

  function automatic void write_register(logic [3:0] address, logic [31:0] value);
    model.beat(header_beat(OP_REGISTER, address, 8'd0, 8'd0, value), 1'b1);
  endfunction

  function automatic void write_table(logic [3:0] table_number, logic [7:0] address, logic [111:0] words [$]);
    model.beat(header_beat(OP_TABLE, table_number, address, 8'(words.size() - 1), 32'd0), 1'b0);
    for (int w = 0; w < words.size(); w++) begin
      model.beat(data_beat(words[w][55:0]), 1'b0);
      model.beat(data_beat(words[w][111:56]), w == words.size() - 1);
    end
  endfunction

  function automatic logic [111:0] ray_word(logic [31:0] phase, logic [31:0] increment, logic [15:0] amplitude,
                                            logic [7:0] departure, logic [7:0] arrival, bit cluster_end);
    return {15'd0, cluster_end, arrival, departure, amplitude, increment, phase};
  endfunction

  function automatic logic [23:0] gain(int gain_i, int gain_q);
    return {12'(gain_q), 12'(gain_i)};
  endfunction

  // Gains that differ per bin, with both extremes among them
  function automatic void load_gains();
    logic [111:0] words [$];

    words = {};
    for (int b = 0; b < 7; b++) begin
      words.push_back({16'd0, gain(-2048 + 300 * b, 2047 - 517 * b), gain(1000 - 611 * b, -2048 + 13 * b),
                       gain(2047 - 97 * b, 5 * b), gain(-7 * b, -2048)});
    end
    write_table(TABLE_TX_GAIN, 8'd0, words);

    words = {};
    for (int b = 0; b < 5; b++) begin
      words.push_back({16'd0, gain(2047, -2048 + b), gain(-1024 + 401 * b, 777), gain(b, -b), gain(1500 - 900 * b, 300 * b)});
    end
    write_table(TABLE_RX_GAIN_LO, 8'd0, words);

    words = {};
    for (int b = 0; b < 5; b++) begin
      words.push_back({16'd0, gain(-2048, 2047 - b), gain(333 * b, -1111), gain(-b, b + 1), gain(-1500 + 700 * b, -200 * b)});
    end
    write_table(TABLE_RX_GAIN_HI, 8'd0, words);
  endfunction

  // Both ray tables in full, cluster ends where ends_at marks them
  function automatic void load_rays(bit ends_at [512]);
    logic [111:0] words [2][$];
    logic [31:0] phase;

    for (int i = 0; i < 512; i++) begin
      phase = 32'(i) * 32'h9E37_79B9;
      words[i % 2].push_back(ray_word(phase, 32'h0123_4567 + 32'(i) * 32'd977, 16'(65535 - 97 * i),
                                      8'(i % 7), 8'(i % 5), ends_at[i]));
    end
    write_table(TABLE_RAY_EVEN, 8'd0, words[0]);
    write_table(TABLE_RAY_ODD, 8'd0, words[1]);
  endfunction

  function automatic void fresh_engine(int ray_count, bit ends_at [512]);
    model = new();
    load_gains();
    load_rays(ends_at);
    write_register(REG_RAY_COUNT, 32'(ray_count));
    write_register(REG_CTRL, 32'd1);
  endfunction

  // TAP COMPOSITION
  // A tap word formed from the checked arithmetic functions, with the
  // bench's own addressing, accumulation and masking.
  function automatic logic [127:0] composed_word(int first_ray, int last_ray, int tile,
                                                 logic [7:0] tile_mask, logic [LANES-1:0] lane_mask);
    logic [127:0] ray;
    logic [127:0] tx_word;
    logic [127:0] rx_word;
    logic [31:0] scaled;
    logic [35:0] rx;
    logic [61:0] lane;
    longint sum_i [LANES];
    longint sum_q [LANES];
    logic [127:0] word;

    for (int k = 0; k < LANES; k++) begin
      sum_i[k] = 0;
      sum_q[k] = 0;
    end

    for (int i = first_ray; i <= last_ray; i++) begin
      ray = ray_snapshot[i % 2][i / 2];
      scaled = scale_phasor(cordic_phasor(ray[31:0]), ray[79:64]);
      tx_word = model.table_words[2][ray[87:80]];
      rx_word = model.table_words[tile < 4 ? 3 : 4][ray[95:88]];
      rx = rx_product(scaled, rx_word[24 * (tile % 4) +: 24]);
      for (int k = 0; k < LANES; k++) begin
        lane = lane_product(rx, tx_word[24 * k +: 24]);
        sum_i[k] += longint'($signed(lane[30:0]));
        sum_q[k] += longint'($signed(lane[61:31]));
      end
    end

    word = '0;
    for (int k = 0; k < LANES; k++) begin
      if (tile_mask[tile] && lane_mask[k]) begin
        word[32 * k +: 16] = round_tap(40'(sum_i[k]));
        word[32 * k + 16 +: 16] = round_tap(40'(sum_q[k]));
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] sentinel(int address);
    return {4{32'hA5C3_0000 | 32'(address)}};
  endfunction

  // Starts a pass, fills the active buffer with sentinels and runs it.
  // Returns the active buffer.
  function automatic int start_and_run(string name, bit expect_swap);
    tick_result_t result;
    bit swapped;
    int active;

    result = model.tick(1'b0, swapped);
    check(result == TICK_STARTS, {name, ": tick starts"});
    check(swapped == expect_swap, $sformatf("%s: swapped %0d", name, swapped));

    active = model.tap_bank ? 0 : 1;
    for (int a = 0; a < 256; a++) begin
      model.tap_buffer[active][a] = sentinel(a);
      model.tap_known[active][a] = 0;
    end
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 256; a++) begin
        ray_snapshot[t][a] = model.table_words[t][a];
      end
    end

    model.run_pass();
    return active;
  endfunction

  // Checks written words against the composition, unwritten ones against
  // the sentinel, and the phase advance of the pass's rays.
  function automatic void check_pass(string name, int active, int last_of [$], int ray_count,
                                     bit expect_bad, logic [7:0] tile_mask, logic [LANES-1:0] lane_mask);
    int first_ray;
    int mismatches;
    int stale;
    int address;
    logic [31:0] expected_phase;

    check(model.status[STATUS_CLUSTER] == expect_bad, $sformatf("%s: cluster error bit %0b", name, model.status[STATUS_CLUSTER]));
    check(model.last_pass_clean == !expect_bad, {name, ": last pass clean"});
    check(int'(model.last_pass_clusters) == last_of.size(),
          $sformatf("%s: clusters %0d, expected %0d", name, model.last_pass_clusters, last_of.size()));

    mismatches = 0;
    first_ray = 0;
    for (int c = 0; c < last_of.size(); c++) begin
      for (int t = 0; t < 8; t++) begin
        address = 8 * c + t;
        if (model.tap_buffer[active][address] !== composed_word(first_ray, last_of[c], t, tile_mask, lane_mask)
            || !model.tap_known[active][address]) begin
          mismatches++;
        end
      end
      first_ray = last_of[c] + 1;
    end
    check(mismatches == 0, $sformatf("%s: %0d written words differ from the composition", name, mismatches));

    stale = 0;
    for (int a = 8 * last_of.size(); a < 256; a++) begin
      if (model.tap_buffer[active][a] !== sentinel(a) || model.tap_known[active][a]) begin
        stale++;
      end
    end
    check(stale == 0, $sformatf("%s: %0d words past the last counted cluster were written", name, stale));

    mismatches = 0;
    for (int i = 0; i < 512; i++) begin
      expected_phase = ray_snapshot[i % 2][i / 2][31:0];
      if (i < ray_count) begin
        expected_phase = expected_phase + ray_snapshot[i % 2][i / 2][63:32];
      end
      if (model.table_words[i % 2][i / 2] !== {ray_snapshot[i % 2][i / 2][127:32], expected_phase}) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d ray words with a wrong phase after the pass", name, mismatches));
  endfunction

  // INDEPENDENT CORDIC RANGE
  // The same recurrence in 32-bit integers, to show that 18 bits never wrap.
  function automatic logic [31:0] wide_cordic(logic [31:0] phase);
    int x;
    int y;
    int z;
    int x_next;
    int u;
    int v;
    int p_i;
    int p_q;

    x = 79500;
    y = 0;
    z = int'({2'b00, phase[29:0]});
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - SPEC_ANGLE[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + SPEC_ANGLE[i];
      end
      x = x_next;
    end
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
    p_i = (u + 2) >>> 2;
    p_q = (v + 2) >>> 2;
    return {p_q[15:0], p_i[15:0]};
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    random_state = 32'd1;

    // CORDIC TABLE
    for (int i = 0; i < 16; i++) begin
      real angle;
      longint rounded;
      angle = TURN * $atan(2.0 ** (-i)) / (2.0 * PI);
      rounded = longint'($floor(angle + 0.5));
      check(longint'(CORDIC_ANGLE[i]) == rounded, $sformatf("A[%0d] = %0d, atan gives %0d", i, CORDIC_ANGLE[i], rounded));
      check(CORDIC_ANGLE[i] == SPEC_ANGLE[i], $sformatf("A[%0d] differs from the specification", i));
    end

    // CORDIC ACCURACY
    // Bound, per component in output LSB: 0.5 for the final rounding; the
    // residual angle, at most A[15] plus 16 half units of table rounding,
    // times the output amplitude; and the shift truncations of steps 1 to
    // 15, each under sqrt(2) in 18-bit units, grown by the later steps'
    // gain, divided by four.
    begin
      real cordic_gain;
      real amplitude;
      real bound;
      real truncation;
      real later_gain;
      real theta;
      real error_i;
      real error_q;
      real worst;
      real sum_error_i;
      int samples;
      int over_bound;
      int wide_mismatch;
      logic [31:0] phase;
      logic [31:0] phasor;
      logic [31:0] edge_phase [$];

      cordic_gain = 1.0;
      for (int i = 0; i < 16; i++) begin
        cordic_gain = cordic_gain * $sqrt(1.0 + 2.0 ** (-2 * i));
      end
      amplitude = 79500.0 * cordic_gain / 4.0;

      truncation = 0.0;
      for (int i = 1; i < 16; i++) begin
        later_gain = 1.0;
        for (int j = i + 1; j < 16; j++) begin
          later_gain = later_gain * $sqrt(1.0 + 2.0 ** (-2 * j));
        end
        truncation = truncation + $sqrt(2.0) * later_gain;
      end
      bound = 0.5 + amplitude * 2.0 * PI * (20861.0 + 8.0) / TURN + truncation / 4.0;
      $display("CORDIC amplitude %.4f, error bound %.3f LSB", amplitude, bound);

      edge_phase = {32'h0000_0000, 32'h0000_0001, 32'h3FFF_FFFF, 32'h4000_0000, 32'h4000_0001,
                    32'h7FFF_FFFF, 32'h8000_0000, 32'hBFFF_FFFF, 32'hC000_0000, 32'hFFFF_FFFF,
                    32'h2000_0000, 32'h1FFF_FFFF, 32'h0000_51FD, 32'h3FFF_AE03};

      worst = 0.0;
      sum_error_i = 0.0;
      samples = 0;
      over_bound = 0;
      wide_mismatch = 0;
      for (int n = 0; n < 65536 + 16384 + edge_phase.size(); n++) begin
        if (n < 65536) begin
          phase = 32'(n) << 16 | 32'(n * 40503 % 65536);
        end else if (n < 65536 + 16384) begin
          phase = next_random();
        end else begin
          phase = edge_phase[n - 65536 - 16384];
        end
        phasor = cordic_phasor(phase);
        theta = 2.0 * PI * real'(phase) / TURN;
        error_i = real'(field(phasor, 0)) - amplitude * $cos(theta);
        error_q = real'(field(phasor, 16)) - amplitude * $sin(theta);
        if (error_i < 0.0) begin
          error_i = -error_i;
        end
        if (error_q < 0.0) begin
          error_q = -error_q;
        end
        if (error_i > worst) begin
          worst = error_i;
        end
        if (error_q > worst) begin
          worst = error_q;
        end
        if (error_i > bound || error_q > bound) begin
          over_bound++;
        end
        if (phasor !== wide_cordic(phase)) begin
          wide_mismatch++;
        end
        sum_error_i = sum_error_i + error_i;
        samples++;
      end
      $display("CORDIC %0d phases, largest error %.3f LSB, mean |error| in I %.3f LSB", samples, worst, sum_error_i / samples);
      check(over_bound == 0, $sformatf("CORDIC: %0d phases over the bound", over_bound));
      check(wide_mismatch == 0, $sformatf("CORDIC: %0d phases differ from 32-bit arithmetic", wide_mismatch));
      check(worst > 0.1, "CORDIC error measured at all");
    end

    // Quadrants share the residual angle, so these pairs are exact
    for (int n = 0; n < 256; n++) begin
      logic [31:0] phase;
      logic [31:0] base;
      phase = next_random() & 32'h3FFF_FFFF;
      base = cordic_phasor(phase);
      check(cordic_phasor(phase + 32'h4000_0000)[31:16] == base[15:0], $sformatf("quadrant 1 Q of %h", phase));
      check(cordic_phasor(phase + 32'hC000_0000)[15:0] == base[31:16], $sformatf("quadrant 3 I of %h", phase));
    end

    // SCALING, HAND-WORKED
    check(scale_phasor({16'sd0, 16'sd32729}, 16'd65535) == {16'd0, 16'd32729}, "scale 32729 by 65535");
    check(scale_phasor({16'hFFFF, 16'hFFFF}, 16'd32768) == {16'd0, 16'd0}, "scale -1 by 0.5 rounds up to 0");
    check(scale_phasor({16'd0, 16'hFFFF}, 16'd32769) == {16'd0, 16'hFFFF}, "scale -1 by 32769");
    check(scale_phasor({16'hFFFD, 16'd3}, 16'd32768) == {16'hFFFF, 16'd2}, "scale 3 and -3 by 0.5");
    check(scale_phasor({16'(-32729), 16'd12345}, 16'd65535) == {16'(-32729), 16'd12345}, "scale -32729 by 65535, 12345 by 65535");
    check(scale_phasor({16'd12345, 16'(-20000)}, 16'd40000) == {16'd7535, 16'(-12207)}, "scale by 40000");
    check(scale_phasor({16'd32767, 16'(-32768)}, 16'd0) == 32'd0, "scale by 0");

    // RECEIVE PRODUCT, HAND-WORKED
    check(rx_product({16'(-2000), 16'd1000}, {12'(-512), 12'd1024}) == {18'(-1250), 18'd0}, "rx 1000-2000j by 0.5-0.25j");
    check(rx_product({16'(-32768), 16'(-32768)}, {12'd2047, 12'(-2048)}) == {18'd16, 18'd65520}, "rx at the extremes");
    check(rx_product({16'd32767, 16'd32767}, {12'd2047, 12'd2047}) == {18'd65502, 18'd0}, "rx positive extremes");
    check(rx_product({16'd700, 16'd300}, {12'd3, 12'(-5)}) == {18'(-1), 18'(-2)}, "rx small, rounding down");

    // LANE PRODUCT, HAND-WORKED
    check(lane_product({18'd16, 18'd65520}, {12'd2047, 12'(-2048)}) == {31'd134086672, 31'(-134217712)}, "lane from rx extremes");
    check(lane_product({18'd131071, 18'(-131072)}, {12'(-2048), 12'(-2048)}) == {31'd2048, 31'd536868864}, "lane at the 18-bit extremes");
    check(lane_product({18'd46341, 18'(-46341)}, {12'(-2048), 12'd2047}) == {31'd189766395, 31'd46341}, "lane mixed signs");
    check(lane_product({18'(-1), 18'd1}, {12'd1, 12'd1}) == {31'd0, 31'd2}, "lane unit");

    // TAP ROUNDING
    check(round_tap(40'd81920) == 16'd2, "2.5 rounds to 2");
    check(round_tap(40'd114688) == 16'd4, "3.5 rounds to 4");
    check(round_tap(40'(-81920)) == 16'(-2), "-2.5 rounds to -2");
    check(round_tap(40'(-114688)) == 16'(-4), "-3.5 rounds to -4");
    check(round_tap(40'(-49152)) == 16'(-2), "-1.5 rounds to -2");
    check(round_tap(40'd16384) == 16'd0, "0.5 rounds to 0");
    check(round_tap(40'(-16384)) == 16'd0, "-0.5 rounds to 0");
    check(round_tap(40'd49152) == 16'd2, "1.5 rounds to 2");
    check(round_tap(40'd16385) == 16'd1, "just over 0.5");
    check(round_tap(40'd16383) == 16'd0, "just under 0.5");
    check(round_tap(40'(-16385)) == 16'(-1), "just under -0.5");
    check(round_tap(40'(-16383)) == 16'd0, "just over -0.5");
    check(round_tap(40'd0) == 16'd0, "zero");
    check(round_tap(40'(-1)) == 16'd0, "-1/32768");

    // SATURATION
    check(round_tap(40'd1073725440) == 16'd32767, "32767.5 saturates");
    check(round_tap(40'd1073692672) == 16'd32766, "32766.5 rounds to 32766");
    check(round_tap(40'd1073741823) == 16'd32767, "just under 32768 saturates");
    check(round_tap(40'h7F_FFFF_FFFF) == 16'd32767, "largest accumulator");
    check(round_tap(40'd1073709056) == 16'd32767, "32767 exactly");
    check(round_tap(40'h80_0000_0000) == 16'h8001, "smallest accumulator saturates to -32767");
    check(round_tap(40'(-1073758208)) == 16'h8001, "-32768.5 rounds to -32768 and saturates");
    check(round_tap(40'(-1073774592)) == 16'h8001, "-32769 saturates");
    check(round_tap(40'(-1073741824)) == 16'h8001, "-32768 exactly saturates");
    check(round_tap(40'(-1073725440)) == 16'h8001, "-32767.5 rounds to -32768 and saturates");
    check(round_tap(40'(-1073790976)) == 16'h8001, "-32769.5 saturates");
    check(round_tap(40'(-1073709056)) == 16'h8001, "-32767 exactly");
    check(round_tap(40'(-1073725439)) == 16'h8001, "just over -32767.5 rounds to -32767");
    check(round_tap(40'(-1073692672)) == 16'h8002, "-32766.5 rounds to -32766");

    // Symmetric range: rounding, then the bounds -32767 and 32767, around both
    // bounds and zero
    begin
      longint acc;
      longint whole;
      longint expected;
      int mismatches;
      int most_negative;
      int at_lower_bound;
      mismatches = 0;
      most_negative = 0;
      at_lower_bound = 0;
      for (int n = 0; n < 3 * 8192; n++) begin
        acc = longint'(n % 8192) * 1024 - 4194304 + longint'(n / 8192 - 1) * 1073741824;
        whole = acc >>> 15;
        if ((acc & 32767) > 16384 || ((acc & 32767) == 16384 && (whole & 1) != 0)) begin
          whole = whole + 1;
        end
        expected = whole > 32767 ? 32767 : whole < -32767 ? -32767 : whole;
        if (round_tap(40'(acc)) !== 16'(expected)) begin
          mismatches++;
        end
        if (round_tap(40'(acc)) === 16'h8000) begin
          most_negative++;
        end
        if (whole <= -32768) begin
          at_lower_bound++;
        end
      end
      check(mismatches == 0, $sformatf("symmetric range: %0d accumulators round wrongly", mismatches));
      check(most_negative == 0, $sformatf("symmetric range: %0d taps of -32768", most_negative));
      check(at_lower_bound > 4000, "symmetric range: accumulators at and below -32768 tried");
    end

    // REGISTERS AND RESET VALUES
    model = new();
    check(model.enable == 0 && model.ray_count == 10'd512 && model.tile_mask == 8'hFF && model.lane_mask == '1,
          "reset register values");
    check(model.status == 4'd0 && model.tap_bank == 0 && model.tap_clusters == 6'd0 && !model.tables_loaded,
          "reset status, bank, clusters, loaded");
    write_register(REG_RAY_COUNT, 32'd1);
    check(model.ray_count == 10'd1, "RAY_COUNT 1 taken");
    write_register(REG_RAY_COUNT, 32'd512);
    check(model.ray_count == 10'd512, "RAY_COUNT 512 taken");
    write_register(REG_RAY_COUNT, 32'd77);
    write_register(REG_TILE_MASK, 32'h5A);
    write_register(REG_LANE_MASK, 32'h2);
    write_register(REG_CTRL, 32'd1);
    check(model.ray_count == 10'd77 && model.tile_mask == 8'h5A && model.lane_mask == LANES'(2) && model.enable,
          "legal register writes");
    check(model.status == 4'd0, "legal writes set no status");

    // out of range values
    begin
      logic [3:0] address [$];
      logic [31:0] value [$];
      address = {REG_RAY_COUNT, REG_RAY_COUNT, REG_RAY_COUNT, REG_RAY_COUNT, REG_CTRL, REG_CTRL,
                 REG_TILE_MASK, REG_LANE_MASK, REG_STATUS_CLEAR};
      value = {32'd0, 32'd513, 32'd600, 32'h0001_0005, 32'd2, 32'h8000_0001, 32'h100, 32'(1) << LANES, 32'h11};
      for (int n = 0; n < address.size(); n++) begin
        model.status = 4'b1110;
        write_register(address[n], value[n]);
        check(model.ray_count == 10'd77 && model.tile_mask == 8'h5A && model.lane_mask == LANES'(2) && model.enable,
              $sformatf("register %0d value %h: unchanged", address[n], value[n]));
        check(model.status == 4'b1111, $sformatf("register %0d value %h: packet error only", address[n], value[n]));
        write_register(REG_STATUS_CLEAR, 32'h1);
        check(model.status == 4'b1110, "STATUS_CLEAR of bit 0 alone");
      end
      write_register(REG_STATUS_CLEAR, 32'hA);
      check(model.status == 4'b0100, "STATUS_CLEAR of bits 1 and 3");
      write_register(REG_STATUS_CLEAR, 32'hF);
      check(model.status == 4'b0000, "STATUS_CLEAR of all");
    end

    // unknown register address
    write_register(4'd5, 32'd0);
    check(model.status == 4'b0001 && model.enable && model.ray_count == 10'd77, "register 5 is an unknown target");
    write_register(REG_STATUS_CLEAR, 32'hF);

    // PACKET FAULTS
    // header expected, wrong tag, no tlast: dropped up to tlast
    model.beat({8'h00, 56'h0}, 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd9), 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd10), 1'b1);
    check(model.ray_count == 10'd77 && model.status == 4'b0001, "wrong tag header: dropped up to tlast");
    write_register(REG_RAY_COUNT, 32'd11);
    check(model.ray_count == 10'd11, "next packet after a dropped one");

    // a data tag where a header is due, with tlast
    model.status = '0;
    model.beat(data_beat(56'h0), 1'b1);
    write_register(REG_RAY_COUNT, 32'd12);
    check(model.ray_count == 10'd12 && model.status == 4'b0001, "data tag as header: one beat dropped");

    // unknown operation, then its beats
    model.status = '0;
    model.beat(header_beat(4'd3, REG_RAY_COUNT, 8'd0, 8'd0, 32'd5), 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd6), 1'b0);
    model.beat(data_beat(56'h0), 1'b1);
    check(model.ray_count == 10'd12 && model.status == 4'b0001, "unknown operation: packet dropped");
    model.status = '0;
    model.beat(header_beat(4'd0, REG_RAY_COUNT, 8'd0, 8'd0, 32'd5), 1'b1);
    check(model.ray_count == 10'd12 && model.status == 4'b0001, "operation 0 is unknown");

    // unknown table
    model.status = '0;
    for (int t = 0; t < 5; t++) begin
      model.table_words[t][40] = 128'h1234;
    end
    model.beat(header_beat(OP_TABLE, 4'd5, 8'd40, 8'd0, 32'd0), 1'b0);
    model.beat(data_beat(56'hAA), 1'b0);
    model.beat(data_beat(56'hBB), 1'b1);
    check(model.status == 4'b0001, "table 5: packet error");
    for (int t = 0; t < 5; t++) begin
      check(model.table_words[t][40] == 128'h1234, $sformatf("table 5: nothing written to table %0d", t));
    end
    write_register(REG_RAY_COUNT, 32'd13);
    check(model.ray_count == 10'd13, "parser back at a header after table 5");

    // register write without tlast
    model.status = '0;
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd100), 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd50), 1'b1);
    check(model.ray_count == 10'd13 && model.status == 4'b0001, "register write without tlast: nothing written");

    // table write with tlast on the header
    model.status = '0;
    model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd40, 8'd0, 32'd0), 1'b1);
    write_register(REG_RAY_COUNT, 32'd14);
    check(model.table_words[2][40] == 128'h1234 && model.status == 4'b0001 && model.ray_count == 10'd14,
          "table write with tlast on the header: nothing written");

    // word layout and address wrap
    model.status = '0;
    begin
      logic [111:0] words [$];
      words = {112'h0123456789ABCD_FEDCBA98765432, 112'h11111111111111_22222222222222, 112'hFFFFFFFFFFFFFF_00000000000001};
      write_table(TABLE_RX_GAIN_HI, 8'd254, words);
      check(model.table_words[4][254] == {16'h0000, 56'h0123456789ABCD, 56'hFEDCBA98765432}, "word layout, address 254");
      check(model.table_words[4][255] == {16'h0000, words[1]}, "address 255");
      check(model.table_words[4][0] == {16'h0000, words[2]}, "address wraps to 0");
      check(model.status == 4'b0000, "clean table write");
    end

    // data beat expected, wrong tag: half word dropped, then up to tlast
    model.table_words[2][10] = '0;
    model.table_words[2][11] = '0;
    model.table_words[2][12] = '0;
    model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd10, 8'd2, 32'd0), 1'b0);
    model.beat(data_beat(56'h1), 1'b0);
    model.beat(data_beat(56'h2), 1'b0);
    model.beat(data_beat(56'h3), 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd15), 1'b0);
    model.beat(data_beat(56'h4), 1'b0);
    model.beat(data_beat(56'h5), 1'b0);
    model.beat(data_beat(56'h6), 1'b1);
    check(model.table_words[2][10] == {16'd0, 56'h2, 56'h1}, "wrong data tag: earlier word stays written");
    check(model.table_words[2][11] == '0 && model.table_words[2][12] == '0, "wrong data tag: later words not written");
    check(model.ray_count == 10'd14 && model.status == 4'b0001, "wrong data tag: never taken as a header");
    write_register(REG_RAY_COUNT, 32'd16);
    check(model.ray_count == 10'd16, "parser back at a header after a wrong data tag");

    // tlast on a low half before the last word
    model.status = '0;
    model.table_words[2][21] = '0;
    model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd20, 8'd2, 32'd0), 1'b0);
    model.beat(data_beat(56'h7), 1'b0);
    model.beat(data_beat(56'h8), 1'b0);
    model.beat(data_beat(56'h9), 1'b1);
    check(model.table_words[2][20] == {16'd0, 56'h8, 56'h7} && model.table_words[2][21] == '0,
          "early tlast on a low half: packet ends, half word lost");
    check(model.status == 4'b0001, "early tlast: packet error");
    write_register(REG_RAY_COUNT, 32'd17);
    check(model.ray_count == 10'd17, "early tlast: the next beat is a header");

    // tlast on a high half before the last word: that word is whole and written
    model.status = '0;
    model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd30, 8'd2, 32'd0), 1'b0);
    model.beat(data_beat(56'hA), 1'b0);
    model.beat(data_beat(56'hB), 1'b1);
    check(model.table_words[2][30] == {16'd0, 56'hB, 56'hA} && model.status == 4'b0001,
          "early tlast on a high half: word written, packet error");
    write_register(REG_RAY_COUNT, 32'd18);
    check(model.ray_count == 10'd18, "early tlast on a high half: the next beat is a header");

    // no tlast on the last data beat
    model.status = '0;
    model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd50, 8'd1, 32'd0), 1'b0);
    model.beat(data_beat(56'hC), 1'b0);
    model.beat(data_beat(56'hD), 1'b0);
    model.beat(data_beat(56'hE), 1'b0);
    model.beat(data_beat(56'hF), 1'b0);
    model.beat(header_beat(OP_REGISTER, REG_RAY_COUNT, 8'd0, 8'd0, 32'd19), 1'b1);
    check(model.table_words[2][50] == {16'd0, 56'hD, 56'hC} && model.table_words[2][51] == {16'd0, 56'hF, 56'hE},
          "missing tlast: last word written");
    check(model.ray_count == 10'd18 && model.status == 4'b0001, "missing tlast: beats dropped up to tlast");

    // LOADED FLAGS AND TICK JUDGING
    model = new();
    begin
      tick_result_t result;
      bit swapped;
      logic [111:0] words [$];

      result = model.tick(1'b0, swapped);
      check(result == TICK_IGNORED && model.status == 4'd0, "disabled: tick ignored, no status");
      write_register(REG_CTRL, 32'd1);
      result = model.tick(1'b0, swapped);
      check(result == TICK_REFUSED && model.status == 4'b1000, "not loaded: refused bit");
      result = model.tick(1'b1, swapped);
      check(result == TICK_OVERRUN && model.status == 4'b1100 && !swapped, "window open: overrun bit first");
      write_register(REG_CTRL, 32'd0);
      result = model.tick(1'b1, swapped);
      check(result == TICK_OVERRUN, "window open while disabled: overrun");
      write_register(REG_CTRL, 32'd1);

      words = {ray_word(32'd0, 32'd0, 16'd0, 8'd0, 8'd0, 1'b0)};
      write_table(TABLE_RAY_EVEN, 8'd0, words);
      check(!model.tables_loaded, "one ray table is not loaded");

      // faulty packet to table 1
      model.beat(header_beat(OP_TABLE, TABLE_RAY_ODD, 8'd0, 8'd1, 32'd0), 1'b0);
      model.beat(data_beat(56'h1), 1'b0);
      model.beat(data_beat(56'h2), 1'b1);
      check(!model.tables_loaded, "faulty packet does not load a ray table");
      result = model.tick(1'b0, swapped);
      check(result == TICK_REFUSED, "still refused");

      write_table(TABLE_RAY_ODD, 8'd9, words);
      check(model.tables_loaded, "both ray tables loaded");
      model.status = '0;
      result = model.tick(1'b0, swapped);
      check(result == TICK_STARTS && !swapped && model.status == 4'd0, "first pass after reset starts, no swap");
      result = model.tick(1'b1, swapped);
      check(result == TICK_OVERRUN && model.status == 4'b0100, "tick in the window: overrun");

      // reset in mid-packet, then the packet's remaining beats
      model.table_words[3][7] = '0;
      model.beat(header_beat(OP_TABLE, TABLE_RX_GAIN_LO, 8'd7, 8'd0, 32'd0), 1'b0);
      model.beat(data_beat(56'h21), 1'b0);
      model.do_reset();
      check(model.status == 4'd0 && !model.tables_loaded && !model.enable && model.ray_count == 10'd512,
            "reset values after reset");
      model.beat(data_beat(56'h22), 1'b1);
      check(model.table_words[3][7] == '0 && model.status == 4'b0001, "beats after a reset cut: dropped as a bad header");
      write_register(REG_CTRL, 32'd1);
      result = model.tick(1'b0, swapped);
      check(result == TICK_REFUSED && model.status == 4'b1001, "after reset the ray tables are not loaded");
    end

    // CLUSTER RULE
    begin
      bit ends_at [512];
      int last_of [$];
      int active;

      // RAY_COUNT 1
      ends_at = '{default: 0};
      fresh_engine(1, ends_at);
      active = start_and_run("ray count 1", 0);
      check_pass("ray count 1", active, {0}, 1, 0, 8'hFF, '1);

      // one cluster of 512 rays, no end bits
      fresh_engine(512, ends_at);
      active = start_and_run("512 rays, one cluster", 0);
      check_pass("512 rays, one cluster", active, {511}, 512, 0, 8'hFF, '1);

      // 32 clean clusters of 16 rays in a 512-ray pass
      ends_at = '{default: 0};
      last_of = {};
      for (int c = 0; c < 32; c++) begin
        ends_at[16 * c + 15] = 1;
        last_of.push_back(16 * c + 15);
      end
      fresh_engine(512, ends_at);
      active = start_and_run("512 rays, 32 clusters", 0);
      check_pass("512 rays, 32 clusters", active, last_of, 512, 0, 8'hFF, '1);

      // every ray ends: ends counted at 0, 8, 16, ..., 248, rest left over
      ends_at = '{default: 1};
      last_of = {};
      for (int c = 0; c < 32; c++) begin
        last_of.push_back(c == 0 ? 0 : 8 * c);
      end
      fresh_engine(512, ends_at);
      active = start_and_run("every ray ends", 0);
      check_pass("every ray ends", active, last_of, 512, 1, 8'hFF, '1);

      // 32 clean clusters of 8, then the swap and the published count
      ends_at = '{default: 0};
      last_of = {};
      for (int c = 0; c < 32; c++) begin
        ends_at[8 * c + 7] = 1;
        last_of.push_back(8 * c + 7);
      end
      fresh_engine(256, ends_at);
      active = start_and_run("32 clusters", 0);
      check_pass("32 clusters", active, last_of, 256, 0, 8'hFF, '1);
      check(model.tap_bank == 0 && model.tap_clusters == 6'd0, "32 clusters: nothing published yet");
      active = start_and_run("after 32 clusters", 1);
      check(model.tap_bank == 1 && active == 0 && model.tap_clusters == 6'd32, "swap publishes 32 clusters in buffer 1");

      // 33 clusters: the 33rd is left over, still read and advanced
      ends_at = '{default: 0};
      last_of = {};
      for (int c = 0; c < 33; c++) begin
        ends_at[8 * c + 7] = 1;
        if (c < 32) begin
          last_of.push_back(8 * c + 7);
        end
      end
      fresh_engine(264, ends_at);
      active = start_and_run("33 clusters", 0);
      check_pass("33 clusters", active, last_of, 264, 1, 8'hFF, '1);

      // 33 clusters when the 33rd is the single last ray
      ends_at = '{default: 0};
      for (int c = 0; c < 32; c++) begin
        ends_at[8 * c + 7] = 1;
      end
      fresh_engine(257, ends_at);
      active = start_and_run("33rd cluster of one ray", 0);
      check_pass("33rd cluster of one ray", active, last_of, 257, 1, 8'hFF, '1);

      // early end: dropped end at 10, the cluster runs on to 15
      ends_at = '{default: 0};
      ends_at[7] = 1;
      ends_at[10] = 1;
      ends_at[15] = 1;
      fresh_engine(64, ends_at);
      active = start_and_run("clean pass before the early end", 0);
      check_pass("clean pass before the early end", active, {7, 15, 63}, 64, 1, 8'hFF, '1);
      check(model.last_pass_clean == 0, "early end makes the pass bad");

      // the bad pass must not be published, and the tap state stays
      begin
        bit was_bank;
        logic [5:0] was_clusters;
        was_bank = model.tap_bank;
        was_clusters = model.tap_clusters;
        active = start_and_run("after the early end", 0);
        check(model.tap_bank == was_bank && model.tap_clusters == was_clusters, "no swap after a bad pass");
        check(model.status[STATUS_CLUSTER] == 1, "cluster error stays set");
        check_pass("pass after the early end", active, {7, 15, 63}, 64, 1, 8'hFF, '1);
        write_register(REG_STATUS_CLEAR, 32'h2);
        ends_at = '{default: 0};
        ends_at[7] = 1;
        ends_at[15] = 1;
        load_rays(ends_at);
        active = start_and_run("clean pass after a bad one", 0);
        check_pass("clean pass after a bad one", active, {7, 15, 63}, 64, 0, 8'hFF, '1);
        active = start_and_run("swap after the clean pass", 1);
        check(model.tap_bank == !was_bank && model.tap_clusters == 6'd3, "swap after the clean pass publishes 3");
      end

      // last ray cannot close: end at 15, last ray 19
      ends_at = '{default: 0};
      ends_at[15] = 1;
      fresh_engine(20, ends_at);
      active = start_and_run("last ray cannot close", 0);
      check_pass("last ray cannot close", active, {15}, 20, 1, 8'hFF, '1);

      // a one-ray final cluster after a legal one
      fresh_engine(17, ends_at);
      active = start_and_run("one-ray final cluster", 0);
      check_pass("one-ray final cluster", active, {15}, 17, 1, 8'hFF, '1);

      // the last ray closes exactly eight rays on
      fresh_engine(24, ends_at);
      active = start_and_run("last cluster of eight", 0);
      check_pass("last cluster of eight", active, {15, 23}, 24, 0, 8'hFF, '1);

      // ends seven apart: the second is dropped
      ends_at = '{default: 0};
      ends_at[3] = 1;
      ends_at[10] = 1;
      ends_at[11] = 1;
      fresh_engine(40, ends_at);
      active = start_and_run("ends seven apart", 0);
      check_pass("ends seven apart", active, {3, 11, 39}, 40, 1, 8'hFF, '1);

      // MASKS
      ends_at = '{default: 0};
      ends_at[9] = 1;
      ends_at[30] = 1;
      fresh_engine(48, ends_at);
      write_register(REG_TILE_MASK, 32'h5A);
      write_register(REG_LANE_MASK, 32'h5 & ((32'd1 << LANES) - 1));
      active = start_and_run("masks", 0);
      check_pass("masks", active, {9, 30, 47}, 48, 0, 8'h5A, LANES'(5));
      check(model.tap_buffer[active][8] == '0 && model.tap_buffer[active][9] != '0, "disabled tile word is zero");
      check(model.tap_buffer[active][9][63:32] == '0 && model.tap_buffer[active][9][31:0] != '0, "disabled lane field is zero");

      // mask written after the tick, before the pass, counts for the pass
      begin
        tick_result_t result;
        bit swapped;
        result = model.tick(1'b0, swapped);
        write_register(REG_TILE_MASK, 32'hFF);
        write_register(REG_LANE_MASK, (32'd1 << LANES) - 1);
        active = model.tap_bank ? 0 : 1;
        for (int t = 0; t < 2; t++) begin
          for (int a = 0; a < 256; a++) begin
            ray_snapshot[t][a] = model.table_words[t][a];
          end
        end
        for (int a = 0; a < 256; a++) begin
          model.tap_buffer[active][a] = sentinel(a);
          model.tap_known[active][a] = 0;
        end
        model.run_pass();
        check(result == TICK_STARTS && swapped, "mask change pass: starts and swaps");
        check_pass("masks written at T+1", active, {9, 30, 47}, 48, 0, 8'hFF, '1);
      end

      // A packet split by a pass resumes with its half word
      begin
        tick_result_t result;
        bit swapped;
        model.beat(header_beat(OP_TABLE, TABLE_TX_GAIN, 8'd100, 8'd1, 32'd0), 1'b0);
        model.beat(data_beat(56'h31), 1'b0);
        model.beat(data_beat(56'h32), 1'b0);
        model.beat(data_beat(56'h33), 1'b0);
        result = model.tick(1'b0, swapped);
        model.run_pass();
        model.beat(data_beat(56'h34), 1'b1);
        check(result == TICK_STARTS, "tick during an open packet starts a pass");
        check(model.table_words[2][100] == {16'd0, 56'h32, 56'h31} && model.table_words[2][101] == {16'd0, 56'h34, 56'h33},
              "packet resumes after the pass with its half word");
        check(model.status[STATUS_PACKET] == 0, "split packet is clean");
      end

      // expected_tap_read follows the idle buffer
      check(model.expected_tap_read(8'd3) === model.tap_buffer[model.tap_bank][3], "expected_tap_read reads the idle buffer");

      // a reset that cuts a pass leaves its phases and tap words unknown
      begin
        int unknown_phases;
        int unknown_taps;
        ends_at = '{default: 0};
        ends_at[20] = 1;
        fresh_engine(100, ends_at);
        active = start_and_run("pass cut by reset", 0);
        model.cut_pass();
        model.do_reset();
        unknown_phases = 0;
        unknown_taps = 0;
        for (int i = 0; i < 512; i++) begin
          unknown_phases += model.phase_known[i % 2][i / 2] ? 0 : 1;
        end
        for (int a = 0; a < 256; a++) begin
          unknown_taps += model.tap_known[active][a] ? 0 : 1;
        end
        check(unknown_phases == 100, $sformatf("cut pass: %0d unknown phases, expected 100", unknown_phases));
        check(unknown_taps == 256, "cut pass: its two clusters unknown, the rest never written");
        check(!model.tables_loaded && model.tap_bank == 0 && !model.pass_ran_since_reset, "cut pass: reset state");
      end

      // gains never written make the taps unknown, except disabled tiles
      begin
        int known_words;
        model = new();
        ends_at = '{default: 0};
        load_rays(ends_at);
        write_register(REG_RAY_COUNT, 32'd16);
        write_register(REG_TILE_MASK, 32'hFE);
        write_register(REG_CTRL, 32'd1);
        active = start_and_run("unwritten gains", 0);
        known_words = 0;
        for (int a = 0; a < 256; a++) begin
          known_words += model.tap_known[active][a] ? 1 : 0;
        end
        check(known_words == 1 && model.tap_known[active][0] && model.tap_buffer[active][0] == '0,
              "unwritten gains: only the disabled tile's zero word is known");
      end
    end

    // VERDICT
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
