// ------------------------------------------------------------------
// btb_tb.sv  self-checking top-level testbench of btb
// ------------------------------------------------------------------

`timescale 1ns/1ps

// Case files are read from the project's root. A patched copy of the bench
// in a build folder is given its own case folder by this define.
`ifndef CASE_DIR
`define CASE_DIR "tests/cases"
`endif

module btb_tb;
  import btb_tb_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  // An update counts as written QUEUE_ENTRIES * UPDATE_CYCLES after it is
  // accepted, and a walk WALK_CYCLES later, which is twice the drain rates
  // the interface gives; a lookup before then may see either row. Blocks
  // predicted on a wrong path and never offered can push near the stack
  // pointer, so a checkpoint restore leaves those entries free: one entry
  // either side for each such block when the issue model counts them, else
  // TAINT_REACH entries.
  localparam int  UPDATE_CYCLES  = 12;
  localparam int  QUEUE_ENTRIES  = 10;
  localparam int  WALK_CYCLES    = 1000;
  localparam int  WALK_WAIT      = 300;
  localparam int  TAINT_REACH    = 6;
  localparam int  MAX_ERRORS     = 10;
  localparam int  POOL_BLOCKS    = 24;
  localparam int  POOL_PAGES     = 4;

  // Two regions whose upper address bits are complements of each other,
  // with two pages each, give every pool set four tags.
  localparam logic [45:0] POOL_BASE       = 46'h1555_5555_5000;
  localparam logic [45:0] POOL_OTHER      = 46'h2AAA_AAAA_A000;
  localparam logic [45:0] SEQUENTIAL_BASE = 46'h00_0040_0000;
  localparam logic [45:0] PROGRAM_BASE    = 46'h00_0001_0000;

  string   test_name;
  int      seed;
  real     period_ns;
  longint  cycle_limit;

  // ----------------------------------------------------------------
  // Clock and design
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        fetch_valid;
  logic        fetch_epoch;
  logic [4:0]  fetch_id;
  logic [45:0] fetch_start;
  logic [2:0]  fetch_end;
  logic        fetch_taken;
  logic [2:0]  fetch_type;
  logic [45:0] fetch_next;
  logic        fetch_hit;
  logic [1:0]  fetch_way;
  logic        fetch_ready;

  logic        redirect_valid;
  logic [4:0]  redirect_id;
  logic [45:0] redirect_target;
  logic [1:0]  redirect_action;
  logic [45:0] redirect_return;
  logic        redirect_keep;
  logic        redirect_ready;

  logic        update_valid;
  logic        update_config;
  logic [45:0] update_pc;
  logic [2:0]  update_type;
  logic [45:0] update_target;
  logic        update_taken;
  logic        update_hit;
  logic [1:0]  update_way;
  logic        update_ready;

  logic        retire_valid;
  logic [4:0]  retire_id;
  logic [1:0]  retire_action;
  logic [45:0] retire_return;
  logic        retire_ready;

  btb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fetch_valid     (fetch_valid),
    .fetch_epoch     (fetch_epoch),
    .fetch_id        (fetch_id),
    .fetch_start     (fetch_start),
    .fetch_end       (fetch_end),
    .fetch_taken     (fetch_taken),
    .fetch_type      (fetch_type),
    .fetch_next      (fetch_next),
    .fetch_hit       (fetch_hit),
    .fetch_way       (fetch_way),
    .fetch_ready     (fetch_ready),
    .redirect_valid  (redirect_valid),
    .redirect_id     (redirect_id),
    .redirect_target (redirect_target),
    .redirect_action (redirect_action),
    .redirect_return (redirect_return),
    .redirect_keep   (redirect_keep),
    .redirect_ready  (redirect_ready),
    .update_valid    (update_valid),
    .update_config   (update_config),
    .update_pc       (update_pc),
    .update_type     (update_type),
    .update_target   (update_target),
    .update_taken    (update_taken),
    .update_hit      (update_hit),
    .update_way      (update_way),
    .update_ready    (update_ready),
    .retire_valid    (retire_valid),
    .retire_id       (retire_id),
    .retire_action   (retire_action),
    .retire_return   (retire_return),
    .retire_ready    (retire_ready)
  );

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  id;
    logic [1:0]  action;
    logic [45:0] value;
  } block_t;

  typedef struct packed {
    logic        epoch;
    logic [4:0]  id;
    logic [45:0] start;
    logic [2:0]  end_offset;
    logic        taken;
    logic [2:0]  kind;
    logic [45:0] next;
    logic        hit;
    logic [1:0]  way;
  } prediction_t;

  typedef struct packed {
    logic [4:0]  id;
    logic [45:0] target;
    logic [1:0]  action;
    logic [45:0] value;
    logic        keep;
  } redirect_t;

  longint      edge_count;
  int          errors;
  bit          reset_seen;
  bit          in_reset;
  bit          just_released;

  // requests from the stimulus
  bit          reset_request;
  bit          redirect_pending;
  redirect_t   redirect_request;
  bit          retire_pending;
  bit          retire_same_edge;
  block_t      retire_request;
  bit          update_pending;
  update_t     update_request;
  logic [7:0]  fetch_mask;
  int          fetch_percent;
  int          fetch_budget;

  // transfers decided for the coming edge
  bit          take_fetch;
  bit          take_redirect;
  bit          take_retire;
  bit          take_update;
  bit          sampled_reset;
  prediction_t sampled_prediction;

  // output checks
  bit          last_fetch_valid;
  prediction_t last_prediction;

  // model of the branch table
  row_t        rows [512];
  bit          btb_enable;
  update_t     events [$];
  longint      event_accept [$];
  longint      event_sure [$];
  longint      last_sure;
  longint      last_walk_sure;

  // model of the stacks, one copy for each depth that RAS_DEPTH may have;
  // a depth is dropped when a prediction contradicts it
  logic [45:0] speculative_entry [DEPTHS][DEPTH_MAX];
  bit          speculative_taint [DEPTHS][DEPTH_MAX];
  int          speculative_pointer [DEPTHS];
  int          speculative_occupancy [DEPTHS];
  logic [45:0] retired_entry [DEPTHS][DEPTH_MAX];
  int          retired_pointer [DEPTHS];
  int          retired_occupancy [DEPTHS];
  int          checkpoint_pointer [DEPTHS][ID_COUNT];
  int          checkpoint_occupancy [DEPTHS][ID_COUNT];
  bit          depth_alive [DEPTHS];
  bit          stack_enable;

  // blocks, epochs and the fetch chain
  block_t      flight [$];
  int          next_id;
  bit          epoch;
  bit          lookups_started;
  logic [45:0] expected_start;
  longint      epoch_start_edge;
  longint      epoch_edges [$];
  longint      redirect_edge;
  longint      lost_redirect_edge;
  bit          old_allowed;
  bit          old_window_open;
  bit          old_epoch;
  logic [45:0] old_expected_start;
  longint      consumed;
  longint      consumed_taken;
  int          ready_run;
  int          stream_flight;
  longint      last_consume_edge;
  prediction_t last_consumed;
  int          resolve_percent;

  // lookup issue model: pipeline stages, output queue entries (each
  // marked when its taken bit was unseen while a lookup followed it) and
  // the IDs given, all as registered after the last edge
  bit          issue_address;
  bit          issue_first;
  bit          issue_second;
  bit          issue_entries [$];
  bit          issue_old;
  int          issue_flight;
  bit          retire_freed;
  bit          issue_synced;
  longint      issue_checked;

  // random traffic
  logic        pool_hit [POOL_PAGES * POOL_BLOCKS];
  logic [1:0]  pool_way [POOL_PAGES * POOL_BLOCKS];
  int          update_percent;
  int          redirect_permille;
  int          retire_percent;
  int          config_permille;
  int          reserved_percent;
  int          gap_left;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  task automatic fail(string message);
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_count, $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("%0d edges, %0d predictions checked, %0d of them taken, stack depths%s",
             edge_count, consumed, consumed_taken, depths_alive());
    $display("%0d cycles checked against the issue rule", issue_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("btb_tb: %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic string show(prediction_t prediction);
    return $sformatf("id %0d start %h end %0d taken %0d type %0d next %h hit %0d way %0d epoch %0d",
                     prediction.id, prediction.start, prediction.end_offset, prediction.taken,
                     prediction.kind, prediction.next, prediction.hit, prediction.way,
                     prediction.epoch);
  endfunction

  // ----------------------------------------------------------------
  // Model: reset, stacks and events
  // ----------------------------------------------------------------

  task automatic reset_model();
    for (int index = 0; index < 512; index++)
      rows[index] = walk_row(rows[index]);
    btb_enable = 1'b1;
    stack_enable = 1'b1;
    events.delete();
    event_accept.delete();
    event_sure.delete();
    last_sure = 0;
    last_walk_sure = 0;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      speculative_pointer[depth] = 0;
      speculative_occupancy[depth] = 0;
      retired_pointer[depth] = 0;
      retired_occupancy[depth] = 0;
      for (int index = 0; index < DEPTH_MAX; index++)
        speculative_taint[depth][index] = 1'b0;
    end
    flight.delete();
    next_id = 0;
    epoch = 1'b0;
    lookups_started = 1'b0;
    epoch_edges.delete();
    old_allowed = 1'b0;
    old_window_open = 1'b0;
    redirect_edge = -100;
  endtask

  function automatic int wrap(int depth, int pointer);
    return (pointer + DEPTH_MIN + depth) % (DEPTH_MIN + depth);
  endfunction

  task automatic speculative_apply(logic [1:0] action, logic [45:0] value);
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (action == ACTION_POP || action == ACTION_POP_PUSH)
        if (speculative_occupancy[depth] > 0) begin
          speculative_pointer[depth] = wrap(depth, speculative_pointer[depth] - 1);
          speculative_occupancy[depth]--;
        end
      if (action == ACTION_PUSH || action == ACTION_POP_PUSH) begin
        speculative_entry[depth][speculative_pointer[depth]] = value;
        speculative_taint[depth][speculative_pointer[depth]] = 1'b0;
        speculative_pointer[depth] = wrap(depth, speculative_pointer[depth] + 1);
        if (speculative_occupancy[depth] < DEPTH_MIN + depth)
          speculative_occupancy[depth]++;
      end
    end
  endtask

  task automatic retired_apply(logic [1:0] action, logic [45:0] value);
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (action == ACTION_POP || action == ACTION_POP_PUSH)
        if (retired_occupancy[depth] > 0) begin
          retired_pointer[depth] = wrap(depth, retired_pointer[depth] - 1);
          retired_occupancy[depth]--;
        end
      if (action == ACTION_PUSH || action == ACTION_POP_PUSH) begin
        retired_entry[depth][retired_pointer[depth]] = value;
        retired_pointer[depth] = wrap(depth, retired_pointer[depth] + 1);
        if (retired_occupancy[depth] < DEPTH_MIN + depth)
          retired_occupancy[depth]++;
      end
    end
  endtask

  function automatic string depths_alive();
    string text;
    text = "";
    for (int depth = 0; depth < DEPTHS; depth++)
      if (depth_alive[depth])
        text = {text, $sformatf(" %0d", DEPTH_MIN + depth)};
    return text;
  endfunction

  function automatic row_t apply_event(row_t row, int index, update_t event_word);
    if (event_word.is_config) begin
      if (event_word.target[2])
        return walk_row(row);
      return row;
    end
    if (row_index(event_word.pc) == index)
      return apply_update(row, event_word);
    return row;
  endfunction

  update_t history [$];
  longint  history_edge [$];

  task automatic add_event(update_t event_word);
    longint sure;
    history.push_back(event_word);
    history_edge.push_back(edge_count);
    sure = edge_count + QUEUE_ENTRIES * UPDATE_CYCLES;
    if (last_walk_sure + QUEUE_ENTRIES * UPDATE_CYCLES > sure)
      sure = last_walk_sure + QUEUE_ENTRIES * UPDATE_CYCLES;
    if (event_word.is_config && event_word.target[2]) begin
      sure += WALK_CYCLES;
      last_walk_sure = sure;
    end
    if (sure < last_sure)
      sure = last_sure;
    last_sure = sure;
    events.push_back(event_word);
    event_accept.push_back(edge_count);
    event_sure.push_back(sure);
    if (event_word.is_config)
      stack_enable = event_word.target[1];
  endtask

  task automatic add_reset_walk();
    update_t walk;
    walk = '0;
    walk.is_config = 1'b1;
    walk.target = 46'h7;
    last_walk_sure = edge_count + WALK_CYCLES;
    last_sure = last_walk_sure;
    events.push_back(walk);
    event_accept.push_back(edge_count);
    event_sure.push_back(last_walk_sure);
  endtask

  function automatic longint lookup_floor();
    if (!lookups_started)
      return edge_count;
    if (epoch_edges.size() >= 5)
      return epoch_edges[epoch_edges.size() - 5];
    return epoch_start_edge;
  endfunction

  task automatic settle_events();
    longint floor_edge;
    update_t event_word;
    floor_edge = lookup_floor();
    while (events.size() > 0 && event_sure[0] <= floor_edge) begin
      event_word = events.pop_front();
      void'(event_accept.pop_front());
      void'(event_sure.pop_front());
      if (event_word.is_config) begin
        btb_enable = event_word.target[0];
        if (event_word.target[2])
          for (int index = 0; index < 512; index++)
            rows[index] = walk_row(rows[index]);
      end else begin
        rows[row_index(event_word.pc)] = apply_update(rows[row_index(event_word.pc)], event_word);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Model: prediction check
  // ----------------------------------------------------------------

  function automatic bit outcome_matches(outcome_t expected, prediction_t seen, int depth);
    logic [45:0] next;
    int          top;
    next = expected.next;
    top = wrap(depth, speculative_pointer[depth] - 1);
    if (expected.taken && (expected.kind == KIND_RETURN || expected.kind == KIND_TAIL_CALL)
        && stack_enable && speculative_occupancy[depth] > 0) begin
      if (speculative_taint[depth][top])
        next = seen.next;
      else
        next = speculative_entry[depth][top];
    end
    return expected.hit == seen.hit && expected.way == seen.way && expected.taken == seen.taken
        && expected.end_offset == seen.end_offset && expected.kind == seen.kind && next == seen.next;
  endfunction

  // Every row version that the lookup may have read is tried: the settled
  // row, then each later event in queue order, from the last one certainly
  // applied before the lookup to the last one accepted before the transfer.
  task automatic check_prediction(prediction_t seen);
    int       index;
    row_t     row;
    bit       enabled;
    bit       walk_possible;
    bit       matched;
    bit       depth_matched [DEPTHS];
    longint   earliest;
    int       first;
    int       last;
    outcome_t expected;
    string    expectations;

    index = row_index(seen.start);
    row = rows[index];
    enabled = btb_enable;
    earliest = lookup_floor();
    first = 0;
    while (first < events.size() && event_sure[first] <= earliest) begin
      row = apply_event(row, index, events[first]);
      if (events[first].is_config)
        enabled = events[first].target[0];
      first++;
    end
    last = first;
    while (last < events.size() && event_accept[last] < edge_count)
      last++;

    for (int depth = 0; depth < DEPTHS; depth++)
      depth_matched[depth] = 1'b0;
    walk_possible = 1'b0;
    expectations = "";
    for (int position = first; position <= last; position++) begin
      for (int alternative = 0; alternative < 2; alternative++) begin
        expected = predict_row(row, seen.start, enabled, alternative[0]);
        for (int depth = 0; depth < DEPTHS; depth++)
          if (outcome_matches(expected, seen, depth))
            depth_matched[depth] = 1'b1;
        if (alternative == 0 && position == last)
          expectations = {expectations, $sformatf(" [taken %0d end %0d type %0d next %h hit %0d way %0d]",
                                                  expected.taken, expected.end_offset, expected.kind,
                                                  expected.next, expected.hit, expected.way)};
      end
      if (position < last) begin
        if (events[position].is_config) begin
          enabled = events[position].target[0];
          if (events[position].target[2])
            walk_possible = 1'b1;
        end
        row = apply_event(row, index, events[position]);
      end
    end
    if (walk_possible && outcome_matches(miss_outcome(seen.start), seen, 0))
      for (int depth = 0; depth < DEPTHS; depth++)
        depth_matched[depth] = 1'b1;
    matched = 1'b0;
    for (int depth = 0; depth < DEPTHS; depth++)
      if (depth_alive[depth] && depth_matched[depth])
        matched = 1'b1;
    if (matched) begin
      for (int depth = 0; depth < DEPTHS; depth++)
        if (depth_alive[depth] && !depth_matched[depth]) begin
          depth_alive[depth] = 1'b0;
          $display("edge %0d: prediction at %h rules out RAS_DEPTH %0d", edge_count, seen.start,
                   DEPTH_MIN + depth);
        end
    end else begin
      fail($sformatf("prediction %s differs from the model:%s (depths%s)", show(seen), expectations,
                     depths_alive()));
      foreach (history[position])
        if (history[position].is_config || row_index(history[position].pc) == index)
          $display("  update at edge %0d: config %0d pc %h type %0d target %h taken %0d hit %0d way %0d",
                   history_edge[position], history[position].is_config, history[position].pc,
                   history[position].kind, history[position].target, history[position].taken,
                   history[position].hit, history[position].way);
      for (int way = 0; way < 4; way++)
        $display("  settled way %0d: valid %0d nru %0d tag %h slot0 %0d/%0d/%h/%0d slot1 %0d/%0d/%h/%0d",
                 way, rows[index][way].valid, rows[index][way].nru, rows[index][way].tag,
                 rows[index][way].slots[0].offset, rows[index][way].slots[0].kind,
                 rows[index][way].slots[0].target, rows[index][way].slots[0].counter,
                 rows[index][way].slots[1].offset, rows[index][way].slots[1].kind,
                 rows[index][way].slots[1].target, rows[index][way].slots[1].counter);
    end
  endtask

  // ----------------------------------------------------------------
  // Lookup issue model
  // ----------------------------------------------------------------

  task automatic issue_reset();
    issue_address = 1'b0;
    issue_first = 1'b0;
    issue_second = 1'b0;
    issue_entries.delete();
    issue_old = 1'b0;
    issue_flight = 0;
    issue_synced = 1'b1;
  endtask

  // Replays the last edge from the transfers made at it and the outputs
  // seen after it. A lookup starts when free IDs and free queue entries,
  // registered, each exceed the lookups in the two stages. The taken bit of
  // a block that leaves the pipeline behind other queue entries is seen
  // only later; if it turns out taken while a lookup followed it, the model
  // waits for the next redirect to line up again.
  task automatic issue_step();
    int pipeline;
    bit start;
    bit visible;
    bit squash;
    if (!reset_seen)
      return;
    if (sampled_reset) begin
      issue_reset();
      return;
    end

    pipeline = int'(issue_first) + int'(issue_second);
    start = issue_address && ID_COUNT - issue_flight >= pipeline + 1
            && QUEUE_SIZE - issue_entries.size() >= pipeline + 1;

    if (take_redirect) begin
      issue_first = 1'b0;
      issue_second = 1'b0;
      issue_entries.delete();
      issue_old = fetch_valid === 1'b1 && fetch_epoch != epoch;
      if (issue_old)
        issue_entries.push_back(1'b0);
      issue_address = 1'b1;
      issue_synced = 1'b1;
    end else begin
      if (take_fetch && issue_entries.size() > 0) begin
        void'(issue_entries.pop_front());
        issue_old = 1'b0;
      end
      squash = 1'b0;
      if (issue_second) begin
        visible = issue_entries.size() == 0;
        squash = visible && issue_first && fetch_valid === 1'b1 && fetch_taken === 1'b1;
        issue_entries.push_back(!visible && issue_first);
      end
      issue_second = issue_first && !squash;
      issue_first = start;
    end

    // A retire is registered at the port, so its ID counts as free one edge
    // after it is accepted; at a redirect edge it is applied first.
    issue_flight = flight.size() + issue_entries.size() - int'(issue_old)
                   + int'(retire_freed && !take_redirect);
    if (trace)
      $display("  issue: start %b stages %b%b queued %0d old %b flight %0d synced %b", start, issue_first,
               issue_second, issue_entries.size(), issue_old, issue_flight, issue_synced);

    if (!issue_synced)
      return;
    if (issue_entries.size() > 0 && issue_entries[0] && fetch_valid === 1'b1 && fetch_taken === 1'b1) begin
      issue_synced = 1'b0;
      return;
    end
    issue_checked++;
    if (fetch_valid !== (issue_entries.size() > 0))
      fail($sformatf("fetch_valid %b, the issue rule gives %0d queued (%0d in flight, stages %b%b)",
                     fetch_valid, issue_entries.size(), issue_flight, issue_first, issue_second));
  endtask

  // ----------------------------------------------------------------
  // Output checks before each edge
  // ----------------------------------------------------------------

  function automatic prediction_t offered();
    prediction_t prediction;
    prediction.epoch      = fetch_epoch;
    prediction.id         = fetch_id;
    prediction.start      = fetch_start;
    prediction.end_offset = fetch_end;
    prediction.taken      = fetch_taken;
    prediction.kind       = fetch_type;
    prediction.next       = fetch_next;
    prediction.hit        = fetch_hit;
    prediction.way        = fetch_way;
    return prediction;
  endfunction

  bit trace;

  task automatic observe();
    bit expected_ready;
    if (trace)
      $display("edge %0d: rst_n %b fetch %b%b e%b id %0d start %h next %h | redirect %b%b | update %b%b | retire %b%b",
               edge_count, rst_n, fetch_valid, fetch_ready, fetch_epoch, fetch_id, fetch_start, fetch_next,
               redirect_valid, redirect_ready, update_valid, update_ready, retire_valid, retire_ready);
    issue_step();
    if (!reset_seen)
      return;

    if ($isunknown({fetch_valid, redirect_ready, update_ready, retire_ready}))
      fail($sformatf("unknown control output: fetch_valid %b redirect_ready %b update_ready %b retire_ready %b",
                     fetch_valid, redirect_ready, update_ready, retire_ready));
    if (fetch_valid === 1'b1 && $isunknown(offered()))
      fail($sformatf("unknown fetch payload: %s", show(offered())));

    if (in_reset) begin
      if (redirect_ready !== 1'b0 || update_ready !== 1'b0 || retire_ready !== 1'b0 || fetch_valid !== 1'b0)
        fail("a ready or fetch_valid is high during reset");
      return;
    end

    // A redirect taken at the edge that starts a one-cycle reset is lost, yet
    // its two-cycle hold-off overlaps the release; either ready level is
    // accepted there, because the interface rules meet without an order.
    if (just_released) begin
      if ((redirect_ready !== 1'b1 && edge_count - lost_redirect_edge >= 2)
          || update_ready !== 1'b1 || retire_ready !== 1'b1)
        fail($sformatf("readies %b%b%b in the first cycle after reset",
                       redirect_ready, update_ready, retire_ready));
      just_released = 1'b0;
    end

    if (retire_ready !== 1'b1)
      fail("retire_ready low outside reset");

    if (old_window_open) begin
      old_window_open = 1'b0;
      if (!(fetch_valid === 1'b1 && fetch_epoch == old_epoch))
        old_allowed = 1'b0;
    end
    if (fetch_valid === 1'b1 && fetch_epoch != epoch && !old_allowed)
      fail($sformatf("old-epoch prediction offered: %s", show(offered())));

    expected_ready = (edge_count - redirect_edge >= 2) && !(fetch_valid === 1'b1 && fetch_epoch != epoch);
    if (redirect_ready !== expected_ready && !(redirect_ready === 1'b0 && edge_count - lost_redirect_edge < 2))
      fail($sformatf("redirect_ready %b, expected %b", redirect_ready, expected_ready));

    if (last_fetch_valid && fetch_valid !== 1'b1)
      fail("fetch_valid fell without a transfer");
    else if (last_fetch_valid && offered() != last_prediction)
      fail($sformatf("fetch payload changed without a transfer: %s", show(offered())));

    if (fetch_valid === 1'b1 && !lookups_started && fetch_epoch == epoch)
      fail("prediction before the first redirect");
  endtask

  // ----------------------------------------------------------------
  // Inputs for the coming edge
  // ----------------------------------------------------------------

  task automatic drive();
    bit pattern_bit;
    bit stale;

    rst_n = !reset_request;
    sampled_reset = reset_request;

    if (gap_left > 0) begin
      pattern_bit = 1'b0;
      gap_left--;
    end else if (fetch_percent > 0) begin
      pattern_bit = $urandom_range(99) < fetch_percent;
    end else begin
      pattern_bit = fetch_mask[edge_count % 8];
    end
    stale = fetch_valid === 1'b1 && fetch_epoch != epoch;
    fetch_ready = pattern_bit && (stale || fetch_budget != 0);

    redirect_valid  = redirect_pending;
    redirect_id     = redirect_request.id;
    redirect_target = redirect_request.target;
    redirect_action = redirect_request.action;
    redirect_return = redirect_request.value;
    redirect_keep   = redirect_request.keep;

    retire_valid  = retire_pending && (!retire_same_edge || (redirect_pending && redirect_ready === 1'b1));
    retire_id     = retire_request.id;
    retire_action = retire_request.action;
    retire_return = retire_request.value;

    update_valid  = update_pending;
    update_config = update_request.is_config;
    update_pc     = update_request.pc;
    update_type   = update_request.kind;
    update_target = update_request.target;
    update_taken  = update_request.taken;
    update_hit    = update_request.hit;
    update_way    = update_request.way;

    ready_run = fetch_ready ? ready_run + 1 : 0;
    take_fetch    = fetch_valid === 1'b1 && fetch_ready;
    take_redirect = redirect_valid && redirect_ready === 1'b1;
    take_retire   = retire_valid && retire_ready === 1'b1;
    take_update   = update_valid && update_ready === 1'b1;
    sampled_prediction = offered();
    last_prediction = offered();
    last_fetch_valid = fetch_valid === 1'b1 && !take_fetch;
  endtask

  // ----------------------------------------------------------------
  // Model update at the edge
  // ----------------------------------------------------------------

  task automatic consume(prediction_t seen);
    block_t    entry;
    logic [1:0] action;
    int        pool;
    if (!lookups_started) begin
      fail($sformatf("prediction before the first redirect: %s", show(seen)));
      return;
    end
    if (seen.start != expected_start)
      fail($sformatf("prediction starts at %h, expected %h: %s", seen.start, expected_start, show(seen)));
    if (int'(seen.id) != next_id)
      fail($sformatf("prediction has ID %0d, expected %0d", seen.id, next_id));
    foreach (flight[index])
      if (flight[index].id == seen.id)
        fail($sformatf("ID %0d given while in flight", seen.id));
    if (flight.size() >= ID_COUNT)
      fail("more than 32 blocks in flight");

    check_prediction(seen);

    for (int depth = 0; depth < DEPTHS; depth++) begin
      checkpoint_pointer[depth][seen.id] = speculative_pointer[depth];
      checkpoint_occupancy[depth][seen.id] = speculative_occupancy[depth];
    end
    action = action_of(seen.taken, seen.kind);
    if (stack_enable)
      speculative_apply(action, return_of(seen.start, seen.end_offset));

    entry.id = seen.id;
    entry.action = action;
    entry.value = return_of(seen.start, seen.end_offset);
    if ($urandom_range(99) >= resolve_percent) begin
      entry.action = 2'($urandom_range(3));
      entry.value = {$urandom, $urandom};
    end
    flight.push_back(entry);

    pool = pool_index(seen.start);
    if (pool >= 0) begin
      pool_hit[pool] = seen.hit;
      pool_way[pool] = seen.way;
    end

    next_id = (int'(seen.id) + 1) % ID_COUNT;
    expected_start = seen.next;
    epoch_edges.push_back(edge_count);
    if (epoch_edges.size() > 5)
      void'(epoch_edges.pop_front());
    consumed++;
    if (seen.taken)
      consumed_taken++;
    last_consume_edge = edge_count;
    last_consumed = seen;
    stream_flight = flight.size();
    if (fetch_budget > 0)
      fetch_budget--;
  endtask

  // Blocks given an ID at or before this edge and never offered: the queue
  // entries of this epoch that were not taken at it, and the block leaving
  // the last lookup stage at it.
  function automatic int unseen_blocks();
    if (!issue_synced)
      return TAINT_REACH;
    return issue_entries.size() - int'(issue_old) - int'(take_fetch && !issue_old) + int'(issue_second);
  endfunction

  task automatic accept_redirect(redirect_t request, int position, bit named_before, bit named_retired);
    int last_pointer;
    int reach;
    reach = unseen_blocks();
    if (trace)
      $display("  redirect of %0d at position %0d, %0d unseen blocks, keep %0d action %0d target %h", request.id, position, reach, request.keep, request.action, request.target);
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (position > 0) begin
        last_pointer = speculative_pointer[depth];
        speculative_pointer[depth] = checkpoint_pointer[depth][request.id];
        speculative_occupancy[depth] = checkpoint_occupancy[depth][request.id];
        for (int offset = -reach; offset < reach; offset++)
          speculative_taint[depth][wrap(depth, last_pointer + offset)] = 1'b1;
      end else begin
        for (int index = 0; index < DEPTH_MAX; index++) begin
          speculative_entry[depth][index] = retired_entry[depth][index];
          speculative_taint[depth][index] = 1'b0;
        end
        speculative_pointer[depth] = retired_pointer[depth];
        speculative_occupancy[depth] = retired_occupancy[depth];
      end
    end
    if (request.keep && !named_retired)
      speculative_apply(request.action, request.value);

    if (named_before) begin
      if (request.keep) begin
        while (flight.size() > position + 1)
          void'(flight.pop_back());
        if (position >= 0)
          flight[position].action = request.action;
        if (position >= 0)
          flight[position].value = request.value;
      end else begin
        while (flight.size() > position)
          void'(flight.pop_back());
      end
      next_id = request.keep ? (int'(request.id) + 1) % ID_COUNT : int'(request.id);
    end

    old_epoch = epoch;
    old_expected_start = expected_start;
    old_allowed = 1'b1;
    old_window_open = 1'b1;
    epoch = !epoch;
    expected_start = request.target;
    lookups_started = 1'b1;
    epoch_start_edge = edge_count;
    epoch_edges.delete();
    redirect_edge = edge_count;
  endtask

  task automatic commit();
    int position;
    bit named_before;
    bit named_retired;
    block_t oldest;

    retire_freed = 1'b0;
    if (sampled_reset) begin
      if (!in_reset && reset_seen)
        $display("edge %0d: reset sampled, transfers lost at this edge: fetch %0d redirect %0d retire %0d update %0d",
                 edge_count, take_fetch, take_redirect, take_retire, take_update);
      if (!in_reset)
        reset_model();
      if (take_redirect)
        lost_redirect_edge = edge_count;
      in_reset = 1'b1;
      reset_seen = 1'b1;
      if (take_redirect) redirect_pending = 1'b0;
      if (take_retire) retire_pending = 1'b0;
      if (take_update) update_pending = 1'b0;
      last_fetch_valid = 1'b0;
      return;
    end
    if (!reset_seen)
      return;
    if (in_reset) begin
      in_reset = 1'b0;
      just_released = 1'b1;
      add_reset_walk();
      redirect_edge = -100;
      return;
    end

    if (take_fetch) begin
      if (sampled_prediction.epoch == epoch) begin
        consume(sampled_prediction);
      end else begin
        if (sampled_prediction.start != old_expected_start)
          fail($sformatf("old-epoch prediction starts at %h, expected %h",
                         sampled_prediction.start, old_expected_start));
        old_allowed = 1'b0;
      end
    end

    named_before = 1'b0;
    position = 0;
    if (take_redirect)
      foreach (flight[index])
        if (flight[index].id == redirect_request.id) begin
          named_before = 1'b1;
          position = index;
        end
    if (take_redirect && flight.size() > 0 && !named_before)
      fail($sformatf("bench error: redirect names block %0d, not in flight", redirect_request.id));

    named_retired = 1'b0;
    if (take_retire) begin
      retire_pending = 1'b0;
      retire_same_edge = 1'b0;
      if (flight.size() > 0) begin
        retire_freed = 1'b1;
        oldest = flight.pop_front();
        if (oldest.id != retire_request.id)
          fail($sformatf("bench error: retire of %0d while %0d is oldest", retire_request.id, oldest.id));
        if (take_redirect && named_before) begin
          position--;
          named_retired = oldest.id == redirect_request.id;
        end
      end
      retired_apply(retire_request.action, retire_request.value);
    end

    if (take_redirect) begin
      redirect_pending = 1'b0;
      accept_redirect(redirect_request, position, named_before, named_retired);
    end

    if (take_update) begin
      update_pending = 1'b0;
      add_event(update_request);
    end

    settle_events();
    check_stream();
  endtask

  // With fetch_ready high for a while, no redirect for a while and at least
  // STREAM_FREE block IDs free, a prediction follows a not-taken one at the
  // next edge and a taken one after one bubble.
  localparam int STREAM_FREE = 8;

  task automatic check_stream();
    longint gap;
    if (!lookups_started || in_reset || ready_run < 10 || edge_count - redirect_edge < 10
        || last_consume_edge <= redirect_edge || stream_flight > ID_COUNT - STREAM_FREE)
      return;
    gap = edge_count - last_consume_edge;
    if (gap >= (last_consumed.taken ? 2 : 1))
      fail($sformatf("no prediction %0d cycles after %s, with fetch_ready high and %0d blocks in flight",
                     gap, show(last_consumed), stream_flight));
  endtask

  // ----------------------------------------------------------------
  // One clock cycle
  // ----------------------------------------------------------------

  // The checks and the model run once per edge in these two blocks, and
  // the stimulus only waits for edge_done. Verilator inlines every task
  // that waits at each of its call sites, so the waiting task is kept tiny.
  bit   bench_running = 1'b0;
  event edge_done;

  always @(negedge clk)
    if (bench_running) begin
      observe();
      drive();
    end

  always @(posedge clk)
    if (bench_running) begin
      edge_count++;
      commit();
      if (edge_count > cycle_limit) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end
      -> edge_done;
    end

  task automatic cycle();
    @(edge_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      cycle();
  endtask

  // ----------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    redirect_pending = 1'b0;
    retire_pending = 1'b0;
    update_pending = 1'b0;
    repeat (length)
      cycle();
    reset_request = 1'b0;
    cycle();
  endtask

  task automatic wait_redirect_done(string what);
    int waited;
    waited = 0;
    while (redirect_pending) begin
      cycle();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: redirect not accepted", what));
        return;
      end
    end
  endtask

  task automatic send_redirect(logic [4:0] id, logic [45:0] target, logic [1:0] action,
                               logic [45:0] value, logic keep);
    redirect_request.id = id;
    redirect_request.target = target;
    redirect_request.action = action;
    redirect_request.value = value;
    redirect_request.keep = keep;
    redirect_pending = 1'b1;
    wait_redirect_done("send_redirect");
  endtask

  // Names the youngest block with its own resolved action, or no block.
  task automatic redirect_to(logic [45:0] target);
    block_t named;
    named = '0;
    if (flight.size() > 0)
      named = flight[flight.size() - 1];
    send_redirect(named.id, target, named.action, named.value, 1'b1);
  endtask

  task automatic send_retire(logic [4:0] id, logic [1:0] action, logic [45:0] value);
    retire_request.id = id;
    retire_request.action = action;
    retire_request.value = value;
    retire_pending = 1'b1;
    retire_same_edge = 1'b0;
    while (retire_pending)
      cycle();
  endtask

  task automatic retire_oldest();
    if (flight.size() > 0)
      send_retire(flight[0].id, flight[0].action, flight[0].value);
  endtask

  task automatic retire_older();
    while (flight.size() > 1)
      retire_oldest();
  endtask

  task automatic send_update(update_t request);
    int waited;
    update_request = request;
    update_pending = 1'b1;
    waited = 0;
    while (update_pending) begin
      cycle();
      waited++;
      if (waited > 5000) begin
        fail("update not accepted");
        return;
      end
    end
  endtask

  function automatic update_t branch(logic [45:0] pc, logic [2:0] kind, logic [45:0] target,
                                     logic taken);
    update_t request;
    request = '0;
    request.pc = pc;
    request.kind = kind;
    request.target = target;
    request.taken = taken;
    return request;
  endfunction

  function automatic update_t configuration(logic [2:0] value);
    update_t request;
    request = '0;
    request.is_config = 1'b1;
    request.target = 46'(value);
    return request;
  endfunction

  // Takes count current-epoch predictions with fetch_ready from the mask.
  task automatic take(int count, string what);
    longint goal;
    int     waited;
    goal = consumed + count;
    fetch_budget = count;
    waited = 0;
    while (consumed < goal) begin
      cycle();
      waited++;
      if (waited > 400 + 40 * count) begin
        fail($sformatf("%s: %0d of %0d predictions taken", what, count - (goal - consumed), count));
        break;
      end
    end
    fetch_budget = 0;
  endtask

  // ----------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------

  function automatic logic [45:0] pool_page(int page);
    return (page < 2 ? POOL_BASE : POOL_OTHER) + 46'((page % 2) * 'h1000);
  endfunction

  function automatic logic [45:0] pool_block(int index);
    return pool_page(index / POOL_BLOCKS) + 46'((index % POOL_BLOCKS) * 8);
  endfunction

  function automatic int pool_index(logic [45:0] address);
    logic [45:0] distance;
    for (int page = 0; page < POOL_PAGES; page++) begin
      distance = address - pool_page(page);
      if (address >= pool_page(page) && distance < 46'(POOL_BLOCKS * 8))
        return page * POOL_BLOCKS + int'(distance >> 3);
    end
    return -1;
  endfunction

  function automatic logic [45:0] pool_address();
    return pool_block($urandom_range(POOL_PAGES * POOL_BLOCKS - 1)) + 46'($urandom_range(7));
  endfunction

  // A pool address in the 64 MiB region of the given one.
  function automatic logic [45:0] near_address(logic [45:0] address);
    int page;
    page = (address[45:24] == POOL_BASE[45:24] ? 0 : 2) + $urandom_range(1);
    return pool_page(page) + 46'($urandom_range(POOL_BLOCKS * 8 - 1));
  endfunction

  function automatic update_t random_update();
    update_t request;
    int      roll;
    int      pool;
    request = '0;
    request.pc = pool_address();
    roll = $urandom_range(99);
    if (roll < 35)      request.kind = KIND_CONDITIONAL;
    else if (roll < 55) request.kind = KIND_JUMP;
    else if (roll < 70) request.kind = KIND_CALL;
    else if (roll < 83) request.kind = KIND_RETURN;
    else if (roll < 90) request.kind = KIND_TAIL_CALL;
    else                request.kind = KIND_EMPTY;
    if ($urandom_range(99) < reserved_percent)
      request.kind = 3'(6 + $urandom_range(1));
    if (request.kind == KIND_CONDITIONAL)
      request.taken = $urandom_range(99) < 60;
    else
      request.taken = request.kind != KIND_EMPTY && $urandom_range(99) < 92;
    request.target = near_address(request.pc);
    if ((request.taken && $urandom_range(99) < 5) || (request.kind == KIND_EMPTY && $urandom_range(99) < 30))
      request.target = request.target ^ POOL_BASE ^ POOL_OTHER;
    roll = $urandom_range(99);
    pool = pool_index(request.pc);
    if (roll < 25 && pool >= 0) begin
      request.hit = pool_hit[pool];
      request.way = pool_way[pool];
    end else if (roll < 45) begin
      request.hit = 1'b1;
      request.way = 2'($urandom_range(3));
    end
    return request;
  endfunction

  task automatic random_requests();
    int    choice;
    block_t named;

    if (gap_left == 0 && $urandom_range(999) < 8)
      gap_left = 20;

    if (!update_pending && $urandom_range(99) < update_percent) begin
      if ($urandom_range(999) < config_permille)
        update_request = configuration({$urandom_range(99) < 8, 1'b1, $urandom_range(99) < 75});
      else
        update_request = random_update();
      update_pending = 1'b1;
    end

    if (!redirect_pending && !retire_pending && flight.size() > 0
        && $urandom_range(999) < redirect_permille) begin
      choice = $urandom_range(9);
      if (choice < 3)
        named = flight[0];
      else if (choice < 6)
        named = flight[flight.size() - 1];
      else
        named = flight[$urandom_range(flight.size() - 1)];
      redirect_request.id = named.id;
      redirect_request.keep = $urandom_range(99) < 80;
      redirect_request.target = $urandom_range(99) < 90 ? pool_address()
                                                        : SEQUENTIAL_BASE + 46'($urandom_range(4095));
      redirect_request.action = redirect_request.keep ? named.action : 2'($urandom_range(3));
      redirect_request.value = redirect_request.keep ? named.value : pool_address();
      redirect_pending = 1'b1;
    end

    if (!retire_pending && flight.size() > 0 && $urandom_range(99) < retire_percent) begin
      if (!redirect_pending || flight[0].id != redirect_request.id) begin
        retire_request = flight[0];
        retire_pending = 1'b1;
        retire_same_edge = 1'b0;
      end else if (redirect_request.keep && $urandom_range(99) < 50) begin
        retire_request = flight[0];
        retire_pending = 1'b1;
        retire_same_edge = 1'b1;
      end
    end
  endtask

  task automatic random_traffic(int cycles);
    longint last_consumed_count;
    longint quiet;
    last_consumed_count = consumed;
    quiet = 0;
    repeat (cycles) begin
      random_requests();
      cycle();
      if (consumed != last_consumed_count) begin
        last_consumed_count = consumed;
        quiet = 0;
      end else if (lookups_started) begin
        quiet++;
        if (quiet > 3000) begin
          fail($sformatf("watchdog: no prediction for 3000 cycles (in flight %0d, next ID %0d, pending %0d%0d%0d, fetch_valid %b, epoch %b/%b, readies %b%b%b)",
                         flight.size(), next_id, redirect_pending, retire_pending, update_pending,
                         fetch_valid, fetch_epoch, epoch, redirect_ready, update_ready, retire_ready));
          quiet = 0;
        end
      end
    end
  endtask

  task automatic settle_requests();
    int waited;
    waited = 0;
    while ((redirect_pending || retire_pending || update_pending) && waited < 3000) begin
      if (retire_pending && retire_same_edge && !redirect_pending)
        retire_pending = 1'b0;
      cycle();
      waited++;
    end
    if (waited >= 3000)
      fail("requests still pending");
  endtask

  task automatic start_after_reset();
    apply_reset(3);
    wait_cycles(WALK_WAIT);
  endtask

  task automatic test_random();
    fetch_budget = -1;
    fetch_percent = 70;
    update_percent = 30;
    redirect_permille = 40;
    retire_percent = 45;
    config_permille = 15;
    reserved_percent = 2;
    resolve_percent = 85;
    start_after_reset();
    send_redirect(5'd0, pool_block(0), ACTION_NONE, '0, 1'b1);
    random_traffic(12000);
    settle_requests();
    update_percent = 0;
    redirect_permille = 0;
    fetch_percent = 100;
    random_traffic(200);
    settle_requests();
    $display("random: %0d predictions, %0d taken", consumed, consumed_taken);
  endtask

  // ----------------------------------------------------------------
  // Streaming tasks
  // ----------------------------------------------------------------

  update_t     feed [$];
  int          retire_lag;
  longint      updates_accepted;
  bit          retire_pushes_only;
  logic [45:0] retire_mask;

  // One cycle of a fetch unit that keeps retire_lag blocks in flight and
  // offers the next update of feed in every cycle. A pushed return address
  // retires XORed with retire_mask, so the retire-side stack can be made to
  // differ from the speculative one.
  task automatic stream_cycle();
    if (!update_pending && feed.size() > 0) begin
      update_request = feed.pop_front();
      update_pending = 1'b1;
    end
    if (!retire_pending && !redirect_pending && flight.size() > retire_lag
        && (!retire_pushes_only || flight[0].action == ACTION_PUSH)) begin
      retire_request = flight[0];
      if (retire_request.action[0])
        retire_request.value ^= retire_mask;
      retire_pending = 1'b1;
      retire_same_edge = 1'b0;
    end
    cycle();
    if (take_update)
      updates_accepted++;
  endtask

  task automatic stream(int cycles);
    repeat (cycles)
      stream_cycle();
  endtask

  task automatic stream_until(longint count, string what);
    int waited;
    waited = 0;
    while (consumed < count) begin
      stream_cycle();
      waited++;
      if (waited > 20 * (count - consumed) + 2000) begin
        fail($sformatf("%s: predictions stopped at %0d of %0d", what, consumed, count));
        return;
      end
    end
  endtask

  // Redirect naming the youngest block, with the cycles to its first prediction.
  task automatic timed_redirect(logic [45:0] target, output longint latency);
    longint accepted;
    longint count_before;
    block_t named;
    named = flight[flight.size() - 1];
    redirect_request.id = named.id;
    redirect_request.target = target;
    redirect_request.action = named.action;
    redirect_request.value = named.value;
    redirect_request.keep = 1'b1;
    redirect_pending = 1'b1;
    while (redirect_pending)
      stream_cycle();
    accepted = edge_count;
    count_before = consumed;
    while (consumed == count_before && edge_count < accepted + 50)
      stream_cycle();
    latency = last_consume_edge - accepted;
  endtask

  // ----------------------------------------------------------------
  // Programs
  // ----------------------------------------------------------------

  function automatic logic [45:0] program_block(int number, int offset);
    return PROGRAM_BASE + 46'(number * 8 + offset);
  endfunction

  localparam int CHAIN_BLOCKS = 64;
  localparam int LOOP_START   = 80;

  // A chain of 64 blocks, each ending in a jump to the next, leads into a
  // loop of eleven taken branches of every type with balanced calls and
  // returns (block numbers relative to PROGRAM_BASE).
  task automatic load_program();
    logic [45:0] loop;
    for (int number = 0; number < CHAIN_BLOCKS; number++)
      feed.push_back(branch(program_block(number, 7), KIND_JUMP,
                            program_block(number + 1 < CHAIN_BLOCKS ? number + 1 : LOOP_START, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START, 3), KIND_CALL, program_block(LOOP_START + 10, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START, 7), KIND_JUMP, program_block(LOOP_START + 2, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 10, 6), KIND_CONDITIONAL, program_block(LOOP_START + 12, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 12, 1), KIND_RETURN, program_block(LOOP_START, 4), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 2, 2), KIND_CALL, program_block(LOOP_START + 14, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 2, 6), KIND_JUMP, program_block(LOOP_START + 4, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 14, 5), KIND_JUMP, program_block(LOOP_START + 16, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 16, 0), KIND_TAIL_CALL, program_block(LOOP_START + 2, 3), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 16, 4), KIND_JUMP, program_block(LOOP_START + 6, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 4, 1), KIND_RETURN, program_block(LOOP_START + 16, 1), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 6, 7), KIND_JUMP, program_block(LOOP_START, 0), 1'b1));
    feed.push_back(branch(program_block(LOOP_START + 10, 6), KIND_CONDITIONAL, program_block(LOOP_START + 12, 0), 1'b1));
  endtask

  task automatic refresh_program(int count);
    for (int index = 0; index < count; index++) begin
      int number;
      number = index % CHAIN_BLOCKS;
      feed.push_back(branch(program_block(number, 7), KIND_JUMP,
                            program_block(number + 1 < CHAIN_BLOCKS ? number + 1 : LOOP_START, 0), 1'b1));
    end
  endtask

  // ----------------------------------------------------------------
  // Sustained workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    longint window_start;
    longint window_edge;
    longint window_taken;
    longint latency;
    longint worst_latency;
    real    sequential_figure;
    real    bubble_figure;

    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    retire_lag = 8;
    start_after_reset();

    // sequential code, one update offered per block
    load_program();
    refresh_program(200);
    send_redirect(5'd0, SEQUENTIAL_BASE, ACTION_NONE, '0, 1'b1);
    stream_until(consumed + 64, "sequential stream");
    window_start = consumed;
    window_edge = last_consume_edge;
    stream_until(window_start + 512, "sequential stream");
    sequential_figure = real'(last_consume_edge - window_edge) / real'(consumed - window_start);
    $display("sequential window: %0d predictions in %0d cycles, %0d updates accepted",
             consumed - window_start, last_consume_edge - window_edge, updates_accepted);
    if (last_consume_edge - window_edge != consumed - window_start)
      fail("sequential code does not stream at one prediction per cycle");
    feed.delete();
    stream(300);

    // taken-branch code
    refresh_program(400);
    redirect_to(program_block(0, 0));
    stream_until(consumed + CHAIN_BLOCKS + 22, "taken stream");
    // the gap after each prediction of the window counts, so the taken
    // flag of the first one is in and that of the last one is out
    window_start = consumed;
    window_edge = last_consume_edge;
    window_taken = consumed_taken - (last_consumed.taken ? 1 : 0);
    stream_until(window_start + 220, "taken stream");
    window_taken = consumed_taken - window_taken - (last_consumed.taken ? 1 : 0);
    bubble_figure = real'(last_consume_edge - window_edge - (consumed - window_start)) / real'(window_taken);
    $display("taken window: %0d predictions, %0d taken, in %0d cycles",
             consumed - window_start, window_taken, last_consume_edge - window_edge);
    if (window_taken != consumed - window_start)
      fail("taken window holds predictions that are not taken");
    if (last_consume_edge - window_edge != 2 * window_taken)
      fail("a taken branch does not cost exactly one bubble");

    // redirect latency
    worst_latency = 0;
    for (int count = 0; count < 6; count++) begin
      stream(20 + 7 * count);
      timed_redirect(program_block(LOOP_START, 0), latency);
      $display("redirect latency %0d cycles", latency);
      if (latency != 4)
        fail($sformatf("redirect latency %0d cycles, 4 specified", latency));
      if (latency > worst_latency)
        worst_latency = latency;
    end

    // configuration packets and a walk with the loop running
    stream(100);
    feed.push_back(configuration(3'b010));
    stream(150);
    feed.push_back(configuration(3'b011));
    refresh_program(60);
    stream(150);
    feed.push_back(configuration(3'b111));
    refresh_program(200);
    redirect_to(program_block(0, 0));
    stream(1200);
    feed.delete();
    stream(200);

    $display("FIGURE sequential_cycles_per_prediction %0.3f", sequential_figure);
    $display("FIGURE bubbles_per_taken_branch %0.3f", bubble_figure);
    $display("FIGURE redirect_latency_cycles %0d", worst_latency);
  endtask

  // ----------------------------------------------------------------
  // Reset in mid-traffic
  // ----------------------------------------------------------------

  function automatic update_t harmless_update();
    return branch(SEQUENTIAL_BASE + 46'h3, KIND_CONDITIONAL, SEQUENTIAL_BASE + 46'h40, 1'b0);
  endfunction

  // Holds a request on every link, whatever state the bench thinks the
  // design is in; used while the reset is asserted.
  task automatic hold_every_valid();
    if (!redirect_pending) begin
      redirect_request = '0;
      redirect_request.target = pool_address();
      redirect_pending = 1'b1;
    end
    if (!retire_pending) begin
      retire_request = '0;
      retire_pending = 1'b1;
      retire_same_edge = 1'b0;
    end
    if (!update_pending) begin
      update_request = random_update();
      update_pending = 1'b1;
    end
    fetch_budget = -1;
    fetch_percent = 100;
    gap_left = 0;
  endtask

  localparam logic [45:0] RESET_RETURN = POOL_BASE + 46'h2A;

  task automatic reset_in_traffic(int length, logic [45:0] target);
    longint accepted;
    longint count_before;

    hold_every_valid();
    reset_request = 1'b1;
    repeat (length) begin
      cycle();
      hold_every_valid();
    end
    reset_request = 1'b0;
    cycle();

    // first cycle after the reset: an access on every link
    redirect_request = '0;
    redirect_request.target = target;
    redirect_pending = 1'b1;
    retire_request = '0;
    retire_request.action = ACTION_PUSH;
    retire_request.value = RESET_RETURN;
    retire_pending = 1'b1;
    retire_same_edge = 1'b0;
    update_request = harmless_update();
    update_pending = 1'b1;
    count_before = consumed;
    cycle();
    if ((redirect_pending && edge_count - lost_redirect_edge > 2) || retire_pending || update_pending)
      fail($sformatf("first cycle after reset: pending redirect %0d retire %0d update %0d",
                     redirect_pending, retire_pending, update_pending));
    while (retire_pending || update_pending)
      cycle();
    wait_redirect_done("first redirect after reset");
    accepted = redirect_edge;
    while (consumed == count_before && edge_count < accepted + 20)
      cycle();
    if (consumed == count_before)
      fail("no prediction within 20 cycles of the first redirect after reset");
    else if (last_consume_edge - accepted != 4)
      fail($sformatf("first prediction after reset %0d cycles after its redirect", last_consume_edge - accepted));
  endtask

  // One-cycle resets while the update queue is full: the internal reset
  // reaches the queue only at the release edge, at which update_ready must
  // already rise.
  task automatic test_reset_queue();
    int waited;
    fetch_budget = -1;
    fetch_percent = 100;
    resolve_percent = 100;
    retire_lag = 8;
    start_after_reset();
    for (int round = 0; round < 3; round++) begin
      int length;
      length = round == 2 ? 2 : 1;
      send_redirect(5'd0, SEQUENTIAL_BASE, ACTION_NONE, '0, 1'b1);
      waited = 0;
      while (update_ready === 1'b1 && waited < 500) begin
        if (!update_pending) begin
          update_request = harmless_update();
          update_pending = 1'b1;
        end
        stream_cycle();
        waited++;
      end
      if (update_ready === 1'b1)
        fail("update queue not full after 500 cycles of updates");
      $display("reset of %0d cycles with the update queue full", length);
      reset_in_traffic(length, SEQUENTIAL_BASE + 46'h100);
      wait_cycles(WALK_WAIT);
      settle_requests();
    end
  endtask

  task automatic test_reset();
    logic [45:0] return_block;
    fetch_budget = -1;
    fetch_percent = 100;
    resolve_percent = 85;
    start_after_reset();

    // no lookup before the first redirect
    wait_cycles(40);
    if (consumed != 0)
      fail("prediction before the first redirect");
    send_redirect(5'd0, pool_block(0), ACTION_NONE, '0, 1'b1);

    for (int round = 0; round < 3; round++) begin
      fetch_percent = 70;
      update_percent = 30;
      redirect_permille = 40;
      retire_percent = 45;
      config_permille = 10;
      random_traffic(150 + 97 * round);
      reset_in_traffic(round == 0 ? 1 : round == 1 ? 2 : 5, pool_address());

      // the walk is let finish before updates resume
      update_percent = 0;
      config_permille = 0;
      random_traffic(WALK_WAIT);
      settle_requests();
    end

    // the retire taken in the first cycle after reset pushes onto the
    // retire-side stack, and a full restore brings it to a return
    update_percent = 30;
    config_permille = 10;
    random_traffic(211);
    resolve_percent = 100;
    reset_in_traffic(3, SEQUENTIAL_BASE);
    fetch_budget = 0;
    fetch_percent = 0;
    wait_cycles(WALK_WAIT);
    return_block = pool_block(7);
    send_update(branch(return_block + 46'h1, KIND_RETURN, pool_block(9), 1'b1));
    wait_cycles(150);
    retire_older();
    redirect_to(return_block);
    take(1, "return after reset");
    if (last_consumed.next != RESET_RETURN)
      fail($sformatf("return after reset predicts %h, the retire in the first cycle pushed %h",
                     last_consumed.next, RESET_RETURN));
  endtask

  // ----------------------------------------------------------------
  // Block IDs
  // ----------------------------------------------------------------

  task automatic test_ids();
    longint count_before;
    longint accepted;
    longint latency;
    block_t named;

    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    start_after_reset();
    load_program();
    while (feed.size() > 0)
      stream_cycle();
    wait_cycles(150);

    // retire held off: exactly 32 blocks, then nothing
    send_redirect(5'd0, SEQUENTIAL_BASE, ACTION_NONE, '0, 1'b1);
    wait_cycles(100);
    if (consumed != ID_COUNT || flight.size() != ID_COUNT || fetch_valid !== 1'b0)
      fail($sformatf("retire held off: %0d predictions, %0d in flight, fetch_valid %b",
                     consumed, flight.size(), fetch_valid));

    // redirect of the youngest frees no ID, so its lookup waits for a retire
    named = flight[ID_COUNT - 1];
    count_before = consumed;
    send_redirect(named.id, SEQUENTIAL_BASE + 46'h1000, named.action, named.value, 1'b1);
    wait_cycles(40);
    if (consumed != count_before)
      fail("a lookup started with no free block ID");
    retire_oldest();
    wait_cycles(10);
    if (consumed != count_before + 1 || last_consumed.id != 5'd0)
      fail($sformatf("after one retire: %0d new predictions, last ID %0d", consumed - count_before,
                     last_consumed.id));
    wait_cycles(30);
    if (consumed != count_before + 1)
      fail("more than 32 blocks in flight");

    // The same redirect with a retire at its edge: the retire is applied
    // first and frees an ID, so the lookup starts at once.
    named = flight[ID_COUNT - 1];
    retire_request = flight[0];
    retire_pending = 1'b1;
    retire_same_edge = 1'b1;
    count_before = consumed;
    send_redirect(named.id, SEQUENTIAL_BASE + 46'h1800, named.action, named.value, 1'b1);
    accepted = edge_count;
    if (!take_retire || retire_pending || flight.size() != ID_COUNT - 1)
      fail($sformatf("retire not accepted with the redirect of the youngest: %0d in flight", flight.size()));
    while (consumed == count_before && edge_count < accepted + 20)
      cycle();
    latency = last_consume_edge - accepted;
    $display("ids: redirect of youngest block %0d, 32 in flight, retire of block %0d at edge %0d: ID %0d after %0d cycles",
             named.id, retire_request.id, accepted, last_consumed.id, latency);
    if (consumed != count_before + 1 || latency != 4)
      fail($sformatf("redirect of the youngest with a retire at its edge: first prediction after %0d cycles, expected 4",
                     latency));
    wait_cycles(30);
    if (consumed != count_before + 1)
      fail("more than 32 blocks in flight after a redirect with a retire at its edge");

    // redirect of the oldest: full restore, every younger ID freed
    named = flight[0];
    count_before = consumed;
    send_redirect(named.id, SEQUENTIAL_BASE + 46'h2000, named.action, named.value, 1'b1);
    wait_cycles(60);
    if (consumed != count_before + ID_COUNT - 1)
      fail($sformatf("after a redirect of the oldest: %0d new predictions", consumed - count_before));

    // exceptions with keep 0 and no retires never run out of IDs
    for (int count = 0; count < 40; count++) begin
      named = flight[flight.size() - 1 - (count % 3)];
      count_before = consumed;
      send_redirect(named.id, SEQUENTIAL_BASE + 46'h3000 + 46'(count * 'h40), named.action, named.value, 1'b0);
      wait_cycles(8);
      if (consumed == count_before)
        fail($sformatf("no prediction after exception %0d", count));
    end

    // mispredicts with keep 1 in the middle of the flight
    for (int count = 0; count < 10; count++) begin
      retire_oldest();
      retire_oldest();
      named = flight[$urandom_range(flight.size() - 1)];
      send_redirect(named.id, pool_address(), named.action, named.value, 1'b1);
      wait_cycles(12);
    end

    // retires that hold 30 to 32 blocks in flight, on sequential and on
    // taken-branch code, with fetch stalls
    for (int count = 0; count < 12; count++) begin
      retire_lag = 29 + count % 4;
      fetch_mask = count < 4 ? 8'hFF : count < 8 ? 8'hB7 : 8'h3C;
      named = flight[flight.size() - 1];
      send_redirect(named.id, count % 2 ? program_block(0, 0) : SEQUENTIAL_BASE + 46'h6000,
                    named.action, named.value, 1'b1);
      stream(120);
    end

    // redirect into a full queue
    retire_lag = 4;
    fetch_mask = 8'h00;
    stream(20);
    named = flight[flight.size() - 1];
    send_redirect(named.id, SEQUENTIAL_BASE + 46'h4000, named.action, named.value, 1'b1);
    stream(20);
    fetch_mask = 8'hFF;
    stream(80);
    retire_lag = 0;
    stream(60);
  endtask

  // ----------------------------------------------------------------
  // Epochs and redirect latency
  // ----------------------------------------------------------------

  task automatic test_epoch();
    longint latency;
    longint accepted;
    block_t named;
    prediction_t stale;
    logic [45:0] second_target;

    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    retire_lag = 6;
    start_after_reset();
    load_program();
    send_redirect(5'd0, SEQUENTIAL_BASE, ACTION_NONE, '0, 1'b1);
    stream(200);
    feed.delete();

    // latency with fetch_ready high, keep 1 and keep 0
    for (int count = 0; count < 6; count++) begin
      redirect_request.keep = count % 2;
      named = flight[flight.size() - 1 - count % 3];
      redirect_request.id = named.id;
      redirect_request.target = count < 3 ? program_block(LOOP_START, 0) : SEQUENTIAL_BASE + 46'(count * 'h100);
      redirect_request.action = named.action;
      redirect_request.value = named.value;
      redirect_pending = 1'b1;
      while (redirect_pending)
        stream_cycle();
      accepted = edge_count;
      latency = 0;
      while (latency == 0 && edge_count < accepted + 20) begin
        stream_cycle();
        if (last_consume_edge > accepted)
          latency = last_consume_edge - accepted;
      end
      if (latency != 4)
        fail($sformatf("redirect latency %0d cycles with keep %0d", latency, count % 2));
      stream(12 + count);
    end

    // redirect while fetch is stalled: the old-epoch prediction stays, and
    // no further redirect is taken until it has left
    for (int count = 0; count < 3; count++) begin
      fetch_mask = 8'h00;
      stream(12);
      named = flight[flight.size() - 1];
      send_redirect(named.id, program_block(LOOP_START, 0), named.action, named.value, count != 1);
      stale = offered();
      if (fetch_valid !== 1'b1 || stale.epoch == epoch)
        fail("no old-epoch prediction held in the fetch output register");
      second_target = SEQUENTIAL_BASE + 46'h800;
      redirect_request.id = flight.size() > 0 ? flight[flight.size() - 1].id : 5'd0;
      redirect_request.target = second_target;
      redirect_request.action = ACTION_NONE;
      redirect_request.keep = 1'b1;
      redirect_pending = flight.size() > 0;
      stream(20);
      if (fetch_valid !== 1'b1 || offered() != stale)
        fail("old-epoch prediction left the output register while fetch was stalled");
      if (flight.size() > 0 && !redirect_pending)
        fail("second redirect taken while an old-epoch prediction waited");
      fetch_mask = 8'hFF;
      while (redirect_pending)
        stream_cycle();
      stream(30);
    end

    // stalls and ready patterns around taken branches
    redirect_to(program_block(0, 0));
    for (int count = 0; count < 8; count++) begin
      fetch_mask = 8'(8'h5A >> count | 8'h81 << count);
      stream(40);
    end
    fetch_mask = 8'hFF;
    stream(100);
  endtask

  // ----------------------------------------------------------------
  // Update link
  // ----------------------------------------------------------------

  task automatic test_update();
    longint before_low;
    bit     seen_low;
    longint count_before;
    longint window_start;
    longint window_edge;

    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    retire_lag = 8;
    start_after_reset();

    // a burst faster than the engine with no lookups running
    load_program();
    for (int number = 0; number < 12; number++)
      feed.push_back(branch(program_block(number, 2), KIND_CONDITIONAL, program_block(number + 40, 0), 1'b1));
    seen_low = 1'b0;
    before_low = 0;
    while (feed.size() > 0) begin
      stream_cycle();
      if (update_ready === 1'b0 && !seen_low) begin
        seen_low = 1'b1;
        before_low = updates_accepted;
      end
    end
    if (!seen_low || before_low < 8)
      fail($sformatf("update_ready during a burst: low seen %0d, after %0d updates", seen_low, before_low));
    wait_cycles(200);

    // every update of the burst shows in the predictions
    send_redirect(5'd0, program_block(0, 0), ACTION_NONE, '0, 1'b1);
    for (int number = 1; number < 12; number++) begin
      stream(6);
      redirect_to(program_block(number, 0));
    end
    redirect_to(program_block(12, 0));
    stream_until(consumed + 100, "program after the burst");

    // sequential lookups with an update offered in every cycle
    refresh_program(300);
    for (int number = 0; number < 60; number++)
      feed.push_back(branch(program_block(number, 4), KIND_CONDITIONAL, program_block(number + 1, 0),
                            number % 3 == 0));
    redirect_to(SEQUENTIAL_BASE);
    stream_until(consumed + 16, "sequential stream");
    window_start = consumed;
    window_edge = last_consume_edge;
    count_before = updates_accepted;
    stream_until(window_start + 600, "sequential stream");
    if (last_consume_edge - window_edge != consumed - window_start)
      fail($sformatf("sequential stream with updates: %0d predictions in %0d cycles",
                     consumed - window_start, last_consume_edge - window_edge));
    if (updates_accepted - count_before < 100)
      fail($sformatf("only %0d updates in %0d cycles of sequential lookups",
                     updates_accepted - count_before, last_consume_edge - window_edge));
    feed.delete();
    stream(150);

    // configuration packets in queue order
    feed.push_back(branch(pool_block(1) + 46'h2, KIND_JUMP, pool_block(20), 1'b1));
    feed.push_back(configuration(3'b010));
    feed.push_back(branch(pool_block(3) + 46'h5, KIND_JUMP, pool_block(22), 1'b1));
    feed.push_back(configuration(3'b011));
    stream(150);
    redirect_to(pool_block(1));
    stream(10);
    redirect_to(pool_block(3));
    stream(10);
    feed.push_back(configuration(3'b111));
    feed.push_back(branch(pool_block(5) + 46'h1, KIND_CALL, pool_block(24), 1'b1));
    stream(60);
    redirect_to(pool_block(1));
    stream(400);
    redirect_to(pool_block(5));
    stream(20);
    redirect_to(pool_block(1));
    stream(20);

    // lookups racing with updates to the same sets
    update_percent = 60;
    redirect_permille = 60;
    retire_percent = 50;
    config_permille = 0;
    fetch_percent = 90;
    random_traffic(3000);
    settle_requests();
  endtask

  // ----------------------------------------------------------------
  // Deep return stacks
  // ----------------------------------------------------------------

  // Return addresses of the deep call chain: every bit is flipped between
  // the two polarities, and bits [11:3] give each level its own set.
  localparam logic [21:0] DEEP_REGION = 22'h25_A5C3;
  localparam logic [45:0] DEEP_MASK   = 46'h1E1_E1E1_E000;
  localparam int          DEEP_SPARE  = 60;

  function automatic logic [45:0] deep_value(int level, bit polarity);
    logic [45:0] value;
    value[45:24] = DEEP_REGION;
    value[23:12] = 12'(level * 'h9E3 + 'h5A7);
    value[11:3]  = 9'(level * 37 + 11);
    value[2:0]   = 3'(level * 3 + 1);
    return polarity ? ~value : value;
  endfunction

  function automatic logic [45:0] deep_block(int level, bit polarity);
    logic [45:0] call;
    call = deep_value(level, polarity) - 46'd1;
    return {call[45:3], 3'b000};
  endfunction

  // Level k calls from deep_value(k) - 1 into the block of level k + 1 and
  // returns at deep_value(k); the same address XOR DEEP_MASK also returns,
  // for the chain that a full restore brings back from the retire side.
  task automatic load_deep_program(int levels, bit polarity);
    logic [45:0] value;
    logic [45:0] spare;
    logic [45:0] next;
    logic [45:0] places [$];
    logic [29:0] tags [$];
    spare = deep_block(DEEP_SPARE, polarity);
    for (int level = 0; level < levels; level++) begin
      value = deep_value(level, polarity);
      next = level + 1 < levels ? deep_block(level + 1, polarity) : spare;
      send_update(branch(value - 46'd1, KIND_CALL, next, 1'b1));
      send_update(branch(value, KIND_RETURN, spare + 46'h10, 1'b1));
      send_update(branch(value ^ DEEP_MASK, KIND_RETURN, (spare ^ DEEP_MASK) + 46'h10, 1'b1));
      places.push_back(value - 46'd1);
      places.push_back(value);
      places.push_back(value ^ DEEP_MASK);
    end
    send_update(branch(spare, KIND_RETURN, spare + 46'h10, 1'b1));
    send_update(branch(spare + 46'h8, KIND_RETURN, spare + 46'h10, 1'b1));
    places.push_back(spare);
    places.push_back(spare + 46'h8);

    // no set may need more than its four ways
    foreach (places[index]) begin
      tags.delete();
      foreach (places[other])
        if (row_index(places[other]) == row_index(places[index])
            && !(tag_of(places[other]) inside {tags}))
          tags.push_back(tag_of(places[other]));
      if (tags.size() > 4)
        fail($sformatf("bench error: deep program needs %0d ways at %h", tags.size(), places[index]));
    end
    wait_cycles(QUEUE_ENTRIES * UPDATE_CYCLES);
  endtask

  // Position in flight of the first block with the given action, and with
  // the given return address unless that is zero.
  function automatic int flight_find(logic [1:0] action, logic [45:0] value);
    foreach (flight[index])
      if (flight[index].action == action && (value == '0 || flight[index].value == value))
        return index;
    return -1;
  endfunction

  task automatic redirect_found(int position, logic [45:0] target, bit keep, string what);
    if (position < 1) begin
      fail($sformatf("bench error: %s not in flight behind an older block", what));
      return;
    end
    send_redirect(flight[position].id, target, flight[position].action, flight[position].value, keep);
  endtask

  // First the speculative stack alone holds the chain while its returns
  // read every level back. Two checkpoint restores come in while returns
  // stream: one of the first return, whose saved pointer is at the top of
  // the ring, and one of a call twelve levels down, after which the chain
  // climbs again. Then the retire-side copy, which differs in every entry,
  // is loaded by a full restore, with the pop of the named return on the
  // 40-level chain, and read back to the bottom. Chains of 40 and 41 levels
  // let every entry be read from the array.
  task automatic test_deep_stack();
    logic [45:0] spare;
    int          lower;
    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    retire_mask = DEEP_MASK;
    for (int round = 0; round < 8; round++) begin
      int  levels;
      bit  polarity;
      bit  restore;
      polarity = round[0];
      levels = DEPTH_MAX + int'(round[1]);
      restore = round[2];
      spare = deep_block(DEEP_SPARE, polarity);
      if (restore)
        $display("deep stack: %0d levels, polarity %0d, full restore", levels, polarity);
      else
        $display("deep stack: %0d levels, polarity %0d, speculative", levels, polarity);
      start_after_reset();
      load_deep_program(levels, polarity);

      retire_pushes_only = restore;
      retire_lag = restore ? 4 : 20;
      send_redirect(5'd0, deep_block(0, polarity), ACTION_NONE, '0, 1'b1);
      if (!restore) begin
        lower = levels - 12;
        stream_until(consumed + levels + 4, "deep calls");
        redirect_found(flight_find(ACTION_POP, '0), deep_value(levels - 1, polarity), 1'b1, "first return");
        stream_until(consumed + 3, "deep returns");
        redirect_found(flight_find(ACTION_PUSH, deep_value(lower, polarity)), deep_block(lower + 1, polarity),
                       1'b1, "lower call");
        stream_until(consumed + 2 * levels - lower + 6, "deep returns");
      end else begin
        stream_until(consumed + levels + 2, "deep calls");
        while (flight.size() == 0 || flight[0].action == ACTION_PUSH || retire_pending)
          stream_cycle();
        send_redirect(flight[0].id, spare + 46'h8, flight[0].action, flight[0].value, !round[1]);
        retire_pushes_only = 1'b0;
        retire_lag = 20;
        stream_until(consumed + levels + 6, "restored returns");
      end
    end
    retire_mask = '0;
    retire_pushes_only = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Checkpoint sweep
  // ----------------------------------------------------------------

  localparam logic [45:0] SWEEP_BASE  = 46'h0E_3C00_0000;
  localparam int          SWEEP_JUMPS = ID_COUNT - 1;
  localparam int          SWEEP_CALLS = DEPTH_MAX;

  function automatic logic [45:0] sweep_block(int number);
    return SWEEP_BASE + 46'(number * 8);
  endfunction

  // A jump chain of up to 31 blocks leads into a call chain whose level k
  // calls at offset 3 and returns at offset 4 of its own block.
  task automatic load_sweep_program();
    for (int jump = 0; jump < SWEEP_JUMPS; jump++)
      send_update(branch(sweep_block(jump) + 46'h7, KIND_JUMP,
                         jump + 1 < SWEEP_JUMPS ? sweep_block(jump + 1) : sweep_block(SWEEP_JUMPS), 1'b1));
    for (int level = 0; level < SWEEP_CALLS; level++) begin
      send_update(branch(sweep_block(SWEEP_JUMPS + level) + 46'h3, KIND_CALL,
                         sweep_block(SWEEP_JUMPS + level + 1), 1'b1));
      send_update(branch(sweep_block(SWEEP_JUMPS + level) + 46'h4, KIND_RETURN, sweep_block(200), 1'b1));
    end
    send_update(branch(sweep_block(120), KIND_RETURN, sweep_block(200), 1'b1));
    wait_cycles(QUEUE_ENTRIES * UPDATE_CYCLES);
  endtask

  // Every ID is named by a checkpoint restore while its saved pointer and
  // occupancy are 26 and then 37, which between them set and clear every
  // bit, and the returns that follow run the stack down to empty.
  task automatic test_checkpoint_sweep();
    int          jumps;
    int          position;
    logic [45:0] value;
    fetch_budget = -1;
    fetch_mask = 8'hFF;
    resolve_percent = 100;
    retire_lag = 8;
    start_after_reset();
    load_sweep_program();
    send_redirect(5'd0, sweep_block(200), ACTION_NONE, '0, 1'b1);
    stream(20);
    for (int round = 0; round < 2 * ID_COUNT; round++) begin
      int id;
      int level;
      id = round / 2;
      level = round % 2 ? 37 : 26;
      jumps = (id - level - next_id + 3 * ID_COUNT) % ID_COUNT;
      redirect_to(sweep_block(SWEEP_JUMPS - jumps));
      stream_until(consumed + jumps + level + 3, "sweep calls");
      value = sweep_block(SWEEP_JUMPS + level) + 46'h4;
      position = flight_find(ACTION_PUSH, value);
      if (position >= 0 && int'(flight[position].id) != id)
        fail($sformatf("bench error: sweep names ID %0d, not %0d", flight[position].id, id));
      redirect_found(position, sweep_block(120), 1'b1, "sweep call");
      stream_until(consumed + level + 5, "sweep returns");
    end
  endtask

  // ----------------------------------------------------------------
  // Directed cases from the model
  // ----------------------------------------------------------------

  task automatic run_case_file(string path);
    int          file;
    int          count;
    string       line;
    string       word;
    string       case_name;
    logic [63:0] field [9];
    int          cases;
    bit          free_retire;
    update_t     request;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    cases = 0;
    fetch_mask = 8'hFF;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      for (int index = 0; index < 9; index++)
        field[index] = '0;
      count = $sscanf(line, "%s %h %h %h %h %h %h %h %h", word, field[0], field[1], field[2],
                      field[3], field[4], field[5], field[6], field[7]);
      case (word)
        "case": begin
          cases++;
          case_name = line.substr(5, line.len() - 2);
          $display("case %s", case_name);
          fetch_mask = 8'hFF;
          start_after_reset();
        end
        "U": begin
          request = branch(field[0][45:0], field[1][2:0], field[2][45:0], field[3][0]);
          request.hit = field[4][0];
          request.way = field[5][1:0];
          send_update(request);
        end
        "C": send_update(configuration(field[0][2:0]));
        "W": wait_cycles(int'(field[0]));
        "Q": fetch_mask = field[0][7:0];
        "R": send_redirect(field[0][4:0], field[1][45:0], field[2][1:0], field[3][45:0], field[4][0]);
        "B": begin
          if (flight.size() == 0) begin
            fail("case file: B with no block in flight");
          end else begin
            retire_request = flight[0];
            retire_pending = 1'b1;
            retire_same_edge = 1'b1;
            redirect_request.id = field[0][4:0];
            redirect_request.target = field[1][45:0];
            redirect_request.action = field[2][1:0];
            redirect_request.value = field[3][45:0];
            redirect_request.keep = field[4][0];
            redirect_pending = 1'b1;
            wait_redirect_done("case file B");
            if (retire_pending)
              fail("case file: retire not taken with its redirect");
            retire_pending = 1'b0;
          end
        end
        "T": begin
          if (flight.size() > 0 && flight[0].id != field[0][4:0])
            fail($sformatf("case file: retire of %0d is not the oldest block", field[0][4:0]));
          free_retire = lookups_started && flight.size() == 0;
          send_retire(field[0][4:0], field[1][1:0], field[2][45:0]);

          // With no block in flight the retire must come before the first
          // block of the epoch is given an ID, which the design counts and
          // the bench does not see until it is offered.
          if (free_retire && edge_count != redirect_edge + 1)
            fail($sformatf("case file: retire with no block in flight taken %0d edges after the redirect, expected 1",
                           edge_count - redirect_edge));
        end
        "P": begin
          take(1, "case file P");
          if (last_consumed.id != field[0][4:0] || last_consumed.start != field[1][45:0]
              || last_consumed.end_offset != field[2][2:0] || last_consumed.taken != field[3][0]
              || last_consumed.kind != field[4][2:0] || last_consumed.next != field[5][45:0]
              || last_consumed.hit != field[6][0] || last_consumed.way != field[7][1:0])
            fail($sformatf("case %s: prediction %s, the model gives:%s", case_name, show(last_consumed),
                           line.substr(1, line.len() - 2)));
        end
        "S": begin
          for (int index = 0; index < int'(field[0]); index++) begin
            take(1, "case file S");
            while (flight.size() > 8)
              retire_oldest();
          end
          count = 0;
          for (int depth = 0; depth < DEPTHS; depth++)
            if (depth_alive[depth])
              count++;
          if (count != 1)
            fail($sformatf("case file: stack depth not settled by the case, depths%s", depths_alive()));
          else
            $display("RAS_DEPTH%s from the case", depths_alive());
        end
        default: fail($sformatf("case file: unknown line '%s'", line));
      endcase
    end
    $fclose(file);
    if (cases == 0)
      fail($sformatf("no case in %s", path));
    $display("%0d cases from %s", cases, path);
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    void'($urandom(seed));
    cycle_limit = 200000;

    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fetch_ready = 1'b0;
    redirect_valid = 1'b0;
    redirect_id = '0;
    redirect_target = '0;
    redirect_action = '0;
    redirect_return = '0;
    redirect_keep = 1'b0;
    update_valid = 1'b0;
    update_config = 1'b0;
    update_pc = '0;
    update_type = '0;
    update_target = '0;
    update_taken = 1'b0;
    update_hit = 1'b0;
    update_way = '0;
    retire_valid = 1'b0;
    retire_id = '0;
    retire_action = '0;
    retire_return = '0;

    bench_running = 1'b0;
    edge_count = 0;
    lost_redirect_edge = -100;
    errors = 0;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    just_released = 1'b0;
    reset_request = 1'b0;
    redirect_pending = 1'b0;
    retire_pending = 1'b0;
    retire_same_edge = 1'b0;
    update_pending = 1'b0;
    redirect_request = '0;
    retire_request = '0;
    update_request = '0;
    fetch_mask = 8'hFF;
    fetch_percent = 0;
    fetch_budget = 0;
    gap_left = 0;
    last_fetch_valid = 1'b0;
    consumed = 0;
    consumed_taken = 0;
    ready_run = 0;
    stream_flight = 0;
    last_consume_edge = 0;
    last_consumed = '0;
    resolve_percent = 100;
    retire_lag = 8;
    retire_pushes_only = 1'b0;
    retire_mask = '0;
    updates_accepted = 0;
    update_percent = 0;
    redirect_permille = 0;
    retire_percent = 0;
    config_permille = 0;
    reserved_percent = 0;
    expected_start = '0;
    epoch_start_edge = 0;
    old_epoch = 1'b0;
    old_expected_start = '0;
    for (int index = 0; index < POOL_PAGES * POOL_BLOCKS; index++) begin
      pool_hit[index] = 1'b0;
      pool_way[index] = 2'd0;
    end
    for (int index = 0; index < 512; index++)
      rows[index] = '0;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      depth_alive[depth] = 1'b1;
      for (int index = 0; index < DEPTH_MAX; index++) begin
        speculative_entry[depth][index] = '0;
        retired_entry[depth][index] = '0;
      end
      for (int index = 0; index < ID_COUNT; index++) begin
        checkpoint_pointer[depth][index] = 0;
        checkpoint_occupancy[depth][index] = 0;
      end
    end
    reset_model();
    issue_reset();
    issue_checked = 0;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    bench_running = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "reset":    test_reset();
      "reset_queue": test_reset_queue();
      "ids":      test_ids();
      "epoch":    test_epoch();
      "update":   test_update();
      "directed": run_case_file({`CASE_DIR, "/directed.txt"});
      "stack": begin
        run_case_file({`CASE_DIR, "/stack.txt"});
        test_deep_stack();
        test_checkpoint_sweep();
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
