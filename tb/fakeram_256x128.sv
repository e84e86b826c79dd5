// SRAM macro simulation model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Replace the word on a write and return the old word on the same access
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
      else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      // Corrupt what an unknown enable or address may have written
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            mem[word] <= 'x;
          end
        end
        else begin
          mem[addr_in] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
