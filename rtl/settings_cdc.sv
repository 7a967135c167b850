// ============================================================================
// settings_cdc.sv
// Staged vector copy by toggle request and acknowledge
// ============================================================================

// The source holds src_data stable from src_send until src_busy falls, so
// the destination samples it as held data behind the synchronized request.
module settings_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_clear_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             scan_en,
  input  logic             dst_clear_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  logic request;
  logic request_at_dst;
  logic request_seen;
  logic acknowledge_at_src;
  logic new_request;

  // Source side
  always_ff @(posedge src_clk or negedge src_clear_n) begin
    if (!src_clear_n) begin
      request <= 1'b0;
    end else if (src_send && !src_busy) begin
      request <= ~request;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_clear_n),
    .d     (request_seen),
    .q     (acknowledge_at_src)
  );

  assign src_busy = (request != acknowledge_at_src);

  // Destination side
  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_clear_n),
    .d     (request),
    .q     (request_at_dst)
  );

  assign new_request = (request_at_dst != request_seen);

  always_ff @(posedge dst_clk or negedge dst_clear_n) begin
    if (!dst_clear_n) begin
      request_seen <= 1'b0;
      dst_load     <= 1'b0;
    end else begin
      request_seen <= request_at_dst;
      dst_load     <= new_request;
    end
  end

  // The shadow keeps its value through a reset of the source domain. It is
  // loaded through clock gates of at most eight flops each, which also open
  // during reset so that a reset low from time zero reaches them in
  // simulation.
  logic gate_open;

  assign gate_open = scan_en | ~dst_rst_n;

  for (genvar slice = 0; slice < WIDTH; slice += 8) begin : g_shadow
    localparam int SLICE_BITS = (WIDTH - slice < 8) ? WIDTH - slice : 8;

    logic slice_clk;

    clock_gate u_gate (
      .clk       (dst_clk),
      .enable    (new_request),
      .scan_en   (gate_open),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge dst_rst_n) begin
      if (!dst_rst_n) begin
        dst_data[slice +: SLICE_BITS] <= '0;
      end else begin
        dst_data[slice +: SLICE_BITS] <= src_data[slice +: SLICE_BITS];
      end
    end
  end

endmodule
