package rse_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rse_pkg::*;
  import rse_model_pkg::*;

  // LIMITS
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_EDGES = 40000;
  localparam int WAIT_LIMIT = 8000;          // edges any single wait may take
  localparam int STATUS_LATENCY = 4;
  localparam int PIPELINE_EXIT = 16;         // last ray read to the earliest window end
  localparam int LATENCY_BOUND = 48;         // last ray read to the last tap write
  localparam int CLUSTER_LATENCY = 33;       // read of a counted end to its last tap write
  localparam int WRITE_DRAIN = 6;            // edges after which an accepted word has landed
  localparam int TICK_PERIOD = 640;
  localparam int BOUND_CLUSTERS = 6;         // clusters of the pass of saturation bounds
  localparam int BOUND_BULK_RAYS = 16;       // equal rays before the trimming ray of each

  // TYPES
  typedef struct {
    logic [63:0] data;
    logic        last;
    int          packet;
    bit          is_data;
    bit          unsafe;        // may complete a table word
    bit          writes_ctrl;
    bit          writes_clear;
    bit          no_gap;
  } beat_t;

  typedef struct {
    int           edge_number;
    logic [7:0]   address;
    logic [127:0] expected;
    bit           known;
  } read_t;

  // Bench state and scenarios. A class keeps every method a function of its own, so
  // the simulator does not inline the whole scenario tree into one process.
  class rse_bench;

    virtual rse_bench_if port;

      // RUN SETTINGS
    string        test_name;
    int           seed;
    bit           trace;
    real          period_ns;
    longint unsigned random_state;

    // REFERENCE MODEL
    rse_model     model;

    // CYCLE STATE
    int           edge_count;
    int           processed_edge;
    event         cycle_done;
    int           errors;
    bit           run_over;

    // RESET STATE
    int           fall_edge;          // first edge after rst_n falls
    int           rise_edge;          // edge 1 of the interface note
    int           reset_request_low;  // edges low for a requested reset, 0 if none
    int           cfg_resume_rel;     // first edge after reset at which new beats are offered
    bit           ray_tables_stale;
    logic         ramp_ready [5];     // cfg_tready sampled at edges F to F+4

    // CONFIGURATION DRIVER
    beat_t        cfg_queue [$];
    beat_t        cfg_current;
    bit           cfg_offering;
    int           cfg_gap_percent;
    int           cfg_hold_until;
    int           last_set_edge;
    int           last_clear_edge;
    int           last_unsafe_edge;
    int           packet_count;
    int           packet_beats [int];
    int           packet_data_beats [int];
    int           open_packet;
    bit           cfg_through_reset;  // beats start and stay offered while a reset falls
    int           watched_packet;
    int           watched_edges [$];  // edges at which the watched packet's beats were taken

    // TICK AND READ DRIVERS
    bit           tick_schedule [int];
    bit           read_burst [int];
    logic [7:0]   read_queue [$];
    int           read_gap_percent;
    bit           probe_in_reset;

    // PASS STATE
    bit           in_window;
    int           pass_tick;
    int           pass_ray_count;
    int           pass_last_end;      // last counted end of the pass, by the cluster rule
    int           pass_window_end;    // edge W of the interface note
    bit           pass_model_ran;
    bit           pass_active_bank;
    bit           cluster_bit_held;
    logic         cluster_bit_value;
    int           deferred_tick;
    int           window_overdue_edge;
    int           last_window_end;
    int           last_pass_cycles;
    int           max_pass_cycles;
    int           max_tap_latency;
    int           expected_max_pass_cycles;
    int           expected_max_tap_latency;
    int           windows_checked;
    tick_result_t last_tick_result;
    int           last_tick_edge;

    // EXPECTED OUTPUTS
    logic [3:0]   status_history [8];
    int           bank_change_edge;
    logic         pending_bank;
    logic [5:0]   pending_clusters;
    logic         expected_bank;
    logic [5:0]   expected_clusters;
    logic [127:0] idle_view [256];
    bit           idle_unknown [256];
    bit           tap_unknown [2][256];
    read_t        read_pipe [$];
    logic [127:0] read_words [256];   // last word read from each address
    int           tap_mismatches;

    // SCENARIO DATA
    logic [127:0] image [5][256];
    bit           plan_end [512];

    // COUNTS
    int           tick_counts [4];
    int           passes_run;
    int           passes_bad;
    int           swaps_seen;
    int           words_checked;
    int           words_unknown;
    int           words_published;    // checked by the reads of publish
    int           beats_accepted;
    int           resets_applied;
    int           resets_in_pass;
    int           passes_cut;
    int           beats_at_tick;
    int           beats_after_tick;
    int           beats_after_window;
    int           ticks_at_window_end;
    int           ticks_in_open_packet;
    int           half_words_across_pass;
    int           reads_at_swap;
    int           reads_before_swap;
    int           offers_refused_at_7;
    int           beats_taken_at_8;
    int           reads_taken_at_8;
    int           reads_refused_at_7;
    int           ticks_in_reset;

    // POWER WINDOW
    realtime      power_from;
    realtime      power_to;

    // ERRORS AND END OF RUN
    function void end_run();
      if (run_over) begin
        return;
      end
      run_over = 1;
      $display("SUMMARY test %s seed %0d edges %0d", test_name, seed, edge_count);
      $display("SUMMARY ticks started %0d ignored %0d overrun %0d refused %0d",
               tick_counts[TICK_STARTS], tick_counts[TICK_IGNORED],
               tick_counts[TICK_OVERRUN], tick_counts[TICK_REFUSED]);
      $display("SUMMARY passes %0d bad %0d swaps %0d beats %0d resets %0d",
               passes_run, passes_bad, swaps_seen, beats_accepted, resets_applied);
      $display("SUMMARY tap words checked %0d undefined %0d in publishes %0d", words_checked, words_unknown,
               words_published);
      $display("SUMMARY pass windows checked against W %0d, cut by reset %0d", windows_checked, passes_cut);
      if (!in_window && windows_checked + passes_cut != passes_run) begin
        report_error($sformatf("%0d passes ran, but %0d windows were checked and %0d cut", passes_run, windows_checked,
                               passes_cut));
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors", errors);
      end
      $finish;
    endfunction

    function void report_error(string message);
      errors++;
      $display("ERROR edge %0d time %0t: %s", edge_count + 1, $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        end_run();
      end
    endfunction

    // RANDOM NUMBERS
    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    function logic [63:0] random_long();
      return {random_word(), random_word()};
    endfunction

    // INITIAL STATE
    function void init_state();
      int hash;
      test_name = "workload";
      seed = 1;
      if ($value$plusargs("test=%s", test_name)) begin
      end
      if ($value$plusargs("seed=%d", seed)) begin
      end
      period_ns = 0.8138;
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
      trace = $test$plusargs("trace");
      hash = 17;
      for (int i = 0; i < test_name.len(); i++) begin
        hash = hash * 31 + int'(test_name[i]);
      end
      random_state = {32'h9E3779B9 ^ 32'(seed), 32'(hash) ^ 32'h7F4A7C15};
      for (int i = 0; i < 8; i++) begin
        void'(random_word());
      end
      model = new();
      edge_count = 0;
      processed_edge = 0;
      errors = 0;
      run_over = 0;
      port.rst_n = 1'b0;
      port.cfg_tvalid = 1'b0;
      port.cfg_tdata = '0;
      port.cfg_tlast = 1'b0;
      port.tick = 1'b0;
      port.tap_rd_en = 1'b0;
      port.tap_rd_addr = '0;
      port.scan_en = 1'b0;
      port.scan_in = '0;
      fall_edge = 1;
      rise_edge = 1 + random_range(9, 12);
      reset_request_low = 0;
      cfg_resume_rel = 8;
      ray_tables_stale = 0;
      for (int i = 0; i < 5; i++) begin
        ramp_ready[i] = 'x;
      end
      cfg_queue.delete();
      cfg_offering = 0;
      cfg_current = '{default: 0};
      cfg_gap_percent = 25;
      cfg_hold_until = 0;
      last_set_edge = -100;
      last_clear_edge = -100;
      last_unsafe_edge = -100;
      packet_count = 0;
      open_packet = -1;
      cfg_through_reset = 0;
      watched_packet = -1;
      watched_edges.delete();
      tick_schedule.delete();
      read_burst.delete();
      read_queue.delete();
      read_gap_percent = 20;
      probe_in_reset = 1;
      in_window = 0;
      pass_tick = 0;
      pass_ray_count = 0;
      pass_last_end = -1;
      pass_window_end = -1;
      pass_model_ran = 0;
      pass_active_bank = 0;
      cluster_bit_held = 0;
      cluster_bit_value = 0;
      deferred_tick = -1;
      window_overdue_edge = -1;
      last_window_end = 0;
      last_pass_cycles = 0;
      max_pass_cycles = 0;
      max_tap_latency = 0;
      expected_max_pass_cycles = 0;
      expected_max_tap_latency = 0;
      windows_checked = 0;
      last_tick_result = TICK_IGNORED;
      last_tick_edge = -1;
      bank_change_edge = -1;
      pending_bank = 0;
      pending_clusters = 0;
      expected_bank = 0;
      expected_clusters = 0;
      for (int i = 0; i < 8; i++) begin
        status_history[i] = '0;
      end
      for (int a = 0; a < 256; a++) begin
        idle_view[a] = 'x;
        idle_unknown[a] = 1;
        tap_unknown[0][a] = 1;
        tap_unknown[1][a] = 1;
        for (int t = 0; t < 5; t++) begin
          image[t][a] = '0;
        end
      end
      for (int r = 0; r < 512; r++) begin
        plan_end[r] = 0;
      end
      read_pipe.delete();
      for (int a = 0; a < 256; a++) begin
        read_words[a] = 'x;
      end
      tap_mismatches = 0;
      for (int i = 0; i < 4; i++) begin
        tick_counts[i] = 0;
      end
      passes_run = 0;
      passes_bad = 0;
      swaps_seen = 0;
      words_checked = 0;
      words_unknown = 0;
      words_published = 0;
      beats_accepted = 0;
      resets_applied = 0;
      resets_in_pass = 0;
      passes_cut = 0;
      beats_at_tick = 0;
      beats_after_tick = 0;
      beats_after_window = 0;
      ticks_at_window_end = 0;
      ticks_in_open_packet = 0;
      half_words_across_pass = 0;
      reads_at_swap = 0;
      reads_before_swap = 0;
      offers_refused_at_7 = 0;
      beats_taken_at_8 = 0;
      reads_taken_at_8 = 0;
      reads_refused_at_7 = 0;
      ticks_in_reset = 0;
      power_from = 0;
      power_to = 0;
    endfunction

    // MODEL VIEWS
    function logic [3:0] status_expected();
      logic [3:0] value;
      value = model.status;
      if (cluster_bit_held) begin
        value[STATUS_CLUSTER] = cluster_bit_value;
      end
      return value;
    endfunction

    function void load_idle_view(bit bank);
      for (int a = 0; a < 256; a++) begin
        idle_view[a] = model.tap_buffer[bank][a];
        idle_unknown[a] = tap_unknown[bank][a] || !model.tap_known[bank][a];
      end
    endfunction

    function void apply_model_reset();
      model.do_reset();
      in_window = 0;
      deferred_tick = -1;
      cluster_bit_held = 0;
      window_overdue_edge = -1;
      bank_change_edge = -1;
      expected_bank = 0;
      expected_clusters = 0;
      load_idle_view(0);
      read_pipe.delete();
      open_packet = -1;
      for (int i = 0; i < 8; i++) begin
        status_history[i] = '0;
      end
      if (model.status !== 4'h0 || model.tap_bank !== 1'b0 || model.tables_loaded !== 1'b0) begin
        report_error("model state after do_reset differs from the reset values");
      end
    endfunction

    // TICKS AND PASSES
    function void judge_tick(int tick_edge, bit window_open);
      tick_result_t result;
      bit swapped;
      swapped = 0;
      result = model.tick(window_open, swapped);
      if (trace) begin
        $display("trace %0d: tick %s swapped %0b bank %0b clusters %0d", tick_edge, result.name(), swapped,
                 model.tap_bank, model.tap_clusters);
      end
      tick_counts[result]++;
      last_tick_result = result;
      last_tick_edge = tick_edge;
      last_set_edge = tick_edge;
      if (open_packet >= 0) begin
        ticks_in_open_packet++;
      end
      if (result == TICK_STARTS) begin
        if (window_open) begin
          report_error("model started a pass inside an open window");
        end
        in_window = 1;
        pass_tick = tick_edge;
        pass_model_ran = 0;
        pass_active_bank = ~model.tap_bank;
        window_overdue_edge = -1;
        if (swapped) begin
          bank_change_edge = tick_edge + 3;
          pending_bank = model.tap_bank;
          pending_clusters = model.tap_clusters;
        end else if (model.tap_bank !== expected_bank) begin
          report_error("model changed the idle buffer without a swap");
        end
      end
    endfunction

    // The cluster rule of the specification, on the model's ray words
    function void rule_clusters(int ray_count, output int clusters, output bit bad, output int last,
                                output bit known);
      logic cluster_end;
      clusters = 0;
      bad = 0;
      last = -1;
      known = 1;
      for (int i = 0; i < ray_count; i++) begin
        if (clusters == MAX_CLUSTERS) begin
          bad = 1;
          continue;
        end
        known = known && model.table_known[i % 2][i / 2];
        cluster_end = model.table_words[i % 2][i / 2][96] || i == ray_count - 1;
        if (cluster_end && (clusters == 0 || i - last >= MIN_CLUSTER_RAYS)) begin
          clusters++;
          last = i;
        end else if (cluster_end) begin
          bad = 1;
        end
      end
    endfunction

    function void start_model_pass(int edge_number);
      int rule_count;
      bit rule_bad;
      bit rule_known;
      pass_ray_count = int'(model.ray_count);
      rule_clusters(pass_ray_count, rule_count, rule_bad, pass_last_end, rule_known);

      // Window end W of the interface note, from the last counted end
      pass_window_end = pass_tick + FIRST_READ_DELAY + pass_last_end + CLUSTER_LATENCY;
      if (pass_window_end < pass_tick + FIRST_READ_DELAY + pass_ray_count - 1 + PIPELINE_EXIT) begin
        pass_window_end = pass_tick + FIRST_READ_DELAY + pass_ray_count - 1 + PIPELINE_EXIT;
      end
      if (!rule_known || pass_last_end < 0) begin
        report_error($sformatf("pass ticked at %0d reads ray words never written, its window end cannot be predicted",
                               pass_tick));
      end
      cluster_bit_held = 1;
      cluster_bit_value = model.status[STATUS_CLUSTER];
      if (open_packet >= 0 && packet_data_beats.exists(open_packet) && packet_data_beats[open_packet] % 2 == 1) begin
        half_words_across_pass++;
      end
      model.run_pass();
      if (rule_count != int'(model.last_pass_clusters) || rule_bad == model.last_pass_clean) begin
        report_error($sformatf("model found %0d clusters clean %0b, the cluster rule gives %0d bad %0b",
                               model.last_pass_clusters, model.last_pass_clean, rule_count, rule_bad));
      end
      if (trace) begin
        string ends;
        ends = "";
        for (int i = 0; i < pass_ray_count; i++) begin
          if (model.table_words[i % 2][i / 2][96]) begin
            ends = {ends, $sformatf(" %0d", i)};
          end
        end
        $display("trace %0d: pass rays %0d tiles %02h lanes %0h clean %0b clusters %0d, end bits at%s", edge_number,
                 pass_ray_count, model.shadow_tile_mask, model.shadow_lane_mask, model.last_pass_clean,
                 model.last_pass_clusters, ends);
      end
      pass_model_ran = 1;
      passes_run++;
      if (!model.last_pass_clean) begin
        passes_bad++;
      end
      for (int a = 0; a < 256; a++) begin
        if ((a >> 3) < int'(model.last_pass_clusters)) begin
          tap_unknown[pass_active_bank][a] = 0;
        end
      end
    endfunction

    function void close_window(int edge_number);
      int window_end;
      int ray_end;
      window_end = edge_number - 1;
      ray_end = pass_tick + FIRST_READ_DELAY + pass_ray_count - 1;
      if (trace) begin
        $display("trace %0d: window of pass %0d ends, %0d cycles", window_end, pass_tick, window_end - pass_tick);
      end
      if (!pass_model_ran) begin
        report_error($sformatf("window of the pass ticked at %0d closed before its first ray", pass_tick));
      end else if (window_end < ray_end + PIPELINE_EXIT) begin
        report_error($sformatf("cfg_tready rose at %0d, window of the pass ticked at %0d with %0d rays must stay open through %0d",
                               edge_number, pass_tick, pass_ray_count, ray_end + PIPELINE_EXIT));
      end
      if (window_end > ray_end + LATENCY_BOUND) begin
        report_error($sformatf("window of the pass ticked at %0d ended at %0d, beyond the latency bound %0d",
                               pass_tick, window_end, ray_end + LATENCY_BOUND));
      end
      if (pass_model_ran) begin
        windows_checked++;
        if (window_end != pass_window_end) begin
          report_error($sformatf("window of the pass ticked at %0d with %0d rays, last counted end at ray %0d, ended at %0d, expected W = %0d",
                                 pass_tick, pass_ray_count, pass_last_end, window_end, pass_window_end));
        end
      end
      last_pass_cycles = window_end - pass_tick;
      if (pass_model_ran && last_pass_cycles != pass_window_end - pass_tick) begin
        report_error($sformatf("pass_cycles %0d of the pass ticked at %0d, expected W - T = %0d", last_pass_cycles,
                               pass_tick, pass_window_end - pass_tick));
      end
      if (pass_ray_count == MAX_RAYS) begin
        if (last_pass_cycles > max_pass_cycles) begin
          max_pass_cycles = last_pass_cycles;
        end
        if (window_end - ray_end > max_tap_latency) begin
          max_tap_latency = window_end - ray_end;
        end
        if (pass_window_end - pass_tick > expected_max_pass_cycles) begin
          expected_max_pass_cycles = pass_window_end - pass_tick;
        end
        if (pass_window_end - ray_end > expected_max_tap_latency) begin
          expected_max_tap_latency = pass_window_end - ray_end;
        end
      end
      in_window = 0;
      cluster_bit_held = 0;
      last_window_end = window_end;
      last_set_edge = window_end;
      status_history[window_end % 8] = status_expected();
    endfunction

    // OUTPUT CHECKS
    function void check_outputs(int edge_number);
      logic expected_ready;
      logic expected_swap;
      logic expected_valid;
      read_t request;

      expected_ready = in_window ? (edge_number == pass_tick + 1) : 1'b1;
      if (port.cfg_tready !== expected_ready) begin
        report_error($sformatf("cfg_tready %b, expected %b (window %0b, pass ticked at %0d)",
                               port.cfg_tready, expected_ready, in_window, pass_tick));
      end

      expected_swap = 0;
      if (bank_change_edge == edge_number) begin
        expected_swap = 1;
        expected_bank = pending_bank;
        expected_clusters = pending_clusters;
        load_idle_view(pending_bank);
        bank_change_edge = -1;
        swaps_seen++;
      end
      if (port.tap_swap !== expected_swap) begin
        report_error($sformatf("tap_swap %b, expected %b", port.tap_swap, expected_swap));
      end
      if (port.tap_bank !== expected_bank) begin
        report_error($sformatf("tap_bank %b, expected %b", port.tap_bank, expected_bank));
      end
      if (port.tap_clusters !== expected_clusters) begin
        report_error($sformatf("tap_clusters %0d, expected %0d", port.tap_clusters, expected_clusters));
      end

      for (int b = 0; b < 4; b++) begin
        bit matched;
        matched = 0;
        for (int d = 1; d <= STATUS_LATENCY; d++) begin
          if (port.cfg_status[b] === status_history[(edge_number - d) % 8][b]) begin
            matched = 1;
          end
        end
        if (!matched) begin
          report_error($sformatf("cfg_status[%0d] %b, expected %b within %0d edges", b, port.cfg_status[b],
                                 status_history[(edge_number - 1) % 8][b], STATUS_LATENCY));
        end
      end

      expected_valid = 0;
      while (read_pipe.size() > 0 && read_pipe[0].edge_number < edge_number - TAP_READ_LATENCY) begin
        report_error("bench lost a read request");
        void'(read_pipe.pop_front());
      end
      if (read_pipe.size() > 0 && read_pipe[0].edge_number == edge_number - TAP_READ_LATENCY) begin
        expected_valid = 1;
        request = read_pipe.pop_front();
        if (port.tap_rd_valid === 1'b1) begin
          read_words[request.address] = port.tap_rd_data;
          if (request.known) begin
            words_checked++;
            if (port.tap_rd_data !== request.expected) begin
              tap_mismatches++;
              report_error($sformatf("tap word %02h read at %0d: got %032h expected %032h", request.address,
                                     request.edge_number, port.tap_rd_data, request.expected));
            end
          end else begin
            words_unknown++;
          end
        end
      end
      if (port.tap_rd_valid !== expected_valid) begin
        report_error($sformatf("tap_rd_valid %b, expected %b", port.tap_rd_valid, expected_valid));
      end
    endfunction

    function void check_reset_outputs();
      if (port.cfg_tready !== 1'b0 || port.tap_rd_valid !== 1'b0 || port.tap_swap !== 1'b0 || port.tap_bank !== 1'b0 ||
          port.tap_clusters !== 6'd0 || port.cfg_status !== 4'h0) begin
        report_error($sformatf("outputs in reset: tready %b valid %b swap %b bank %b clusters %0d status %b",
                               port.cfg_tready, port.tap_rd_valid, port.tap_swap, port.tap_bank, port.tap_clusters, port.cfg_status));
      end
    endfunction

    // INPUT DRIVERS
    function bit tick_planned(int first, int last);
      for (int e = first; e <= last; e++) begin
        if (tick_schedule.exists(e)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit cfg_may_start(int edge_number, bit ready, int relative);
      beat_t next;
      if (cfg_queue.size() == 0) begin
        return 0;
      end
      next = cfg_queue[0];
      // A master that is not reset with the engine goes on through the fall
      if (edge_number < fall_edge + 5 && edge_number >= fall_edge) begin
        if (!cfg_through_reset) begin
          return 0;
        end
      end else if (edge_number < rise_edge || relative < cfg_resume_rel) begin
        return 0;
      end
      if (reset_request_low > 0 && next.unsafe && !cfg_through_reset) begin
        return 0;
      end
      if (edge_number < cfg_hold_until) begin
        return 0;
      end
      if (!next.no_gap && chance(cfg_gap_percent)) begin
        return 0;
      end
      if (next.writes_ctrl) begin
        // Enable written in the edges of a starting pass has no stated effect
        if (!ready || port.cfg_tready !== 1'b1 || tick_schedule.exists(edge_number) || in_window) begin
          return 0;
        end
      end
      if (next.writes_clear) begin
        // A clear close to a set of the same bit has no stated order
        if (!ready || port.cfg_tready !== 1'b1 || in_window || edge_number - last_set_edge < STATUS_LATENCY + 1 ||
            tick_planned(edge_number, edge_number + STATUS_LATENCY + 1)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit reset_guard_ok(int edge_number);
      if (cfg_through_reset) begin
        return 1;
      end
      if (cfg_offering && cfg_current.unsafe) begin
        return 0;
      end
      return edge_number - last_unsafe_edge > WRITE_DRAIN;
    endfunction

    task drive_inputs(int edge_number, bit ready);
      int relative;
      bit ramp;
      real fall_offset;
      real rise_offset;

      // RESET
      if (reset_request_low > 0 && ready && reset_guard_ok(edge_number)) begin
        fall_edge = edge_number;
        rise_edge = edge_number + reset_request_low;
        if (trace) begin
          $display("trace %0d: reset falls, edge 1 is %0d, window %0b", fall_edge, rise_edge, in_window);
        end
        reset_request_low = 0;
        resets_applied++;
        if (in_window) begin
          resets_in_pass++;
          ray_tables_stale = 1;
          if (pass_model_ran) begin
            model.cut_pass();
            passes_cut++;
          end
          for (int a = 0; a < 256; a++) begin
            tap_unknown[pass_active_bank][a] = 1;
          end
        end
        fall_offset = period_ns * (0.05 + 0.4 * real'(random_range(0, 100)) / 100.0);
        fork
          begin
            #(fall_offset * 1ns);
            port.rst_n = 1'b0;
          end
        join_none
      end
      if (edge_number == rise_edge) begin
        rise_offset = period_ns * (0.05 + 0.4 * real'(random_range(0, 100)) / 100.0);
        fork
          begin
            #(rise_offset * 1ns);
            port.rst_n = 1'b1;
          end
        join_none
      end
      ramp = edge_number >= fall_edge && edge_number < fall_edge + 5;
      relative = edge_number - rise_edge + 1;

      // TICK
      port.tick = 1'b0;
      if (tick_schedule.exists(edge_number)) begin
        tick_schedule.delete(edge_number);
        if (ramp) begin
          $display("note: tick at edge %0d dropped, reset is taking effect", edge_number);
        end else if (edge_number - last_clear_edge <= STATUS_LATENCY && relative >= READY_EDGE) begin
          tick_schedule[last_clear_edge + STATUS_LATENCY + 1] = 1;
        end else begin
          port.tick = 1'b1;
        end
      end else if (probe_in_reset && !ramp && relative < READY_EDGE && edge_number > fall_edge + 5 && chance(20)) begin
        port.tick = 1'b1;
      end

      // TAP READ
      port.tap_rd_en = 1'b0;
      port.tap_rd_addr = random_word();
      if (!ramp && relative >= READY_EDGE) begin
        if (read_burst.exists(edge_number)) begin
          read_burst.delete(edge_number);
          port.tap_rd_en = 1'b1;
        end else if (read_queue.size() > 0 && !chance(read_gap_percent)) begin
          port.tap_rd_en = 1'b1;
          port.tap_rd_addr = read_queue.pop_front();
        end
      end else if (read_burst.exists(edge_number)) begin
        read_burst.delete(edge_number);
        port.tap_rd_en = !ramp;
      end else if (probe_in_reset && !ramp && edge_number > fall_edge + 5 && chance(20)) begin
        port.tap_rd_en = 1'b1;
      end

      // CONFIGURATION
      if (!cfg_offering && cfg_may_start(edge_number, ready && !ramp, relative)) begin
        cfg_current = cfg_queue.pop_front();
        cfg_offering = 1;
      end
      port.cfg_tvalid = cfg_offering;
      if (cfg_offering) begin
        port.cfg_tdata = cfg_current.data;
        port.cfg_tlast = cfg_current.last;
      end else begin
        port.cfg_tdata = random_long();
        port.cfg_tlast = random_word() % 2;
      end
    endtask

    // ACCEPTED TRANSFERS
    function void accept_beat(int edge_number);
      logic [3:0] status_before;
      status_before = model.status;
      if (trace && (cfg_current.data[63:56] != TAG_DATA || cfg_current.last)) begin
        $display("trace %0d (%0t): beat %016h last %0b", edge_number, $realtime, cfg_current.data, cfg_current.last);
      end
      model.beat(cfg_current.data, cfg_current.last);
      if (trace && model.status != status_before) begin
        $display("trace %0d: model status %b", edge_number, model.status);
      end
      if ((model.status & ~status_before) != 4'h0) begin
        last_set_edge = edge_number;
      end
      if (cfg_current.writes_clear) begin
        last_clear_edge = edge_number;
        cfg_hold_until = edge_number + STATUS_LATENCY + 1;
      end
      if (cfg_current.unsafe) begin
        last_unsafe_edge = edge_number;
      end
      beats_accepted++;
      if (cfg_current.packet == watched_packet) begin
        watched_edges.push_back(edge_number);
      end
      if (!packet_beats.exists(cfg_current.packet)) begin
        packet_beats[cfg_current.packet] = 0;
        packet_data_beats[cfg_current.packet] = 0;
      end
      packet_beats[cfg_current.packet]++;
      if (cfg_current.is_data) begin
        packet_data_beats[cfg_current.packet]++;
      end
      if (cfg_current.last) begin
        open_packet = -1;
      end else begin
        open_packet = cfg_current.packet;
      end
      if (in_window && edge_number == pass_tick) begin
        beats_at_tick++;
      end
      if (in_window && edge_number == pass_tick + 1) begin
        beats_after_tick++;
      end
      if (edge_number == last_window_end + 1) begin
        beats_after_window++;
      end
      cfg_offering = 0;
    endfunction

    function void record_events(int edge_number, int relative);
      read_t request;

      if (port.tap_rd_en) begin
        request.edge_number = edge_number;
        request.address = port.tap_rd_addr;
        request.expected = idle_view[port.tap_rd_addr];
        request.known = !idle_unknown[port.tap_rd_addr] && !$isunknown(idle_view[port.tap_rd_addr]);
        read_pipe.push_back(request);
        if (relative == READY_EDGE) begin
          reads_taken_at_8++;
        end
        if (last_tick_result == TICK_STARTS && edge_number == last_tick_edge + 3 && port.tap_swap === 1'b1) begin
          reads_at_swap++;
        end
        if (last_tick_result == TICK_STARTS && edge_number == last_tick_edge + 2) begin
          reads_before_swap++;
        end
      end

      if (port.tick) begin
        if (in_window && edge_number >= pass_tick + 2) begin
          deferred_tick = edge_number;
        end else begin
          judge_tick(edge_number, in_window);
        end
      end

      if (port.cfg_tvalid && port.cfg_tready === 1'b1) begin
        if (relative == READY_EDGE) begin
          beats_taken_at_8++;
        end
        accept_beat(edge_number);
      end

      if (in_window && edge_number == pass_tick + 1) begin
        start_model_pass(edge_number);
      end
    endfunction

    // CYCLE
    task process_cycle();
      int edge_number;
      int relative;
      bit ramp;
      bit held;

      edge_number = edge_count + 1;
      if (edge_number > WATCHDOG_EDGES) begin
        report_error("watchdog: run too long");
        end_run();
      end

      if (edge_number == fall_edge + 5) begin
        apply_model_reset();
      end
      relative = edge_number - rise_edge + 1;
      ramp = edge_number >= fall_edge && edge_number < fall_edge + 5;
      held = edge_number >= fall_edge + 5 && relative < READY_EDGE;

      if (ramp) begin
        while (read_pipe.size() > 0 && read_pipe[0].edge_number <= edge_number - TAP_READ_LATENCY) begin
          void'(read_pipe.pop_front());
        end
      end else if (held) begin
        check_reset_outputs();
      end else begin
        if (in_window && edge_number >= pass_tick + 2 && port.cfg_tready === 1'b1) begin
          close_window(edge_number);
        end else if (in_window && pass_model_ran && window_overdue_edge < 0 && edge_number > pass_window_end) begin
          window_overdue_edge = edge_number;
          report_error($sformatf("pass ticked at %0d holds cfg_tready low at edge %0d, after W = %0d", pass_tick,
                                 edge_number, pass_window_end));
        end else if (in_window && pass_model_ran && window_overdue_edge < 0 &&
                     edge_number > pass_tick + FIRST_READ_DELAY + pass_ray_count - 1 + LATENCY_BOUND) begin
          window_overdue_edge = edge_number;
          report_error($sformatf("pass ticked at %0d still holds cfg_tready low", pass_tick));
        end
        if (deferred_tick >= 0) begin
          if (!in_window) begin
            ticks_at_window_end++;
          end
          judge_tick(deferred_tick, in_window);
          status_history[deferred_tick % 8] = status_expected();
          deferred_tick = -1;
        end
        check_outputs(edge_number);
      end

      drive_inputs(edge_number, !ramp && !held);

      relative = edge_number - rise_edge + 1;
      ramp = edge_number >= fall_edge && edge_number < fall_edge + 5;
      held = edge_number >= fall_edge + 5 && relative < READY_EDGE;
      if (ramp) begin
        ramp_ready[edge_number - fall_edge] = port.cfg_tready;
        // Beats taken while the reset spreads are processed before it acts
        if (port.cfg_tvalid && port.cfg_tready === 1'b1) begin
          accept_beat(edge_number);
        end
      end else if (held) begin
        if (port.tick) begin
          ticks_in_reset++;
        end
        if (port.cfg_tvalid && relative == READY_EDGE - 1) begin
          offers_refused_at_7++;
        end
        if (port.tap_rd_en && relative == READY_EDGE - 1) begin
          reads_refused_at_7++;
        end
      end else begin
        record_events(edge_number, relative);
      end
      status_history[edge_number % 8] = status_expected();
      processed_edge = edge_number;
    endtask

    // SCENARIO PRIMITIVES
    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    task wait_next_edge(int edge_number);
      while (processed_edge + 1 < edge_number) begin
        @(cycle_done);
      end
    endtask

    task wait_ready();
      int start;
      start = processed_edge;
      while (!(processed_edge + 1 - rise_edge + 1 >= READY_EDGE && processed_edge + 1 >= fall_edge + 5) ||
             reset_request_low > 0) begin
        @(cycle_done);
        if (processed_edge - start > WAIT_LIMIT) begin
          report_error("timeout waiting for the end of reset");
          end_run();
        end
      end
    endtask

    task wait_cfg_idle();
      int start;
      start = processed_edge;
      while (cfg_queue.size() != 0 || cfg_offering) begin
        @(cycle_done);
        if (processed_edge - start > WAIT_LIMIT) begin
          report_error("timeout waiting for the configuration stream");
          end_run();
        end
      end
      wait_cycles(WRITE_DRAIN);
    endtask

    task wait_passes_done();
      int start;
      start = processed_edge;
      while (in_window || deferred_tick >= 0 || tick_schedule.size() != 0) begin
        @(cycle_done);
        if (processed_edge - start > WAIT_LIMIT) begin
          report_error("timeout waiting for the pass window to close");
          end_run();
        end
      end
    endtask

    task wait_reads_done();
      int start;
      start = processed_edge;
      while (read_queue.size() != 0 || read_pipe.size() != 0 || read_burst.size() != 0) begin
        @(cycle_done);
        if (processed_edge - start > WAIT_LIMIT) begin
          report_error("timeout waiting for tap reads");
          end_run();
        end
      end
    endtask

    task wait_all_done();
      wait_cfg_idle();
      wait_passes_done();
      wait_reads_done();
    endtask

    task reset_engine(int low_edges, int resume_rel);
      reset_request_low = low_edges;
      cfg_resume_rel = resume_rel;
      while (reset_request_low > 0) begin
        @(cycle_done);
      end
    endtask

    // Tick at the next edge but one; returns once it is judged
    task tick_now(output tick_result_t result);
      int tick_edge;
      tick_edge = processed_edge + 2;
      tick_schedule[tick_edge] = 1;
      while (tick_schedule.size() != 0 || deferred_tick >= 0 || last_tick_edge < tick_edge) begin
        @(cycle_done);
        if (processed_edge - tick_edge > WAIT_LIMIT) begin
          report_error("timeout waiting for a tick to be judged");
          end_run();
        end
      end
      result = last_tick_result;
    endtask

    task expect_tick(tick_result_t expected, string what);
      tick_result_t result;
      tick_now(result);
      if (result != expected) begin
        report_error($sformatf("%s: tick judged %s by the model, scenario expected %s", what, result.name(), expected.name()));
      end
    endtask

    task run_pass(string what);
      wait_cfg_idle();
      expect_tick(TICK_STARTS, what);
      wait_passes_done();
    endtask

    function void queue_read_all();
      logic [7:0] order [256];
      for (int a = 0; a < 256; a++) begin
        order[a] = 8'(a);
      end
      for (int a = 255; a > 0; a--) begin
        int other;
        logic [7:0] keep;
        other = random_range(0, a);
        keep = order[a];
        order[a] = order[other];
        order[other] = keep;
      end
      for (int a = 0; a < 256; a++) begin
        read_queue.push_back(order[a]);
      end
    endfunction

    function void burst_reads(int first, int last);
      for (int e = first; e <= last; e++) begin
        read_burst[e] = 1;
      end
    endfunction

    // Tick to publish the last pass, read every word of it during the next pass
    task publish(string what);
      int tick_edge;
      int checked_before;
      wait_cfg_idle();
      checked_before = words_checked;
      tick_edge = processed_edge + 4;
      burst_reads(tick_edge - 2, tick_edge + 5);
      tick_schedule[tick_edge] = 1;
      wait_next_edge(tick_edge + 4);
      if (last_tick_edge != tick_edge || last_tick_result != TICK_STARTS) begin
        report_error($sformatf("%s: publishing tick at %0d did not start a pass", what, tick_edge));
      end
      queue_read_all();
      wait_reads_done();
      words_published += words_checked - checked_before;
      wait_passes_done();
    endtask

    // PACKETS
    function beat_t make_beat(logic [63:0] data, logic last);
      beat_t item;
      item = '{default: 0};
      item.data = data;
      item.last = last;
      item.packet = packet_count;
      item.is_data = data[63:56] == TAG_DATA;
      item.unsafe = item.is_data;
      return item;
    endfunction

    function void queue_raw(logic [63:0] data, logic last);
      cfg_queue.push_back(make_beat(data, last));
      if (last) begin
        packet_count++;
      end
    endfunction

    function logic [63:0] table_header(int number, int address, int count);
      return {TAG_HEADER, OP_TABLE, 4'(number), 8'(address), 8'(count - 1), random_word()};
    endfunction

    function logic [63:0] data_beat(logic [55:0] payload);
      return {TAG_DATA, payload};
    endfunction

    function void queue_words(int number, int address, logic [127:0] words [$], bit no_gap);
      beat_t item;
      item = make_beat(table_header(number, address, words.size()), 1'b0);
      item.no_gap = no_gap;
      cfg_queue.push_back(item);
      for (int k = 0; k < words.size(); k++) begin
        item = make_beat(data_beat(words[k][55:0]), 1'b0);
        item.unsafe = 0;
        item.no_gap = no_gap;
        cfg_queue.push_back(item);
        item = make_beat(data_beat(words[k][111:56]), k == words.size() - 1);
        item.no_gap = no_gap;
        cfg_queue.push_back(item);
      end
      packet_count++;
    endfunction

    // Table words from the image, in packets of random length
    function void queue_table(int number, int address, int count, int longest);
      logic [127:0] words [$];
      int done;
      int size;
      done = 0;
      while (done < count) begin
        size = random_range(1, longest);
        if (size > count - done) begin
          size = count - done;
        end
        words.delete();
        for (int k = 0; k < size; k++) begin
          words.push_back(image[number][(address + done + k) % 256]);
        end
        queue_words(number, (address + done) % 256, words, 0);
        done += size;
      end
    endfunction

    // Table words from the image in a single packet, for scenarios that wait on its beats
    function void queue_packet(int number, int address, int count);
      logic [127:0] words [$];
      for (int k = 0; k < count; k++) begin
        words.push_back(image[number][(address + k) % 256]);
      end
      queue_words(number, address, words, 0);
    endfunction

    function void queue_register(int address, logic [31:0] value, bit no_gap);
      beat_t item;
      item = make_beat({TAG_HEADER, OP_REGISTER, 4'(address), 16'(random_word()), value}, 1'b1);
      item.writes_ctrl = address == REG_CTRL;
      item.writes_clear = address == REG_STATUS_CLEAR;
      item.no_gap = no_gap;
      cfg_queue.push_back(item);
      packet_count++;
    endfunction

    // TABLE CONTENTS
    function logic [11:0] gain_value();
      case (random_range(0, 19))
        0: return 12'h800;
        1: return 12'h7FF;
        2: return 12'h801;
        default: return 12'(random_word());
      endcase
    endfunction

    function logic [127:0] gain_word();
      logic [127:0] word;
      word = '0;
      for (int k = 0; k < 4; k++) begin
        word[24 * k +: 12] = gain_value();
        word[24 * k + 12 +: 12] = gain_value();
      end
      word[111:96] = 16'(random_word());
      return word;
    endfunction

    function logic [15:0] amplitude_value();
      case (random_range(0, 9))
        0: return 16'h0000;
        1: return 16'hFFFF;
        default: return 16'(random_word());
      endcase
    endfunction

    function logic [127:0] ray_word(logic [31:0] phase, logic [31:0] increment, logic [15:0] amplitude,
                                              logic [7:0] departure, logic [7:0] arrival, logic cluster_end);
      return {16'h0000, 15'(random_word()), cluster_end, arrival, departure, amplitude, increment, phase};
    endfunction

    function void set_ray(int ray, logic [127:0] word);
      image[ray % 2][ray / 2] = word;
    endfunction

    // Legal cluster ends: the first cluster from one ray, the others at least eight
    function void plan_clusters(int rays, int clusters);
      int lengths [32];
      int spare;
      int position;
      if (clusters > (rays - 1) / MIN_CLUSTER_RAYS + 1) begin
        clusters = (rays - 1) / MIN_CLUSTER_RAYS + 1;
      end
      lengths[0] = 1;
      for (int c = 1; c < clusters; c++) begin
        lengths[c] = MIN_CLUSTER_RAYS;
      end
      spare = rays - 1 - MIN_CLUSTER_RAYS * (clusters - 1);
      while (spare > 0) begin
        lengths[random_range(0, clusters - 1)]++;
        spare--;
      end
      for (int r = 0; r < 512; r++) begin
        plan_end[r] = 0;
      end
      position = 0;
      for (int c = 0; c < clusters; c++) begin
        position += lengths[c];
        plan_end[position - 1] = 1;
      end
      plan_end[rays - 1] = random_word() % 2;
    endfunction

    function void make_rays(int rays, int bin_count);
      for (int r = 0; r < rays; r++) begin
        set_ray(r, ray_word(random_word(), chance(20) ? 32'(random_range(0, 255)) : random_word(), amplitude_value(),
                            8'(random_range(0, bin_count - 1)), 8'(random_range(0, bin_count - 1)), plan_end[r]));
      end
    endfunction

    function void make_gains(int bin_count);
      for (int t = TABLE_TX_GAIN; t <= TABLE_RX_GAIN_HI; t++) begin
        for (int b = 0; b < bin_count; b++) begin
          image[t][b] = gain_word();
        end
      end
    endfunction

    function void queue_rays(int rays, int longest);
      queue_table(TABLE_RAY_EVEN, 0, (rays + 1) / 2, longest);
      if (rays > 1) begin
        queue_table(TABLE_RAY_ODD, 0, rays / 2, longest);
      end
    endfunction

    function void queue_gains(int bin_count, int longest);
      for (int t = TABLE_TX_GAIN; t <= TABLE_RX_GAIN_HI; t++) begin
        queue_table(t, 0, bin_count, longest);
      end
    endfunction

    // Rewrite one ray word with its cluster end changed, from the model's table
    task set_cluster_end(int ray, logic value);
      logic [127:0] word;
      logic [127:0] words [$];
      word = model.table_words[ray % 2][ray / 2];
      word[96] = value;
      image[ray % 2][ray / 2] = word;
      words.push_back(word);
      queue_words(ray % 2, ray / 2, words, 0);
      wait_cfg_idle();
    endtask

    task configure(int rays, int bin_count, int clusters, int ray_count, logic [7:0] tiles, logic [LANES-1:0] lanes);
      plan_clusters(ray_count, clusters);
      make_rays(rays, bin_count);
      make_gains(bin_count);
      queue_rays(rays, 256);
      queue_gains(bin_count, 256);
      queue_register(REG_RAY_COUNT, ray_count, 0);
      queue_register(REG_TILE_MASK, tiles, 0);
      queue_register(REG_LANE_MASK, lanes, 0);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
    endtask

    task clear_status();
      queue_register(REG_STATUS_CLEAR, 4'hF, 0);
      wait_cfg_idle();
    endtask

    // Reload both ray tables after a reset cut a pass
    task reload_rays(int rays);
      queue_rays(rays, 256);
      wait_cfg_idle();
      ray_tables_stale = 0;
    endtask

    // MALFORMED PACKETS
    function void queue_malformed(int kind);
      int number;
      case (kind)
        // data beats where a header is due, with a header inside the dropped run
        0: begin
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(table_header(TABLE_TX_GAIN, 0, 1), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b1);
        end
        // beat with an invalid tag where a header is due
        1: begin
          queue_raw({8'h00, 56'(random_long())}, 1'b1);
        end
        // port.cfg_tlast early at a word boundary
        2: begin
          number = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
          queue_raw(table_header(number, random_range(0, 15), 6), 1'b0);
          for (int k = 0; k < 3; k++) begin
            queue_raw(data_beat(56'(random_long())), 1'b0);
            queue_raw(data_beat(56'(random_long())), k == 2);
          end
        end
        // port.cfg_tlast early on a low half
        3: begin
          number = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
          queue_raw(table_header(number, random_range(0, 15), 4), 1'b0);
          for (int k = 0; k < 2; k++) begin
            queue_raw(data_beat(56'(random_long())), 1'b0);
            queue_raw(data_beat(56'(random_long())), 1'b0);
          end
          queue_raw(data_beat(56'(random_long())), 1'b1);
        end
        // no port.cfg_tlast on the last data beat, then a run to drop
        4: begin
          number = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
          queue_raw(table_header(number, random_range(0, 15), 2), 1'b0);
          for (int k = 0; k < 4; k++) begin
            queue_raw(data_beat(56'(random_long())), 1'b0);
          end
          queue_raw(table_header(TABLE_TX_GAIN, random_range(0, 15), 1), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw({TAG_HEADER, OP_REGISTER, REG_RAY_COUNT, 16'h0000, 32'd7}, 1'b1);
        end
        // unknown table with data
        5: begin
          queue_raw(table_header(random_range(5, 15), random_range(0, 15), 1), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b1);
        end
        // unknown register address
        6: begin
          queue_raw({TAG_HEADER, OP_REGISTER, 4'(random_range(5, 15)), 16'(random_word()), 32'(random_range(0, 3))}, 1'b1);
        end
        // unknown operation
        7: begin
          queue_raw({TAG_HEADER, chance(50) ? 4'h0 : 4'(random_range(3, 15)), TABLE_TX_GAIN, 8'h00, 8'h00, random_word()}, 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b1);
        end
        // register write without port.cfg_tlast
        8: begin
          queue_raw({TAG_HEADER, OP_REGISTER, REG_RAY_COUNT, 16'h0000, 32'd5}, 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b1);
        end
        // register values out of range
        9: begin
          case (random_range(0, 6))
            0: queue_register(REG_RAY_COUNT, 0, 0);
            1: queue_register(REG_RAY_COUNT, 600, 0);
            2: queue_register(REG_RAY_COUNT, 513, 0);
            3: queue_register(REG_RAY_COUNT, 32'h0001_0020, 0);
            4: queue_register(REG_TILE_MASK, 32'h0000_0100 | random_range(0, 255), 0);
            5: queue_register(REG_LANE_MASK, 32'(1) << LANES, 0);
            default: queue_register(REG_CTRL, 32'h8000_0001, 0);
          endcase
        end
        // table write with port.cfg_tlast on the header
        10: begin
          queue_raw(table_header(random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI), random_range(0, 15), 2), 1'b1);
        end
        // wrong tag where data is due: never a header, half word lost
        11: begin
          number = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
          queue_raw(table_header(number, random_range(0, 15), 3), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw(data_beat(56'(random_long())), 1'b0);
          queue_raw({TAG_HEADER, OP_REGISTER, REG_TILE_MASK, 16'h0000, 32'h0000_0000}, chance(50));
          if (cfg_queue[$].last == 1'b0) begin
            queue_raw(data_beat(56'(random_long())), 1'b0);
            queue_raw(data_beat(56'(random_long())), 1'b1);
          end
        end
        default: begin
          queue_register(REG_STATUS_CLEAR, 32'h0000_0010 | random_range(0, 15), 0);
        end
      endcase
    endfunction

    // SCENARIOS
    task power_up();
      wait_ready();
    endtask

    task print_power_window();
      $display("FIGURE power_from_ns %0d", longint'(power_from / 1ns));
      $display("FIGURE power_to_ns %0d", longint'(power_to / 1ns));
    endtask

    task require(bit condition, string what);
      if (!condition) begin
        report_error($sformatf("scenario did not reach: %s", what));
      end
    endtask

    // Full load: 512 rays, 32 clusters, every tile and lane, passes at the port.tick period
    task test_workload();
      int first_tick;
      logic [127:0] words [$];
      int number;
      int address;
      configure(512, 256, 32, 512, 8'hFF, '1);
      first_tick = processed_edge + 8;
      for (int k = 0; k < 6; k++) begin
        tick_schedule[first_tick + TICK_PERIOD * k] = 1;
      end
      for (int k = 0; k < 6; k++) begin
        wait_next_edge(first_tick + TICK_PERIOD * k);
        if (k == 0) begin
          power_from = $realtime;
        end
        wait_next_edge(first_tick + TICK_PERIOD * k + 4);
        if (k > 0) begin
          queue_read_all();
        end
        // gain updates wait in the stream and are taken after the window
        for (int u = 0; u < 3; u++) begin
          number = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
          address = random_range(0, 255);
          image[number][address] = gain_word();
          words.delete();
          words.push_back(image[number][address]);
          queue_words(number, address, words, 0);
        end
      end
      wait_all_done();
      power_to = $realtime;
      // Every pass here closes its last cluster with its last ray
      if (max_pass_cycles != expected_max_pass_cycles ||
          max_pass_cycles != FIRST_READ_DELAY + MAX_RAYS - 1 + CLUSTER_LATENCY) begin
        report_error($sformatf("pass_cycles %0d, expected %0d from W and %0d for a last ray that closes a cluster",
                               max_pass_cycles, expected_max_pass_cycles, FIRST_READ_DELAY + MAX_RAYS - 1 + CLUSTER_LATENCY));
      end
      if (max_tap_latency != expected_max_tap_latency || max_tap_latency != CLUSTER_LATENCY) begin
        report_error($sformatf("tap_latency_cycles %0d, expected %0d from W and %0d for a last ray that closes a cluster",
                               max_tap_latency, expected_max_tap_latency, CLUSTER_LATENCY));
      end
      $display("FIGURE pass_cycles %0d", max_pass_cycles);
      $display("FIGURE tap_latency_cycles %0d", max_tap_latency);
      print_power_window();
      require(tick_counts[TICK_STARTS] == 6 && passes_bad == 0, "six clean passes");
      require(swaps_seen == 5, "five swaps");
      require(words_checked == 5 * 256, "every tap word of five passes checked");
      require(beats_after_window > 0, "a beat taken at the first edge after a window");
    endtask

    // Tables loaded, engine enabled, no pass
    task test_idle();
      configure(64, 16, 8, 64, 8'hFF, '1);
      run_pass("first pass");
      publish("first pass");
      wait_all_done();
      wait_cycles(8);
      power_from = $realtime;
      wait_cycles(2000);
      power_to = $realtime;
      print_power_window();
      queue_register(REG_CTRL, 0, 0);
      wait_cfg_idle();
      expect_tick(TICK_IGNORED, "tick with the engine disabled");
      wait_cycles(30);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      publish("pass after idle");
      publish("pass after idle");
      require(tick_counts[TICK_IGNORED] == 1, "a tick while disabled");
      require(words_checked >= 3 * 8 * 8, "every written tap word of three passes checked");
    endtask

    // Four tiles, two lanes, 240 rays
    task test_partial();
      int first_tick;
      configure(240, 64, 24, 240, 8'h0F, LANES'(2'b11));
      first_tick = processed_edge + 8;
      for (int k = 0; k < 5; k++) begin
        tick_schedule[first_tick + TICK_PERIOD * k] = 1;
      end
      for (int k = 0; k < 5; k++) begin
        wait_next_edge(first_tick + TICK_PERIOD * k);
        if (k == 0) begin
          power_from = $realtime;
        end
        wait_next_edge(first_tick + TICK_PERIOD * k + 4);
        if (k > 0) begin
          queue_read_all();
        end
      end
      wait_all_done();
      power_to = $realtime;
      print_power_window();
      require(tick_counts[TICK_STARTS] == 5 && passes_bad == 0, "five clean passes");
      require(words_checked >= 4 * 8 * 24, "every written tap word of four passes checked");
    endtask

    // Malformed packets, then a packet cut by reset and its leftover beats
    task test_packets();
      int cut_packet;
      configure(64, 16, 6, 64, 8'hFF, '1);
      run_pass("first pass");
      publish("first pass");

      for (int kind = 0; kind <= 12; kind++) begin
        queue_malformed(kind);
        // a good packet after each shows the parser back in step
        make_gains(16);
        queue_table(random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI), random_range(0, 12), 4, 4);
      end
      wait_cfg_idle();
      require(model.status[STATUS_PACKET] == 1'b1, "packet error bit");
      wait_cycles(8);
      clear_status();
      run_pass("pass after malformed packets");
      publish("pass after malformed packets");

      for (int k = 0; k < 24; k++) begin
        if (chance(50)) begin
          queue_malformed(random_range(0, 12));
        end else begin
          make_gains(16);
          queue_table(random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI), random_range(0, 15), random_range(1, 4), 4);
        end
      end
      wait_cfg_idle();
      wait_cycles(8);
      clear_status();
      run_pass("pass after random packets");
      publish("pass after random packets");

      // reset cuts a ray table packet; its remaining beats follow at edge 7
      make_rays(64, 16);
      cut_packet = packet_count;
      queue_packet(TABLE_RAY_EVEN, 0, 32);
      while (!packet_beats.exists(cut_packet) || packet_beats[cut_packet] < 21) begin
        @(cycle_done);
      end
      // no gap, so the leftover beat is offered at edge 7
      cfg_gap_percent = 0;
      reset_engine(random_range(8, 12), 7);
      wait_ready();
      cfg_gap_percent = 25;
      wait_cfg_idle();
      require(offers_refused_at_7 > 0 && beats_taken_at_8 > 0, "leftover beat refused at edge 7 and taken at edge 8");
      require(model.status[STATUS_PACKET] == 1'b1, "leftover data beats flagged");
      wait_cycles(8);
      clear_status();
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      expect_tick(TICK_REFUSED, "tick before the ray tables are rewritten");
      wait_cycles(8);
      clear_status();
      queue_table(TABLE_RAY_EVEN, 0, 32, 256);
      wait_cfg_idle();
      expect_tick(TICK_REFUSED, "tick with only the even ray table rewritten");
      wait_cycles(8);
      queue_table(TABLE_RAY_ODD, 0, 32, 256);
      queue_register(REG_RAY_COUNT, 64, 0);
      wait_cfg_idle();
      run_pass("first pass after reset");
      publish("first pass after reset");
      // Six clusters write 48 of the 256 words, so each publish checks 48
      require(words_published >= 4 * 8 * 6, "every written tap word of four publishes checked");
    endtask

    // Ticks in a pass and in an open packet, beats around the pass edges, enable at T-1
    task test_collide();
      int tick_edge;
      int length;
      int target;
      logic [127:0] words [$];
      configure(96, 32, 10, 96, 8'hFF, '1);
      run_pass("first pass");
      length = last_pass_cycles;
      publish("first pass");

      // overrun ticks, and a port.tick at the window's last edge
      wait_cfg_idle();
      tick_edge = processed_edge + 4;
      tick_schedule[tick_edge] = 1;
      tick_schedule[tick_edge + 1] = 1;
      tick_schedule[tick_edge + 2] = 1;
      tick_schedule[tick_edge + random_range(3, length - 2)] = 1;
      tick_schedule[tick_edge + length - 1] = 1;
      tick_schedule[tick_edge + length] = 1;
      tick_schedule[tick_edge + 2 * length - 1] = 1;
      burst_reads(tick_edge - 2, tick_edge + 5);
      wait_next_edge(tick_edge + 4);
      queue_read_all();
      wait_passes_done();
      wait_reads_done();
      require(tick_counts[TICK_OVERRUN] >= 5, "overrun ticks");
      require(ticks_at_window_end > 0, "a tick at the edge the window closes");
      wait_cycles(8);
      clear_status();

      // a packet open across a port.tick keeps its half word
      cfg_gap_percent = 0;
      make_gains(32);
      target = packet_count;
      queue_packet(TABLE_TX_GAIN, 0, 24);
      while (!packet_data_beats.exists(target) || packet_data_beats[target] < 7 || packet_data_beats[target] % 2 == 0) begin
        @(cycle_done);
      end
      tick_schedule[processed_edge + 1] = 1;
      wait_cycles(4);
      wait_passes_done();
      wait_cfg_idle();
      make_rays(96, 32);
      target = packet_count;
      queue_packet(TABLE_RAY_ODD, 0, 48);
      while (!packet_data_beats.exists(target) || packet_data_beats[target] < 11 || packet_data_beats[target] % 2 == 0) begin
        @(cycle_done);
      end
      tick_schedule[processed_edge + 1] = 1;
      wait_cycles(4);
      wait_passes_done();
      wait_cfg_idle();
      require(half_words_across_pass >= 2, "a half word held across a pass");
      require(ticks_in_open_packet >= 2, "ticks with a packet open");
      publish("pass after open packets");

      // beats offered in every cycle while passes run
      for (int k = 0; k < 80; k++) begin
        case (random_range(0, 5))
          0: queue_register(REG_TILE_MASK, random_word() & 32'hFF, 0);
          1: queue_register(REG_LANE_MASK, random_word() & ((32'(1) << LANES) - 1), 0);
          // counts that end on a planned cluster end keep the passes clean
          2: queue_register(REG_RAY_COUNT, clean_count(72, 96), 0);
          default: begin
            target = random_range(TABLE_TX_GAIN, TABLE_RX_GAIN_HI);
            image[target][random_range(0, 31)] = gain_word();
            queue_table(target, random_range(0, 31), random_range(1, 2), 2);
          end
        endcase
      end
      tick_edge = processed_edge + 10;
      for (int k = 0; k < 6; k++) begin
        tick_schedule[tick_edge + 180 * k] = 1;
        burst_reads(tick_edge + 180 * k - 2, tick_edge + 180 * k + 5);
      end
      for (int k = 1; k < 6; k++) begin
        wait_next_edge(tick_edge + 180 * k + 6);
        queue_read_all();
      end
      wait_passes_done();
      wait_reads_done();
      cfg_gap_percent = 25;
      require(beats_at_tick > 0 && beats_after_tick > 0, "beats taken at T and T+1");
      require(beats_after_window > 2, "beats taken at the first edge after windows");
      require(reads_at_swap > 0 && reads_before_swap > 0, "reads around a swap");
      wait_cfg_idle();
      queue_register(REG_RAY_COUNT, 96, 0);
      queue_register(REG_TILE_MASK, 8'hFF, 0);
      queue_register(REG_LANE_MASK, 32'hF, 0);
      wait_cfg_idle();
      wait_cycles(8);
      clear_status();

      // enable written at T-1 decides the port.tick at T
      for (int k = 0; k < 2; k++) begin
        wait_cfg_idle();
        tick_edge = processed_edge + 3;
        tick_schedule[tick_edge + 1] = 1;
        wait_next_edge(tick_edge);
        queue_register(REG_CTRL, k, 1);
        wait_next_edge(tick_edge + 3);
        if (last_tick_edge != tick_edge + 1) begin
          report_error("enable test tick was not judged");
        end else if (last_tick_result != (k == 0 ? TICK_IGNORED : TICK_STARTS)) begin
          report_error($sformatf("enable %0d written at T-1: model judged %s", k, last_tick_result.name()));
        end
        wait_passes_done();
      end
      publish("pass after enable tests");
    endtask

    function int clean_count(int low, int high);
      int choices [$];
      for (int r = low; r <= high; r++) begin
        if (plan_end[r - 1] || r == high) begin
          choices.push_back(r);
        end
      end
      return choices[random_range(0, choices.size() - 1)];
    endfunction

    // Early ends, a last ray that cannot close, 33 clusters, one-ray pass
    task test_clusters();
      int early_ray;
      int last_end;
      int swaps_before;
      configure(64, 16, 6, 64, 8'hFF, '1);
      run_pass("first pass");
      publish("first pass");

      // an end three rays after a counted end is dropped
      early_ray = -1;
      for (int r = 8; r < 50; r++) begin
        if (plan_end[r] && early_ray < 0) begin
          early_ray = r + 3;
        end
      end
      set_cluster_end(early_ray, 1'b1);
      run_pass("pass with an early cluster end");
      require(model.status[STATUS_CLUSTER] == 1'b1 && !model.last_pass_clean, "early end marks the pass bad");
      set_cluster_end(early_ray, 1'b0);
      swaps_before = swaps_seen;
      publish("idle taps kept after a bad pass");
      require(swaps_seen == swaps_before, "no swap after the bad pass");
      publish("clean pass after a bad one");
      wait_cycles(8);
      clear_status();

      // the last ray within eight of the last counted end cannot close
      last_end = -1;
      for (int r = 0; r < 56; r++) begin
        if (plan_end[r]) begin
          last_end = r;
        end
      end
      queue_register(REG_RAY_COUNT, last_end + 1 + random_range(1, 7), 0);
      run_pass("pass whose last ray cannot close");
      require(!model.last_pass_clean, "open last cluster marks the pass bad");
      queue_register(REG_RAY_COUNT, 64, 0);
      swaps_before = swaps_seen;
      publish("idle taps kept after an open last cluster");
      require(swaps_seen == swaps_before, "no swap after the open last cluster");
      publish("clean pass after an open last cluster");
      wait_cycles(8);
      clear_status();

      // 33 clusters of eight rays: the 33rd is left over but still advanced
      for (int r = 0; r < 264; r++) begin
        plan_end[r] = r % 8 == 7;
      end
      make_rays(264, 16);
      queue_rays(264, 256);
      queue_register(REG_RAY_COUNT, 264, 0);
      wait_cfg_idle();
      run_pass("pass of 33 clusters");
      require(!model.last_pass_clean && model.last_pass_clusters == 6'd32, "33rd cluster left over");

      // 64 left-over rays: the last ray leaves the pipeline after the last tap write
      for (int r = 264; r < 320; r++) begin
        plan_end[r] = r % 8 == 7;
        set_ray(r, ray_word(random_word(), random_word(), amplitude_value(), 8'(random_range(0, 15)),
                            8'(random_range(0, 15)), plan_end[r]));
      end
      queue_table(TABLE_RAY_EVEN, 132, 28, 256);
      queue_table(TABLE_RAY_ODD, 132, 28, 256);
      queue_register(REG_RAY_COUNT, 320, 0);
      wait_cfg_idle();
      run_pass("pass of 40 clusters");
      require(!model.last_pass_clean && model.last_pass_clusters == 6'd32 && pass_last_end == 255 &&
              last_pass_cycles == FIRST_READ_DELAY + 319 + PIPELINE_EXIT, "window closed by the last left-over ray");
      queue_register(REG_RAY_COUNT, 264, 0);
      wait_cfg_idle();
      set_cluster_end(7, 1'b0);
      swaps_before = swaps_seen;
      publish("idle taps kept after 33 clusters");
      require(swaps_seen == swaps_before, "no swap after 33 clusters");
      require(model.last_pass_clean, "pass of 32 clusters clean");
      publish("pass of 32 clusters after 33");
      wait_cycles(8);
      clear_status();

      // a pass of one ray
      queue_register(REG_RAY_COUNT, 1, 0);
      run_pass("pass of one ray");
      publish("pass of one ray");
      require(expected_clusters == 6'd1, "one cluster published");
      require(words_checked >= 3 * 256, "tap words checked");
    endtask

    // Reset alone in mid-traffic and the first accesses after it
    task test_reset();
      int tick_edge;
      int cut_packet;
      configure(80, 16, 8, 80, 8'hFF, '1);
      run_pass("first pass");
      publish("first pass");

      // reset in the middle of a pass, reads in flight, a packet waiting
      wait_cfg_idle();
      tick_edge = processed_edge + 3;
      tick_schedule[tick_edge] = 1;
      wait_next_edge(tick_edge + 4);
      make_gains(16);
      queue_table(TABLE_TX_GAIN, 0, 16, 256);
      queue_read_all();
      wait_cycles(random_range(10, 60));
      reset_engine(random_range(8, 12), 7);
      read_burst[rise_edge + READY_EDGE - 2] = 1;
      read_burst[rise_edge + READY_EDGE - 1] = 1;
      tick_schedule[rise_edge + READY_EDGE - 2] = 1;
      tick_schedule[rise_edge + READY_EDGE - 1] = 1;
      wait_ready();
      wait_cfg_idle();
      wait_reads_done();
      wait_passes_done();
      require(resets_in_pass == 1, "reset inside a pass");
      require(offers_refused_at_7 > 0 && beats_taken_at_8 > 0, "beat refused at edge 7 and taken at edge 8");
      require(reads_refused_at_7 > 0 && reads_taken_at_8 > 0, "read refused at edge 7 and taken at edge 8");
      queue_register(REG_CTRL, 1, 0);
      queue_register(REG_RAY_COUNT, 80, 0);
      wait_cfg_idle();
      expect_tick(TICK_REFUSED, "tick after a reset in a pass");
      wait_cycles(8);
      clear_status();
      queue_table(TABLE_RAY_ODD, 0, 40, 256);
      wait_cfg_idle();
      expect_tick(TICK_REFUSED, "tick with only the odd ray table rewritten");
      queue_table(TABLE_RAY_EVEN, 0, 40, 256);
      wait_cfg_idle();
      ray_tables_stale = 0;
      run_pass("first pass after reset");
      publish("first pass after reset");
      wait_cycles(8);
      clear_status();

      // reset while a ray table packet is half sent, its data beat held through reset
      make_rays(80, 16);
      cut_packet = packet_count;
      queue_packet(TABLE_RAY_ODD, 0, 40);
      while (!packet_beats.exists(cut_packet) || packet_beats[cut_packet] < 30) begin
        @(cycle_done);
      end
      reset_engine(random_range(8, 12), random_range(1, 8));
      wait_ready();
      wait_cfg_idle();
      wait_cycles(8);
      clear_status();
      queue_register(REG_CTRL, 1, 0);
      queue_register(REG_RAY_COUNT, 80, 0);
      reload_rays(80);
      run_pass("pass after a reset between passes");
      publish("pass after a reset between passes");

      // reset between a port.tick and its swap
      wait_cfg_idle();
      tick_edge = processed_edge + 3;
      tick_schedule[tick_edge] = 1;
      burst_reads(tick_edge, tick_edge + 2);
      wait_next_edge(tick_edge + 1);
      reset_engine(8, random_range(1, 8));
      wait_ready();
      wait_cfg_idle();
      wait_reads_done();
      queue_register(REG_CTRL, 1, 0);
      queue_register(REG_RAY_COUNT, 80, 0);
      reload_rays(80);
      run_pass("pass after a reset before the swap");
      publish("pass after a reset before the swap");
      require(resets_applied == 3, "three resets after power-up");
      // Eight clusters write 64 of the 256 words, so each publish checks 64
      require(words_published >= 4 * 8 * 8, "every written tap word of four publishes checked");

      // configuration beats offered through the fall of rst_n
      reset_handshake_cases();
    endtask

    // CONFIGURATION BEATS ACROSS A RESET
    // One ray of steady phase at bins 0 and real receive gains of full scale,
    // so that every tap follows the transmit gain word at bin 0
    function void handshake_tables();
      for (int r = 0; r < 2; r++) begin
        set_ray(r, ray_word(random_word(), 32'h0, 16'hFFFF, 8'h00, 8'h00, 1'b1));
      end
      for (int k = 0; k < 4; k++) begin
        image[TABLE_RX_GAIN_LO][0][24 * k +: 24] = {12'h000, chance(50) ? 12'h7FF : 12'h801};
        image[TABLE_RX_GAIN_HI][0][24 * k +: 24] = {12'h000, chance(50) ? 12'h7FF : 12'h801};
      end
      image[TABLE_TX_GAIN][0] = gain_word();
    endfunction

    function string from_fall(int relative);
      return relative < 0 ? $sformatf("F-%0d", -relative) : $sformatf("F+%0d", relative);
    endfunction

    // Lanes whose tap differs between two tile words
    function int lanes_changed(logic [127:0] earlier, logic [127:0] later);
      int count;
      count = 0;
      for (int k = 0; k < LANES; k++) begin
        if (later[32 * k +: 32] !== earlier[32 * k +: 32]) begin
          count++;
        end
      end
      return count;
    endfunction

    // A one-word transmit gain packet whose beats are offered back to back
    // while rst_n falls, F being the first edge that samples it low. Outside a
    // pass its last beat is first offered at F+offset. In a pass the header is
    // taken with the tick at T, the last beat waits on the window, and F is
    // W-2. The master is not reset, so a beat not taken stays offered.
    task handshake_case(string name, int offset, bit in_pass, output int taken_relative);
      logic [127:0] words [$];
      logic [127:0] new_word;
      logic [127:0] old_taps;
      logic [127:0] new_taps;
      int tile;
      int fall;
      int tick_edge;
      int taken;
      int first_after;
      int changed;
      bit in_time;
      string beats_taken;

      // old word published from one tile
      // One tile only, so that a word left unwritten costs one tap error and
      // not eight, and every case still reports within the error limit.
      tile = random_range(0, TILES - 1);
      image[TABLE_TX_GAIN][0] = gain_word();
      queue_table(TABLE_TX_GAIN, 0, 1, 1);
      queue_register(REG_TILE_MASK, 32'(1) << tile, 0);
      run_pass($sformatf("%s: pass with the old word", name));
      publish($sformatf("%s: pass with the old word", name));
      old_taps = read_words[{5'd0, 3'(tile)}];
      require(!$isunknown(old_taps), $sformatf("%s: taps of the old word read", name));

      // new word in every field
      new_word = image[TABLE_TX_GAIN][0];
      for (int k = 0; k < 8; k++) begin
        new_word[12 * k +: 12] = new_word[12 * k +: 12] + 12'h400;
      end
      words.push_back(new_word);
      watched_packet = packet_count;
      watched_edges.delete();
      cfg_through_reset = 1;
      if (in_pass) begin
        tick_edge = processed_edge + 4;
        tick_schedule[tick_edge] = 1;
        cfg_hold_until = tick_edge;
      end else begin
        fall = processed_edge + 6;
        cfg_hold_until = fall + offset - 2;
      end
      queue_words(TABLE_TX_GAIN, 0, words, 1);
      if (in_pass) begin
        wait_next_edge(tick_edge + 3);
        require(last_tick_edge == tick_edge && last_tick_result == TICK_STARTS,
                $sformatf("%s: tick at %0d starts a pass", name, tick_edge));
        require(watched_edges.size() == 2 && watched_edges[0] == tick_edge && watched_edges[1] == tick_edge + 1,
                $sformatf("%s: header taken at T and low beat at T+1", name));
        fall = pass_window_end - 2;
      end

      // reset
      wait_next_edge(fall);
      reset_engine(9, READY_EDGE);
      require(fall_edge == fall, $sformatf("%s: rst_n first sampled low at %0d, planned %0d", name, fall_edge, fall));
      wait_ready();
      wait_cfg_idle();
      cfg_through_reset = 0;
      watched_packet = -1;

      // where the last beat was taken
      taken = watched_edges.size() == 3 ? watched_edges[2] : -1;
      in_time = taken >= 0 && taken < rise_edge;
      taken_relative = taken - fall;
      first_after = -1;
      foreach (watched_edges[i]) begin
        if (first_after < 0 && watched_edges[i] >= rise_edge) begin
          first_after = watched_edges[i];
        end
      end
      beats_taken = "";
      foreach (watched_edges[i]) begin
        beats_taken = {beats_taken, " ", from_fall(watched_edges[i] - fall)};
      end
      $display("reset handshake %s: F %0d, W %s, cfg_tready at F to F+4 %b%b%b%b%b, beats taken at%s, last beat %s", name,
               fall, in_pass ? from_fall(pass_window_end - fall) : "none", ramp_ready[0], ramp_ready[1], ramp_ready[2],
               ramp_ready[3], ramp_ready[4], beats_taken,
               in_time ? "taken before the reset" : $sformatf("taken at edge %0d after the reset", taken - rise_edge + 1));
      require(watched_edges.size() == 3, $sformatf("%s: every beat of the packet taken", name));
      require(ramp_ready[3] === 1'b0 && ramp_ready[4] === 1'b0, $sformatf("%s: cfg_tready sampled 0 at F+3 and F+4", name));
      if (in_pass) begin
        require(pass_window_end == fall + 2 && ramp_ready[0] === 1'b0 && ramp_ready[1] === 1'b0 && ramp_ready[2] === 1'b0,
                $sformatf("%s: window open through W = F+2", name));
      end
      if (!in_time) begin
        require(first_after == rise_edge + READY_EDGE - 1,
                $sformatf("%s: leftover beat taken at edge %0d after the reset, expected %0d", name,
                          first_after - rise_edge + 1, READY_EDGE));
        require(port.cfg_status[STATUS_PACKET] === 1'b1, $sformatf("%s: leftover beat sets cfg_status[0]", name));
        clear_status();
      end

      // one-ray pass after the reset, published
      queue_table(TABLE_RAY_EVEN, 0, 1, 1);
      queue_table(TABLE_RAY_ODD, 0, 1, 1);
      queue_register(REG_RAY_COUNT, 1, 0);
      queue_register(REG_TILE_MASK, 32'(1) << tile, 0);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      ray_tables_stale = 0;
      run_pass($sformatf("%s: pass after the reset", name));
      publish($sformatf("%s: pass after the reset", name));
      new_taps = read_words[{5'd0, 3'(tile)}];
      changed = lanes_changed(old_taps, new_taps);
      if (in_time) begin
        require(changed == LANES, $sformatf("%s: last beat taken at %s, so every lane of tile %0d uses the new transmit gain word (%0d of %0d changed)",
                                            name, from_fall(taken - fall), tile, changed, LANES));
      end else begin
        require(changed == 0, $sformatf("%s: last beat not taken before the reset, so tile %0d keeps the old transmit gain word (%0d of %0d lanes changed)",
                                        name, tile, changed, LANES));
      end
    endtask

    // Configuration beats offered through the fall of rst_n, the last beat of a
    // table word at each of F to F+4 and at the end of a pass window. The
    // reset test ends with these cases; reset_handshake runs them alone.
    task reset_handshake_cases();
      int taken [6];
      int resets_before;
      int in_pass_before;
      int mismatches_before;
      resets_before = resets_applied;
      in_pass_before = resets_in_pass;
      mismatches_before = tap_mismatches;
      handshake_tables();
      queue_rays(2, 1);
      queue_gains(1, 1);
      queue_register(REG_RAY_COUNT, 1, 0);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      for (int offset = 0; offset <= 4; offset++) begin
        handshake_case($sformatf("F+%0d", offset), offset, 0, taken[offset]);
      end
      handshake_case("window", 0, 1, taken[5]);
      $display("reset handshake: last beats taken at %s %s %s %s %s, in the window case at %s", from_fall(taken[0]),
               from_fall(taken[1]), from_fall(taken[2]), from_fall(taken[3]), from_fall(taken[4]), from_fall(taken[5]));
      require(resets_applied - resets_before == 6 && resets_in_pass - in_pass_before == 1,
              "six resets, one in a pass window");
      require(tap_mismatches == mismatches_before, "every tap word read after a reset as the model gives");
    endtask

    task test_reset_handshake();
      reset_handshake_cases();
    endtask

    // SATURATION BOUNDS
    // Tap values at, just inside and just beyond both saturation bounds, one per tile and cluster
    function void bound_targets(output int targets [BOUND_CLUSTERS * TILES]);
      int count;
      count = 0;
      targets[count++] = 32767;
      targets[count++] = 32768;
      for (int k = 0; k < 15; k++) begin
        targets[count++] = 32767 - (1 << k);
      end
      targets[count++] = -32768;
      targets[count++] = -32769;
      for (int k = 0; k < 15; k++) begin
        targets[count++] = -32768 + (1 << k);
      end
      // With four lanes, tiles of even number take in-phase taps, so repeats land on the other part
      targets[count++] = 32768;
      targets[count++] = 32767;
      targets[count++] = -32768;
      targets[count++] = -32769;
      targets[count++] = 32765;
      targets[count++] = 32766;
      targets[count++] = -32767;
      targets[count++] = -32766;
      targets[count++] = 32736;
      targets[count++] = -32737;
      targets[count++] = 32769;
      targets[count++] = -32770;
      targets[count++] = 33000;
      targets[count++] = -33000;
    endfunction

    // Real receive gain g turned by the quadrant of the phasor, so that R_I is about g times the phasor size
    function logic [23:0] turned_gain(int quadrant, int gain);
      case (quadrant)
        0: return {12'h000, 12'(gain)};
        1: return {12'(-gain), 12'h000};
        2: return {12'h000, 12'(-gain)};
        default: return {12'(gain), 12'h000};
      endcase
    endfunction

    // Accumulator of one lane part over the bulk rays and the trimming ray
    function logic [39:0] bound_sum(logic [31:0] scaled, logic [23:0] bulk, logic [23:0] trim, logic [23:0] transmit,
                                    bit quadrature);
      logic [61:0] lane;
      logic [39:0] acc;
      lane = lane_product(rx_product(scaled, bulk), transmit);
      acc = '0;
      for (int r = 0; r < BOUND_BULK_RAYS; r++) begin
        acc = acc + (quadrature ? {{9{lane[61]}}, lane[61:31]} : {{9{lane[30]}}, lane[30:0]});
      end
      lane = lane_product(rx_product(scaled, trim), transmit);
      acc = acc + (quadrature ? {{9{lane[61]}}, lane[61:31]} : {{9{lane[30]}}, lane[30:0]});
      return acc;
    endfunction

    // Nearest integer, ties to even, before saturation
    function longint rounded_whole(logic [39:0] acc);
      longint whole;
      whole = longint'($signed(acc)) >>> 15;
      if (acc[14:0] > 15'd16384 || (acc[14:0] == 15'd16384 && whole[0])) begin
        whole = whole + 1;
      end
      return whole;
    endfunction

    // Clusters of sixteen equal rays and a trimming ray; tile t aims lane (t + c) % LANES of cluster c
    function void make_bound_rays(ref int targets [BOUND_CLUSTERS * TILES], output int found);
      logic [31:0] scaled;
      logic [23:0] transmit;
      logic [23:0] bulk;
      logic [23:0] trim;
      logic [39:0] acc;
      int quadrant;
      int lane;
      int bulk_gain;
      int trim_gain;
      int target;
      int expected;
      bit quadrature;
      bit hit;
      real per_gain;

      found = 0;
      for (int c = 0; c < BOUND_CLUSTERS; c++) begin
        quadrant = c % 4;
        scaled = scale_phasor(cordic_phasor(32'(quadrant) << 30), 16'hFFFF);
        image[TABLE_TX_GAIN][64 + c] = '0;
        for (int k = 0; k < LANES; k++) begin
          image[TABLE_TX_GAIN][64 + c][24 * k +: 24] = (k + c) % 2 == 1 ? {12'h7FF, 12'h000} : {12'h000, 12'h7FF};
        end
        image[TABLE_RX_GAIN_LO][72 + c] = '0;
        image[TABLE_RX_GAIN_HI][72 + c] = '0;
        image[TABLE_RX_GAIN_LO][80 + c] = '0;
        image[TABLE_RX_GAIN_HI][80 + c] = '0;
        for (int t = 0; t < TILES; t++) begin
          target = targets[c * TILES + t];
          lane = (t + c) % LANES;
          quadrature = (lane + c) % 2 == 1;
          transmit = image[TABLE_TX_GAIN][64 + c][24 * lane +: 24];
          // bulk gain from the phasor size (about 32729), then search the trimming gain outward from zero
          per_gain = real'(BOUND_BULK_RAYS) * 32729.0 * 2047.0 / 2048.0 / 32768.0;
          hit = 0;
          for (int step = 0; step < 7 && !hit; step++) begin
            bulk_gain = int'(real'(target) / per_gain) + (step % 2 == 1 ? (step + 1) / 2 : -(step / 2));
            if (bulk_gain > 2047) begin
              bulk_gain = 2047;
            end
            if (bulk_gain < -2047) begin
              bulk_gain = -2047;
            end
            bulk = turned_gain(quadrant, bulk_gain);
            for (int m = 0; m < 4095 && !hit; m++) begin
              trim_gain = m % 2 == 1 ? (m + 1) / 2 : -(m / 2);
              trim = turned_gain(quadrant, trim_gain);
              acc = bound_sum(scaled, bulk, trim, transmit, quadrature);
              hit = rounded_whole(acc) == longint'(target);
            end
          end
          if (!hit) begin
            report_error($sformatf("no gains found for a tap of %0d in cluster %0d tile %0d", target, c, t));
            continue;
          end
          // the model's rounding must give the bound or the value itself
          expected = target > 32767 ? 32767 : target < -32767 ? -32767 : target;
          if (round_tap(acc) !== 16'(expected)) begin
            report_error($sformatf("model rounds %0d to %0d, expected %0d", target, $signed(round_tap(acc)), expected));
            continue;
          end
          found++;
          if (t < 4) begin
            image[TABLE_RX_GAIN_LO][72 + c][24 * t +: 24] = bulk;
            image[TABLE_RX_GAIN_LO][80 + c][24 * t +: 24] = trim;
          end else begin
            image[TABLE_RX_GAIN_HI][72 + c][24 * (t - 4) +: 24] = bulk;
            image[TABLE_RX_GAIN_HI][80 + c][24 * (t - 4) +: 24] = trim;
          end
          if (trace) begin
            $display("trace: bound cluster %0d tile %0d lane %0d %s tap %0d, gains %0d and %0d", c, t, lane,
                     quadrature ? "Q" : "I", target, bulk_gain, trim_gain);
          end
        end
        for (int r = 0; r <= BOUND_BULK_RAYS; r++) begin
          set_ray(c * (BOUND_BULK_RAYS + 1) + r, ray_word(32'(quadrant) << 30, 32'h0, 16'hFFFF, 8'(64 + c),
                                                          8'(r == BOUND_BULK_RAYS ? 80 + c : 72 + c),
                                                          r == BOUND_BULK_RAYS));
        end
      end
    endfunction

    // Count the aimed taps of the last pass that the model holds as planned
    function int bound_taps_held(ref int targets [BOUND_CLUSTERS * TILES]);
      logic [127:0] word;
      int lane;
      int expected;
      int held;
      bit quadrature;
      held = 0;
      for (int c = 0; c < BOUND_CLUSTERS; c++) begin
        for (int t = 0; t < TILES; t++) begin
          word = model.tap_buffer[pass_active_bank][{c[4:0], t[2:0]}];
          lane = (t + c) % LANES;
          quadrature = (lane + c) % 2 == 1;
          expected = targets[c * TILES + t];
          expected = expected > 32767 ? 32767 : expected < -32767 ? -32767 : expected;
          if (model.tap_known[pass_active_bank][{c[4:0], t[2:0]}] &&
              word[32 * lane + (quadrature ? 16 : 0) +: 16] === 16'(expected)) begin
            held++;
          end
        end
      end
      return held;
    endfunction

    // Largest and smallest passes, rounding ties, saturation, masks and counts written at T and T+1
    task test_extremes();
      int position;
      int odd_ties;
      int even_ties;
      int attempts;
      int ray;
      logic [31:0] phase;
      logic [15:0] amplitude;
      logic [23:0] receive;
      logic [23:0] transmit;
      logic [35:0] product;
      logic [61:0] lane;
      logic signed [17:0] real_part;
      int zeros;
      int tick_edge;
      int counts [3];
      int clusters;
      int lengths [32];
      int targets [BOUND_CLUSTERS * TILES];
      int found;

      for (int r = 0; r < 512; r++) begin
        plan_end[r] = 0;
      end
      make_gains(64);
      // one-ray first cluster
      set_ray(0, ray_word(random_word(), random_word(), amplitude_value(), 8'(random_range(0, 63)), 8'(random_range(0, 63)), 1'b1));
      position = 1;

      // eight clusters, each one ray whose tile 0 lane 0 in-phase tap is a rounding tie
      odd_ties = 0;
      even_ties = 0;
      attempts = 0;
      while (odd_ties + even_ties < 8 && attempts < 20000) begin
        attempts++;
        phase = random_word();
        amplitude = 16'(random_word()) | 16'h8000;
        receive = {gain_value(), gain_value()};
        product = rx_product(scale_phasor(cordic_phasor(phase), amplitude), receive);
        real_part = product[17:0];
        if (real_part == 0) begin
          continue;
        end
        zeros = 0;
        while (real_part[zeros] == 1'b0) begin
          zeros++;
        end
        if (zeros < 3 || zeros > 14) begin
          continue;
        end
        transmit = {12'h000, zeros == 3 ? 12'h800 : 12'(1 << (14 - zeros))};
        lane = lane_product(product, transmit);
        if (lane[14:0] != 15'h4000) begin
          report_error("tie construction failed against the model's lane product");
          break;
        end
        if (lane[15] ? odd_ties >= 4 : even_ties >= 4) begin
          continue;
        end
        if (lane[15]) begin
          odd_ties++;
        end else begin
          even_ties++;
        end
        ray = position;
        image[TABLE_RX_GAIN_LO][8 + odd_ties + even_ties][23:0] = receive;
        image[TABLE_TX_GAIN][8 + odd_ties + even_ties][23:0] = transmit;
        set_ray(ray, ray_word(phase, 32'h0, amplitude, 8'(8 + odd_ties + even_ties), 8'(8 + odd_ties + even_ties), 1'b0));
        for (int k = 1; k < 8; k++) begin
          set_ray(ray + k, ray_word(random_word(), random_word(), 16'h0000, 8'(random_range(0, 63)), 8'(random_range(0, 63)), k == 7));
        end
        position += 8;
      end
      require(odd_ties == 4 && even_ties == 4, "rounding ties to both parities");

      // two clusters of 32 equal rays that saturate, one positive, one negative
      for (int k = 0; k < 4; k++) begin
        image[TABLE_RX_GAIN_LO][21][24 * k +: 24] = {12'h000, 12'h7FF};
        image[TABLE_RX_GAIN_HI][21][24 * k +: 24] = {12'h000, 12'h7FF};
      end
      image[TABLE_TX_GAIN][20][95:0] = {12'h800, 12'h000, 12'h7FF, 12'h000, 12'h000, 12'h800, 12'h000, 12'h7FF};
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 32; k++) begin
          set_ray(position, ray_word(c == 0 ? 32'h0000_0000 : 32'h8000_0000, 32'h0, 16'hFFFF, 8'd20, 8'd21, k == 31));
          position++;
        end
      end

      // random clusters up to 31, then a last cluster of eight closed by the last ray
      clusters = 31 - (1 + odd_ties + even_ties + 2);
      for (int c = 0; c < clusters; c++) begin
        lengths[c] = MIN_CLUSTER_RAYS;
      end
      for (int spare = 504 - position - MIN_CLUSTER_RAYS * clusters; spare > 0; spare--) begin
        lengths[random_range(0, clusters - 1)]++;
      end
      for (int c = 0; c < clusters; c++) begin
        for (int k = 0; k < lengths[c]; k++) begin
          set_ray(position + k, ray_word(random_word(), random_word(), amplitude_value(), 8'(random_range(0, 63)),
                                         8'(random_range(0, 63)), k == lengths[c] - 1));
        end
        position += lengths[c];
      end
      for (int k = 0; k < 8; k++) begin
        set_ray(504 + k, ray_word(random_word(), random_word(), amplitude_value(), 8'(random_range(0, 63)),
                                  8'(random_range(0, 63)), 1'b0));
      end
      queue_rays(512, 256);
      queue_gains(64, 256);
      queue_register(REG_RAY_COUNT, 512, 0);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      run_pass("pass of 512 rays");
      require(model.last_pass_clean && model.last_pass_clusters == 6'd32, "512 rays in 32 clean clusters");
      publish("pass of 512 rays");

      // ray count written at T, lane mask at T+1, tile mask just before
      counts[0] = 1;
      counts[1] = 512;
      counts[2] = random_range(2, 511);
      for (int k = 0; k < 3; k++) begin
        wait_cfg_idle();
        tick_edge = processed_edge + 3;
        queue_register(REG_TILE_MASK, k == 0 ? 32'h00 : random_word() & 32'hFF, 1);
        tick_schedule[tick_edge] = 1;
        wait_next_edge(tick_edge);
        queue_register(REG_RAY_COUNT, counts[k], 1);
        wait_next_edge(tick_edge + 1);
        queue_register(REG_LANE_MASK, random_word() & ((32'(1) << LANES) - 1), 1);
        wait_next_edge(tick_edge + 4);
        queue_read_all();
        wait_passes_done();
        wait_reads_done();
      end
      require(beats_at_tick >= 3 && beats_after_tick >= 3, "registers written at T and T+1");
      queue_register(REG_TILE_MASK, 32'hFF, 0);
      queue_register(REG_LANE_MASK, 32'hF, 0);
      queue_register(REG_RAY_COUNT, 512, 0);
      wait_cfg_idle();
      publish("pass after mask changes");
      publish("pass of 512 rays again");

      // taps at and around both saturation bounds, in-phase and quadrature, in every lane
      bound_targets(targets);
      make_bound_rays(targets, found);
      require(found == BOUND_CLUSTERS * TILES, "gains for every boundary tap");
      queue_rays(BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 256);
      queue_table(TABLE_TX_GAIN, 64, 24, 256);
      queue_table(TABLE_RX_GAIN_LO, 64, 24, 256);
      queue_table(TABLE_RX_GAIN_HI, 64, 24, 256);
      queue_register(REG_RAY_COUNT, BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 0);
      wait_cfg_idle();
      run_pass("pass of boundary taps");
      require(model.last_pass_clean && model.last_pass_clusters == 6'(BOUND_CLUSTERS), "boundary pass clean");
      require(bound_taps_held(targets) == BOUND_CLUSTERS * TILES, "every boundary tap in the model's tap words");
      publish("pass of boundary taps");
      test_most_negative();
      require(words_checked >= 6 * 256, "tap words checked");
    endtask

    // MOST NEGATIVE TAPS
    // Every tile aims all its lanes at one value in each cluster, in-phase in
    // the lanes whose transmit gain is real and quadrature in the others, which
    // swap from one cluster to the next. Clusters 0 and 1 round to -32768,
    // clusters 2 and 3 to -32769, so each reaches both parts of every lane of
    // every tile. Clusters 4 and 5 take -32768 + 2^k for k from 1 to 14, and
    // 32767 and 32768.
    function void most_negative_targets(output int targets [BOUND_CLUSTERS * TILES]);
      for (int t = 0; t < TILES; t++) begin
        targets[t] = -32768;
        targets[TILES + t] = -32768;
        targets[2 * TILES + t] = -32769;
        targets[3 * TILES + t] = -32769;
        targets[4 * TILES + t] = -32768 + (1 << (t + 1));
        targets[5 * TILES + t] = t < 6 ? -32768 + (1 << (t + 9)) : 32761 + t;
      end
    endfunction

    // Fields of the last pass whose rounding, before saturation, gives the
    // cluster's value, and which the model holds as 16'h8001
    function int most_negative_fields(int cluster, int value);
      logic [127:0] word;
      logic [31:0] scaled;
      logic [23:0] bulk;
      logic [23:0] trim;
      logic [23:0] transmit;
      logic [39:0] acc;
      bit quadrature;
      int fields;
      fields = 0;
      scaled = scale_phasor(cordic_phasor(32'(cluster % 4) << 30), 16'hFFFF);
      for (int t = 0; t < TILES; t++) begin
        word = model.tap_buffer[pass_active_bank][{cluster[4:0], t[2:0]}];
        bulk = image[t < 4 ? TABLE_RX_GAIN_LO : TABLE_RX_GAIN_HI][72 + cluster][24 * (t % 4) +: 24];
        trim = image[t < 4 ? TABLE_RX_GAIN_LO : TABLE_RX_GAIN_HI][80 + cluster][24 * (t % 4) +: 24];
        for (int k = 0; k < LANES; k++) begin
          transmit = image[TABLE_TX_GAIN][64 + cluster][24 * k +: 24];
          quadrature = (k + cluster) % 2 == 1;
          acc = bound_sum(scaled, bulk, trim, transmit, quadrature);
          if (rounded_whole(acc) == longint'(value) && model.tap_known[pass_active_bank][{cluster[4:0], t[2:0]}] &&
              word[32 * k + (quadrature ? 16 : 0) +: 16] === 16'h8001) begin
            fields++;
          end
        end
      end
      return fields;
    endfunction

    // Both parts of every lane of every tile at -32768 and below it
    task test_most_negative();
      int targets [BOUND_CLUSTERS * TILES];
      int found;
      int lowest [2];
      int below [2];
      most_negative_targets(targets);
      make_bound_rays(targets, found);
      require(found == BOUND_CLUSTERS * TILES, "gains for every most negative tap");
      queue_rays(BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 256);
      queue_table(TABLE_TX_GAIN, 64, 24, 256);
      queue_table(TABLE_RX_GAIN_LO, 64, 24, 256);
      queue_table(TABLE_RX_GAIN_HI, 64, 24, 256);
      queue_register(REG_RAY_COUNT, BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 0);
      wait_cfg_idle();
      run_pass("pass of most negative taps");
      require(model.last_pass_clean && model.last_pass_clusters == 6'(BOUND_CLUSTERS), "most negative pass clean");
      require(bound_taps_held(targets) == BOUND_CLUSTERS * TILES, "every most negative tap in the model's tap words");
      for (int c = 0; c < 2; c++) begin
        lowest[c] = most_negative_fields(c, -32768);
        below[c] = most_negative_fields(2 + c, -32769);
      end
      $display("most negative taps: fields at -32768 %0d and %0d, at -32769 %0d and %0d, of %0d each", lowest[0],
               lowest[1], below[0], below[1], TILES * LANES);
      require(lowest[0] == TILES * LANES && lowest[1] == TILES * LANES, "every field of every tile at -32768");
      require(below[0] == TILES * LANES && below[1] == TILES * LANES, "every field of every tile at -32769");
      publish("pass of most negative taps");
    endtask

    // Constrained random traffic against the model
    task test_random();
      int action;
      int number;
      int resets_left;
      logic [127:0] words [$];
      tick_result_t result;
      configure(128, 32, 14, 128, 8'hFF, '1);
      run_pass("first pass");
      publish("first pass");
      resets_left = 1;
      for (int step = 0; step < 70; step++) begin
        action = random_range(0, 99);
        if (action < 25) begin
          number = random_range(0, 4);
          words.delete();
          for (int k = random_range(1, 6); k > 0; k--) begin
            if (number < 2) begin
              words.push_back(ray_word(random_word(), random_word(), amplitude_value(), 8'(random_range(0, 31)),
                                       8'(random_range(0, 31)), chance(10)));
            end else begin
              words.push_back(gain_word());
            end
          end
          queue_words(number, number < 2 ? random_range(0, 64 - words.size()) : random_range(0, 32 - words.size()), words, 0);
        end else if (action < 40) begin
          case (random_range(0, 4))
            0: queue_register(REG_RAY_COUNT, random_range(1, 128), 0);
            1: queue_register(REG_TILE_MASK, random_word() & 32'hFF, 0);
            2: queue_register(REG_LANE_MASK, random_word() & ((32'(1) << LANES) - 1), 0);
            3: queue_register(REG_CTRL, chance(85), 0);
            default: queue_register(REG_STATUS_CLEAR, random_range(0, 15), 0);
          endcase
        end else if (action < 50) begin
          queue_malformed(random_range(0, 12));
        end else if (action < 72) begin
          tick_schedule[processed_edge + random_range(2, 5)] = 1;
        end else if (action < 82) begin
          for (int k = random_range(1, 40); k > 0; k--) begin
            read_queue.push_back(8'(random_word()));
          end
        end else if (action < 84 && resets_left > 0) begin
          resets_left--;
          reset_engine(random_range(8, 12), random_range(1, 8));
          wait_ready();
          if (chance(50)) begin
            queue_register(REG_CTRL, 1, 0);
            wait_cfg_idle();
            tick_now(result);
          end
          reload_rays(128);
          queue_register(REG_RAY_COUNT, random_range(1, 128), 0);
          queue_register(REG_CTRL, 1, 0);
        end else begin
          wait_cycles(random_range(1, 120));
        end
        wait_cycles(random_range(0, 25));
      end
      wait_all_done();
      plan_clusters(128, random_range(1, 16));
      make_rays(128, 32);
      queue_rays(128, 64);
      queue_register(REG_RAY_COUNT, 128, 0);
      queue_register(REG_CTRL, 1, 0);
      wait_cfg_idle();
      run_pass("final pass");
      publish("final pass");
      require(words_checked >= 256, "tap words checked");
    endtask

    // MAIN
    task run();
      init_state();
      fork
        forever begin
          @(posedge port.clk);
          edge_count = edge_count + 1;
        end
        forever begin
          @(negedge port.clk);
          process_cycle();
          -> cycle_done;
        end
      join_none
      power_up();
      $display("test %s seed %0d", test_name, seed);
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "partial": test_partial();
        "packets": test_packets();
        "collide": test_collide();
        "clusters": test_clusters();
        "reset": test_reset();
        "extremes": test_extremes();
        "random": test_random();
        "reset_handshake": test_reset_handshake();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
      wait_all_done();
      wait_cycles(10);
      end_run();
    endtask

    function new(virtual rse_bench_if port_handle);
      port = port_handle;
    endfunction

  endclass

endpackage
