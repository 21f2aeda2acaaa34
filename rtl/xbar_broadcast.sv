module xbar_broadcast
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [2:0]                   phase,
  input  logic [LINKS-1:0]             match_in_valid,
  input  logic [LINKS-1:0]             match_out_valid,
  input  logic [LINKS*PORT_BITS-1:0]   match_out_src,
  input  logic [LINKS-1:0]             drain_cmd,
  input  logic                         tile_clk_en,
  output logic [LINKS-1:0]             north_sel_valid,
  output logic [LINKS*PORT_BITS-1:0]   north_sel_port,
  output logic [LINKS-1:0]             north_in_enable,
  output logic [LINKS-1:0]             north_drain_start,
  output logic                         north_clk_en,
  output logic                         north_rst,
  output logic [LINKS-1:0]             south_sel_valid,
  output logic [LINKS*PORT_BITS-1:0]   south_sel_port,
  output logic [LINKS-1:0]             south_in_enable,
  output logic [LINKS-1:0]             south_drain_start,
  output logic                         south_clk_en,
  output logic                         south_rst
);

  // selects leave in cycle 2 of the next frame, the cycle before beat 0 reaches the west pins
  localparam logic [2:0] LAUNCH_PHASE = 3'(LAUNCH_DELAY - 2);

  logic select_enable;
  logic north_select_clk;
  logic south_select_clk;

  assign select_enable = (phase == LAUNCH_PHASE) | rst;

  // north set, tiles 4 to 7
  clock_gate u_north_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(north_select_clk)
  );

  always_ff @(posedge north_select_clk) begin
    if (rst) begin
      north_sel_valid <= '0;
      north_in_enable <= '0;
    end else begin
      north_sel_valid <= match_out_valid;
      north_in_enable <= match_in_valid;
    end
  end

  always_ff @(posedge north_select_clk) begin
    north_sel_port <= match_out_src;
  end

  always_ff @(posedge clk) begin
    north_drain_start <= drain_cmd;
    north_clk_en <= tile_clk_en;
    north_rst <= rst;
  end

  // south set, tiles 0 to 3
  clock_gate u_south_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(south_select_clk)
  );

  always_ff @(posedge south_select_clk) begin
    if (rst) begin
      south_sel_valid <= '0;
      south_in_enable <= '0;
    end else begin
      south_sel_valid <= match_out_valid;
      south_in_enable <= match_in_valid;
    end
  end

  always_ff @(posedge south_select_clk) begin
    south_sel_port <= match_out_src;
  end

  always_ff @(posedge clk) begin
    south_drain_start <= drain_cmd;
    south_clk_en <= tile_clk_en;
    south_rst <= rst;
  end

endmodule
