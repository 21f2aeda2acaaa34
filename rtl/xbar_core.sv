module xbar_core
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                apb_clk,
  input  logic                                apb_rst_n,
  output logic                                ig_frame,
  input  logic [LINKS*LINKS-1:0]              ig_req,
  output logic [LINKS-1:0]                    ig_grant_valid,
  output logic [LINKS*PORT_BITS-1:0]          ig_grant_port,
  input  logic [LINKS*SLICES*SLICE_BITS-1:0]  ig_data,
  output logic [LINKS*SLICES*NIBBLE_BITS-1:0] eg_data,
  output logic [LINKS-1:0]                    eg_valid,
  output logic [LINKS-1:0]                    eg_first,
  input  logic [LINKS-1:0]                    eg_credit,
  output logic                                core_ready,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  input  logic [3:0]                          apb_pstrb,
  // protection attributes are accepted and not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                          apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,
  input  logic                                scan_en,
  // band chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int TILE_SCAN_BITS = SLICES * TILE_CHAINS;

  logic                         rst_n_sync;
  logic                         rst;

  logic                         cfg_valid;
  logic [LINKS-1:0]             cfg_in_enable;
  logic [LINKS-1:0]             cfg_out_enable;

  logic [2:0]                   phase;
  logic [LINKS-1:0]             out_space;
  logic [LINKS-1:0]             match_in_valid;
  logic [LINKS-1:0]             match_out_valid;
  logic [LINKS*PORT_BITS-1:0]   match_out_src;

  logic [LINKS-1:0]             drain_cmd;
  logic                         tile_clk_en;
  logic [31:0]                  cell_count;
  logic [LINKS-1:0]             credit_overflow;

  logic [LINKS-1:0]             north_sel_valid;
  logic [LINKS*PORT_BITS-1:0]   north_sel_port;
  logic [LINKS-1:0]             north_in_enable;
  logic [LINKS-1:0]             north_drain_start;
  logic                         north_clk_en;
  logic                         north_rst;
  logic [LINKS-1:0]             south_sel_valid;
  logic [LINKS*PORT_BITS-1:0]   south_sel_port;
  logic [LINKS-1:0]             south_in_enable;
  logic [LINKS-1:0]             south_drain_start;
  logic                         south_clk_en;
  logic                         south_rst;

  // core reset
  sync_2ff u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // band
  xbar_apb u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cell_count(cell_count),
    .credit_overflow(credit_overflow),
    .cfg_valid(cfg_valid),
    .cfg_in_enable(cfg_in_enable),
    .cfg_out_enable(cfg_out_enable)
  );

  xbar_matcher u_matcher (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ready(core_ready),
    .cfg_in_enable(cfg_in_enable),
    .cfg_out_enable(cfg_out_enable),
    .ig_req(ig_req),
    .out_space(out_space),
    .phase(phase),
    .ig_frame(ig_frame),
    .ig_grant_valid(ig_grant_valid),
    .ig_grant_port(ig_grant_port),
    .match_in_valid(match_in_valid),
    .match_out_valid(match_out_valid),
    .match_out_src(match_out_src)
  );

  xbar_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .phase(phase),
    .match_out_valid(match_out_valid),
    .eg_credit(eg_credit),
    .ready(core_ready),
    .out_space(out_space),
    .drain_cmd(drain_cmd),
    .tile_clk_en(tile_clk_en),
    .eg_valid(eg_valid),
    .eg_first(eg_first),
    .cell_count(cell_count),
    .credit_overflow(credit_overflow)
  );

  xbar_broadcast u_broadcast (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .match_in_valid(match_in_valid),
    .match_out_valid(match_out_valid),
    .match_out_src(match_out_src),
    .drain_cmd(drain_cmd),
    .tile_clk_en(tile_clk_en),
    .north_sel_valid(north_sel_valid),
    .north_sel_port(north_sel_port),
    .north_in_enable(north_in_enable),
    .north_drain_start(north_drain_start),
    .north_clk_en(north_clk_en),
    .north_rst(north_rst),
    .south_sel_valid(south_sel_valid),
    .south_sel_port(south_sel_port),
    .south_in_enable(south_in_enable),
    .south_drain_start(south_drain_start),
    .south_clk_en(south_clk_en),
    .south_rst(south_rst)
  );

  // tiles, 0 to 3 below the band and 4 to 7 above it
  for (genvar k = 0; k < SLICES; k++) begin : u_tile
    localparam bit NORTH = k >= SLICES / 2;

    logic [LINKS*SLICE_BITS-1:0]  in_data;
    logic [LINKS*NIBBLE_BITS-1:0] out_data;

    for (genvar i = 0; i < LINKS; i++) begin : g_link
      assign in_data[i*SLICE_BITS +: SLICE_BITS] = ig_data[(i*SLICES+k)*SLICE_BITS +: SLICE_BITS];
      assign eg_data[(i*SLICES+k)*NIBBLE_BITS +: NIBBLE_BITS] = out_data[i*NIBBLE_BITS +: NIBBLE_BITS];
    end

    xbar_tile u_slice (
      .clk(clk),
      .rst(NORTH ? north_rst : south_rst),
      .clk_en(NORTH ? north_clk_en : south_clk_en),
      .in_data(in_data),
      .out_data(out_data),
      .in_enable(NORTH ? north_in_enable : south_in_enable),
      .sel_valid(NORTH ? north_sel_valid : south_sel_valid),
      .sel_port(NORTH ? north_sel_port : south_sel_port),
      .drain_start(NORTH ? north_drain_start : south_drain_start),
      .scan_en(scan_en),
      .scan_in(scan_in[k*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out(scan_out[k*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  assign scan_out[SCAN_CHAINS-1:TILE_SCAN_BITS] = '0;

endmodule
