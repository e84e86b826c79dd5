-- LOADER and SMEM request, credit and return protocol

const
  LOADERS: 2;
  BANKS: 2;
  SLOTS: 2;
  BUFFERS: 2;
  STAGING: 1;
  PENDING: 2;
  CREDITS: STAGING + PENDING;
  TILE_BEATS: 1;
  BEAT_CREDITS: 2;
  IDS: 4;

  -- vectors of LOADER 0 (LOADER 1 sends one) and fills in one run, so the state space stays small
  VECTORS: 3;
  FILLS: 1;
  VERSIONS: FILLS + 1;

  -- seeded faults: 1 pick ignores the fill, 2 one credit too many, 3 any complete tile leaves first
  BUG: 0;

type
  loader_t: 0..LOADERS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  version_t: 0..VERSIONS-1;
  id_t: 0..IDS-1;
  mask_t: array [slot_t] of boolean;
  vector_t: 0..BANKS * BANKS - 1;

  -- one distinct row of a vector on its way to SMEM and back
  row_t: record
    bank: bank_t;
    mask: mask_t;
    buffer: buffer_t;
    id: id_t;
  end;

  read_t: record
    full: boolean;
    owner: loader_t;
    row: row_t;
    expected: version_t;
  end;

  fill_t: record
    full: boolean;
    bank: bank_t;
    version: version_t;
  end;

  command_t: enum { IDLE, READ, WRITE };

  bank_state_t: record
    command: command_t;
    read: read_t;
    write: version_t;
    memory: version_t;
    issued: version_t;
    driven: version_t;
  end;

  tile_buffer_t: record
    busy: boolean;
    id: id_t;
    unsent: 0..SLOTS;
    rows: array [0..SLOTS-1] of row_t;
    filled: mask_t;
  end;

  loader_state_t: record
    credits: 0..CREDITS + 1;
    beat_credits: 0..BEAT_CREDITS;
    accept_id: id_t;
    send_id: id_t;
    output_id: id_t;
    tiles: array [buffer_t] of tile_buffer_t;
    request_station: read_t;
    credit_station: 0..CREDITS + 1;
    return_station: read_t;
    staging: array [0..STAGING-1] of row_t;
    staged: 0..STAGING;
    pending: array [0..PENDING-1] of row_t;
    entries: 0..PENDING;
    tensor_beats: 0..BEAT_CREDITS;
    tensor_next: id_t;
    accepted: 0..VECTORS;
  end;

var
  fills: 0..FILLS;
  loader: array [loader_t] of loader_state_t;
  bank: array [bank_t] of bank_state_t;
  fill_register: fill_t;
  fill_input: fill_t;

function slot_bank(v: vector_t; s: slot_t): bank_t;
begin
  return (v / (s = 0 ? 1 : BANKS)) % BANKS;
end;

function next_id(i: id_t): id_t;
begin
  return (i + 1) % IDS;
end;

function complete(t: tile_buffer_t): boolean;
begin
  return forall s: slot_t do t.filled[s] end;
end;

function fill_takes(b: bank_t): boolean;
begin
  return fill_input.full & fill_input.bank = b;
end;

-- oldest pending entry that the fill does not block
function pick(n: loader_t): 0..PENDING;
var
  chosen: 0..PENDING;
begin
  chosen := PENDING;
  for e := 0 to PENDING - 1 do
    if e < loader[n].entries & chosen = PENDING then
      if BUG = 1 | !fill_takes(loader[n].pending[e].bank) then
        chosen := e;
      end;
    end;
  end;
  return chosen;
end;

-- move staged rows into free entries, in the same cycle as an arrival or a grant
procedure refill(n: loader_t);
begin
  while loader[n].staged > 0 & loader[n].entries < PENDING do
    loader[n].pending[loader[n].entries] := loader[n].staging[0];
    loader[n].entries := loader[n].entries + 1;
    for i := 0 to STAGING - 1 do
      if i + 1 < loader[n].staged then
        loader[n].staging[i] := loader[n].staging[i + 1];
      end;
    end;
    loader[n].staged := loader[n].staged - 1;
    undefine loader[n].staging[loader[n].staged];
  end;
end;

-- accept a vector into the next tile buffer in order
ruleset n: loader_t; v: vector_t do
  rule "accept vector"
    !loader[n].tiles[loader[n].accept_id % BUFFERS].busy
    & loader[n].accepted < (n = 0 ? VECTORS : 1)
  ==>
  var
    t: tile_buffer_t;
    found: boolean;
  begin
    undefine t;
    t.busy := true;
    t.id := loader[n].accept_id;
    t.unsent := 0;
    for s: slot_t do
      t.filled[s] := false;
    end;

    -- find duplicates, one row per distinct bank in slot order
    for s: slot_t do
      found := false;
      for r := 0 to SLOTS - 1 do
        if r < t.unsent then
          if t.rows[r].bank = slot_bank(v, s) then
            t.rows[r].mask[s] := true;
            found := true;
          end;
        end;
      end;
      if !found then
        t.rows[t.unsent].bank := slot_bank(v, s);
        for k: slot_t do
          t.rows[t.unsent].mask[k] := k = s;
        end;
        t.rows[t.unsent].buffer := loader[n].accept_id % BUFFERS;
        t.rows[t.unsent].id := loader[n].accept_id;
        t.unsent := t.unsent + 1;
      end;
    end;

    loader[n].tiles[loader[n].accept_id % BUFFERS] := t;
    loader[n].accept_id := next_id(loader[n].accept_id);
    loader[n].accepted := loader[n].accepted + 1;
  end;
