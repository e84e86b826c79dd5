// GLU side-by-side mutant run

module glu_pair (
  input logic           clk,
  input logic           rst_n,
  input logic           hclk,
  input logic           ahb_reset_n,
  input logic           scan_en,
  input logic           test_mode,
  input logic [22:0]    scan_in,
  input logic [22:0]    scan_out,
  input logic           idx0_valid,
  input logic           idx0_transpose,
  input logic           idx0_ready,
  input logic [191:0]   idx0_row,
  input logic           idx1_valid,
  input logic           idx1_transpose,
  input logic           idx1_ready,
  input logic [191:0]   idx1_row,
  input logic           idx2_valid,
  input logic           idx2_transpose,
  input logic           idx2_ready,
  input logic [191:0]   idx2_row,
  input logic           idx3_valid,
  input logic           idx3_transpose,
  input logic           idx3_ready,
  input logic [191:0]   idx3_row,
  input logic           tile0_valid,
  input logic [1:0]     tile0_beat,
  input logic [511:0]   tile0_data,
  input logic           tile0_credit,
  input logic           tile1_valid,
  input logic [1:0]     tile1_beat,
  input logic [511:0]   tile1_data,
  input logic           tile1_credit,
  input logic           tile2_valid,
  input logic [1:0]     tile2_beat,
  input logic [511:0]   tile2_data,
  input logic           tile2_credit,
  input logic           tile3_valid,
  input logic [1:0]     tile3_beat,
  input logic [511:0]   tile3_data,
  input logic           tile3_credit,
  input logic           l1_valid,
  input logic [9:0]     l1_addr,
  input logic [511:0]   l1_data,
  input logic [543:0]   tex_in,
  input logic [543:0]   tex_out,
  input logic           ahb_sel,
  input logic           ahb_write,
  input logic [11:0]    ahb_addr,
  input logic [1:0]     ahb_trans,
  input logic [2:0]     ahb_size,
  input logic [31:0]    ahb_wdata,
  input logic           ahb_ready,
  input logic           ahb_readyout,
  input logic           ahb_resp,
  input logic [31:0]    ahb_rdata
);

  // Outputs of the mutated copy
  logic [22:0]  mut_scan_out;
  logic [3:0]   mut_idx_ready;
  logic [3:0]   mut_tile_valid;
  logic [1:0]   mut_tile_beat [4];
  logic [511:0] mut_tile_data [4];
  logic [543:0] mut_tex_out;
  logic         mut_ahb_readyout;
  logic         mut_ahb_resp;
  logic [31:0]  mut_ahb_rdata;

  // Mutated copy on the same inputs
  glu_mut u_mut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_reset_n    (ahb_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (mut_scan_out),
    .idx0_valid     (idx0_valid),
    .idx0_transpose (idx0_transpose),
    .idx0_ready     (mut_idx_ready[0]),
    .idx0_row       (idx0_row),
    .idx1_valid     (idx1_valid),
    .idx1_transpose (idx1_transpose),
    .idx1_ready     (mut_idx_ready[1]),
    .idx1_row       (idx1_row),
    .idx2_valid     (idx2_valid),
    .idx2_transpose (idx2_transpose),
    .idx2_ready     (mut_idx_ready[2]),
    .idx2_row       (idx2_row),
    .idx3_valid     (idx3_valid),
    .idx3_transpose (idx3_transpose),
    .idx3_ready     (mut_idx_ready[3]),
    .idx3_row       (idx3_row),
    .tile0_valid    (mut_tile_valid[0]),
    .tile0_beat     (mut_tile_beat[0]),
    .tile0_data     (mut_tile_data[0]),
    .tile0_credit   (tile0_credit),
    .tile1_valid    (mut_tile_valid[1]),
    .tile1_beat     (mut_tile_beat[1]),
    .tile1_data     (mut_tile_data[1]),
    .tile1_credit   (tile1_credit),
    .tile2_valid    (mut_tile_valid[2]),
    .tile2_beat     (mut_tile_beat[2]),
    .tile2_data     (mut_tile_data[2]),
    .tile2_credit   (tile2_credit),
    .tile3_valid    (mut_tile_valid[3]),
    .tile3_beat     (mut_tile_beat[3]),
    .tile3_data     (mut_tile_data[3]),
    .tile3_credit   (tile3_credit),
    .l1_valid       (l1_valid),
    .l1_addr        (l1_addr),
    .l1_data        (l1_data),
    .tex_in         (tex_in),
    .tex_out        (mut_tex_out),
    .ahb_sel        (ahb_sel),
    .ahb_write      (ahb_write),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (mut_ahb_readyout),
    .ahb_resp       (mut_ahb_resp),
    .ahb_rdata      (mut_ahb_rdata)
  );

  // Compare every output of both copies
  longint mismatches;
  longint samples;

  function automatic void compare_output(string name, logic [543:0] original, logic [543:0] mutated, string clock);
    if (original !== mutated) begin
      mismatches++;
      if (mismatches <= 10)
        $display("PAIR MISMATCH at %0.3f ns, falling %s: %s %0h, mutant %0h", $realtime, clock, name, original, mutated);
    end
  endfunction

  function automatic void compare_outputs(string clock);
    samples++;
    compare_output("scan_out", scan_out, mut_scan_out, clock);
    compare_output("idx0_ready", idx0_ready, mut_idx_ready[0], clock);
    compare_output("idx1_ready", idx1_ready, mut_idx_ready[1], clock);
    compare_output("idx2_ready", idx2_ready, mut_idx_ready[2], clock);
    compare_output("idx3_ready", idx3_ready, mut_idx_ready[3], clock);
    compare_output("tile0_valid", tile0_valid, mut_tile_valid[0], clock);
    compare_output("tile1_valid", tile1_valid, mut_tile_valid[1], clock);
    compare_output("tile2_valid", tile2_valid, mut_tile_valid[2], clock);
    compare_output("tile3_valid", tile3_valid, mut_tile_valid[3], clock);
    compare_output("tile0_beat", tile0_beat, mut_tile_beat[0], clock);
    compare_output("tile1_beat", tile1_beat, mut_tile_beat[1], clock);
    compare_output("tile2_beat", tile2_beat, mut_tile_beat[2], clock);
    compare_output("tile3_beat", tile3_beat, mut_tile_beat[3], clock);
    compare_output("tile0_data", tile0_data, mut_tile_data[0], clock);
    compare_output("tile1_data", tile1_data, mut_tile_data[1], clock);
    compare_output("tile2_data", tile2_data, mut_tile_data[2], clock);
    compare_output("tile3_data", tile3_data, mut_tile_data[3], clock);
    compare_output("tex_out", tex_out, mut_tex_out, clock);
    compare_output("ahb_readyout", ahb_readyout, mut_ahb_readyout, clock);
    compare_output("ahb_resp", ahb_resp, mut_ahb_resp, clock);
    compare_output("ahb_rdata", ahb_rdata, mut_ahb_rdata, clock);
  endfunction

  always @(negedge clk) compare_outputs("clk");
  always @(negedge hclk) compare_outputs("hclk");

  // Signals of the original copy that the arguments rest on
  logic [3:0][1:0][15:0] slot_write;
  logic [3:0]            output_reads;
  logic [3:0]            send_buffer;
  logic [3:0]            accept_ready;
  logic [3:0]            dup_valid;
  logic [3:0]            first_slot_valid;
  logic [3:0][3:0]       sent;
  logic [3:0][3:0]       extra_rows;
  logic [3:0][4:0]       dup_distinct;
  logic [3:0][7:0]       queue_valid;
  logic [3:0][127:0]     queue_mask;

  assign slot_write = {u_loader3.u_buffer.slot_write, u_loader2.u_buffer.slot_write,
                       u_loader1.u_buffer.slot_write, u_loader0.u_buffer.slot_write};
  assign output_reads = {u_loader3.u_output.issue, u_loader2.u_output.issue,
                         u_loader1.u_output.issue, u_loader0.u_output.issue};
  assign send_buffer = {u_loader3.u_output.send_buffer, u_loader2.u_output.send_buffer,
                        u_loader1.u_output.send_buffer, u_loader0.u_output.send_buffer};
  assign accept_ready = {u_loader3.u_accept.ready_q, u_loader2.u_accept.ready_q,
                         u_loader1.u_accept.ready_q, u_loader0.u_accept.ready_q};
  assign dup_valid = {u_loader3.u_dedup.dup_valid, u_loader2.u_dedup.dup_valid,
                      u_loader1.u_dedup.dup_valid, u_loader0.u_dedup.dup_valid};
  assign first_slot_valid = {u_loader3.u_request.slot_valid[0], u_loader2.u_request.slot_valid[0],
                             u_loader1.u_request.slot_valid[0], u_loader0.u_request.slot_valid[0]};
  assign sent = {u_loader3.u_request.sent, u_loader2.u_request.sent,
                 u_loader1.u_request.sent, u_loader0.u_request.sent};
  assign extra_rows = {u_loader3.u_request.extra_rows[0], u_loader2.u_request.extra_rows[0],
                       u_loader1.u_request.extra_rows[0], u_loader0.u_request.extra_rows[0]};
  assign dup_distinct = {u_loader3.u_request.dup_distinct, u_loader2.u_request.dup_distinct,
                         u_loader1.u_request.dup_distinct, u_loader0.u_request.dup_distinct};
  assign queue_valid = {u_smem.req3_valid, u_smem.req2_valid, u_smem.req1_valid, u_smem.req0_valid};
  assign queue_mask = {u_smem.req3_mask, u_smem.req2_mask, u_smem.req1_mask, u_smem.req0_mask};

  // Check the invariant of each argument
  longint buffer_hits;
  longint dup_hits;
  longint extra_hits;
  longint mask_hits;
  longint dup_held;
  longint later_sends;

  function automatic void note_hit(ref longint hits, input string text);
    hits++;
    if (hits <= 5) $display("PAIR INVARIANT at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 2; b++)
        if (|slot_write[n][b] && output_reads[n] && send_buffer[n] == 1'(b))
          note_hit(buffer_hits, $sformatf("LOADER %0d writes tile buffer %0d while the tile output reads it", n, b));

      if (dup_valid[n]) dup_held++;
      if (accept_ready[n] && dup_valid[n])
        note_hit(dup_hits, $sformatf("LOADER %0d is ready while its duplicate register holds a vector", n));

      if (first_slot_valid[n] && sent[n] != 4'd0 && extra_rows[n] == 4'd0) begin
        later_sends++;
        if (dup_distinct[n] != 5'd16)
          note_hit(extra_hits, $sformatf("LOADER %0d sends a later transfer of a %0d-row vector with its extra entry free",
                                         n, dup_distinct[n]));
      end

      if (queue_valid[n][5] && queue_mask[n][83])
        note_hit(mask_hits, $sformatf("queue %0d receives mask bit 3 with slot 5", n));
    end
  end

  // Count the cycles in which internal state differs between the copies
  // Sampling 0.2 ns after the falling edge sees a slot written at that edge.
  longint slot_differs;
  longint dup_later_differs;
  longint dup_later_held_differs;
  longint extra_wait_differs;
  longint extra_rows_differs;
  longint rows_open_differs;
  longint stage_mask_next_differs;
  longint stage_mask_differs;

  logic [3:0][14:0] dup_later;
  logic [3:0][14:0] mut_dup_later;
  logic [3:0][4:0]  extra_wait;
  logic [3:0][4:0]  mut_extra_wait;
  logic [3:0][3:0]  mut_extra_rows;
  logic [3:0][5:0]  rows_open;
  logic [3:0][5:0]  mut_rows_open;

  assign dup_later = {u_loader3.u_dedup.dup_later, u_loader2.u_dedup.dup_later,
                      u_loader1.u_dedup.dup_later, u_loader0.u_dedup.dup_later};
  assign mut_dup_later = {u_mut.u_loader3.u_dedup.dup_later, u_mut.u_loader2.u_dedup.dup_later,
                          u_mut.u_loader1.u_dedup.dup_later, u_mut.u_loader0.u_dedup.dup_later};
  assign extra_wait = {u_loader3.u_request.extra_wait[0], u_loader2.u_request.extra_wait[0],
                       u_loader1.u_request.extra_wait[0], u_loader0.u_request.extra_wait[0]};
  assign mut_extra_wait = {u_mut.u_loader3.u_request.extra_wait[0], u_mut.u_loader2.u_request.extra_wait[0],
                           u_mut.u_loader1.u_request.extra_wait[0], u_mut.u_loader0.u_request.extra_wait[0]};
  assign mut_extra_rows = {u_mut.u_loader3.u_request.extra_rows[0], u_mut.u_loader2.u_request.extra_rows[0],
                           u_mut.u_loader1.u_request.extra_rows[0], u_mut.u_loader0.u_request.extra_rows[0]};
  assign rows_open = {u_loader3.u_request.rows_open, u_loader2.u_request.rows_open,
                      u_loader1.u_request.rows_open, u_loader0.u_request.rows_open};
  assign mut_rows_open = {u_mut.u_loader3.u_request.rows_open, u_mut.u_loader2.u_request.rows_open,
                          u_mut.u_loader1.u_request.rows_open, u_mut.u_loader0.u_request.rows_open};

  always @(negedge clk) begin
    #0.2;
    if (u_loader1.u_buffer.g_tile[0].g_slot[12].row !== u_mut.u_loader1.u_buffer.g_tile[0].g_slot[12].row)
      slot_differs++;
    for (int n = 0; n < 4; n++) begin
      if (dup_later[n] !== mut_dup_later[n]) begin
        dup_later_differs++;
        if (dup_valid[n]) dup_later_held_differs++;
      end
      if (extra_wait[n] !== mut_extra_wait[n]) extra_wait_differs++;
      if (extra_rows[n] !== mut_extra_rows[n]) extra_rows_differs++;
      if (rows_open[n] !== mut_rows_open[n]) rows_open_differs++;
    end
    if (u_smem.g_queue[3].u_queue.stage_mask_next !== u_mut.u_smem.g_queue[3].u_queue.stage_mask_next)
      stage_mask_next_differs++;
    if (u_smem.g_queue[3].u_queue.stage_mask_q !== u_mut.u_smem.g_queue[3].u_queue.stage_mask_q)
      stage_mask_differs++;
  end

  // Report the run
  final begin
    $display("PAIR outputs: %0d mismatches in %0d samples", mismatches, samples);
    $display("PAIR invariants: buffer %0d, dup %0d, extra %0d, mask %0d", buffer_hits, dup_hits, extra_hits, mask_hits);
    $display("PAIR conditions: duplicate register held %0d, later transfers with the extra entry free %0d",
             dup_held, later_sends);
    $display("PAIR differences: slot 12 row %0d, dup_later %0d (%0d with dup_valid), extra_wait %0d, extra_rows %0d, rows_open %0d, stage_mask_next %0d, stage_mask_q %0d",
             slot_differs, dup_later_differs, dup_later_held_differs, extra_wait_differs, extra_rows_differs,
             rows_open_differs, stage_mask_next_differs, stage_mask_differs);
    if (mismatches == 0 && buffer_hits + dup_hits + extra_hits + mask_hits == 0)
      $display("PAIR MATCH");
    else
      $display("PAIR DIFFER");
  end

endmodule

// Place the checker and the mutated copy inside the design under test
bind glu glu_pair u_pair (.*);
