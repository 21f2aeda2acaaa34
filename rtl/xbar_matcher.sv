module xbar_matcher
  import xbar_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic ready,
  input  logic [LINKS-1:0] cfg_in_enable,
  input  logic [LINKS-1:0] cfg_out_enable,
  input  logic [LINKS*LINKS-1:0] ig_req,
  input  logic [LINKS-1:0] out_space,
  output logic [2:0] phase,
  output logic ig_frame,
  output logic [LINKS-1:0] ig_grant_valid,
  output logic [LINKS*PORT_BITS-1:0] ig_grant_port,
  output logic [LINKS-1:0] match_in_valid,
  output logic [LINKS-1:0] match_out_valid,
  output logic [LINKS*PORT_BITS-1:0] match_out_src
);

  localparam int LAST_ACCEPT = 2 * ITERATIONS;

  logic [CELL_BEATS-1:0] frame_cycle;
  logic later_grant_cycle;
  logic stored_accept_cycle;
  logic sample_enable;
  logic grant_enable;
  logic match_enable;
  logic accept_enable;
  logic pointer_enable;
  logic result_enable;
  logic pulse_enable;
  logic sample_clk;
  logic grant_clk;
  logic match_clk;
  logic accept_clk;
  logic pointer_clk;
  logic result_clk;
  logic pulse_clk;

  logic [LINKS-1:0][LINKS-1:0] request_q;
  logic [LINKS-1:0] in_enable_q;
  logic [LINKS-1:0] out_eligible_q;
  logic [LINKS-1:0] input_live;
  logic any_request;

  logic [LINKS-1:0] in_free;
  logic [LINKS-1:0] out_free;
  logic [LINKS-1:0][LINKS-1:0] grant_d;
  logic [LINKS-1:0][LINKS-1:0] grant_q;

  logic [LINKS-1:0][LINKS-1:0] accept;
  logic [LINKS-1:0] in_won;
  logic [LINKS-1:0] out_won;
  logic [LINKS-1:0][PORT_BITS-1:0] in_won_port;
  logic [LINKS-1:0][PORT_BITS-1:0] out_won_source;

  logic [LINKS-1:0] in_matched_q;
  logic [LINKS-1:0] out_matched_q;
  logic [LINKS-1:0][PORT_BITS-1:0] in_port_q;
  logic [LINKS-1:0][PORT_BITS-1:0] out_source_q;
  logic [LINKS-1:0][PORT_BITS-1:0] in_port_kept;
  logic [LINKS-1:0][PORT_BITS-1:0] out_source_kept;

  logic [LINKS-1:0][PORT_BITS-1:0] grant_pointer_q;
  logic [LINKS-1:0][PORT_BITS-1:0] accept_pointer_q;

  logic [LINKS-1:0] final_in_valid;
  logic [LINKS-1:0] final_out_valid;
  logic [LINKS-1:0][PORT_BITS-1:0] final_in_port;
  logic [LINKS-1:0][PORT_BITS-1:0] final_out_source;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd7;
      ig_frame <= 1'b0;
    end else begin
      if (ready) begin
        phase <= phase + 3'd1;
      end else begin
        phase <= 3'd7;
      end
      ig_frame <= ready && phase == 3'd7;
    end
  end

  always_comb begin
    for (int k = 0; k < CELL_BEATS; k++) begin
      frame_cycle[k] = phase == 3'(k);
    end
  end

  // grant cycles after iteration 1, accept cycles before the last
  always_comb begin
    later_grant_cycle = 1'b0;
    stored_accept_cycle = 1'b0;
    for (int k = 2; k <= ITERATIONS; k++) begin
      later_grant_cycle = later_grant_cycle | frame_cycle[2*k-1];
    end
    for (int k = 1; k < ITERATIONS; k++) begin
      stored_accept_cycle = stored_accept_cycle | frame_cycle[2*k];
    end
  end

  // stage clock gates
  assign sample_enable = frame_cycle[0] | rst;
  assign grant_enable = frame_cycle[1] | (any_request & later_grant_cycle) | rst;
  assign match_enable = frame_cycle[0] | (any_request & stored_accept_cycle) | rst;
  assign accept_enable = (any_request & stored_accept_cycle) | rst;
  assign pointer_enable = (any_request & frame_cycle[3]) | rst;
  assign result_enable = frame_cycle[LAST_ACCEPT] | rst;
  assign pulse_enable = frame_cycle[LAST_ACCEPT] | frame_cycle[LAST_ACCEPT+1] | rst;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  clock_gate u_grant_gate (
    .clk(clk),
    .enable(grant_enable),
    .test_enable(scan_en),
    .gated_clk(grant_clk)
  );

  clock_gate u_match_gate (
    .clk(clk),
    .enable(match_enable),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept_enable),
    .test_enable(scan_en),
    .gated_clk(accept_clk)
  );

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  clock_gate u_pulse_gate (
    .clk(clk),
    .enable(pulse_enable),
    .test_enable(scan_en),
    .gated_clk(pulse_clk)
  );

  // request sampling
  // The request registers take no reset so that the pins reach them directly. Their value is
  // only used through in_enable_q and out_eligible_q, which reset to zero.
  always_ff @(posedge sample_clk) begin
    request_q <= ig_req;
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      in_enable_q <= '0;
      out_eligible_q <= '0;
    end else begin
      in_enable_q <= cfg_in_enable;
      out_eligible_q <= out_space & cfg_out_enable;
    end
  end

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      input_live[i] = in_enable_q[i] & |(request_q[i] & out_eligible_q);
    end
  end

  // unmatched links
  assign in_free = in_enable_q & ~in_matched_q;
  assign out_free = out_eligible_q & ~out_matched_q;

  // grant arbiters, one per output
  for (genvar j = 0; j < LINKS; j++) begin : g_grant
    logic [LINKS-1:0] requesters;

    for (genvar i = 0; i < LINKS; i++) begin : g_column
      assign requesters[i] = request_q[i][j] & in_free[i] & out_free[j];
    end

    xbar_rr_arbiter u_arbiter (
      .request(requesters),
      .pointer(grant_pointer_q[j]),
      .grant(grant_d[j])
    );
  end

  always_ff @(posedge grant_clk) begin
    if (rst) begin
      grant_q <= '0;
      any_request <= 1'b0;
    end else begin
      grant_q <= grant_d;
      any_request <= |input_live;
    end
  end

  // accept arbiters, one per input
  for (genvar i = 0; i < LINKS; i++) begin : g_accept
    logic [LINKS-1:0] offers;

    for (genvar j = 0; j < LINKS; j++) begin : g_row
      assign offers[j] = grant_q[j][i];
    end

    xbar_rr_arbiter u_arbiter (
      .request(offers),
      .pointer(accept_pointer_q[i]),
      .grant(accept[i])
    );
  end

  // accepted pairs in both directions
  always_comb begin
    out_won = '0;
    out_won_source = '0;
    for (int i = 0; i < LINKS; i++) begin
      in_won[i] = |accept[i];
      in_won_port[i] = '0;
      out_won = out_won | accept[i];
      for (int j = 0; j < LINKS; j++) begin
        in_won_port[i] = in_won_port[i] | ({PORT_BITS{accept[i][j]}} & PORT_BITS'(j));
        out_won_source[j] = out_won_source[j] | ({PORT_BITS{accept[i][j]}} & PORT_BITS'(i));
      end
    end
  end

  // match flags, cleared in the sampling cycle
  always_ff @(posedge match_clk) begin
    if (rst | frame_cycle[0]) begin
      in_matched_q <= '0;
      out_matched_q <= '0;
    end else begin
      in_matched_q <= in_matched_q | in_won;
      out_matched_q <= out_matched_q | out_won;
    end
  end

  // partners of matched links
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      in_port_kept[k] = in_port_q[k] & {PORT_BITS{in_matched_q[k]}};
      out_source_kept[k] = out_source_q[k] & {PORT_BITS{out_matched_q[k]}};
    end
  end

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      in_port_q <= '0;
      out_source_q <= '0;
    end else begin
      in_port_q <= in_port_kept | in_won_port;
      out_source_q <= out_source_kept | out_won_source;
    end
  end

  // pointers, one past the partner of a first-iteration match
  // They load in cycle 3 from the stored match to keep them off the accept path. Only matched
  // links move, and those take no part in later iterations, so the late update changes nothing.
  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      grant_pointer_q <= '0;
      accept_pointer_q <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        if (out_matched_q[k]) begin
          grant_pointer_q[k] <= out_source_q[k] == PORT_BITS'(LINKS - 1) ? '0 : out_source_q[k] + 1'b1;
        end
        if (in_matched_q[k]) begin
          accept_pointer_q[k] <= in_port_q[k] == PORT_BITS'(LINKS - 1) ? '0 : in_port_q[k] + 1'b1;
        end
      end
    end
  end

  // final match after the last iteration
  assign final_in_valid = in_matched_q | in_won;
  assign final_out_valid = out_matched_q | out_won;
  assign final_in_port = in_port_kept | in_won_port;
  assign final_out_source = out_source_kept | out_won_source;

  always_ff @(posedge result_clk) begin
    if (rst) begin
      ig_grant_port <= '0;
      match_in_valid <= '0;
      match_out_valid <= '0;
      match_out_src <= '0;
    end else begin
      ig_grant_port <= final_in_port;
      match_in_valid <= final_in_valid;
      match_out_valid <= final_out_valid;
      match_out_src <= final_out_source;
    end
  end

  // grant pulse in cycle 7
  always_ff @(posedge pulse_clk) begin
    if (rst | ~frame_cycle[LAST_ACCEPT]) begin
      ig_grant_valid <= '0;
    end else begin
      ig_grant_valid <= final_in_valid;
    end
  end

endmodule
