// AHB-Lite slave and registers

module glu_ahb_csr #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        ahb_reset_n,

  // Bus
  input  logic        ahb_sel,
  input  logic        ahb_write,
  input  logic [9:0]  ahb_word,
  input  logic [1:0]  ahb_trans,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Registers
  output logic [3:0]  ctrl,
  input  logic        synced,
  input  logic [4:0]  busy,
  input  logic [31:0] tiles,
  input  logic [31:0] fills
);

  localparam logic [9:0]  WORD_CTRL   = 10'h000;
  localparam logic [9:0]  WORD_STATUS = 10'h001;
  localparam logic [9:0]  WORD_TILES  = 10'h002;
  localparam logic [9:0]  WORD_FILLS  = 10'h003;
  localparam logic [9:0]  WORD_ID     = 10'h004;
  localparam logic [31:0] ID_VALUE    = 32'h474C_0000 + 32'(LANES);

  logic        transfer;
  logic        write_q;
  logic        read_q;
  logic [9:0]  word_q;
  logic [31:0] read_value;
  logic        unused_bits;

  // Take NONSEQ and SEQ, ignore IDLE and BUSY
  assign transfer = ahb_sel && ahb_trans[1] && ahb_ready;

  assign unused_bits = ^{ahb_trans[0], ahb_wdata[31:4]};

  // Register the address phase
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      word_q  <= '0;
    end else if (ahb_ready) begin
      write_q <= transfer && ahb_write;
      read_q  <= transfer && !ahb_write;
      word_q  <= ahb_word;
    end
  end

  // Write CTRL at the end of the data phase
  always_ff @(posedge hclk) begin
    if (!ahb_reset_n) begin
      ctrl <= '0;
    end else if (write_q && (word_q == WORD_CTRL)) begin
      ctrl <= ahb_wdata[3:0];
    end
  end

  // Select read data
  always_comb begin
    case (word_q)
      WORD_CTRL:   read_value = {28'd0, ctrl};
      WORD_STATUS: read_value = {23'd0, synced, 3'd0, busy};
      WORD_TILES:  read_value = tiles;
      WORD_FILLS:  read_value = fills;
      WORD_ID:     read_value = ID_VALUE;
      default:     read_value = '0;
    endcase
  end

  assign ahb_rdata    = read_q ? read_value : '0;
  assign ahb_readyout = 1'b1;
  assign ahb_resp     = 1'b0;

endmodule
