module xbar_tile_row
  import xbar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [LINKS*SLICE_BITS-1:0] link_data,
  input  logic                        sel_valid,
  input  logic [PORT_BITS-1:0]        sel_port,
  input  logic                        drain_start,
  output logic [NIBBLE_BITS-1:0]      out_q
);

  localparam int POINTER_BITS = $clog2(BUFFER_BEATS);
  localparam int COUNT_BITS = $clog2(2 * CELL_BEATS);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(BUFFER_BEATS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  logic                    row_clk;
  logic                    active;
  logic [COUNT_BITS-1:0]   nibble_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    xbar_valid_q;
  logic [SLICE_BITS-1:0]   xbar_q;
  logic [SLICE_BITS-1:0]   xbar_next;
  logic [SLICE_BITS-1:0]   entry_data [BUFFER_BEATS];
  logic [SLICE_BITS-1:0]   read_data;
  logic [NIBBLE_BITS-1:0]  read_nibble;
  logic                    last_nibble;

  // row gate
  clock_gate u_row_gate (
    .clk(clk),
    .enable(sel_valid | xbar_valid_q | drain_start | active | rst),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  // crossbar slice
  // an idle row loads zeros to keep its crossbar register still during drains
  always_comb begin
    xbar_next = '0;
    for (int i = 0; i < LINKS; i++) begin
      if (sel_valid && sel_port == PORT_BITS'(i)) begin
        xbar_next = xbar_next | link_data[i*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

  always_ff @(posedge row_clk) begin
    xbar_q <= xbar_next;
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      xbar_valid_q <= 1'b0;
    end else begin
      xbar_valid_q <= sel_valid;
    end
  end

  // cell buffer, one gate per entry
  for (genvar e = 0; e < BUFFER_BEATS; e++) begin : g_entry
    logic                  entry_clk;
    logic [SLICE_BITS-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk(row_clk),
      .enable((xbar_valid_q && write_pointer == POINTER_BITS'(e)) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= xbar_q;
    end

    assign entry_data[e] = entry_q;
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (xbar_valid_q) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    for (int e = 0; e < BUFFER_BEATS; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        read_data = read_data | entry_data[e];
      end
    end
  end

  assign read_nibble = nibble_count[0] ? read_data[SLICE_BITS-1:NIBBLE_BITS] : read_data[NIBBLE_BITS-1:0];

  // output stage
  assign last_nibble = active && nibble_count == COUNT_BITS'(2 * CELL_BEATS - 1);

  always_ff @(posedge row_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
    end else if (last_nibble) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      nibble_count <= '0;
    end else if (drain_start) begin
      nibble_count <= '0;
    end else if (active) begin
      nibble_count <= nibble_count + 1'b1;
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (active && nibble_count[0]) begin
      read_pointer <= next_pointer(read_pointer);
    end
  end

  always_ff @(posedge row_clk) begin
    if (rst) begin
      out_q <= '0;
    end else if (active) begin
      out_q <= read_nibble;
    end
  end

endmodule
