package xbar_model_pkg;

  import xbar_pkg::*;

  // rising clk edges after rst_n falls from which the outputs show their reset values
  localparam int RESET_EDGE = 3;
  localparam int DATA_RESET_EDGE = 4;

  // windows that the specification leaves open, bounded here
  localparam int POWER_UP_CYCLES = 8;
  localparam int OCCUPANCY_LAG = 4;

  // cycles from a frame's grant pulse to the first cycle in which CELL_COUNT includes it
  localparam int COUNT_DELAY = 3;

  // status history kept for snapshot reads, in cycles
  localparam int HISTORY_CYCLES = 400;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [31:0] ID_VALUE = 32'h5842_0018;
  localparam logic [LINKS-1:0] ALL_LINKS = '1;

  typedef logic [63:0] beat_t;

  typedef struct {
    logic rst_n;
    logic [LINKS*LINKS-1:0] ig_req;
    logic [LINKS*64-1:0] ig_data;
    logic [LINKS-1:0] eg_credit;
  } core_inputs_t;

  typedef struct {
    logic ig_frame;
    logic [LINKS-1:0] ig_grant_valid;
    logic [LINKS*PORT_BITS-1:0] ig_grant_port;
    logic [LINKS*32-1:0] eg_data;
    logic [LINKS-1:0] eg_valid;
    logic [LINKS-1:0] eg_first;
    logic core_ready;
  } core_outputs_t;

  // a word takes effect from a cycle between from_early and from_late, NEVER while still in flight
  typedef struct {
    logic [LINKS-1:0] in_enable;
    logic [LINKS-1:0] out_enable;
    int id;
    longint from_early;
    longint from_late;
  } config_word_t;

  typedef struct {
    longint cycle;
    logic ready;
    logic [31:0] cell_count;
    logic [LINKS-1:0] overflow;
  } status_entry_t;

  // status registers that cross as snapshots
  typedef enum int {
    SNAP_READY,
    SNAP_CELL_COUNT,
    SNAP_OVERFLOW
  } snapshot_t;

  class xbar_cell;
    int source;
    int destination;
    longint grant_cycle;
    beat_t beats[CELL_BEATS];
    bit qualified;
  endclass

  class xbar_core_model;

    longint cycle;
    int errors;
    int reported;
    int report_limit = 20;

    // resets
    bit rst_low;
    longint fall_cycle;
    longint release_cycle;
    bit awaiting_ready;
    bit ready_late_reported;
    longint ready_early;
    longint ready_late;

    // configuration words in issue order, entry 0 in use
    config_word_t words[$];
    int next_word_id;

    // matcher
    bit ready;
    int phase;
    bit frame_q;
    int grant_pointer[LINKS];
    int accept_pointer[LINKS];
    bit sample_valid;
    logic [LINKS-1:0] sampled_request[LINKS];
    int sampled_words;
    int space_state[LINKS];
    bit previous_frame_idle;
    logic [LINKS-1:0] grant_valid_q;
    int grant_port_q[LINKS];
    bit matched_now;
    int matched_source[LINKS];

    // one iSLIP evaluation
    int match_source[LINKS];
    int match_port[LINKS];
    int next_grant_pointer[LINKS];
    int next_accept_pointer[LINKS];
    int first_iteration_accepts;
    int third_iteration_matches;
    bit grant_wrap_now[LINKS][LINKS];
    bit accept_wrap_now[LINKS][LINKS];

    // scheduler and output stage
    int occupancy_min[LINKS];
    int occupancy_max[LINKS];
    int credit_count[LINKS];
    bit credit_q[LINKS];
    logic [LINKS-1:0] overflow;
    longint busy_until[LINKS];
    xbar_cell waiting[LINKS][$];
    xbar_cell streams[LINKS][$];
    longint stream_start[LINKS][$];
    xbar_cell capturing[$];
    logic [31:0] last_nibbles[LINKS];
    logic [31:0] cell_count;

    status_entry_t history[$];

    // cells that found their output idle with credit, by grant cycle and output
    bit qualified_cells[longint];

    // status as the snapshot capture sees it in this cycle
    logic [31:0] counted[COUNT_DELAY + 1];

    // what this cycle leaves for the clock gate checks
    bit occupied_now;
    bit occupied_before;
    bit granted_now;
    bit granted_before[2];
    bit any_request_may;
    bit any_request_must;
    longint grant_to_output[LINKS][2];
    longint grant_to_input[LINKS][2];
    longint drain_decided[LINKS][2];

    // coverage
    int frames;
    int match_total;
    int uncertain_frames;
    int mid_frame_eligibility;
    int first_after_idle;
    int third_iteration_frames;
    int overflow_events;
    int word_switches;
    bit grant_wrap_seen[LINKS][LINKS];
    bit accept_wrap_seen[LINKS][LINKS];

    function new();
      cycle = 0;
      errors = 0;
      reported = 0;
      rst_low = 1;
      fall_cycle = 0;
      release_cycle = 0;
      awaiting_ready = 0;
      ready_late_reported = 0;
      words.delete();
      next_word_id = 0;
      history.delete();
      occupied_before = 0;
      granted_before = '{0, 0};
      reset_state();
    endfunction

    function void report(string text);
      errors++;
      if (reported < report_limit) begin
        reported++;
        $error("model: cycle %0d: %s", cycle, text);
      end
    endfunction

    function void reset_state();
      ready = 0;
      ready_early = NEVER;
      ready_late = NEVER;
      any_request_may = 0;
      any_request_must = 0;
      foreach (counted[k])
        counted[k] = '0;
      phase = 7;
      frame_q = 0;
      sample_valid = 0;
      previous_frame_idle = 1;
      grant_valid_q = '0;
      matched_now = 0;
      cell_count = '0;
      overflow = '0;
      capturing.delete();
      for (int k = 0; k < LINKS; k++) begin
        grant_pointer[k] = 0;
        accept_pointer[k] = 0;
        grant_port_q[k] = -1;
        matched_source[k] = -1;
        occupancy_min[k] = 0;
        occupancy_max[k] = 0;
        credit_count[k] = 0;
        credit_q[k] = 0;
        busy_until[k] = 0;
        waiting[k].delete();
        streams[k].delete();
        stream_start[k].delete();
        last_nibbles[k] = '0;
        grant_to_output[k] = '{-100, -100};
        grant_to_input[k] = '{-100, -100};
        drain_decided[k] = '{-100, -100};
      end
    endfunction

    // configuration words, in the order in which the APB side sends them

    function int push_word(logic [LINKS-1:0] in_enable, logic [LINKS-1:0] out_enable);
      config_word_t word;
      word.in_enable = in_enable;
      word.out_enable = out_enable;
      word.id = next_word_id;
      word.from_early = NEVER;
      word.from_late = NEVER;
      next_word_id++;
      words.push_back(word);
      return word.id;
    endfunction

    // the core's copy holds the word from a cycle in this range; the first word after a core reset
    // also sets the cycle in which core_ready must rise
    function void word_arrives(int id, longint early, longint late);
      foreach (words[k])
        if (words[k].id == id) begin
          words[k].from_early = early;
          words[k].from_late = late;
          if (!ready && ready_late == NEVER) begin
            ready_early = early + 1;
            ready_late = late + 1;
          end
        end
    endfunction

    // status as seen by the snapshot capture, one entry for each change

    function void record_status();
      status_entry_t entry;
      bit cleared;
      cleared = rst_low && cycle >= fall_cycle + RESET_EDGE;
      entry.cycle = cycle;
      entry.ready = cleared ? 1'b0 : ready;
      entry.cell_count = (cleared || cycle < COUNT_DELAY) ? '0 : counted[(cycle - COUNT_DELAY) % (COUNT_DELAY + 1)];
      entry.overflow = cleared ? '0 : overflow;
      if (history.size() > 0) begin
        status_entry_t last;
        last = history[history.size() - 1];
        if (last.ready === entry.ready && last.cell_count === entry.cell_count && last.overflow === entry.overflow)
          return;
      end
      history.push_back(entry);
      while (history.size() > 2 && history[1].cycle < cycle - HISTORY_CYCLES)
        void'(history.pop_front());
    endfunction

    // true when the status held the value in some cycle from first to last
    function bit status_held(snapshot_t which, logic [31:0] value, longint first, longint last);
      for (int k = 0; k < history.size(); k++) begin
        longint held_until;
        logic [31:0] held;
        held_until = (k + 1 < history.size()) ? history[k + 1].cycle - 1 : NEVER;
        if (history[k].cycle > last || held_until < first)
          continue;
        case (which)
          SNAP_READY: held = {31'b0, history[k].ready};
          SNAP_CELL_COUNT: held = history[k].cell_count;
          default: held = {{(32 - LINKS){1'b0}}, history[k].overflow};
        endcase
        if (held === value)
          return 1;
      end
      return 0;
    endfunction

    // iSLIP over three iterations; results in match_source, match_port and the next pointers

    function void islip(input logic [LINKS-1:0] request[LINKS], input bit eligible[LINKS]);
      bit input_matched[LINKS];
      bit output_matched[LINKS];
      int granted[LINKS];
      for (int k = 0; k < LINKS; k++) begin
        match_source[k] = -1;
        match_port[k] = -1;
        input_matched[k] = 0;
        output_matched[k] = 0;
        next_grant_pointer[k] = grant_pointer[k];
        next_accept_pointer[k] = accept_pointer[k];
      end
      first_iteration_accepts = 0;
      third_iteration_matches = 0;
      foreach (grant_wrap_now[j, p]) begin
        grant_wrap_now[j][p] = 0;
        accept_wrap_now[j][p] = 0;
      end

      for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
        // grant
        for (int j = 0; j < LINKS; j++) begin
          int below;
          granted[j] = -1;
          if (!eligible[j] || output_matched[j])
            continue;
          below = 0;
          for (int step = 0; step < LINKS; step++) begin
            int i;
            i = (grant_pointer[j] + step) % LINKS;
            if (!input_matched[i] && request[i][j]) begin
              if (granted[j] < 0)
                granted[j] = i;
              if (i < grant_pointer[j])
                below++;
            end
          end
          if (granted[j] >= 0 && granted[j] < grant_pointer[j] && below > 1)
            grant_wrap_now[j][grant_pointer[j]] = 1;
        end

        // accept
        for (int i = 0; i < LINKS; i++) begin
          int below;
          if (input_matched[i])
            continue;
          below = 0;
          for (int j = 0; j < LINKS; j++)
            if (granted[j] == i && j < accept_pointer[i])
              below++;
          for (int step = 0; step < LINKS; step++) begin
            int j;
            j = (accept_pointer[i] + step) % LINKS;
            if (granted[j] == i) begin
              if (j < accept_pointer[i] && below > 1)
                accept_wrap_now[i][accept_pointer[i]] = 1;
              input_matched[i] = 1;
              output_matched[j] = 1;
              match_source[j] = i;
              match_port[i] = j;
              if (iteration == 0) begin
                next_grant_pointer[j] = (i + 1) % LINKS;
                next_accept_pointer[i] = (j + 1) % LINKS;
                first_iteration_accepts++;
              end
              if (iteration == ITERATIONS - 1)
                third_iteration_matches++;
              break;
            end
          end
        end
      end
    endfunction

    // frame sampling, cycle 0

    function void sample_frame(core_inputs_t in, real now_ns);
      sample_valid = 1;
      for (int i = 0; i < LINKS; i++)
        sampled_request[i] = in.ig_req[i * LINKS +: LINKS];

      // the copy in this cycle is the last word that has surely arrived, or one that may have
      while (words.size() > 1 && words[1].from_late <= cycle) begin
        void'(words.pop_front());
        word_switches++;
      end
      sampled_words = 1;
      while (sampled_words < words.size() && words[sampled_words].from_early <= cycle)
        sampled_words++;

      for (int j = 0; j < LINKS; j++) begin
        bit space_early;
        bit space_late;
        space_early = occupancy_min[j] <= BUFFER_BEATS - CELL_BEATS;
        space_late = occupancy_max[j] <= BUFFER_BEATS - CELL_BEATS;
        space_state[j] = (space_early && space_late) ? 1 : (!space_early && !space_late) ? 0 : 2;
      end

      // whether the matcher's later stages have live requests this frame
      any_request_may = 0;
      any_request_must = 1;
      for (int w = 0; w < sampled_words; w++) begin
        bit live_sure;
        live_sure = 0;
        for (int i = 0; i < LINKS; i++)
          for (int j = 0; j < LINKS; j++)
            if (sampled_request[i][j] && words[w].in_enable[i] && words[w].out_enable[j]) begin
              if (space_state[j] != 0)
                any_request_may = 1;
              if (space_state[j] == 1)
                live_sure = 1;
            end
        if (!live_sure)
          any_request_must = 0;
      end
    endfunction

    // cycle 7: the match that the observed grants allow, or an error

    function void resolve_frame(core_outputs_t seen, bit in_reset);
      bit seen_output[LINKS];
      bit seen_valid[LINKS];
      int seen_port[LINKS];
      bit any_request;
      bit uncertain;
      int chosen;

      for (int k = 0; k < LINKS; k++) begin
        seen_output[k] = 0;
        seen_valid[k] = (seen.ig_grant_valid[k] === 1'b1);
        seen_port[k] = seen_valid[k] ? int'(seen.ig_grant_port[k * PORT_BITS +: PORT_BITS]) : -1;
      end
      for (int k = 0; k < LINKS; k++)
        if (seen_valid[k] && seen_port[k] >= 0 && seen_port[k] < LINKS)
          seen_output[seen_port[k]] = 1;

      uncertain = 0;
      for (int j = 0; j < LINKS; j++)
        if (space_state[j] == 2)
          uncertain = 1;
      if (uncertain)
        uncertain_frames++;

      if (sampled_words > words.size())
        sampled_words = words.size();
      chosen = -1;
      for (int w = 0; w < sampled_words && chosen < 0; w++) begin
        logic [LINKS-1:0] request[LINKS];
        bit eligible[LINKS];
        bit same;
        for (int j = 0; j < LINKS; j++)
          eligible[j] = words[w].out_enable[j] && (space_state[j] == 1 || (space_state[j] == 2 && seen_output[j]));
        for (int i = 0; i < LINKS; i++)
          request[i] = words[w].in_enable[i] ? sampled_request[i] : '0;
        islip(request, eligible);
        same = 1;
        for (int i = 0; i < LINKS; i++)
          if (match_port[i] != seen_port[i])
            same = 0;
        if (same)
          chosen = w;
      end

      if (chosen < 0 && in_reset && seen.ig_grant_valid === '0)
        chosen = 0;
      if (chosen < 0) begin
        // report against the newest admissible word and go on with its result
        logic [LINKS-1:0] request[LINKS];
        bit eligible[LINKS];
        string text;
        int w;
        w = sampled_words - 1;
        for (int j = 0; j < LINKS; j++)
          eligible[j] = words[w].out_enable[j] && space_state[j] != 0;
        for (int i = 0; i < LINKS; i++)
          request[i] = words[w].in_enable[i] ? sampled_request[i] : '0;
        islip(request, eligible);
        text = $sformatf("grants differ from the matching of %0d admissible words:", sampled_words);
        for (int i = 0; i < LINKS; i++)
          if (match_port[i] != seen_port[i])
            text = {text, $sformatf(" input %0d expected %0d seen %0d;", i, match_port[i], seen_port[i])};
        for (int k = 0; k < sampled_words; k++)
          text = {text, $sformatf(" word %0d in %h out %h;", k, words[k].in_enable, words[k].out_enable)};
        report(text);
      end else begin
        for (int k = 0; k < chosen; k++) begin
          void'(words.pop_front());
          word_switches++;
        end
      end

      any_request = 0;
      for (int i = 0; i < LINKS; i++)
        if (sampled_request[i] != '0)
          any_request = 1;
      if (previous_frame_idle && first_iteration_accepts > 0)
        first_after_idle++;
      if (third_iteration_matches > 0)
        third_iteration_frames++;
      previous_frame_idle = !any_request;

      // commit
      foreach (grant_wrap_now[j, p]) begin
        grant_wrap_seen[j][p] |= grant_wrap_now[j][p];
        accept_wrap_seen[j][p] |= accept_wrap_now[j][p];
      end
      matched_now = 0;
      for (int k = 0; k < LINKS; k++) begin
        grant_pointer[k] = next_grant_pointer[k];
        accept_pointer[k] = next_accept_pointer[k];
        grant_valid_q[k] = (match_port[k] >= 0);
        grant_port_q[k] = match_port[k];
        matched_source[k] = match_source[k];
        if (match_source[k] >= 0)
          matched_now = 1;
      end
      frames++;
    endfunction

    // pointer positions at which a wrap in circular order has been seen
    function int wrap_positions(bit accept_side);
      int count;
      count = 0;
      foreach (grant_wrap_seen[k, p])
        count += accept_side ? accept_wrap_seen[k][p] : grant_wrap_seen[k][p];
      return count;
    endfunction

    // questions the bench asks about the frame sampled last

    function bit may_be_eligible(int j);
      return space_state[j] != 0;
    endfunction

    function bit may_be_enabled(int i, int j);
      for (int w = 0; w < sampled_words && w < words.size(); w++)
        if (words[w].in_enable[i] && words[w].out_enable[j])
          return 1;
      return 0;
    endfunction

    function bit sampled_request_bit(int i, int j);
      return sampled_request[i][j];
    endfunction

    // expected outputs of this cycle

    function void expected(output core_outputs_t expect_out);
      expect_out.ig_frame = frame_q;
      expect_out.core_ready = ready;
      expect_out.ig_grant_valid = '0;
      expect_out.ig_grant_port = '0;
      expect_out.eg_valid = '0;
      expect_out.eg_first = '0;
      expect_out.eg_data = '0;
      for (int i = 0; i < LINKS; i++) begin
        if (ready && phase == 7)
          expect_out.ig_grant_valid[i] = grant_valid_q[i];
        if (grant_port_q[i] >= 0)
          expect_out.ig_grant_port[i * PORT_BITS +: PORT_BITS] = PORT_BITS'(grant_port_q[i]);
      end
      for (int j = 0; j < LINKS; j++) begin
        logic [31:0] nibbles;
        nibbles = last_nibbles[j];
        for (int s = 0; s < streams[j].size(); s++) begin
          longint offset;
          offset = cycle - stream_start[j][s];
          if (offset >= 0 && offset < 2 * CELL_BEATS) begin
            beat_t beat;
            beat = streams[j][s].beats[offset / 2];
            expect_out.eg_valid[j] = 1;
            expect_out.eg_first[j] = (offset == 0);
            for (int k = 0; k < SLICES; k++)
              nibbles[4 * k +: 4] = offset[0] ? beat[8 * k + 4 +: 4] : beat[8 * k +: 4];
          end
        end
        expect_out.eg_data[32 * j +: 32] = nibbles;
      end
    endfunction

    function void compare(core_outputs_t seen, core_outputs_t expect_out);
      if (seen.core_ready !== expect_out.core_ready)
        report($sformatf("core_ready %b, expected %b", seen.core_ready, expect_out.core_ready));
      if (seen.ig_frame !== expect_out.ig_frame)
        report($sformatf("ig_frame %b, expected %b", seen.ig_frame, expect_out.ig_frame));
      if (seen.ig_grant_valid !== expect_out.ig_grant_valid)
        report($sformatf("ig_grant_valid %h, expected %h", seen.ig_grant_valid, expect_out.ig_grant_valid));
      for (int i = 0; i < LINKS; i++) begin
        logic [PORT_BITS-1:0] port_seen;
        logic [PORT_BITS-1:0] port_expected;
        port_seen = seen.ig_grant_port[i * PORT_BITS +: PORT_BITS];
        port_expected = expect_out.ig_grant_port[i * PORT_BITS +: PORT_BITS];
        if (port_seen !== port_expected)
          report($sformatf("ig_grant_port of input %0d is %0d, expected %0d", i, port_seen, port_expected));
      end
      for (int j = 0; j < LINKS; j++) begin
        logic [31:0] data_seen;
        logic [31:0] data_expected;
        data_seen = seen.eg_data[32 * j +: 32];
        data_expected = expect_out.eg_data[32 * j +: 32];
        if (seen.eg_valid[j] !== expect_out.eg_valid[j])
          report($sformatf("eg_valid of output %0d is %b, expected %b", j, seen.eg_valid[j], expect_out.eg_valid[j]));
        if (seen.eg_first[j] !== expect_out.eg_first[j])
          report($sformatf("eg_first of output %0d is %b, expected %b", j, seen.eg_first[j], expect_out.eg_first[j]));
        if (data_seen !== data_expected)
          for (int k = 0; k < SLICES; k++)
            if (data_seen[4 * k +: 4] !== data_expected[4 * k +: 4])
              report($sformatf("eg_data of output %0d slice %0d is %h, expected %h", j, k, data_seen[4 * k +: 4],
                               data_expected[4 * k +: 4]));
      end
    endfunction

    // one clock cycle: the inputs driven in it and the outputs seen in it

    function void step(core_inputs_t in, core_outputs_t seen, real now_ns);
      core_outputs_t expect_out;
      bit held_low;
      bit skip;

      // reset edges, as driven for this cycle
      if (in.rst_n !== 1'b1 && !rst_low) begin
        rst_low = 1;
        fall_cycle = cycle;
        awaiting_ready = 0;
      end
      if (in.rst_n === 1'b1 && rst_low) begin
        rst_low = 0;
        release_cycle = cycle;
        awaiting_ready = 1;
        ready_late_reported = 0;
      end

      // the copy is invalid after a core reset until the first word sent after it arrives
      if (cycle == fall_cycle + DATA_RESET_EDGE + 1) begin
        reset_state();
        words.delete();
      end

      // A cell in progress goes on in the tiles until the reset reaches them, so eg_data follows it
      // after eg_valid has fallen, up to the fourth edge.
      held_low = rst_low && cycle >= fall_cycle + RESET_EDGE;
      skip = cycle < POWER_UP_CYCLES;

      // core_ready rises in the cycle after the core's copy takes its first word
      if (!ready && awaiting_ready && !rst_low) begin
        if (seen.core_ready === 1'b1) begin
          if (cycle < ready_early)
            report($sformatf("core_ready rose before cycle %0d", ready_early));
          ready = 1;
          awaiting_ready = 0;
        end else if (cycle >= ready_late && !ready_late_reported) begin
          ready_late_reported = 1;
          report($sformatf("core_ready has not risen in cycle %0d", ready_late));
        end
      end

      // grants of the frame sampled in cycle 0
      if (ready && phase == 7 && sample_valid) begin
        resolve_frame(seen, held_low);
        sample_valid = 0;
      end

      expected(expect_out);
      if (held_low) begin
        expect_out.core_ready = 0;
        expect_out.ig_frame = 0;
        expect_out.ig_grant_valid = '0;
        expect_out.ig_grant_port = '0;
        expect_out.eg_valid = '0;
        expect_out.eg_first = '0;
      end
      if (!skip)
        compare(seen, expect_out);
      for (int j = 0; j < LINKS; j++)
        last_nibbles[j] = expect_out.eg_data[32 * j +: 32];

      // an output refused in cycle 0 that has space by the second grant
      if (ready && phase == 3 && sample_valid)
        for (int j = 0; j < LINKS; j++)
          if (space_state[j] == 0 && occupancy_min[j] <= BUFFER_BEATS - CELL_BEATS)
            mid_frame_eligibility++;

      // status and gate terms of this cycle
      record_status();
      occupied_before = occupied_now;
      occupied_now = 0;
      for (int j = 0; j < LINKS; j++)
        if (occupancy_min[j] > 0)
          occupied_now = 1;
      granted_before[1] = granted_before[0];
      granted_before[0] = granted_now;
      granted_now = ready && phase == 7 && matched_now;

      advance(in, now_ns);
      cycle++;
    endfunction

    // register updates at the end of the cycle

    function void advance(core_inputs_t in, real now_ns);
      if (ready && phase == 0)
        sample_frame(in, now_ns);

      // captures of beats at the west pins
      for (int c = 0; c < capturing.size(); c++) begin
        longint offset;
        offset = cycle - (capturing[c].grant_cycle + LAUNCH_DELAY);
        if (offset >= 0 && offset < CELL_BEATS)
          capturing[c].beats[offset] = in.ig_data[64 * capturing[c].source +: 64];
      end
      while (capturing.size() > 0) begin
        if (cycle < capturing[0].grant_cycle + LAUNCH_DELAY + CELL_BEATS - 1)
          break;
        void'(capturing.pop_front());
      end

      for (int j = 0; j < LINKS; j++) begin
        bit decided;
        xbar_cell waiting_cells[$];
        xbar_cell stream_cells[$];
        longint starts[$];

        // queue methods act on copies, as a method on an indexed queue is not reliable in every simulator
        waiting_cells = waiting[j];
        stream_cells = streams[j];
        starts = stream_start[j];
        decided = 0;

        // drain decision
        if (ready && cycle >= busy_until[j] && credit_count[j] > 0 && waiting_cells.size() > 0) begin
          xbar_cell item;
          item = waiting_cells[0];
          if (cycle >= item.grant_cycle + 5) begin
            void'(waiting_cells.pop_front());
            if (cycle == item.grant_cycle + 5)
              qualified_cells[item.grant_cycle * LINKS + j] = 1;
            stream_cells.push_back(item);
            starts.push_back(cycle + 3);
            busy_until[j] = cycle + 2 * CELL_BEATS;
            decided = 1;
            drain_decided[j][1] = drain_decided[j][0];
            drain_decided[j][0] = cycle;
          end
        end

        // credits
        if (decided)
          credit_count[j] = credit_count[j] + (credit_q[j] ? 1 : 0) - 1;
        else if (credit_q[j]) begin
          if (credit_count[j] == MAX_CREDITS) begin
            overflow[j] = 1;
            overflow_events++;
          end else
            credit_count[j]++;
        end
        credit_q[j] = ready && (in.eg_credit[j] === 1'b1);

        // beats released once their high nibble is in the output register
        for (int s = 0; s < starts.size(); s++)
          for (int b = 0; b < CELL_BEATS; b++) begin
            if (cycle == starts[s] + 2 * b)
              occupancy_min[j]--;
            if (cycle == starts[s] + 2 * b + OCCUPANCY_LAG)
              occupancy_max[j]--;
          end
        while (starts.size() > 0) begin
          if (cycle < starts[0] + 2 * CELL_BEATS + OCCUPANCY_LAG)
            break;
          void'(stream_cells.pop_front());
          void'(starts.pop_front());
        end
        waiting[j] = waiting_cells;
        streams[j] = stream_cells;
        stream_start[j] = starts;
      end

      // reservations and new cells of this frame's match
      if (ready && phase == 7 && matched_now) begin
        for (int j = 0; j < LINKS; j++)
          if (matched_source[j] >= 0) begin
            xbar_cell item;
            xbar_cell waiting_cells[$];
            item = new();
            item.source = matched_source[j];
            item.destination = j;
            item.grant_cycle = cycle;
            for (int b = 0; b < CELL_BEATS; b++)
              item.beats[b] = 'x;
            waiting_cells = waiting[j];
            waiting_cells.push_back(item);
            waiting[j] = waiting_cells;
            capturing.push_back(item);
            occupancy_min[j] += CELL_BEATS;
            occupancy_max[j] += CELL_BEATS;
            cell_count++;
            grant_to_output[j][1] = grant_to_output[j][0];
            grant_to_output[j][0] = cycle;
            grant_to_input[item.source][1] = grant_to_input[item.source][0];
            grant_to_input[item.source][0] = cycle;
            match_total++;
          end
        matched_now = 0;
      end

      if (ready && phase == 7)
        grant_valid_q = '0;

      frame_q = ready && phase == 7;
      phase = ready ? (phase + 1) % CELL_BEATS : 7;
      counted[cycle % (COUNT_DELAY + 1)] = cell_count;
    endfunction

  endclass

  // APB register block as seen at its port

  class xbar_apb_model;

    logic [LINKS-1:0] in_enable;
    logic [LINKS-1:0] out_enable;

    function new();
      reset();
    endfunction

    function void reset();
      in_enable = ALL_LINKS;
      out_enable = ALL_LINKS;
    endfunction

    static function logic [LINKS-1:0] merge(logic [LINKS-1:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = {{(32 - LINKS){1'b0}}, old_value};
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      return value[LINKS-1:0];
    endfunction

    // expected response; snapshot tells which status value the bench must look up
    function void access(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                         output bit config_sent, output int snapshot);
      read_data = '0;
      error = 0;
      config_sent = 0;
      snapshot = -1;
      case (address[11:2])
        10'h000: begin
          if (write)
            error = 1;
          else
            read_data = ID_VALUE;
        end
        10'h001: begin
          if (write) begin
            in_enable = merge(in_enable, data, strobe);
            config_sent = 1;
          end else
            read_data = {{(32 - LINKS){1'b0}}, in_enable};
        end
        10'h002: begin
          if (write) begin
            out_enable = merge(out_enable, data, strobe);
            config_sent = 1;
          end else
            read_data = {{(32 - LINKS){1'b0}}, out_enable};
        end
        10'h003: begin
          if (write)
            error = 1;
          else
            snapshot = int'(SNAP_READY);
        end
        10'h004: begin
          if (write)
            error = 1;
          else
            snapshot = int'(SNAP_CELL_COUNT);
        end
        10'h005: begin
          if (write)
            error = 1;
          else
            snapshot = int'(SNAP_OVERFLOW);
        end
        default: error = 1;
      endcase
    endfunction

  endclass

endpackage
