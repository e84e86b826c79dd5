// LOADER index register and duplicate finder

module glu_loader_dedup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic                accept,
  input  logic [191:0]        idx_row,
  input  logic                alloc_buffer,
  input  logic                release_vector,
  output logic                in_valid,
  output logic                dup_load,
  output logic                dup_valid,
  output logic [191:0]        dup_index,
  output logic [15:0]         dup_first,
  output logic [15:0][15:0]   dup_mask,
  output logic [4:0]          dup_distinct,
  output logic                dup_buffer
);

  logic [191:0] in_index;
  logic         in_buffer;
  logic [119:0] equal;
  logic [15:1]  first;
  logic [3:0]   group_count [4];
  logic [4:0]   distinct;
  logic [119:0] dup_equal;
  logic [15:1]  dup_later;

  // Capture the vector while ready
  always_ff @(posedge clk) begin
    if (load) begin
      in_index <= idx_row;
      in_buffer <= alloc_buffer;
    end
  end

  // Advance when the duplicate register frees
  assign dup_load = in_valid & (~dup_valid | release_vector);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      dup_valid <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~dup_load);
      dup_valid <= dup_load | (dup_valid & ~release_vector);
    end
  end

  // Compare all 120 pairs
  for (genvar i = 0; i < 15; i++) begin : g_pair_row
    for (genvar j = i + 1; j < 16; j++) begin : g_pair_col
      localparam int Pair = i * (31 - i) / 2 + j - i - 1;
      assign equal[Pair] = in_index[12*i +: 12] == in_index[12*j +: 12];
    end
  end

  // Mark first occurrences
  for (genvar j = 1; j < 16; j++) begin : g_first
    logic [j-1:0] earlier;
    for (genvar i = 0; i < j; i++) begin : g_earlier
      localparam int Pair = i * (31 - i) / 2 + j - i - 1;
      assign earlier[i] = equal[Pair];
    end
    assign first[j] = ~|earlier;
  end

  // Count distinct rows in groups of four
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 4'd0;
      for (int s = 4 * g; s < 4 * g + 4; s++) begin
        if (s == 0) begin
          group_count[g] = group_count[g] + 4'd1;
        end else begin
          group_count[g] = group_count[g] + {3'd0, first[s]};
        end
      end
    end
  end

  assign distinct = ({1'b0, group_count[0]} + {1'b0, group_count[1]}) + ({1'b0, group_count[2]} + {1'b0, group_count[3]});

  // Duplicate register
  always_ff @(posedge clk) begin
    if (dup_load) begin
      dup_index <= in_index;
      dup_equal <= equal;
      dup_later <= first;
      dup_distinct <= distinct;
      dup_buffer <= in_buffer;
    end
  end

  // Slot 0 is always a first occurrence
  assign dup_first = {dup_later, 1'b1};

  // Expand slot masks of first rows
  for (genvar i = 0; i < 16; i++) begin : g_mask_row
    for (genvar k = 0; k < 16; k++) begin : g_mask_col
      if (k == i) begin : g_self
        assign dup_mask[i][k] = 1'b1;
      end else if (k > i) begin : g_later
        localparam int Pair = i * (31 - i) / 2 + k - i - 1;
        assign dup_mask[i][k] = dup_equal[Pair];
      end else begin : g_earlier
        assign dup_mask[i][k] = 1'b0;
      end
    end
  end

endmodule
