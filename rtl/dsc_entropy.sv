// ============================================================================
// dsc_entropy.sv
// Substream demultiplexer and group parse stage
// ============================================================================

module dsc_entropy
  import dsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Stage control
  input  logic                  step,
  input  logic                  init,
  input  logic                  advance,
  input  logic                  parsing,
  input  logic                  busy,
  input  logic                  restart,
  input  logic                  last_of_picture,
  input  logic [1:0]            group_phase,
  input  logic                  line_end,

  // QP of the next group, from the rate control
  input  logic [3:0]            qp_next,
  input  logic [3:0]            flatness_min_qp,
  input  logic [3:0]            flatness_max_qp,
  input  logic [3:0]            top_max_qp,

  // Front end read port
  input  logic [143:0]          words,
  input  logic [3:0]            enough_for,
  output logic                  load,
  output logic [1:0]            load_count,
  output logic                  words_ready,

  // Flatness override of this group
  output logic                  flat_apply,
  output logic                  flat_very,

  // Parse results towards the rate control and prediction stage
  output logic [2:0]            unit_mpp,
  output logic [2:0][3:0]       unit_size,
  output logic [2:0][FIELD_BITS-1:0] unit_field,
  output logic [2:0][4:0]       unit_index,
  output logic                  group_ich,
  output logic [6:0]            coded_bits,
  output logic [2:0][4:0]       rc_size_unit,
  output logic [1:0]            mpp_count,
  output logic [3:0]            luma_pred_size,
  output logic [1:0][3:0]       chroma_pred_size,
  output logic                  first_flat_none,
  output logic [3:0]            group_qp,
  output logic [3:0]            qp,
  output logic                  stream_underrun
);

  // QP dependent values of the group being parsed, set up a cycle ahead
  logic [3:0]        qp_q;
  logic [3:0]        luma_level_q;
  logic [3:0]        chroma_level_q;
  logic [3:0]        max_size [3];
  logic signed [4:0] delta_q [3];
  logic              flat_sent_q;
  logic              somewhat_flat_q;
  logic              below_top_q;
  logic [1:0]        flat_bits_q;

  logic signed [4:0] luma_delta [16];
  logic signed [4:0] chroma_delta [16];
  logic [15:0]       flat_sent_by_qp;
  logic [15:0]       below_top_by_qp;
  logic              flat_sent_next;
  logic              below_top_next;
  logic [1:0]        flat_bits_next;
  logic [3:0]        qp_start;
  logic [3:0]        luma_level_start;
  logic [3:0]        chroma_level_start;
  logic signed [4:0] luma_delta_start;
  logic signed [4:0] chroma_delta_start;
  logic [3:0]        luma_max_start;
  logic [3:0]        chroma_max_start;
  logic              prev_ich_start;
  logic              first_valid_start;
  logic              flat_type_start;
  logic [6:0]        coded_sum;
  logic [1:0]        mpp_sum;
  logic              somewhat_flat_next;
  logic [1:0]        phase_next;
  logic              prev_first_flat_next;

  // Flatness and ICH state
  logic              prev_ich;
  logic              prev_first_flat;
  logic              first_flat_valid;
  logic [1:0]        first_flat;
  logic              flat_type;
  logic              first_flat_valid_new;
  logic [1:0]        first_flat_new;
  logic              flat_type_new;
  logic              orig_flat;

  logic [MUX_WORD_BITS-1:0] mux_word [3];
  logic [2:0]        append;
  logic [2:0]        request;
  logic [5:0]        consumed [3];
  logic [3:0]        ich;
  logic [2:0]        head_top [3];
  logic [2:0]        mpp;
  logic [3:0]        size [3];
  logic [FIELD_BITS-1:0] field [3];
  logic [4:0]        head_index [3];
  logic [4:0]        rc_size [3];
  logic [3:0]        pred_next [3];
  logic [2:0]        underrun;

  logic [2:0]        wanted;
  logic [1:0]        wanted_count;
  logic [1:0]        append_count;
  logic              attempt;
  logic              pending_valid;
  logic [143:0]      word;
  logic [1:0]        wanted_q;
  logic [1:0]        slot_q;
  logic              capture;

  // ==========================================================================
  // QP of the next group
  // ==========================================================================

  // The new QP arrives late in the cycle, so every value derived from it is
  // formed for all sixteen QPs beforehand and the QP only selects
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      luma_delta[value]   = $signed({1'b0, luma_level_q}) - $signed({1'b0, luma_qlevel(4'(value))});
      chroma_delta[value] = $signed({1'b0, chroma_level_q}) - $signed({1'b0, chroma_qlevel(4'(value))});
      flat_sent_by_qp[value] = (4'(value) >= flatness_min_qp) && (4'(value) <= flatness_max_qp);
      below_top_by_qp[value] = (4'(value) < top_max_qp);
    end
  end

  assign flat_sent_next       = !restart && flat_sent_by_qp[qp_next];
  assign somewhat_flat_next   = !restart && (qp_next >= SOMEWHAT_FLAT_QP);
  assign phase_next           = restart ? 2'd0 : (group_phase + 2'd1);
  assign prev_first_flat_next = !restart && ((group_phase == 2'd3) ? (flat_sent_q && head_top[0][2]) : prev_first_flat);

  always_comb begin
    if ((phase_next == 2'd3) && flat_sent_next) begin
      flat_bits_next = 2'd1;
    end else if ((phase_next == 2'd0) && prev_first_flat_next) begin
      flat_bits_next = somewhat_flat_next ? 2'd3 : 2'd2;
    end else begin
      flat_bits_next = 2'd0;
    end
  end

  assign qp_start           = restart ? 4'd0 : qp_next;
  assign luma_level_start   = restart ? 4'd0 : luma_qlevel(qp_next);
  assign chroma_level_start = restart ? 4'd0 : chroma_qlevel(qp_next);
  assign luma_delta_start   = restart ? 5'sd0 : luma_delta[qp_next];
  assign chroma_delta_start = restart ? 5'sd0 : chroma_delta[qp_next];
  assign below_top_next     = restart || below_top_by_qp[qp_next];
  assign luma_max_start     = 4'd8 - luma_level_start;
  assign chroma_max_start   = 4'd9 - chroma_level_start;

  assign qp          = qp_q;

  // ==========================================================================
  // Substreams, the luma escape passed on to the chroma units
  // ==========================================================================

  assign ich[0] = 1'b0;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    dsc_substream #(
      .LUMA (unit == 0)
    ) u_substream (
      .clk            (clk),
      .scan_en        (scan_en),
      .step           (step),
      .restart        (restart),
      .mux_word       (mux_word[unit]),
      .max_size       (max_size[unit]),
      .delta_qlevel   (delta_q[unit]),
      .flat_bits      (flat_bits_q),
      .prev_ich       (prev_ich),
      .ich_in         (ich[unit]),
      .append         (append[unit]),
      .request        (request[unit]),
      .consumed       (consumed[unit]),
      .ich_out        (ich[unit+1]),
      .head_top       (head_top[unit]),
      .mpp            (mpp[unit]),
      .size           (size[unit]),
      .field          (field[unit]),
      .head_index     (head_index[unit]),
      .rc_size        (rc_size[unit]),
      .pred_size_next (pred_next[unit]),
      .underrun       (underrun[unit])
    );
  end

  // ==========================================================================
  // Flatness
  // ==========================================================================

  always_comb begin
    first_flat_valid_new = first_flat_valid;
    first_flat_new       = first_flat;
    flat_type_new        = flat_type;
    if (group_phase == 2'd0) begin
      first_flat_valid_new = prev_first_flat;
      if (prev_first_flat) begin
        flat_type_new  = somewhat_flat_q && head_top[0][2];
        first_flat_new = somewhat_flat_q ? head_top[0][1:0] : head_top[0][2:1];
      end
    end
  end

  // The last group of a line is always treated as very flat
  assign orig_flat  = (first_flat_valid_new && (group_phase == first_flat_new)) || line_end;
  assign flat_apply = orig_flat && below_top_q;
  assign flat_very  = (flat_type_new || line_end) && somewhat_flat_q;

  assign prev_ich_start   = !restart && ich[1];
  assign first_valid_start = !restart && first_flat_valid_new;
  assign flat_type_start  = !restart && (flat_type_new || line_end);

  // Parse state of the next group. The largest unit sizes start the parse
  // loop, so each unit has its own copy in flops.
  dsc_register_bank #(
    .WIDTH (50)
  ) u_state (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .d       ({qp_start, luma_level_start, chroma_level_start, luma_delta_start, chroma_delta_start,
               chroma_delta_start, flat_sent_next, somewhat_flat_next, below_top_next, flat_bits_next,
               prev_ich_start, first_valid_start, first_flat_new, flat_type_start, prev_first_flat_next,
               luma_max_start, chroma_max_start, chroma_max_start}),
    .q       ({qp_q, luma_level_q, chroma_level_q, delta_q[0], delta_q[1],
               delta_q[2], flat_sent_q, somewhat_flat_q, below_top_q, flat_bits_q,
               prev_ich, first_flat_valid, first_flat, flat_type, prev_first_flat,
               max_size[0], max_size[1], max_size[2]})
  );

  // ==========================================================================
  // Mux word routing, in the order the substreams ask for words
  // ==========================================================================

  assign wanted       = parsing ? (last_of_picture ? 3'b000 : (restart ? 3'b111 : request)) : append;
  assign wanted_count = 2'(wanted[0]) + 2'(wanted[1]) + 2'(wanted[2]);
  assign append_count = 2'(append[0]) + 2'(append[1]) + 2'(append[2]);
  assign attempt      = parsing ? !last_of_picture : (busy && !pending_valid && !init);
  assign load         = attempt && enough_for[wanted_count];
  assign load_count   = wanted_count;

  // Words for the group in the parse stage, from registers alone. It holds
  // outside parse cycles, and a parse cycle checks its load a cycle later.
  assign words_ready  = (busy && !pending_valid && !init && enough_for[append_count]) || (pending_valid && !init);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (load) begin
      pending_valid <= 1'b1;
    end else if (parsing || init) begin
      pending_valid <= 1'b0;
    end
  end

  // The three words at the read position are taken whenever a load can
  // happen, and routed to the substreams in the next cycle, so that the word
  // registers do not wait for the outcome of the parse
  assign capture = parsing || !pending_valid;

  always_ff @(posedge clk) begin
    if (capture) begin
      word     <= words;
      wanted_q <= wanted[1:0];
    end
  end

  assign slot_q      = 2'(wanted_q[0]) + 2'(wanted_q[1]);
  assign mux_word[0] = word[143 -: 48];
  assign mux_word[1] = wanted_q[0] ? word[95 -: 48] : word[143 -: 48];

  always_comb begin
    case (slot_q)
      2'd0:    mux_word[2] = word[143 -: 48];
      2'd1:    mux_word[2] = word[95 -: 48];
      default: mux_word[2] = word[47 -: 48];
    endcase
  end

  // ==========================================================================
  // Parse results registered into the next stage
  // ==========================================================================

  // A syntax element longer than the bits held means a damaged stream
  assign stream_underrun = |underrun;

  assign coded_sum       = 7'(consumed[0]) + 7'(consumed[1]) + 7'(consumed[2]);
  assign mpp_sum         = 2'(mpp[0]) + 2'(mpp[1]) + 2'(mpp[2]);

  dsc_register_bank #(
    .WIDTH (148)
  ) u_results (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({mpp, ich[3], coded_sum, rc_size[0], rc_size[1], rc_size[2], mpp_sum, pred_next[0],
               pred_next[1], pred_next[2],
               !first_flat_valid_new, qp_q, size[0], size[1], size[2], field[0], field[1], field[2],
               head_index[1], head_index[2]}),
    .q       ({unit_mpp, group_ich, coded_bits, rc_size_unit[0], rc_size_unit[1], rc_size_unit[2], mpp_count,
               luma_pred_size, chroma_pred_size[0], chroma_pred_size[1],
               first_flat_none, group_qp, unit_size[0], unit_size[1], unit_size[2],
               unit_field[0], unit_field[1], unit_field[2], unit_index[1], unit_index[2]})
  );

  // The luma index follows the escape in the residual field
  assign unit_index[0] = unit_field[0][FIELD_BITS-1 -: 5];

endmodule
