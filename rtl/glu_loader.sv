// LOADER partition

module glu_loader #(
  parameter int LANES = glu_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic                   cfg_enable,
  output logic                   busy,
  output logic                   stat_tile,
  input  logic                   idx_valid,
  input  logic                   idx_transpose,
  output logic                   idx_ready,
  input  logic [191:0]           idx_row,
  output logic                   tile_valid,
  output logic [1:0]             tile_beat,
  output logic [511:0]           tile_data,
  input  logic                   tile_credit,
  output logic [7:0]             req_valid,
  output logic [95:0]            req_index,
  output logic [127:0]           req_mask,
  output logic                   req_buf,
  input  logic [LANES/4-1:0]     crd,
  input  logic [LANES/4-1:0]     rsp_valid,
  input  logic [128*LANES/4-1:0] rsp_data,
  input  logic [16*LANES/4-1:0]  rsp_mask,
  input  logic [LANES/4-1:0]     rsp_buf
);

  localparam int PICKS = LANES / 4;
  localparam int BEAT_CREDITS = 8;

  // Set the accept limit so that at peak the previous vector's last pick falls
  // exactly 5 cycles after the next handshake. Accepting a cycle later leaves a
  // pick slot empty, and a cycle earlier moves the first pick to cycle 7
  // (latency 30). A grant reaches the credit count 3 cycles after it, so in the
  // handshake cycle the count still holds the grants of the 2 cycles before it
  // and of the 6 cycles from it on, 8 cycles of PICKS rows. The count holds
  // only rows that are picked back to back from then on, because a vector
  // counts 16 rows until its first credit is back, more than the limit at
  // LANES = 4. Without that rule a vector of few distinct rows still waiting
  // for its first pick would let the next one in too early (latency 34).
  localparam int ACCEPT_LIMIT = 8 * PICKS;

  initial begin
    assert (LANES == 4 || LANES == 8);
  end

  logic                    accept;
  logic                    alloc_buffer;
  logic                    in_valid;
  logic                    dup_load;
  logic                    dup_valid;
  logic [191:0]            dup_index;
  logic [15:0]             dup_first;
  logic [15:0][15:0]       dup_mask;
  logic [4:0]              dup_distinct;
  logic                    dup_buffer;
  logic                    release_vector;
  logic [5:0]              rows_open;
  logic                    credits_out;
  logic [1:0]              buffer_held;
  logic [1:0]              buffer_transpose;
  logic [1:0]              buffer_clear;
  logic [1:0][15:0][127:0] buffer_rows;
  logic [1:0]              buffer_complete;
  logic                    tile_start;
  logic                    send_buffer;
  logic                    sending;
  logic                    beats_out;

  assign scan_out = 4'd0;

  // Index register and duplicate finder
  glu_loader_dedup u_dedup (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (idx_ready),
    .accept        (accept),
    .idx_row       (idx_row),
    .alloc_buffer  (alloc_buffer),
    .release_vector(release_vector),
    .in_valid      (in_valid),
    .dup_load      (dup_load),
    .dup_valid     (dup_valid),
    .dup_index     (dup_index),
    .dup_first     (dup_first),
    .dup_mask      (dup_mask),
    .dup_distinct  (dup_distinct),
    .dup_buffer    (dup_buffer)
  );

  // Request queue, credits and request register
  glu_loader_request #(
    .PICKS(PICKS)
  ) u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .dup_load      (dup_load),
    .dup_valid     (dup_valid),
    .dup_index     (dup_index),
    .dup_first     (dup_first),
    .dup_mask      (dup_mask),
    .dup_distinct  (dup_distinct),
    .dup_buffer    (dup_buffer),
    .crd           (crd),
    .release_vector(release_vector),
    .rows_open     (rows_open),
    .credits_out   (credits_out),
    .req_valid     (req_valid),
    .req_index     (req_index),
    .req_mask      (req_mask),
    .req_buf       (req_buf)
  );

  // Accept control
  glu_loader_accept #(
    .ACCEPT_LIMIT(ACCEPT_LIMIT)
  ) u_accept (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_enable      (cfg_enable),
    .idx_valid       (idx_valid),
    .idx_transpose   (idx_transpose),
    .in_valid        (in_valid),
    .dup_load        (dup_load),
    .rows_open       (rows_open),
    .tile_start      (tile_start),
    .send_buffer     (send_buffer),
    .idx_ready       (idx_ready),
    .accept          (accept),
    .alloc_buffer    (alloc_buffer),
    .buffer_held     (buffer_held),
    .buffer_transpose(buffer_transpose)
  );

  // Clear the filled mask of the buffer a new vector takes
  assign buffer_clear[0] = accept & ~alloc_buffer;
  assign buffer_clear[1] = accept & alloc_buffer;

  // Tile buffers
  glu_loader_buffer #(
    .PICKS(PICKS)
  ) u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_mask       (rsp_mask),
    .rsp_buf        (rsp_buf),
    .buffer_clear   (buffer_clear),
    .buffer_rows    (buffer_rows),
    .buffer_complete(buffer_complete)
  );

  // Tile output
  glu_loader_output #(
    .BEAT_CREDITS(BEAT_CREDITS)
  ) u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .buffer_rows     (buffer_rows),
    .buffer_complete (buffer_complete),
    .buffer_held     (buffer_held),
    .buffer_transpose(buffer_transpose),
    .tile_credit     (tile_credit),
    .tile_start      (tile_start),
    .send_buffer     (send_buffer),
    .sending         (sending),
    .beats_out       (beats_out),
    .tile_valid      (tile_valid),
    .tile_beat       (tile_beat),
    .tile_data       (tile_data),
    .stat_tile       (stat_tile)
  );

  // Busy from state flops only
  assign busy = in_valid | dup_valid | credits_out | (|buffer_held) | sending | beats_out;

endmodule
