diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,6 +7,9 @@
 that leaves a tile port is checked against the transaction-level reference model
 ``glu_ref_model`` (package ``glu_ref_pkg``), which keeps the accepted vectors of
 each LOADER in acceptance order and a short history of the fills of every row.
+The same package holds ``glu_ref_csr``, a model of the AHB-Lite slave of release
+1.1 that is stepped at every ``hclk`` edge and gives the response and the read
+data of every fabric cycle.
 The same testbench checks the partitions where they stand: the sign-off
 configurations of ``glu_loader`` and ``glu_smem`` run it with the partition in
 place inside ``glu``.
@@ -14,8 +17,9 @@
 What the bench checks
 =====================
 
-The bench samples the outputs at every falling edge of ``clk`` and drives the
-inputs of the next rising edge, so every rule is judged cycle by cycle. Each
+The bench samples the outputs at every falling edge of ``clk`` and ``hclk`` and
+drives the inputs of the next rising edge, so every rule is judged cycle by
+cycle. Each
 broken rule prints an ``ERROR`` line with its cycle, and a run stops after 20 of
 them.
 
@@ -44,10 +48,17 @@
      - Equals ``tex_in`` of two cycles before, in every cycle of every run,
        across both resets.
    * - ``ahb_readyout``, ``ahb_resp``
-     - 1 and OKAY in every ``hclk`` cycle after the first fabric reset.
+     - Equal to the model's response in every ``hclk`` cycle after the first
+       fabric reset, during fabric resets too. A served transfer gets 1 and
+       OKAY. An answered one gets 0 and ERROR, then 1 and ERROR.
+   * - ``ahb_rdata``
+     - Equal to the model in the data phase of every read of CTRL and ID, and 0
+       in both ERROR cycles of an answered read.
    * - CTRL, STATUS, ID
-     - Reset values, read-only and unmapped addresses, transfer qualifiers,
-       SYNCED and the busy bits.
+     - Reset values, ID 0x474C0104 at ``LANES = 4``, ERROR for unmapped words,
+       for writes to read-only registers and for every HSIZE but a word,
+       transfer qualifiers, SYNCED and the busy bits. An answered write leaves
+       CTRL, SYNCED and the enables of the LOADERs unchanged.
    * - TILES, FILLS
      - Equal to the tiles and fill cycles that the bench counted since the last
        core reset, read after the status crossing has caught up, and once with
@@ -57,6 +68,19 @@
 counted in the cycle of its beat 0, and latency runs from the index handshake to
 that beat.
 
+AHB-Lite bus
+------------
+
+The bench drives ``ahb_ready`` as the bus's HREADY. In a data phase of the slave
+(an address phase sampled with ``ahb_sel`` high) it equals ``ahb_readyout``,
+and in a data phase of another slave it follows the wait states that the bench
+gives that slave. The master holds each address phase until HREADY samples it.
+It sees an ERROR response only at the end of the first ERROR cycle, so the
+transfer that it offers in that cycle is either kept in the second cycle or
+cancelled there by IDLE. Write data follows its address phase at the edge that
+samples it. Each transfer of a sequence is checked for being sampled or
+cancelled and for its response, besides the cycle checks above.
+
 Runs
 ====
 
@@ -106,9 +130,10 @@
        all disabled
      -
    * - ``+test=csr``
-     - every register, every HSIZE and HTRANS, stalled and unselected
-       transfers, counters with traffic, then vectors of one row on all four
-       LOADERs until TILES has passed 131,072 (about 300,000 cycles)
+     - every register, byte and halfword writes of CTRL, every HTRANS, stalled
+       and unselected transfers, counters with traffic, then vectors of one row
+       on all four LOADERs until TILES has passed 131,072 (about 300,000
+       cycles)
      -
    * - ``+test=order``
      - a fill stream that holds back the last row of an older vector, so that
@@ -118,6 +143,17 @@
      - random vectors on every LOADER against a random fill stream, with prompt
        and late beat credits
      -
+   * - ``+test=ahb_errors``
+     - word reads and writes of every register and of unmapped words up to
+       0x3FF, including words that match a register in their low bits. Every
+       HSIZE against CTRL, STATUS, ID and word 0xFF. Transfers offered in the
+       first ERROR cycle, kept in the second to the same register or another,
+       or cancelled to IDLE, and ERROR responses back to back. Wait states of
+       another slave before and after ERROR responses. A fabric reset in the
+       first and in the second ERROR cycle. Answered CTRL writes while a new
+       CTRL value crosses to the core and while it is synced, with traffic on
+       every LOADER.
+     -
 
 The TILES count in ``+test=csr`` takes about 7 of these 8 seconds, and it is
 skipped when the run has already failed. A LOADER takes a vector of one distinct
@@ -141,6 +177,9 @@
    * - ``+period_ns=T``
      - core clock period, 1.0667 ns by default; the sign-off command adds it
        to every run
+   * - ``+lanes=N``
+     - ``LANES`` of the design, 4 by default, which sets the ID that the model
+       expects
    * - ``+trace``
      - prints every change of ``idxN_ready``, every handshake, every tile start
        and every STATUS read
@@ -161,7 +200,9 @@
 the section Tile ports of the interface. The reset windows at the ports come
 from the section Reset edges at the ports, the beat credit rules from the
 section Beat credits, and the register map and handshake delays from the section
-AHB-Lite slave and registers, all of the interface. The throughput and latency
+AHB-Lite slave and registers, all of the interface. The slave model follows
+release 1.1 as the sections AHB-Lite slave and registers, ERROR response and
+Reset edges at the ports of the interface describe it. The throughput and latency
 limits are those of the plan's sections Throughput and Pipeline and latency.
 The cases that the protocol models found (``tests/cases/``) are run in
 ``+test=fills``, ``+test=formats`` and ``+test=order``, as the plan's section
@@ -224,6 +265,11 @@
      - ``smem_15`` (every staging ring of queue 3)
      - changes no output, see below
 
+The sign-off run of release 1.1 (``glu_eco1``) draws the same mutants outside
+the AHB-Lite slave and leaves the same two survivors of ``glu``, 7 and 91. Its
+mutants in the slave (the write qualifier, the ERROR decode and ``ahb_resp``
+stuck at 1) are caught.
+
 The sign-off configuration of ``glu_loader`` runs the bench with all four
 LOADERs replaced by the mutated partition, so the loader patches change every
 LOADER, while glu 91 changes ``u_loader0`` alone.
