// ============================================================================
// toggle_sync.sv
// Event toggles from another clock, as one-cycle pulses
// ============================================================================

// Every toggle must come straight from a flip-flop of the source domain and
// may change at most once in three destination cycles.
module toggle_sync #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              clear_n,
  input  logic [EVENTS-1:0] src_toggle,
  output logic [EVENTS-1:0] event_pulse
);

  logic [EVENTS-1:0] toggle_now;
  logic [EVENTS-1:0] toggle_seen;

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (clear_n),
      .d     (src_toggle[index]),
      .q     (toggle_now[index])
    );
  end

  // Edge detect
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_now;
    end
  end

  assign event_pulse = toggle_now ^ toggle_seen;

endmodule
