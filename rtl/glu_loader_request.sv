// LOADER request queue and request register

module glu_loader_request #(
  parameter int PICKS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                dup_load,
  input  logic                dup_valid,
  input  logic [191:0]        dup_index,
  input  logic [15:0]         dup_first,
  input  logic [15:0][15:0]   dup_mask,
  input  logic [4:0]          dup_distinct,
  input  logic                dup_buffer,
  input  logic [PICKS-1:0]    crd,
  output logic                release_vector,
  output logic [5:0]          rows_open,
  output logic                credits_out,
  output logic [7:0]          req_valid,
  output logic [95:0]         req_index,
  output logic [127:0]        req_mask,
  output logic                req_buf
);

  localparam int RequestCredits = 16;

  logic [3:0]       sent;
  logic [4:0]       credits_used;
  logic [2:0]       group_count [4];
  logic [3:0]       group_base [4];
  logic [1:0]       group_offset [16];
  logic [3:0]       rank [16];
  logic [4:0]       batch_end;
  logic [4:0]       batch_left;
  logic [4:0]       credits_free;
  logic [4:0]       count;
  logic             first_send;
  logic [4:0]       rows_ahead;
  logic [PICKS-1:0] extra_take;
  logic [5:0]       rows_held;
  logic [3:0]       extra_rows [PICKS];
  logic [4:0]       extra_wait [PICKS];
  logic [5:0]       held_next;
  logic [1:0]       returned;
  logic [5:0]       rows_after [PICKS+1];
  logic [7:0]       slot_valid;
  logic [15:0]      select [8];
  logic [95:0]      index_next;
  logic [127:0]     mask_next;

  // Rank distinct rows in slot order
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 3'd0;
      for (int s = 4 * g; s < 4 * g + 4; s++) begin
        group_offset[s] = group_count[g][1:0];
        group_count[g] = group_count[g] + {2'd0, dup_first[s]};
      end
    end
  end

  assign group_base[0] = 4'd0;
  assign group_base[1] = {1'b0, group_count[0]};
  assign group_base[2] = {1'b0, group_count[0]} + {1'b0, group_count[1]};
  assign group_base[3] = group_base[2] + {1'b0, group_count[2]};

  for (genvar s = 0; s < 16; s++) begin : g_rank
    assign rank[s] = group_base[s / 4] + {2'd0, group_offset[s]};
  end

  // Size the transfer from the batch and the credits
  assign batch_end = (dup_distinct > 5'd8 && sent < 4'd8) ? 5'd8 : dup_distinct;
  assign batch_left = batch_end - {1'b0, sent};
  assign credits_free = 5'(RequestCredits) - credits_used;
  assign count = !dup_valid ? 5'd0 : (batch_left < credits_free) ? batch_left : credits_free;
  assign release_vector = dup_valid & (batch_end == dup_distinct) & (batch_left <= credits_free);

  for (genvar s = 0; s < 8; s++) begin : g_slot_valid
    assign slot_valid[s] = count > 5'(s);
  end

  // Count credits coming back
  always_comb begin
    returned = 2'd0;
    for (int l = 0; l < PICKS; l++) begin
      returned = returned + {1'b0, crd[l]};
    end
  end

  // Count rows from the duplicate register on, less this cycle's credits
  // A vector enters rows_held as 16 rows, and its extra rows (16 less its
  // distinct rows) stay until its first credit is back. Grants can pass older
  // rows, so that credit is counted, not tagged. When the vector's first row
  // is sent, extra_wait takes the uncredited rows ahead of it plus one, and the
  // extra rows leave the count in the cycle that brings that many credits.
  always_comb begin
    for (int r = 0; r <= PICKS; r++) begin
      rows_after[r] = rows_held - 6'(r);
      for (int k = 0; k < PICKS; k++) begin
        if (extra_wait[k] <= 5'(r)) begin
          rows_after[r] = rows_after[r] - {2'd0, extra_rows[k]};
        end
      end
    end

    rows_open = rows_after[0];
    for (int r = 1; r <= PICKS; r++) begin
      if (returned == 2'(r)) begin
        rows_open = rows_after[r];
      end
    end

    held_next = rows_open + {1'b0, dup_load, 4'd0};
  end

  // Note the rows ahead of a vector's first transfer
  assign first_send = slot_valid[0] & (sent == 4'd0);
  assign rows_ahead = credits_used - {3'd0, returned};

  // Take the first free extra entry
  always_comb begin
    extra_take = '0;
    for (int k = PICKS - 1; k >= 0; k--) begin
      if (extra_rows[k] == 4'd0) begin
        extra_take = '0;
        extra_take[k] = first_send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= 6'd0;
      for (int k = 0; k < PICKS; k++) begin
        extra_rows[k] <= 4'd0;
        extra_wait[k] <= 5'd0;
      end
    end else begin
      rows_held <= held_next;
      for (int k = 0; k < PICKS; k++) begin
        if (extra_take[k]) begin
          extra_rows[k] <= 4'(5'd16 - dup_distinct);
          extra_wait[k] <= rows_ahead + 5'd1;
        end else if (extra_wait[k] <= {3'd0, returned}) begin
          extra_rows[k] <= 4'd0;
        end else if (extra_rows[k] != 4'd0) begin
          extra_wait[k] <= extra_wait[k] - {3'd0, returned};
        end
      end
    end
  end

  assign credits_out = |credits_used;

  // Pick the next rows of the batch
  for (genvar s = 0; s < 8; s++) begin : g_select
    logic [4:0] target;
    assign target = {1'b0, sent} + 5'(s);
    for (genvar i = 0; i < 16; i++) begin : g_source
      assign select[s][i] = slot_valid[s] & dup_first[i] & ({1'b0, rank[i]} == target);
    end
  end

  // Compact into request slots
  always_comb begin
    index_next = '0;
    mask_next = '0;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 16; i++) begin
        index_next[12*s +: 12] = index_next[12*s +: 12] | ({12{select[s][i]}} & dup_index[12*i +: 12]);
        mask_next[16*s +: 16] = mask_next[16*s +: 16] | ({16{select[s][i]}} & dup_mask[i]);
      end
    end
  end

  // Queue position and credit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 4'd0;
      credits_used <= 5'd0;
      req_valid <= 8'd0;
    end else begin
      sent <= release_vector ? 4'd0 : sent + count[3:0];
      credits_used <= credits_used + count - {3'd0, returned};
      req_valid <= slot_valid;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    req_index <= index_next;
    req_buf <= dup_buffer & slot_valid[0];
  end

  // Slot s only carries rows from slot s on, so its lower mask bits stay 0
  for (genvar s = 0; s < 8; s++) begin : g_mask_register
    logic [15:s] mask_held;

    always_ff @(posedge clk) begin
      mask_held <= mask_next[16*s+15:16*s+s];
    end

    if (s == 0) begin : g_full
      assign req_mask[15:0] = mask_held;
    end else begin : g_upper
      assign req_mask[16*s +: 16] = {mask_held, s'(0)};
    end
  end

endmodule