diff -ru a/tb/glu_ref_model.sv b/tb/glu_ref_model.sv
--- a/tb/glu_ref_model.sv
+++ b/tb/glu_ref_model.sv
@@ -9,6 +9,14 @@
   // A vector accepted in cycle a sees every fill driven in a cycle up to a + ORDER_WINDOW.
   localparam int ORDER_WINDOW = 4;
 
+  // AHB-Lite slave
+  localparam bit [9:0] WORD_CTRL = 10'h000;
+  localparam bit [9:0] WORD_ID = 10'h004;
+  localparam bit [7:0] REVISION = 8'd1;
+  localparam bit [2:0] SIZE_WORD = 3'b010;
+
+  typedef enum {PHASE_NONE, PHASE_WRITE, PHASE_READ, PHASE_ERROR_FIRST, PHASE_ERROR_SECOND} glu_ref_phase_t;
+
   // One accepted index vector
   class glu_ref_vector;
     int         loader;
@@ -294,4 +302,104 @@
 
   endclass
 
+  // Registers and responses of the AHB-Lite slave, stepped at every hclk edge
+  class glu_ref_csr;
+    int             lanes;
+    bit             reset_seen;
+    bit [3:0]       ctrl;
+    glu_ref_phase_t phase;
+    bit [9:0]       word;
+    bit             answered_read;
+    int             served;
+    int             answered;
+
+    function new(int lanes = 4);
+      this.lanes = lanes;
+      reset_seen = 0;
+      ctrl = '0;
+      phase = PHASE_NONE;
+      word = '0;
+      answered_read = 0;
+      served = 0;
+      answered = 0;
+    endfunction
+
+    static function bit [31:0] id_value(int lanes);
+      return {16'h474C, REVISION, 8'(lanes)};
+    endfunction
+
+    // A transfer outside the map, a write to a read-only register or one that is not a word gets ERROR
+    static function bit answers_error(bit write, bit [11:0] address, bit [2:0] size);
+      return address[11:2] > WORD_ID || (write && address[11:2] != WORD_CTRL) || size != SIZE_WORD;
+    endfunction
+
+    // One hclk edge, with the inputs that it samples
+    function void clock(bit reset_n, bit select, bit [1:0] trans, bit write, bit [11:0] address, bit [2:0] size,
+                        bit [31:0] wdata, bit ready);
+      if (!reset_n) begin
+        reset_seen = 1;
+        ctrl = '0;
+        phase = PHASE_NONE;
+        return;
+      end
+
+      // Complete the data phase
+      if (phase == PHASE_WRITE && word == WORD_CTRL)
+        ctrl = wdata[3:0];
+
+      // The first ERROR cycle holds HREADY low, so its address phase is not sampled
+      if (phase == PHASE_ERROR_FIRST) begin
+        phase = PHASE_ERROR_SECOND;
+        return;
+      end
+      if (!ready)
+        return;
+
+      // Decode the address phase
+      if (select && trans[1]) begin
+        word = address[11:2];
+        if (answers_error(write, address, size)) begin
+          phase = PHASE_ERROR_FIRST;
+          answered_read = !write;
+          answered++;
+        end else begin
+          phase = write ? PHASE_WRITE : PHASE_READ;
+          served++;
+        end
+      end else begin
+        phase = PHASE_NONE;
+      end
+    endfunction
+
+    function bit readyout();
+      return phase != PHASE_ERROR_FIRST;
+    endfunction
+
+    function bit resp();
+      return phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND;
+    endfunction
+
+    // Read data of this cycle where the slave alone defines it; STATUS, TILES and FILLS come from the core
+    function bit read_data(output bit [31:0] value);
+      value = '0;
+      case (phase)
+        PHASE_READ: begin
+          if (word == WORD_CTRL) begin
+            value = {28'd0, ctrl};
+            return 1;
+          end
+          if (word == WORD_ID) begin
+            value = id_value(lanes);
+            return 1;
+          end
+          return 0;
+        end
+        PHASE_ERROR_FIRST, PHASE_ERROR_SECOND:
+          return answered_read;
+        default:
+          return 0;
+      endcase
+    endfunction
+  endclass
+
 endpackage
diff -ru a/tb/glu_tb.sv b/tb/glu_tb.sv
--- a/tb/glu_tb.sv
+++ b/tb/glu_tb.sv
@@ -12,7 +12,6 @@
   localparam bit [11:0] TILES_ADDRESS = 12'h008;
   localparam bit [11:0] FILLS_ADDRESS = 12'h00C;
   localparam bit [11:0] ID_ADDRESS = 12'h010;
-  localparam bit [31:0] ID_BASE = 32'h474C_0000;
 
   // Traffic styles
   localparam int STYLE_NONE = 0;
@@ -88,7 +87,7 @@
   logic [1:0]   ahb_trans = '0;
   logic [2:0]   ahb_size = 3'd2;
   logic [31:0]  ahb_wdata = '0;
-  logic         ahb_ready = 1'b1;
+  wire          ahb_ready;
   wire          ahb_readyout;
   wire          ahb_resp;
   wire  [31:0]  ahb_rdata;
@@ -153,6 +152,7 @@
   );
 
   glu_ref_model model;
+  glu_ref_csr   csr_model;
 
   // Run state
   string  test_name = "";
@@ -213,8 +213,38 @@
   longint     tex_checked = 0;
 
   // AHB state
-  bit     fabric_reset_acted = 1'b0;
   bit [4:0] busy_seen = '0;
+  int       lanes = 4;
+
+  // HREADY of the bus: this slave's HREADYOUT in its own data phases, another slave's otherwise
+  logic     other_ready = 1'b1;
+  bit       data_phase_ours = 1'b0;
+  bit [31:0] address_data = '0;
+
+  assign ahb_ready = data_phase_ours ? ahb_readyout : other_ready;
+
+  // Transfers of the AHB-Lite master
+  typedef struct {
+    bit         select;
+    bit [1:0]   trans;
+    bit         write;
+    bit [11:0]  address;
+    bit [2:0]   size;
+    bit [31:0]  data;
+    bit         cancel;
+    int         stall;
+  } ahb_item_t;
+
+  typedef struct {
+    bit         sampled;
+    bit         cancelled;
+    bit         error;
+    bit [31:0]  read_data;
+  } ahb_result_t;
+
+  ahb_item_t   ahb_items [$];
+  ahb_result_t ahb_results [$];
+  bit          ahb_last_error = 1'b0;
 
   // Time limit of the run, raised by the long TILES count
   real      watchdog_ns = WATCHDOG_NS;
