// ============================================================================
// repeater_core.sv
// Compressed-stream repeater core, top level
// ============================================================================

module repeater_core
  import repeater_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rx_word_clk,
  input  logic        tx_word_clk,
  input  logic        pix_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        rx_rst_n,
  input  logic        tx_rst_n,
  input  logic        pix_rst_n,

  // Link receive, west
  input  logic [63:0] link_rx_data,
  input  logic [3:0]  link_rx_flags,

  // Link transmit, west
  output logic [63:0] link_tx_data,
  output logic [3:0]  link_tx_flags,

  // Panel bus, east
  output logic [23:0] panel_rgb,
  output logic        panel_hs,
  output logic        panel_vs,
  output logic        panel_de,

  // AXI4-Lite register port, south
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Test, north
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

endmodule
