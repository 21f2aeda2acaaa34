`timescale 1ns / 1ps

module xbar_tb;

  import xbar_pkg::*;
  import xbar_model_pkg::*;
  import xbar_bench_pkg::*;

  localparam real RESET_NS = 60.0;
  localparam int READY_LIMIT_CYCLES = 400;
  localparam real WATCHDOG_NS = 100000.0;

  // clocks, resets and ports

  real period_ns = 1.111;
  string test_name = "workload";
  int window_cycles = 0;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic ig_frame;
  logic [LINKS*LINKS-1:0] ig_req = '0;
  logic [LINKS-1:0] ig_grant_valid;
  logic [LINKS*PORT_BITS-1:0] ig_grant_port;
  logic [LINKS*64-1:0] ig_data = '0;
  logic [LINKS*32-1:0] eg_data;
  logic [LINKS-1:0] eg_valid;
  logic [LINKS-1:0] eg_first;
  logic [LINKS-1:0] eg_credit = '0;
  logic core_ready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the two clocks keep an unrelated phase
  initial begin
    real offset_ns;
    offset_ns = real'($urandom_range(9999, 0)) / 1000.0;
    #(offset_ns);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  xbar_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .ig_frame(ig_frame),
    .ig_req(ig_req),
    .ig_grant_valid(ig_grant_valid),
    .ig_grant_port(ig_grant_port),
    .ig_data(ig_data),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_first(eg_first),
    .eg_credit(eg_credit),
    .core_ready(core_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xbar_bench bench = new();

  // core side, once per clk cycle at the falling edge
  always @(negedge clk) begin
    core_outputs_t seen;
    core_inputs_t drive;
    seen.ig_frame = ig_frame;
    seen.ig_grant_valid = ig_grant_valid;
    seen.ig_grant_port = ig_grant_port;
    seen.eg_data = eg_data;
    seen.eg_valid = eg_valid;
    seen.eg_first = eg_first;
    seen.core_ready = core_ready;
    bench.core_cycle(seen, drive, $realtime);
    rst_n = drive.rst_n;
    ig_req = drive.ig_req;
    ig_data = drive.ig_data;
    eg_credit = drive.eg_credit;
  end

  // apb side, once per apb_clk cycle at the falling edge
  always @(negedge apb_clk) begin
    apb_response_t response;
    apb_drive_t pins;
    response.pready = apb_pready;
    response.prdata = apb_prdata;
    response.pslverr = apb_pslverr;
    bench.apb_step(response, pins, $realtime);
    apb_rst_n = pins.rst_n;
    apb_psel = pins.psel;
    apb_penable = pins.penable;
    apb_pwrite = pins.pwrite;
    apb_paddr = pins.paddr;
    apb_pwdata = pins.pwdata;
    apb_pstrb = pins.pstrb;
    apb_pprot = pins.pprot;
  end

  always @(posedge apb_clk) begin
    bench.apb_tick();
    bench.apb_rise($realtime);
  end

  // rising edges of clk time the crossings
  always @(posedge clk)
    bench.clk_rise($realtime);

  // helpers for the tests

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit relaxed,
                              output logic [31:0] read_data, output bit error);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.relaxed = relaxed;
    ticket = bench.apb_issued;
    bench.apb_issued++;
    bench.apb_queue.push_back(request);
    while (bench.apb_completed <= ticket)
      @(posedge apb_clk);
    read_data = bench.apb_results[ticket];
    error = bench.apb_errors[ticket];
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1, address, data, strobe, 0, read_data, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] read_data);
    bit error;
    apb_transfer(0, address, '0, '0, 0, read_data, error);
  endtask

  task automatic wait_ready();
    for (int k = 0; k < READY_LIMIT_CYCLES && !(bench.ready_seen && bench.monitors_on); k++)
      @(posedge clk);
    if (!(bench.ready_seen && bench.monitors_on))
      bench.fail("core_ready did not rise");
  endtask

  task automatic core_reset();
    bench.reset_at_cycle = bench.model.cycle;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
  endtask

  task automatic apb_reset();
    @(posedge apb_clk);
    bench.apb_reset_left = APB_RESET_CYCLES;
    wait (apb_rst_n === 1'b0);
    wait (apb_rst_n === 1'b1);
  endtask

  task automatic both_resets();
    @(posedge apb_clk);
    bench.apb_reset_left = APB_RESET_CYCLES;
    bench.reset_at_cycle = bench.model.cycle;
    wait (rst_n === 1'b0 && apb_rst_n === 1'b0);
    wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
  endtask




  // resets from power-up, then the configuration

  task automatic start_up();
    bench.reset_length = int'($ceil(RESET_NS / period_ns));
    bench.reset_left = bench.reset_length;
    wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
    wait_ready();
    apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
    apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
  endtask

  // every granted cell must leave the core
  task automatic drain();
    bench.stop_traffic();
    bench.clear_requests();
    for (int k = 0; k < 3000 && bench.cells_in_flight(); k++)
      @(posedge clk);
    bench.report_undelivered();
    cycles(40);
  endtask

  task automatic measure_window(int length);
    if (window_cycles > 0)
      length = window_cycles;
    bench.open_window();
    bench.window_end = bench.model.cycle + length;
    cycles(length);
    bench.close_window();
  endtask

  // runs

  task automatic test_workload();
    int lowest;
    start_up();
    bench.noise = 0;
    bench.set_latency(2, 2);
    bench.permutation.shuffle();
    foreach (bench.arrival_phase[i])
      bench.arrival_phase[i] = $urandom_range(2 * CELL_BEATS - 1, 0);
    bench.traffic = TRAFFIC_PERMUTATION;
    cycles(160);
    measure_window(100 * 2 * CELL_BEATS);
    lowest = bench.window_cells[0];
    foreach (bench.window_cells[j])
      if (bench.window_cells[j] < lowest)
        lowest = bench.window_cells[j];
    $display("FIGURE link_rate_pct %0.1f", 100.0 * lowest * 2 * CELL_BEATS / real'(bench.window_end - bench.window_start));
    drain();
  endtask

  task automatic test_load25();
    start_up();
    bench.noise = 0;
    bench.set_latency(2, 2);
    bench.load_per_10k = 10000 / (4 * 2 * CELL_BEATS);
    bench.traffic = TRAFFIC_UNIFORM;
    cycles(160);
    measure_window(1280);
    drain();
  endtask

  task automatic test_idle();
    start_up();
    bench.noise = 0;
    cycles(60);
    measure_window(640);
  endtask

  task automatic test_fairness();
    int output_port;
    int first_input;
    int second_input;
    int inputs[LINKS];

    // few slots on the paired outputs, so that credit stalls move the drain phase
    for (int k = 0; k < 8; k++)
      bench.slots[3 * k] = 1 + k % 2;
    start_up();
    bench.noise = 1;
    bench.set_latency(2, 2);

    // a single cell behind two backlogged inputs
    foreach (inputs[k])
      inputs[k] = k;
    inputs.shuffle();
    output_port = 3 * $urandom_range(7, 0) + 1;
    bench.backlog[inputs[0]][output_port] = 1;
    bench.backlog[inputs[1]][output_port] = 1;
    for (int trial = 0; trial < 6; trial++) begin
      cycles(30 + 2 * trial + $urandom_range(15, 0));
      bench.single_source = inputs[2 + trial % 4];
      bench.single_output = output_port;
      bench.single_passed = 0;
      bench.single_since = bench.model.cycle;
      bench.single_waiting = 1;
      bench.uncovered[bench.single_source][output_port]++;
      for (int k = 0; k < 200 && bench.single_waiting; k++)
        @(posedge clk);
      if (bench.single_waiting)
        bench.fail($sformatf("single cell of input %0d not granted at output %0d", bench.single_source, output_port));
      bench.single_waiting = 0;
    end
    if (bench.single_wait_max > 80)
      bench.fail($sformatf("single cell waited %0d cycles", bench.single_wait_max));
    $display("bench: single cell waited at most %0d cycles", bench.single_wait_max);
    bench.stop_traffic();
    cycles(100);

    // pairs of backlogged inputs must alternate, also across credit stalls
    foreach (bench.alternate_check[j])
      bench.last_grant_source[j] = -1;
    for (int k = 0; k < 8; k++) begin
      output_port = 3 * k;
      first_input = inputs[2 * k];
      second_input = inputs[2 * k + 1];
      bench.backlog[first_input][output_port] = 1;
      bench.backlog[second_input][output_port] = 1;
      bench.alternate_check[output_port] = 1;
    end
    for (int round = 0; round < 22; round++) begin
      int stalled;
      stalled = 3 * $urandom_range(7, 0);
      bench.withhold[stalled] = 1;
      cycles($urandom_range(40, 1));
      bench.withhold[stalled] = 0;
      cycles($urandom_range(30, 5));
    end
    foreach (bench.alternate_check[j])
      bench.alternate_check[j] = 0;
    drain();
    if (bench.model.mid_frame_eligibility == 0)
      bench.fail("no output gained space between the first and second grant of a frame");
  endtask

  task automatic test_idle_single();
    start_up();
    bench.noise = 1;
    bench.set_latency(0, 6);

    // single cells from idle, each followed by empty frames
    for (int k = 0; k < 8; k++) begin
      cycles($urandom_range(60, 30));
      bench.add_random_cell();
    end
    cycles(60);

    // frames with many requests, each after an empty frame
    bench.alternate_frames = 1;
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 10; c++)
        bench.add_random_cell();
      cycles(2 * CELL_BEATS * $urandom_range(3, 1));
    end

    // dense requests, then one frame planned against the pointers, which needs the third iteration
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 16; c++)
        bench.add_random_cells($urandom_range(LINKS - 1, 0), 6);
      cycles(2 * CELL_BEATS * $urandom_range(3, 1));
    end
    cycles(60);
    plan_third_iteration();
    drain();
    if (bench.model.first_after_idle == 0)
      bench.fail("no first-iteration accept in a frame after an empty frame");
    if (bench.model.third_iteration_frames == 0)
      bench.fail("no match made in the third iteration");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    start_up();
    bench.noise = 1;
    bench.set_latency(0, 8);
    foreach (bench.slots[j])
      bench.slots[j] = $urandom_range(6, 2);
    bench.load_per_10k = 10000 / (2 * 2 * CELL_BEATS);
    bench.traffic = TRAFFIC_UNIFORM;

    for (int round = 0; round < 2; round++) begin
      // core reset alone, with writes before, during and after it
      cycles($urandom_range(80, 30));
      apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));
      cycles($urandom_range(60, 20));
      bench.reset_at_cycle = bench.model.cycle;
      wait (rst_n === 1'b0);
      apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
      apb_read(ADDRESS_STATUS, value);
      wait (rst_n === 1'b1);
      wait_ready();
      apb_read(ADDRESS_STATUS, value);
      apb_read(ADDRESS_CELL_COUNT, value);
      cycles($urandom_range(60, 20));
      apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));

      // apb reset alone, with an access in its first cycle after
      cycles($urandom_range(80, 30));
      apb_write(ADDRESS_IN_ENABLE, bench.random_enables(16));
      cycles($urandom_range(60, 20));
      @(posedge apb_clk);
      bench.apb_reset_left = APB_RESET_CYCLES;
      apb_transfer(0, ADDRESS_ID, '0, '0, 1, value, error);
      apb_read(ADDRESS_IN_ENABLE, value);
      apb_read(ADDRESS_OUT_ENABLE, value);
      cycles($urandom_range(170, 140));
      apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(16));

      // both together, from wherever the traffic has left the core
      cycles($urandom_range(80, 30));
      @(posedge apb_clk);
      bench.apb_reset_left = APB_RESET_CYCLES;
      bench.reset_at_cycle = bench.model.cycle + $urandom_range(8, 0);
      apb_transfer(0, ADDRESS_STATUS, '0, '0, 1, value, error);
      wait (rst_n === 1'b1);
      wait_ready();
      apb_read(ADDRESS_CELL_COUNT, value);
    end
    drain();
  endtask

  task automatic test_reset_drain();
    bench.noise = 1;
    start_up();
    bench.set_latency(2, 2);
    for (int offset = -2; offset < 19; offset++) begin
      int source;
      int port;
      longint granted;
      source = $urandom_range(LINKS - 1, 0);
      port = $urandom_range(LINKS - 1, 0);
      granted = bench.last_grant_cycle[port];
      bench.uncovered[source][port] += (offset % 2 == 0) ? 2 : 1;
      for (int k = 0; k < 100 && bench.last_grant_cycle[port] == granted; k++)
        @(posedge clk);
      if (bench.last_grant_cycle[port] == granted) begin
        bench.fail($sformatf("no grant for output %0d", port));
        continue;
      end

      // the drain of an isolated cell is decided 5 cycles after its grant
      bench.reset_at_cycle = bench.last_grant_cycle[port] + 5 + offset;
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      wait_ready();
      cycles(10);
      bench.uncovered[source][port]++;
      bench.uncovered[(source + 1) % LINKS][port]++;
      cycles(4);
    end
    drain();
  endtask

  task automatic test_reset_crossing();
    logic [31:0] value;
    bit error;
    logic [LINKS-1:0] words[2];
    start_up();
    bench.noise = 1;
    bench.set_latency(2, 4);
    for (int k = 0; k < 4; k++)
      bench.backlog[k][k] = 1;
    bench.load_per_10k = 10000 / (3 * 2 * CELL_BEATS);
    bench.traffic = TRAFFIC_UNIFORM;
    words[0] = ~LINKS'(3);
    words[1] = ~LINKS'(12);

    // core reset in each clk cycle of a configuration transfer, then about three times per apb_clk cycle
    // while the acknowledge crosses back
    for (int step = 0; step < 18; step++) begin
      int offset;
      offset = (step < 12) ? step : 12 + 3 * (step - 12);
      cycles($urandom_range(6, 2));
      bench.core_reset_after_write = offset;
      apb_write(ADDRESS_OUT_ENABLE, words[offset % 2]);
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      wait_ready();
      if (step % 6 == 0)
        apb_read(ADDRESS_CELL_COUNT, value);
      cycles(4);
    end

    // apb reset in each apb_clk cycle of a configuration transfer
    for (int offset = 0; offset < 5; offset++) begin
      cycles($urandom_range(6, 2));
      bench.apb_reset_after_write = offset;
      apb_write(ADDRESS_OUT_ENABLE, words[offset % 2]);
      wait (apb_rst_n === 1'b0);
      apb_transfer(0, ADDRESS_ID, '0, '0, 1, value, error);
      cycles(60);
      apb_read(ADDRESS_OUT_ENABLE, value);
    end

    // both together at a few offsets
    for (int offset = 0; offset < 3; offset++) begin
      cycles($urandom_range(6, 2));
      bench.core_reset_after_write = 9 * offset;
      bench.apb_reset_after_write = offset;
      apb_write(ADDRESS_IN_ENABLE, words[offset % 2]);
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
      wait_ready();
      apb_read(ADDRESS_IN_ENABLE, value);
      apb_read(ADDRESS_STATUS, value);
    end
    drain();
  endtask

  task automatic test_credits();
    logic [31:0] value;
    int delivered[LINKS];
    longint granted[LINKS];
    bit timed[LINKS];
    int remaining;
    start_up();
    bench.noise = 1;
    bench.set_latency(2, 2);

    // credits withheld from a backlogged output, then returned
    bench.backlog[7][5] = 1;
    bench.backlog[8][6] = 1;
    cycles(60);
    bench.withhold[5] = 1;
    cycles(150);
    bench.withhold[5] = 0;
    cycles(120);
    drain();

    // every count to the maximum, then one cell for each output from a permutation of the inputs, with
    // a credit pulse counted in the cycle of its drain decision
    foreach (bench.extra_credits[j])
      bench.extra_credits[j] = MAX_CREDITS - bench.slots[j];
    cycles(40);
    bench.permutation.shuffle();
    foreach (granted[j]) begin
      bench.withhold[j] = 1;
      granted[j] = bench.last_grant_cycle[j];
      timed[j] = 0;
    end
    foreach (bench.permutation[i])
      bench.add_cell(i, bench.permutation[i]);
    remaining = LINKS;
    for (int k = 0; k < 100 && remaining > 0; k++) begin
      @(posedge clk);
      foreach (granted[j])
        if (!timed[j] && bench.last_grant_cycle[j] != granted[j]) begin
          bench.pulse_at[j] = bench.last_grant_cycle[j] + 4;
          timed[j] = 1;
          remaining--;
        end
    end
    if (remaining > 0)
      bench.fail($sformatf("%0d outputs without a grant", remaining));
    cycles(40);
    foreach (granted[j])
      bench.forget_credits(j);

    // beyond the maximum on two outputs
    bench.extra_credits[11] = 1;
    bench.extra_credits[12] = 9;
    cycles(int'($ceil(SNAPSHOT_LIMIT_NS / period_ns)) + 20);
    apb_read(ADDRESS_CREDIT_OVERFLOW, value);
    if (value !== 32'h0000_1800)
      bench.fail($sformatf("CREDIT_OVERFLOW reads %h, expected 00001800", value));

    // every count holds at its maximum: that many cells leave without a new credit
    foreach (delivered[j]) begin
      delivered[j] = bench.cells_delivered[j];
      for (int c = 0; c < MAX_CREDITS + 2; c++)
        bench.uncovered[(j + c) % LINKS][j]++;
    end
    cycles((MAX_CREDITS + 4) * 2 * CELL_BEATS);
    foreach (delivered[j])
      if (bench.cells_delivered[j] - delivered[j] != MAX_CREDITS)
        bench.fail($sformatf("output %0d sent %0d cells on %0d credits", j, bench.cells_delivered[j] - delivered[j],
                             MAX_CREDITS));
    drain();

    // credit pulses during a core reset are ignored, and the overflow flags clear
    bench.slots[20] = 1;
    bench.credit_in_reset = 1;
    core_reset();
    bench.credit_in_reset = 0;
    wait_ready();
    bench.uncovered[2][20] += 3;
    bench.uncovered[3][21] += 3;
    cycles(int'($ceil(SNAPSHOT_LIMIT_NS / period_ns)) + 20);
    apb_read(ADDRESS_CREDIT_OVERFLOW, value);
    if (value !== '0)
      bench.fail($sformatf("CREDIT_OVERFLOW reads %h after a core reset", value));
    drain();
    bench.slots[20] = 4;
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    start_up();
    bench.noise = 1;
    bench.set_latency(0, 10);
    foreach (bench.slots[j])
      bench.slots[j] = 3;
    bench.load_per_10k = 10000 * 4 / (10 * 2 * CELL_BEATS);
    bench.traffic = TRAFFIC_UNIFORM;

    apb_read(ADDRESS_ID, value);
    apb_read(ADDRESS_IN_ENABLE, value);
    apb_read(ADDRESS_OUT_ENABLE, value);

    // byte strobes
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      address = (k % 2 == 0) ? ADDRESS_IN_ENABLE : ADDRESS_OUT_ENABLE;
      apb_write(address, $urandom | 32'h0000_F0F0, 4'(3 * k));
      apb_read(address, value);
    end
    apb_write(ADDRESS_IN_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDRESS_OUT_ENABLE, 32'hFFFF_FFFF);

    // unmapped offsets, read-only registers and the ignored low address bits
    for (int k = 0; k < 4; k++) begin
      logic [11:0] address;
      address = 12'h018 + 12'($urandom_range(12'hFE7, 0));
      apb_transfer(0, address, '0, '0, 0, value, error);
      apb_transfer(1, address, $urandom, 4'($urandom), 0, value, error);
    end
    apb_write(ADDRESS_ID, $urandom);
    apb_write(ADDRESS_STATUS, $urandom);
    apb_write(ADDRESS_CELL_COUNT, $urandom);
    apb_write(ADDRESS_CREDIT_OVERFLOW, $urandom);
    apb_read(ADDRESS_ID, value);
    apb_read(ADDRESS_CELL_COUNT, value);
    apb_read(ADDRESS_IN_ENABLE | 12'h003, value);
    apb_write(ADDRESS_OUT_ENABLE | 12'h001, 32'h00FF_FFFF);
    apb_read(ADDRESS_STATUS | 12'h002, value);

    // configuration changes in mid-traffic, some back to back
    for (int k = 0; k < 6; k++) begin
      cycles($urandom_range(60, 30));
      apb_write((k % 2 == 0) ? ADDRESS_OUT_ENABLE : ADDRESS_IN_ENABLE, bench.random_enables(14));
      if (k % 3 == 0)
        apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(14));
      apb_read(ADDRESS_CELL_COUNT, value);
      apb_read(ADDRESS_STATUS, value);
    end
    apb_write(ADDRESS_IN_ENABLE, 32'h00FF_FFFF);
    apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
    cycles(int'($ceil(CONFIG_LIMIT_NS / period_ns)) + 20);
    apb_read(ADDRESS_STATUS, value);
    drain();
  endtask

  // each output requested by random inputs, mostly from before its grant pointer
  task automatic plan_grant_wraps();
    for (int j = 0; j < LINKS; j++) begin
      int pointer;
      int low;
      int high;
      int density;
      pointer = bench.model.grant_pointer[j];
      if (pointer > 0 && $urandom_range(3, 0) > 0) begin
        high = pointer - 1;
        low = $urandom_range(high, 0);
      end else begin
        low = $urandom_range(LINKS - 1, 0);
        high = $urandom_range(LINKS - 1, low);
      end
      density = $urandom_range(70, 10);
      for (int i = low; i <= high; i++)
        if ($urandom_range(99, 0) < density)
          bench.plan[i][j] = 1;
    end
  endtask

  // each output granted first to one input, often to one whose accept pointer lies above it, so
  // that every input collects its grants and many of them lie before its accept pointer
  task automatic plan_accept_wraps();
    int order[LINKS];
    int taken[LINKS];
    foreach (order[k]) begin
      order[k] = k;
      taken[k] = 0;
    end
    order.shuffle();
    foreach (order[k]) begin
      int j;
      int choices[$];
      j = order[k];
      for (int i = 0; i < LINKS; i++)
        if (taken[i] < 2 && (bench.model.accept_pointer[i] > j || $urandom_range(1, 0) == 0))
          choices.push_back(i);
      if (choices.size() > 0) begin
        int i;
        i = choices[$urandom_range(choices.size() - 1, 0)];
        bench.plan[i][j] = 1;
        taken[i]++;

        // inputs behind it in circular order are granted only in a later iteration
        for (int m = (i + 1) % LINKS; m != bench.model.grant_pointer[j]; m = (m + 1) % LINKS)
          if ($urandom_range(3, 0) == 0)
            bench.plan[m][j] = 1;
      end
    end
  endtask

  // Each round first matches a permutation, which moves every grant and accept pointer to a chosen
  // position. More inputs request each output behind its winner in circular order, so that the
  // permutation still matches in the first iteration. The next frame is planned against the new
  // pointers so that the circular order wraps, at the grant arbiters or in every sixth round at the
  // accept arbiters. Two frames without requests follow, so that the outputs keep space.
  task automatic pointer_sweep(int grant_rounds, int accept_rounds);
    int start;
    int grant_round;
    start = $urandom_range(LINKS - 1, 0);
    grant_round = 0;
    bench.plan_frames = 1;
    for (int round = 0; round < grant_rounds + accept_rounds; round++) begin
      int offset;
      bit accept_side;
      accept_side = round % 6 == 5 && round / 6 < accept_rounds;
      if (accept_side)
        offset = $urandom_range(LINKS - 1, 0);
      else begin
        offset = (start + 7 * grant_round) % LINKS;
        grant_round++;
      end

      // permutation frame
      foreach (bench.plan[i])
        bench.plan[i] = '0;
      for (int j = 0; j < LINKS; j++) begin
        int winner;
        int density;
        winner = (j + offset) % LINKS;
        density = $urandom_range(70, 0);
        bench.plan[winner][j] = 1;
        for (int i = (winner + 1) % LINKS; i != bench.model.grant_pointer[j]; i = (i + 1) % LINKS)
          if ($urandom_range(99, 0) < density)
            bench.plan[i][j] = 1;
      end
      bench.plan_ready = 1;
      while (bench.plan_ready)
        @(posedge clk);

      // the next frame is planned once the model has moved the pointers
      cycles(CELL_BEATS - 1);
      foreach (bench.plan[i])
        bench.plan[i] = '0;
      if (accept_side)
        plan_accept_wraps();
      else
        plan_grant_wraps();
      bench.plan_ready = 1;
      while (bench.plan_ready)
        @(posedge clk);
      cycles(2 * CELL_BEATS);
    end
    bench.plan_frames = 0;
  endtask

  task automatic test_arbiters();
    start_up();
    bench.noise = 1;
    bench.set_latency(0, 6);
    pointer_sweep(40, 8);
    drain();
    if (bench.model.wrap_positions(0) < LINKS * (LINKS - 2) / 2)
      bench.fail($sformatf("a wrap was seen at only %0d grant pointer positions", bench.model.wrap_positions(0)));
  endtask

  task automatic test_random();
    logic [31:0] value;
    start_up();
    bench.noise = 1;
    bench.set_latency(0, 20);
    for (int phase = 0; phase < 3; phase++) begin
      foreach (bench.slots[j])
        bench.slots[j] = $urandom_range(6, 1);
      case (phase)
        0: begin
          bench.load_per_10k = $urandom_range(10000 / (2 * CELL_BEATS), 100);
          bench.traffic = TRAFFIC_UNIFORM;
        end
        1: begin
          bench.hotspot_output = $urandom_range(LINKS - 1, 0);
          bench.hotspot_inputs = LINKS'($urandom) & LINKS'($urandom);
          bench.load_per_10k = 10000 / (2 * 2 * CELL_BEATS);
          bench.traffic = TRAFFIC_HOTSPOT;
        end
        2: begin
          bench.permutation.shuffle();
          bench.traffic = TRAFFIC_PERMUTATION;
        end
        default: begin
          bench.load_per_10k = 10000 / (2 * CELL_BEATS);
          bench.traffic = TRAFFIC_UNIFORM;
        end
      endcase
      for (int k = 0; k < 4; k++) begin
        int stalled;
        cycles($urandom_range(100, 40));
        stalled = $urandom_range(LINKS - 1, 0);
        bench.withhold[stalled] = 1;
        cycles($urandom_range(60, 1));
        bench.withhold[stalled] = 0;
        if (k == 2)
          apb_write(ADDRESS_OUT_ENABLE, bench.random_enables(18));
        if (k == 3)
          apb_read(ADDRESS_CELL_COUNT, value);
      end
      if (phase == 1)
        core_reset();
      if (phase == 2)
        apb_reset();
      wait_ready();
    end
    apb_write(ADDRESS_OUT_ENABLE, 32'h00FF_FFFF);
    drain();
  endtask

  // one frame planned against the model's pointers: consecutive inputs a, b and c request {x, y, z},
  // {y, z} and {z}, so that a takes x in the first iteration, b takes y in the second and c takes z in
  // the third
  function automatic bit circular_before(int pointer, int first, int second);
    return (first - pointer + LINKS) % LINKS < (second - pointer + LINKS) % LINKS;
  endfunction

  task automatic plan_third_iteration();
    int before_plan;
    int a;
    int b;
    int c;
    int x;
    int y;
    int z;
    int first_input;
    int first_output;
    bit found;
    bit space;
    string text;
    bench.alternate_frames = 0;
    bench.plan_frames = 1;
    foreach (bench.plan[i])
      bench.plan[i] = '0;
    for (int k = 0; k < 3000 && bench.cells_in_flight(); k++)
      @(posedge clk);
    space = 0;
    for (int k = 0; k < 40 && !space; k++) begin
      cycles(CELL_BEATS);
      space = 1;
      foreach (bench.model.space_state[j])
        if (bench.model.space_state[j] != 1)
          space = 0;
    end
    if (!space)
      bench.fail("an output without space before the frame planned for the third iteration");
    $display("bench: idle_single: random rounds made %0d third-iteration frames",
             bench.model.third_iteration_frames);

    found = 0;
    first_input = $urandom_range(LINKS - 1, 0);
    first_output = $urandom_range(LINKS - 1, 0);
    for (int k = 0; k < LINKS && !found; k++)
      for (int xk = 0; xk < LINKS && !found; xk++)
        for (int zk = 0; zk < LINKS && !found; zk++)
          for (int yk = 0; yk < LINKS && !found; yk++) begin
            a = (first_input + k) % LINKS;
            b = (a + 1) % LINKS;
            c = (a + 2) % LINKS;
            x = (bench.model.accept_pointer[a] + xk) % LINKS;
            y = (first_output + yk) % LINKS;
            z = (first_output + zk) % LINKS;
            found = x != y && x != z && y != z && circular_before(bench.model.grant_pointer[z], a, b) &&
                    circular_before(bench.model.grant_pointer[z], b, c) &&
                    circular_before(bench.model.grant_pointer[y], a, b) &&
                    circular_before(bench.model.accept_pointer[a], x, y) &&
                    circular_before(bench.model.accept_pointer[a], x, z) &&
                    circular_before(bench.model.accept_pointer[b], y, z);
          end
    if (!found) begin
      bench.fail("no frame found that needs the third iteration");
      return;
    end

    before_plan = bench.model.third_iteration_frames;
    bench.plan[a] = (LINKS'(1) << x) | (LINKS'(1) << y) | (LINKS'(1) << z);
    bench.plan[b] = (LINKS'(1) << y) | (LINKS'(1) << z);
    bench.plan[c] = LINKS'(1) << z;
    bench.plan_ready = 1;
    while (bench.plan_ready)
      @(posedge clk);
    cycles(CELL_BEATS - 1);
    if (bench.model.third_iteration_frames == before_plan)
      bench.fail("no match made in the third iteration");
    else begin
      text = $sformatf("frame %0d (cycle %0d): input %0d requests outputs %0d %0d %0d", bench.model.frames,
                       bench.model.cycle, a, x, y, z);
      text = {text, $sformatf(", input %0d outputs %0d %0d, input %0d output %0d", b, y, z, c, z)};
      $display("bench: idle_single: third-iteration match in %s", text);
    end
    foreach (bench.plan[i])
      bench.plan[i] = '0;
    cycles(2 * CELL_BEATS);
  endtask

  // run selection and the summary

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    bench.trace = $test$plusargs("trace");
    void'($value$plusargs("trace_output=%d", bench.trace_output));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test_name)
      "workload": test_workload();
      "load25": test_load25();
      "idle": test_idle();
      "fairness": test_fairness();
      "idle_single": test_idle_single();
      "resets": test_resets();
      "reset_drain": test_reset_drain();
      "reset_crossing": test_reset_crossing();
      "credits": test_credits();
      "arbiters": test_arbiters();
      "apb": test_apb();
      "random": test_random();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(4);

    $display("bench: %s: %0d frames, %0d matches, %0d cells delivered", test_name, bench.model.frames, bench.model.match_total,
             bench.total_delivered());
    $display("bench: frames with unsettled space %0d, space gained within the iterations %0d",
             bench.model.uncertain_frames, bench.model.mid_frame_eligibility);
    $display("bench: first-iteration accepts after an empty frame %0d, third-iteration matches %0d",
             bench.model.first_after_idle, bench.model.third_iteration_frames);
    $display("bench: dropped credit pulses %0d, configuration words taken %0d", bench.model.overflow_events,
             bench.model.word_switches);
    $display("bench: wraps past two or more requests at %0d grant and %0d accept pointer positions",
             bench.model.wrap_positions(0), bench.model.wrap_positions(1));
    foreach (bench.observers[k])
      $display("bench: %s", bench.observers[k].summary());
    if (bench.grant_delay_max >= 0)
      $display("FIGURE grant_delay_cycles %0d", bench.grant_delay_max);
    if (bench.cut_through_max >= 0)
      $display("FIGURE cut_through_cycles %0d", bench.cut_through_max);
    if (bench.window_end > bench.window_start) begin
      $display("FIGURE window_from_ns %0d", longint'(bench.window_start_ns));
      $display("FIGURE window_to_ns %0d", longint'(bench.window_end_ns));
    end
    $display("FIGURE cycles %0d", bench.model.cycle);
    if (bench.failures + bench.model.errors > 0)
      $display("BENCH FAIL %0d bench errors, %0d model errors", bench.failures, bench.model.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
