// ============================================================================
// toggle_sync.sv
// Event toggles and status levels into another clock
// ============================================================================

// Every input must come straight from a flip-flop of the source domain, and
// a toggle may change at most once in three destination cycles.
module toggle_sync #(
  parameter int EVENTS = 1,
  parameter int LEVELS = 1
) (
  input  logic              clk,
  input  logic              clear_n,
  input  logic [EVENTS-1:0] src_toggle,
  input  logic [LEVELS-1:0] src_level,
  output logic [EVENTS-1:0] event_pulse,
  output logic [LEVELS-1:0] level
);

  logic [EVENTS-1:0] toggle_now;
  logic [EVENTS-1:0] toggle_seen;

  // Synchronizers
  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (clear_n),
      .d     (src_toggle[index]),
      .q     (toggle_now[index])
    );
  end

  for (genvar index = 0; index < LEVELS; index++) begin : g_level
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (clear_n),
      .d     (src_level[index]),
      .q     (level[index])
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