end;

-- send the oldest unsent row, one credit a row
ruleset n: loader_t do
  rule "send request"
    loader[n].tiles[loader[n].send_id % BUFFERS].busy
    & loader[n].tiles[loader[n].send_id % BUFFERS].id = loader[n].send_id
    & loader[n].tiles[loader[n].send_id % BUFFERS].unsent > 0
    & loader[n].credits > 0
    & !loader[n].request_station.full
  ==>
  var
    t: tile_buffer_t;
  begin
    t := loader[n].tiles[loader[n].send_id % BUFFERS];
    loader[n].request_station.full := true;
    loader[n].request_station.owner := n;
    loader[n].request_station.row := t.rows[0];
    for r := 0 to SLOTS - 2 do
      if r + 1 < t.unsent then
        t.rows[r] := t.rows[r + 1];
      end;
    end;
    t.unsent := t.unsent - 1;
    undefine t.rows[t.unsent];
    loader[n].tiles[loader[n].send_id % BUFFERS] := t;
    loader[n].credits := loader[n].credits - 1;
    if t.unsent = 0 then
      loader[n].send_id := next_id(loader[n].send_id);
    end;
  end;
end;

-- request station into SMEM staging
ruleset n: loader_t do
  rule "stage request"
    loader[n].request_station.full
  ==>
  begin
    refill(n);
    if loader[n].staged = STAGING then
      error "request arrives at a full staging register";
    end;
    loader[n].staging[loader[n].staged] := loader[n].request_station.row;
    loader[n].staged := loader[n].staged + 1;
    undefine loader[n].request_station;
    loader[n].request_station.full := false;
  end;
end;

-- staged rows enter free pending entries in arrival order
ruleset n: loader_t do
  rule "enter pending"
    loader[n].staged > 0 & loader[n].entries < PENDING
  ==>
  begin
    refill(n);
  end;
end;

-- grant the pick into the bank command register and return a credit
ruleset n: loader_t do
  rule "grant"
    pick(n) != PENDING
    & bank[loader[n].pending[pick(n)].bank].command = IDLE
  ==>
  var
    e: 0..PENDING - 1;
    b: bank_t;
  begin
    e := pick(n);
    b := loader[n].pending[e].bank;
    if fill_takes(b) then
      error "read granted into the bank command register of a fill";
    end;
    bank[b].command := READ;
    bank[b].read.full := true;
    bank[b].read.owner := n;
    bank[b].read.row := loader[n].pending[e];
    bank[b].read.expected := bank[b].issued;
    for i := 0 to PENDING - 2 do
      if i >= e & i + 1 < loader[n].entries then
        loader[n].pending[i] := loader[n].pending[i + 1];
      end;
    end;
    loader[n].entries := loader[n].entries - 1;
    undefine loader[n].pending[loader[n].entries];
    refill(n);
    loader[n].credit_station := loader[n].credit_station + 1;
  end;
end;

-- credit station into the LOADER credit counter
ruleset n: loader_t do
  rule "return credit"
    loader[n].credit_station > 0
  ==>
  begin
    if loader[n].credits >= CREDITS + (BUG = 2 ? 1 : 0) then
      error "request credit returned above the reset count";
    end;
    loader[n].credits := loader[n].credits + 1;
    loader[n].credit_station := loader[n].credit_station - 1;
  end;
end;

-- fill port, one row of one bank a fill
ruleset b: bank_t do
  rule "drive fill"
    !fill_register.full & fills < FILLS
  ==>
  begin
    fills := fills + 1;
    bank[b].driven := bank[b].driven + 1;
    fill_register.full := true;
    fill_register.bank := b;
    fill_register.version := bank[b].driven;
  end;
end;

rule "fill register to fill input"
  fill_register.full & !fill_input.full
==>
begin
  fill_input := fill_register;
  undefine fill_register;
  fill_register.full := false;
end;

-- a fill has no ready, so it only waits for a read granted before it
rule "fill into bank command register"
  fill_input.full & bank[fill_input.bank].command = IDLE
==>
begin
  bank[fill_input.bank].command := WRITE;
  bank[fill_input.bank].write := fill_input.version;
  bank[fill_input.bank].issued := fill_input.version;
  undefine fill_input;
  fill_input.full := false;
end;

