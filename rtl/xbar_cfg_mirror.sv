module xbar_cfg_mirror
  import xbar_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_side_rst,
  input  logic             written,
  input  logic [LINKS-1:0] in_enable,
  input  logic [LINKS-1:0] out_enable,
  output logic             busy,
  input  logic             clk,
  input  logic             rst,
  input  logic             core_side_rst,
  input  logic             scan_en,
  output logic             cfg_valid,
  output logic [LINKS-1:0] cfg_in_enable,
  output logic [LINKS-1:0] cfg_out_enable
);

  logic                 request;
  logic                 pending;
  logic [2*LINKS-1:0]   word;
  logic                 ack_apb;
  logic                 in_flight;
  logic                 launch;

  logic                 request_core;
  logic                 ack;
  logic                 load;
  logic                 copy_enable;
  logic                 copy_clk;

  // apb side
  sync_2ff u_ack_sync (
    .clk(apb_clk),
    .d(ack),
    .q(ack_apb)
  );

  // A launch waits for the end of the handshake reset, so that the word never changes while the
  // core side may still load it.
  assign in_flight = request ^ ack_apb;
  assign launch = pending & ~in_flight & ~apb_side_rst;
  assign busy = pending | in_flight;

  // The handshake reset leaves pending set, so that the whole word goes out again as it ends.
  always_ff @(posedge apb_clk) begin
    if (apb_side_rst) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      request <= request ^ launch;
      pending <= written | (pending & ~launch);
    end
  end

  // held word
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      word <= {out_enable, in_enable};
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  assign load = (request_core ^ ack) & ~core_side_rst;

  always_ff @(posedge clk) begin
    if (core_side_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  assign copy_enable = load | rst;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_in_enable <= '0;
      cfg_out_enable <= '0;
    end else begin
      cfg_valid <= 1'b1;
      cfg_in_enable <= word[LINKS-1:0];
      cfg_out_enable <= word[2*LINKS-1:LINKS];
    end
  end

endmodule
