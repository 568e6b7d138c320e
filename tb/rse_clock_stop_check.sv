// Clock stop and reset state check of the engine on the runs of the top testbench.
module rse_clock_stop_check;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_bench_pkg::*;

  // TIMING OF THE SPECIFICATION
  // Ray i is read at edge T+6+i and enters the tile input registers at
  // stage 16, so a tile samples it at edge c = T+22+i. Its lane registers
  // take it at c+2 to c+6 and the output word at c+7.
  localparam int TILE_INPUT_DELAY = FIRST_READ_DELAY + 16;
  localparam int LANE_FIRST = 2;
  localparam int LANE_LAST = 6;

  // The window of a pass runs from T+1 to W. Each gate enable is a register
  // beside its gate, and the specification gives no count of the stages
  // between the window and those registers, so the top's pass gates may
  // pass three edges after W.
  localparam int PASS_GATE_LATENCY = 3;

  // Edges 1 to 7 after reset take no transfer, and rst_n is low for at
  // least eight edges.
  localparam int RESET_SETTLE = READY_EDGE - 1;
  localparam int RESET_LOW_MIN = 8;

  localparam int REPORT_LIMIT = 8;

  // GATES
  localparam int TOP_GATES = 8;
  localparam int TILE_GATES = 3 + LANES;     // tile clock, input, output word, lanes
  localparam int GATE_COUNT = TOP_GATES + TILES * TILE_GATES;

  typedef enum int {GATE_PASS, GATE_CONFIG, GATE_READ, GATE_TILE, GATE_INPUT, GATE_OUTPUT, GATE_LANE} gate_kind_t;

  typedef struct {
    int               tick;
    int               window_end;        // W, -1 until the model has run the pass
    int               cut;               // first edge with rst_n low after the tick, 0 if none
    int               ray_count;
    logic [TILES-1:0] tile_mask;
    logic [LANES-1:0] lane_mask;
  } pass_t;

  // BENCH AND DESIGN
  rse_bench_if port ();
  rse_bench    bench;
  real         period_ns;

  bowhead_rse dut (
    .clk(port.clk),
    .rst_n(port.rst_n),
    .cfg_tvalid(port.cfg_tvalid),
    .cfg_tready(port.cfg_tready),
    .cfg_tdata(port.cfg_tdata),
    .cfg_tlast(port.cfg_tlast),
    .cfg_status(port.cfg_status),
    .tick(port.tick),
    .tap_rd_en(port.tap_rd_en),
    .tap_rd_addr(port.tap_rd_addr),
    .tap_rd_data(port.tap_rd_data),
    .tap_rd_valid(port.tap_rd_valid),
    .tap_swap(port.tap_swap),
    .tap_bank(port.tap_bank),
    .tap_clusters(port.tap_clusters),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out)
  );

  initial begin
    port.clk = 1'b0;
    period_ns = 0.8138;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.4f ns", period_ns);
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      port.clk = ~port.clk;
    end
  end

  initial begin
    bench = new(port);
    bench.run();
  end

  // GATED CLOCKS OF THE TOP
  logic [GATE_COUNT-1:0] gated;

  assign gated[0] = dut.u_ray_path.pipe_clk;
  assign gated[1] = dut.u_ray_path.u_trunk.g_arm[0].arm_clk;
  assign gated[2] = dut.u_ray_path.u_trunk.g_arm[1].arm_clk;
  assign gated[3] = dut.u_return_chain.clk_west;
  assign gated[4] = dut.u_return_chain.clk_east;
  assign gated[5] = dut.u_tap_writer.writer_clk;
  assign gated[6] = dut.u_cfg_parser.assembly_clk;
  assign gated[7] = dut.u_tap_port.data_clk;

  // TILE PROBES
  // Gated clocks, reset branch, state that reset clears (valid bits, flags
  // and tap_valid) and the gate enables that reset opens.
  localparam int TILE_CLEARED = 1 + 5 + 5 + 7 + 2 * LANES;
  localparam int TILE_OPENED = 3 + LANES;

  logic [TILES-1:0]                   tile_rst;
  logic [TILES-1:0][TILE_CLEARED-1:0] tile_cleared;
  logic [TILES-1:0][TILE_OPENED-1:0]  tile_opened;
  logic [TILES-1:0][LANES-1:0]        lane_valid;
  logic [TILES-1:0][LANES-1:0]        lane_first;
  logic [TILES-1:0][LANES-1:0]        lane_gate_enable;

  `define RSE_TILE_PROBES(index, tile) \
    assign gated[TOP_GATES + TILE_GATES * index] = dut.tile_clk[index]; \
    assign gated[TOP_GATES + TILE_GATES * index + 1] = tile.input_clk; \
    assign gated[TOP_GATES + TILE_GATES * index + 2] = tile.output_clk; \
    assign tile_rst[index] = tile.rst; \
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe_``index \
      assign gated[TOP_GATES + TILE_GATES * index + 3 + lane] = tile.g_lane[lane].u_lane.lane_clk; \
      assign lane_valid[index][lane] = tile.g_lane[lane].u_lane.accumulate_valid; \
      assign lane_first[index][lane] = tile.g_lane[lane].u_lane.accumulate_first; \
      assign lane_gate_enable[index][lane] = tile.g_lane[lane].u_lane.gate_enable; \
    end \
    assign tile_cleared[index] = {tile.tap_valid, tile.stage_valid, tile.stage_first, tile.stage_last, \
                                  lane_valid[index], lane_first[index]}; \
    assign tile_opened[index] = {dut.tile_clock[index].u_clock.gate_enable, tile.input_gate_enable, \
                                 tile.output_gate_enable, lane_gate_enable[index]};

  `RSE_TILE_PROBES(0, dut.u_tile_0)
  `RSE_TILE_PROBES(1, dut.u_tile_1)
  `RSE_TILE_PROBES(2, dut.u_tile_2)
  `RSE_TILE_PROBES(3, dut.u_tile_3)
  `RSE_TILE_PROBES(4, dut.u_tile_4)
  `RSE_TILE_PROBES(5, dut.u_tile_5)
  `RSE_TILE_PROBES(6, dut.u_tile_6)
  `RSE_TILE_PROBES(7, dut.u_tile_7)
  `undef RSE_TILE_PROBES

  // GATE NAMES
  function automatic gate_kind_t gate_kind(int gate);
    int slot;
    if (gate < 6) begin
      return GATE_PASS;
    end else if (gate == 6) begin
      return GATE_CONFIG;
    end else if (gate == 7) begin
      return GATE_READ;
    end
    slot = (gate - TOP_GATES) % TILE_GATES;
    if (slot == 0) begin
      return GATE_TILE;
    end else if (slot == 1) begin
      return GATE_INPUT;
    end else if (slot == 2) begin
      return GATE_OUTPUT;
    end
    return GATE_LANE;
  endfunction

  function automatic int gate_tile(int gate);
    return (gate - TOP_GATES) / TILE_GATES;
  endfunction

  function automatic int gate_lane(int gate);
    return (gate - TOP_GATES) % TILE_GATES - 3;
  endfunction

  function automatic string gate_name(int gate);
    string top_names [TOP_GATES];
    top_names = '{"ray pipeline", "trunk west arm", "trunk east arm", "return chain west", "return chain east",
                  "tap writer", "configuration assembly", "tap read port"};
    if (gate < TOP_GATES) begin
      return top_names[gate];
    end
    case (gate_kind(gate))
      GATE_TILE: return $sformatf("u_tile_%0d", gate_tile(gate));
      GATE_INPUT: return $sformatf("u_tile_%0d input", gate_tile(gate));
      GATE_OUTPUT: return $sformatf("u_tile_%0d output word", gate_tile(gate));
      default: return $sformatf("u_tile_%0d lane %0d", gate_tile(gate), gate_lane(gate));
    endcase
  endfunction

  // EDGE RECORD
  // Entry e-1 of each queue belongs to edge e. A gated clock that rises at
  // edge e is recorded at the falling edge that follows.
  int                    edge_number;
  logic [GATE_COUNT-1:0] rose;
  logic [GATE_COUNT-1:0] rose_high;
  logic [GATE_COUNT-1:0] rises [$];
  logic [GATE_COUNT-1:0] clean_rises [$];
  bit                    reset_low [$];
  bit                    scan_high [$];
  bit                    tick_high [$];
  bit                    beat_taken [$];
  bit                    read_offered [$];
  bit                    sampled_reset_low;
  bit                    sampled_scan_high;
  bit                    sampled_tick;
  bit                    sampled_beat;
  bit                    sampled_read;

  initial begin
    edge_number = 0;
    rose = '0;
    rose_high = '0;
  end

  for (genvar gate = 0; gate < GATE_COUNT; gate++) begin : g_rise
    always @(posedge gated[gate]) begin
      rose[gate] = 1'b1;
      if (gated[gate] === 1'b1) begin
        rose_high[gate] = 1'b1;
      end
    end
  end

  always @(posedge port.clk) begin
    edge_number = edge_number + 1;
    sampled_reset_low = port.rst_n !== 1'b1;
    sampled_scan_high = port.scan_en !== 1'b0;
    sampled_tick = port.tick === 1'b1;
    sampled_beat = port.cfg_tvalid === 1'b1 && port.cfg_tready === 1'b1;
    sampled_read = port.tap_rd_en === 1'b1;
  end

  always @(negedge port.clk) begin
    if (edge_number > 0) begin
      rises.push_back(rose);
      clean_rises.push_back(rose_high);
      reset_low.push_back(sampled_reset_low);
      scan_high.push_back(sampled_scan_high);
      tick_high.push_back(sampled_tick);
      beat_taken.push_back(sampled_beat);
      read_offered.push_back(sampled_read);
    end
    rose = '0;
    rose_high = '0;
  end

  // PASSES
  // The bench judges each tick and predicts W from the interface note; a
  // pass is taken from it at the end of each of its cycles.
  pass_t passes [$];
  int    edge_mismatches;

  initial begin
    edge_mismatches = 0;
    wait (bench != null);
    forever begin
      @(bench.cycle_done);
      if (bench.edge_count != edge_number) begin
        edge_mismatches++;
      end
      if (bench.in_window && (passes.size() == 0 || passes[$].tick != bench.pass_tick)) begin
        passes.push_back('{tick: bench.pass_tick, window_end: -1, cut: 0, ray_count: 0, tile_mask: '0, lane_mask: '0});
      end
      if (bench.in_window && bench.pass_model_ran && passes[$].tick == bench.pass_tick && passes[$].window_end < 0) begin
        passes[$].window_end = bench.pass_window_end;
        passes[$].ray_count = bench.pass_ray_count;
        passes[$].tile_mask = bench.model.shadow_tile_mask;
        passes[$].lane_mask = bench.model.shadow_lane_mask;
      end
    end
  end

  // RESET STATE
  // At the first falling edge after a reset branch is released, the state
  // that reset sets is checked: no ray, cluster end, tap word, tap write or
  // read in flight, no pass window, the registers at the values of the
  // interface note, and every gate enable open.
  localparam int BLOCKS = TILES + 3;
  localparam int HUB = TILES;
  localparam int RAY_PATH = TILES + 1;
  localparam int CORNER = TILES + 2;

  logic [BLOCKS-1:0] block_rst;
  logic [BLOCKS-1:0] block_rst_before;
  int                reset_state_checks;
  int                reset_state_wrong;

  assign block_rst = {dut.rst_corner, dut.rst_ray_path, dut.rst_hub, tile_rst};

  function automatic string block_name(int block);
    if (block < TILES) begin
      return $sformatf("u_tile_%0d", block);
    end else if (block == HUB) begin
      return "hub";
    end else if (block == RAY_PATH) begin
      return "ray path";
    end
    return "corner";
  endfunction

  function automatic string reset_state_fault(int block);
    string fault;
    fault = "";
    if (block < TILES) begin
      if (tile_cleared[block] !== '0) begin
        fault = $sformatf("%s tap_valid, stage valid, first and last bits, lane accumulate valid and first %b;", fault,
                          tile_cleared[block]);
      end
      if (tile_opened[block] !== '1) begin
        fault = $sformatf("%s gate enables (tile, input, output, lanes) %b;", fault, tile_opened[block]);
      end
    end else if (block == HUB) begin
      if (dut.u_cfg_registers.enable !== 1'b0 || dut.ray_count !== 10'(MAX_RAYS) || dut.tile_mask !== '1 ||
          dut.lane_mask !== '1 || dut.cfg_status !== '0) begin
        fault = $sformatf("%s ENABLE %b RAY_COUNT %0d TILE_MASK %h LANE_MASK %h status %b;", fault,
                          dut.u_cfg_registers.enable, dut.ray_count, dut.tile_mask, dut.lane_mask, dut.cfg_status);
      end
      if (dut.tables_loaded !== 1'b0 || dut.window !== 1'b0 || dut.pass_start !== 1'b0 || dut.tile_run !== '0 ||
          dut.cfg_tready !== 1'b0) begin
        fault = $sformatf("%s tables loaded %b window %b pass start %b tile run %b cfg_tready %b;", fault,
                          dut.tables_loaded, dut.window, dut.pass_start, dut.tile_run, dut.cfg_tready);
      end
      if (dut.u_cfg_parser.assembly_enable !== 1'b1) begin
        fault = $sformatf("%s assembly gate enable %b;", fault, dut.u_cfg_parser.assembly_enable);
      end
    end else if (block == RAY_PATH) begin
      if (dut.u_ray_path.issue_valid !== 1'b0 || dut.u_ray_path.read_valid !== 1'b0 ||
          dut.u_ray_path.word_valid !== 1'b0 || dut.u_ray_path.ray_valid !== 1'b0 ||
          dut.u_ray_path.pipe_busy !== 1'b0 || dut.cluster_end !== 1'b0 || dut.pass_done !== 1'b0 ||
          dut.tile_valid_next !== '0 || dut.tile_valid !== '0) begin
        fault = $sformatf("%s ray valid bits issue %b read %b word %b ray %b busy %b cluster end %b done %b tiles %b %b;",
                          fault, dut.u_ray_path.issue_valid, dut.u_ray_path.read_valid, dut.u_ray_path.word_valid,
                          dut.u_ray_path.ray_valid, dut.u_ray_path.pipe_busy, dut.cluster_end, dut.pass_done,
                          dut.tile_valid_next, dut.tile_valid);
      end
      if (dut.u_ray_path.pipe_enable !== 1'b1 || dut.u_ray_path.u_trunk.g_arm[0].enable !== 1'b1 ||
          dut.u_ray_path.u_trunk.g_arm[1].enable !== 1'b1) begin
        fault = $sformatf("%s pipeline and trunk gate enables %b %b %b;", fault, dut.u_ray_path.pipe_enable,
                          dut.u_ray_path.u_trunk.g_arm[0].enable, dut.u_ray_path.u_trunk.g_arm[1].enable);
      end
    end else begin
      if (dut.u_return_chain.east_load !== '0 || dut.u_tap_writer.end_sampled !== 1'b0 ||
          dut.u_tap_writer.end_delay !== '0 || dut.u_tap_writer.slot_active !== 1'b0 || dut.write_request !== 1'b0 ||
          dut.u_tap_port.read_valid !== '0) begin
        fault = $sformatf("%s east load %b cluster end %b %b slot %b write %b read %b;", fault,
                          dut.u_return_chain.east_load, dut.u_tap_writer.end_sampled, dut.u_tap_writer.end_delay,
                          dut.u_tap_writer.slot_active, dut.write_request, dut.u_tap_port.read_valid);
      end
      if (port.tap_rd_valid !== 1'b0 || port.tap_swap !== 1'b0 || port.tap_bank !== 1'b0 || port.tap_clusters !== '0) begin
        fault = $sformatf("%s tap_rd_valid %b tap_swap %b tap_bank %b tap_clusters %0d;", fault, port.tap_rd_valid,
                          port.tap_swap, port.tap_bank, port.tap_clusters);
      end
      if (dut.u_return_chain.enable_west !== 1'b1 || dut.u_return_chain.enable_east !== 1'b1 ||
          dut.u_tap_writer.gate_enable !== 1'b1 || dut.u_tap_port.data_enable !== 1'b1) begin
        fault = $sformatf("%s return, writer and read gate enables %b %b %b %b;", fault, dut.u_return_chain.enable_west,
                          dut.u_return_chain.enable_east, dut.u_tap_writer.gate_enable, dut.u_tap_port.data_enable);
      end
    end
    return fault;
  endfunction

  initial begin
    reset_state_checks = 0;
    reset_state_wrong = 0;
    block_rst_before = '0;
  end

  always @(negedge port.clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      if (block_rst_before[block] === 1'b1 && block_rst[block] === 1'b0) begin
        string fault;
        reset_state_checks++;
        fault = reset_state_fault(block);
        if (fault != "") begin
          reset_state_wrong++;
          if (reset_state_wrong <= REPORT_LIMIT) begin
            $display("clock-stop-check: edge %0d, %s released from reset with%s", edge_number, block_name(block), fault);
          end
        end
      end
    end
    block_rst_before = block_rst;
  end

  // RULES
  // A gate may pass an edge while scan_en is high, from the first edge that
  // samples rst_n low through edge 7 after it rises, and otherwise only as
  // its condition in the specification allows:
  // - the top's pass gates and a tile's clock: from T+1 to W+3 of a pass,
  //   the tile's only when the pass's TILE_MASK enables it
  // - a tile's input gate: c-1 to c+2 for a ray sampled at c
  // - a lane: c+1 to c+6, when TILE_MASK and LANE_MASK enable it
  // - a tile's output word: c+6 to c+7
  // - the configuration assembly: one or two edges after an accepted beat
  // - the tap read port: one to three edges after a read request
  // A pass cut by reset allows nothing from the edge at which rst_n is
  // sampled low.
  function automatic bit in_reset(int edge_at);
    for (int e = edge_at; e >= 1 && e >= edge_at - RESET_SETTLE; e--) begin
      if (reset_low[e - 1]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pass_allows(pass_t pass, gate_kind_t kind, int tile, int lane, int edge_at);
    int first;
    int last;
    int first_ray;
    int last_ray;
    if (pass.cut > 0 && edge_at >= pass.cut) begin
      return 0;
    end
    if (edge_at <= pass.tick) begin
      return 0;
    end
    if (pass.window_end < 0) begin
      // cut by reset before the bench ran the pass: its window alone
      return pass.cut > 0;
    end
    if (kind != GATE_PASS && !pass.tile_mask[tile]) begin
      return 0;
    end
    if (kind == GATE_LANE && !pass.lane_mask[lane]) begin
      return 0;
    end
    first_ray = pass.tick + TILE_INPUT_DELAY;
    last_ray = first_ray + pass.ray_count - 1;
    case (kind)
      GATE_PASS, GATE_TILE: begin
        first = pass.tick + 1;
        last = pass.window_end + PASS_GATE_LATENCY;
      end
      GATE_INPUT: begin
        first = first_ray - 1;
        last = last_ray + 2;
      end
      GATE_LANE: begin
        first = first_ray + LANE_FIRST - 1;
        last = last_ray + LANE_LAST;
      end
      default: begin
        first = first_ray + TILE_LATENCY - 1;
        last = last_ray + TILE_LATENCY;
      end
    endcase
    return edge_at >= first && edge_at <= last;
  endfunction

  function automatic bit gate_allowed(int gate, int edge_at);
    gate_kind_t kind;
    kind = gate_kind(gate);
    if (scan_high[edge_at - 1] || in_reset(edge_at)) begin
      return 1;
    end
    if (kind == GATE_CONFIG) begin
      return (edge_at > 1 && beat_taken[edge_at - 2]) || (edge_at > 2 && beat_taken[edge_at - 3]);
    end
    if (kind == GATE_READ) begin
      for (int back = 1; back <= TAP_READ_LATENCY; back++) begin
        if (edge_at > back && read_offered[edge_at - back - 1] && !in_reset(edge_at - back)) begin
          return 1;
        end
      end
      return 0;
    end
    foreach (passes[p]) begin
      if (pass_allows(passes[p], kind, gate_tile(gate), gate_lane(gate), edge_at)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // VERDICT
  final begin
    int edges;
    int stopped;
    int stopped_by_kind [GATE_LANE + 1];
    int outside;
    int outside_by_gate [GATE_COUNT];
    int rises_seen;
    int resets_checked;
    int reset_misses;
    int passes_known;
    int passes_out_of_step;
    int failed;
    int first_low;

    edges = rises.size();
    stopped = 0;
    stopped_by_kind = '{default: 0};
    outside = 0;
    outside_by_gate = '{default: 0};
    rises_seen = 0;
    resets_checked = 0;
    reset_misses = 0;
    passes_known = 0;
    passes_out_of_step = 0;

    // passes cut by reset
    foreach (passes[p]) begin
      for (int e = passes[p].tick + 1; e <= edges; e++) begin
        if (reset_low[e - 1]) begin
          passes[p].cut = e;
          break;
        end
      end
      if (passes[p].window_end >= 0) begin
        passes_known++;
      end
      if (passes[p].tick < 1 || passes[p].tick > edges || !tick_high[passes[p].tick - 1] ||
          (passes[p].window_end < 0 && passes[p].cut == 0)) begin
        passes_out_of_step++;
        $display("clock-stop-check: pass ticked at %0d does not match the ports (tick %0b, W %0d, cut at %0d)",
                 passes[p].tick, passes[p].tick >= 1 && passes[p].tick <= edges && tick_high[passes[p].tick - 1],
                 passes[p].window_end, passes[p].cut);
      end
    end

    // gated edges against their conditions
    for (int e = 1; e <= edges; e++) begin
      for (int gate = 0; gate < GATE_COUNT; gate++) begin
        if (rises[e - 1][gate]) begin
          rises_seen++;
        end
        if (!gate_allowed(gate, e)) begin
          stopped++;
          stopped_by_kind[gate_kind(gate)]++;
          if (rises[e - 1][gate]) begin
            outside++;
            outside_by_gate[gate]++;
            if (outside_by_gate[gate] <= 2) begin
              $display("clock-stop-check: gate of %s passes edge %0d, outside its condition", gate_name(gate), e);
            end
          end
        end
      end
    end
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      if (outside_by_gate[gate] > 0) begin
        $display("clock-stop-check: gate of %s passes %0d edges outside its condition", gate_name(gate),
                 outside_by_gate[gate]);
      end
    end

    // reset opens every gate
    first_low = -1;
    for (int e = 1; e <= edges; e++) begin
      if (reset_low[e - 1] && first_low < 0) begin
        first_low = e;
      end
      if (!reset_low[e - 1] && first_low > 0) begin
        if (e - first_low >= RESET_LOW_MIN && e + 1 <= edges) begin
          resets_checked++;
          for (int gate = 0; gate < GATE_COUNT; gate++) begin
            for (int at = e - 2; at <= e + 1; at++) begin
              if (!clean_rises[at - 1][gate]) begin
                reset_misses++;
                if (reset_misses <= REPORT_LIMIT) begin
                  $display("clock-stop-check: gate of %s does not pass edge %0d in reset, %0d edges from the release at %0d",
                           gate_name(gate), at, at - e, e);
                end
              end
            end
          end
        end
        first_low = -1;
      end
    end

    $display("clock-stop-check: test %s seed %0d, %0d edges, %0d passes (%0d with W), %0d resets, %0d gated clocks",
             bench.test_name, bench.seed, edges, passes.size(), passes_known, resets_checked, GATE_COUNT);
    $display("clock-stop-check: %0d gated edges seen; gate-edges that had to be stopped: %0d (pass %0d, tile %0d, input %0d, output %0d, lane %0d, configuration %0d, read %0d)",
             rises_seen, stopped, stopped_by_kind[GATE_PASS], stopped_by_kind[GATE_TILE], stopped_by_kind[GATE_INPUT],
             stopped_by_kind[GATE_OUTPUT], stopped_by_kind[GATE_LANE], stopped_by_kind[GATE_CONFIG],
             stopped_by_kind[GATE_READ]);
    $display("clock-stop-check: reset state checked %0d times", reset_state_checks);

    failed = outside + reset_misses + reset_state_wrong + passes_out_of_step + edge_mismatches + bench.errors;
    if (passes_known == 0 || resets_checked == 0 || reset_state_checks < BLOCKS || stopped == 0 || rises_seen == 0) begin
      $display("clock-stop-check: nothing to judge (passes %0d, resets %0d, reset states %0d)", passes_known,
               resets_checked, reset_state_checks);
      failed++;
    end
    $display("clock-stop-check counts: outside %0d reset_missed %0d reset_state_wrong %0d out_of_step %0d bench_errors %0d stopped %0d",
             outside, reset_misses, reset_state_wrong, passes_out_of_step + edge_mismatches, bench.errors, stopped);
    if (failed == 0) begin
      $display("clock-stop-check PASS");
    end else begin
      $error("clock-stop-check FAIL");
    end
  end

endmodule
