// Request staging, pending set and pick
module glu_smem_queue #(
  parameter int PICKS = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [7:0]          req_valid,
  input  logic [95:0]         req_index,
  input  logic [127:0]        req_mask,
  input  logic                req_buf,

  input  logic                block_valid,
  input  logic [1:0]          block_group,

  output logic [15:0]         bank_request,
  output logic [127:0]        bank_address,
  input  logic [15:0]         bank_grant,

  output logic [PICKS-1:0]    grant_valid,
  output logic [4*PICKS-1:0]  grant_bank,
  output logic [16*PICKS-1:0] grant_mask,
  output logic [PICKS-1:0]    grant_buf,

  output logic [PICKS-1:0]    crd,
  output logic                busy
);

  // Staging register, a ring in arrival order
  logic [7:0][7:0]  stage_addr_q;
  logic [7:0][3:0]  stage_bank_q;
  logic [7:0][15:0] stage_mask_q;
  logic [7:0]       stage_buf_q;
  logic [2:0]       stage_head_q;
  logic [3:0]       stage_count_q;

  logic [3:0]       arrival_count;
  logic [2:0]       stage_tail;
  logic [7:0]       stage_load;
  logic [7:0][7:0]  stage_addr_next;
  logic [7:0][3:0]  stage_bank_next;
  logic [7:0][15:0] stage_mask_next;
  logic [3:0]       stage_count_next;

  // Pending set
  logic [7:0]       entry_valid_q;
  logic [7:0][7:0]  entry_addr_q;
  logic [7:0][3:0]  entry_bank_q;
  logic [7:0][15:0] entry_mask_q;
  logic [7:0]       entry_buf_q;
  logic [7:0][7:0]  entry_older_q;

  logic [7:0][2:0]  entry_rank;
  logic [7:0]       entry_insert;
  logic [7:0][7:0]  insert_select;
  logic [3:0]       move_count;
  logic [7:0][7:0]  insert_addr;
  logic [7:0][3:0]  insert_bank;
  logic [7:0][15:0] insert_mask;
  logic [7:0]       insert_buf;

  logic [7:0][7:0]  older;
  logic [7:0][15:0] entry_decode;
  logic [7:0]       eligible;

  logic [PICKS-1:0][7:0]  pick;
  logic [PICKS-1:0][15:0] pick_request;
  logic [PICKS-1:0][7:0]  pick_address;
  logic [7:0]             taken;
  logic [PICKS-1:0]       crd_q;

  // Count arriving rows, packed from slot 0
  always_comb begin
    arrival_count = '0;
    for (int slot = 0; slot < 8; slot++) begin
      arrival_count = arrival_count + 4'(req_valid[slot]);
    end
  end

  assign stage_tail = stage_head_q + stage_count_q[2:0];

  // Rotate arrivals onto the ring from its tail
  always_comb begin
    for (int ring = 0; ring < 8; ring++) begin
      stage_load[ring] = 1'b0;
      stage_addr_next[ring] = '0;
      stage_bank_next[ring] = '0;
      stage_mask_next[ring] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (3'(ring) == 3'(stage_tail + 3'(slot))) begin
          stage_load[ring] = stage_load[ring] | req_valid[slot];
          stage_addr_next[ring] = stage_addr_next[ring] | ({8{req_valid[slot]}} & req_index[12*slot + 4 +: 8]);
          stage_bank_next[ring] = stage_bank_next[ring] | ({4{req_valid[slot]}} & req_index[12*slot +: 4]);
          stage_mask_next[ring] = stage_mask_next[ring] | ({16{req_valid[slot]}} & req_mask[16*slot +: 16]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 8; ring++) begin
      if (stage_load[ring]) begin
        stage_addr_q[ring] <= stage_addr_next[ring];
        stage_bank_q[ring] <= stage_bank_next[ring];
        stage_mask_q[ring] <= stage_mask_next[ring];
        stage_buf_q[ring] <= req_buf;
      end
    end
  end

  // Give the k-th free entry the k-th staged row
  always_comb begin
    move_count = '0;
    for (int entry = 0; entry < 8; entry++) begin
      entry_rank[entry] = 3'(move_count);
      entry_insert[entry] = ~entry_valid_q[entry] & (move_count < stage_count_q);
      move_count = move_count + 4'(entry_insert[entry]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      for (int ring = 0; ring < 8; ring++) begin
        insert_select[entry][ring] = entry_insert[entry] & (3'(ring) == 3'(stage_head_q + entry_rank[entry]));
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      insert_addr[entry] = '0;
      insert_bank[entry] = '0;
      insert_mask[entry] = '0;
      insert_buf[entry] = 1'b0;
      for (int ring = 0; ring < 8; ring++) begin
        insert_addr[entry] = insert_addr[entry] | ({8{insert_select[entry][ring]}} & stage_addr_q[ring]);
        insert_bank[entry] = insert_bank[entry] | ({4{insert_select[entry][ring]}} & stage_bank_q[ring]);
        insert_mask[entry] = insert_mask[entry] | ({16{insert_select[entry][ring]}} & stage_mask_q[ring]);
        insert_buf[entry] = insert_buf[entry] | (insert_select[entry][ring] & stage_buf_q[ring]);
      end
    end
  end

  // Update the ring pointers
  assign stage_count_next = stage_count_q - move_count + arrival_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head_q <= '0;
      stage_count_q <= '0;
    end
    else begin
      stage_head_q <= stage_head_q + move_count[2:0];
      stage_count_q <= stage_count_next;
    end
  end

  // Expand the age order and decode each entry's bank
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        if (first < second) begin
          older[first][second] = entry_older_q[first][second];
        end
        else if (first > second) begin
          older[first][second] = ~entry_older_q[second][first];
        end
        else begin
          older[first][second] = 1'b0;
        end
      end
      entry_decode[first] = 16'b1 << entry_bank_q[first];
    end
  end

  // Skip entries whose bank the fill takes this cycle
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      eligible[entry] = entry_valid_q[entry] & ~(block_valid & (entry_bank_q[entry][3:2] == block_group));
    end
  end

  // Pick the oldest eligible entry
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      pick[0][entry] = eligible[entry];
      for (int other = 0; other < 8; other++) begin
        pick[0][entry] = pick[0][entry] & ~(eligible[other] & older[other][entry]);
      end
    end
  end

  // Take the second oldest bank head as the pick in another bank
  if (PICKS == 2) begin : g_second_pick
    logic [7:0] head;

    always_comb begin
      for (int entry = 0; entry < 8; entry++) begin
        head[entry] = eligible[entry];
        for (int other = 0; other < 8; other++) begin
          head[entry] = head[entry] & ~(eligible[other] & older[other][entry] & (entry_bank_q[other] == entry_bank_q[entry]));
        end
      end
    end

    always_comb begin
      for (int entry = 0; entry < 8; entry++) begin
        pick[1][entry] = 1'b0;
        for (int first = 0; first < 8; first++) begin
          pick[1][entry] = pick[1][entry] | (head[first] & older[first][entry]);
        end
        for (int first = 0; first < 8; first++) begin
          for (int second = first + 1; second < 8; second++) begin
            pick[1][entry] = pick[1][entry] & ~(head[first] & head[second] & older[first][entry] & older[second][entry]);
          end
        end
        pick[1][entry] = pick[1][entry] & head[entry];
      end
    end
  end

  // Route each pick to its bank arbiter
  always_comb begin
    for (int index = 0; index < PICKS; index++) begin
      pick_request[index] = '0;
      pick_address[index] = '0;
      grant_bank[4*index +: 4] = '0;
      grant_mask[16*index +: 16] = '0;
      grant_buf[index] = 1'b0;
      for (int entry = 0; entry < 8; entry++) begin
        pick_request[index] = pick_request[index] | ({16{pick[index][entry]}} & entry_decode[entry]);
        pick_address[index] = pick_address[index] | ({8{pick[index][entry]}} & entry_addr_q[entry]);
        grant_bank[4*index +: 4] = grant_bank[4*index +: 4] | ({4{pick[index][entry]}} & entry_bank_q[entry]);
        grant_mask[16*index +: 16] = grant_mask[16*index +: 16] | ({16{pick[index][entry]}} & entry_mask_q[entry]);
        grant_buf[index] = grant_buf[index] | (pick[index][entry] & entry_buf_q[entry]);
      end
    end
  end

  always_comb begin
    bank_request = '0;
    for (int index = 0; index < PICKS; index++) begin
      bank_request = bank_request | pick_request[index];
    end
  end

  // Give each bank the address of the pick that asks for it
  if (PICKS == 1) begin : g_one_pick
    assign bank_address = {16{pick_address[0]}};
  end
  else begin : g_two_picks
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign bank_address[8*bank +: 8] = pick_request[0][bank] ? pick_address[0] : pick_address[1];
    end
  end

  // Return the grants to the picked entries
  always_comb begin
    for (int index = 0; index < PICKS; index++) begin
      grant_valid[index] = |(bank_grant & pick_request[index]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      taken[entry] = 1'b0;
      for (int index = 0; index < PICKS; index++) begin
        taken[entry] = taken[entry] | (pick[index][entry] & grant_valid[index]);
      end
    end
  end

  // Pending set state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_older_q <= '0;
      crd_q <= '0;
    end
    else begin
      entry_valid_q <= (entry_valid_q & ~taken) | entry_insert;
      crd_q <= grant_valid;
      for (int first = 0; first < 8; first++) begin
        for (int second = first + 1; second < 8; second++) begin
          if (entry_insert[second]) begin
            entry_older_q[first][second] <= 1'b1;
          end
          else if (entry_insert[first]) begin
            entry_older_q[first][second] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (entry_insert[entry]) begin
        entry_addr_q[entry] <= insert_addr[entry];
        entry_bank_q[entry] <= insert_bank[entry];
        entry_mask_q[entry] <= insert_mask[entry];
        entry_buf_q[entry] <= insert_buf[entry];
      end
    end
  end

  assign crd = crd_q;
  assign busy = (|entry_valid_q) | (stage_count_q != 4'd0) | (|crd_q);

endmodule