-- read data goes through the return crossbar to the return station of its owner
ruleset b: bank_t do
  rule "bank access"
    bank[b].command != IDLE
    & (bank[b].command = WRITE | !loader[bank[b].read.owner].return_station.full)
  ==>
  begin
    if bank[b].command = WRITE then
      bank[b].memory := bank[b].write;
    else
      if bank[b].memory != bank[b].read.expected then
        error "read data differs from the memory value at its grant";
      end;
      loader[bank[b].read.owner].return_station := bank[b].read;
    end;
    bank[b].command := IDLE;
    undefine bank[b].read;
    bank[b].read.full := false;
    undefine bank[b].write;
  end;
end;

-- write the row into every slot of its mask
ruleset n: loader_t do
  rule "write tile buffer"
    loader[n].return_station.full
  ==>
  var
    row: row_t;
  begin
    row := loader[n].return_station.row;
    if !loader[n].tiles[row.buffer].busy | loader[n].tiles[row.buffer].id != row.id then
      error "row returned to a tile buffer of another vector";
    end;
    for s: slot_t do
      if row.mask[s] then
        if loader[n].tiles[row.buffer].filled[s] then
          error "tile buffer slot written twice";
        end;
        loader[n].tiles[row.buffer].filled[s] := true;
      end;
    end;
    undefine loader[n].return_station;
    loader[n].return_station.full := false;
  end;
end;

-- the oldest complete tile leaves with credits for all its beats
ruleset n: loader_t; t: buffer_t do
  rule "send tile"
    loader[n].tiles[t].busy
    & complete(loader[n].tiles[t])
    & (BUG = 3 | loader[n].tiles[t].id = loader[n].output_id)
    & loader[n].beat_credits >= TILE_BEATS
  ==>
  begin
    if loader[n].tiles[t].id != loader[n].tensor_next then
      error "tile leaves out of acceptance order";
    end;
    loader[n].tensor_next := next_id(loader[n].tensor_next);
    loader[n].tensor_beats := loader[n].tensor_beats + TILE_BEATS;
    loader[n].beat_credits := loader[n].beat_credits - TILE_BEATS;
    loader[n].output_id := next_id(loader[n].output_id);
    undefine loader[n].tiles[t];
    loader[n].tiles[t].busy := false;
  end;
end;

ruleset n: loader_t do
  rule "tensor core returns a beat credit"
    loader[n].tensor_beats > 0
  ==>
  begin
    if loader[n].beat_credits = BEAT_CREDITS then
      error "beat credit returned above the reset count";
    end;
    loader[n].tensor_beats := loader[n].tensor_beats - 1;
    loader[n].beat_credits := loader[n].beat_credits + 1;
  end;
end;

startstate "reset"
begin
  for n: loader_t do
    undefine loader[n];
    loader[n].credits := CREDITS + (BUG = 2 ? 1 : 0);
    loader[n].beat_credits := BEAT_CREDITS;
    loader[n].accept_id := 0;
    loader[n].send_id := 0;
    loader[n].output_id := 0;
    for t: buffer_t do
      loader[n].tiles[t].busy := false;
    end;
    loader[n].request_station.full := false;
    loader[n].credit_station := 0;
    loader[n].return_station.full := false;
    loader[n].staged := 0;
    loader[n].entries := 0;
    loader[n].tensor_beats := 0;
    loader[n].tensor_next := 0;
    loader[n].accepted := 0;
  end;
  fills := 0;
  for b: bank_t do
    undefine bank[b];
    bank[b].command := IDLE;
    bank[b].read.full := false;
    bank[b].memory := 0;
    bank[b].issued := 0;
    bank[b].driven := 0;
  end;
  undefine fill_register;
  fill_register.full := false;
  undefine fill_input;
  fill_input.full := false;
end;

invariant "SMEM holds no more rows than its credits"
  forall n: loader_t do
    loader[n].staged <= STAGING & loader[n].entries <= PENDING
  end;

invariant "request credits conserved"
  forall n: loader_t do
    loader[n].credits + (loader[n].request_station.full ? 1 : 0) + loader[n].staged + loader[n].entries
      + loader[n].credit_station = CREDITS + (BUG = 2 ? 1 : 0)
  end;

invariant "beat credits conserved"
  forall n: loader_t do
    loader[n].beat_credits + loader[n].tensor_beats = BEAT_CREDITS
  end;

-- every run is finite, so a state with no rule left must be the drained one
rule "drained"
  fills = FILLS
  & !fill_register.full & !fill_input.full
  & forall b: bank_t do bank[b].command = IDLE end
  & forall n: loader_t do
      loader[n].accepted = (n = 0 ? VECTORS : 1)
      & loader[n].tensor_beats = 0
      & !loader[n].request_station.full & !loader[n].return_station.full
      & loader[n].staged = 0 & loader[n].entries = 0 & loader[n].credit_station = 0
      & forall t: buffer_t do !loader[n].tiles[t].busy end
    end
==>
begin
end;
