// SMEM bank
module glu_smem_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   request,
  input  logic [31:0]  request_address,
  output logic [3:0]   grant,

  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] write_data,

  output logic [127:0] read_data,
  output logic         busy
);

  logic         command_enable_q;
  logic         command_write_q;
  logic [7:0]   command_address_q;
  logic [7:0]   read_address;
  logic         read_pending_q;
  logic [127:0] sram_data;
  logic [127:0] read_data_q;

  // Arbitrate between the LOADERs
  glu_smem_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  // Select the granted row address
  always_comb begin
    read_address = '0;
    for (int loader = 0; loader < 4; loader++) begin
      read_address = read_address | ({8{grant[loader]}} & request_address[8*loader +: 8]);
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_enable_q <= 1'b0;
      command_write_q <= 1'b0;
    end
    else begin
      command_enable_q <= fill_write | (|request);
      command_write_q <= fill_write;
    end
  end

  // Load on a request rather than the grant, to keep the grant off the enable
  always_ff @(posedge clk) begin
    if (fill_write) begin
      command_address_q <= fill_address;
    end
    else if (|request) begin
      command_address_q <= read_address;
    end
  end

  glu_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (command_enable_q),
    .write_enable (command_write_q),
    .address      (command_address_q),
    .write_data   (write_data),
    .read_data    (sram_data)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end
    else begin
      read_pending_q <= command_enable_q & ~command_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data_q <= sram_data;
    end
  end

  assign read_data = read_data_q;
  assign busy = command_enable_q | read_pending_q;

endmodule
