// ============================================================================
// dsc_substream.sv
// Funnel shifter and DSU-VLC unit parse of one substream
// ============================================================================

module dsc_substream
  import dsc_pkg::*;
#(
  parameter bit LUMA = 1'b0
) (
  input  logic                  step_clk,
  input  logic                  restart,

  // Unit coding state of this group
  input  logic [MUX_WORD_BITS-1:0] mux_word,
  input  logic [3:0]            max_size,
  input  logic signed [4:0]     delta_qlevel,
  input  logic [1:0]            flat_bits,
  input  logic                  prev_ich,
  input  logic                  ich_in,

  // Parse results
  output logic                  append,
  output logic                  request,
  output logic [5:0]            consumed,
  output logic                  ich_out,
  output logic [2:0]            head_top,
  output logic                  mpp,
  output logic [3:0]            size,
  output logic [FIELD_BITS-1:0] field,
  output logic [4:0]            rc_size,
  output logic [3:0]            pred_size_next,
  output logic                  underrun
);

  localparam int WIDTH = SHIFTER_BITS;

  logic [WIDTH-1:0] bits_q;
  logic [6:0]       fill_q;
  logic [3:0]       pred_q;
  logic             append_q;

  logic [WIDTH-1:0] placed;
  logic [WIDTH-1:0] keep;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] after_flat;
  logic [WIDTH-1:0] body;
  logic [3:0]       zeros;
  logic signed [5:0] adjusted;
  logic [3:0]       adj_size;
  logic [3:0]       max_prefix;
  logic             terminated;
  logic [3:0]       prefix;
  logic [3:0]       prefix_bits;
  logic [3:0]       unit_size;
  logic             unit_ich;
  logic [3:0]       pred_normal [10];
  logic [3:0]       max_residual [10];
  logic [3:0]       sample_size [10][3];
  logic signed [9:0] sample;
  logic [5:0]       size_sum;
  logic [4:0]       body_bits;
  logic [6:0]       total_fill;
  logic [6:0]       fill_after;
  logic [WIDTH-1:0] bits_next;

  // Requested word lands behind the bits still held
  assign placed = {mux_word, {(WIDTH-MUX_WORD_BITS){1'b0}}} >> fill_q;
  assign keep   = ~({WIDTH{1'b1}} >> fill_q);
  assign head   = append_q ? ((bits_q & keep) | (placed & ~keep)) : bits_q;

  assign head_top   = head[WIDTH-1 -: 3];
  assign after_flat = LUMA ? (head << flat_bits) : head;

  // Unary prefix: leading zeros, at most ten counted
  always_comb begin
    logic [9:0] window;
    logic [9:0] first;
    window = after_flat[WIDTH-1 -: 10];
    first  = window & ~(window >> 1) & ~(window >> 2) & ~(window >> 3) & ~(window >> 4)
           & ~(window >> 5) & ~(window >> 6) & ~(window >> 7) & ~(window >> 8) & ~(window >> 9);
    zeros  = (window == '0) ? 4'd10 : 4'd0;
    for (int index = 0; index < 10; index++) begin
      zeros = zeros | ({4{first[9-index]}} & 4'(index));
    end
  end

  // Size prediction adjusted for the QP change
  assign adjusted = $signed({2'b00, pred_q}) + $signed({delta_qlevel[4], delta_qlevel});

  always_comb begin
    if (adjusted < 0) begin
      adj_size = 4'd0;
    end else if (adjusted >= $signed({2'b00, max_size})) begin
      adj_size = max_size - 4'd1;
    end else begin
      adj_size = adjusted[3:0];
    end
  end

  assign max_prefix  = max_size + 4'(LUMA) - adj_size;
  assign terminated  = (zeros < max_prefix);
  assign prefix      = terminated ? zeros : max_prefix;
  assign prefix_bits = prefix + 4'(terminated);

  // Luma carries the ICH escape: a full prefix, or a leading one after an ICH group
  always_comb begin
    if (LUMA) begin
      unit_size = adj_size + prefix - 4'(prev_ich);
      unit_ich  = prev_ich ? (prefix == 4'd0) : !terminated;
    end else begin
      unit_size = adj_size + prefix;
      unit_ich  = ich_in;
    end
  end

  assign ich_out = unit_ich;
  assign size = unit_size;
  assign mpp  = !unit_ich && (unit_size == max_size);
  assign body = after_flat << prefix_bits;

  // Residual sizes for every possible unit size, selected once the size is known
  always_comb begin
    pred_normal[0]  = 4'd0;
    max_residual[0] = 4'd0;
    sample          = '0;
    size_sum        = '0;
    for (int sample_index = 0; sample_index < 3; sample_index++) begin
      sample_size[0][sample_index] = 4'd0;
    end
    for (int unit_bits = 1; unit_bits <= 9; unit_bits++) begin
      for (int sample_index = 0; sample_index < 3; sample_index++) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          if (bit_index < unit_bits) begin
            sample[bit_index] = body[WIDTH-1 - sample_index*unit_bits - (unit_bits-1-bit_index)];
          end else begin
            sample[bit_index] = body[WIDTH-1 - sample_index*unit_bits];
          end
        end
        sample_size[unit_bits][sample_index] = residual_size(sample);
      end
      size_sum = 6'd2 + {2'b00, sample_size[unit_bits][0]} + {2'b00, sample_size[unit_bits][1]}
               + {1'b0, sample_size[unit_bits][2], 1'b0};
      pred_normal[unit_bits]  = 4'(size_sum >> 2);
      max_residual[unit_bits] = sample_size[unit_bits][0];
      if (sample_size[unit_bits][1] > max_residual[unit_bits]) begin
        max_residual[unit_bits] = sample_size[unit_bits][1];
      end
      if (sample_size[unit_bits][2] > max_residual[unit_bits]) begin
        max_residual[unit_bits] = sample_size[unit_bits][2];
      end
    end
  end

  always_comb begin
    if (unit_ich) begin
      pred_size_next = pred_q;
      rc_size        = LUMA ? 5'd16 : 5'd0;
    end else if (mpp) begin
      pred_size_next = unit_size;
      rc_size        = {unit_size, 1'b0} + {1'b0, unit_size} + 5'd1;
    end else begin
      pred_size_next = pred_normal[unit_size];
      rc_size        = {max_residual[unit_size], 1'b0} + {1'b0, max_residual[unit_size]} + 5'd1;
    end
  end

  // ICH indices sit after the escape in luma and at the head in chroma
  assign field = (!LUMA && unit_ich) ? head[WIDTH-1 -: FIELD_BITS] : body[WIDTH-1 -: FIELD_BITS];

  // Bits taken by this group
  assign body_bits = unit_ich ? 5'd5 : ({unit_size, 1'b0} + {1'b0, unit_size});

  always_comb begin
    if (LUMA) begin
      consumed = {4'd0, flat_bits} + {2'b00, prefix_bits} + {1'b0, body_bits};
    end else if (unit_ich) begin
      consumed = 6'd5;
    end else begin
      consumed = {2'b00, prefix_bits} + {1'b0, body_bits};
    end
  end

  assign total_fill = fill_q + (append_q ? 7'd48 : 7'd0);
  assign underrun   = (total_fill < {1'b0, consumed});
  assign fill_after = underrun ? 7'd0 : (total_fill - {1'b0, consumed});
  assign request    = (fill_after < 7'(MAX_SE_BITS));
  assign bits_next  = head << consumed;
  assign append     = append_q;

  // Substream state, restarted empty at each slice
  always_ff @(posedge step_clk) begin
    if (restart) begin
      fill_q   <= '0;
      pred_q   <= '0;
      append_q <= 1'b1;
    end else begin
      bits_q   <= bits_next;
      fill_q   <= fill_after;
      pred_q   <= pred_size_next;
      append_q <= request;
    end
  end

endmodule
