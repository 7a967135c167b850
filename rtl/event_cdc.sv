// ============================================================================
// event_cdc.sv
// Event toggles counted and sent by handshake
// ============================================================================

// The toggles are taken on their own clock, so an event may come in every
// cycle. Each count saturates at all ones. The counts gathered while one
// transfer crosses are sent together in the next.
module event_cdc #(
  parameter int EVENTS     = 1,
  parameter int COUNT_BITS = 1
) (
  input  logic                              src_clk,
  input  logic                              src_rst_n,
  input  logic                              src_clear_n,
  input  logic [EVENTS-1:0]                 src_toggle,

  input  logic                              dst_clk,
  input  logic                              dst_rst_n,
  input  logic                              scan_en,
  input  logic                              dst_clear_n,
  output logic [EVENTS-1:0][COUNT_BITS-1:0] dst_count,
  output logic                              dst_load
);

  logic [EVENTS-1:0]                 toggle_seen;
  logic [EVENTS-1:0]                 event_now;
  logic [EVENTS-1:0][COUNT_BITS-1:0] count;
  logic [EVENTS-1:0][COUNT_BITS-1:0] delta;
  logic                              send;
  logic                              busy;

  // Edge detect, on the reset of the toggles themselves, so that a clear of
  // the crossing alone is not taken for an event
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= src_toggle;
    end
  end

  assign event_now = src_toggle ^ toggle_seen;

  // Counts since the last transfer
  assign send = ~busy & (count != '0);

  always_ff @(posedge src_clk or negedge src_clear_n) begin
    if (!src_clear_n) begin
      count <= '0;
      delta <= '0;
    end else begin
      for (int index = 0; index < EVENTS; index++) begin
        if (send) begin
          delta[index] <= count[index];
          count[index] <= COUNT_BITS'(event_now[index]);
        end else if (event_now[index] && count[index] != '1) begin
          count[index] <= count[index] + 1'b1;
        end
      end
    end
  end

  settings_cdc #(.WIDTH(EVENTS * COUNT_BITS)) u_transfer (
    .src_clk     (src_clk),
    .src_clear_n (src_clear_n),
    .src_send    (send),
    .src_data    (delta),
    .src_busy    (busy),
    .dst_clk     (dst_clk),
    .dst_rst_n   (dst_rst_n),
    .scan_en     (scan_en),
    .dst_clear_n (dst_clear_n),
    .dst_data    (dst_count),
    .dst_load    (dst_load)
  );

endmodule
