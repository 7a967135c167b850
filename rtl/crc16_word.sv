// ============================================================================
// crc16_word.sv
// CRC-16 CCITT update over one word, MSB first
// ============================================================================

module crc16_word
  import repeater_pkg::*;
#(
  parameter int WIDTH = LINK_BITS
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [WIDTH-1:0] value);
    crc_update = crc;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (crc_update[15] ^ value[bit_index]) begin
        crc_update = {crc_update[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        crc_update = {crc_update[14:0], 1'b0};
      end
    end
  endfunction

  assign crc_out = crc_update(crc_in, data);

endmodule
