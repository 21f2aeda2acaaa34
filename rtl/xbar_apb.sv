module xbar_apb
  import xbar_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  // the byte offset and the upper byte lane are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             core_ready,
  input  logic [31:0]      cell_count,
  input  logic [LINKS-1:0] credit_overflow,
  output logic             cfg_valid,
  output logic [LINKS-1:0] cfg_in_enable,
  output logic [LINKS-1:0] cfg_out_enable
);

  localparam logic [31:0] ID_VALUE = 32'h5842_0018;
  localparam logic [LINKS-1:0] ENABLE_RESET = '1;
  localparam int ENABLE_BYTES = (LINKS + 7) / 8;

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] IN_ENABLE_INDEX = 10'h001;
  localparam logic [9:0] OUT_ENABLE_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] CELL_COUNT_INDEX = 10'h004;
  localparam logic [9:0] CREDIT_OVERFLOW_INDEX = 10'h005;

  logic                    apb_rst_n_sync;
  logic                    apb_rst;
  logic                    core_rst_apb;
  logic                    apb_rst_n_core;
  logic                    apb_side_rst;
  logic                    core_side_rst;

  logic                    select_q;
  logic                    enable_q;
  logic                    write_q;
  logic [11:2]             address_q;
  logic [LINKS-1:0]        wdata_q;
  logic [ENABLE_BYTES-1:0] strobe_q;
  logic                    completed;

  logic [9:0]              index;
  logic                    access;
  logic                    writable;
  logic                    mapped;
  logic                    error;
  logic                    write_in;
  logic                    write_out;
  logic [31:0]             read_data;

  logic [LINKS-1:0]        in_enable;
  logic [LINKS-1:0]        out_enable;
  logic [LINKS-1:0]        in_enable_next;
  logic [LINKS-1:0]        out_enable_next;
  logic                    in_clk;
  logic                    out_clk;

  logic                    cfg_busy;
  logic                    snap_ready;
  logic [31:0]             snap_cell_count;
  logic [LINKS-1:0]        snap_credit_overflow;

  // resets
  sync_2ff u_apb_reset_sync (
    .clk(apb_clk),
    .d(apb_rst_n),
    .q(apb_rst_n_sync)
  );

  assign apb_rst = ~apb_rst_n_sync;

  sync_2ff u_core_reset_sync (
    .clk(apb_clk),
    .d(rst),
    .q(core_rst_apb)
  );

  sync_2ff u_apb_reset_to_core (
    .clk(clk),
    .d(apb_rst_n_sync),
    .q(apb_rst_n_core)
  );

  assign apb_side_rst = apb_rst | core_rst_apb;

  // The core side takes its handshake reset from a register of its own, so that the status capture
  // enable, which fans out to the whole hold register, starts at a flip-flop and not behind the
  // reset tree of rst.
  always_ff @(posedge clk) begin
    core_side_rst <= rst | ~apb_rst_n_core;
  end

  // pin registers
  always_ff @(posedge apb_clk) begin
    select_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    address_q <= apb_paddr[11:2];
    wdata_q <= apb_pwdata[LINKS-1:0];
    strobe_q <= apb_pstrb[ENABLE_BYTES-1:0];
  end

  // transfer
  // The pins reach the logic one cycle late, so a setup phase seen here is answered in the
  // second access cycle. An access phase that was not answered the cycle before (its setup
  // fell in reset) is answered as well.
  assign access = select_q & ~apb_pready & (~enable_q | ~completed);

  assign index = address_q[11:2];
  assign mapped = index <= CREDIT_OVERFLOW_INDEX;
  assign writable = (index == IN_ENABLE_INDEX) | (index == OUT_ENABLE_INDEX);
  assign error = ~mapped | (write_q & ~writable);
  assign write_in = access & write_q & (index == IN_ENABLE_INDEX);
  assign write_out = access & write_q & (index == OUT_ENABLE_INDEX);

  always_comb begin
    case (index)
      ID_INDEX: read_data = ID_VALUE;
      IN_ENABLE_INDEX: read_data = 32'(in_enable);
      OUT_ENABLE_INDEX: read_data = 32'(out_enable);
      STATUS_INDEX: read_data = {30'b0, cfg_busy, snap_ready};
      CELL_COUNT_INDEX: read_data = snap_cell_count;
      CREDIT_OVERFLOW_INDEX: read_data = 32'(snap_credit_overflow);
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      completed <= 1'b0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & error;
      apb_prdata <= access & ~write_q & ~error ? read_data : '0;
      completed <= apb_pready;
    end
  end

  // enable registers with byte strobes
  always_comb begin
    for (int b = 0; b < ENABLE_BYTES; b++) begin
      for (int i = 8 * b; i < 8 * b + 8 && i < LINKS; i++) begin
        in_enable_next[i] = strobe_q[b] ? wdata_q[i] : in_enable[i];
        out_enable_next[i] = strobe_q[b] ? wdata_q[i] : out_enable[i];
      end
    end
  end

  clock_gate u_in_gate (
    .clk(apb_clk),
    .enable(write_in | apb_rst),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (apb_rst) begin
      in_enable <= ENABLE_RESET;
    end else begin
      in_enable <= in_enable_next;
    end
  end

  clock_gate u_out_gate (
    .clk(apb_clk),
    .enable(write_out | apb_rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (apb_rst) begin
      out_enable <= ENABLE_RESET;
    end else begin
      out_enable <= out_enable_next;
    end
  end

  // crossings
  xbar_cfg_mirror u_cfg_mirror (
    .apb_clk(apb_clk),
    .apb_side_rst(apb_side_rst),
    .written(write_in | write_out),
    .in_enable(in_enable),
    .out_enable(out_enable),
    .busy(cfg_busy),
    .clk(clk),
    .rst(rst),
    .core_side_rst(core_side_rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_in_enable(cfg_in_enable),
    .cfg_out_enable(cfg_out_enable)
  );

  xbar_status_snapshot u_status_snapshot (
    .clk(clk),
    .core_side_rst(core_side_rst),
    .core_ready(core_ready),
    .cell_count(cell_count),
    .credit_overflow(credit_overflow),
    .apb_clk(apb_clk),
    .apb_side_rst(apb_side_rst),
    .scan_en(scan_en),
    .snap_ready(snap_ready),
    .snap_cell_count(snap_cell_count),
    .snap_credit_overflow(snap_credit_overflow)
  );

endmodule