@@ -636,11 +666,28 @@
   // ------------------------------------------------------------------
   // AHB-Lite master and monitor
 
+  // Step the model, the data-phase owner and the write data at every hclk edge
+  always @(posedge hclk) begin
+    csr_model.clock(ahb_reset_n, ahb_sel, ahb_trans, ahb_write, ahb_addr, ahb_size, ahb_wdata, ahb_ready);
+    if (!ahb_reset_n) begin
+      data_phase_ours <= 1'b0;
+    end else if (ahb_ready) begin
+      data_phase_ours <= ahb_sel;
+      ahb_wdata <= ahb_write ? address_data : random32();
+    end
+  end
+
+  // Check the response and the read data against the model in every hclk cycle
   always @(negedge hclk) begin
-    if (!ahb_reset_n)
-      fabric_reset_acted = 1'b1;
-    if (fabric_reset_acted && ahb_reset_n && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
-      fail($sformatf("AHB: HREADYOUT %b HRESP %b, expected 1 and 0", ahb_readyout, ahb_resp));
+    bit [31:0] expected;
+    if (csr_model.reset_seen && !finished) begin
+      if (ahb_readyout !== csr_model.readyout() || ahb_resp !== csr_model.resp())
+        fail($sformatf("AHB: HREADYOUT %b HRESP %b, expected %b and %b", ahb_readyout, ahb_resp,
+                       csr_model.readyout(), csr_model.resp()));
+      if (csr_model.read_data(expected) && ahb_rdata !== expected)
+        fail($sformatf("AHB: HRDATA 0x%08h in the data phase of word %0d, expected 0x%08h", ahb_rdata,
+                       csr_model.word, expected));
+    end
   end
 
   task automatic ahb_idle();
@@ -651,19 +698,108 @@
     ahb_size = 3'd2;
   endtask
 
-  // One transfer: address phase, then data phase; read data is sampled in the data phase
-  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
-                              input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10, input bit select = 1'b1);
-    @(negedge hclk);
+  task automatic ahb_offer(bit select, bit [1:0] trans, bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data);
     ahb_sel = select;
     ahb_trans = trans;
     ahb_write = write;
     ahb_addr = address;
     ahb_size = size;
-    @(negedge hclk);
-    ahb_idle();
-    ahb_wdata = write ? data : random32();
-    read_data = ahb_rdata;
+    address_data = data;
+  endtask
+
+  function automatic ahb_item_t ahb_item(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2,
+                                         bit [1:0] trans = 2'b10, bit select = 1'b1, bit cancel = 1'b0,
+                                         int stall = 0);
+    ahb_item_t item;
+    item.select = select;
+    item.trans = trans;
+    item.write = write;
+    item.address = address;
+    item.size = size;
+    item.data = data;
+    item.cancel = cancel;
+    item.stall = stall;
+    return item;
+  endfunction
+
+  // Run the queued transfers back to back, each address phase held until HREADY samples it. A master
+  // sees an ERROR response only at the end of its first cycle, so a transfer marked cancel is replaced
+  // by IDLE in the second cycle. A transfer to another slave gets that slave's wait states.
+  task automatic ahb_run();
+    ahb_result_t empty;
+    int next;
+    int address_index;
+    int data_index;
+    int stall_left;
+    bit ready_before;
+    bit ready_now;
+    bit first_error_before;
+
+    empty.sampled = 1'b0;
+    empty.cancelled = 1'b0;
+    empty.error = 1'b0;
+    empty.read_data = '0;
+    ahb_results.delete();
+    foreach (ahb_items[i])
+      ahb_results.push_back(empty);
+    next = 0;
+    address_index = -1;
+    data_index = -1;
+    stall_left = 0;
+    ready_before = 1'b1;
+    first_error_before = 1'b0;
+
+    forever begin
+      @(negedge hclk);
+
+      // Move the sampled address phase into the data phase, or cancel the held one
+      if (ready_before) begin
+        data_index = address_index;
+        stall_left = 0;
+        if (data_index >= 0) begin
+          ahb_results[data_index].sampled = 1'b1;
+          if (!ahb_items[data_index].select)
+            stall_left = ahb_items[data_index].stall;
+        end
+        address_index = next < ahb_items.size() ? next : -1;
+        if (address_index >= 0)
+          next++;
+      end else if (first_error_before && address_index >= 0 && ahb_items[address_index].cancel) begin
+        ahb_results[address_index].cancelled = 1'b1;
+        address_index = -1;
+      end
+
+      // Drive another slave's wait state and this cycle's address phase
+      other_ready = !(data_index >= 0 && !ahb_items[data_index].select && stall_left > 0);
+      if (!other_ready)
+        stall_left--;
+      if (address_index >= 0)
+        ahb_offer(ahb_items[address_index].select, ahb_items[address_index].trans, ahb_items[address_index].write,
+                  ahb_items[address_index].address, ahb_items[address_index].size, ahb_items[address_index].data);
+      else
+        ahb_idle();
+
+      // Record the response; the data phase ends at the next edge when HREADY is high
+      ready_now = data_phase_ours ? ahb_readyout === 1'b1 : other_ready;
+      if (data_index >= 0 && data_phase_ours && ahb_resp === 1'b1)
+        ahb_results[data_index].error = 1'b1;
+      if (data_index >= 0 && ready_now)
+        ahb_results[data_index].read_data = ahb_rdata;
+      first_error_before = data_phase_ours && !ready_now && ahb_resp === 1'b1;
+      ready_before = ready_now;
+      if (address_index < 0 && next >= ahb_items.size() && (data_index < 0 || ready_now))
+        break;
+    end
+    ahb_items.delete();
+  endtask
+
+  // One transfer: address phase, then data phase; read data is sampled in its last cycle
+  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
+                              input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10, input bit select = 1'b1);
+    ahb_items.push_back(ahb_item(write, address, data, size, trans, select));
+    ahb_run();
+    read_data = ahb_results[0].read_data;
+    ahb_last_error = ahb_results[0].error;
   endtask
 
   task automatic ahb_write_word(bit [11:0] address, bit [31:0] data);
@@ -685,20 +821,22 @@
   // Write then read in the next cycle: the read's address phase is the write's data phase
   task automatic ahb_write_then_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                      output bit [31:0] read_data);
+    ahb_items.push_back(ahb_item(1'b1, write_address, data));
+    ahb_items.push_back(ahb_item(1'b0, read_address));
+    ahb_run();
+    read_data = ahb_results[1].read_data;
+  endtask
+
+  // An address phase offered for one cycle while another slave holds HREADY low, then withdrawn
+  task automatic stalled_offer(bit write, bit [11:0] address, bit [31:0] data);
     @(negedge hclk);
-    ahb_sel = 1'b1;
-    ahb_trans = 2'b10;
-    ahb_write = 1'b1;
-    ahb_addr = write_address;
-    ahb_size = 3'd2;
-    @(negedge hclk);
-    ahb_wdata = data;
-    ahb_write = 1'b0;
-    ahb_addr = read_address;
+    if (data_phase_ours)
+      fail("bench: stalled offer in a data phase of the slave");
+    other_ready = 1'b0;
+    ahb_offer(1'b1, 2'b10, write, address, 3'd2, data);
     @(negedge hclk);
+    other_ready = 1'b1;
     ahb_idle();
-    ahb_wdata = random32();
-    read_data = ahb_rdata;
   endtask
 
   task automatic read_status(output bit [31:0] status);
@@ -767,13 +905,9 @@
     repeat (hold) @(negedge hclk);
     ahb_reset_n = 1'b1;
     if (write_at_release) begin
-      ahb_sel = 1'b1;
-      ahb_trans = 2'b10;
-      ahb_write = 1'b1;
-      ahb_addr = CTRL_ADDRESS;
+      ahb_offer(1'b1, 2'b10, 1'b1, CTRL_ADDRESS, 3'd2, data);
       @(negedge hclk);
       ahb_idle();
-      ahb_wdata = data;
     end
   endtask
 
@@ -784,10 +918,7 @@
     ahb_idle();
     repeat (hold) @(negedge hclk);
     ahb_reset_n = 1'b1;
-    ahb_sel = 1'b1;
-    ahb_trans = 2'b10;
-    ahb_write = 1'b0;
-    ahb_addr = address;
+    ahb_offer(1'b1, 2'b10, 1'b0, address, 3'd2, random32());
     @(negedge hclk);
     ahb_idle();
     read_data = ahb_rdata;
@@ -1006,7 +1137,7 @@
     start_up(4'hF);
     worst = 0;
     ahb_read_word(ID_ADDRESS, id);
-    idle_latency = id == ID_BASE + 8 ? 21 : 29;
+    idle_latency = id[7:0] == 8 ? 21 : 29;
 
     // Idle vectors without conflicts, one LOADER at a time
     for (int n = 0; n < 4; n++) begin
@@ -1468,8 +1599,8 @@
     note("reset values");
     ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL");
     ahb_read_word(ID_ADDRESS, id);
-    if (id !== ID_BASE + 4 && id !== ID_BASE + 8)
-      fail($sformatf("ID 0x%08h, expected 0x474C0004 or 0x474C0008", id));
+    if (id !== glu_ref_csr::id_value(lanes))
+      fail($sformatf("ID 0x%08h, expected 0x%08h", id, glu_ref_csr::id_value(lanes)));
     note($sformatf("ID 0x%08h", id));
     wait_not_busy(5'h1F, "after the first fills");
     ahb_read_word(STATUS_ADDRESS, data);
@@ -1477,7 +1608,7 @@
       fail($sformatf("STATUS 0x%08h when idle and synced", data));
     check_counters("reset values");
 
-    // CTRL: only bits 3:0, every size a full word, read right after write
+    // CTRL: only bits 3:0, word size only, read right after write
     note("CTRL writes");
     for (int n = 0; n < 4; n++)
       must_not_accept[n] = 1'b0;
@@ -1489,9 +1620,14 @@
       fail("STATUS SYNCED set right after CTRL changed");
     wait_synced("CTRL 0x5");
     ahb_transfer(1'b1, CTRL_ADDRESS, 32'hA, data, 3'd0);
-    ahb_expect(CTRL_ADDRESS, 32'hA, "CTRL after a byte-size write");
-    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h3, data, 3'd1);
-    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a halfword-size write");
+    if (!ahb_last_error)
+      fail("byte-size write of CTRL got OKAY");
+    ahb_expect(CTRL_ADDRESS, 32'h5, "CTRL after a byte-size write");
+    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hA, data, 3'd1);
+    if (!ahb_last_error)
+      fail("halfword-size write of CTRL got OKAY");
+    ahb_expect(CTRL_ADDRESS, 32'h5, "CTRL after a halfword-size write");
+    ahb_write_word(CTRL_ADDRESS, 32'h3);
 
     // Transfers that must not write
     note("idle, busy, unselected and stalled transfers");
@@ -1501,9 +1637,7 @@
     ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a BUSY transfer");
     ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b10, 1'b0);
     ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after an unselected transfer");
-    ahb_ready = 1'b0;
-    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b10);
-    ahb_ready = 1'b1;
+    stalled_offer(1'b1, CTRL_ADDRESS, 32'hC);
     ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a transfer with HREADY low");
     ahb_transfer(1'b1, CTRL_ADDRESS, 32'h9, data, 3'd2, 2'b11);
     ahb_expect(CTRL_ADDRESS, 32'h9, "CTRL after a SEQ transfer");
@@ -1652,12 +1786,395 @@
     check_counters("random mix");
   endtask
 
+  // One transfer with its expected response
+  task automatic ahb_check(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, bit answered, string what,
+                           output bit [31:0] read_data);
+    ahb_transfer(write, address, data, read_data, size);
+    if (ahb_last_error !== answered)
+      fail($sformatf("%s: %s, expected %s", what, ahb_last_error ? "ERROR" : "OKAY", answered ? "ERROR" : "OKAY"));
+  endtask
+
+  // Check one transfer of the last sequence
+  function automatic void expect_result(int index, bit sampled, bit answered, string what);
+    if (ahb_results[index].sampled !== sampled)
+      fail($sformatf("%s: %s, expected it %s", what, ahb_results[index].sampled ? "sampled" : "not sampled",
+                     sampled ? "sampled" : "cancelled"));
+    else if (sampled && ahb_results[index].error !== answered)
+      fail($sformatf("%s: %s, expected %s", what, ahb_results[index].error ? "ERROR" : "OKAY",
+                     answered ? "ERROR" : "OKAY"));
+  endfunction
+
+  function automatic bit [31:0] new_ctrl(bit [3:0] old_value);
+    bit [31:0] value;
+    value = random32();
+    value[3:0] = ~old_value;
+    return value;
+  endfunction
+
+  task automatic read_ctrl(output bit [3:0] value);
+    bit [31:0] data;
+    ahb_read_word(CTRL_ADDRESS, data);
+    value = data[3:0];
+  endtask
+
+  // Word reads and writes of every register and of unmapped words, some of which alias a register in their low bits
+  task automatic error_map(bit [31:0] id);
+    int words [25] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 32, 64, 128, 256, 512, 516, 1020, 1023};
+    bit [3:0] ctrl_value;
+    bit [31:0] value;
+    bit [31:0] data;
+    bit [11:0] address;
+    read_ctrl(ctrl_value);
+    foreach (words[i]) begin
+      address = {10'(words[i]), 2'b00};
+      value = new_ctrl(ctrl_value);
+      ahb_check(1'b1, address, value, 3'd2, words[i] != 0, $sformatf("word write to 0x%03h", address), data);
+      if (words[i] == 0)
+        ctrl_value = value[3:0];
+      ahb_check(1'b0, address, '0, 3'd2, words[i] > 4, $sformatf("word read of 0x%03h", address), data);
+      if ((words[i] > 4 && data !== 0) || (words[i] == 0 && data !== {28'd0, ctrl_value}) ||
+          (words[i] == 4 && data !== id))
+        fail($sformatf("word read of 0x%03h: 0x%08h", address, data));
+      ahb_expect(CTRL_ADDRESS, {28'd0, ctrl_value}, $sformatf("CTRL after transfers to 0x%03h", address));
+    end
+
+    // Address bits 1:0 are not decoded
+    value = new_ctrl(ctrl_value);
+    ahb_check(1'b1, CTRL_ADDRESS | 12'h3, value, 3'd2, 1'b0, "word write to 0x003", data);
+    ctrl_value = value[3:0];
+    ahb_check(1'b0, ID_ADDRESS | 12'h2, '0, 3'd2, 1'b0, "word read of 0x012", data);
+    if (data !== id)
+      fail($sformatf("word read of 0x012: 0x%08h, expected ID", data));
+    ahb_check(1'b0, 12'h015, '0, 3'd2, 1'b1, "word read of 0x015", data);
+    ahb_expect(CTRL_ADDRESS | 12'h1, {28'd0, ctrl_value}, "CTRL at 0x001");
+  endtask
+
+  // Every HSIZE against CTRL, the read-only STATUS and ID, and an unmapped word
+  task automatic error_sizes(bit [31:0] id);
+    bit [3:0] ctrl_value;
+    bit [31:0] value;
+    bit [31:0] data;
+    bit answered;
+    for (int size = 0; size < 8; size++) begin
+      answered = size != 2;
+      read_ctrl(ctrl_value);
+      value = new_ctrl(ctrl_value);
+      ahb_check(1'b1, CTRL_ADDRESS, value, 3'(size), answered, $sformatf("size %0d write to CTRL", size), data);
+      if (!answered)
+        ctrl_value = value[3:0];
+      ahb_check(1'b0, CTRL_ADDRESS, '0, 3'(size), answered, $sformatf("size %0d read of CTRL", size), data);
+      if (data !== (answered ? 32'h0 : {28'd0, ctrl_value}))
+        fail($sformatf("size %0d read of CTRL: 0x%08h", size, data));
+      ahb_check(1'b1, ID_ADDRESS, value, 3'(size), 1'b1, $sformatf("size %0d write to ID", size), data);
+      ahb_check(1'b0, ID_ADDRESS, '0, 3'(size), answered, $sformatf("size %0d read of ID", size), data);
+      if (data !== (answered ? 32'h0 : id))
+        fail($sformatf("size %0d read of ID: 0x%08h", size, data));
+      ahb_check(1'b1, STATUS_ADDRESS, value, 3'(size), 1'b1, $sformatf("size %0d write to STATUS", size), data);
+      ahb_check(1'b0, STATUS_ADDRESS, '0, 3'(size), answered, $sformatf("size %0d read of STATUS", size), data);
+      if (answered && data !== 0)
+        fail($sformatf("size %0d read of STATUS: 0x%08h, expected 0", size, data));
+      ahb_check(1'b1, 12'h3FC, value, 3'(size), 1'b1, $sformatf("size %0d write to 0x3FC", size), data);
+      ahb_check(1'b0, 12'h3FC, '0, 3'(size), 1'b1, $sformatf("size %0d read of 0x3FC", size), data);
+      ahb_expect(CTRL_ADDRESS, {28'd0, ctrl_value}, $sformatf("CTRL after size %0d transfers", size));
+    end
+  endtask
+
+  // The transfer offered in the first ERROR cycle is kept or cancelled in the second
+  task automatic error_back_to_back(bit [31:0] id);
+    bit [3:0] ctrl_value;
+    bit [31:0] value;
+    read_ctrl(ctrl_value);
+
+    // Same register: a word read of CTRL right after an answered byte write reads the old value
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd0));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "byte write of CTRL");
+    expect_result(1, 1'b1, 1'b0, "word read of CTRL kept after it");
+    if (ahb_results[1].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL read after an answered byte write: 0x%08h, expected 0x%0h", ahb_results[1].read_data, ctrl_value));
+
+    // Same register: a word write kept after an answered halfword write, and a read right after it
+    value = new_ctrl(ctrl_value);
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(value[3:0]), 3'd1));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, value));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "halfword write of CTRL");
+    expect_result(1, 1'b1, 1'b0, "word write of CTRL kept after it");
+    expect_result(2, 1'b1, 1'b0, "word read of CTRL after both");
+    ctrl_value = value[3:0];
+    if (ahb_results[2].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL after a word write kept after an ERROR: 0x%08h, expected 0x%0h", ahb_results[2].read_data,
+                     ctrl_value));
+
+    // Same register: a read of ID kept after an answered write of ID
+    ahb_items.push_back(ahb_item(1'b1, ID_ADDRESS, random32()));
+    ahb_items.push_back(ahb_item(1'b0, ID_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "word write of ID");
+    expect_result(1, 1'b1, 1'b0, "word read of ID kept after it");
+    if (ahb_results[1].read_data !== id)
+      fail($sformatf("ID read after an answered write of ID: 0x%08h", ahb_results[1].read_data));
+
+    // Another register: a CTRL write kept after an unmapped read, a TILES read after a STATUS write
+    value = new_ctrl(ctrl_value);
+    ahb_items.push_back(ahb_item(1'b0, 12'hFFC));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, value));
+    ahb_items.push_back(ahb_item(1'b1, STATUS_ADDRESS, random32()));
+    ahb_items.push_back(ahb_item(1'b0, TILES_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "word read of 0xFFC");
+    expect_result(1, 1'b1, 1'b0, "word write of CTRL kept after it");
+    expect_result(2, 1'b1, 1'b1, "word write of STATUS right after");
+    expect_result(3, 1'b1, 1'b0, "word read of TILES kept after it");
+    ctrl_value = value[3:0];
+    ahb_expect(CTRL_ADDRESS, {28'd0, ctrl_value}, "CTRL written after an unmapped read");
+
+    // Two ERROR responses back to back, then a read kept in the second one's last cycle
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS, '0, 3'd0));
+    ahb_items.push_back(ahb_item(1'b1, FILLS_ADDRESS, random32()));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd3));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "byte read of CTRL");
+    expect_result(1, 1'b1, 1'b1, "word write of FILLS kept after it");
+    expect_result(2, 1'b1, 1'b1, "size 3 write of CTRL kept after that");
+    expect_result(3, 1'b1, 1'b0, "word read of CTRL after three ERROR responses");
+    if (ahb_results[3].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL after three ERROR responses: 0x%08h, expected 0x%0h", ahb_results[3].read_data, ctrl_value));
+
+    // An answered write in the data phase of a served one
+    value = new_ctrl(ctrl_value);
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, value));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(value[3:0]), 3'd0));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b0, "word write of CTRL");
+    expect_result(1, 1'b1, 1'b1, "byte write of CTRL right after it");
+    expect_result(2, 1'b1, 1'b0, "word read of CTRL kept after that");
+    ctrl_value = value[3:0];
+    if (ahb_results[2].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL after a word write and an answered byte write: 0x%08h, expected 0x%0h",
+                     ahb_results[2].read_data, ctrl_value));
+
+    // A SEQ transfer kept after an answered one
+    value = new_ctrl(ctrl_value);
+    ahb_items.push_back(ahb_item(1'b1, 12'h7F0, random32()));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, value, 3'd2, 2'b11));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "word write of 0x7F0");
+    expect_result(1, 1'b1, 1'b0, "SEQ write of CTRL kept after it");
+    ctrl_value = value[3:0];
+    ahb_expect(CTRL_ADDRESS, {28'd0, ctrl_value}, "CTRL after a SEQ write kept after an ERROR");
+
+    // Cancelled: the word write offered in the first ERROR cycle must not be taken
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd0));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd2, 2'b10, 1'b1, 1'b1));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "byte write of CTRL");
+    expect_result(1, 1'b0, 1'b0, "word write of CTRL cancelled after it");
+    expect_result(2, 1'b1, 1'b0, "word read of CTRL after the cancelled write");
+    if (ahb_results[2].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL after a cancelled write: 0x%08h, expected 0x%0h", ahb_results[2].read_data, ctrl_value));
+
+    // Cancelled after two ERROR responses, then an answered read
+    ahb_items.push_back(ahb_item(1'b0, ID_ADDRESS, '0, 3'd0));
+    ahb_items.push_back(ahb_item(1'b1, ID_ADDRESS, random32()));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS, '0, 3'd2, 2'b10, 1'b1, 1'b1));
+    ahb_items.push_back(ahb_item(1'b0, 12'h020));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b1, "byte read of ID");
+    expect_result(1, 1'b1, 1'b1, "word write of ID kept after it");
+    expect_result(2, 1'b0, 1'b0, "word read of CTRL cancelled after that");
+    expect_result(3, 1'b1, 1'b1, "word read of 0x020 after the cancelled read");
+    ahb_expect(CTRL_ADDRESS, {28'd0, ctrl_value}, "CTRL after the cancelled transfers");
+  endtask
+
+  // Another slave holds HREADY low before and after ERROR responses; its own transfers carry CTRL's address
+  task automatic error_other_slave();
+    bit [3:0] ctrl_value;
+    bit [31:0] value;
+    read_ctrl(ctrl_value);
+    value = new_ctrl(ctrl_value);
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd2, 2'b10, 1'b0, 1'b0, 3));
+    ahb_items.push_back(ahb_item(1'b1, ID_ADDRESS, random32()));
+    ahb_items.push_back(ahb_item(1'b0, STATUS_ADDRESS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 2));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd0));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, new_ctrl(ctrl_value), 3'd2, 2'b10, 1'b0, 1'b0, 1));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 4));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, value));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS, '0, 3'd2, 2'b10, 1'b0, 1'b0, 2));
+    ahb_items.push_back(ahb_item(1'b0, 12'h3FC));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b0, "write to another slave");
+    expect_result(1, 1'b1, 1'b1, "word write of ID held behind its wait states");
+    expect_result(2, 1'b1, 1'b0, "read from another slave kept after the ERROR");
+    expect_result(3, 1'b1, 1'b1, "byte write of CTRL held behind its wait states");
+    expect_result(4, 1'b1, 1'b0, "write to another slave kept after the ERROR");
+    expect_result(5, 1'b1, 1'b0, "word read of CTRL after it");
+    expect_result(6, 1'b1, 1'b0, "read from another slave");
+    expect_result(7, 1'b1, 1'b0, "word write of CTRL held behind its wait states");
+    expect_result(8, 1'b1, 1'b0, "read from another slave in the write's data phase");
+    expect_result(9, 1'b1, 1'b1, "word read of 0x3FC held behind its wait states");
+    if (ahb_results[5].read_data !== {28'd0, ctrl_value})
+      fail($sformatf("CTRL beside another slave's transfers: 0x%08h, expected 0x%0h", ahb_results[5].read_data,
+                     ctrl_value));
+    ahb_expect(CTRL_ADDRESS, {28'd0, value[3:0]}, "CTRL written between another slave's transfers");
+  endtask
+
+  // Fabric reset in the first or second ERROR cycle, held for some cycles, and a transfer in the first cycle after it
+  task automatic error_reset(int error_cycle, int hold, bit next_answered);
+    bit [31:0] data;
+    string what;
+    what = $sformatf("fabric reset of %0d cycles in ERROR cycle %0d", hold, error_cycle);
+    ahb_write_word(CTRL_ADDRESS, 32'h6);
+    @(negedge hclk);
+    ahb_offer(1'b1, 2'b10, 1'b1, error_cycle == 1 ? CTRL_ADDRESS : 12'h800, error_cycle == 1 ? 3'd0 : 3'd2, 32'h9);
+    @(negedge hclk);
+    if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1)
+      fail($sformatf("%s: no first ERROR cycle", what));
+
+    // The master offers its next transfer before it sees the response
+    ahb_offer(1'b1, 2'b10, 1'b1, CTRL_ADDRESS, next_answered ? 3'd1 : 3'd2, 32'hF);
+    if (error_cycle == 2) begin
+      @(negedge hclk);
+      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1)
+        fail($sformatf("%s: no second ERROR cycle", what));
+    end
+    ahb_reset_n = 1'b0;
+    @(negedge hclk);
+    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
+      fail($sformatf("%s: HREADYOUT %b HRESP %b after the reset edge, expected 1 and 0", what, ahb_readyout, ahb_resp));
+    ahb_idle();
+    repeat (hold - 1)
+      @(negedge hclk);
+    ahb_reset_n = 1'b1;
+    ahb_offer(1'b1, 2'b10, 1'b0, CTRL_ADDRESS, 3'd2, random32());
+    @(negedge hclk);
+    ahb_idle();
+    if (ahb_rdata !== 0 || ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
+      fail($sformatf("%s: CTRL read in the first cycle after it: 0x%08h HREADYOUT %b HRESP %b, expected 0, 1 and 0", what,
+                     ahb_rdata, ahb_readyout, ahb_resp));
+    ahb_check(1'b0, 12'h3FC, '0, 3'd2, 1'b1, {what, ", unmapped read after it"}, data);
+    ahb_expect(CTRL_ADDRESS, 32'h0, {"CTRL after a ", what});
+  endtask
+
+  // Wait until the LOADERs in the mask have each sent count more tiles
+  task automatic wait_tiles_of(bit [3:0] loaders, int count, string what);
+    longint base [4];
+    longint start;
+    bit short;
+    for (int n = 0; n < 4; n++)
+      base[n] = tiles_out[n];
+    start = cycle;
+    do begin
+      @(posedge clk);
+      short = 0;
+      for (int n = 0; n < 4; n++)
+        if (loaders[n] && tiles_out[n] < base[n] + count)
+          short = 1;
+      if (cycle - start > 3000) begin
+        fail($sformatf("%s: fewer than %0d tiles from loaders 0x%0h", what, count, loaders));
+        return;
+      end
+    end while (short);
+  endtask
+
+  // Answered CTRL writes while a new CTRL value crosses and while the copy is synced
+  task automatic error_during_handshake();
+    bit [31:0] status;
+    for (int n = 0; n < 4; n++) begin
+      credit_mode[n] = CREDIT_PROMPT;
+      traffic_style[n] = STYLE_RANDOM;
+    end
+    configure(4'h5);
+    wait_tiles_of(4'h5, 2, "CTRL 0x5");
+
+    // A new value, and a byte write of its complement in its data phase
+    must_not_accept[1] = 1'b0;
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, 32'h3));
+    ahb_items.push_back(ahb_item(1'b1, CTRL_ADDRESS, 32'hC, 3'd0));
+    ahb_items.push_back(ahb_item(1'b0, CTRL_ADDRESS));
+    ahb_run();
+    expect_result(0, 1'b1, 1'b0, "word write of CTRL 0x3");
+    expect_result(1, 1'b1, 1'b1, "byte write of CTRL 0xC in its data phase");
+    expect_result(2, 1'b1, 1'b0, "word read of CTRL kept after it");
+    if (ahb_results[2].read_data !== 32'h3)
+      fail($sformatf("CTRL 0x%08h after an answered byte write in a handshake, expected 0x3", ahb_results[2].read_data));
+    wait_synced("CTRL 0x3 after an answered byte write");
+    wait_cycles(4);
+    must_not_accept[2] = 1'b1;
+    note("CTRL 0x3 reached the core, 0xC did not");
+    wait_tiles_of(4'h3, 2, "CTRL 0x3");
+
+    // Answered writes of CTRL and of read-only registers leave SYNCED set
+    for (int size = 0; size < 8; size++) begin
+      ahb_items.push_back(ahb_item(1'b1, size == 2 ? ID_ADDRESS : CTRL_ADDRESS, 32'hC, 3'(size)));
+      ahb_items.push_back(ahb_item(1'b0, STATUS_ADDRESS));
+      ahb_run();
+      expect_result(0, 1'b1, 1'b1, $sformatf("size %0d write of 0xC", size));
+      expect_result(1, 1'b1, 1'b0, "STATUS read kept after it");
+      if (ahb_results[1].read_data[8] !== 1'b1)
+        fail($sformatf("STATUS SYNCED clear after an answered size %0d write", size));
+    end
+    for (int poll = 0; poll < 40; poll++) begin
+      read_status(status);
+      if (status[8] !== 1'b1)
+        fail("STATUS SYNCED clear after answered CTRL writes");
+    end
+    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after answered writes of 0xC");
+    wait_tiles_of(4'h3, 2, "CTRL 0x3 after answered writes");
+
+    withdraw(2);
+    withdraw(3);
+    stop_traffic();
+    drain("answered CTRL writes");
+    configure(4'hF);
+  endtask
+
+  // ERROR responses of the AHB-Lite slave
+  task automatic test_ahb_errors();
+    bit [31:0] id;
+    start_up(4'h0);
+
+    // No vector is offered while CTRL takes random values
+    for (int n = 0; n < 4; n++)
+      must_not_accept[n] = 1'b0;
+    ahb_read_word(ID_ADDRESS, id);
+    if (id !== glu_ref_csr::id_value(lanes))
+      fail($sformatf("ID 0x%08h, expected 0x%08h", id, glu_ref_csr::id_value(lanes)));
+
+    note("register map");
+    error_map(id);
+    note("every HSIZE");
+    error_sizes(id);
+    note("transfers after an ERROR response");
+    error_back_to_back(id);
+    note("wait states of another slave around ERROR responses");
+    error_other_slave();
+    note("fabric reset in an ERROR cycle");
+    error_reset(1, 1, 1'b0);
+    error_reset(1, 3, 1'b1);
+    error_reset(2, 1, 1'b1);
+    error_reset(2, 2, 1'b0);
+    note("answered CTRL writes beside the CTRL handshake");
+    error_during_handshake();
+    note($sformatf("%0d transfers served, %0d answered with ERROR", csr_model.served, csr_model.answered));
+    check_counters("ERROR responses");
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection
 
   initial begin
     int seed;
     model = new();
+    if ($value$plusargs("lanes=%d", lanes))
+      $display("LANES %0d", lanes);
+    csr_model = new(lanes);
     reset_release_at = 12;
     for (int n = 0; n < 4; n++) begin
       idx_row[n] = '0;
@@ -1695,6 +2212,7 @@
       "csr":          test_csr();
       "order":        test_order();
       "random_mix":   test_random_mix();
+      "ahb_errors":   test_ahb_errors();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/glu_xcheck_tb.sv b/tb/glu_xcheck_tb.sv
--- a/tb/glu_xcheck_tb.sv
+++ b/tb/glu_xcheck_tb.sv
@@ -59,13 +59,16 @@
   logic [1:0]   ahb_trans;
   logic [2:0]   ahb_size;
   logic [31:0]  ahb_wdata;
-  logic         ahb_ready;
+  wire          ahb_ready;
   logic         ahb_readyout;
   logic         ahb_resp;
   logic [31:0]  ahb_rdata;
 
   glu dut (.*);
 
+  // The slave is alone on the bus, so HREADY is its HREADYOUT
+  assign ahb_ready = ahb_readyout;
+
   // Clocks
   initial begin
     clk = 1'b0;
@@ -89,6 +92,8 @@
   int  errors;
   bit  checking;
   int  checked;
+  bit  fabric_checking;
+  int  fabric_checked;
 
   // Check the control outputs on every falling core edge once reset has acted
   always @(negedge clk) begin
@@ -106,32 +111,54 @@
     end
   end
 
-  // Read one register and check its data phase
-  task automatic read_register(input logic [11:0] addr, input string name);
+  // Check the response of the slave on every falling fabric edge from the first edge of the fabric reset
+  always @(negedge hclk) begin
+    if (fabric_checking) begin
+      fabric_checked++;
+      if ($isunknown({ahb_readyout, ahb_resp})) begin
+        errors++;
+        if (errors <= 10)
+          $display("XCHECK: unknown response at %0t: readyout %b resp %b", $time, ahb_readyout, ahb_resp);
+      end
+    end
+  end
+
+  // One transfer with unknown write data; check every cycle of its data phase
+  task automatic access(input logic [11:0] addr, input logic write, input logic [2:0] size, input string name);
+    int cycles;
     @(posedge hclk);
     #0.2;
     ahb_sel   = 1'b1;
     ahb_trans = 2'b10;
-    ahb_write = 1'b0;
+    ahb_write = write;
     ahb_addr  = addr;
+    ahb_size  = size;
     @(posedge hclk);
     #0.2;
     ahb_sel   = 1'b0;
     ahb_trans = 2'b00;
+    ahb_write = 1'b0;
     ahb_addr  = 'x;
-    @(negedge hclk);
-    if ($isunknown(ahb_rdata)) begin
-      errors++;
-      $display("XCHECK: ahb_rdata unknown after a read of %s: %h", name, ahb_rdata);
-    end else begin
-      $display("XCHECK: read %s = %h", name, ahb_rdata);
-    end
+    ahb_size  = 3'b010;
+    cycles    = 0;
+    do begin
+      @(negedge hclk);
+      cycles++;
+      if ($isunknown({ahb_readyout, ahb_resp, ahb_rdata})) begin
+        errors++;
+        $display("XCHECK: unknown data phase of %s: readyout %b resp %b rdata %h", name, ahb_readyout, ahb_resp,
+                 ahb_rdata);
+      end
+    end while (ahb_readyout !== 1'b1 && cycles < 4);
+    $display("XCHECK: %s: %0d cycles, resp %b, rdata %h", name, cycles, ahb_resp, ahb_rdata);
   endtask
 
   initial begin
-    errors   = 0;
-    checking = 1'b0;
-    checked  = 0;
+    errors          = 0;
+    checking        = 1'b0;
+    checked         = 0;
+    fabric_checking = 1'b0;
+    fabric_checked  = 0;
 
     // Hold both resets with every strobe low and all data unknown
     rst_n          = 1'b0;
@@ -165,11 +192,12 @@
     ahb_trans      = 2'b00;
     ahb_size       = 3'b010;
     ahb_wdata      = 'x;
-    ahb_ready      = 1'b1;
     $timeformat(-9, 1, " ns", 0);
     $display("XCHECK: resets asserted from an unknown start, every CTRL enable clear");
 
-    repeat (4) @(posedge hclk);
+    @(posedge hclk);
+    fabric_checking = 1'b1;
+    repeat (3) @(posedge hclk);
     #0.2;
     ahb_reset_n = 1'b1;
     repeat (RESET_CYCLES) @(posedge clk);
@@ -188,17 +216,25 @@
       end
       begin
         repeat (40) @(posedge hclk);
-        read_register(12'h004, "STATUS");
-        read_register(12'h008, "TILES");
-        read_register(12'h00C, "FILLS");
-        read_register(12'h000, "CTRL");
-        read_register(12'h010, "ID");
+        access(12'h004, 1'b0, 3'b010, "read of STATUS");
+        access(12'h008, 1'b0, 3'b010, "read of TILES");
+        access(12'h00C, 1'b0, 3'b010, "read of FILLS");
+        access(12'h000, 1'b0, 3'b010, "read of CTRL");
+        access(12'h010, 1'b0, 3'b010, "read of ID");
+
+        // Answered transfers, then CTRL again: an answered write of unknown data must leave it known
+        access(12'h014, 1'b0, 3'b010, "read of 0x014");
+        access(12'h000, 1'b1, 3'b000, "byte write of CTRL");
+        access(12'h010, 1'b1, 3'b010, "write of ID");
+        access(12'h010, 1'b0, 3'b001, "halfword read of ID");
+        access(12'h000, 1'b0, 3'b010, "read of CTRL");
       end
     join
     checking = 1'b0;
+    fabric_checking = 1'b0;
 
-    $display("XCHECK: %0d cycles checked, %0d unknown", checked, errors);
-    if (errors == 0 && checked >= CHECK_CYCLES) begin
+    $display("XCHECK: %0d cycles checked, %0d fabric cycles checked, %0d unknown", checked, fabric_checked, errors);
+    if (errors == 0 && checked >= CHECK_CYCLES && fabric_checked > 0) begin
       $display("XCHECK PASS");
     end else begin
       $error("control outputs unknown or not checked");
