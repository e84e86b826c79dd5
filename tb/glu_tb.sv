// GLU top-level testbench

`timescale 1ns/1ps

module glu_tb;

  import glu_ref_pkg::*;

  // CSR map
  localparam bit [11:0] CTRL_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] TILES_ADDRESS = 12'h008;
  localparam bit [11:0] FILLS_ADDRESS = 12'h00C;
  localparam bit [11:0] ID_ADDRESS = 12'h010;
  localparam bit [31:0] ID_BASE = 32'h474C_0000;

  // Traffic styles
  localparam int STYLE_NONE = 0;
  localparam int STYLE_WORKLOAD = 1;
  localparam int STYLE_PEAK = 2;
  localparam int STYLE_RANDOM = 3;
  localparam int STYLE_ONE_ROW = 4;

  // Tensor-core credit behaviour
  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_LATE = 1;
  localparam int CREDIT_HOLD = 2;

  // Rows 0 to 255 (addresses 0 to 15 of every bank) are kept for directed fills
  localparam int DIRECTED_ROWS = 256;

  // Vectors of rows one index bit apart, per LOADER
  localparam int NEAR_VECTORS = 256;

  // Length of the random mix
  localparam int MIX_CYCLES = 6000;

  // TILES is read back once bit 17 is set
  localparam longint COUNT_TILES = 64'h2_0000 + 256;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real WATCHDOG_NS = 60000.0;

  typedef struct {
    bit [191:0] row;
    bit         transpose;
    longint     not_before;
  } request_t;

  typedef struct {
    longint     cycle;
    bit [9:0]   address;
    bit [511:0] data;
  } fill_t;

  typedef struct {
    longint     cycle;
    bit [9:0]   address;
    bit [511:0] data;
    bit         lost;
  } driven_fill_t;

  // Clocks and resets
  real  period_ns = 1.0667;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_reset_n = 1'b0;
  logic test_mode = 1'b0;

  // Design ports
  logic [3:0]   idx_valid = '0;
  logic [3:0]   idx_transpose = '0;
  wire  [3:0]   idx_ready;
  logic [191:0] idx_row [4];
  wire  [3:0]   tile_valid;
  wire  [1:0]   tile_beat [4];
  wire  [511:0] tile_data [4];
  logic [3:0]   tile_credit = '0;
  logic         l1_valid = 1'b0;
  logic [9:0]   l1_addr = '0;
  logic [511:0] l1_data = '0;
  logic [543:0] tex_in = '0;
  wire  [543:0] tex_out;
  logic         ahb_sel = 1'b0;
  logic         ahb_write = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  wire  [22:0]  scan_out;

  glu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_reset_n    (ahb_reset_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (23'd0),
    .scan_out       (scan_out),
    .idx0_valid     (idx_valid[0]),
    .idx0_transpose (idx_transpose[0]),
    .idx0_ready     (idx_ready[0]),
    .idx0_row       (idx_row[0]),
    .idx1_valid     (idx_valid[1]),
    .idx1_transpose (idx_transpose[1]),
    .idx1_ready     (idx_ready[1]),
    .idx1_row       (idx_row[1]),
    .idx2_valid     (idx_valid[2]),
    .idx2_transpose (idx_transpose[2]),
    .idx2_ready     (idx_ready[2]),
    .idx2_row       (idx_row[2]),
    .idx3_valid     (idx_valid[3]),
    .idx3_transpose (idx_transpose[3]),
    .idx3_ready     (idx_ready[3]),
    .idx3_row       (idx_row[3]),
    .tile0_valid    (tile_valid[0]),
    .tile0_beat     (tile_beat[0]),
    .tile0_data     (tile_data[0]),
    .tile0_credit   (tile_credit[0]),
    .tile1_valid    (tile_valid[1]),
    .tile1_beat     (tile_beat[1]),
    .tile1_data     (tile_data[1]),
    .tile1_credit   (tile_credit[1]),
    .tile2_valid    (tile_valid[2]),
    .tile2_beat     (tile_beat[2]),
    .tile2_data     (tile_data[2]),
    .tile2_credit   (tile_credit[2]),
    .tile3_valid    (tile_valid[3]),
    .tile3_beat     (tile_beat[3]),
    .tile3_data     (tile_data[3]),
    .tile3_credit   (tile_credit[3]),
    .l1_valid       (l1_valid),
    .l1_addr        (l1_addr),
    .l1_data        (l1_data),
    .tex_in         (tex_in),
    .tex_out        (tex_out),
    .ahb_sel        (ahb_sel),
    .ahb_write      (ahb_write),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata)
  );

  glu_ref_model model;

  // Run state
  string  test_name = "";
  longint cycle = 0;
  int     errors = 0;
  bit     finished = 1'b0;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Core reset bookkeeping, in core cycles (cycle 0 of a release is the first cycle rst_n is sampled high)
  longint reset_assert_at = -1;
  longint reset_release_at = -1;
  longint last_assert = 0;
  longint release_cycle = 2;
  bit     core_in_reset = 1'b1;
  bit     keep_tensor_credits = 1'b0;

  // Index ports
  request_t send_queue [4][$];
  request_t offer [4];
  bit       offering [4];
  int       traffic_style [4];
  int       traffic_low_row = 0;
  bit       must_not_accept [4];
  longint   accepted_count [4];
  longint   last_accepted [4];

  // Tile ports and tensor cores
  int       credits [4];
  int       credit_mode [4];
  int       late_min = 10;
  int       late_max = 60;
  longint   credit_due [4][$];
  longint   forced_credit [4][$];
  int       beat_next [4];
  longint   beat_start [4];
  bit [511:0] beats [4][4];
  glu_ref_vector tile_vector [4];
  longint   tiles_out [4];
  longint   tiles_since_reset = 0;
  longint   last_tile_cycle [4];
  int       latency_max = 0;
  int       latency_min = 1000000;
  bit       latency_on = 1'b1;

  // Throughput window
  longint   window_from = -1;
  longint   window_to = -1;
  longint   window_tiles = 0;

  // Fill port
  fill_t        fill_queue [$];
  driven_fill_t fill_log [$];
  longint       fills_since_reset = 0;
  longint       fills_driven = 0;

  // Pass-through
  bit [543:0] tex_history [4];
  longint     tex_checked = 0;

  // AHB state
  bit     fabric_reset_acted = 1'b0;
  bit [4:0] busy_seen = '0;

  // Time limit of the run, raised by the long TILES count
  real      watchdog_ns = WATCHDOG_NS;

  // Core checks are judged only after the first reset has acted
  longint judge_from = 6;

  // Port trace for debugging (+trace)
  bit       trace = 1'b0;
  bit [3:0] ready_seen = '0;

  // ------------------------------------------------------------------
  // Utilities

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit [511:0] random512();
    return {random128(), random128(), random128(), random128()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
    if (errors >= 20 && !finished) begin
      finished = 1'b1;
      $display("%s: too many errors", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.4f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Assert the core reset with an edge before the first clock, as at power-up
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  initial begin
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR [%0d] watchdog: %s did not finish within %0.0f ns", cycle, test_name, watchdog_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Vector generation

  function automatic bit row_in(bit [11:0] row, bit [11:0] rows [16], int count);
    for (int s = 0; s < count; s++)
      if (rows[s] == row)
        return 1;
    return 0;
  endfunction

  function automatic bit [11:0] random_row(int low);
    return 12'(low + random_below(4096 - low));
  endfunction

  // Distinct rows first, then duplicates of them, then shuffled into slots
  function automatic bit [191:0] pack_vector(bit [11:0] rows [16], int distinct);
    bit [11:0] slot [16];
    bit [11:0] swap;
    int j;
    bit [191:0] packed_row;
    for (int s = 0; s < 16; s++)
      slot[s] = s < distinct ? rows[s] : rows[random_below(distinct)];
    for (int s = 15; s > 0; s--) begin
      j = random_below(s + 1);
      swap = slot[s];
      slot[s] = slot[j];
      slot[j] = swap;
    end
    for (int s = 0; s < 16; s++)
      packed_row[12*s +: 12] = slot[s];
    return packed_row;
  endfunction

  function automatic bit [191:0] random_vector(int distinct, int low);
    bit [11:0] rows [16];
    bit [11:0] row;
    for (int s = 0; s < distinct; s++) begin
      do row = random_row(low); while (row_in(row, rows, s));
      rows[s] = row;
    end
    return pack_vector(rows, distinct);
  endfunction

  // Sixteen distinct rows in banks 4N to 4N+3 only
  function automatic bit [191:0] own_bank_vector(int loader, int low);
    bit [11:0] rows [16];
    bit [11:0] row;
    int address_low;
    address_low = low / 16;
    for (int s = 0; s < 16; s++) begin
      do row = {8'(address_low + random_below(256 - address_low)), 4'(4 * loader + random_below(4))};
      while (row_in(row, rows, s));
      rows[s] = row;
    end
    return pack_vector(rows, 16);
  endfunction

  // Sixteen distinct rows of one bank
  function automatic bit [191:0] one_bank_vector(int bank, int low);
    bit [11:0] rows [16];
    bit [11:0] row;
    for (int s = 0; s < 16; s++) begin
      do row = {8'(low / 16 + random_below(256 - low / 16)), 4'(bank)};
      while (row_in(row, rows, s));
      rows[s] = row;
    end
    return pack_vector(rows, 16);
  endfunction

  function automatic int model_distinct(bit [191:0] row);
    glu_ref_vector vector;
    vector = new();
    vector.set_row(row);
    return vector.distinct();
  endfunction

  function automatic bit [191:0] same_row_vector(bit [11:0] row);
    bit [191:0] packed_row;
    for (int s = 0; s < 16; s++)
      packed_row[12*s +: 12] = row;
    return packed_row;
  endfunction

  function automatic request_t styled_request(int loader, int style);
    request_t request;
    request.not_before = 0;
    request.transpose = random32() & 1;
    case (style)
      STYLE_WORKLOAD: request.row = random_vector(12, traffic_low_row);
      STYLE_PEAK:     request.row = own_bank_vector(loader, traffic_low_row);
      STYLE_ONE_ROW:  request.row = same_row_vector({8'(random_below(256)), 4'(4 * loader + random_below(4))});
      default:        request.row = random_vector(1 + random_below(16), traffic_low_row);
    endcase
    return request;
  endfunction

  function automatic void send(int loader, bit [191:0] row, bit transpose, longint not_before = 0);
    request_t request;
    request.row = row;
    request.transpose = transpose;
    request.not_before = not_before;
    send_queue[loader].push_back(request);
  endfunction

  // ------------------------------------------------------------------
  // Core-clock engine: every falling edge samples the outputs of the current cycle and drives its inputs

  function automatic void reset_clear();
    model.core_reset();
    for (int n = 0; n < 4; n++) begin
      beat_next[n] = 0;
      tile_vector[n] = null;
      credits[n] = 8;
      if (!keep_tensor_credits)
        credit_due[n].delete();
    end
  endfunction

  function automatic void check_pass_through();
    if (cycle >= 3) begin
      if (tex_out !== tex_history[(cycle - 2) % 4])
        fail($sformatf("tex_out %h, expected tex_in of two cycles before %h", tex_out[63:0], tex_history[(cycle - 2) % 4][63:0]));
      tex_checked++;
    end
  endfunction

  // Cycles from `first` after the last assertion of rst_n up to cycle 2 after its release
  function automatic bit in_reset_window(int first);
    return cycle >= last_assert + first && (core_in_reset || cycle <= release_cycle + 2);
  endfunction

  function automatic void check_quiet_ports();
    bit ready_quiet;
    bit tile_quiet;
    ready_quiet = cycle >= judge_from && in_reset_window(1);
    tile_quiet = cycle >= judge_from && in_reset_window(2);
    for (int n = 0; n < 4; n++) begin
      if (cycle >= judge_from && ($isunknown(idx_ready[n]) || $isunknown(tile_valid[n])))
        fail($sformatf("loader %0d: idx_ready or tile_valid unknown after reset", n));
      if (ready_quiet && idx_ready[n] !== 1'b0)
        fail($sformatf("idx%0d_ready high in core reset", n));
      if (tile_quiet && tile_valid[n] !== 1'b0)
        fail($sformatf("tile%0d_valid high in core reset", n));
      if (must_not_accept[n] && idx_ready[n] === 1'b1)
        fail($sformatf("idx%0d_ready high while loader %0d is disabled", n, n));
    end
  endfunction

  function automatic void take_beat(int n);
    int k;
    int latency;
    k = tile_beat[n];
    if (beat_next[n] == 0) begin
      if (k != 0)
        fail($sformatf("loader %0d: tile starts with beat %0d", n, k));
      if (credits[n] < 4)
        fail($sformatf("loader %0d: tile started with %0d beat credits", n, credits[n]));
      tile_vector[n] = model.oldest(n);
      if (tile_vector[n] == null) begin
        fail($sformatf("loader %0d: beat with no vector outstanding", n));
        return;
      end
      beat_start[n] = cycle;
      latency = int'(cycle - tile_vector[n].accepted);
      if (trace)
        $display("[%0d] trace: loader %0d tile of cycle %0d starts, latency %0d, %0d credits", cycle, n,
                 tile_vector[n].accepted, latency, credits[n]);
      if (latency_on) begin
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end
      if (cycle >= window_from && cycle < window_to)
        window_tiles++;
    end else if (k != beat_next[n]) begin
      fail($sformatf("loader %0d: beat %0d where beat %0d was due", n, k, beat_next[n]));
    end
    if (credits[n] < 1)
      fail($sformatf("loader %0d: beat %0d sent with no beat credit", n, k));
    credits[n]--;
    beats[n][k] = tile_data[n];

    // Schedule the tensor core's credit return
    case (credit_mode[n])
      CREDIT_PROMPT: credit_due[n].push_back(cycle + 1);
      default:       credit_due[n].push_back(cycle + late_min + random_below(late_max - late_min + 1));
    endcase

    beat_next[n] = (k + 1) % 4;
    if (k == 3) begin
      if (!model.tile(n, beats[n]))
        fail(model.last_message);
      tiles_out[n]++;
      tiles_since_reset++;
      last_tile_cycle[n] = cycle;
      tile_vector[n] = null;
    end
  endfunction

  function automatic void monitor_tiles();
    for (int n = 0; n < 4; n++) begin
      if (cycle < judge_from || in_reset_window(2))
        continue;
      if (tile_valid[n] === 1'b1)
        take_beat(n);
      else if (beat_next[n] != 0) begin
        fail($sformatf("loader %0d: beat %0d missing in the cycle after beat %0d", n, beat_next[n], beat_next[n] - 1));
        beat_next[n] = 0;
        if (model.outstanding(n) > 0)
          void'(model.expected[n].pop_front());
      end
    end
  endfunction

  function automatic void commit_fills();
    driven_fill_t entry;
    while (fill_log.size() > 0 && fill_log[0].cycle <= cycle - 2) begin
      entry = fill_log.pop_front();
      if (entry.lost || entry.cycle == last_assert || entry.cycle + 1 == last_assert)
        continue;
      model.fill(entry.cycle, entry.address, entry.data);
      if (entry.cycle > release_cycle)
        fills_since_reset++;
    end
  endfunction

  function automatic void drive_vectors();
    for (int n = 0; n < 4; n++) begin
      if (!offering[n] && traffic_style[n] != STYLE_NONE && send_queue[n].size() < 2)
        send_queue[n].push_back(styled_request(n, traffic_style[n]));
      if (!offering[n] && send_queue[n].size() > 0 && send_queue[n][0].not_before <= cycle) begin
        offer[n] = send_queue[n].pop_front();
        offering[n] = 1'b1;
      end
      idx_valid[n] = offering[n];
      idx_row[n] = offering[n] ? offer[n].row : {random32(), random32(), random32(), random32(), random32(), random32()};
      idx_transpose[n] = offering[n] ? offer[n].transpose : random32() & 1;

      if (trace && idx_ready[n] !== ready_seen[n])
        $display("[%0d] trace: idx%0d_ready %b", cycle, n, idx_ready[n]);
      ready_seen[n] = idx_ready[n];

      // Handshake of this cycle: ready is a registered output
      if (offering[n] && idx_ready[n] === 1'b1) begin
        if (trace)
          $display("[%0d] trace: loader %0d accepts a vector of %0d rows", cycle, n, model_distinct(offer[n].row));
        model.accept(n, cycle, offer[n].transpose, offer[n].row);
        accepted_count[n]++;
        last_accepted[n] = cycle;
        offering[n] = 1'b0;
      end
    end
  endfunction

  function automatic void drive_fill();
    fill_t entry;
    driven_fill_t driven;
    l1_valid = 1'b0;
    l1_addr = 10'(random32());
    l1_data = random512();
    if (fill_queue.size() == 0)
      return;
    if (fill_queue[0].cycle != 0 && fill_queue[0].cycle < cycle) begin
      fail($sformatf("bench: fill planned for cycle %0d could not be driven on time", fill_queue[0].cycle));
      void'(fill_queue.pop_front());
      return;
    end
    if (fill_queue[0].cycle > cycle)
      return;
    entry = fill_queue.pop_front();
    l1_valid = 1'b1;
    l1_addr = entry.address;
    l1_data = entry.data;
    driven.cycle = cycle;
    driven.address = entry.address;
    driven.data = entry.data;
    driven.lost = core_in_reset || cycle <= release_cycle;
    fill_log.push_back(driven);
    fills_driven++;
  endfunction

  function automatic void drive_credits();
    bit pulse;
    for (int n = 0; n < 4; n++) begin
      pulse = 1'b0;
      if (forced_credit[n].size() > 0 && forced_credit[n][0] <= cycle) begin
        void'(forced_credit[n].pop_front());
        pulse = 1'b1;
      end else if (credit_mode[n] != CREDIT_HOLD && credit_due[n].size() > 0 && credit_due[n][0] <= cycle) begin
        void'(credit_due[n].pop_front());
        pulse = 1'b1;
      end
      tile_credit[n] = pulse;
      if (pulse && !core_in_reset && cycle >= release_cycle + 2)
        credits[n]++;
    end
  endfunction

  function automatic void drive_pass_through();
    for (int w = 0; w < 17; w++)
      tex_in[32*w +: 32] = random32();
    tex_history[cycle % 4] = tex_in;
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;

      // Apply planned reset edges
      if (cycle == reset_assert_at) begin
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        last_assert = cycle;
      end
      if (cycle == reset_release_at) begin
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        // Test mode bypasses the reset synchronizer, which moves cycle 0 two cycles earlier
        release_cycle = test_mode ? cycle - 1 : cycle + 1;
        tiles_since_reset = 0;
        fills_since_reset = 0;
      end
      if (cycle == last_assert + 2)
        reset_clear();

      // Sample this cycle's outputs
      check_pass_through();
      check_quiet_ports();
      monitor_tiles();
      commit_fills();

      // Drive this cycle's inputs
      drive_vectors();
      drive_fill();
      drive_credits();
      drive_pass_through();
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master and monitor

  always @(negedge hclk) begin
    if (!ahb_reset_n)
      fabric_reset_acted = 1'b1;
    if (fabric_reset_acted && ahb_reset_n && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("AHB: HREADYOUT %b HRESP %b, expected 1 and 0", ahb_readyout, ahb_resp));
  end

  task automatic ahb_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr = 12'(random32());
    ahb_size = 3'd2;
  endtask

  // One transfer: address phase, then data phase; read data is sampled in the data phase
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10, input bit select = 1'b1);
    @(negedge hclk);
    ahb_sel = select;
    ahb_trans = trans;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = size;
    @(negedge hclk);
    ahb_idle();
    ahb_wdata = write ? data : random32();
    read_data = ahb_rdata;
  endtask

  task automatic ahb_write_word(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read_word(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read_word(address, data);
    if (data !== expected)
      fail($sformatf("AHB read of %s (0x%03h): 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Write then read in the next cycle: the read's address phase is the write's data phase
  task automatic ahb_write_then_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                     output bit [31:0] read_data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = write_address;
    ahb_size = 3'd2;
    @(negedge hclk);
    ahb_wdata = data;
    ahb_write = 1'b0;
    ahb_addr = read_address;
    @(negedge hclk);
    ahb_idle();
    ahb_wdata = random32();
    read_data = ahb_rdata;
  endtask

  task automatic read_status(output bit [31:0] status);
    ahb_read_word(STATUS_ADDRESS, status);
    busy_seen |= status[4:0];
    if (trace)
      $display("[%0d] trace: STATUS 0x%03h", cycle, status);
  endtask

  // Wait until STATUS reports that the core copy equals CTRL
  task automatic wait_synced(string what);
    bit [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[8] === 1'b1)
        return;
    end
    fail($sformatf("STATUS SYNCED never set (%s)", what));
  endtask

  // A LOADER may start accepting as soon as CTRL is written, and must have stopped once STATUS reports the copy
  task automatic configure(bit [3:0] enables);
    for (int n = 0; n < 4; n++)
      if (enables[n])
        must_not_accept[n] = 1'b0;
    ahb_write_word(CTRL_ADDRESS, {28'd0, enables});
    wait_synced($sformatf("CTRL 0x%0h", enables));
    wait_cycles(4);
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = !enables[n];
    note($sformatf("CTRL 0x%0h reached the core", enables));
  endtask

  // Counters lag the core by the status handshake, so they are polled
  task automatic check_counters(string what);
    bit [31:0] tiles;
    bit [31:0] fills;
    int poll;
    for (poll = 0; poll < 300; poll++) begin
      ahb_read_word(TILES_ADDRESS, tiles);
      ahb_read_word(FILLS_ADDRESS, fills);
      if (tiles === 32'(tiles_since_reset) && fills === 32'(fills_since_reset))
        break;
    end
    if (poll == 300)
      fail($sformatf("%s: TILES %0d FILLS %0d, expected %0d and %0d", what, tiles, fills, tiles_since_reset, fills_since_reset));
    else
      note($sformatf("%s: TILES %0d FILLS %0d as counted", what, tiles, fills));
  endtask

  task automatic wait_not_busy(bit [4:0] which, string what);
    bit [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if ((status[4:0] & which) == 0)
        return;
    end
    fail($sformatf("STATUS busy 0x%02h did not clear (%s)", status[4:0] & which, what));
  endtask

  // Synchronous fabric reset; a transfer may be placed in the first cycle with ahb_reset_n high
  task automatic fabric_reset(int hold, bit write_at_release, bit [31:0] data);
    @(negedge hclk);
    ahb_reset_n = 1'b0;
    ahb_idle();
    repeat (hold) @(negedge hclk);
    ahb_reset_n = 1'b1;
    if (write_at_release) begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = 1'b1;
      ahb_addr = CTRL_ADDRESS;
      @(negedge hclk);
      ahb_idle();
      ahb_wdata = data;
    end
  endtask

  // Synchronous fabric reset with a read in the first cycle with ahb_reset_n high
  task automatic fabric_reset_read(int hold, bit [11:0] address, output bit [31:0] read_data);
    @(negedge hclk);
    ahb_reset_n = 1'b0;
    ahb_idle();
    repeat (hold) @(negedge hclk);
    ahb_reset_n = 1'b1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr = address;
    @(negedge hclk);
    ahb_idle();
    read_data = ahb_rdata;
  endtask

  // ------------------------------------------------------------------
  // Sequencing tasks (tests run on the rising edge, the engine on the falling edge)

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic bit fills_pending();
    return fill_queue.size() > 0;
  endfunction

  task automatic wait_fills_done();
    while (fill_queue.size() > 0 || fill_log.size() > 0)
      @(posedge clk);
  endtask

  // Wait until every queued vector was accepted and every tile and credit came back
  task automatic drain(string what, int limit = 6000, bit offers = 1'b1);
    longint start;
    bit held;
    start = cycle;
    forever begin
      held = 0;
      for (int n = 0; n < 4; n++)
        if ((offers && (send_queue[n].size() > 0 || offering[n])) || model.outstanding(n) > 0 || beat_next[n] != 0 ||
            (credit_mode[n] != CREDIT_HOLD && credit_due[n].size() > 0))
          held = 1;
      if (!held && fill_queue.size() == 0)
        break;
      if (cycle - start > limit) begin
        for (int n = 0; n < 4; n++)
          if (model.outstanding(n) > 0 || (offers && (send_queue[n].size() > 0 || offering[n])))
            fail($sformatf("%s: loader %0d still holds %0d vectors (%0d queued, offering %0b) after %0d cycles",
                           what, n, model.outstanding(n), send_queue[n].size(), offering[n], limit));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Return some of the credits that a holding tensor core kept, one every other cycle
  function automatic void release_held(int loader, int count);
    for (int c = 0; c < count && credit_due[loader].size() > 0; c++) begin
      void'(credit_due[loader].pop_front());
      forced_credit[loader].push_back(cycle + 2 + 2 * c);
    end
  endfunction

  task automatic stop_traffic();
    for (int n = 0; n < 4; n++)
      traffic_style[n] = STYLE_NONE;
  endtask

  // Take back a vector that was offered and not accepted, and the queued ones
  function automatic void withdraw(int loader);
    traffic_style[loader] = STYLE_NONE;
    send_queue[loader].delete();
    offering[loader] = 1'b0;
  endfunction

  task automatic core_reset(int hold);
    reset_assert_at = cycle + 1;
    reset_release_at = cycle + 1 + hold;
    wait_until_cycle(reset_release_at + 3);
  endtask

  // Fill every row once with random data
  task automatic fill_memory(int first_block = 0, int last_block = 1023);
    fill_t entry;
    entry.cycle = 0;
    for (int k = first_block; k <= last_block; k++) begin
      entry.address = 10'(k);
      entry.data = random512();
      fill_queue.push_back(entry);
    end
    wait_fills_done();
    note($sformatf("filled blocks %0d to %0d", first_block, last_block));
  endtask

  function automatic void fill_at(longint when, int block, bit [511:0] data);
    fill_t entry;
    entry.cycle = when;
    entry.address = 10'(block);
    entry.data = data;
    fill_queue.push_back(entry);
  endfunction

  task automatic start_up(bit [3:0] enables);
    wait_until_cycle(16);
    @(negedge hclk);
    @(negedge hclk);
    ahb_reset_n = 1'b1;
    note("resets released");
    fill_memory();
    configure(enables);
  endtask

  function automatic void reset_latency();
    latency_max = 0;
    latency_min = 1000000;
  endfunction

  function automatic longint total_tiles();
    return tiles_out[0] + tiles_out[1] + tiles_out[2] + tiles_out[3];
  endfunction

  // Wait until every LOADER has sent at least count more tiles
  task automatic wait_tiles_each(int count, int limit = 4000);
    longint base [4];
    longint start;
    bit short;
    for (int n = 0; n < 4; n++)
      base[n] = tiles_out[n];
    start = cycle;
    do begin
      @(posedge clk);
      short = 0;
      for (int n = 0; n < 4; n++)
        if (tiles_out[n] < base[n] + count)
          short = 1;
      if (cycle - start > limit) begin
        fail($sformatf("fewer than %0d tiles from some loader in %0d cycles", count, limit));
        return;
      end
    end while (short);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Sustained workload: uniform random rows, 12 distinct of 16
  task automatic test_workload();
    real per_hundred;
    longint window_length;
    start_up(4'hF);
    for (int n = 0; n < 4; n++) begin
      credit_mode[n] = CREDIT_PROMPT;
      traffic_style[n] = STYLE_WORKLOAD;
    end

    // Count the tiles that start in a fixed window after every LOADER has sent a few
    wait_tiles_each(3);
    window_length = 2048;
    window_from = cycle + 1;
    window_to = window_from + window_length;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    note($sformatf("window from cycle %0d, %0d cycles", window_from, window_length));
    while (cycle < window_to) begin
      wait_cycles(512);
      note($sformatf("%0d tiles sent", total_tiles()));
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    stop_traffic();
    drain("workload");
    per_hundred = 100.0 * real'(window_length) / real'(window_tiles);
    note($sformatf("%0d tiles in %0d cycles, latency %0d to %0d", window_tiles, window_length, latency_min, latency_max));
    $display("FIGURE cycles_per_100_tiles %0.1f", per_hundred);
    if (per_hundred > 500.0)
      fail($sformatf("workload: %0.1f cycles per 100 tiles, limit 500", per_hundred));
    check_counters("workload");
    wait_not_busy(5'h1F, "after the workload");
  endtask

  // Peak: no duplicates, each LOADER on its own four banks
  task automatic test_peak();
    real per_hundred;
    longint window_length;
    start_up(4'hF);
    for (int n = 0; n < 4; n++) begin
      credit_mode[n] = CREDIT_PROMPT;
      traffic_style[n] = STYLE_PEAK;
    end

    // At peak each LOADER starts a tile every 16 cycles, so a window of whole 16-cycle periods holds
    // the same number of tile starts of every LOADER whatever their phase; it opens once all have sent four
    wait_tiles_each(4);
    window_length = 16 * 64;
    window_from = cycle + 1;
    window_to = window_from + window_length;
    note($sformatf("window from cycle %0d, %0d cycles", window_from, window_length));
    wait_until_cycle(window_to);
    stop_traffic();
    drain("peak");
    per_hundred = 100.0 * real'(window_length) / real'(window_tiles);
    note($sformatf("%0d tiles in %0d cycles, latency %0d to %0d", window_tiles, window_length, latency_min, latency_max));
    $display("FIGURE peak_cycles_per_100_tiles %0.1f", per_hundred);
    if (per_hundred > 400.0)
      fail($sformatf("peak: %0.1f cycles per 100 tiles, limit 400", per_hundred));
    check_counters("peak");
  endtask

  // Sixteen rows, one in every bank, in random slots
  function automatic bit [191:0] every_bank_vector(int low);
    bit [11:0] rows [16];
    for (int s = 0; s < 16; s++)
      rows[s] = {8'(low / 16 + random_below(256 - low / 16)), 4'(s)};
    return pack_vector(rows, 16);
  endfunction

  // Latency from handshake to beat 0: idle, back to back at peak, and a burst into an idle LOADER
  task automatic test_latency();
    int worst;
    int idle_latency;
    bit [31:0] id;
    start_up(4'hF);
    worst = 0;
    ahb_read_word(ID_ADDRESS, id);
    idle_latency = id == ID_BASE + 8 ? 21 : 29;

    // Idle vectors without conflicts, one LOADER at a time
    for (int n = 0; n < 4; n++) begin
      reset_latency();
      send(n, every_bank_vector(0), n % 2);
      drain("idle vector");
      note($sformatf("idle vector on loader %0d: latency %0d", n, latency_max));
      if (latency_max != idle_latency)
        fail($sformatf("loader %0d: idle vector latency %0d, expected %0d", n, latency_max, idle_latency));
      worst = latency_max > worst ? latency_max : worst;
    end

    // Back to back at peak on all four; at four lanes the accept limit keeps every vector at the idle latency
    reset_latency();
    for (int n = 0; n < 4; n++)
      traffic_style[n] = STYLE_PEAK;
    wait_tiles_each(12);
    stop_traffic();
    drain("peak stream");
    note($sformatf("back to back at peak: latency %0d to %0d", latency_min, latency_max));
    if (idle_latency == 29 && (latency_min != 29 || latency_max != 29))
      fail($sformatf("back to back at peak: latency %0d to %0d, expected 29", latency_min, latency_max));
    worst = latency_max > worst ? latency_max : worst;

    // Bursts of three vectors into idle LOADERs
    for (int n = 0; n < 4; n++) begin
      reset_latency();
      for (int v = 0; v < 3; v++)
        send(n, v == 1 ? random_vector(9, 0) : own_bank_vector(n, 0), v == 2);
      drain("burst");
      note($sformatf("burst on loader %0d: latency %0d to %0d", n, latency_min, latency_max));
      worst = latency_max > worst ? latency_max : worst;
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 30)
      fail($sformatf("latency %0d cycles, limit 30", worst));
  endtask

  // Element patterns: 16-bit elements that name their row and column, and bytes that differ within each element
  function automatic bit [511:0] pattern_block(int block, bit fp8);
    bit [511:0] data;
    int row;
    for (int j = 0; j < 4; j++) begin
      row = 4 * block + j;
      for (int e = 0; e < 8; e++)
        if (fp8)
          data[128*j + 16*e +: 16] = {8'(row * 3 + 2 * e + 1), 8'(row * 5 + 2 * e)};
        else
          data[128*j + 16*e +: 16] = {row[11:0], 4'(e)};
    end
    return data;
  endfunction

  // Sixteen distinct rows of one bank into every LOADER in one cycle
  task automatic one_bank_round(int bank);
    longint start;
    longint first_beat;
    longint earliest;
    longint latest;
    start = cycle + 8;
    for (int n = 0; n < 4; n++)
      send(n, one_bank_vector(bank, 0), (bank + n) % 2, start);
    drain("one bank round");
    earliest = cycle;
    latest = 0;
    for (int n = 0; n < 4; n++) begin
      if (last_accepted[n] != start)
        fail($sformatf("bench: loader %0d took the bank %0d vector in cycle %0d, planned %0d", n, bank,
                       last_accepted[n], start));
      first_beat = last_tile_cycle[n] - 3;
      earliest = first_beat < earliest ? first_beat : earliest;
      latest = first_beat > latest ? first_beat : latest;
    end
    if (latest - earliest > 3)
      fail($sformatf("bank %0d: tiles of four loaders on one bank started %0d cycles apart, round robin allows 3",
                     bank, latest - earliest));
  endtask

  // Eight slots on one row and eight on rows one index bit away from it, each bit used once, in random slots
  function automatic bit [191:0] near_vector();
    bit [11:0] centre;
    bit [11:0] slot [16];
    int bits [12];
    int order [16];
    int j;
    int swap;
    bit [191:0] packed_row;
    centre = random_row(0);
    for (int b = 0; b < 12; b++)
      bits[b] = b;
    for (int s = 0; s < 16; s++)
      order[s] = s;
    for (int b = 11; b > 0; b--) begin
      j = random_below(b + 1);
      swap = bits[b];
      bits[b] = bits[j];
      bits[j] = swap;
    end
    for (int s = 15; s > 0; s--) begin
      j = random_below(s + 1);
      swap = order[s];
      order[s] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < 16; k++)
      slot[order[k]] = k < 8 ? centre : centre ^ (12'd1 << bits[k - 8]);
    for (int s = 0; s < 16; s++)
      packed_row[12*s +: 12] = slot[s];
    return packed_row;
  endfunction

  task automatic test_formats();
    bit [11:0] rows [16];
    longint held_from [4];
    start_up(4'hF);

    // Fill rows 0 to 127 with BF16-like patterns and rows 128 to 255 with FP8-like ones
    for (int k = 0; k < 64; k++)
      fill_at(0, k, pattern_block(k, k >= 32));
    wait_fills_done();

    // Row-major and transposed, pattern rows, several duplicate counts
    note("row-major and transposed tiles");
    for (int v = 0; v < 16; v++)
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 16; s++)
          rows[s] = 12'((v < 8 ? 0 : 128) + ((v * 16 + s * 7 + n * 3) % 128));
        send(n, pack_vector(rows, v % 8 == 7 ? 2 : 16 - (v % 8)), (v + n) % 2);
      end
    drain("format vectors");

    // All slots on one row, both formats
    note("all-equal vectors");
    for (int n = 0; n < 4; n++) begin
      send(n, same_row_vector(12'(5 + 40 * n)), 1'b0);
      send(n, same_row_vector(12'(130 + 30 * n)), 1'b1);
      send(n, same_row_vector(12'(random_row(DIRECTED_ROWS))), n % 2);
    end
    drain("all-equal vectors");

    // Every LOADER on one bank
    note("all loaders on bank 5");
    for (int v = 0; v < 4; v++)
      for (int n = 0; n < 4; n++)
        send(n, one_bank_vector(5, 0), (v + n) % 2);
    drain("one bank");

    // Four LOADERs on one bank from the same cycle. Round robin grants them in turn while all four keep
    // picking, so their last rows are granted in four consecutive cycles and their tiles start together.
    note("round robin on every bank");
    for (int bank = 0; bank < 16; bank++)
      one_bank_round(bank);

    // Rows whose indices differ from a repeated row in a single bit are distinct rows
    note("rows one index bit apart");
    for (int v = 0; v < NEAR_VECTORS; v++)
      for (int n = 0; n < 4; n++)
        send(n, near_vector(), random32() & 1);
    drain("rows one index bit apart");

    // Credits withheld, then returned late
    note("beat credits withheld and returned late");
    for (int n = 0; n < 4; n++) begin
      held_from[n] = tiles_out[n];
      credit_mode[n] = CREDIT_HOLD;
      for (int v = 0; v < 4; v++)
        send(n, random_vector(1 + random_below(16), DIRECTED_ROWS), random32() & 1);
    end
    wait_cycles(300);
    for (int n = 0; n < 4; n++)
      if (tiles_out[n] - held_from[n] != 2 || model.outstanding(n) != 2)
        fail($sformatf("loader %0d sent %0d tiles on eight beat credits, expected 2", n, tiles_out[n] - held_from[n]));
    late_min = 20;
    late_max = 90;
    for (int n = 0; n < 4; n++)
      credit_mode[n] = CREDIT_LATE;
    for (int v = 0; v < 6; v++)
      for (int n = 0; n < 4; n++)
        send(n, random_vector(1 + random_below(16), DIRECTED_ROWS), random32() & 1);
    drain("late credits");
    check_counters("formats");
  endtask

  // One vector whose slot 0 is row 4k, accepted in cycle a, and a fill of block k in cycle a + offset
  task automatic fill_window_case(int loader, int block, int offset, bit transpose);
    bit [11:0] rows [16];
    longint start;
    for (int s = 0; s < 16; s++)
      rows[s] = s == 0 ? 12'(4 * block) : 12'(DIRECTED_ROWS + 16 * s + loader);
    start = cycle + 8;
    send(loader, rows_to_vector(rows), transpose, start);
    fill_at(start + offset, block, random512());
    wait_until_cycle(start + 1);
    if (last_accepted[loader] != start)
      fail($sformatf("bench: loader %0d took the vector in cycle %0d, planned %0d", loader, last_accepted[loader], start));
  endtask

  function automatic bit [191:0] rows_to_vector(bit [11:0] rows [16]);
    bit [191:0] packed_row;
    for (int s = 0; s < 16; s++)
      packed_row[12*s +: 12] = rows[s];
    return packed_row;
  endfunction

  task automatic test_fills();
    int offsets [10] = '{-3, -1, 0, 1, 2, 3, 4, 5, 6, 9};
    int block;
    int free_before;
    bit [11:0] rows [16];
    start_up(4'hF);

    // Fill and read of one row around the order window (offsets up to 4 must see the fill)
    note("fills around the order window");
    block = 0;
    free_before = model.later_values_seen;
    for (int n = 0; n < 4; n++)
      for (int o = 0; o < 10; o++) begin
        fill_window_case(n, block, offsets[o], (n + o) % 2);
        block++;
        drain("order window");
      end
    note($sformatf("%0d rows took a fill from the order-free part of the window", model.later_values_seen - free_before));

    // One row filled twice with different data, back to back and apart
    note("rows filled twice");
    fill_at(cycle + 4, 48, random512());
    fill_at(cycle + 5, 48, random512());
    fill_at(cycle + 6, 49, random512());
    fill_at(cycle + 12, 49, random512());
    fill_at(cycle + 13, 50, random512());
    fill_at(cycle + 14, 51, random512());
    fill_at(cycle + 15, 50, random512());
    wait_fills_done();
    for (int s = 0; s < 16; s++)
      rows[s] = 12'(4 * 48 + s);
    send(0, rows_to_vector(rows), 1'b0);
    send(1, rows_to_vector(rows), 1'b1);
    drain("filled twice");

    // Fills while every LOADER is disabled and SMEM idle, then a core reset long after
    note("fills with every loader disabled");
    configure(4'h0);
    wait_not_busy(5'h1F, "before idle fills");
    wait_cycles(40);
    for (int k = 0; k < 12; k++)
      fill_at(cycle + 4 + k * (k < 6 ? 1 : 23), 52 + k, random512());
    wait_fills_done();
    wait_cycles(300);
    check_counters("after idle fills");
    note("core reset");
    core_reset(12);
    configure(4'hF);
    for (int n = 0; n < 3; n++) begin
      for (int s = 0; s < 16; s++)
        rows[s] = 12'(4 * 52 + 16 * n + s);
      send(n, rows_to_vector(rows), n == 1);
    end
    drain("read back idle fills");
    check_counters("fills");
  endtask

  // Core reset alone in mid-traffic, with its cycle windows
  task automatic test_core_reset();
    longint d;
    longint r;
    longint tiles_at_release;
    bit [11:0] rows [16];
    start_up(4'hB);
    traffic_low_row = DIRECTED_ROWS;
    credit_mode[0] = CREDIT_PROMPT;
    credit_mode[1] = CREDIT_LATE;
    credit_mode[3] = CREDIT_PROMPT;
    for (int n = 0; n < 4; n++)
      traffic_style[n] = STYLE_RANDOM;
    wait_cycles(300);
    if (tiles_out[0] == 0 || tiles_out[1] == 0 || tiles_out[3] == 0)
      fail("no traffic before the core reset");

    // Fills in cycles d-2 (written), d-1 and d (lost), one in reset, cycle 0 (ignored) and 1 (taken)
    d = cycle + 12;
    r = d + 12 + 1;
    fill_at(d - 3, 1, random512());
    fill_at(d - 2, 2, random512());
    fill_at(d - 1, 3, random512());
    fill_at(d, 4, random512());
    fill_at(d + 5, 5, random512());
    fill_at(r, 6, random512());
    fill_at(r + 1, 7, random512());
    fill_at(r + 2, 8, random512());

    // Beat credits in cycle 1 (ignored) and 2 (taken) after the release; LOADER 0's tensor core then holds its own
    forced_credit[0].push_back(r + 1);
    forced_credit[0].push_back(r + 2);
    reset_assert_at = d;
    reset_release_at = r - 1;
    note($sformatf("core reset asserted in cycle %0d, cycle 0 after the release is %0d", d, r));
    wait_until_cycle(d - 8);
    withdraw(0);
    wait_until_cycle(d);
    credit_mode[0] = CREDIT_HOLD;
    wait_until_cycle(r + 3);
    tiles_at_release = tiles_out[0];
    if (credits[0] != 9)
      fail($sformatf("bench: loader 0 credit count %0d after the release, expected 9", credits[0]));
    note("released");

    // Nine credits carry two tiles; the third needs three more
    for (int v = 0; v < 3; v++)
      send(0, random_vector(16, DIRECTED_ROWS), v % 2);
    wait_synced("after the core reset");
    wait_cycles(200);
    if (tiles_out[0] - tiles_at_release != 2 || beat_next[0] != 0 || model.outstanding(0) != 1)
      fail($sformatf("loader 0: %0d tiles on nine beat credits and %0d vectors waiting, expected 2 and 1",
                     tiles_out[0] - tiles_at_release, model.outstanding(0)));
    release_held(0, 3);
    wait_cycles(40);
    if (model.outstanding(0) != 0 || beat_next[0] != 0)
      fail("loader 0 did not send its third tile on four credits (the credit of cycle 2 after the release was not taken)");
    credit_mode[0] = CREDIT_PROMPT;
    traffic_style[0] = STYLE_RANDOM;

    // Traffic resumes on the enabled LOADERs only
    wait_cycles(300);
    withdraw(2);
    stop_traffic();
    drain("after the core reset");
    for (int n = 0; n < 4; n++)
      if (n != 2 && last_accepted[n] < r)
        fail($sformatf("loader %0d accepted nothing after the core reset", n));
    if (accepted_count[2] != 0)
      fail("disabled loader 2 accepted a vector");

    // Read back the rows of the window fills
    for (int s = 0; s < 16; s++)
      rows[s] = 12'(4 + s * 2);
    send(1, rows_to_vector(rows), 1'b0);
    for (int s = 0; s < 16; s++)
      rows[s] = 12'(5 + s * 2);
    send(3, rows_to_vector(rows), 1'b1);
    drain("read back");
    check_counters("after the core reset");

    // Release a core reset in test mode, where a fill in the cycle in which rst_n rises is taken
    note("core reset in test mode");
    test_mode = 1'b1;
    r = cycle + 20;
    reset_assert_at = cycle + 4;
    reset_release_at = r;
    fill_at(r - 1, 9, random512());
    fill_at(r, 10, random512());
    fill_at(r + 1, 11, random512());
    wait_until_cycle(r + 4);
    test_mode = 1'b0;
    for (int s = 0; s < 16; s++)
      rows[s] = 12'(36 + s % 12);
    send(3, rows_to_vector(rows), 1'b0);
    drain("read back after test mode");
    check_counters("after the core reset in test mode");
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    longint accepted_then [4];
    bit [31:0] data;
    start_up(4'hD);
    must_not_accept[1] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      traffic_style[n] = STYLE_RANDOM;
      credit_mode[n] = n == 3 ? CREDIT_LATE : CREDIT_PROMPT;
    end
    wait_cycles(400);

    // The status copy reads 0 until the first handshakes after the reset complete
    note("fabric reset with a TILES read in the first cycle after it");
    ahb_read_word(TILES_ADDRESS, data);
    if (data == 0)
      fail("bench: TILES 0 before the fabric reset");
    fabric_reset_read(3, TILES_ADDRESS, data);
    if (data !== 0)
      fail($sformatf("TILES read in the first cycle after the fabric reset: %0d, expected 0", data));
    ahb_read_word(STATUS_ADDRESS, data);
    if (data[8] !== 1'b0)
      fail("STATUS SYNCED set before the first CTRL handshake after the fabric reset");

    // The core keeps running, then takes CTRL 0 and stops accepting once it holds nothing
    ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL after the fabric reset");
    wait_synced("CTRL 0 after the fabric reset");
    wait_cycles(4);
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = 1'b1;
    drain("held vectors after the fabric reset", 3000, 1'b0);
    for (int n = 0; n < 4; n++)
      accepted_then[n] = accepted_count[n];
    wait_cycles(200);
    check_counters("after the fabric reset");

    // A CTRL write in the first cycle after the release
    note("fabric reset with a CTRL write in the first cycle after it");
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = 1'b0;
    fabric_reset(4, 1'b1, 32'hF);
    ahb_expect(CTRL_ADDRESS, 32'hF, "CTRL written in the first cycle after the fabric reset");
    wait_synced("CTRL 0xF after the fabric reset");
    wait_tiles_each(2);
    for (int n = 0; n < 4; n++)
      if (accepted_count[n] == accepted_then[n])
        fail($sformatf("loader %0d accepted nothing after CTRL was written", n));

    // A fabric reset right after a CTRL write
    note("fabric reset right after a CTRL write");
    ahb_write_word(CTRL_ADDRESS, 32'h5);
    fabric_reset(2, 1'b0, 0);
    ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL after a fabric reset right after a write");
    wait_synced("CTRL 0 after a fabric reset right after a write");
    wait_cycles(4);
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = 1'b1;
    wait_cycles(300);
    stop_traffic();
    configure(4'hF);
    drain("after the fabric resets");
    check_counters("after the fabric resets");
  endtask

  // CTRL written during a long core reset: the value from before the write must never land
  task automatic test_ctrl_in_core_reset();
    longint d;
    longint r;
    longint accepted_then [4];
    longint land_limit;
    bit [3:0] values [2] = '{4'h0, 4'h5};
    start_up(4'hF);
    wait_cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("core reset with a write of CTRL 0x%0h about 100 cycles into it", values[phase]));
      d = cycle + 4;
      reset_assert_at = d;
      reset_release_at = d + 100000;
      wait_until_cycle(d + 100);
      ahb_write_word(CTRL_ADDRESS, {28'd0, values[phase]});
      for (int n = 0; n < 4; n++)
        must_not_accept[n] = !values[phase][n];

      // Hold the reset 800 ns past the write, then offer a vector on every LOADER from cycle 1
      reset_release_at = cycle + longint'($ceil(800.0 / period_ns));
      r = reset_release_at + 1;
      wait_until_cycle(r);
      for (int n = 0; n < 4; n++) begin
        accepted_then[n] = accepted_count[n];
        send(n, random_vector(16, DIRECTED_ROWS), n % 2);
      end

      // The enabled LOADERs take their vectors within 300 ns, and the others never
      land_limit = r + longint'($ceil(300.0 / period_ns));
      wait_until_cycle(land_limit);
      for (int n = 0; n < 4; n++) begin
        if (values[phase][n] && accepted_count[n] == accepted_then[n])
          fail($sformatf("loader %0d took no vector within 300 ns of the core reset's release with CTRL 0x%0h",
                         n, values[phase]));
        if (!values[phase][n] && accepted_count[n] != accepted_then[n])
          fail($sformatf("loader %0d took a vector after the core reset with CTRL 0x%0h", n, values[phase]));
      end
      wait_synced($sformatf("CTRL 0x%0h after the core reset", values[phase]));
      for (int n = 0; n < 4; n++)
        withdraw(n);
      drain("after the core reset");
    end
    check_counters("after the core resets");
  endtask

  // Long fabric reset in peak traffic: TILES must never show a count older than 300 ns
  task automatic test_status_after_fabric_reset();
    real sample_time [$];
    longint sample_tiles [$];
    bit sampling;
    bit [31:0] data;
    real read_time;
    longint floor_tiles;
    longint ceiling_tiles;
    int fresh_reads;
    start_up(4'hF);
    for (int n = 0; n < 4; n++) begin
      credit_mode[n] = CREDIT_PROMPT;
      traffic_style[n] = STYLE_PEAK;
    end
    wait_cycles(200);

    // Keep the bench's tile count of every cycle
    sampling = 1'b1;
    fork
      while (sampling) begin
        @(posedge clk);
        sample_time.push_back($realtime);
        sample_tiles.push_back(tiles_since_reset);
      end
    join_none

    note("fabric reset held for 400 hclk cycles, then 12 reads of TILES");
    fresh_reads = 0;
    for (int k = 0; k < 12; k++) begin
      if (k == 0)
        fabric_reset_read(400, TILES_ADDRESS, data);
      else
        ahb_read_word(TILES_ADDRESS, data);
      read_time = $realtime;
      if (data == 0)
        continue;
      floor_tiles = 0;
      ceiling_tiles = 0;
      foreach (sample_time[i]) begin
        if (sample_time[i] <= read_time - 300.0)
          floor_tiles = sample_tiles[i];
        if (sample_time[i] <= read_time)
          ceiling_tiles = sample_tiles[i];
      end
      if (32'(floor_tiles) > data || data > 32'(ceiling_tiles + 4))
        fail($sformatf("TILES read %0d at %0.1f ns after the fabric reset, expected %0d to %0d (at most 300 ns old)",
                       data, read_time, floor_tiles, ceiling_tiles + 4));
      fresh_reads++;
    end
    sampling = 1'b0;
    if (fresh_reads == 0)
      fail("TILES read 0 in all 12 reads after the fabric reset");
    note($sformatf("%0d of 12 TILES reads after the fabric reset showed a count", fresh_reads));

    // CTRL reads 0 after the fabric reset, so the LOADERs stop
    wait_synced("CTRL 0 after the fabric reset");
    wait_cycles(4);
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = 1'b1;
    stop_traffic();
    for (int n = 0; n < 4; n++)
      withdraw(n);
    drain("after the fabric reset", 3000, 1'b0);
    check_counters("after the fabric reset");
  endtask

  // CTRL written twice in quick succession: SYNCED must not read 1 while a round carries the first value
  task automatic test_synced_in_flight();
    bit [31:0] status;
    bit seen;
    start_up(4'h1);
    for (int gap = 0; gap < 24; gap++) begin
      // Vary the phase of the writes against the handshake rounds
      repeat (gap % 12) @(negedge hclk);
      must_not_accept[1] = 1'b0;
      ahb_write_word(CTRL_ADDRESS, 32'h2);
      repeat (3) @(negedge hclk);
      ahb_write_word(CTRL_ADDRESS, 32'h1);

      // From the first read of SYNCED = 1 on, only LOADER 0 may be ready
      seen = 1'b0;
      for (int poll = 0; poll < 400 && !seen; poll++) begin
        read_status(status);
        seen = status[8] === 1'b1;
      end
      if (!seen) begin
        fail($sformatf("STATUS SYNCED never set after CTRL 0x2 then 0x1 (gap %0d)", gap));
        continue;
      end
      must_not_accept[1] = 1'b1;
      for (int c = 0; c < 64; c++) begin
        @(posedge clk);
        if (idx_ready[0] !== 1'b1)
          fail($sformatf("idx0_ready low after STATUS read SYNCED with CTRL 0x1 (gap %0d)", gap));
      end
    end
    check_counters("after the CTRL writes");
  endtask

  // Each LOADER disabled and enabled in mid-traffic, with late credits
  task automatic test_enable();
    bit [3:0] enables;
    start_up(4'hF);
    late_min = 10;
    late_max = 70;
    for (int n = 0; n < 4; n++) begin
      credit_mode[n] = CREDIT_LATE;
      traffic_style[n] = STYLE_RANDOM;
    end
    wait_cycles(200);
    for (int step = 0; step < 6; step++) begin
      enables = step < 4 ? 4'hF & ~(4'h1 << step) : (step == 4 ? 4'h5 : 4'h0);
      note($sformatf("CTRL 0x%0h", enables));
      configure(enables);
      wait_not_busy(~{1'b0, enables} & {step == 5, 4'hF}, "disabled loaders");
      wait_cycles(100);
      configure(4'hF);
      wait_tiles_each(1);
    end
    stop_traffic();
    drain("enable test");
    wait_not_busy(5'h1F, "after the enable test");
    check_counters("enable test");
  endtask

  // Every CSR, read-only and unmapped addresses, transfer qualifiers
  task automatic test_csr();
    bit [31:0] data;
    bit [31:0] id;
    start_up(4'h0);

    // Reset values
    note("reset values");
    ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    ahb_read_word(ID_ADDRESS, id);
    if (id !== ID_BASE + 4 && id !== ID_BASE + 8)
      fail($sformatf("ID 0x%08h, expected 0x474C0004 or 0x474C0008", id));
    note($sformatf("ID 0x%08h", id));
    wait_not_busy(5'h1F, "after the first fills");
    ahb_read_word(STATUS_ADDRESS, data);
    if (data[8] !== 1'b1 || data[4:0] !== 5'h0 || data[31:9] !== 0 || data[7:5] !== 0)
      fail($sformatf("STATUS 0x%08h when idle and synced", data));
    check_counters("reset values");

    // CTRL: only bits 3:0, every size a full word, read right after write
    note("CTRL writes");
    for (int n = 0; n < 4; n++)
      must_not_accept[n] = 1'b0;
    ahb_write_then_read(CTRL_ADDRESS, 32'hFFFF_FFF5, CTRL_ADDRESS, data);
    if (data !== 32'h5)
      fail($sformatf("CTRL read right after a write of 0xFFFFFFF5: 0x%08h", data));
    ahb_read_word(STATUS_ADDRESS, data);
    if (data[8] !== 1'b0)
      fail("STATUS SYNCED set right after CTRL changed");
    wait_synced("CTRL 0x5");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hA, data, 3'd0);
    ahb_expect(CTRL_ADDRESS, 32'hA, "CTRL after a byte-size write");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h3, data, 3'd1);
    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a halfword-size write");

    // Transfers that must not write
    note("idle, busy, unselected and stalled transfers");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b00);
    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after an IDLE transfer");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b01);
    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a BUSY transfer");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b10, 1'b0);
    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after an unselected transfer");
    ahb_ready = 1'b0;
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'hC, data, 3'd2, 2'b10);
    ahb_ready = 1'b1;
    ahb_expect(CTRL_ADDRESS, 32'h3, "CTRL after a transfer with HREADY low");
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h9, data, 3'd2, 2'b11);
    ahb_expect(CTRL_ADDRESS, 32'h9, "CTRL after a SEQ transfer");

    // Read-only and unmapped addresses
    note("read-only and unmapped addresses");
    ahb_write_word(ID_ADDRESS, 32'h1234_5678);
    ahb_expect(ID_ADDRESS, id, "ID after a write");
    ahb_write_word(TILES_ADDRESS, 32'h55);
    ahb_write_word(FILLS_ADDRESS, 32'h66);
    ahb_write_word(STATUS_ADDRESS, 32'hFFFF_FFFF);
    for (int a = 0; a < 8; a++) begin
      bit [11:0] address;
      address = a == 0 ? 12'h014 : a == 1 ? 12'h018 : a == 2 ? 12'h100 : a == 3 ? 12'h800 :
                a == 4 ? 12'hFFC : a == 5 ? 12'h040 : a == 6 ? 12'h020 : 12'h400;
      ahb_write_word(address, 32'hFFFF_FFFF);
      ahb_expect(address, 32'h0, "an unmapped address");
    end
    ahb_expect(CTRL_ADDRESS, 32'h9, "CTRL after writes elsewhere");
    wait_synced("CTRL 0x9");
    check_counters("after writes to read-only registers");

    // Counters and busy bits with traffic
    note("counters with traffic");
    configure(4'hF);
    for (int n = 0; n < 4; n++)
      traffic_style[n] = STYLE_WORKLOAD;
    busy_seen = '0;
    for (int poll = 0; poll < 60; poll++)
      read_status(data);
    if (busy_seen[3:0] !== 4'hF || busy_seen[4] !== 1'b1)
      fail($sformatf("STATUS busy bits seen during traffic: 0x%02h", busy_seen));
    stop_traffic();
    drain("CSR traffic");
    fill_memory(0, 99);
    wait_not_busy(5'h1F, "after traffic");
    check_counters("after traffic");

    // Skip the long count once the run has failed
    if (errors == 0)
      count_tiles();
  endtask

  // Run TILES past bit 17 with vectors of one row, which a LOADER takes every 9 cycles, and read it back
  task automatic count_tiles();
    longint next_note;
    note($sformatf("TILES count to %0d", COUNT_TILES));
    watchdog_ns = $realtime + real'(COUNT_TILES) * 3.0 * period_ns + 20000.0;
    for (int n = 0; n < 4; n++) begin
      credit_mode[n] = CREDIT_PROMPT;
      traffic_style[n] = STYLE_ONE_ROW;
    end
    next_note = 32768;
    while (tiles_since_reset < COUNT_TILES - 8) begin
      wait_cycles(1024);
      if (tiles_since_reset >= next_note) begin
        note($sformatf("%0d tiles", tiles_since_reset));
        next_note += 32768;
      end
    end
    stop_traffic();
    drain("TILES count");
    if (tiles_since_reset < 64'h2_0000 || tiles_since_reset >= 64'h4_0000)
      fail($sformatf("bench: %0d tiles leave bit 17 of TILES clear", tiles_since_reset));
    check_counters("TILES past bit 17");
  endtask

  // A vector whose last row is held back by a fill stream leaves before the next vector's tile
  task automatic tile_order_case(int loader, int group);
    bit [11:0] rows [16];
    bit [11:0] b_row;
    longint a_accepted;
    longint stream_end;
    longint accepted_before;
    longint a_first_beat;
    int other;
    other = (group + 1) % 4;
    for (int s = 0; s < 15; s++)
      rows[s] = {8'(20 + 10 * loader + s), 4'(4 * other + s % 4)};
    rows[15] = {8'(200 + loader), 4'(4 * group + 1)};
    b_row = {8'(240 + loader), 4'(4 * other + 2)};
    while (offering[loader] || send_queue[loader].size() > 0)
      @(posedge clk);
    accepted_before = accepted_count[loader];
    send(loader, rows_to_vector(rows), loader % 2);
    send(loader, same_row_vector(b_row), 1'b0);
    while (accepted_count[loader] == accepted_before)
      @(posedge clk);
    a_accepted = last_accepted[loader];

    // Keep the last row's four banks taken by fills until B's row is long back
    for (int c = 0; c < 80; c++)
      fill_at(a_accepted + 3 + c, 4 * (c % 16) + group, random512());
    stream_end = a_accepted + 3 + 80;

    // Wait until only B is left, so A's tile has just ended
    while (accepted_count[loader] < accepted_before + 2 || model.outstanding(loader) > 1)
      @(posedge clk);
    a_first_beat = last_tile_cycle[loader] - 3;
    note($sformatf("loader %0d: vector A accepted in cycle %0d, its tile started in %0d, fills until %0d",
                   loader, a_accepted, a_first_beat, stream_end));
    if (a_first_beat <= stream_end - 2)
      fail($sformatf("bench: loader %0d tile A left before the fill stream ended; the case did not hold its last row", loader));
    while (model.outstanding(loader) > 0 || beat_next[loader] != 0)
      @(posedge clk);
  endtask

  task automatic test_order();
    start_up(4'hF);
    for (int n = 0; n < 4; n++)
      tile_order_case(n, (n + 2) % 4);

    // The same with the other LOADERs busy on other banks
    for (int n = 1; n < 4; n++) begin
      credit_mode[n] = CREDIT_PROMPT;
      traffic_style[n] = STYLE_PEAK;
    end
    traffic_low_row = DIRECTED_ROWS;
    wait_cycles(100);
    traffic_style[1] = STYLE_NONE;
    tile_order_case(1, 0);
    stop_traffic();
    drain("tile order");
    check_counters("tile order");
  endtask

  // Random vectors on every LOADER against a random fill stream, with prompt and late beat credits
  task automatic test_random_mix();
    start_up(4'hF);
    late_min = 5;
    late_max = 40;
    for (int n = 0; n < 4; n++) begin
      traffic_style[n] = STYLE_RANDOM;
      credit_mode[n] = n % 2 ? CREDIT_LATE : CREDIT_PROMPT;
    end
    for (int c = 0; c < MIX_CYCLES; c++) begin
      if (random_below(100) < 30)
        fill_at(cycle + 2, random_below(1024), random512());
      @(posedge clk);
      if (c % 2000 == 1999)
        note($sformatf("%0d tiles, %0d fills", total_tiles(), fills_driven));
    end
    stop_traffic();
    drain("random mix");
    note($sformatf("%0d rows took a fill from the order-free part of the window", model.later_values_seen));
    check_counters("random mix");
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin
    int seed;
    model = new();
    reset_release_at = 12;
    for (int n = 0; n < 4; n++) begin
      idx_row[n] = '0;
      offering[n] = 1'b0;
      traffic_style[n] = STYLE_NONE;
      must_not_accept[n] = 1'b0;
      accepted_count[n] = 0;
      last_accepted[n] = -1;
      credits[n] = 8;
      credit_mode[n] = CREDIT_PROMPT;
      beat_next[n] = 0;
      beat_start[n] = 0;
      tile_vector[n] = null;
      tiles_out[n] = 0;
      last_tile_cycle[n] = 0;
    end
    for (int i = 0; i < 4; i++)
      tex_history[i] = '0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("test %s", test_name);

    case (test_name)
      "workload":     test_workload();
      "peak":         test_peak();
      "latency":      test_latency();
      "formats":      test_formats();
      "fills":        test_fills();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ctrl_in_core_reset":        test_ctrl_in_core_reset();
      "status_after_fabric_reset": test_status_after_fabric_reset();
      "synced_in_flight":          test_synced_in_flight();
      "enable":       test_enable();
      "csr":          test_csr();
      "order":        test_order();
      "random_mix":   test_random_mix();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks
    for (int n = 0; n < 4; n++)
      if (model.outstanding(n) != 0)
        fail($sformatf("loader %0d: %0d vectors never came back", n, model.outstanding(n)));
    if (tex_checked == 0)
      fail("pass-through never checked");
    note($sformatf("%0d tiles, %0d fills, %0d cycles checked, %0d errors", total_tiles(), fills_driven, tex_checked, errors));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
