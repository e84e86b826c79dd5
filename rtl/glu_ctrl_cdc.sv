// CTRL crossing to the core clock

module glu_ctrl_cdc #(
  parameter int WIDTH         = 4,
  parameter int SETTLE_CYCLES = 6
) (
  // Fabric side
  input  logic             hclk,
  input  logic             ahb_reset_n,
  input  logic [WIDTH-1:0] ctrl,
  output logic             synced,

  // Core side
  input  logic             clk,
  input  logic             core_rst_n,
  output logic [WIDTH-1:0] ctrl_copy,
  output logic             ctrl_landed
);

  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                  ctrl_req;
  logic                  ctrl_ack;
  logic                  ack_sync;
  logic                  req_sync;
  logic [WIDTH-1:0]      ctrl_hold;
  logic [WIDTH-1:0]      ctrl_sent;
  logic                  sent_valid;
  logic [COUNT_BITS-1:0] settle_count;
  logic                  reload;
  logic                  round_done;
  logic                  capture;

  // Synchronize the acknowledge
  glu_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_reset_n),
    .d     (ctrl_ack),
    .q     (ack_sync)
  );

  // Wait after a fabric reset before the first reload. The request fell with the reset while
  // the core may still be capturing ctrl_hold, and the acknowledge synchronizer starts at 0,
  // so the hold register keeps its value until the core has seen the request low.
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      settle_count <= COUNT_BITS'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign reload     = !ctrl_req && !ack_sync && (settle_count == '0);
  assign round_done = ctrl_req && ack_sync;

  // Request, one round after another
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      ctrl_req <= 1'b0;
    end else if (reload) begin
      ctrl_req <= 1'b1;
    end else if (round_done) begin
      ctrl_req <= 1'b0;
    end
  end

  // Load the holding register while idle
  always_ff @(posedge hclk) begin
    if (reload) begin
      ctrl_hold <= ctrl;
    end
  end

  // Track the value of the last completed round
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      sent_valid <= 1'b0;
      ctrl_sent  <= '0;
    end else if (round_done) begin
      sent_valid <= 1'b1;
      ctrl_sent  <= ctrl_hold;
    end
  end

  assign synced = sent_valid && (ctrl_sent == ctrl);

  // Synchronize the request
  glu_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_req),
    .q     (req_sync)
  );

  assign capture = req_sync && !ctrl_ack;

  // Capture and acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_ack    <= 1'b0;
      ctrl_copy   <= '0;
      ctrl_landed <= 1'b0;
    end else if (capture) begin
      ctrl_ack    <= 1'b1;
      ctrl_copy   <= ctrl_hold;
      ctrl_landed <= 1'b1;
    end else if (!req_sync) begin
      ctrl_ack    <= 1'b0;
    end
  end

endmodule
