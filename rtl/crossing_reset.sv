// ============================================================================
// crossing_reset.sv
// Clear of one side of a crossing, both domains' resets
// ============================================================================

// The local reset clears at once, since the whole local domain stops with
// it. The far reset is synchronized in both directions, so a domain that is
// still running sees its side of the crossing clear on a clock edge.
module crossing_reset (
  input  logic clk,
  input  logic local_arst_n,
  input  logic far_arst_n,
  input  logic test_mode,
  output logic clear_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge local_arst_n) begin
    if (!local_arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= far_arst_n;
      stage2 <= stage1;
    end
  end

  assign clear_n = test_mode ? local_arst_n : stage2;

endmodule
