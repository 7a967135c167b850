// ============================================================================
// dsc_predict.sv
// Residual dequantization and MMAP terms of one component
// ============================================================================

// The terms are prepared a stage ahead of reconstruction so that only the
// left neighbour enters the single-cycle loop: each pixel is then
// clamp(a + term, min(a, low), max(a, high)) plus its dequantized residual.
module dsc_predict #(
  parameter int BITS = 8
) (
  input  logic [26:0]            field,
  input  logic [3:0]             size,
  input  logic [3:0]             qlevel,
  input  logic [14:0][BITS-1:0]  above,
  input  logic                   first_line,
  input  logic                   line_start,
  input  logic [2:0]             remaining,

  output logic signed [BITS:0]   residual [3],
  output logic signed [BITS+2:0] term [3],
  output logic [BITS-1:0]        low [3],
  output logic [BITS-1:0]        high [3],
  output logic                   use_left
);

  localparam logic [BITS-1:0] MAX_VALUE = {BITS{1'b1}};

  logic signed [9:0]      sample [3];
  logic signed [BITS+1:0] residual_pair;
  logic [BITS-1:0]        line_above [-2:3];
  logic [BITS+1:0]        filtered [4];
  logic [BITS-1:0]        blend [4];
  logic [BITS-1:0]        half;
  logic [BITS-1:0]        min_bd;
  logic [BITS-1:0]        max_bd;

  // Residual samples, MSB first, each size bits wide
  function automatic logic signed [9:0] field_sample(input logic [26:0] bits, input int unit_bits, input int index);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (bit_index < unit_bits) begin
        field_sample[bit_index] = bits[26 - index*unit_bits - (unit_bits-1-bit_index)];
      end else begin
        field_sample[bit_index] = bits[26 - index*unit_bits];
      end
    end
  endfunction

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      case (size)
        4'd1:    sample[index] = field_sample(field, 1, index);
        4'd2:    sample[index] = field_sample(field, 2, index);
        4'd3:    sample[index] = field_sample(field, 3, index);
        4'd4:    sample[index] = field_sample(field, 4, index);
        4'd5:    sample[index] = field_sample(field, 5, index);
        4'd6:    sample[index] = field_sample(field, 6, index);
        4'd7:    sample[index] = field_sample(field, 7, index);
        4'd8:    sample[index] = field_sample(field, 8, index);
        4'd9:    sample[index] = field_sample(field, 9, index);
        default: sample[index] = '0;
      endcase
    end
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      residual[index] = (BITS+1)'(sample[index] <<< qlevel);
    end
  end

  assign residual_pair = (BITS+2)'((sample[0] + sample[1]) <<< qlevel);

  // Line above with the edge pixels repeated
  always_comb begin
    for (int offset = -2; offset <= 3; offset++) begin
      if (offset < 0) begin
        line_above[offset] = line_start ? above[6] : above[offset + 6];
      end else if (offset >= 1 && {1'b0, remaining} <= 4'(offset)) begin
        line_above[offset] = above[5 + remaining];
      end else begin
        line_above[offset] = above[offset + 6];
      end
    end
  end

  // Filtered and blended neighbours c, b, d, e
  assign half = (qlevel == 4'd0) ? '0 : BITS'(1 << (qlevel - 4'd1));

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic signed [BITS+1:0] difference;
      filtered[index] = ({2'b00, line_above[index-2]} + {1'b0, line_above[index-1], 1'b0}
                         + {2'b00, line_above[index]} + (BITS+2)'(2)) >> 2;
      difference = $signed(filtered[index]) - $signed({2'b00, line_above[index-1]});
      if (difference > $signed({2'b00, half})) begin
        difference = $signed({2'b00, half});
      end else if (difference < -$signed({2'b00, half})) begin
        difference = -$signed({2'b00, half});
      end
      blend[index] = BITS'($signed({2'b00, line_above[index-1]}) + difference);
    end
  end

  assign min_bd = (blend[2] < blend[1]) ? blend[2] : blend[1];
  assign max_bd = (blend[2] > blend[1]) ? blend[2] : blend[1];

  // Left prediction on the first line, MMAP elsewhere
  always_comb begin
    if (first_line) begin
      use_left = 1'b1;
      term[0]  = '0;
      term[1]  = (BITS+3)'(residual[0]);
      term[2]  = (BITS+3)'(residual_pair);
      for (int index = 0; index < 3; index++) begin
        low[index]  = '0;
        high[index] = MAX_VALUE;
      end
    end else begin
      use_left = !line_start;
      if (line_start) begin
        term[0] = $signed({3'b000, blend[1]});
        term[1] = $signed({3'b000, blend[2]}) + (BITS+3)'(residual[0]);
        term[2] = $signed({3'b000, blend[3]}) + (BITS+3)'(residual_pair);
      end else begin
        term[0] = $signed({3'b000, blend[1]}) - $signed({3'b000, blend[0]});
        term[1] = $signed({3'b000, blend[2]}) - $signed({3'b000, blend[0]}) + (BITS+3)'(residual[0]);
        term[2] = $signed({3'b000, blend[3]}) - $signed({3'b000, blend[0]}) + (BITS+3)'(residual_pair);
      end
      low[0]  = blend[1];
      high[0] = blend[1];
      low[1]  = min_bd;
      high[1] = max_bd;
      low[2]  = (blend[3] < min_bd) ? blend[3] : min_bd;
      high[2] = (blend[3] > max_bd) ? blend[3] : max_bd;
    end
  end

endmodule
