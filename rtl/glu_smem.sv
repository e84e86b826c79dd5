// SMEM partition
module glu_smem #(
  parameter int LANES = glu_pkg::LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic [7:0]                 req0_valid,
  input  logic [95:0]                req0_index,
  input  logic [127:0]               req0_mask,
  input  logic                       req0_buf,
  input  logic [7:0]                 req1_valid,
  input  logic [95:0]                req1_index,
  input  logic [127:0]               req1_mask,
  input  logic                       req1_buf,
  input  logic [7:0]                 req2_valid,
  input  logic [95:0]                req2_index,
  input  logic [127:0]               req2_mask,
  input  logic                       req2_buf,
  input  logic [7:0]                 req3_valid,
  input  logic [95:0]                req3_index,
  input  logic [127:0]               req3_mask,
  input  logic                       req3_buf,

  output logic [LANES/4-1:0]         crd0,
  output logic [LANES/4-1:0]         crd1,
  output logic [LANES/4-1:0]         crd2,
  output logic [LANES/4-1:0]         crd3,

  output logic [LANES/4-1:0]         rsp0_valid,
  output logic [128*(LANES/4)-1:0]   rsp0_data,
  output logic [16*(LANES/4)-1:0]    rsp0_mask,
  output logic [LANES/4-1:0]         rsp0_buf,
  output logic [LANES/4-1:0]         rsp1_valid,
  output logic [128*(LANES/4)-1:0]   rsp1_data,
  output logic [16*(LANES/4)-1:0]    rsp1_mask,
  output logic [LANES/4-1:0]         rsp1_buf,
  output logic [LANES/4-1:0]         rsp2_valid,
  output logic [128*(LANES/4)-1:0]   rsp2_data,
  output logic [16*(LANES/4)-1:0]    rsp2_mask,
  output logic [LANES/4-1:0]         rsp2_buf,
  output logic [LANES/4-1:0]         rsp3_valid,
  output logic [128*(LANES/4)-1:0]   rsp3_data,
  output logic [16*(LANES/4)-1:0]    rsp3_mask,
  output logic [LANES/4-1:0]         rsp3_buf,

  input  logic                       fill_valid,
  input  logic [9:0]                 fill_addr,
  input  logic [511:0]               fill_data,

  output logic                       busy
);

  localparam int PICKS = LANES / 4;

  // Return lanes are 4 or 8
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("glu_smem: LANES must be 4 or 8");
  end

  logic [3:0][7:0]               req_valid;
  logic [3:0][95:0]              req_index;
  logic [3:0][127:0]             req_mask;
  logic [3:0]                    req_buf;

  logic                          block_valid;
  logic [1:0]                    block_group;
  logic [15:0]                   bank_write;
  logic [7:0]                    write_address;
  logic [511:0]                  write_data;
  logic                          fill_busy;

  logic [3:0][15:0]              bank_request;
  logic [3:0][127:0]             bank_address;
  logic [3:0][15:0]              bank_grant;
  logic [15:0][3:0]              arbiter_request;
  logic [15:0][31:0]             arbiter_address;
  logic [15:0][3:0]              arbiter_grant;

  logic [3:0][PICKS-1:0]         grant_valid;
  logic [3:0][4*PICKS-1:0]       grant_bank;
  logic [3:0][16*PICKS-1:0]      grant_mask;
  logic [3:0][PICKS-1:0]         grant_buf;
  logic [3:0][PICKS-1:0]         crd;
  logic [3:0]                    queue_busy;

  logic [2047:0]                 read_data;
  logic [15:0]                   bank_busy;

  logic [3:0][PICKS-1:0]         rsp_valid;
  logic [3:0][128*PICKS-1:0]     rsp_data;
  logic [3:0][16*PICKS-1:0]      rsp_mask;
  logic [3:0][PICKS-1:0]         rsp_buf;
  logic [3:0]                    lane_busy;

  // Request ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_index = {req3_index, req2_index, req1_index, req0_index};
  assign req_mask = {req3_mask, req2_mask, req1_mask, req0_mask};
  assign req_buf = {req3_buf, req2_buf, req1_buf, req0_buf};

  // Fill input
  glu_smem_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .block_valid   (block_valid),
    .block_group   (block_group),
    .bank_write    (bank_write),
    .write_address (write_address),
    .write_data    (write_data),
    .busy          (fill_busy)
  );

  // Staging, pending set and pick per LOADER
  for (genvar loader = 0; loader < 4; loader++) begin : g_queue
    glu_smem_queue #(
      .PICKS (PICKS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (req_valid[loader]),
      .req_index    (req_index[loader]),
      .req_mask     (req_mask[loader]),
      .req_buf      (req_buf[loader]),
      .block_valid  (block_valid),
      .block_group  (block_group),
      .bank_request (bank_request[loader]),
      .bank_address (bank_address[loader]),
      .bank_grant   (bank_grant[loader]),
      .grant_valid  (grant_valid[loader]),
      .grant_bank   (grant_bank[loader]),
      .grant_mask   (grant_mask[loader]),
      .grant_buf    (grant_buf[loader]),
      .crd          (crd[loader]),
      .busy         (queue_busy[loader])
    );
  end

  // Cross requests and grants between LOADERs and banks
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int loader = 0; loader < 4; loader++) begin
        arbiter_request[bank][loader] = bank_request[loader][bank];
        arbiter_address[bank][8*loader +: 8] = bank_address[loader][8*bank +: 8];
        bank_grant[loader][bank] = arbiter_grant[bank][loader];
      end
    end
  end

  // Banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    glu_smem_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .request         (arbiter_request[bank]),
      .request_address (arbiter_address[bank]),
      .grant           (arbiter_grant[bank]),
      .fill_write      (bank_write[bank]),
      .fill_address    (write_address),
      .write_data      (write_data[128*(bank % 4) +: 128]),
      .read_data       (read_data[128*bank +: 128]),
      .busy            (bank_busy[bank])
    );
  end

  // Return lanes per LOADER
  for (genvar loader = 0; loader < 4; loader++) begin : g_lane
    glu_smem_lane #(
      .PICKS (PICKS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .grant_valid (grant_valid[loader]),
      .grant_bank  (grant_bank[loader]),
      .grant_mask  (grant_mask[loader]),
      .grant_buf   (grant_buf[loader]),
      .read_data   (read_data),
      .rsp_valid   (rsp_valid[loader]),
      .rsp_data    (rsp_data[loader]),
      .rsp_mask    (rsp_mask[loader]),
      .rsp_buf     (rsp_buf[loader]),
      .busy        (lane_busy[loader])
    );
  end

  // Credit and return ports
  assign crd0 = crd[0];
  assign crd1 = crd[1];
  assign crd2 = crd[2];
  assign crd3 = crd[3];

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_data = rsp_data[0];
  assign rsp0_mask = rsp_mask[0];
  assign rsp0_buf = rsp_buf[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_data = rsp_data[1];
  assign rsp1_mask = rsp_mask[1];
  assign rsp1_buf = rsp_buf[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp2_data = rsp_data[2];
  assign rsp2_mask = rsp_mask[2];
  assign rsp2_buf = rsp_buf[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp3_data = rsp_data[3];
  assign rsp3_mask = rsp_mask[3];
  assign rsp3_buf = rsp_buf[3];

  // Keep the clock running until every accepted fill and read is done
  assign busy = (|queue_busy) | (|lane_busy) | (|bank_busy) | fill_busy;

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ test_mode ^ (^scan_in);
  assign scan_out = 4'b0000;

endmodule
