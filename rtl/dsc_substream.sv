// ============================================================================
// dsc_substream.sv
// Funnel shifter and DSU-VLC unit parse of one substream
// ============================================================================

// The parse is a single-cycle loop, so every outcome that depends on the
// prefix length is worked out for each of the eleven possible lengths from
// registered state alone, and the leading-zero count of the head only
// selects among them.
module dsc_substream
  import dsc_pkg::*;
#(
  parameter bit LUMA = 1'b0
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     step,
  input  logic                     restart,

  // Unit coding state of this group, all registered
  input  logic [MUX_WORD_BITS-1:0] mux_word,
  input  logic [3:0]               max_size,
  input  logic signed [4:0]        delta_qlevel,
  input  logic [1:0]               flat_bits,
  input  logic                     prev_ich,
  input  logic                     ich_in,

  // Parse results
  output logic                     append,
  output logic                     request,
  output logic [5:0]               consumed,
  output logic                     ich_out,
  output logic [2:0]               head_top,
  output logic                     mpp,
  output logic [3:0]               size,
  output logic [FIELD_BITS-1:0]    field,
  output logic [4:0]               head_index,
  output logic [4:0]               rc_size,
  output logic [3:0]               pred_size_next,
  output logic                     underrun
);

  localparam int WIDTH   = SHIFTER_BITS;
  localparam int LENGTHS = 11;
  localparam logic signed [8:0] LUMA_BIT = LUMA ? 9'sd1 : 9'sd0;

  logic [WIDTH-1:0] bits_q;
  logic [6:0]       fill_q;
  logic [3:0]       pred_q;
  logic             append_q;

  logic [WIDTH-1:0] placed;
  logic [WIDTH-1:0] keep;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] after_flat;
  logic [LENGTHS-1:0] zeros;
  logic [6:0]       total_fill;

  // Outcome for each prefix length
  logic signed [5:0] adjusted;
  logic [3:0]       adj_size;
  logic [3:0]       max_prefix;
  logic [3:0]       length_bits [LENGTHS];
  logic [3:0]       length_size [LENGTHS];
  logic             length_ich [LENGTHS];
  logic             length_mpp [LENGTHS];
  logic [5:0]       length_consumed [LENGTHS];
  logic             length_underrun [LENGTHS];
  logic             length_request [LENGTHS];

  logic [3:0]       prefix_bits;
  logic             escape_after_ich;
  logic [5:0]       flat_count;
  logic [3:0]       size_base;
  logic [5:0]       consumed_base;
  logic             longest_ich;
  logic [3:0]       longest_size;
  logic [5:0]       longest_consumed;
  logic signed [8:0] fill_signed;
  logic signed [8:0] size_signed;
  logic signed [8:0] triple_size;
  logic signed [8:0] longest_fixed;
  logic             longest_under;
  logic             longest_request;
  logic             unit_ich;
  logic             unit_mpp;
  logic             ich_consumes;
  logic             ich_underrun;
  logic             ich_request;
  logic [26:0]      body_normal;
  logic [FIELD_BITS-1:0] body;
  logic [3:0]       pred_normal [10];
  logic [3:0]       max_residual [10];
  logic [4:0]       rc_normal [10];
  logic [3:0]       sample_size [10][3];
  logic [5:0]       size_sum [10];
  logic [WIDTH-1:0] bits_next;
  logic [WIDTH-1:0] bits_parsed;
  logic [5:0]       consumed_parsed;
  logic             underrun_parsed;
  logic [6:0]       fill_parsed;
  logic [6:0]       fill_ich;
  logic [6:0]       fill_next;
  logic [6:0]       fill_start;
  logic [3:0]       pred_start;
  logic             append_start;

  // Requested word lands behind the bits still held
  assign placed = {mux_word, {(WIDTH-MUX_WORD_BITS){1'b0}}} >> fill_q;
  assign keep   = ~({WIDTH{1'b1}} >> fill_q);
  assign head   = append_q ? ((bits_q & keep) | (placed & ~keep)) : bits_q;

  assign head_top   = head[WIDTH-1 -: 3];
  assign after_flat = LUMA ? (head << flat_bits) : head;
  assign total_fill = fill_q + (append_q ? 7'd48 : 7'd0);

  // Leading zeros as a one-hot code, the last code for ten or more
  always_comb begin
    logic [9:0] window;
    window = after_flat[WIDTH-1 -: 10];
    for (int length = 0; length < 10; length++) begin
      zeros[length] = window[9-length] && ((window >> (10 - length)) == '0);
    end
    zeros[10] = (window == '0);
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

  assign max_prefix = max_size + 4'(LUMA) - adj_size;

  // Luma carries the ICH escape: the longest prefix, or a leading one after
  // an ICH group. A prefix shorter than the longest ends with a one and is
  // followed by three residuals of adj_size + length bits, so its bit count
  // is a common base plus four per zero. The longest prefix carries either
  // the ICH index or three midpoint residuals of the largest size.
  assign escape_after_ich = LUMA && prev_ich;
  assign flat_count       = LUMA ? {4'd0, flat_bits} : 6'd0;
  assign size_base        = adj_size - 4'(escape_after_ich);
  assign consumed_base    = flat_count + 6'd1 + {1'b0, adj_size, 1'b0} + {2'b00, adj_size}
                          - (escape_after_ich ? 6'd3 : 6'd0);
  assign longest_ich      = LUMA && !prev_ich;
  assign longest_size     = max_size + 4'(LUMA) - 4'(escape_after_ich);
  assign longest_consumed = flat_count + {2'b00, max_prefix}
                          + (longest_ich ? 6'd5 : ({1'b0, longest_size, 1'b0} + {2'b00, longest_size}));

  // The word request is on the loop, so each bit count test is made against
  // the adjusted size alone, with the rest taken from registers beforehand
  assign fill_signed     = $signed({2'b00, total_fill});
  assign size_signed     = $signed({5'd0, adj_size});
  assign triple_size     = $signed({3'd0, adj_size, 1'b0}) + size_signed;
  assign longest_fixed   = $signed({3'd0, flat_count}) + $signed({5'd0, max_size}) + LUMA_BIT
                         + (longest_ich ? 9'sd5 : ($signed({4'd0, longest_size, 1'b0}) + $signed({5'd0, longest_size})));
  assign longest_under   = (size_signed < (longest_fixed - fill_signed));
  assign longest_request = (size_signed < (longest_fixed - fill_signed + 9'sd36));

  always_comb begin
    for (int length = 0; length < LENGTHS; length++) begin
      logic signed [8:0] spare;
      logic              ended;
      spare = fill_signed - $signed({3'd0, flat_count}) - 9'sd1 - 9'(4 * length)
            + (escape_after_ich ? 9'sd3 : 9'sd0);
      ended = (size_signed < ($signed({5'd0, max_size}) + LUMA_BIT - 9'(length)));
      if (escape_after_ich && length == 0) begin
        length_bits[length]     = 4'd1;
        length_size[length]     = size_base;
        length_ich[length]      = 1'b1;
        length_consumed[length] = flat_count + 6'd6;
        length_underrun[length] = ({1'b0, flat_count} + 7'd6 > total_fill);
        length_request[length]  = ({1'b0, flat_count} + 7'd6 + 7'(MAX_SE_BITS) > total_fill);
      end else if (ended) begin
        length_bits[length]     = 4'(length + 1);
        length_size[length]     = size_base + 4'(length);
        length_ich[length]      = 1'b0;
        length_consumed[length] = consumed_base + 6'(4 * length);
        length_underrun[length] = (triple_size > spare);
        length_request[length]  = (triple_size > (spare - 9'sd36));
      end else begin
        length_bits[length]     = max_prefix;
        length_size[length]     = longest_size;
        length_ich[length]      = longest_ich;
        length_consumed[length] = longest_consumed;
        length_underrun[length] = longest_under;
        length_request[length]  = longest_request;
      end
      length_mpp[length] = !length_ich[length] && (length_size[length] == max_size);
    end
  end

  // A chroma unit of an ICH group holds only its five-bit index
  assign ich_consumes = !LUMA && ich_in;
  assign ich_underrun = (total_fill < 7'd5);
  assign ich_request  = ich_underrun || ((total_fill - 7'd5) < 7'(MAX_SE_BITS));

  always_comb begin
    prefix_bits     = '0;
    size            = '0;
    unit_ich        = 1'b0;
    unit_mpp        = 1'b0;
    consumed_parsed = '0;
    underrun_parsed = 1'b0;
    request         = 1'b0;
    for (int length = 0; length < LENGTHS; length++) begin
      prefix_bits     = prefix_bits     | ({4{zeros[length]}} & length_bits[length]);
      size            = size            | ({4{zeros[length]}} & length_size[length]);
      unit_ich        = unit_ich        | (zeros[length] && length_ich[length]);
      unit_mpp        = unit_mpp        | (zeros[length] && length_mpp[length]);
      consumed_parsed = consumed_parsed | ({6{zeros[length]}} & length_consumed[length]);
      underrun_parsed = underrun_parsed | (zeros[length] && length_underrun[length]);
      request         = request         | (zeros[length] && length_request[length]);
    end
    if (ich_consumes) begin
      unit_ich = 1'b1;
      unit_mpp = 1'b0;
      request  = ich_request;
    end
  end

  assign consumed = ich_consumes ? 6'd5 : consumed_parsed;
  assign underrun = ich_consumes ? ich_underrun : underrun_parsed;

  assign ich_out = LUMA ? unit_ich : ich_in;
  assign mpp     = unit_mpp;

  // Residual fields after a prefix that ends with a one
  always_comb begin
    body_normal = '0;
    for (int length = 0; length < 10; length++) begin
      body_normal = body_normal | ({27{zeros[length]}} & after_flat[WIDTH-2-length -: 27]);
    end
  end

  // Residual sizes for every possible unit size, selected once the size is known
  always_comb begin
    for (int unit_bits = 0; unit_bits < 10; unit_bits++) begin
      for (int sample_index = 0; sample_index < 3; sample_index++) begin
        logic signed [9:0] sample;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          if (unit_bits == 0) begin
            sample[bit_index] = 1'b0;
          end else if (bit_index < unit_bits) begin
            sample[bit_index] = body_normal[26 - sample_index*unit_bits - (unit_bits-1-bit_index)];
          end else begin
            sample[bit_index] = body_normal[26 - sample_index*unit_bits];
          end
        end
        sample_size[unit_bits][sample_index] = residual_size(sample);
      end
      size_sum[unit_bits] = 6'd2 + {2'b00, sample_size[unit_bits][0]} + {2'b00, sample_size[unit_bits][1]}
                          + {1'b0, sample_size[unit_bits][2], 1'b0};
      pred_normal[unit_bits]  = 4'(size_sum[unit_bits] >> 2);
      max_residual[unit_bits] = sample_size[unit_bits][0];
      if (sample_size[unit_bits][1] > max_residual[unit_bits]) begin
        max_residual[unit_bits] = sample_size[unit_bits][1];
      end
      if (sample_size[unit_bits][2] > max_residual[unit_bits]) begin
        max_residual[unit_bits] = sample_size[unit_bits][2];
      end
      rc_normal[unit_bits] = {max_residual[unit_bits], 1'b0} + {1'b0, max_residual[unit_bits]} + 5'd1;
    end
  end

  always_comb begin
    if (unit_ich) begin
      pred_size_next = pred_q;
      rc_size        = LUMA ? 5'd16 : 5'd0;
    end else if (unit_mpp) begin
      pred_size_next = size;
      rc_size        = {size, 1'b0} + {1'b0, size} + 5'd1;
    end else begin
      pred_size_next = pred_normal[size];
      rc_size        = rc_normal[size];
    end
  end

  // Residuals, or the ICH index after the luma escape. A chroma unit of an
  // ICH group holds its index at the head, which has its own output so that
  // the luma escape does not select the residual field.
  assign body       = FIELD_BITS'(after_flat[WIDTH-1 -: FIELD_BITS+10] >> (4'd10 - prefix_bits));
  assign field      = body;
  assign head_index = head[WIDTH-1 -: 5];

  // Next state. The luma ICH escape reaches a chroma unit late, so both of
  // its outcomes are shifted and the escape only selects.
  assign bits_parsed = head << consumed_parsed;
  assign fill_parsed = underrun_parsed ? 7'd0 : (total_fill - {1'b0, consumed_parsed});
  assign fill_ich    = ich_underrun ? 7'd0 : (total_fill - 7'd5);
  assign bits_next   = ich_consumes ? (head << 5) : bits_parsed;
  assign fill_next   = ich_consumes ? fill_ich : fill_parsed;
  assign append      = append_q;

  // Substream state, restarted empty at each slice
  assign fill_start   = restart ? 7'd0 : fill_next;
  assign pred_start   = restart ? 4'd0 : pred_size_next;
  assign append_start = restart || request;

  dsc_register_bank #(
    .WIDTH (WIDTH + 12)
  ) u_state (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .d       ({bits_next, fill_start, pred_start, append_start}),
    .q       ({bits_q, fill_q, pred_q, append_q})
  );

endmodule
