// LOADER tile output

module glu_loader_output #(
  parameter int BEAT_CREDITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0][15:0][127:0] buffer_rows,
  input  logic [1:0]              buffer_complete,
  input  logic [1:0]              buffer_held,
  input  logic [1:0]              buffer_transpose,
  input  logic                    tile_credit,
  output logic                    tile_start,
  output logic                    send_buffer,
  output logic                    sending,
  output logic                    beats_out,
  output logic                    tile_valid,
  output logic [1:0]              tile_beat,
  output logic [511:0]            tile_data,
  output logic                    stat_tile
);

  logic [1:0]      beat;
  logic [3:0]      beat_credits;
  logic            credits_ready;
  logic            issue;
  logic            last_beat;
  logic            send_transpose;
  logic            transpose;
  logic [3:0]      select_row [2];
  logic [3:0]      select_transposed [2];
  logic [511:0]    data_next;
  logic [15:0]     element_row;
  logic [15:0]     element_transposed;

  // Start the oldest tile once complete with credits for four beats
  assign credits_ready = beat_credits >= 4'd4;
  assign tile_start = ~sending & buffer_held[send_buffer] & buffer_complete[send_buffer] & credits_ready;
  assign issue = tile_start | sending;
  assign last_beat = sending & (beat == 2'd3);
  // Every credit is counted, up to 15 held, so a credit in the first cycles after reset is not lost
  assign beats_out = beat_credits < 4'(BEAT_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 2'd0;
      send_buffer <= 1'b0;
      beat_credits <= 4'(BEAT_CREDITS);
    end else begin
      sending <= tile_start | (sending & ~last_beat);
      beat <= beat + {1'b0, issue};
      send_buffer <= send_buffer ^ last_beat;
      beat_credits <= beat_credits - {3'd0, issue} + {3'd0, tile_credit};
    end
  end

  // Hold the format for beats 1 to 3, since a new vector may take the buffer's flag
  always_ff @(posedge clk) begin
    if (tile_start) begin
      send_transpose <= buffer_transpose[send_buffer];
    end
  end

  assign transpose = sending ? send_transpose : buffer_transpose[send_buffer];

  // Decode the beat source
  for (genvar b = 0; b < 2; b++) begin : g_select_buffer
    for (genvar k = 0; k < 4; k++) begin : g_select_beat
      logic chosen;
      assign chosen = issue & (send_buffer == 1'(b)) & (beat == 2'(k));
      assign select_row[b][k] = chosen & ~transpose;
      assign select_transposed[b][k] = chosen & transpose;
    end
  end

  // Beat mux: row-major rows 4k+i, or rows of the transposed 8x8 block k/2
  always_comb begin
    data_next = '0;
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < 8; e++) begin
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k < 4; k++) begin
            element_row = buffer_rows[b][4*k+i][16*e +: 16];
            element_transposed = buffer_rows[b][8*(k/2)+e][16*(4*(k%2)+i) +: 16];
            data_next[128*i+16*e +: 16] |= {16{select_row[b][k]}} & element_row;
            data_next[128*i+16*e +: 16] |= {16{select_transposed[b][k]}} & element_transposed;
          end
        end
      end
    end
  end

  // Tile output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_beat <= 2'd0;
      stat_tile <= 1'b0;
    end else begin
      tile_valid <= issue;
      tile_beat <= beat & {2{issue}};
      stat_tile <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    tile_data <= data_next;
  end

endmodule
