// ============================================================================
// repeater_pkg.sv
// Shared sizes and codes of repeater_core
// ============================================================================

package repeater_pkg;

  // Forwarded streams, set from the first synthesis
  localparam int NUM_STREAMS   = 4;
  localparam int STREAM_BITS   = 3;
  localparam int STREAM_INDEX  = (NUM_STREAMS > 1) ? $clog2(NUM_STREAMS) : 1;

  // Link frame
  localparam int SLOTS         = 64;
  localparam int SLOT_BITS     = 6;
  localparam int WORD_BITS     = 64;
  localparam int FLAG_BITS     = 4;
  localparam int LINK_BITS     = WORD_BITS + FLAG_BITS;

  // Link flag positions
  localparam int FLAG_FRAME_START   = 0;
  localparam int FLAG_DATA_VALID    = 1;
  localparam int FLAG_PICTURE_START = 2;
  localparam int FLAG_TABLE_VERSION = 3;

  // Slot table entry codes
  localparam logic [3:0] SLOT_OWN    = 4'b1000;
  localparam logic [3:0] SLOT_UNUSED = 4'b1111;

  // CRC-16 CCITT
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

endpackage
