module xbar_status_snapshot
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             core_side_rst,
  input  logic             core_ready,
  input  logic [31:0]      cell_count,
  input  logic [LINKS-1:0] credit_overflow,
  input  logic             apb_clk,
  input  logic             apb_side_rst,
  input  logic             scan_en,
  output logic             snap_ready,
  output logic [31:0]      snap_cell_count,
  output logic [LINKS-1:0] snap_credit_overflow
);

  localparam int STATUS_BITS = 1 + 32 + LINKS;

  logic                   request;
  logic                   ack_core;
  logic                   capture;
  logic [STATUS_BITS-1:0] hold;

  logic                   request_apb;
  logic                   ack;
  logic                   load;
  logic                   snap_enable;
  logic                   snap_clk;

  // core side
  sync_2ff u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_core)
  );

  assign capture = ~(request ^ ack_core) & ~core_side_rst;

  always_ff @(posedge clk) begin
    if (core_side_rst) begin
      request <= 1'b0;
    end else begin
      request <= request ^ capture;
    end
  end

  // The hold register takes no reset and a plain enable in place of a clock gate, whose enable
  // would carry the reset. It then stays still through a reset of either side while the apb side
  // may still be loading it.
  always_ff @(posedge clk) begin
    if (capture) begin
      hold <= {core_ready, cell_count, credit_overflow};
    end
  end

  // apb side
  sync_2ff u_request_sync (
    .clk(apb_clk),
    .d(request),
    .q(request_apb)
  );

  assign load = (request_apb ^ ack) & ~apb_side_rst;

  always_ff @(posedge apb_clk) begin
    if (apb_side_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request_apb;
    end
  end

  assign snap_enable = load | apb_side_rst;

  clock_gate u_snap_gate (
    .clk(apb_clk),
    .enable(snap_enable),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (apb_side_rst) begin
      snap_ready <= 1'b0;
      snap_cell_count <= '0;
      snap_credit_overflow <= '0;
    end else begin
      {snap_ready, snap_cell_count, snap_credit_overflow} <= hold;
    end
  end

endmodule
