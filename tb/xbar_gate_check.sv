package xbar_gate_pkg;

  import xbar_pkg::*;
  import xbar_model_pkg::*;
  import xbar_bench_pkg::*;

  // gates by the instance names of the wrapper
  typedef enum int {
    GATE_NONE,
    GATE_ROOT,
    GATE_LINK,
    GATE_ROW,
    GATE_ENTRY,
    GATE_SAMPLE,
    GATE_GRANT,
    GATE_MATCH,
    GATE_ACCEPT,
    GATE_POINTER,
    GATE_RESULT,
    GATE_PULSE,
    GATE_SELECT,
    GATE_STATE,
    GATE_SUM,
    GATE_COUNT,
    GATE_COPY,
    GATE_IN_ENABLE,
    GATE_OUT_ENABLE,
    GATE_SNAPSHOT
  } gate_kind_t;

  localparam int TILE_GATES = 1 + 2 * LINKS + LINKS * BUFFER_BEATS;
  localparam int BAND_GATES = 16;

  class gate_probe;
    string name;
    gate_kind_t kind = GATE_NONE;
    int tile = -1;
    int index = -1;
    int entry = -1;
    longint edges = 0;
    longint reset_edges = 0;
    longint last_cycle = -1;
    real last_ns = -1.0;

    function new(string name);
      this.name = name;
      if (has(".u_root_gate.u_icg"))
        kind = GATE_ROOT;
      else if (has(".u_link_gate.u_icg"))
        kind = GATE_LINK;
      else if (has(".u_row_gate.u_icg"))
        kind = GATE_ROW;
      else if (has(".u_entry_gate.u_icg"))
        kind = GATE_ENTRY;
      else if (has(".u_sample_gate.u_icg"))
        kind = GATE_SAMPLE;
      else if (has(".u_grant_gate.u_icg"))
        kind = GATE_GRANT;
      else if (has(".u_match_gate.u_icg"))
        kind = GATE_MATCH;
      else if (has(".u_accept_gate.u_icg"))
        kind = GATE_ACCEPT;
      else if (has(".u_pointer_gate.u_icg"))
        kind = GATE_POINTER;
      else if (has(".u_result_gate.u_icg"))
        kind = GATE_RESULT;
      else if (has(".u_pulse_gate.u_icg"))
        kind = GATE_PULSE;
      else if (has(".u_north_gate.u_icg") || has(".u_south_gate.u_icg"))
        kind = GATE_SELECT;
      else if (has(".u_state_gate.u_icg"))
        kind = GATE_STATE;
      else if (has(".u_sum_gate.u_icg"))
        kind = GATE_SUM;
      else if (has(".u_count_gate.u_icg"))
        kind = GATE_COUNT;
      else if (has(".u_copy_gate.u_icg"))
        kind = GATE_COPY;
      else if (has(".u_in_gate.u_icg"))
        kind = GATE_IN_ENABLE;
      else if (has(".u_out_gate.u_icg"))
        kind = GATE_OUT_ENABLE;
      else if (has(".u_snap_gate.u_icg"))
        kind = GATE_SNAPSHOT;
      if (in_tile()) begin
        tile = number_after("u_tile[");
        if (kind == GATE_LINK)
          index = number_after("g_link[");
        if (kind == GATE_ROW || kind == GATE_ENTRY)
          index = number_after("g_row[");
        if (kind == GATE_ENTRY)
          entry = number_after("g_entry[");
        if (tile < 0 || (kind != GATE_ROOT && index < 0) || (kind == GATE_ENTRY && entry < 0))
          kind = GATE_NONE;
      end
    endfunction

    function bit in_tile();
      return kind inside {GATE_ROOT, GATE_LINK, GATE_ROW, GATE_ENTRY};
    endfunction

    function int find(string key);
      for (int k = name.len() - key.len(); k >= 0; k--)
        if (name.substr(k, k + key.len() - 1) == key)
          return k;
      return -1;
    endfunction

    function bit has(string key);
      return find(key) >= 0;
    endfunction

    // the number that follows the last occurrence of key, or -1
    function int number_after(string key);
      int k;
      int value;
      k = find(key);
      if (k < 0)
        return -1;
      k += key.len();
      value = -1;
      while (k < name.len() && name[k] >= 8'd48 && name[k] <= 8'd57) begin
        value = (value < 0 ? 0 : 10 * value) + int'(name[k]) - 48;
        k++;
      end
      return value;
    endfunction
  endclass

  gate_probe gate_list[$];

  class gate_checker extends bench_observer;

    xbar_bench bench;

    // what the rules allow at the edge that ends the cycle gate_cycle
    gate_probe tile_gates[$];
    gate_probe clk_gates[$];
    gate_probe apb_gates[$];
    longint gate_cycle = -1;
    bit tile_exempt = 1'b1;
    bit tile_reset_now = 1'b0;
    bit root_open = 1'b0;
    bit link_open[LINKS];
    bit row_open[LINKS];
    int entry_written[LINKS];
    longint beats_written[LINKS];
    bit band_may[gate_kind_t];
    bit band_must[gate_kind_t];
    int phase_now = 7;
    logic [LINKS-1:0] credit_before = '0;
    longint gate_edges_checked = 0;

    function new(xbar_bench bench);
      this.bench = bench;
      foreach (link_open[j]) begin
        link_open[j] = 0;
        row_open[j] = 0;
        entry_written[j] = -1;
        beats_written[j] = 0;
      end
    endfunction

    function void register_gates();
      int per_tile[SLICES];
      int band;
      foreach (per_tile[k])
        per_tile[k] = 0;
      band = 0;
      foreach (gate_list[k]) begin
        gate_probe probe;
        probe = gate_list[k];
        if (probe.in_tile()) begin
          tile_gates.push_back(probe);
          if (probe.tile < SLICES)
            per_tile[probe.tile]++;
          if (probe.kind == GATE_ROOT)
            clk_gates.push_back(probe);
        end else begin
          band++;
          if (probe.kind inside {GATE_IN_ENABLE, GATE_OUT_ENABLE, GATE_SNAPSHOT})
            apb_gates.push_back(probe);
          else
            clk_gates.push_back(probe);
        end
      end
      foreach (per_tile[k])
        if (per_tile[k] != TILE_GATES)
          bench.fail($sformatf("%0d clock gates found in tile %0d, not %0d", per_tile[k], k, TILE_GATES));
      if (band != BAND_GATES)
        bench.fail($sformatf("%0d clock gates found in the band, not %0d", band, BAND_GATES));
    endfunction

    virtual function string summary();
      return $sformatf("clock gates checked: %0d in the tiles, %0d in the band, %0d edges and closed cycles",
                       tile_gates.size(), clk_gates.size() + apb_gates.size() - tile_gates.size() / TILE_GATES,
                       gate_edges_checked);
    endfunction

    function void gate_fail(gate_probe probe, string text);
      bench.fail($sformatf("clock gate %s %s", probe.name, text));
    endfunction

    function bit in_reset_span(longint c, int first_offset, int last_offset);
      return c >= bench.model.fall_cycle + first_offset && (bench.model.rst_low || c <= bench.model.release_cycle + last_offset);
    endfunction

    function bit recent(longint at[2], longint c, int first_offset, int last_offset);
      foreach (at[k])
        if (c - at[k] >= first_offset && c - at[k] <= last_offset)
          return 1;
      return 0;
    endfunction

    // what each gate may do at the edge that ends cycle c, after the model has stepped it
    virtual function void cycle_stepped(longint c);
      bit band_rst;
      bit any_may;
      bit any_must;
      int p;

      // tile reset edges are counted until the cycle after the tile's reset ends
      if (!bench.model.rst_low && c == bench.model.release_cycle + 4)
        foreach (tile_gates[k]) begin
          if (tile_gates[k].reset_edges != bench.model.release_cycle - bench.model.fall_cycle)
            gate_fail(tile_gates[k], $sformatf("passed %0d edges in the tile's reset of %0d cycles",
                                               tile_gates[k].reset_edges, bench.model.release_cycle - bench.model.fall_cycle));
          tile_gates[k].reset_edges = 0;
        end

      gate_cycle = c;
      tile_reset_now = in_reset_span(c, 4, 3);
      tile_exempt = c <= 1 || in_reset_span(c, 1, 3);
      root_open = bench.model.occupied_before;
      for (int j = 0; j < LINKS; j++) begin
        link_open[j] = recent(bench.model.grant_to_input[j], c, LAUNCH_DELAY, LAUNCH_DELAY + CELL_BEATS - 1);
        row_open[j] = recent(bench.model.grant_to_output[j], c, 5, 13) || recent(bench.model.drain_decided[j], c, 1, 17);
        entry_written[j] = -1;
        if (tile_reset_now)
          beats_written[j] = 0;
        else if (recent(bench.model.grant_to_output[j], c, 6, 13)) begin
          entry_written[j] = int'(beats_written[j] % BUFFER_BEATS);
          beats_written[j]++;
        end
      end

      band_rst = in_reset_span(c, 2, 1);
      any_may = bench.model.any_request_may;
      any_must = bench.model.any_request_must;
      p = phase_now;
      band_may[GATE_SAMPLE] = p == 0;
      band_may[GATE_GRANT] = p == 1 || ((p == 3 || p == 5) && any_may);
      band_must[GATE_GRANT] = p == 1 || ((p == 3 || p == 5) && any_must);
      band_may[GATE_MATCH] = p == 0 || ((p == 2 || p == 4) && any_may);
      band_must[GATE_MATCH] = p == 0 || ((p == 2 || p == 4) && any_must);
      band_may[GATE_ACCEPT] = (p == 2 || p == 4) && any_may;
      band_must[GATE_ACCEPT] = (p == 2 || p == 4) && any_must;
      band_may[GATE_POINTER] = p == 3 && any_may;
      band_must[GATE_POINTER] = p == 3 && any_must;
      band_may[GATE_RESULT] = p == 6;
      band_may[GATE_PULSE] = p == 6 || p == 7;
      band_may[GATE_SELECT] = p == 2;
      band_may[GATE_STATE] = bench.model.occupied_now || credit_before != '0 || bench.model.granted_now;
      band_may[GATE_SUM] = bench.model.granted_before[0];
      band_may[GATE_COUNT] = bench.model.granted_before[1];
      foreach (band_may[kind])
        if (!(kind inside {GATE_GRANT, GATE_MATCH, GATE_ACCEPT, GATE_POINTER, GATE_SNAPSHOT}))
          band_must[kind] = band_may[kind];
      band_may[GATE_COPY] = band_rst;
      band_must[GATE_COPY] = band_rst;
      if (band_rst || c < 2)
        foreach (band_may[kind])
          if (kind != GATE_SNAPSHOT) begin
            band_may[kind] = 1;
            band_must[kind] = c >= 2;
          end
    endfunction

    // every tile gate's edge as it happens
    function void gate_edge(gate_probe probe, real t);
      probe.edges++;
      probe.last_ns = t;
      probe.last_cycle = bench.model.cycle;
      if (!probe.in_tile() || bench.model.cycle != gate_cycle + 1)
        return;
      if (tile_reset_now)
        probe.reset_edges++;
      if (tile_exempt || probe.kind == GATE_ROOT)
        return;
      gate_edges_checked++;
      case (probe.kind)
        GATE_LINK:
          if (!link_open[probe.index])
            gate_fail(probe, $sformatf("opened at the end of cycle %0d, outside cycles 4 to 11 after a grant to input %0d",
                                       gate_cycle, probe.index));
        GATE_ROW:
          if (!row_open[probe.index])
            gate_fail(probe, $sformatf("opened at the end of cycle %0d with no cell of output %0d to switch or drain",
                                       gate_cycle, probe.index));
        default:
          if (entry_written[probe.index] != probe.entry)
            gate_fail(probe, $sformatf("opened at the end of cycle %0d, when output %0d writes entry %0d", gate_cycle,
                                       probe.index, entry_written[probe.index]));
      endcase
    endfunction

    // the root and band gates at the edge that ended the last cycle, both ways
    virtual function void cycle_begins(longint c);
      if (gate_cycle < 0) begin
        if (c == 0)
          register_gates();
        phase_now = bench.model.phase;
        return;
      end
      if (bench.copy_loads.exists(gate_cycle + 1) && !(band_may[GATE_COPY] && band_must[GATE_COPY])) begin
        band_may[GATE_COPY] = 1;
        band_must[GATE_COPY] = bench.copy_loads[gate_cycle + 1] == 1;
      end
      foreach (clk_gates[k]) begin
        gate_probe probe;
        bit passed;
        bit may;
        bit must;
        probe = clk_gates[k];
        passed = probe.last_cycle == gate_cycle + 1;
        if (probe.kind == GATE_ROOT) begin
          if (tile_exempt)
            continue;
          may = root_open;
          must = root_open;
        end else begin
          may = band_may.exists(probe.kind) ? band_may[probe.kind] : 1'b1;
          must = band_must.exists(probe.kind) ? band_must[probe.kind] : 1'b0;
        end
        gate_edges_checked++;
        if (passed && !may)
          gate_fail(probe, $sformatf("opened at the end of cycle %0d", gate_cycle));
        if (!passed && must)
          gate_fail(probe, $sformatf("stayed closed at the end of cycle %0d", gate_cycle));
      end
      phase_now = bench.model.phase;
      credit_before = bench.last_drive.eg_credit;
    endfunction

    // the APB block's gates at the edge that started this apb_clk cycle
    virtual function void apb_cycle_begins();
      if (bench.apb_edges < 4)
        return;
      foreach (apb_gates[k]) begin
        gate_probe probe;
        bit passed;
        bit may;
        bit must;
        probe = apb_gates[k];
        passed = probe.last_ns >= bench.apb_rise_ns - TIE_NS;
        case (probe.kind)
          GATE_IN_ENABLE: begin
            may = bench.apb_rst_before || bench.write_in_done;
            must = may;
          end
          GATE_OUT_ENABLE: begin
            may = bench.apb_rst_before || bench.write_out_done;
            must = may;
          end
          default: begin
            may = bench.snapshot_load_may;
            must = bench.snapshot_load_must;
          end
        endcase
        gate_edges_checked++;
        if (passed && !may)
          gate_fail(probe, $sformatf("opened at the apb_clk edge at %0.3f ns", bench.apb_rise_ns));
        if (!passed && must)
          gate_fail(probe, $sformatf("stayed closed at the apb_clk edge at %0.3f ns", bench.apb_rise_ns));
      end
    endfunction

  endclass

  gate_checker active_checker;

endpackage

module xbar_gate_probe (
  input logic gated_clk
);

  import xbar_gate_pkg::*;

  gate_probe probe;

  initial begin
    probe = new($sformatf("%m"));
    if (probe.kind != GATE_NONE)
      gate_list.push_back(probe);
  end

  always @(posedge gated_clk)
    if (probe != null && probe.kind != GATE_NONE && active_checker != null)
      active_checker.gate_edge(probe, $realtime);

endmodule

module xbar_gate_check;

  import xbar_gate_pkg::*;

  initial begin
    active_checker = new(xbar_tb.bench);
    xbar_tb.bench.observers.push_back(active_checker);
  end

endmodule

bind ICGx1_ASAP7_75t_R xbar_gate_probe u_gate_probe (.gated_clk(GCLK));
bind xbar_tb xbar_gate_check u_gate_check ();
