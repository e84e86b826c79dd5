// LOADER return input register and tile buffers

module glu_loader_buffer #(
  parameter int PICKS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PICKS-1:0]          rsp_valid,
  input  logic [128*PICKS-1:0]      rsp_data,
  input  logic [16*PICKS-1:0]       rsp_mask,
  input  logic [PICKS-1:0]          rsp_buf,
  input  logic [1:0]                buffer_clear,
  output logic [1:0][15:0][127:0]   buffer_rows,
  output logic [1:0]                buffer_complete
);

  logic [PICKS-1:0]        return_valid;
  logic [PICKS-1:0][127:0] return_data;
  logic [PICKS-1:0][15:0]  return_mask;
  logic [PICKS-1:0]        return_buf;
  logic [PICKS-1:0][1:0][15:0] lane_hit;
  logic [1:0][15:0]        slot_write;
  logic [1:0][15:0][127:0] slot_data;
  logic [1:0][15:0]        slot_clk;
  logic [1:0][15:0]        filled;

  // Return input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= rsp_data;
    return_mask <= rsp_mask;
    return_buf <= rsp_buf;
  end

  // Decode slot writes of each lane
  for (genvar l = 0; l < PICKS; l++) begin : g_lane
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign lane_hit[l][b] = {16{return_valid[l] & (return_buf[l] == 1'(b))}} & return_mask[l];
    end
  end

  always_comb begin
    slot_write = '0;
    for (int l = 0; l < PICKS; l++) begin
      slot_write = slot_write | lane_hit[l];
    end
  end

  // Pick the lane of each slot; masks of the lanes never overlap
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 16; k++) begin
        slot_data[b][k] = return_data[PICKS-1];
        for (int l = PICKS - 2; l >= 0; l--) begin
          if (lane_hit[l][b][k]) begin
            slot_data[b][k] = return_data[l];
          end
        end
      end
    end
  end

  // Tile buffer slots, one clock gate each
  for (genvar b = 0; b < 2; b++) begin : g_tile
    for (genvar k = 0; k < 16; k++) begin : g_slot
      glu_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_write[b][k]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk[b][k])
      );

      logic [127:0] row;

      always_ff @(posedge slot_clk[b][k]) begin
        row <= slot_data[b][k];
      end

      assign buffer_rows[b][k] = row;
    end
  end

  // Track filled slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        filled[b] <= buffer_clear[b] ? 16'd0 : filled[b] | slot_write[b];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_complete
    assign buffer_complete[b] = &filled[b];
  end

endmodule
