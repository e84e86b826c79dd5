// Gather-load unit top level

module glu #(
  parameter int LANES = glu_pkg::LANES
) (
  // Clocks, resets and test
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           ahb_reset_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [22:0]    scan_in,
  output logic [22:0]    scan_out,

  // Index port 0
  input  logic           idx0_valid,
  input  logic           idx0_transpose,
  output logic           idx0_ready,
  input  logic [191:0]   idx0_row,

  // Index port 1
  input  logic           idx1_valid,
  input  logic           idx1_transpose,
  output logic           idx1_ready,
  input  logic [191:0]   idx1_row,

  // Index port 2
  input  logic           idx2_valid,
  input  logic           idx2_transpose,
  output logic           idx2_ready,
  input  logic [191:0]   idx2_row,

  // Index port 3
  input  logic           idx3_valid,
  input  logic           idx3_transpose,
  output logic           idx3_ready,
  input  logic [191:0]   idx3_row,

  // Tile port 0
  output logic           tile0_valid,
  output logic [1:0]     tile0_beat,
  output logic [511:0]   tile0_data,
  input  logic           tile0_credit,

  // Tile port 1
  output logic           tile1_valid,
  output logic [1:0]     tile1_beat,
  output logic [511:0]   tile1_data,
  input  logic           tile1_credit,

  // Tile port 2
  output logic           tile2_valid,
  output logic [1:0]     tile2_beat,
  output logic [511:0]   tile2_data,
  input  logic           tile2_credit,

  // Tile port 3
  output logic           tile3_valid,
  output logic [1:0]     tile3_beat,
  output logic [511:0]   tile3_data,
  input  logic           tile3_credit,

  // Fill port
  input  logic           l1_valid,
  input  logic [9:0]     l1_addr,
  input  logic [511:0]   l1_data,

  // Texture pass-through
  input  logic [543:0]   tex_in,
  output logic [543:0]   tex_out,

  // AHB-Lite
  input  logic           ahb_sel,
  input  logic           ahb_write,
  input  logic [11:0]    ahb_addr,
  input  logic [1:0]     ahb_trans,
  input  logic [2:0]     ahb_size,
  input  logic [31:0]    ahb_wdata,
  input  logic           ahb_ready,
  output logic           ahb_readyout,
  output logic           ahb_resp,
  output logic [31:0]    ahb_rdata
);

  localparam int PICKS   = LANES / 4;
  localparam int LOADERS = 4;

  // LANES must keep the four LOADERs identical
  initial begin
    assert (LANES == 4 || LANES == 8);
  end

  // Core reset and partition resets
  logic               core_rst_n;
  logic [LOADERS:0]   part_rst_n;
  logic               gate_rst_n;
  logic               reset_active;

  // Port groups
  logic [LOADERS-1:0]          idx_valid;
  logic [LOADERS-1:0]          idx_transpose;
  logic [LOADERS-1:0]          idx_ready;
  logic [LOADERS-1:0][191:0]   idx_row;
  logic [LOADERS-1:0]          tile_valid;
  logic [LOADERS-1:0][1:0]     tile_beat;
  logic [LOADERS-1:0][511:0]   tile_data;
  logic [LOADERS-1:0]          tile_credit;

  // LOADER outputs
  logic [LOADERS-1:0]          loader_busy;
  logic [LOADERS-1:0]          loader_stat_tile;
  logic [LOADERS-1:0][7:0]     loader_req_valid;
  logic [LOADERS-1:0][95:0]    loader_req_index;
  logic [LOADERS-1:0][127:0]   loader_req_mask;
  logic [LOADERS-1:0]          loader_req_buf;

  // SMEM outputs
  logic [LOADERS-1:0][PICKS-1:0]       smem_crd;
  logic [LOADERS-1:0][PICKS-1:0]       smem_rsp_valid;
  logic [LOADERS-1:0][128*PICKS-1:0]   smem_rsp_data;
  logic [LOADERS-1:0][16*PICKS-1:0]    smem_rsp_mask;
  logic [LOADERS-1:0][PICKS-1:0]       smem_rsp_buf;
  logic                                smem_busy;

  // Request, credit and return stations
  logic [LOADERS-1:0][7:0]             req_valid_q;
  logic [LOADERS-1:0][95:0]            req_index_q;
  logic [LOADERS-1:0][127:0]           req_mask_q;
  logic [LOADERS-1:0]                  req_buf_q;
  logic [LOADERS-1:0][PICKS-1:0]       crd_q;
  logic [LOADERS-1:0][PICKS-1:0]       rsp_valid_q;
  logic [LOADERS-1:0][128*PICKS-1:0]   rsp_data_q;
  logic [LOADERS-1:0][16*PICKS-1:0]    rsp_mask_q;
  logic [LOADERS-1:0][PICKS-1:0]       rsp_buf_q;
  logic [LOADERS-1:0]                  station_busy;

  // Fill register
  logic                                fill_valid_q;
  logic [9:0]                          fill_addr_q;
  logic [511:0]                        fill_data_q;

  // Pass-through stations
  logic [543:0]                        tex_north_q;
  logic [543:0]                        tex_south_q;

  // Configuration and status
  logic [3:0]                          ctrl;
  logic                                ctrl_synced;
  logic [3:0]                          ctrl_copy;
  logic                                ctrl_landed;
  logic [LOADERS-1:0]                  cfg_enable;
  logic [31:0]                         tile_count;
  logic [LOADERS-1:0]                  stat_tile_q;
  logic [2:0]                          stat_tile_sum;
  logic [31:0]                         fill_count;
  logic [68:0]                         status_copy;

  // Root clock gates
  logic [LOADERS-1:0]                  loader_gate_enable;
  logic [LOADERS-1:0]                  loader_clk;
  logic                                smem_gate_enable;
  logic                                smem_clk;

  // Inputs that no logic reads (HSIZE, byte address, chains of the top level)
  logic                                unused_inputs;

  assign unused_inputs = ^{scan_in[22:20], ahb_size, ahb_addr[1:0]};

  // Map the numbered ports
  assign idx_valid[0]     = idx0_valid;
  assign idx_transpose[0] = idx0_transpose;
  assign idx_row[0]       = idx0_row;
  assign idx0_ready        = idx_ready[0];
  assign tile0_valid       = tile_valid[0];
  assign tile0_beat        = tile_beat[0];
  assign tile0_data        = tile_data[0];
  assign tile_credit[0]   = tile0_credit;

  assign idx_valid[1]     = idx1_valid;
  assign idx_transpose[1] = idx1_transpose;
  assign idx_row[1]       = idx1_row;
  assign idx1_ready        = idx_ready[1];
  assign tile1_valid       = tile_valid[1];
  assign tile1_beat        = tile_beat[1];
  assign tile1_data        = tile_data[1];
  assign tile_credit[1]   = tile1_credit;

  assign idx_valid[2]     = idx2_valid;
  assign idx_transpose[2] = idx2_transpose;
  assign idx_row[2]       = idx2_row;
  assign idx2_ready        = idx_ready[2];
  assign tile2_valid       = tile_valid[2];
  assign tile2_beat        = tile_beat[2];
  assign tile2_data        = tile_data[2];
  assign tile_credit[2]   = tile2_credit;

  assign idx_valid[3]     = idx3_valid;
  assign idx_transpose[3] = idx3_transpose;
  assign idx_row[3]       = idx3_row;
  assign idx3_ready        = idx_ready[3];
  assign tile3_valid       = tile_valid[3];
  assign tile3_beat        = tile_beat[3];
  assign tile3_data        = tile_data[3];
  assign tile_credit[3]   = tile3_credit;

  // Synchronize the core reset
  glu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  // Register one reset per partition
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
    end
  end

  // Keep the root gates open one cycle past the partition reset, so that the first edge at
  // which a partition captures normally (a beat credit in cycle 2 after release) reaches it
  // also while its LOADER is idle and not yet enabled.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gate_rst_n <= 1'b0;
    end else begin
      gate_rst_n <= &part_rst_n;
    end
  end

  assign reset_active = !core_rst_n || !(&part_rst_n) || !gate_rst_n;

  // Configuration from the fabric side
  glu_ahb_csr #(.LANES(LANES)) u_ahb_csr (
    .hclk         (hclk),
    .ahb_reset_n  (ahb_reset_n),
    .ahb_sel      (ahb_sel),
    .ahb_write    (ahb_write),
    .ahb_word     (ahb_addr[11:2]),
    .ahb_trans    (ahb_trans),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ctrl         (ctrl),
    .synced       (ctrl_synced),
    .busy         (status_copy[4:0]),
    .tiles        (status_copy[68:37]),
    .fills        (status_copy[36:5])
  );

  glu_ctrl_cdc #(.WIDTH(4)) u_ctrl_cdc (
    .hclk        (hclk),
    .ahb_reset_n (ahb_reset_n),
    .ctrl        (ctrl),
    .synced      (ctrl_synced),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ctrl_copy   (ctrl_copy),
    .ctrl_landed (ctrl_landed)
  );

  // Enable a LOADER once the copy has landed
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable <= '0;
    end else begin
      cfg_enable <= ctrl_copy & {LOADERS{ctrl_landed}};
    end
  end

  // Count status events
  // The tile pulses are registered first, so the adder does not start at the LOADER pins.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stat_tile_q <= '0;
      tile_count <= '0;
      fill_count <= '0;
    end else begin
      stat_tile_q <= loader_stat_tile;
      tile_count <= tile_count + 32'(stat_tile_sum);
      fill_count <= fill_count + 32'(fill_valid_q);
    end
  end

  assign stat_tile_sum = {2'b00, stat_tile_q[0]} + {2'b00, stat_tile_q[1]} + {2'b00, stat_tile_q[2]} + {2'b00, stat_tile_q[3]};

  glu_status_cdc #(.WIDTH(69)) u_status_cdc (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .status      ({tile_count, fill_count, smem_busy, loader_busy}),
    .hclk        (hclk),
    .ahb_reset_n (ahb_reset_n),
    .status_copy (status_copy)
  );

  // Request stations
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= loader_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LOADERS; n++) begin
      if (|loader_req_valid[n]) begin
        req_index_q[n] <= loader_req_index[n];
        req_mask_q[n]  <= loader_req_mask[n];
        req_buf_q[n]   <= loader_req_buf[n];
      end
    end
  end

  // Credit stations
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      crd_q <= '0;
    end else begin
      crd_q <= smem_crd;
    end
  end

  // Return stations
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= smem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LOADERS; n++) begin
      for (int l = 0; l < PICKS; l++) begin
        if (smem_rsp_valid[n][l]) begin
          rsp_data_q[n][128*l +: 128] <= smem_rsp_data[n][128*l +: 128];
          rsp_mask_q[n][16*l +: 16]   <= smem_rsp_mask[n][16*l +: 16];
          rsp_buf_q[n][l]             <= smem_rsp_buf[n][l];
        end
      end
    end
  end

  // Fill register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= l1_valid;
    end
  end

  // Load the fill data every cycle: an enable from l1_valid would fan out to 522 flops within its input budget
  always_ff @(posedge clk) begin
    fill_addr_q <= l1_addr;
    fill_data_q <= l1_data;
  end

  // Pass the texture bus through both stations
  always_ff @(posedge clk) begin
    tex_north_q <= tex_in;
    tex_south_q <= tex_north_q;
  end

  assign tex_out = tex_south_q;

  // Gate enables, open during every core reset
  always_comb begin
    for (int n = 0; n < LOADERS; n++) begin
      station_busy[n]       = (|req_valid_q[n]) || (|crd_q[n]) || (|rsp_valid_q[n]);
      loader_gate_enable[n] = reset_active || cfg_enable[n] || loader_busy[n] || station_busy[n];
    end
  end

  assign smem_gate_enable = reset_active || (|cfg_enable) || (|loader_busy) || fill_valid_q || smem_busy || (|station_busy);

  glu_clock_gate u_gate_loader0 (
    .clk         (clk),
    .enable      (loader_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (loader_clk[0])
  );

  glu_clock_gate u_gate_loader1 (
    .clk         (clk),
    .enable      (loader_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (loader_clk[1])
  );

  glu_clock_gate u_gate_loader2 (
    .clk         (clk),
    .enable      (loader_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (loader_clk[2])
  );

  glu_clock_gate u_gate_loader3 (
    .clk         (clk),
    .enable      (loader_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (loader_clk[3])
  );

  glu_clock_gate u_gate_smem (
    .clk         (clk),
    .enable      (smem_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (smem_clk)
  );

  // LOADER 0
  glu_loader u_loader0 (
    .clk           (loader_clk[0]),
    .rst_n         (part_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cfg_enable    (cfg_enable[0]),
    .busy          (loader_busy[0]),
    .stat_tile     (loader_stat_tile[0]),
    .idx_valid     (idx_valid[0]),
    .idx_transpose (idx_transpose[0]),
    .idx_ready     (idx_ready[0]),
    .idx_row       (idx_row[0]),
    .tile_valid    (tile_valid[0]),
    .tile_beat     (tile_beat[0]),
    .tile_data     (tile_data[0]),
    .tile_credit   (tile_credit[0]),
    .req_valid     (loader_req_valid[0]),
    .req_index     (loader_req_index[0]),
    .req_mask      (loader_req_mask[0]),
    .req_buf       (loader_req_buf[0]),
    .crd           (crd_q[0]),
    .rsp_valid     (rsp_valid_q[0]),
    .rsp_data      (rsp_data_q[0]),
    .rsp_mask      (rsp_mask_q[0]),
    .rsp_buf       (rsp_buf_q[0])
  );

  // LOADER 1
  glu_loader u_loader1 (
    .clk           (loader_clk[1]),
    .rst_n         (part_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cfg_enable    (cfg_enable[1]),
    .busy          (loader_busy[1]),
    .stat_tile     (loader_stat_tile[1]),
    .idx_valid     (idx_valid[1]),
    .idx_transpose (idx_transpose[1]),
    .idx_ready     (idx_ready[1]),
    .idx_row       (idx_row[1]),
    .tile_valid    (tile_valid[1]),
    .tile_beat     (tile_beat[1]),
    .tile_data     (tile_data[1]),
    .tile_credit   (tile_credit[1]),
    .req_valid     (loader_req_valid[1]),
    .req_index     (loader_req_index[1]),
    .req_mask      (loader_req_mask[1]),
    .req_buf       (loader_req_buf[1]),
    .crd           (crd_q[1]),
    .rsp_valid     (rsp_valid_q[1]),
    .rsp_data      (rsp_data_q[1]),
    .rsp_mask      (rsp_mask_q[1]),
    .rsp_buf       (rsp_buf_q[1])
  );

  // LOADER 2
  glu_loader u_loader2 (
    .clk           (loader_clk[2]),
    .rst_n         (part_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cfg_enable    (cfg_enable[2]),
    .busy          (loader_busy[2]),
    .stat_tile     (loader_stat_tile[2]),
    .idx_valid     (idx_valid[2]),
    .idx_transpose (idx_transpose[2]),
    .idx_ready     (idx_ready[2]),
    .idx_row       (idx_row[2]),
    .tile_valid    (tile_valid[2]),
    .tile_beat     (tile_beat[2]),
    .tile_data     (tile_data[2]),
    .tile_credit   (tile_credit[2]),
    .req_valid     (loader_req_valid[2]),
    .req_index     (loader_req_index[2]),
    .req_mask      (loader_req_mask[2]),
    .req_buf       (loader_req_buf[2]),
    .crd           (crd_q[2]),
    .rsp_valid     (rsp_valid_q[2]),
    .rsp_data      (rsp_data_q[2]),
    .rsp_mask      (rsp_mask_q[2]),
    .rsp_buf       (rsp_buf_q[2])
  );

  // LOADER 3
  glu_loader u_loader3 (
    .clk           (loader_clk[3]),
    .rst_n         (part_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cfg_enable    (cfg_enable[3]),
    .busy          (loader_busy[3]),
    .stat_tile     (loader_stat_tile[3]),
    .idx_valid     (idx_valid[3]),
    .idx_transpose (idx_transpose[3]),
    .idx_ready     (idx_ready[3]),
    .idx_row       (idx_row[3]),
    .tile_valid    (tile_valid[3]),
    .tile_beat     (tile_beat[3]),
    .tile_data     (tile_data[3]),
    .tile_credit   (tile_credit[3]),
    .req_valid     (loader_req_valid[3]),
    .req_index     (loader_req_index[3]),
    .req_mask      (loader_req_mask[3]),
    .req_buf       (loader_req_buf[3]),
    .crd           (crd_q[3]),
    .rsp_valid     (rsp_valid_q[3]),
    .rsp_data      (rsp_data_q[3]),
    .rsp_mask      (rsp_mask_q[3]),
    .rsp_buf       (rsp_buf_q[3])
  );

  // SMEM
  glu_smem u_smem (
    .clk        (smem_clk),
    .rst_n      (part_rst_n[LOADERS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .req0_valid (req_valid_q[0]),
    .req0_index (req_index_q[0]),
    .req0_mask  (req_mask_q[0]),
    .req0_buf   (req_buf_q[0]),
    .crd0       (smem_crd[0]),
    .rsp0_valid (smem_rsp_valid[0]),
    .rsp0_data  (smem_rsp_data[0]),
    .rsp0_mask  (smem_rsp_mask[0]),
    .rsp0_buf   (smem_rsp_buf[0]),
    .req1_valid (req_valid_q[1]),
    .req1_index (req_index_q[1]),
    .req1_mask  (req_mask_q[1]),
    .req1_buf   (req_buf_q[1]),
    .crd1       (smem_crd[1]),
    .rsp1_valid (smem_rsp_valid[1]),
    .rsp1_data  (smem_rsp_data[1]),
    .rsp1_mask  (smem_rsp_mask[1]),
    .rsp1_buf   (smem_rsp_buf[1]),
    .req2_valid (req_valid_q[2]),
    .req2_index (req_index_q[2]),
    .req2_mask  (req_mask_q[2]),
    .req2_buf   (req_buf_q[2]),
    .crd2       (smem_crd[2]),
    .rsp2_valid (smem_rsp_valid[2]),
    .rsp2_data  (smem_rsp_data[2]),
    .rsp2_mask  (smem_rsp_mask[2]),
    .rsp2_buf   (smem_rsp_buf[2]),
    .req3_valid (req_valid_q[3]),
    .req3_index (req_index_q[3]),
    .req3_mask  (req_mask_q[3]),
    .req3_buf   (req_buf_q[3]),
    .crd3       (smem_crd[3]),
    .rsp3_valid (smem_rsp_valid[3]),
    .rsp3_data  (smem_rsp_data[3]),
    .rsp3_mask  (smem_rsp_mask[3]),
    .rsp3_buf   (smem_rsp_buf[3]),
    .fill_valid (fill_valid_q),
    .fill_addr  (fill_addr_q),
    .fill_data  (fill_data_q),
    .busy       (smem_busy)
  );

  // Tie the chains of the top level until they are stitched
  assign scan_out[22:20] = '0;

endmodule
