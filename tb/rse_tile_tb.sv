module rse_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_model_pkg::*;

  localparam int EDGES = 20000;
  localparam int LOAD_DELAY = TILE_LATENCY + 1;   // ray_last sampled to tap_valid sampled
  localparam int LOAD_SPACING = 8;
  localparam int CLUSTER_RAYS = 40;
  localparam int ERROR_LIMIT = 20;

  typedef enum int {DATA_RANDOM, DATA_EXTREME, DATA_TIE} data_kind_t;

  // PORTS
  logic                clk;
  logic                rst;
  logic                ray_valid_next;
  logic                ray_valid;
  logic                ray_first;
  logic                ray_last;
  logic [31:0]         ray_phasor;
  logic [23:0]         ray_rx_gain;
  logic [24*LANES-1:0] ray_tx_gain;
  logic [LANES-1:0]    lane_en;
  logic [127:0]        tap_word;
  logic                tap_valid;
  logic                scan_en;
  logic [3:0]          scan_in;
  logic [3:0]          scan_out;

  // DESIGN
  rse_tile dut (
    .clk(clk),
    .rst(rst),
    .ray_valid_next(ray_valid_next),
    .ray_valid(ray_valid),
    .ray_first(ray_first),
    .ray_last(ray_last),
    .ray_phasor(ray_phasor),
    .ray_rx_gain(ray_rx_gain),
    .ray_tx_gain(ray_tx_gain),
    .lane_en(lane_en),
    .tap_word(tap_word),
    .tap_valid(tap_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SCHEDULE
  // Entry e holds what the tile samples at edge e and what it must show there.
  bit                  plan_rst [EDGES];
  bit                  plan_valid [EDGES];
  bit                  plan_first [EDGES];
  bit                  plan_last [EDGES];
  logic [31:0]         plan_phasor [EDGES];
  logic [23:0]         plan_rx_gain [EDGES];
  logic [24*LANES-1:0] plan_tx_gain [EDGES];
  logic [LANES-1:0]    plan_lane_en [EDGES];
  bit                  expect_valid [EDGES];
  logic [127:0]        expect_word [EDGES];

  // RUN SETTINGS
  string               test_name;
  int                  seed;
  real                 period_ns;
  int                  gap_percent;         // chance of a gap before a ray inside a cluster
  int                  extreme_percent;
  int                  tie_percent;
  int                  reset_percent;       // chance of a reset after a cluster
  int                  dense_percent;       // chance of a pass with no gaps and the closest ends

  // GENERATOR STATE
  longint unsigned     random_state;
  int                  cursor;              // earliest edge for the next ray
  int                  last_end;            // edge of the last ray_last since reset
  int                  last_ray;
  logic [LANES-1:0]    lanes;
  bit                  plan_full;
  bit                  dense = 0;

  // FIGURES
  int                  errors;
  int                  clusters_planned = 0;
  int                  clusters_loaded = 0;
  int                  clusters_cut = 0;
  int                  clusters_after_reset = 0;
  int                  resets = 0;
  int                  rays_in_reset = 0;
  int                  gaps_inside = 0;
  int                  single_clusters = 0;
  int                  full_clusters = 0;
  int                  lane_changes = 0;
  int                  ties_even = 0;
  int                  ties_odd = 0;
  int                  saturated_high = 0;
  int                  saturated_low = 0;
  int                  disabled_fields = 0;
  int                  words_checked = 0;
  int                  steady_checks = 0;

  // WORKLOAD
  // The full load of the top's workload as one tile sees it: every lane on, a
  // ray at every edge, passes of MAX_RAYS rays in MAX_CLUSTERS clusters planned
  // as the top's workload plans them, phasors of random phase and amplitude,
  // and gains read by random bins from tables of GAIN_BINS random entries.
  localparam int       GAIN_BINS = 256;
  logic [23:0]         rx_table [GAIN_BINS];
  logic [24*LANES-1:0] tx_table [GAIN_BINS];
  int                  passes = 0;
  int                  first_ray = 0;
  int                  rays_planned = 0;
  realtime             power_from;
  realtime             power_to;

  // RANDOM NUMBERS
  // Own generator, so that every simulator sees the same schedule.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [15:0] extreme_sample();
    case (random_range(0, 6))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'h0000;
      4: return 16'h0001;
      5: return 16'hFFFF;
      default: return 16'(random_word());
    endcase
  endfunction

  function automatic logic [11:0] extreme_gain();
    case (random_range(0, 6))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h801;
      3: return 12'h000;
      4: return 12'h001;
      5: return 12'hFFF;
      default: return 12'(random_word());
    endcase
  endfunction

  function automatic logic [LANES-1:0] random_lanes();
    case (random_range(0, 5))
      0: return '1;
      1: return '0;
      default: return LANES'(random_word());
    endcase
  endfunction

  // LANE ARITHMETIC
  function automatic logic [39:0] widen(logic [30:0] product);
    return {{9{product[30]}}, product};
  endfunction

  // Whole part after rounding, before saturation
  function automatic longint rounded(logic [39:0] acc);
    longint whole;
    longint fraction;

    whole = longint'($signed(acc)) >>> 15;
    fraction = longint'(acc[14:0]);
    if (fraction > 16384 || (fraction == 16384 && (whole & 1) != 0)) begin
      whole = whole + 1;
    end
    return whole;
  endfunction

  // PLAN BUILDING
  task automatic set_lanes(int change_edge, logic [LANES-1:0] value);
    for (int e = change_edge; e < EDGES; e++) begin
      plan_lane_en[e] = value;
    end
    if (value != lanes) begin
      lane_changes++;
    end
    lanes = value;
  endtask

  task automatic put_ray(int ray_edge, bit first, bit last, logic [31:0] phasor, logic [23:0] rx_gain,
                         logic [24*LANES-1:0] tx_gain);
    plan_valid[ray_edge] = 1;
    plan_first[ray_edge] = first;
    plan_last[ray_edge] = last;
    plan_phasor[ray_edge] = phasor;
    plan_rx_gain[ray_edge] = rx_gain;
    plan_tx_gain[ray_edge + 2] = tx_gain;
    last_ray = ray_edge;
  endtask

  function automatic int cluster_length();
    case (random_range(0, 9))
      0: return 1;
      1: return CLUSTER_RAYS;
      2: return random_range(2, 8);
      3: return 8;
      default: return random_range(1, CLUSTER_RAYS);
    endcase
  endfunction

  function automatic int gap_inside();
    if (dense || !chance(gap_percent)) begin
      return 0;
    end
    return chance(60) ? 1 : random_range(2, 9);
  endfunction

  function automatic int gap_between();
    if (dense) begin
      return 0;
    end
    case (random_range(0, 3))
      0: return 0;
      1: return 1;
      default: return random_range(2, 14);
    endcase
  endfunction

  // A cluster from the cursor on, its end at least eight edges
  // after the previous one. A tie cluster picks its last ray so that one field
  // of an enabled lane ends exactly on a rounding boundary.
  task automatic add_cluster(data_kind_t kind);
    int                  count;
    int                  position [CLUSTER_RAYS];
    int                  shift;
    int                  tie_lane;
    int                  tie_part;
    logic [15:0]         tie_target;
    logic [39:0]         partial;
    logic [15:0]         need;
    logic [31:0]         phasor [CLUSTER_RAYS];
    logic [23:0]         rx_gain [CLUSTER_RAYS];
    logic [24*LANES-1:0] tx_gain [CLUSTER_RAYS];
    logic [31:0]         template_phasor;
    logic [23:0]         template_rx;
    logic [24*LANES-1:0] template_tx;
    logic [35:0]         rx;
    logic [61:0]         product;
    bit                  found;

    if (kind == DATA_TIE && lanes == '0) begin
      kind = DATA_EXTREME;
    end
    count = cluster_length();
    if (kind == DATA_TIE && count < 2) begin
      count = 2;
    end

    // positions
    position[0] = cursor + gap_between();
    for (int i = 1; i < count; i++) begin
      position[i] = position[i - 1] + 1 + gap_inside();
      if (position[i] != position[i - 1] + 1) begin
        gaps_inside++;
      end
    end
    shift = last_end + LOAD_SPACING - position[count - 1];
    if (shift > 0) begin
      if (count > 1 && chance(50)) begin
        position[count - 1] += shift;
        gaps_inside++;
      end else begin
        for (int i = 0; i < count; i++) begin
          position[i] += shift;
        end
      end
    end
    if (position[count - 1] + LOAD_DELAY + 4 >= EDGES) begin
      plan_full = 1;
      return;
    end

    // ray data
    template_phasor = {extreme_sample(), extreme_sample()};
    template_rx = {extreme_gain(), extreme_gain()};
    for (int k = 0; k < LANES; k++) begin
      template_tx[24*k +: 24] = {extreme_gain(), extreme_gain()};
    end
    for (int i = 0; i < count; i++) begin
      if (kind == DATA_EXTREME) begin
        if (chance(80)) begin
          phasor[i] = template_phasor;
          rx_gain[i] = template_rx;
          tx_gain[i] = template_tx;
        end else begin
          phasor[i] = {extreme_sample(), extreme_sample()};
          rx_gain[i] = {extreme_gain(), extreme_gain()};
          for (int k = 0; k < LANES; k++) begin
            tx_gain[i][24*k +: 24] = {extreme_gain(), extreme_gain()};
          end
        end
      end else begin
        phasor[i] = random_word();
        rx_gain[i] = 24'(random_word());
        for (int k = 0; k < LANES; k++) begin
          tx_gain[i][24*k +: 24] = 24'(random_word());
        end
      end
    end

    // tie on the last ray
    // With S_Q and g_Q zero and g_I 2047, R_I steps by at most one as S_I
    // grows and R_Q is zero, so a transmit gain of 1 in one part adds R_I to
    // that part alone and every residue within 32752 can be reached.
    if (kind == DATA_TIE) begin
      do begin
        tie_lane = random_range(0, LANES - 1);
      end while (!lanes[tie_lane]);
      tie_part = random_range(0, 1);
      // ties of both parities, and a step either side of one
      case (random_range(0, 5))
        0, 1: tie_target = 16'h4000;
        2, 3: tie_target = 16'hC000;
        4: tie_target = 16'h3FFF;
        default: tie_target = 16'hC001;
      endcase
      partial = '0;
      for (int i = 0; i < count - 1; i++) begin
        rx = rx_product(phasor[i], rx_gain[i]);
        product = lane_product(rx, tx_gain[i][24*tie_lane +: 24]);
        partial = partial + widen(tie_part == 0 ? product[30:0] : product[61:31]);
      end
      need = tie_target - partial[15:0];
      if ($signed(need) > 32752 || $signed(need) < -32752) begin
        need = need ^ 16'h8000;
      end
      rx_gain[count - 1] = {12'h000, 12'h7FF};
      tx_gain[count - 1][24*tie_lane +: 24] = tie_part == 0 ? {12'h000, 12'h001} : {12'h001, 12'h000};
      found = 0;
      for (int s = -4; s <= 4 && !found; s++) begin
        int candidate;
        candidate = int'($signed(need)) + int'($signed(need)) / 2047 + s;
        if (candidate >= -32768 && candidate <= 32767) begin
          rx = rx_product({16'h0000, 16'(candidate)}, rx_gain[count - 1]);
          if (rx[17:0] == 18'($signed(need)) && rx[35:18] == '0) begin
            phasor[count - 1] = {16'h0000, 16'(candidate)};
            found = 1;
          end
        end
      end
      if (!found) begin
        report_error($sformatf("no phasor found for a tie, need %0d", $signed(need)));
      end
    end

    for (int i = 0; i < count; i++) begin
      put_ray(position[i], i == 0, i == count - 1, phasor[i], rx_gain[i], tx_gain[i]);
    end
    last_end = position[count - 1];
    cursor = last_end + 1;
    clusters_planned++;
    if (count == 1) begin
      single_clusters++;
    end
    if (count == CLUSTER_RAYS) begin
      full_clusters++;
    end
  endtask

  // Reset in mid-traffic, a few edges after the last cluster end, while a
  // second cluster is on its way. Rays may go on into the first reset edges.
  task automatic add_reset();
    int reset_edge;
    int reset_length;
    int spill;
    int ray_edge;
    logic [24*LANES-1:0] tx_gain;
    bit first;

    reset_edge = last_end + random_range(1, 10);
    reset_length = random_range(8, 12);
    spill = chance(50) ? 0 : random_range(1, 3);
    if (reset_edge + reset_length + 2 * LOAD_DELAY >= EDGES) begin
      plan_full = 1;
      return;
    end

    // cut cluster
    first = 1;
    ray_edge = cursor + random_range(0, 2);
    while (ray_edge < reset_edge) begin
      for (int k = 0; k < LANES; k++) begin
        tx_gain[24*k +: 24] = 24'(random_word());
      end
      put_ray(ray_edge, first, 1'b0, random_word(), 24'(random_word()), tx_gain);
      first = 0;
      ray_edge += 1 + (chance(30) ? random_range(1, 3) : 0);
    end

    // rays sampled in reset, flags left random
    for (int e = reset_edge; e < reset_edge + spill; e++) begin
      plan_valid[e] = 1;
      rays_in_reset++;
    end

    for (int e = reset_edge; e < reset_edge + reset_length; e++) begin
      plan_rst[e] = 1;
    end
    resets++;
    if (chance(30)) begin
      set_lanes(reset_edge + random_range(1, reset_length - 1), random_lanes());
    end

    last_end = -EDGES;
    last_ray = reset_edge - 1;
    cursor = reset_edge + reset_length + (chance(40) ? 0 : random_range(1, 12));
  endtask

  // A pass: lanes set after the last ray has left, then clusters.
  task automatic add_pass();
    int change_edge;
    int clusters;
    data_kind_t kind;

    // lanes change at the earliest at the edge that samples the last tap_valid
    change_edge = last_ray + LOAD_DELAY + (chance(50) ? 0 : random_range(1, 4));
    if (change_edge < cursor) begin
      change_edge = cursor;
    end
    if (chance(10)) begin
      change_edge += random_range(20, 200);
    end
    if (change_edge + 4 >= EDGES) begin
      plan_full = 1;
      return;
    end
    set_lanes(change_edge, random_lanes());
    cursor = change_edge + 1 + (chance(50) ? 0 : random_range(1, 6));

    dense = chance(dense_percent);
    clusters = random_range(1, 10);
    for (int n = 0; n < clusters && !plan_full; n++) begin
      if (chance(tie_percent)) begin
        kind = DATA_TIE;
      end else if (chance(extreme_percent)) begin
        kind = DATA_EXTREME;
      end else begin
        kind = DATA_RANDOM;
      end
      add_cluster(kind);
      if (!plan_full && chance(reset_percent)) begin
        add_reset();
        if (!plan_full) begin
          add_cluster(DATA_RANDOM);
        end
      end
    end
    dense = 0;
  endtask

  // Gain table entry: the bounds and the value next to the lower bound, else random
  function automatic logic [11:0] table_gain();
    case (random_range(0, 19))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h801;
      default: return 12'(random_word());
    endcase
  endfunction

  function automatic logic [15:0] ray_amplitude();
    case (random_range(0, 9))
      0: return 16'h0000;
      1: return 16'hFFFF;
      default: return 16'(random_word());
    endcase
  endfunction

  // Inputs outside rays are random, and nothing is expected.
  task automatic clear_plan();
    for (int e = 0; e < EDGES; e++) begin
      plan_rst[e] = 0;
      plan_valid[e] = 0;
      plan_first[e] = 1'(random_word());
      plan_last[e] = 1'(random_word());
      plan_phasor[e] = random_word();
      plan_rx_gain[e] = 24'(random_word());
      for (int k = 0; k < LANES; k++) begin
        plan_tx_gain[e][24*k +: 24] = 24'(random_word());
      end
      plan_lane_en[e] = '1;
      expect_valid[e] = 0;
      expect_word[e] = 'x;
    end
  endtask

  // The power-up reset, then rays at every edge until the schedule is full.
  // Each pass is planned as the top plans its full-load pass: a first cluster
  // of one ray, then clusters of MIN_CLUSTER_RAYS rays with the rest of the
  // pass's rays spread over them at random. Passes follow each other with no
  // gap, so the one-ray cluster that opens a later pass joins the cluster
  // after it, which keeps two loads at least eight edges apart.
  task automatic build_workload();
    int          reset_length;
    int          lengths [MAX_CLUSTERS];
    int          spare;
    int          ray_edge;
    logic [31:0] phasor;

    clear_plan();
    reset_length = random_range(8, 12);
    for (int e = 0; e < reset_length; e++) begin
      plan_rst[e] = 1;
    end
    lanes = '1;
    set_lanes(0, '1);
    last_end = -EDGES;
    last_ray = 0;
    for (int b = 0; b < GAIN_BINS; b++) begin
      rx_table[b] = {table_gain(), table_gain()};
      for (int k = 0; k < LANES; k++) begin
        tx_table[b][24*k +: 24] = {table_gain(), table_gain()};
      end
    end

    ray_edge = reset_length + random_range(0, 3);
    first_ray = ray_edge;
    plan_full = 0;
    while (!plan_full) begin
      lengths[0] = 1;
      for (int c = 1; c < MAX_CLUSTERS; c++) begin
        lengths[c] = MIN_CLUSTER_RAYS;
      end
      spare = MAX_RAYS - 1 - MIN_CLUSTER_RAYS * (MAX_CLUSTERS - 1);
      while (spare > 0) begin
        lengths[random_range(0, MAX_CLUSTERS - 1)]++;
        spare--;
      end
      if (passes > 0) begin
        lengths[1] += lengths[0];
        lengths[0] = 0;
      end
      for (int c = 0; c < MAX_CLUSTERS && !plan_full; c++) begin
        if (lengths[c] > 0) begin
          if (ray_edge + lengths[c] - 1 + LOAD_DELAY + 4 >= EDGES) begin
            plan_full = 1;
          end else begin
            for (int i = 0; i < lengths[c]; i++) begin
              phasor = scale_phasor(cordic_phasor(random_word()), ray_amplitude());
              put_ray(ray_edge, i == 0, i == lengths[c] - 1, phasor, rx_table[random_range(0, GAIN_BINS - 1)],
                      tx_table[random_range(0, GAIN_BINS - 1)]);
              ray_edge++;
              rays_planned++;
            end
            last_end = ray_edge - 1;
            clusters_planned++;
            if (lengths[c] == 1) begin
              single_clusters++;
            end
          end
        end
      end
      passes++;
    end
  endtask

  task automatic build_plan();
    int reset_length;

    clear_plan();

    // power-up reset
    reset_length = random_range(8, 12);
    for (int e = 0; e < reset_length; e++) begin
      plan_rst[e] = 1;
    end
    lanes = '1;
    set_lanes(0, random_lanes());
    last_end = -EDGES;
    last_ray = 0;
    cursor = reset_length + random_range(0, 3);

    // The first pass makes ties of both parities and a saturating cluster.
    if (lanes == '0) begin
      set_lanes(0, '1);
    end
    add_cluster(DATA_TIE);
    add_cluster(DATA_TIE);
    add_cluster(DATA_EXTREME);
    add_cluster(DATA_EXTREME);

    plan_full = 0;
    while (!plan_full) begin
      add_pass();
    end
  endtask

  // SATURATION RUN
  // Directed clusters aim every field of every lane at a chosen accumulator:
  // -32768 exactly and from ties on both sides, below -32768, -32768 + 2^k for
  // k from 1 to 14, -32767, 32767 and above, zero and one. Each ray has a
  // phasor of zero quadrature and a receive gain of zero quadrature, so R_Q
  // is zero and each field sums R_I times its own part of the transmit gain.
  // Bulk rays of R_I 32768, one ray of R_I 16 and one of R_I 1 reach every
  // accumulator from about -49,000 to 49,000 taps exactly. The second half
  // of the clusters repeats the values with random lane masks.
  localparam int SATURATE_BULK_RAYS = 24;
  localparam int SATURATE_RAYS = SATURATE_BULK_RAYS + 2;
  localparam int SATURATE_VALUES = 24;
  localparam int SATURATE_CLUSTERS = 2 * SATURATE_VALUES;

  longint              saturate_value [SATURATE_VALUES];
  longint              saturate_goal [SATURATE_CLUSTERS][2*LANES];
  int                  saturate_edge [SATURATE_CLUSTERS];
  logic [LANES-1:0]    saturate_lanes [SATURATE_CLUSTERS];
  int                  saturate_planned = 0;

  task automatic add_saturate_cluster(int number);
    logic [31:0]         phasor [SATURATE_RAYS];
    logic [23:0]         rx_gain [SATURATE_RAYS];
    logic [24*LANES-1:0] tx_gain [SATURATE_RAYS];
    int                  gain [SATURATE_RAYS][2*LANES];
    longint              step [3];
    longint              bulk;
    longint              rest;
    longint              sum;
    logic [35:0]         rx;
    logic [61:0]         product;
    int                  start;

    // bulk, middle and fine rays
    for (int i = 0; i < SATURATE_RAYS; i++) begin
      phasor[i] = {16'h0000, i < SATURATE_BULK_RAYS ? 16'h8000 : i == SATURATE_BULK_RAYS ? 16'd16 : 16'd1};
      rx_gain[i] = {12'h000, i < SATURATE_BULK_RAYS ? 12'h800 : 12'h7FF};
    end
    for (int n = 0; n < 3; n++) begin
      rx = rx_product(phasor[SATURATE_BULK_RAYS - 1 + n], rx_gain[SATURATE_BULK_RAYS - 1 + n]);
      step[n] = longint'($signed(rx[17:0]));
      require(rx[35:18] == '0, "saturation ray with a quadrature receive product");
    end
    require(step[0] == 32768 && step[1] == 16 && step[2] == 1, "saturation ray receive products");

    // gains of each field
    for (int f = 0; f < 2 * LANES; f++) begin
      bulk = saturate_goal[number][f] / step[0];
      rest = saturate_goal[number][f] - bulk * step[0];
      for (int i = 0; i < SATURATE_BULK_RAYS; i++) begin
        gain[i][f] = int'(bulk / SATURATE_BULK_RAYS);
        if (i < (bulk < 0 ? -bulk : bulk) % SATURATE_BULK_RAYS) begin
          gain[i][f] += bulk < 0 ? -1 : 1;
        end
      end
      gain[SATURATE_BULK_RAYS][f] = int'(rest / step[1]);
      gain[SATURATE_BULK_RAYS + 1][f] = int'((rest - longint'(gain[SATURATE_BULK_RAYS][f]) * step[1]) / step[2]);
      for (int i = 0; i < SATURATE_RAYS; i++) begin
        require(gain[i][f] >= -2048 && gain[i][f] <= 2047, "saturation gain out of range");
      end
    end
    for (int i = 0; i < SATURATE_RAYS; i++) begin
      for (int k = 0; k < LANES; k++) begin
        tx_gain[i][24*k +: 24] = {12'(gain[i][2*k+1]), 12'(gain[i][2*k])};
      end
    end

    // the model's arithmetic must reach every goal exactly
    for (int f = 0; f < 2 * LANES; f++) begin
      sum = 0;
      for (int i = 0; i < SATURATE_RAYS; i++) begin
        product = lane_product(rx_product(phasor[i], rx_gain[i]), tx_gain[i][24*(f/2) +: 24]);
        sum += longint'($signed(f % 2 == 0 ? product[30:0] : product[61:31]));
      end
      require(sum == saturate_goal[number][f],
              $sformatf("cluster %0d field %0d sums to %0d, aimed at %0d", number, f, sum, saturate_goal[number][f]));
    end

    start = cursor;
    for (int i = 0; i < SATURATE_RAYS; i++) begin
      put_ray(start + i, i == 0, i == SATURATE_RAYS - 1, phasor[i], rx_gain[i], tx_gain[i]);
    end
    last_end = start + SATURATE_RAYS - 1;
    cursor = last_end + 1;
    saturate_edge[number] = last_end + LOAD_DELAY;
    saturate_lanes[number] = lanes;
    clusters_planned++;
    saturate_planned++;
  endtask

  // The power-up reset, then the clusters back to back, and in the second
  // half a new lane mask before each cluster.
  task automatic build_saturate();
    int reset_length;
    int change_edge;

    clear_plan();
    reset_length = random_range(8, 12);
    for (int e = 0; e < reset_length; e++) begin
      plan_rst[e] = 1;
    end
    lanes = '1;
    set_lanes(0, '1);
    last_end = -EDGES;
    last_ray = 0;
    cursor = reset_length + random_range(0, 3);

    saturate_value[0] = -32768 * 32768;
    saturate_value[1] = -32768 * 32768 + 16384;
    saturate_value[2] = -32768 * 32768 - 16384;
    saturate_value[3] = -32769 * 32768;
    saturate_value[4] = -40000 * 32768 - 12345;
    saturate_value[5] = -32767 * 32768;
    saturate_value[6] = 32767 * 32768;
    saturate_value[7] = 32768 * 32768;
    saturate_value[8] = 0;
    saturate_value[9] = 32768;
    for (int k = 1; k < 15; k++) begin
      saturate_value[9 + k] = longint'(-32768 + (1 << k)) * 32768;
    end

    for (int n = 0; n < SATURATE_CLUSTERS; n++) begin
      for (int f = 0; f < 2 * LANES; f++) begin
        saturate_goal[n][f] = saturate_value[(n + (n < SATURATE_VALUES ? 3 : 5) * f) % SATURATE_VALUES];
      end
      if (n >= SATURATE_VALUES) begin
        change_edge = last_ray + LOAD_DELAY + random_range(0, 3);
        set_lanes(change_edge, random_lanes());
        cursor = change_edge + 1 + random_range(0, 4);
      end
      add_saturate_cluster(n);
    end
  endtask

  // Every field of the planned clusters, as the model expects it, against the
  // symmetric bounds, and the coverage of the values that the run must reach
  task automatic check_saturate_plan();
    longint      whole;
    logic [15:0] field;
    logic [15:0] bound;
    int          at_lowest [2*LANES];
    int          below [2*LANES];
    int          highest [2*LANES];
    int          above [2*LANES];
    int          zero [2*LANES];
    int          one [2*LANES];
    bit          step [2*LANES][15];
    int          fields_at_lowest;
    int          steps_reached;

    for (int f = 0; f < 2 * LANES; f++) begin
      at_lowest[f] = 0;
      below[f] = 0;
      highest[f] = 0;
      above[f] = 0;
      zero[f] = 0;
      one[f] = 0;
      for (int k = 0; k < 15; k++) begin
        step[f][k] = 0;
      end
    end
    fields_at_lowest = 0;
    require(saturate_planned == SATURATE_CLUSTERS, "not every saturation cluster fits the schedule");

    for (int n = 0; n < saturate_planned; n++) begin
      require(expect_valid[saturate_edge[n]], $sformatf("saturation cluster %0d loads no tap word", n));
      for (int f = 0; f < 2 * LANES; f++) begin
        field = expect_word[saturate_edge[n]][16*f +: 16];
        whole = rounded(40'(saturate_goal[n][f]));
        if (!saturate_lanes[n][f/2]) begin
          require(field == 16'h0000, $sformatf("saturation cluster %0d: disabled field %0d not zero", n, f));
          continue;
        end
        bound = whole > 32767 ? 16'h7FFF : whole < -32767 ? 16'h8001 : 16'(whole);
        if (field !== bound) begin
          report_error($sformatf("model: cluster %0d field %0d rounds to %0d, expected %h, model %h", n, f, whole,
                                 bound, field));
        end
        if (whole == -32768) begin
          at_lowest[f]++;
          fields_at_lowest++;
        end
        below[f] += whole < -32768 ? 1 : 0;
        highest[f] += whole == 32767 ? 1 : 0;
        above[f] += whole > 32767 ? 1 : 0;
        zero[f] += whole == 0 ? 1 : 0;
        one[f] += whole == 1 ? 1 : 0;
        for (int k = 1; k < 15; k++) begin
          if (whole == -32768 + (1 << k)) begin
            step[f][k] = 1;
          end
        end
      end
    end

    steps_reached = 0;
    for (int f = 0; f < 2 * LANES; f++) begin
      require(at_lowest[f] >= 3, $sformatf("field %0d: no tap rounding to -32768 from each side", f));
      require(below[f] > 0, $sformatf("field %0d: no tap saturating from below -32768", f));
      require(highest[f] > 0 && above[f] > 0, $sformatf("field %0d: 32767 not reached from both sides", f));
      require(zero[f] > 0 && one[f] > 0, $sformatf("field %0d: no tap of 0 and 1", f));
      for (int k = 1; k < 15; k++) begin
        steps_reached += step[f][k] ? 1 : 0;
        require(step[f][k], $sformatf("field %0d: -32768 + 2^%0d not reached", f, k));
      end
    end
    $display("PLAN saturation clusters %0d fields at -32768 %0d, taps -32768 + 2^k reached %0d of %0d", saturate_planned,
             fields_at_lowest, steps_reached, 2 * LANES * 14);
  endtask

  // EXPECTED OUTPUTS
  // Each lane loads on the first ray of a cluster and adds on every other
  // ray. A ray sampled in reset is not taken, and a reset at any edge up to
  // the load cuts the cluster.
  task automatic expect_outputs();
    logic [39:0]  acc_i [LANES];
    logic [39:0]  acc_q [LANES];
    logic [35:0]  rx;
    logic [61:0]  product;
    logic [127:0] word;
    longint       whole;
    bit           open;
    bit           cut;
    bit           after_reset;

    open = 0;
    after_reset = 1;
    for (int c = 0; c < EDGES - LOAD_DELAY; c++) begin
      if (plan_rst[c]) begin
        open = 0;
        after_reset = 1;
      end else if (plan_valid[c]) begin
        if (!plan_first[c] && !open) begin
          report_error($sformatf("schedule: ray at %0d outside a cluster", c));
        end
        cut = 0;
        for (int e = c + 1; e < c + LOAD_DELAY; e++) begin
          cut = cut | plan_rst[e];
        end
        for (int e = c + 1; e < c + LOAD_DELAY && !cut; e++) begin
          if (plan_lane_en[e] != plan_lane_en[c]) begin
            report_error($sformatf("schedule: lane_en changes while the ray at %0d is in the tile", c));
          end
        end
        open = 1;
        rx = rx_product(plan_phasor[c], plan_rx_gain[c]);
        for (int k = 0; k < LANES; k++) begin
          product = lane_product(rx, plan_tx_gain[c + 2][24*k +: 24]);
          if (plan_first[c]) begin
            acc_i[k] = widen(product[30:0]);
            acc_q[k] = widen(product[61:31]);
          end else begin
            acc_i[k] = acc_i[k] + widen(product[30:0]);
            acc_q[k] = acc_q[k] + widen(product[61:31]);
          end
        end

        if (plan_last[c]) begin
          open = 0;
          if (cut) begin
            clusters_cut++;
          end else begin
            word = '0;
            for (int k = 0; k < LANES; k++) begin
              if (plan_lane_en[c][k]) begin
                word[32*k +: 16] = round_tap(acc_i[k]);
                word[32*k+16 +: 16] = round_tap(acc_q[k]);
                for (int part = 0; part < 2; part++) begin
                  if ((part == 0 ? acc_i[k][14:0] : acc_q[k][14:0]) == 15'h4000) begin
                    whole = longint'($signed(part == 0 ? acc_i[k] : acc_q[k])) >>> 15;
                    if ((whole & 1) != 0) begin
                      ties_odd++;
                    end else begin
                      ties_even++;
                    end
                  end
                  whole = rounded(part == 0 ? acc_i[k] : acc_q[k]);
                  if (whole > 32767) begin
                    saturated_high++;
                  end
                  if (whole < -32768) begin
                    saturated_low++;
                  end
                end
              end else begin
                disabled_fields++;
              end
            end
            expect_valid[c + LOAD_DELAY] = 1;
            expect_word[c + LOAD_DELAY] = word;
            clusters_loaded++;
            if (after_reset) begin
              clusters_after_reset++;
            end
            after_reset = 0;
          end
        end
      end
    end
  endtask

  // CHECKING
  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic string word_fields(logic [127:0] word);
    string text;

    text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" %0d:(%0d,%0d)", k, $signed(word[32*k +: 16]), $signed(word[32*k+16 +: 16]))};
    end
    return text;
  endfunction

  logic [127:0] held_word;
  bit           held_known = 0;

  // Outputs as sampled at edge e
  // tap_valid is judged from the fifth edge of the power-up reset on, because
  // the clock gate enables start unknown. scan_out is not judged: the RTL ties
  // it low, and in the layout's netlist it carries the last flop of each chain.
  task automatic check_outputs(int e);
    if (plan_rst[e - 1]) begin
      held_known = 0;
    end
    if (e > 4 && tap_valid !== expect_valid[e]) begin
      report_error($sformatf("edge %0d: tap_valid %b, expected %b", e, tap_valid, expect_valid[e]));
    end
    if (expect_valid[e]) begin
      words_checked++;
      if (tap_word !== expect_word[e]) begin
        report_error($sformatf("edge %0d: tap_word%s, expected%s (lanes %b)", e, word_fields(tap_word),
                               word_fields(expect_word[e]), plan_lane_en[e - LOAD_DELAY]));
      end
      held_word = expect_word[e];
      held_known = 1;
    end else if (held_known) begin
      steady_checks++;
      if (tap_word !== held_word) begin
        report_error($sformatf("edge %0d: tap_word changed without a load,%s, held%s", e, word_fields(tap_word),
                               word_fields(held_word)));
      end
    end
  endtask

  // Inputs sampled at edge e
  task automatic apply_inputs(int e);
    rst = plan_rst[e];
    ray_valid = plan_valid[e];
    ray_valid_next = e + 1 < EDGES ? plan_valid[e + 1] : 1'b0;
    ray_first = plan_first[e];
    ray_last = plan_last[e];
    ray_phasor = plan_phasor[e];
    ray_rx_gain = plan_rx_gain[e];
    ray_tx_gain = plan_tx_gain[e];
    lane_en = plan_lane_en[e];
    scan_en = 1'b0;
    scan_in = 4'(random_word());
  endtask

  task automatic require(bit condition, string what);
    if (!condition) begin
      report_error($sformatf("stimulus: %s", what));
    end
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    period_ns = 0.8138;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #((EDGES + 200) * period_ns * 1ns);
    $display("ERROR watchdog: run too long");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // RUN
  initial begin
    test_name = "mixed";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = {32'h9E3779B9 ^ 32'(seed), 32'h7F4A7C15 ^ 32'(test_name.len())};
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end

    // test weights
    gap_percent = 25;
    extreme_percent = 20;
    tie_percent = 10;
    reset_percent = 12;
    dense_percent = 25;
    case (test_name)
      "mixed": begin
      end
      "extremes": begin
        extreme_percent = 60;
        tie_percent = 30;
        reset_percent = 6;
      end
      "reset": begin
        reset_percent = 45;
        gap_percent = 40;
      end
      "dense": begin
        dense_percent = 80;
        gap_percent = 10;
      end
      "workload": begin
      end
      "saturate": begin
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase

    errors = 0;
    if (test_name == "workload") begin
      build_workload();
    end else if (test_name == "saturate") begin
      build_saturate();
    end else begin
      build_plan();
    end
    expect_outputs();
    $display("PLAN test %s seed %0d edges %0d clusters %0d loaded %0d cut %0d resets %0d", test_name, seed, EDGES,
             clusters_planned, clusters_loaded, clusters_cut, resets);
    $display("PLAN first after reset %0d rays in reset %0d gaps %0d single %0d full %0d lane changes %0d",
             clusters_after_reset, rays_in_reset, gaps_inside, single_clusters, full_clusters, lane_changes);
    $display("PLAN ties even %0d odd %0d saturated high %0d low %0d disabled fields %0d", ties_even, ties_odd,
             saturated_high, saturated_low, disabled_fields);
    if (test_name == "workload") begin
      $display("PLAN passes %0d rays %0d from edge %0d to %0d", passes, rays_planned, first_ray, last_ray);
      require(passes > 1, "fewer than two passes");
      require(last_ray - first_ray + 1 == rays_planned, "a gap between rays");
      require(resets == 0 && clusters_cut == 0, "a reset after the power-up reset");
      require(lane_changes == 0 && disabled_fields == 0, "a disabled lane");
      require(clusters_loaded == clusters_planned, "a cluster that loads no tap word");
    end else if (test_name == "saturate") begin
      check_saturate_plan();
    end else begin
      require(clusters_cut > 0, "no cluster cut by reset");
      require(resets > 0 && clusters_after_reset > 1, "no cluster loaded after a reset in traffic");
      require(gaps_inside > 0, "no gap inside a cluster");
      require(single_clusters > 0 && full_clusters > 0, "cluster lengths 1 and 40 not both used");
      require(ties_even > 0 && ties_odd > 0, "no tie of each parity");
      require(saturated_high > 0 && saturated_low > 0, "no saturation at both bounds");
      require(disabled_fields > 0, "no disabled lane");
    end

    // The power window of the workload opens as its first ray is driven and
    // closes after the edge that samples its last tap_valid.
    apply_inputs(0);
    for (int e = 1; e < EDGES; e++) begin
      @(negedge clk);
      if (e == first_ray) begin
        power_from = $realtime;
      end
      if (e == last_ray + LOAD_DELAY + 1) begin
        power_to = $realtime;
      end
      check_outputs(e);
      apply_inputs(e);
      if (errors >= ERROR_LIMIT) begin
        break;
      end
    end

    $display("SUMMARY words checked %0d steady checks %0d errors %0d", words_checked, steady_checks, errors);
    if (test_name == "workload") begin
      $display("FIGURE power_from_ns %0d", longint'($floor(power_from / 1ns)));
      $display("FIGURE power_to_ns %0d", longint'($ceil(power_to / 1ns)));
    end
    if (words_checked != clusters_loaded && errors == 0) begin
      report_error($sformatf("%0d words checked of %0d planned", words_checked, clusters_loaded));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
