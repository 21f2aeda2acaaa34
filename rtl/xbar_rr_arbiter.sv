module xbar_rr_arbiter
  import xbar_pkg::*;
(
  input  logic [LINKS-1:0] request,
  input  logic [PORT_BITS-1:0] pointer,
  output logic [LINKS-1:0] grant
);

  localparam int LEVELS = $clog2(LINKS);

  logic [LINKS-1:0] upper_mask;
  logic [LINKS-1:0] upper_request;
  logic [LEVELS:0][LINKS-1:0] upper_seen;
  logic [LEVELS:0][LINKS-1:0] request_seen;
  logic [LINKS-1:0] upper_first;
  logic [LINKS-1:0] request_first;
  logic upper_any;

  // requests at or after the pointer
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      upper_mask[k] = PORT_BITS'(k) >= pointer;
    end
  end

  assign upper_request = request & upper_mask;

  // inclusive prefix or, log depth
  assign upper_seen[0] = upper_request;
  assign request_seen[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar k = 0; k < LINKS; k++) begin : g_bit
      if (((k >> level) & 1) == 1) begin : g_join
        assign upper_seen[level+1][k] = upper_seen[level][k] | upper_seen[level][((k >> level) << level) - 1];
        assign request_seen[level+1][k] = request_seen[level][k] | request_seen[level][((k >> level) << level) - 1];
      end else begin : g_pass
        assign upper_seen[level+1][k] = upper_seen[level][k];
        assign request_seen[level+1][k] = request_seen[level][k];
      end
    end
  end

  // first request of each vector, one-hot
  always_comb begin
    upper_first[0] = upper_request[0];
    request_first[0] = request[0];
    for (int k = 1; k < LINKS; k++) begin
      upper_first[k] = upper_request[k] & ~upper_seen[LEVELS][k-1];
      request_first[k] = request[k] & ~request_seen[LEVELS][k-1];
    end
  end

  assign upper_any = upper_seen[LEVELS][LINKS-1];

  assign grant = upper_any ? upper_first : request_first;

endmodule
