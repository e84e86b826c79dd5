// SMEM return lanes of one LOADER
module glu_smem_lane #(
  parameter int PICKS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [PICKS-1:0]     grant_valid,
  input  logic [4*PICKS-1:0]   grant_bank,
  input  logic [16*PICKS-1:0]  grant_mask,
  input  logic [PICKS-1:0]     grant_buf,

  input  logic [2047:0]        read_data,

  output logic [PICKS-1:0]     rsp_valid,
  output logic [128*PICKS-1:0] rsp_data,
  output logic [16*PICKS-1:0]  rsp_mask,
  output logic [PICKS-1:0]     rsp_buf,
  output logic                 busy
);

  // Slot mask and bank of each granted row, in step with its bank
  logic [PICKS-1:0]        command_valid_q;
  logic [PICKS-1:0][3:0]   command_bank_q;
  logic [PICKS-1:0][15:0]  command_mask_q;
  logic [PICKS-1:0]        command_buf_q;

  logic [PICKS-1:0]        array_valid_q;
  logic [PICKS-1:0][3:0]   array_bank_q;
  logic [PICKS-1:0][15:0]  array_mask_q;
  logic [PICKS-1:0]        array_buf_q;

  logic [PICKS-1:0]        read_valid_q;
  logic [PICKS-1:0][15:0]  read_select_q;
  logic [PICKS-1:0][15:0]  read_mask_q;
  logic [PICKS-1:0]        read_buf_q;

  logic [PICKS-1:0][127:0] lane_data;
  logic [PICKS-1:0]        lane_valid_q;
  logic [PICKS-1:0][127:0] lane_data_q;
  logic [PICKS-1:0][15:0]  lane_mask_q;
  logic [PICKS-1:0]        lane_buf_q;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= '0;
      array_valid_q <= '0;
      read_valid_q <= '0;
      lane_valid_q <= '0;
    end
    else begin
      command_valid_q <= grant_valid;
      array_valid_q <= command_valid_q;
      read_valid_q <= array_valid_q;
      lane_valid_q <= read_valid_q;
    end
  end

  // Carry bank, slot mask and buffer bit
  // The first stage loads every cycle because its valid bit depends on the late grant.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PICKS; lane++) begin
      command_bank_q[lane] <= grant_bank[4*lane +: 4];
      command_mask_q[lane] <= grant_mask[16*lane +: 16];
      command_buf_q[lane] <= grant_buf[lane];
      if (command_valid_q[lane]) begin
        array_bank_q[lane] <= command_bank_q[lane];
        array_mask_q[lane] <= command_mask_q[lane];
        array_buf_q[lane] <= command_buf_q[lane];
      end
      if (array_valid_q[lane]) begin
        read_select_q[lane] <= 16'b1 << array_bank_q[lane];
        read_mask_q[lane] <= array_mask_q[lane];
        read_buf_q[lane] <= array_buf_q[lane];
      end
    end
  end

  // Select the bank read register of each lane
  always_comb begin
    for (int lane = 0; lane < PICKS; lane++) begin
      lane_data[lane] = '0;
      for (int bank = 0; bank < 16; bank++) begin
        lane_data[lane] = lane_data[lane] | ({128{read_select_q[lane][bank]}} & read_data[128*bank +: 128]);
      end
    end
  end

  // Lane register
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PICKS; lane++) begin
      if (read_valid_q[lane]) begin
        lane_data_q[lane] <= lane_data[lane];
        lane_mask_q[lane] <= read_mask_q[lane];
        lane_buf_q[lane] <= read_buf_q[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < PICKS; lane++) begin
      rsp_valid[lane] = lane_valid_q[lane];
      rsp_data[128*lane +: 128] = lane_data_q[lane];
      rsp_mask[16*lane +: 16] = lane_mask_q[lane];
      rsp_buf[lane] = lane_buf_q[lane];
    end
  end

  assign busy = (|command_valid_q) | (|array_valid_q) | (|read_valid_q) | (|lane_valid_q);

endmodule
