// ============================================================================
// gray_fifo.sv
// Flop FIFO between two clocks, Gray-coded pointers
// ============================================================================

// Each side is cleared by its own crossing_reset output. The storage is read
// only at entries that the synchronized write pointer has passed, so the
// word is stable for two read clocks before it is used.
module gray_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 3
) (
  input  logic             wr_clk,
  input  logic             wr_clear_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_clear_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,

  output logic [DEPTH_BITS:0] wr_level,
  output logic [DEPTH_BITS:0] rd_level
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] wr_binary;
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] rd_binary;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] rd_gray_at_wr;
  logic [DEPTH_BITS:0] wr_gray_at_rd;
  logic [DEPTH_BITS:0] wr_binary_next;
  logic [DEPTH_BITS:0] rd_binary_next;
  logic [DEPTH_BITS:0] rd_binary_at_wr;
  logic [DEPTH_BITS:0] wr_binary_at_rd;
  logic                wr_push;
  logic                rd_pop;

  // Write side
  assign wr_push        = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_ready       = (wr_gray != {~rd_gray_at_wr[DEPTH_BITS:DEPTH_BITS-1], rd_gray_at_wr[DEPTH_BITS-2:0]});

  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[DEPTH_BITS-1:0]] <= wr_data;
    end
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= DEPTH_BITS; bit_index++) begin : g_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_clear_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_clear_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_at_rd[bit_index])
    );
  end

  // Read side
  assign rd_valid       = (rd_gray != wr_gray_at_rd);
  assign rd_pop         = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data        = storage[rd_binary[DEPTH_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_clear_n) begin
    if (!rd_clear_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Fill levels seen from each side
  always_comb begin
    rd_binary_at_wr[DEPTH_BITS] = rd_gray_at_wr[DEPTH_BITS];
    wr_binary_at_rd[DEPTH_BITS] = wr_gray_at_rd[DEPTH_BITS];
    for (int bit_index = DEPTH_BITS - 1; bit_index >= 0; bit_index--) begin
      rd_binary_at_wr[bit_index] = rd_binary_at_wr[bit_index + 1] ^ rd_gray_at_wr[bit_index];
      wr_binary_at_rd[bit_index] = wr_binary_at_rd[bit_index + 1] ^ wr_gray_at_rd[bit_index];
    end
  end

  assign wr_level = wr_binary - rd_binary_at_wr;
  assign rd_level = wr_binary_at_rd - rd_binary;

endmodule
