// ============================================================================
// dsc_register_bank.sv
// Enabled register with one clock gate per 32 flops
// ============================================================================

// A gate drives at most 32 flops, so the clock tree places each gate next to
// its flops instead of building a tree below one wide gate.
module dsc_register_bank #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP  = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = group * GROUP;
    localparam int HIGH = (LOW + GROUP > WIDTH) ? (WIDTH - 1) : (LOW + GROUP - 1);

    logic              gated_clk;
    logic [HIGH-LOW:0] bits;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
