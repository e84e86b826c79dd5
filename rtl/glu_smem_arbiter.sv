// Bank round-robin arbiter
module glu_smem_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [3:0]      pointer_q;
  logic [3:0][3:0] ahead;

  // Rank requesters from the pointer onward
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        ahead[first][second] = 1'b0;
        for (int start = 0; start < 4; start++) begin
          if (((first - start + 4) % 4) < ((second - start + 4) % 4)) begin
            ahead[first][second] = ahead[first][second] | pointer_q[start];
          end
        end
      end
    end
  end

  // Grant the first requester in that order
  always_comb begin
    for (int winner = 0; winner < 4; winner++) begin
      grant[winner] = request[winner];
      for (int other = 0; other < 4; other++) begin
        if (other != winner) begin
          grant[winner] = grant[winner] & ~(request[other] & ahead[other][winner]);
        end
      end
    end
  end

  // Move the pointer past the winner, which exists whenever a request does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 4'b0001;
    end
    else if (|request) begin
      pointer_q <= {grant[2:0], grant[3]};
    end
  end

endmodule
