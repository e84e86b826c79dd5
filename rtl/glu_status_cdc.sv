// Status crossing to the fabric clock

module glu_status_cdc #(
  parameter int WIDTH         = 69,
  parameter int SETTLE_CYCLES = 8
) (
  // Core side
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] status,

  // Fabric side
  input  logic             hclk,
  input  logic             ahb_reset_n,
  output logic [WIDTH-1:0] status_copy
);

  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                  status_req;
  logic                  status_ack;
  logic                  ack_sync;
  logic                  req_sync;
  logic [WIDTH-1:0]      status_hold;
  logic [COUNT_BITS-1:0] settle_count;
  logic                  reload;
  logic                  capture;

  // Synchronize the acknowledge
  glu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (ack_sync)
  );

  // Wait after a core reset before the first reload. The fabric side may still be capturing
  // status_hold from the request that the reset cleared, and it sees the request low only
  // about three fabric cycles later, which the core reset and this wait cover.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= COUNT_BITS'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign reload = !status_req && !ack_sync && (settle_count == '0);

  // Request, one round after another
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (reload) begin
      status_req <= 1'b1;
    end else if (ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // Load the holding register while idle
  always_ff @(posedge clk) begin
    if (reload) begin
      status_hold <= status;
    end
  end

  // Synchronize the request
  glu_sync #(.WIDTH(1)) u_req_sync (
    .clk   (hclk),
    .rst_n (ahb_reset_n),
    .d     (status_req),
    .q     (req_sync)
  );

  assign capture = req_sync && !status_ack;

  // Capture and acknowledge
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      status_ack  <= 1'b0;
      status_copy <= '0;
    end else if (capture) begin
      status_ack  <= 1'b1;
      status_copy <= status_hold;
    end else if (!req_sync) begin
      status_ack  <= 1'b0;
    end
  end

endmodule
