// LOADER accept control and tile buffer allocation

module glu_loader_accept #(
  parameter int ACCEPT_LIMIT = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_enable,
  input  logic       idx_valid,
  input  logic       idx_transpose,
  input  logic       in_valid,
  input  logic       dup_load,
  input  logic [5:0] rows_open,
  input  logic       tile_start,
  input  logic       send_buffer,
  output logic       idx_ready,
  output logic       accept,
  output logic       alloc_buffer,
  output logic [1:0] buffer_held,
  output logic [1:0] buffer_transpose
);

  logic       ready_q;
  logic       input_next;
  logic       alloc_next;
  logic [1:0] held_next;
  logic [6:0] rows_total;
  logic       ready_next;

  assign idx_ready = ready_q & cfg_enable;
  assign accept = idx_valid & idx_ready;

  // Next state of the input stage and the buffers
  assign input_next = accept | (in_valid & ~dup_load);
  assign alloc_next = alloc_buffer ^ accept;

  for (genvar b = 0; b < 2; b++) begin : g_held
    assign held_next[b] = (buffer_held[b] & ~(tile_start & (send_buffer == 1'(b)))) | (accept & (alloc_buffer == 1'(b)));
  end

  // Apply the accept rule
  // rows_open holds every vector past the input register, one whose first
  // credit is not back as 16 rows, so the input register adds its own 16.
  assign rows_total = {2'b00, in_valid, 4'd0} + {1'b0, rows_open};
  assign ready_next = ~input_next & ~held_next[alloc_next] & (rows_total <= 7'(ACCEPT_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      alloc_buffer <= 1'b0;
      buffer_held <= 2'b00;
    end else begin
      ready_q <= ready_next;
      alloc_buffer <= alloc_next;
      buffer_held <= held_next;
    end
  end

  // Keep the transpose flag with the buffer
  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_transpose[alloc_buffer] <= idx_transpose;
    end
  end

endmodule
