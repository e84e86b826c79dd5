// Four-state reset check of glu
`timescale 1ns/1ps

module glu_xcheck_tb;

  localparam real CORE_NS    = 1.0667;
  localparam real FABRIC_NS  = 2.5;
  localparam int  RESET_CYCLES = 12;
  localparam int  CHECK_CYCLES = 400;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         ahb_reset_n;
  logic         scan_en;
  logic         test_mode;
  logic [22:0]  scan_in;
  logic [22:0]  scan_out;
  logic         idx0_valid;
  logic         idx1_valid;
  logic         idx2_valid;
  logic         idx3_valid;
  logic         idx0_transpose;
  logic         idx1_transpose;
  logic         idx2_transpose;
  logic         idx3_transpose;
  logic         idx0_ready;
  logic         idx1_ready;
  logic         idx2_ready;
  logic         idx3_ready;
  logic [191:0] idx0_row;
  logic [191:0] idx1_row;
  logic [191:0] idx2_row;
  logic [191:0] idx3_row;
  logic         tile0_valid;
  logic         tile1_valid;
  logic         tile2_valid;
  logic         tile3_valid;
  logic [1:0]   tile0_beat;
  logic [1:0]   tile1_beat;
  logic [1:0]   tile2_beat;
  logic [1:0]   tile3_beat;
  logic [511:0] tile0_data;
  logic [511:0] tile1_data;
  logic [511:0] tile2_data;
  logic [511:0] tile3_data;
  logic         tile0_credit;
  logic         tile1_credit;
  logic         tile2_credit;
  logic         tile3_credit;
  logic         l1_valid;
  logic [9:0]   l1_addr;
  logic [511:0] l1_data;
  logic [543:0] tex_in;
  logic [543:0] tex_out;
  logic         ahb_sel;
  logic         ahb_write;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  glu dut (.*);

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_NS / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(FABRIC_NS / 2) hclk = ~hclk;
  end

  // Control outputs
  logic [28:0] control;

  assign control = {idx3_ready, idx2_ready, idx1_ready, idx0_ready,
                    tile3_valid, tile2_valid, tile1_valid, tile0_valid,
                    tile3_beat, tile2_beat, tile1_beat, tile0_beat,
                    ahb_readyout, ahb_resp, scan_out};

  int  errors;
  bit  checking;
  int  checked;

  // Check the control outputs on every falling core edge once reset has acted
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK: unknown control output at %0t: ready %b valid %b beat %b%b%b%b readyout %b resp %b scan_out %b",
                   $time, {idx3_ready, idx2_ready, idx1_ready, idx0_ready},
                   {tile3_valid, tile2_valid, tile1_valid, tile0_valid},
                   tile3_beat, tile2_beat, tile1_beat, tile0_beat, ahb_readyout, ahb_resp, scan_out);
        end
      end
    end
  end

  // Read one register and check its data phase
  task automatic read_register(input logic [11:0] addr, input string name);
    @(posedge hclk);
    #0.2;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr  = addr;
    @(posedge hclk);
    #0.2;
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr  = 'x;
    @(negedge hclk);
    if ($isunknown(ahb_rdata)) begin
      errors++;
      $display("XCHECK: ahb_rdata unknown after a read of %s: %h", name, ahb_rdata);
    end else begin
      $display("XCHECK: read %s = %h", name, ahb_rdata);
    end
  endtask

  initial begin
    errors   = 0;
    checking = 1'b0;
    checked  = 0;

    // Hold both resets with every strobe low and all data unknown
    rst_n          = 1'b0;
    ahb_reset_n    = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    idx0_valid     = 1'b0;
    idx1_valid     = 1'b0;
    idx2_valid     = 1'b0;
    idx3_valid     = 1'b0;
    idx0_transpose = 1'bx;
    idx1_transpose = 1'bx;
    idx2_transpose = 1'bx;
    idx3_transpose = 1'bx;
    idx0_row       = 'x;
    idx1_row       = 'x;
    idx2_row       = 'x;
    idx3_row       = 'x;
    tile0_credit   = 1'b0;
    tile1_credit   = 1'b0;
    tile2_credit   = 1'b0;
    tile3_credit   = 1'b0;
    l1_valid       = 1'b0;
    l1_addr        = 'x;
    l1_data        = 'x;
    tex_in         = 'x;
    ahb_sel        = 1'b0;
    ahb_write      = 1'b0;
    ahb_addr       = 'x;
    ahb_trans      = 2'b00;
    ahb_size       = 3'b010;
    ahb_wdata      = 'x;
    ahb_ready      = 1'b1;
    $timeformat(-9, 1, " ns", 0);
    $display("XCHECK: resets asserted from an unknown start, every CTRL enable clear");

    repeat (4) @(posedge hclk);
    #0.2;
    ahb_reset_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    $display("XCHECK: resets released at %0t", $time);

    // Let the partition resets act
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("XCHECK: checking control outputs for %0d core cycles", CHECK_CYCLES);

    fork
      begin
        repeat (CHECK_CYCLES) @(posedge clk);
      end
      begin
        repeat (40) @(posedge hclk);
        read_register(12'h004, "STATUS");
        read_register(12'h008, "TILES");
        read_register(12'h00C, "FILLS");
        read_register(12'h000, "CTRL");
        read_register(12'h010, "ID");
      end
    join
    checking = 1'b0;

    $display("XCHECK: %0d cycles checked, %0d unknown", checked, errors);
    if (errors == 0 && checked >= CHECK_CYCLES) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown or not checked");
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $error("watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
