// SMEM fill input
module glu_smem_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [511:0] fill_data,

  output logic         block_valid,
  output logic [1:0]   block_group,
  output logic [15:0]  bank_write,
  output logic [7:0]   write_address,
  output logic [511:0] write_data,
  output logic         busy
);

  logic         input_valid_q;
  logic [9:0]   input_addr_q;
  logic [511:0] input_data_q;
  logic [511:0] write_data_q;

  // Fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end
    else begin
      input_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      input_addr_q <= fill_addr;
      input_data_q <= fill_data;
    end
  end

  // Take banks 4(k mod 4) to 4(k mod 4)+3 at address k/4
  assign block_valid = input_valid_q;
  assign block_group = input_addr_q[1:0];
  assign write_address = input_addr_q[9:2];

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_write[bank] = input_valid_q & (input_addr_q[1:0] == 2'(bank / 4));
    end
  end

  // Hold the write data beside the bank command registers
  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      write_data_q <= input_data_q;
    end
  end

  assign write_data = write_data_q;
  assign busy = input_valid_q;

endmodule
