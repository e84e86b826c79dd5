// GLU transaction-level reference model

package glu_ref_pkg;

  localparam int ROWS = 4096;
  localparam int SLOTS = 16;
  localparam int HISTORY = 8;

  // A vector accepted in cycle a sees every fill driven in a cycle up to a + ORDER_WINDOW.
  localparam int ORDER_WINDOW = 4;

  // One accepted index vector
  class glu_ref_vector;
    int         loader;
    longint     accepted;
    bit         transpose;
    bit [11:0]  index [SLOTS];

    function void set_row(bit [191:0] row);
      for (int s = 0; s < SLOTS; s++)
        index[s] = row[12*s +: 12];
    endfunction

    function bit [191:0] row();
      bit [191:0] packed_row;
      packed_row = '0;
      for (int s = 0; s < SLOTS; s++)
        packed_row[12*s +: 12] = index[s];
      return packed_row;
    endfunction

    function int distinct();
      int count;
      bit seen;
      count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        seen = 0;
        for (int t = 0; t < s; t++)
          if (index[t] == index[s])
            seen = 1;
        if (!seen)
          count++;
      end
      return count;
    endfunction
  endclass

  class glu_ref_model;

    // Shared memory as a short history of fills for every row
    bit [127:0] value [ROWS][HISTORY];
    longint     stamp [ROWS][HISTORY];
    int         depth [ROWS];
    bit         dropped [ROWS];

    // Vectors in acceptance order, one queue per LOADER
    glu_ref_vector expected [4][$];

    int         order_free_rows;
    int         later_values_seen;
    string      last_message;

    function new();
      for (int r = 0; r < ROWS; r++) begin
        depth[r] = 0;
        dropped[r] = 0;
      end
      order_free_rows = 0;
      later_values_seen = 0;
      last_message = "";
    endfunction

    // Record a fill that the design has taken (four rows from one l1 word)
    function void fill(longint cycle, bit [9:0] address, bit [511:0] data);
      int row;
      for (int j = 0; j < 4; j++) begin
        row = 4 * address + j;
        if (depth[row] == HISTORY) begin
          for (int h = 0; h < HISTORY - 1; h++) begin
            value[row][h] = value[row][h + 1];
            stamp[row][h] = stamp[row][h + 1];
          end
          depth[row] = HISTORY - 1;
          dropped[row] = 1;
        end
        value[row][depth[row]] = data[128*j +: 128];
        stamp[row][depth[row]] = cycle;
        depth[row]++;
      end
    endfunction

    function bit known(int row);
      return depth[row] > 0;
    endfunction

    // Latest value of a row, as the bench last wrote it
    function bit [127:0] current(int row);
      return value[row][depth[row] - 1];
    endfunction

    // History entry that a vector accepted in cycle a must at least see; -1 when the history is too short
    function int seen_entry(int row, longint accepted);
      int found;
      found = -1;
      for (int h = 0; h < depth[row]; h++)
        if (stamp[row][h] <= accepted + ORDER_WINDOW)
          found = h;
      return found;
    endfunction

    function bit [127:0] row_value(int row, longint accepted);
      int h;
      h = seen_entry(row, accepted);
      return h < 0 ? '0 : value[row][h];
    endfunction

    // Number of later fills that the order rule leaves free for this row
    function int later_fills(int row, longint accepted);
      int h;
      h = seen_entry(row, accepted);
      return h < 0 ? 0 : depth[row] - 1 - h;
    endfunction

    // The row's value is the one the order rule asks for, or that of a later fill
    function bit row_allowed(int row, longint accepted, bit [127:0] data, output bit later);
      int h;
      h = seen_entry(row, accepted);
      later = 0;
      if (h < 0)
        return 0;
      if (value[row][h] == data)
        return 1;
      for (int l = h + 1; l < depth[row]; l++)
        if (value[row][l] == data) begin
          later = 1;
          return 1;
        end
      return 0;
    endfunction

    // Expected beat k of a vector's tile, rows taken as the order rule asks
    function bit [511:0] beat(glu_ref_vector vector, int k);
      bit [127:0] slot [SLOTS];
      for (int s = 0; s < SLOTS; s++)
        slot[s] = row_value(vector.index[s], vector.accepted);
      return format_beat(slot, vector.transpose, k);
    endfunction

    // Row-major beat k carries slots 4k..4k+3; transposed beat k carries rows 4(k mod 2)..+3 of the
    // transpose of block k/2 (slots 8b..8b+7, eight 16-bit elements a row)
    static function bit [511:0] format_beat(bit [127:0] slot [SLOTS], bit transpose, int k);
      bit [511:0] data;
      int block;
      int t_row;
      data = '0;
      if (!transpose) begin
        for (int i = 0; i < 4; i++)
          data[128*i +: 128] = slot[4*k + i];
      end else begin
        block = k / 2;
        for (int i = 0; i < 4; i++) begin
          t_row = 4 * (k % 2) + i;
          for (int e = 0; e < 8; e++)
            data[128*i + 16*e +: 16] = slot[8*block + e][16*t_row +: 16];
        end
      end
      return data;
    endfunction

    // Slot rows that four beats carry
    static function void tile_slots(bit [511:0] beats [4], bit transpose, output bit [127:0] slot [SLOTS]);
      int k;
      for (int s = 0; s < SLOTS; s++) begin
        if (!transpose) begin
          slot[s] = beats[s / 4][128*(s % 4) +: 128];
        end else begin
          for (int r = 0; r < 8; r++) begin
            k = 2 * (s / 8) + r / 4;
            slot[s][16*r +: 16] = beats[k][128*(r % 4) + 16*(s % 8) +: 16];
          end
        end
      end
    endfunction

    function void accept(int loader, longint cycle, bit transpose, bit [191:0] row);
      glu_ref_vector vector;
      vector = new();
      vector.loader = loader;
      vector.accepted = cycle;
      vector.transpose = transpose;
      vector.set_row(row);
      expected[loader].push_back(vector);
    endfunction

    function int outstanding(int loader);
      return expected[loader].size();
    endfunction

    function int outstanding_all();
      return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
    endfunction

    function glu_ref_vector oldest(int loader);
      return expected[loader].size() > 0 ? expected[loader][0] : null;
    endfunction

    // Check a complete tile against the oldest vector of its LOADER; returns 1 when it matches
    function bit tile(int loader, bit [511:0] beats [4]);
      glu_ref_vector vector;
      bit [127:0] seen [SLOTS];
      bit [511:0] want;
      bit later;
      bit exact;
      int row;

      last_message = "";
      if (expected[loader].size() == 0) begin
        last_message = $sformatf("loader %0d sent a tile with no vector outstanding", loader);
        return 0;
      end
      vector = expected[loader].pop_front();

      // Check that every row is known and its history long enough
      for (int s = 0; s < SLOTS; s++) begin
        row = vector.index[s];
        if (seen_entry(row, vector.accepted) < 0) begin
          last_message = $sformatf("loader %0d: row %0d of slot %0d has no known value (%s)", loader, row, s,
                                   dropped[row] ? "fill history too short" : "never filled");
          return 0;
        end
      end

      // Compare every beat with the strict expectation
      exact = 1;
      for (int k = 0; k < 4; k++)
        if (beats[k] !== beat(vector, k))
          exact = 0;
      if (exact)
        return 1;

      // Accept a later fill of an order-free row; duplicates must carry one value
      tile_slots(beats, vector.transpose, seen);
      for (int s = 0; s < SLOTS; s++) begin
        row = vector.index[s];
        if (!row_allowed(row, vector.accepted, seen[s], later)) begin
          for (int k = 0; k < 4; k++) begin
            want = beat(vector, k);
            if (beats[k] !== want) begin
              for (int i = 0; i < 4; i++)
                if (beats[k][128*i +: 128] !== want[128*i +: 128]) begin
                  last_message = $sformatf("loader %0d, vector accepted in cycle %0d (%s, slot 0 row %0d): beat %0d row %0d expected %032h seen %032h (slot %0d, row %0d)%s",
                                           loader, vector.accepted, vector.transpose ? "transposed" : "row-major",
                                           vector.index[0], k, i, want[128*i +: 128], beats[k][128*i +: 128], s, row,
                                           next_matches(loader, beats) ? "; the tile matches a later vector (order)" : "");
                  return 0;
                end
            end
          end
          last_message = $sformatf("loader %0d, vector accepted in cycle %0d: slot %0d row %0d seen %032h, not allowed",
                                   loader, vector.accepted, s, row, seen[s]);
          return 0;
        end
        if (later)
          later_values_seen++;
      end
      for (int s = 0; s < SLOTS; s++)
        for (int t = 0; t < s; t++)
          if (vector.index[s] == vector.index[t] && seen[s] !== seen[t]) begin
            last_message = $sformatf("loader %0d, vector accepted in cycle %0d: slots %0d and %0d of row %0d differ",
                                     loader, vector.accepted, t, s, vector.index[s]);
            return 0;
          end
      order_free_rows++;
      return 1;
    endfunction

    // The tile would match the next vector in line
    function bit next_matches(int loader, bit [511:0] beats [4]);
      glu_ref_vector vector;
      if (expected[loader].size() == 0)
        return 0;
      vector = expected[loader][0];
      for (int k = 0; k < 4; k++)
        if (beats[k] !== beat(vector, k))
          return 0;
      return 1;
    endfunction

    // Core reset: vectors in flight are dropped, the memory keeps its rows
    function void core_reset();
      for (int n = 0; n < 4; n++)
        expected[n].delete();
    endfunction

  endclass

endpackage
