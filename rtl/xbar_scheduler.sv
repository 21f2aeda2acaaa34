module xbar_scheduler
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_valid,
  input  logic [2:0]             phase,
  input  logic [LINKS-1:0]       match_out_valid,
  input  logic [LINKS-1:0]       eg_credit,
  output logic                   ready,
  output logic [LINKS-1:0]       out_space,
  output logic [LINKS-1:0]       drain_cmd,
  output logic                   tile_clk_en,
  output logic [LINKS-1:0]       eg_valid,
  output logic [LINKS-1:0]       eg_first,
  output logic [31:0]            cell_count,
  output logic [LINKS-1:0]       credit_overflow
);

  localparam int PENDING_BITS = $clog2(BUFFER_BEATS / CELL_BEATS + 1);
  localparam int NIBBLE_COUNT_BITS = $clog2(2 * CELL_BEATS);
  localparam int MATCH_COUNT_BITS = $clog2(LINKS + 1);
  localparam logic [2:0] RESERVE_PHASE = 3'd7;
  localparam logic [2:0] ARRIVE_PHASE = 3'd3;

  logic [LINKS-1:0]             credit_pulse;
  logic [OCCUPANCY_BITS-1:0]    occupancy [LINKS];
  logic [PENDING_BITS-1:0]      pending [LINKS];
  logic [CREDIT_BITS-1:0]       credit [LINKS];
  logic [LINKS-1:0]             issued;
  logic [LINKS-1:0]             active;
  logic [NIBBLE_COUNT_BITS-1:0] nibble [LINKS];
  logic [MATCH_COUNT_BITS-1:0]  match_count;
  logic [MATCH_COUNT_BITS-1:0]  match_total;

  logic                         reserve_cycle;
  logic                         arrive_cycle;
  logic [LINKS-1:0]             occupied;
  logic [LINKS-1:0]             beat_done;
  logic [LINKS-1:0]             credit_in;
  logic [LINKS-1:0]             credit_drop;
  logic [LINKS-1:0]             credit_add;
  logic                         state_enable;
  logic                         state_clk;
  logic [16:0]                  low_sum;
  logic                         add_pending;
  logic                         sum_clk;
  logic                         count_clk;

  assign reserve_cycle = phase == RESERVE_PHASE;
  assign arrive_cycle = phase == ARRIVE_PHASE;

  // egress credit pin register
  always_ff @(posedge clk) begin
    credit_pulse <= eg_credit;
  end

  // drain decision
  // A new cell may start once the running one has reached nibble 14, so that its drain_start
  // reaches the tile in the cycle of the last nibble and cells of one output run back to back.
  // Pending cells exist only while ready is high, so ready is not a term of its own.
  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      occupied[j] = occupancy[j] != '0;
      out_space[j] = occupancy[j] <= OCCUPANCY_BITS'(BUFFER_BEATS - CELL_BEATS);
      drain_cmd[j] = (pending[j] != '0) & (credit[j] != '0) & ~issued[j] & (~active[j] | (&nibble[j][NIBBLE_COUNT_BITS-1:1]));
      beat_done[j] = active[j] & nibble[j][0];
      credit_in[j] = credit_pulse[j] & ready;
      credit_drop[j] = credit_in[j] & (credit[j] == CREDIT_BITS'(MAX_CREDITS)) & ~drain_cmd[j];
      credit_add[j] = credit_in[j] & ~credit_drop[j];
    end
  end

  // per-output state, clocked while any output holds beats or a credit or match arrives
  assign state_enable = rst | (|occupied) | (|credit_pulse) | (reserve_cycle & (|match_out_valid));

  clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    for (int j = 0; j < LINKS; j++) begin
      if (rst) begin
        occupancy[j] <= '0;
        pending[j] <= '0;
        credit[j] <= '0;
        credit_overflow[j] <= 1'b0;
        issued[j] <= 1'b0;
        active[j] <= 1'b0;
        nibble[j] <= '0;
      end else begin
        occupancy[j] <= occupancy[j] + (reserve_cycle & match_out_valid[j] ? OCCUPANCY_BITS'(CELL_BEATS) : '0) - OCCUPANCY_BITS'(beat_done[j]);
        pending[j] <= pending[j] + PENDING_BITS'(arrive_cycle & match_out_valid[j]) - PENDING_BITS'(drain_cmd[j]);
        credit[j] <= credit[j] + CREDIT_BITS'(credit_add[j]) - CREDIT_BITS'(drain_cmd[j]);
        credit_overflow[j] <= credit_overflow[j] | credit_drop[j];
        issued[j] <= drain_cmd[j];
        active[j] <= issued[j] | (active[j] & ~(&nibble[j]));
        nibble[j] <= issued[j] ? '0 : nibble[j] + 1'b1;
      end
    end
  end

  // egress port registers
  always_ff @(posedge clk) begin
    for (int j = 0; j < LINKS; j++) begin
      if (rst) begin
        eg_valid[j] <= 1'b0;
        eg_first[j] <= 1'b0;
      end else begin
        eg_valid[j] <= active[j];
        eg_first[j] <= active[j] & (nibble[j] == '0);
      end
    end
  end

  // tile clock enable
  // Occupancy is above zero from the cycle after the match until the last nibble has been read,
  // which covers every tile register update of the cell with two cycles to spare at the start.
  assign tile_clk_en = rst | (|occupied);

  // core ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= cfg_valid;
    end
  end

  // matched cell count
  // The count takes three steps a frame: the number of matches, the low half with its carry, then
  // both halves at once. This keeps the adder short and the value seen by the status snapshot whole.
  always_comb begin
    match_total = '0;
    for (int j = 0; j < LINKS; j++) begin
      match_total = match_total + MATCH_COUNT_BITS'(match_out_valid[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_count <= '0;
      add_pending <= 1'b0;
    end else begin
      match_count <= reserve_cycle ? match_total : '0;
      add_pending <= match_count != '0;
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(rst | (match_count != '0)),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    low_sum <= {1'b0, cell_count[15:0]} + 17'(match_count);
  end

  clock_gate u_count_gate (
    .clk(clk),
    .enable(rst | add_pending),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      cell_count <= '0;
    end else begin
      cell_count[15:0] <= low_sum[15:0];
      cell_count[31:16] <= cell_count[31:16] + 16'(low_sum[16]);
    end
  end

endmodule
