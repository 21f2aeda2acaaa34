package xbar_bench_pkg;

  import xbar_pkg::*;
  import xbar_model_pkg::*;

  localparam real APB_HALF_NS = 5.0;
  localparam int APB_RESET_CYCLES = 6;
  localparam int APB_WAIT_LIMIT = 12;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_IN_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_OUT_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CELL_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_CREDIT_OVERFLOW = 12'h014;

  typedef logic [CELL_BEATS-1:0][63:0] cell_data_t;

  typedef struct {
    cell_data_t data;
    longint grant_cycle;
  } sent_cell_t;

  typedef struct {
    cell_data_t data;
    longint start;
  } launch_t;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_PERMUTATION,
    TRAFFIC_UNIFORM,
    TRAFFIC_HOTSPOT
  } traffic_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit relaxed;
  } apb_request_t;

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  typedef struct {
    logic rst_n;
    logic psel;
    logic penable;
    logic pwrite;
    logic [11:0] paddr;
    logic [31:0] pwdata;
    logic [3:0] pstrb;
    logic [2:0] pprot;
  } apb_drive_t;

  typedef struct {
    logic pready;
    logic [31:0] prdata;
    logic pslverr;
  } apb_response_t;

  // settling times of the crossings, for tests that wait for a value
  localparam real CONFIG_LIMIT_NS = 6 * 2 * APB_HALF_NS;
  localparam real SNAPSHOT_LIMIT_NS = 10 * 2 * APB_HALF_NS;

  // Edges of the two clocks closer than this count as one instant. The synchronizer may then see a
  // change at that edge or one edge later, and both are accepted.
  localparam real TIE_NS = 0.0005;

  // The n-th rising edge of one clock after a change that happened at some time from early_ns to
  // late_ns. The early count takes an edge at the same instant, the late count does not.
  class edge_wait;
    real early_ns;
    real late_ns;
    int edges;
    int early_seen = 0;
    int late_seen = 0;
    bit early_done = 0;
    bit late_done = 0;
    real early_at = 0.0;
    real late_at = 0.0;
    longint early_index = 0;
    longint late_index = 0;

    function new(int edges, real early_ns, real late_ns);
      this.edges = edges;
      this.early_ns = early_ns;
      this.late_ns = late_ns;
    endfunction

    function void on_edge(real t, longint index);
      if (!early_done && t >= early_ns - TIE_NS) begin
        early_seen++;
        if (early_seen == edges) begin
          early_done = 1;
          early_at = t;
          early_index = index;
        end
      end
      if (!late_done && t > late_ns + TIE_NS) begin
        late_seen++;
        if (late_seen == edges) begin
          late_done = 1;
          late_at = t;
          late_index = index;
        end
      end
    endfunction

    function bit done();
      return early_done && late_done;
    endfunction
  endclass

  // a snapshot that the APB side may hold from some time in early_ns to late_ns: zero, or the status
  // of a clk cycle from first to last
  typedef struct {
    real early_ns;
    real late_ns;
    bit zero;
    longint first;
    longint last;
  } snapshot_load_t;

  // checks that only the project's own simulations add
  virtual class bench_observer;
    pure virtual function void cycle_begins(longint c);
    pure virtual function void cycle_stepped(longint c);
    pure virtual function void apb_cycle_begins();
    pure virtual function string summary();
  endclass

  class xbar_bench;

    xbar_core_model model;
    xbar_apb_model apb_model;

    real now_ns = 0.0;
    logic rst_n_level = 1'b0;
    core_inputs_t last_drive;
    apb_drive_t apb_pins;
    apb_response_t apb_seen;

    int failures = 0;
    bit trace = 1'b0;
    int trace_output = -1;

    function void note(string text);
      if (trace)
        $display("trace: cycle %0d, %0.3f ns: %s", model.cycle, now_ns, text);
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= 20)
        $error("bench: cycle %0d: %s", model.cycle, text);
    endfunction

    // knobs set by the tests

    traffic_t traffic = TRAFFIC_NONE;
    int load_per_10k = 0;
    int permutation[LINKS];
    int arrival_phase[LINKS];
    int hotspot_output = 0;
    logic [LINKS-1:0] hotspot_inputs = '0;
    bit backlog[LINKS][LINKS];
    bit noise = 1'b0;
    bit alternate_frames = 1'b0;
    bit plan_frames = 1'b0;
    bit plan_ready = 1'b0;
    logic [LINKS-1:0] plan[LINKS];
    int slots[LINKS];
    int latency_min = 2;
    int latency_max = 2;
    bit withhold[LINKS];
    int extra_credits[LINKS];
    longint pulse_at[LINKS];
    bit credit_in_reset = 1'b0;
    longint reset_at_cycle = -1;
    int reset_left = 0;
    int reset_length = 55;
    int core_reset_after_write = -1;
    int apb_reset_after_write = -1;
    bit alternate_check[LINKS];

    // ingress side

    int uncovered[LINKS][LINKS];
    sent_cell_t pair_cells[LINKS][LINKS][$];
    launch_t launches[LINKS][$];
    logic [LINKS-1:0] frame_request[LINKS];
    longint frame_cycle = -100;
    longint frame_index = 0;
    longint last_grant_cycle[LINKS];
    int last_grant_source[LINKS];
    int grants_to_output[LINKS];

    // single cell behind backlogged inputs
    bit single_waiting = 1'b0;
    int single_source = 0;
    int single_output = 0;
    int single_passed = 0;
    longint single_since = 0;
    int single_wait_max = 0;

    // egress side

    longint credit_due[LINKS][$];
    int nibble_count[LINKS];
    cell_data_t collected[LINKS];
    longint cell_first[LINKS];
    int credits_given[LINKS];
    int cells_started[LINKS];
    int cells_delivered[LINKS];
    int buffer_beats[LINKS];
    bit ready_seen = 1'b0;
    bit monitors_on = 1'b0;

    // figures
    int grant_delay_max = -1;
    int cut_through_max = -1;
    bit window_open = 1'b0;
    longint window_start = 0;
    longint window_end = 0;
    real window_start_ns = 0.0;
    real window_end_ns = 0.0;
    int window_cells[LINKS];

    // apb side

    apb_request_t apb_queue[$];
    apb_request_t apb_current;
    apb_state_t apb_state = APB_IDLE;
    int apb_wait = 0;
    int apb_issued = 0;
    int apb_completed = 0;
    logic [31:0] apb_results[int];
    bit apb_errors[int];
    longint apb_cycle = 0;
    longint apb_fall_cycle = 0;
    int apb_reset_left = APB_RESET_CYCLES;
    int apb_reset_pending = 0;
    real last_config_ns = 0.0;

    // edges of both clocks
    real clk_rise_ns = -1.0;
    real apb_rise_ns = -1.0;
    longint apb_edges = 0;
    real apb_edge_ns[longint];
    edge_wait clk_waits[$];
    edge_wait apb_waits[$];

    // APB side of the configuration crossing, as seen in the apb_clk cycle that ends at the next edge
    logic [LINKS-1:0] sent_in = '1;
    logic [LINKS-1:0] sent_out = '1;
    bit cfg_pending = 1'b1;
    int cfg_flight = 0;
    bit apb_rst_now = 1'b1;
    bit apb_rst_before = 1'b1;
    int apb_rst_count = 0;
    bit apb_rst_target = 1'b1;
    bit core_side_may = 1'b1;
    bit core_side_must = 1'b1;
    bit core_side_ended = 1'b0;
    bit restart_unsure = 1'b0;
    edge_wait core_side_start;
    edge_wait core_side_end;
    bit core_restart = 1'b1;
    int busy_expected[longint];

    // words on their way to the core's copy, and the edges at which the copy loads
    edge_wait copy_waits[$];
    int copy_ids[$];
    int copy_loads[longint];

    // status snapshots
    snapshot_load_t snapshots[$];
    bit snapshot_core_waiting = 1'b1;
    bit snapshot_apb_waiting = 1'b1;
    real core_capture_ns = 0.0;
    longint core_capture_cycle = 0;
    edge_wait snapshot_apb_restart;
    edge_wait last_apb_restart;
    edge_wait snapshot_load;
    edge_wait snapshot_capture;
    edge_wait snapshot_clear;
    bit snapshot_clear_next = 1'b0;
    bit snapshot_loose = 1'b1;
    longint capture_first = 0;
    longint capture_last = 0;

    // the APB side may or must load its snapshot registers at the edge that starts this cycle
    bit snapshot_load_may = 1'b1;
    bit snapshot_load_must = 1'b0;
    bit write_in_done = 1'b0;
    bit write_out_done = 1'b0;

    bench_observer observers[$];

    function new();
      model = new();
      apb_model = new();
      apb_pins = '{rst_n: 1'b0, psel: 1'b0, penable: 1'b0, pwrite: 1'b0, paddr: '0, pwdata: '0, pstrb: '0, pprot: '0};
      last_drive = '{rst_n: 1'b0, ig_req: '0, ig_data: '0, eg_credit: '0};
      foreach (slots[j]) begin
        slots[j] = 4;
        withhold[j] = 0;
        extra_credits[j] = 0;
        pulse_at[j] = -1;
        alternate_check[j] = 0;
        permutation[j] = j;
        arrival_phase[j] = 0;
        nibble_count[j] = 0;
        credits_given[j] = 0;
        cells_started[j] = 0;
        cells_delivered[j] = 0;
        buffer_beats[j] = 0;
        window_cells[j] = 0;
        last_grant_cycle[j] = -1;
        last_grant_source[j] = -1;
        grants_to_output[j] = 0;
        frame_request[j] = '0;
      end
      snapshots.push_back('{early_ns: 0.0, late_ns: 0.0, zero: 1'b1, first: 1, last: 0});
      foreach (uncovered[i, j]) begin
        uncovered[i][j] = 0;
        backlog[i][j] = 0;
      end
    endfunction

    // core side, once per clk cycle at the falling edge

    function void core_cycle(core_outputs_t seen, output core_inputs_t drive, input real time_ns);
      longint cycle;

      now_ns = time_ns;
      cycle = model.cycle;
      foreach (observers[k])
        observers[k].cycle_begins(cycle);

      // core reset
      if (reset_at_cycle >= 0 && cycle >= reset_at_cycle) begin
        reset_left = reset_length;
        reset_at_cycle = -1;
      end
      drive.rst_n = (reset_left > 0) ? 1'b0 : 1'b1;
      if (rst_n_level === 1'b0 && drive.rst_n === 1'b1)
        note("rst_n rises");
      if (reset_left > 0)
        reset_left--;
      if (rst_n_level === 1'b1 && drive.rst_n === 1'b0)
        core_reset_begins();
      rst_n_level = drive.rst_n;

      watch_ready(seen, cycle);
      if (monitors_on) begin
        watch_egress(seen, cycle);
        watch_grants(seen, cycle);
      end else if (seen.ig_frame === 1'b1) begin
        frame_cycle = cycle;
        frame_index++;
      end

      arrivals(cycle);
      drive_requests(seen, drive);
      drive_data(cycle, drive);
      drive_credits(cycle, drive);
      last_drive = drive;

      model.step(drive, seen, now_ns);
      foreach (observers[k])
        observers[k].cycle_stepped(cycle);
      if (failures + model.errors > 200) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    function void core_reset_begins();
      note("rst_n falls");
      monitors_on = 0;
      core_restart = 1;
      core_side_ended = 0;
      snapshot_core_waiting = 1;
      snapshot_reset();
      for (int j = 0; j < LINKS; j++) begin
        nibble_count[j] = 0;
        credit_due[j].delete();
        credits_given[j] = 0;
        cells_started[j] = 0;
        buffer_beats[j] = 0;
        last_grant_source[j] = -1;
        for (int i = 0; i < LINKS; i++)
          pair_cells[i][j].delete();
      end
      single_waiting = 0;
    endfunction

    function void watch_ready(core_outputs_t seen, longint cycle);
      if (seen.core_ready === 1'b1 && !ready_seen) begin
        note("core_ready rises");
        ready_seen = 1;
        monitors_on = (rst_n_level === 1'b1);
        // the egress announces every slot once core_ready is high
        for (int j = 0; j < LINKS; j++)
          for (int s = 0; s < slots[j]; s++)
            return_credit(j, cycle);
      end
      if (seen.core_ready !== 1'b1 && ready_seen) begin
        note("core_ready falls");
        ready_seen = 0;
        monitors_on = 0;
        for (int j = 0; j < LINKS; j++) begin
          nibble_count[j] = 0;
          credit_due[j].delete();
        end
      end
    endfunction

    // grants at the west pins

    function void watch_grants(core_outputs_t seen, longint cycle);
      bit used[LINKS];
      if (seen.ig_frame === 1'b1) begin
        frame_cycle = cycle;
        frame_index++;
      end
      if (seen.ig_grant_valid === '0)
        return;

      if ((cycle - frame_cycle) > grant_delay_max)
        grant_delay_max = int'(cycle - frame_cycle);
      if (cycle - frame_cycle != 7)
        fail($sformatf("ig_grant_valid %h in cycle %0d of the frame, not 7", seen.ig_grant_valid, cycle - frame_cycle));
      if (cycle - frame_cycle > 9)
        fail("grant more than 9 cycles after the request sampling");

      foreach (used[j])
        used[j] = 0;
      for (int i = 0; i < LINKS; i++) begin
        int port;
        sent_cell_t item;
        launch_t launch;
        sent_cell_t sent_cells[$];
        launch_t input_launches[$];
        if (seen.ig_grant_valid[i] !== 1'b1) begin
          if (seen.ig_grant_valid[i] !== 1'b0)
            fail($sformatf("ig_grant_valid of input %0d unknown", i));
          continue;
        end
        port = int'(seen.ig_grant_port[i * PORT_BITS +: PORT_BITS]);
        if ($isunknown(seen.ig_grant_port[i * PORT_BITS +: PORT_BITS]) || port >= LINKS) begin
          fail($sformatf("input %0d granted an invalid port", i));
          continue;
        end
        if (used[port])
          fail($sformatf("output %0d granted to two inputs in one frame", port));
        used[port] = 1;
        if (!frame_request[i][port])
          fail($sformatf("input %0d granted output %0d, which it did not request", i, port));
        if (!model.may_be_enabled(i, port))
          fail($sformatf("input %0d granted output %0d while the pair is disabled", i, port));
        if (!model.may_be_eligible(port))
          fail($sformatf("output %0d granted while it lacked space for a cell", port));

        // fairness
        if (alternate_check[port] && last_grant_source[port] == i)
          fail($sformatf("output %0d granted input %0d twice in a row while another input was backlogged", port, i));
        last_grant_source[port] = i;
        last_grant_cycle[port] = cycle;
        grants_to_output[port]++;
        if (single_waiting && port == single_output) begin
          if (i == single_source) begin
            single_waiting = 0;
            if (cycle - single_since > single_wait_max)
              single_wait_max = int'(cycle - single_since);
          end else begin
            single_passed++;
            if (single_passed > 2)
              fail($sformatf("single cell of input %0d passed over %0d times at output %0d", single_source,
                             single_passed, port));
          end
        end

        if (port == trace_output)
          note($sformatf("output %0d granted to input %0d", port, i));

        // the ingress launches the cell
        if (uncovered[i][port] > 0)
          uncovered[i][port]--;
        for (int b = 0; b < CELL_BEATS; b++)
          item.data[b] = {$urandom, $urandom};
        item.grant_cycle = cycle;
        sent_cells = pair_cells[i][port];
        sent_cells.push_back(item);
        pair_cells[i][port] = sent_cells;
        launch.data = item.data;
        launch.start = cycle + LAUNCH_DELAY;
        input_launches = launches[i];
        input_launches.push_back(launch);
        launches[i] = input_launches;
        buffer_beats[port] += CELL_BEATS;
        if (buffer_beats[port] > BUFFER_BEATS)
          fail($sformatf("output %0d holds %0d beats, more than its buffer", port, buffer_beats[port]));
      end
    endfunction

    // cells at the east pins

    function void watch_egress(core_outputs_t seen, longint cycle);
      for (int j = 0; j < LINKS; j++) begin
        logic [31:0] nibbles;
        nibbles = seen.eg_data[32 * j +: 32];
        if (seen.eg_valid[j] === 1'b1) begin
          int beat;
          if (nibble_count[j] == 0) begin
            if (seen.eg_first[j] !== 1'b1)
              fail($sformatf("output %0d starts a cell without eg_first", j));
            cell_first[j] = cycle;
            cells_started[j]++;
            if (cells_started[j] > credits_given[j])
              fail($sformatf("output %0d drains a cell without credit", j));
            if (window_open && cycle >= window_start && cycle < window_end)
              window_cells[j]++;
          end else if (seen.eg_first[j] !== 1'b0)
            fail($sformatf("eg_first of output %0d inside a cell", j));
          beat = nibble_count[j] / 2;
          for (int k = 0; k < SLICES; k++)
            if (nibble_count[j] % 2 == 0)
              collected[j][beat][8 * k +: 4] = nibbles[4 * k +: 4];
            else
              collected[j][beat][8 * k + 4 +: 4] = nibbles[4 * k +: 4];
          if (nibble_count[j] % 2 == 1)
            buffer_beats[j]--;
          nibble_count[j]++;
          if (nibble_count[j] == 2 * CELL_BEATS) begin
            cell_done(j, cycle);
            nibble_count[j] = 0;
          end
        end else begin
          if (seen.eg_valid[j] !== 1'b0)
            fail($sformatf("eg_valid of output %0d unknown", j));
          if (nibble_count[j] != 0)
            fail($sformatf("cell on output %0d ends after %0d cycles", j, nibble_count[j]));
          nibble_count[j] = 0;
          if (seen.eg_first[j] !== 1'b0)
            fail($sformatf("eg_first of output %0d without eg_valid", j));
        end
      end
    endfunction

    function void cell_done(int j, longint cycle);
      int source;
      longint key;
      source = -1;
      for (int i = 0; i < LINKS && source < 0; i++)
        if (pair_cells[i][j].size() > 0 && pair_cells[i][j][0].data === collected[j])
          source = i;
      if (source < 0) begin
        bit later;
        later = 0;
        if (trace)
          for (int i = 0; i < LINKS; i++)
            if (pair_cells[i][j].size() > 0)
              note($sformatf("output %0d collected %h, input %0d sent %h", j, collected[j], i, pair_cells[i][j][0].data));
        for (int i = 0; i < LINKS; i++)
          for (int c = 1; c < pair_cells[i][j].size(); c++)
            if (pair_cells[i][j][c].data === collected[j])
              later = 1;
        if (later)
          fail($sformatf("output %0d delivers a cell ahead of an earlier one of the same input", j));
        else
          fail($sformatf("output %0d delivers a cell that matches no cell sent to it", j));
      end else begin
        sent_cell_t item;
        sent_cell_t sent_cells[$];
        sent_cells = pair_cells[source][j];
        item = sent_cells.pop_front();
        pair_cells[source][j] = sent_cells;
        key = item.grant_cycle * LINKS + j;
        if (model.qualified_cells.exists(key)) begin
          int delay;
          delay = int'(cell_first[j] - (item.grant_cycle + LAUNCH_DELAY));
          if (delay > cut_through_max)
            cut_through_max = delay;
          if (delay > 6)
            fail($sformatf("cut-through of %0d cycles on output %0d", delay, j));
          model.qualified_cells.delete(key);
        end
      end
      cells_delivered[j]++;
      if (j == trace_output)
        note($sformatf("output %0d delivered a cell of input %0d", j, source));

      // the slot is returned after the egress latency
      return_credit(j, cycle + $urandom_range(latency_max, latency_min));
    endfunction

    // the egress drops the slots it still owes on this link
    function void forget_credits(int j);
      longint none[$];
      credit_due[j] = none;
    endfunction

    // queue methods act on copies, as a method on an indexed queue is not reliable in every simulator
    function void return_credit(int j, longint due);
      longint due_cycles[$];
      due_cycles = credit_due[j];
      due_cycles.push_back(due);
      credit_due[j] = due_cycles;
    endfunction

    // ingress traffic

    function void arrivals(longint cycle);
      for (int i = 0; i < LINKS; i++) begin
        int destination;
        destination = -1;
        case (traffic)
          TRAFFIC_PERMUTATION:
            if ((cycle + arrival_phase[i]) % (2 * CELL_BEATS) == 0)
              destination = permutation[i];
          TRAFFIC_UNIFORM:
            if ($urandom_range(9999, 0) < load_per_10k)
              destination = $urandom_range(LINKS - 1, 0);
          TRAFFIC_HOTSPOT:
            if ($urandom_range(9999, 0) < load_per_10k)
              destination = hotspot_inputs[i] ? hotspot_output : $urandom_range(LINKS - 1, 0);
          default: ;
        endcase
        if (destination >= 0 && uncovered[i][destination] < 64)
          uncovered[i][destination]++;
        for (int j = 0; j < LINKS; j++)
          if (backlog[i][j] && uncovered[i][j] == 0)
            uncovered[i][j] = 1;
      end
    endfunction

    function void drive_requests(core_outputs_t seen, ref core_inputs_t drive);
      drive.ig_req = last_drive.ig_req;
      if (seen.ig_frame === 1'b1 && plan_frames) begin
        // a planned frame requests exactly the planned pairs, each for a cell of its own
        for (int i = 0; i < LINKS; i++) begin
          frame_request[i] = plan_ready ? plan[i] : '0;
          for (int j = 0; j < LINKS; j++)
            if (frame_request[i][j] && uncovered[i][j] == 0)
              uncovered[i][j] = 1;
          drive.ig_req[i * LINKS +: LINKS] = frame_request[i];
        end
        plan_ready = 0;
      end else if (seen.ig_frame === 1'b1) begin
        bit quiet;
        quiet = alternate_frames && (frame_index % 2 == 0);
        for (int i = 0; i < LINKS; i++) begin
          for (int j = 0; j < LINKS; j++)
            frame_request[i][j] = !quiet && uncovered[i][j] > 0;
          drive.ig_req[i * LINKS +: LINKS] = frame_request[i];
        end
      end else if (noise)
        for (int i = 0; i < LINKS; i++)
          drive.ig_req[i * LINKS +: LINKS] = LINKS'($urandom);
    endfunction

    function void drive_data(longint cycle, ref core_inputs_t drive);
      drive.ig_data = last_drive.ig_data;
      for (int i = 0; i < LINKS; i++) begin
        bit sent;
        launch_t input_launches[$];
        sent = 0;
        input_launches = launches[i];
        while (input_launches.size() > 0) begin
          if (cycle < input_launches[0].start + CELL_BEATS)
            break;
          void'(input_launches.pop_front());
        end
        launches[i] = input_launches;
        if (input_launches.size() > 0 && cycle >= input_launches[0].start) begin
          drive.ig_data[64 * i +: 64] = input_launches[0].data[cycle - input_launches[0].start];
          sent = 1;
        end
        if (!sent && noise)
          drive.ig_data[64 * i +: 64] = {$urandom, $urandom};
      end
    endfunction

    function void drive_credits(longint cycle, ref core_inputs_t drive);
      drive.eg_credit = '0;
      for (int j = 0; j < LINKS; j++) begin
        if (ready_seen && rst_n_level === 1'b1) begin
          if (!withhold[j] && credit_due[j].size() > 0 && credit_due[j][0] <= cycle) begin
            longint due_cycles[$];
            drive.eg_credit[j] = 1;
            due_cycles = credit_due[j];
            void'(due_cycles.pop_front());
            credit_due[j] = due_cycles;
          end else if (extra_credits[j] > 0) begin
            drive.eg_credit[j] = 1;
            extra_credits[j]--;
          end else if (pulse_at[j] == cycle) begin
            drive.eg_credit[j] = 1;
            pulse_at[j] = -1;
          end
          if (drive.eg_credit[j])
            credits_given[j]++;
          if (drive.eg_credit[j] && j == trace_output)
            note($sformatf("credit pulse on output %0d", j));
        end else if (credit_in_reset && rst_n_level === 1'b0)
          drive.eg_credit[j] = 1'($urandom_range(1, 0));
      end
    endfunction

    // apb side, once per apb_clk cycle at the falling edge

    function void apb_step(apb_response_t response, output apb_drive_t pins, input real time_ns);
      bit low;
      bit checking;
      now_ns = time_ns;
      apb_seen = response;
      apb_cycle++;
      write_in_done = 0;
      write_out_done = 0;

      low = apb_reset_left > 0;
      if (apb_reset_left > 0)
        apb_reset_left--;
      if (low && apb_pins.rst_n === 1'b1) begin
        note("apb_rst_n falls");
        apb_fall_cycle = apb_cycle;
        apb_model.reset();
        apb_rst_count = 2;
        apb_rst_target = 1;
        snapshot_apb_waiting = 1;
        snapshot_reset();
      end
      if (!low && apb_pins.rst_n !== 1'b1) begin
        note("apb_rst_n rises");
        apb_rst_count = 2;
        apb_rst_target = 0;
      end
      apb_pins.rst_n = !low;

      checking = apb_cycle > apb_fall_cycle + 4 || apb_pins.rst_n === 1'b1;
      if (apb_pins.rst_n !== 1'b1 && apb_cycle > apb_fall_cycle + 4)
        if (apb_seen.pready !== 1'b0 || apb_seen.prdata !== '0 || apb_seen.pslverr !== 1'b0)
          fail($sformatf("apb outputs %b %h %b during the apb reset", apb_seen.pready, apb_seen.prdata, apb_seen.pslverr));

      case (apb_state)
        APB_IDLE: begin
          if (checking && apb_seen.pready !== 1'b0)
            fail("PREADY high outside a transfer");
          apb_start(low);
        end
        APB_SETUP: begin
          if (checking && apb_seen.pready !== 1'b0)
            fail("PREADY high in the setup phase");
          apb_pins.penable = 1;
          apb_state = APB_ACCESS;
          apb_wait = 0;
        end
        default: begin
          if (apb_seen.pready === 1'b1) begin
            apb_complete();
            apb_start(low);
          end else begin
            if (apb_seen.pready !== 1'b0 && apb_pins.rst_n === 1'b1)
              fail("PREADY unknown");
            if (!apb_current.relaxed && apb_wait == 0)
              fail($sformatf("PREADY low in the cycle after the access phase of %h began", apb_current.address));
            apb_wait++;
            if (apb_wait > APB_WAIT_LIMIT) begin
              fail($sformatf("transfer to %h not completed", apb_current.address));
              apb_results[apb_completed] = 'x;
              apb_errors[apb_completed] = 1;
              apb_completed++;
              apb_pins.psel = 0;
              apb_pins.penable = 0;
              apb_state = APB_IDLE;
            end
          end
        end
      endcase
      foreach (observers[k])
        observers[k].apb_cycle_begins();
      pins = apb_pins;
    endfunction

    function void apb_start(bit low);
      if (apb_queue.size() == 0 || low) begin
        apb_pins.psel = 0;
        apb_pins.penable = 0;
        if (noise) begin
          apb_pins.paddr = 12'($urandom);
          apb_pins.pwdata = $urandom;
        end
        apb_state = APB_IDLE;
        return;
      end
      apb_current = apb_queue.pop_front();
      apb_pins.psel = 1;
      apb_pins.penable = 0;
      apb_pins.pwrite = apb_current.write;
      apb_pins.paddr = apb_current.address;
      apb_pins.pwdata = apb_current.write ? apb_current.data : $urandom;
      apb_pins.pstrb = apb_current.write ? apb_current.strobe : 4'b0000;
      apb_pins.pprot = 3'($urandom);
      apb_state = APB_SETUP;
    endfunction

    function void apb_complete();
      logic [31:0] expected_data;
      bit expected_error;
      bit sent;
      int snapshot;

      note($sformatf("apb %s %h data %h strobe %h: %h %b", apb_current.write ? "write" : "read", apb_current.address,
                     apb_current.data, apb_current.strobe, apb_seen.prdata, apb_seen.pslverr));
      apb_model.access(apb_current.write, apb_current.address, apb_current.data, apb_current.strobe, expected_data,
                       expected_error, sent, snapshot);
      if (apb_seen.pslverr !== expected_error)
        fail($sformatf("PSLVERR %b for %s %h, expected %b", apb_seen.pslverr, apb_current.write ? "write" : "read",
                       apb_current.address, expected_error));
      if (!apb_current.write || expected_error) begin
        if (snapshot < 0) begin
          if (apb_seen.prdata !== expected_data)
            fail($sformatf("PRDATA %h from %h, expected %h", apb_seen.prdata, apb_current.address, expected_data));
        end else if (snapshot == int'(SNAP_READY)) begin
          int busy;
          if (apb_seen.prdata[31:2] !== '0)
            fail($sformatf("STATUS reads %h", apb_seen.prdata));
          if (!snapshot_ok(SNAP_READY, {31'b0, apb_seen.prdata[0]}))
            fail($sformatf("STATUS READY %b, not the snapshot of the access phase", apb_seen.prdata[0]));
          busy = busy_expected.exists(apb_edges - 1) ? busy_expected[apb_edges - 1] : 2;
          if (busy < 2 && apb_seen.prdata[1] !== 1'(busy))
            fail($sformatf("STATUS CFG_BUSY %b, expected %0d", apb_seen.prdata[1], busy));
        end else if (snapshot == int'(SNAP_CELL_COUNT)) begin
          if (!snapshot_ok(SNAP_CELL_COUNT, apb_seen.prdata))
            fail($sformatf("CELL_COUNT %0d, not the snapshot of the access phase", apb_seen.prdata));
        end else if (!snapshot_ok(SNAP_OVERFLOW, apb_seen.prdata))
          fail($sformatf("CREDIT_OVERFLOW %h, not the snapshot of the access phase", apb_seen.prdata));
      end
      if (sent) begin
        // the word leaves at the edge that ends this cycle, unless one is still in flight
        sent_in = apb_model.in_enable;
        sent_out = apb_model.out_enable;
        cfg_pending = 1;
        write_in_done = apb_current.address[11:2] == ADDRESS_IN_ENABLE[11:2];
        write_out_done = apb_current.address[11:2] == ADDRESS_OUT_ENABLE[11:2];
        last_config_ns = now_ns;
        if (core_reset_after_write >= 0) begin
          reset_at_cycle = model.cycle + core_reset_after_write;
          core_reset_after_write = -1;
        end
        if (apb_reset_after_write == 0)
          apb_reset_left = APB_RESET_CYCLES;
        if (apb_reset_after_write > 0)
          apb_reset_pending = apb_reset_after_write;
        apb_reset_after_write = -1;
      end
      apb_results[apb_completed] = apb_seen.prdata;
      apb_errors[apb_completed] = apb_seen.pslverr;
      apb_completed++;
    endfunction

    // apb reset a number of cycles after a write, counted at the rising edge
    function void apb_tick();
      if (apb_reset_pending > 0) begin
        apb_reset_pending--;
        if (apb_reset_pending == 0)
          apb_reset_left = APB_RESET_CYCLES;
      end
    endfunction

    // edges of both clocks

    function edge_wait clk_edge_wait(int edges, real early_ns, real late_ns);
      edge_wait item;
      item = new(edges, early_ns, late_ns);
      if (clk_rise_ns >= early_ns - TIE_NS && clk_rise_ns <= early_ns + TIE_NS)
        item.on_edge(clk_rise_ns, model.cycle);
      clk_waits.push_back(item);
      return item;
    endfunction

    function edge_wait apb_edge_wait(int edges, real early_ns, real late_ns);
      edge_wait item;
      item = new(edges, early_ns, late_ns);
      if (apb_rise_ns >= early_ns - TIE_NS && apb_rise_ns <= early_ns + TIE_NS)
        item.on_edge(apb_rise_ns, apb_edges);
      apb_waits.push_back(item);
      return item;
    endfunction

    // a rising edge of clk, which starts the cycle model.cycle
    function void clk_rise(real t);
      edge_wait open_waits[$];
      clk_rise_ns = t;
      foreach (clk_waits[k]) begin
        clk_waits[k].on_edge(t, model.cycle);
        if (!clk_waits[k].done())
          open_waits.push_back(clk_waits[k]);
      end
      clk_waits = open_waits;

      // the core's reset, which the APB side sees two of its edges after rst rises or falls
      if (model.rst_low && model.fall_cycle > 0 && model.cycle == model.fall_cycle + 2) begin
        core_side_start = apb_edge_wait(2, t, t);
        snapshot_clear = apb_edge_wait(3, t, t);
      end
      if (!model.rst_low && model.cycle == model.release_cycle + 2)
        core_side_end = apb_edge_wait(2, t, t);
      if (!model.rst_low && model.cycle == model.release_cycle + 4 && snapshot_core_waiting) begin
        snapshot_core_waiting = 0;
        core_capture_ns = t;
        core_capture_cycle = model.cycle - 1;
        snapshot_restart();
      end

      // words taken by the core's copy
      while (copy_waits.size() > 0 && copy_waits[0].done()) begin
        edge_wait item;
        int id;
        item = copy_waits.pop_front();
        id = copy_ids.pop_front();
        model.word_arrives(id, item.early_index, item.late_index);
        for (longint c = item.early_index; c <= item.late_index; c++)
          copy_loads[c] = (item.early_index == item.late_index) ? 1 : 2;
        note($sformatf("configuration word %0d in the copy from cycle %0d to %0d", id, item.early_index,
                       item.late_index));
      end
      if (copy_loads.exists(model.cycle - 16))
        copy_loads.delete(model.cycle - 16);

      // snapshot captures
      if (snapshot_apb_restart != null && snapshot_apb_restart.done()) begin
        last_apb_restart = snapshot_apb_restart;
        snapshot_apb_restart = null;
        snapshot_apb_waiting = 0;
        snapshot_restart();
      end
      if (snapshot_capture != null && snapshot_capture.done()) begin
        capture_first = snapshot_capture.early_index - 1;
        capture_last = snapshot_capture.late_index - 1;
        snapshot_load = apb_edge_wait(3, snapshot_capture.early_at, snapshot_capture.late_at);
        snapshot_capture = null;
      end
    endfunction

    // a rising edge of apb_clk, which ends the cycle whose state the variables hold
    function void apb_rise(real t);
      edge_wait open_waits[$];
      bit side_may;
      bit side_must;
      bit load_may;
      bit load_must;
      apb_edges++;
      apb_rise_ns = t;
      apb_edge_ns[apb_edges] = t;
      if (apb_edge_ns.exists(apb_edges - 64))
        apb_edge_ns.delete(apb_edges - 64);
      if (busy_expected.exists(apb_edges - 64))
        busy_expected.delete(apb_edges - 64);
      foreach (apb_waits[k]) begin
        apb_waits[k].on_edge(t, apb_edges);
        if (!apb_waits[k].done())
          open_waits.push_back(apb_waits[k]);
      end
      apb_waits = open_waits;

      // the snapshots clear at the end of the first cycle of either reset on the APB side
      if (snapshot_clear_next) begin
        push_snapshot(t, t, 1, 1, 0);
        sent_in = '1;
        sent_out = '1;
        snapshot_clear_next = 0;
      end
      if (snapshot_clear != null && snapshot_clear.done()) begin
        push_snapshot(snapshot_clear.early_at, snapshot_clear.late_at, 1, 1, 0);
        snapshot_clear = null;
      end

      // configuration sender
      side_may = apb_rst_now || core_side_may;
      side_must = apb_rst_now || core_side_must;
      if (side_must)
        snapshot_loose = 0;
      if (side_may) begin
        cfg_pending = 1;
        cfg_flight = 0;
      end else if (cfg_pending && cfg_flight == 0) begin
        send_word(t);
        cfg_pending = 0;
        cfg_flight = 2;
      end else if (cfg_flight > 0)
        cfg_flight--;

      // snapshot loads
      load_may = 0;
      load_must = 0;
      if (snapshot_load != null && snapshot_load.early_done && snapshot_load.early_index == apb_edges)
        load_may = 1;
      if (snapshot_load != null && snapshot_load.done()) begin
        load_may = 1;
        load_must = snapshot_load.early_index == snapshot_load.late_index;
        push_snapshot(snapshot_load.early_at, snapshot_load.late_at, 0, capture_first, capture_last);
        snapshot_capture = clk_edge_wait(3, snapshot_load.early_at, snapshot_load.late_at);
        snapshot_load = null;
      end
      snapshot_load_may = side_may || load_may || snapshot_loose || apb_edges < 4;
      snapshot_load_must = (side_must || load_must) && apb_edges >= 4;
      apb_rst_before = apb_rst_now;

      // reset of the APB side in the next cycle
      if (core_side_start != null) begin
        if (core_side_start.early_done)
          core_side_may = 1;
        if (core_side_start.late_done) begin
          core_side_must = 1;
          core_side_start = null;
        end
      end
      if (core_side_end != null) begin
        if (core_side_end.early_done)
          core_side_must = 0;
        if (core_side_end.late_done) begin
          core_side_may = 0;
          core_side_ended = 1;
          restart_unsure = core_side_end.early_index != core_side_end.late_index;
          core_side_end = null;
        end
      end
      if (apb_rst_count > 0) begin
        apb_rst_count--;
        if (apb_rst_count == 0) begin
          apb_rst_now = apb_rst_target;
          if (apb_rst_target)
            snapshot_clear_next = 1;
          else
            snapshot_apb_restart = clk_edge_wait(4, t, t);
        end
      end

      // CFG_BUSY in the next cycle, unknown while a core reset has not yet reached the APB side
      if (core_side_may != core_side_must || (rst_n_level !== 1'b1 && !core_side_must))
        busy_expected[apb_edges] = 2;
      else
        busy_expected[apb_edges] = (cfg_pending || cfg_flight > 0) ? 1 : 0;
    endfunction

    // a word leaves the APB side; it is lost while the core's reset has not reached the APB side
    function void send_word(real t);
      real early_ns;
      int id;
      early_ns = t;
      if (core_restart) begin
        if (!core_side_ended)
          return;
        core_restart = 0;
        if (restart_unsure && apb_edge_ns.exists(apb_edges - 1))
          early_ns = apb_edge_ns[apb_edges - 1];
      end
      id = model.push_word(sent_in, sent_out);
      copy_waits.push_back(clk_edge_wait(3, early_ns, t));
      copy_ids.push_back(id);
      note($sformatf("configuration word %0d sent, in %h out %h", id, sent_in, sent_out));
    endfunction

    // status snapshots

    function void push_snapshot(real early_ns, real late_ns, bit zero, longint first, longint last);
      snapshot_load_t item;
      item.early_ns = early_ns;
      item.late_ns = late_ns;
      item.zero = zero;
      item.first = first;
      item.last = last;
      snapshots.push_back(item);
      while (snapshots.size() > 12)
        void'(snapshots.pop_front());
    endfunction

    // From a reset until the APB side restarts, the snapshot may hold zero or any status since the
    // last capture that it may hold.
    function void snapshot_reset();
      longint first;
      first = 0;
      for (int k = snapshots.size() - 1; k >= 0; k--)
        if (snapshots[k].first <= snapshots[k].last) begin
          first = snapshots[k].first;
          break;
        end
      push_snapshot(now_ns, now_ns, 1, first, NEVER);
      snapshot_load = null;
      snapshot_capture = null;
      snapshot_loose = 1;
    endfunction

    // the first capture after both sides leave reset
    function void snapshot_restart();
      real early_ns;
      real late_ns;
      if (snapshot_core_waiting || snapshot_apb_waiting)
        return;
      early_ns = core_capture_ns;
      late_ns = core_capture_ns;
      capture_first = core_capture_cycle;
      capture_last = core_capture_cycle;
      if (last_apb_restart != null && last_apb_restart.late_at > late_ns) begin
        early_ns = last_apb_restart.early_at;
        late_ns = last_apb_restart.late_at;
        capture_first = last_apb_restart.early_index - 1;
        capture_last = last_apb_restart.late_index - 1;
      end
      snapshot_load = apb_edge_wait(3, early_ns, late_ns);
      snapshot_capture = null;
    endfunction

    function bit snapshot_ok(snapshot_t which, logic [31:0] value);
      real start_ns;
      if (!apb_edge_ns.exists(apb_edges - 1))
        return 1;
      start_ns = apb_edge_ns[apb_edges - 1];
      for (int k = snapshots.size() - 1; k >= 0; k--) begin
        if (snapshots[k].early_ns > start_ns + TIE_NS)
          continue;
        if (snapshots[k].zero && value === '0)
          return 1;
        if (snapshots[k].first <= snapshots[k].last && model.status_held(which, value, snapshots[k].first, snapshots[k].last))
          return 1;
        if (snapshots[k].late_ns <= start_ns + TIE_NS)
          return 0;
      end
      return 0;
    endfunction

    // test helpers

    function logic [LINKS-1:0] random_enables(int keep_min);
      logic [LINKS-1:0] value;
      do
        value = LINKS'($urandom) | LINKS'($urandom);
      while ($countones(value) < keep_min);
      return value;
    endfunction

    function void stop_traffic();
      traffic = TRAFFIC_NONE;
      foreach (backlog[i, j])
        backlog[i][j] = 0;
      foreach (withhold[j])
        withhold[j] = 0;
      alternate_frames = 0;
      plan_frames = 0;
    endfunction

    function void set_latency(int low, int high);
      latency_min = low;
      latency_max = high;
    endfunction

    function void add_random_cell();
      int source;
      int destination;
      source = $urandom_range(LINKS - 1, 0);
      destination = $urandom_range(LINKS - 1, 0);
      uncovered[source][destination]++;
    endfunction

    function void clear_requests();
      foreach (uncovered[i, j])
        uncovered[i][j] = 0;
    endfunction

    function void report_undelivered();
      foreach (pair_cells[i, j])
        if (pair_cells[i][j].size() > 0)
          fail($sformatf("%0d cells from input %0d to output %0d not delivered, %0d credits due",
                         pair_cells[i][j].size(), i, j, credit_due[j].size()));
    endfunction

    function void add_cell(int source, int destination);
      uncovered[source][destination]++;
    endfunction

    function void add_random_cells(int source, int count);
      for (int c = 0; c < count; c++) begin
        int destination;
        destination = $urandom_range(LINKS - 1, 0);
        uncovered[source][destination]++;
      end
    endfunction

    function bit cells_in_flight();
      foreach (pair_cells[i, j])
        if (pair_cells[i][j].size() > 0)
          return 1;
      return 0;
    endfunction

    function void open_window();
      window_open = 1;
      window_start = model.cycle;
      window_start_ns = now_ns;
      foreach (window_cells[j])
        window_cells[j] = 0;
    endfunction

    function void close_window();
      window_end = model.cycle;
      window_end_ns = now_ns;
      window_open = 0;
    endfunction

    function int total_delivered();
      int total;
      total = 0;
      foreach (cells_delivered[j])
        total += cells_delivered[j];
      return total;
    endfunction

  endclass

endpackage
