module xbar_tile
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clk_en,
  input  logic [LINKS*SLICE_BITS-1:0]   in_data,
  output logic [LINKS*NIBBLE_BITS-1:0]  out_data,
  input  logic [LINKS-1:0]              in_enable,
  input  logic [LINKS-1:0]              sel_valid,
  input  logic [LINKS*PORT_BITS-1:0]    sel_port,
  input  logic [LINKS-1:0]              drain_start,
  input  logic                          scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]        scan_out
);

  logic                        rst_q;
  logic                        root_clk;
  logic [LINKS*SLICE_BITS-1:0] link_data;
  logic [LINKS-1:0]            sel_valid_q;
  logic [LINKS*PORT_BITS-1:0]  sel_port_q;

  // the reset is registered on the free clock before it fans out, because it reaches every gate enable
  // and control register of the tile and would otherwise need a budget far shorter than one cycle
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // root gate
  clock_gate u_root_gate (
    .clk(clk),
    .enable(clk_en | rst_q),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // input registers, one gate per link
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic                  link_clk;
    logic [SLICE_BITS-1:0] link_q;

    clock_gate u_link_gate (
      .clk(root_clk),
      .enable(in_enable[i] | rst_q),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= in_data[i*SLICE_BITS +: SLICE_BITS];
    end

    assign link_data[i*SLICE_BITS +: SLICE_BITS] = link_q;
  end

  // select registers
  always_ff @(posedge root_clk) begin
    if (rst_q) begin
      sel_valid_q <= '0;
      sel_port_q <= '0;
    end else begin
      sel_valid_q <= sel_valid;
      sel_port_q <= sel_port;
    end
  end

  // output rows
  for (genvar j = 0; j < LINKS; j++) begin : g_row
    xbar_tile_row u_row (
      .clk(root_clk),
      .rst(rst_q),
      .scan_en(scan_en),
      .link_data(link_data),
      .sel_valid(sel_valid_q[j]),
      .sel_port(sel_port_q[j*PORT_BITS +: PORT_BITS]),
      .drain_start(drain_start[j]),
      .out_q(out_data[j*NIBBLE_BITS +: NIBBLE_BITS])
    );
  end

  assign scan_out = '0;

endmodule
