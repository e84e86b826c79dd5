-- SMEM pick and grant pipeline

const
  LOADERS: 2;
  BANKS: 2;
  STAGING: 1;
  PENDING: 2;
  TRANSFER: 1;
  PICKS: 1;
  CAPACITY: STAGING + PENDING;

  -- rows in the request register in cycle r must see a fill driven in cycle c when r >= c - FILL_WINDOW
  FILL_WINDOW: 1;

  -- longest run of cycles without a grant while entries wait and no fill blocks
  WAIT_LIMIT: LOADERS - 1;
  FILL_EXCUSE: true;

  -- seeded faults: 1 pick ignores the fill, 2 one credit too many, 3 fixed priority
  BUG: 0;

type
  loader_t: 0..LOADERS-1;
  bank_t: 0..BANKS-1;
  fill_t: 0..BANKS;
  owed_t: 0..3;

  row_t: record
    bank: bank_t;
    owed: owed_t;
  end;

  transfer_t: record
    count: 0..TRANSFER;
    row: array [0..TRANSFER-1] of row_t;
  end;

  staging_t: record
    count: 0..STAGING;
    row: array [0..STAGING-1] of row_t;
  end;

  pending_t: record
    count: 0..PENDING;
    row: array [0..PENDING-1] of row_t;
  end;

  loader_state_t: record
    credits: 0..CAPACITY + 1;
    credit_register: 0..PICKS;
    credit_station: 0..PICKS;
    request: transfer_t;
    station: transfer_t;
    staging: staging_t;
    pending: pending_t;
    waiting: 0..WAIT_LIMIT + 1;
  end;

var
  loader: array [loader_t] of loader_state_t;
  pointer: array [bank_t] of loader_t;
  fill_register: fill_t;
  fill_input: fill_t;

-- environment choice of one request transfer: 0 none, 1 + bank one row
function choice_count(choice: 0..BANKS): 0..TRANSFER;
begin
  if choice = 0 then
    return 0;
  end;
  return 1;
end;

function fill_takes(bank: bank_t): boolean;
begin
  if BUG = 1 then
    return false;
  end;
  return fill_input = bank;
end;

function in_flight(n: loader_t): 0..4 * CAPACITY;
begin
  return loader[n].request.count + loader[n].station.count + loader[n].staging.count + loader[n].pending.count;
end;

-- count fills to a bank that have not yet passed the fill input register
function fills_ahead(bank: bank_t; port: fill_t): owed_t;
var
  count: owed_t;
begin
  count := 0;
  if fill_register = bank then
    count := count + 1;
  end;
  if port = bank then
    count := count + 1;
  end;
  return count;
end;

procedure mark_transfer(var t: transfer_t; bank: bank_t);
begin
  for i := 0 to TRANSFER - 1 do
    if i < t.count then
      if t.row[i].bank = bank then
        t.row[i].owed := t.row[i].owed + 1;
      end;
    end;
  end;
end;

procedure pass_transfer(var t: transfer_t; bank: bank_t);
begin
  for i := 0 to TRANSFER - 1 do
    if i < t.count then
      if t.row[i].bank = bank & t.row[i].owed > 0 then
        t.row[i].owed := t.row[i].owed - 1;
      end;
    end;
  end;
end;

procedure clock(choice0: 0..BANKS; choice1: 0..BANKS; port: fill_t);
var
  picked: array [loader_t] of array [0..PICKS-1] of 0..PENDING;
  pick_bank: array [loader_t] of array [0..PICKS-1] of fill_t;
  winner: array [bank_t] of 0..LOADERS;
  granted: array [loader_t] of array [0..PENDING-1] of boolean;
  grants: array [loader_t] of 0..PICKS;
  pending: pending_t;
  staging: staging_t;
  station: transfer_t;
  request: transfer_t;
  moved: 0..PENDING;
  choice: 0..BANKS;
  candidate: loader_t;
  had_entries: boolean;
begin
  -- pick oldest entry outside the fill's bank
  for n: loader_t do
    for p := 0 to PICKS - 1 do
      picked[n][p] := PENDING;
      pick_bank[n][p] := BANKS;
    end;
    for e := 0 to PENDING - 1 do
      if e < loader[n].pending.count & picked[n][0] = PENDING then
        if !fill_takes(loader[n].pending.row[e].bank) then
          picked[n][0] := e;
          pick_bank[n][0] := loader[n].pending.row[e].bank;
        end;
      end;
    end;

    -- second pick in another bank
    if PICKS = 2 & picked[n][0] != PENDING then
      for e := 0 to PENDING - 1 do
        if e < loader[n].pending.count & picked[n][PICKS - 1] = PENDING then
          if !fill_takes(loader[n].pending.row[e].bank) & loader[n].pending.row[e].bank != pick_bank[n][0] then
            picked[n][PICKS - 1] := e;
            pick_bank[n][PICKS - 1] := loader[n].pending.row[e].bank;
          end;
        end;
      end;
    end;
  end;

  -- grant one loader per bank, round robin from the pointer
  for b: bank_t do
    winner[b] := LOADERS;
    for i := 0 to LOADERS - 1 do
      candidate := (pointer[b] + i) % LOADERS;
      if winner[b] = LOADERS then
        for p := 0 to PICKS - 1 do
          if pick_bank[candidate][p] = b then
            winner[b] := candidate;
          end;
        end;
      end;
    end;
    if winner[b] != LOADERS then
      assert fill_input != b "read granted in the bank of the fill";
      if BUG != 3 then
        pointer[b] := (winner[b] + 1) % LOADERS;
      end;
    end;
  end;

  -- mark granted entries and check round robin
  for n: loader_t do
    grants[n] := 0;
    for e := 0 to PENDING - 1 do
      granted[n][e] := false;
    end;
    for p := 0 to PICKS - 1 do
      if pick_bank[n][p] != BANKS then
        if winner[pick_bank[n][p]] = n then
          granted[n][picked[n][p]] := true;
          grants[n] := grants[n] + 1;
          assert loader[n].pending.row[picked[n][p]].owed = 0 "read granted before a fill it must see";
        else
          -- with two loaders the pointer must now rest on the loser
          assert pointer[pick_bank[n][p]] = n "round robin pointer not at the losing loader";
        end;
      end;
    end;

    -- count cycles without a grant
    had_entries := loader[n].pending.count > 0;
    if grants[n] > 0 | !had_entries | (FILL_EXCUSE & fill_input != BANKS) then
      loader[n].waiting := 0;
    else
      assert loader[n].waiting < WAIT_LIMIT "waiting loader not granted within the bound";
      loader[n].waiting := loader[n].waiting + 1;
    end;
  end;

  -- release the fill that leaves the fill input register
  if fill_input != BANKS then
    for n: loader_t do
      pass_transfer(loader[n].request, fill_input);
      pass_transfer(loader[n].station, fill_input);
      for i := 0 to STAGING - 1 do
        if i < loader[n].staging.count then
          if loader[n].staging.row[i].bank = fill_input & loader[n].staging.row[i].owed > 0 then
            loader[n].staging.row[i].owed := loader[n].staging.row[i].owed - 1;
          end;
        end;
      end;
      for e := 0 to PENDING - 1 do
        if e < loader[n].pending.count then
          if loader[n].pending.row[e].bank = fill_input & loader[n].pending.row[e].owed > 0 then
            loader[n].pending.row[e].owed := loader[n].pending.row[e].owed - 1;
          end;
        end;
      end;
    end;
  end;

  -- mark rows that must see the fill driven this cycle
  if port != BANKS then
    for n: loader_t do
      mark_transfer(loader[n].request, port);
      if FILL_WINDOW >= 1 then
        mark_transfer(loader[n].station, port);
      end;
      if FILL_WINDOW >= 2 then
        for i := 0 to STAGING - 1 do
          if i < loader[n].staging.count then
            if loader[n].staging.row[i].bank = port then
              loader[n].staging.row[i].owed := loader[n].staging.row[i].owed + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  for n: loader_t do
    -- drop granted entries, keep age order
    undefine pending;
    pending.count := 0;
    for e := 0 to PENDING - 1 do
      if e < loader[n].pending.count then
        if !granted[n][e] then
          pending.row[pending.count] := loader[n].pending.row[e];
          pending.count := pending.count + 1;
        end;
      end;
    end;

    -- move staged rows into free entries in order
    -- Fill only the entries that were free at the start of the cycle, because
    -- the RTL chooses them from its registered valid bits. An entry granted in
    -- this cycle is refilled at the end of the next.
    undefine staging;
    staging.count := 0;
    moved := 0;
    for i := 0 to STAGING - 1 do
      if i < loader[n].staging.count then
        if loader[n].pending.count + moved < PENDING then
          pending.row[pending.count] := loader[n].staging.row[i];
          pending.count := pending.count + 1;
          moved := moved + 1;
        else
          staging.row[staging.count] := loader[n].staging.row[i];
          staging.count := staging.count + 1;
        end;
      end;
    end;

    assert staging.count = 0 | loader[n].pending.count + moved = PENDING "staged row left behind a free entry";

    -- take the request station into staging
    for i := 0 to TRANSFER - 1 do
      if i < loader[n].station.count then
        assert staging.count < STAGING "staging overflow";
        staging.row[staging.count] := loader[n].station.row[i];
        staging.count := staging.count + 1;
      end;
    end;

    -- new request transfer from the loader
    if n = 0 then
      choice := choice0;
    else
      choice := choice1;
    end;
    undefine request;
    request.count := choice_count(choice);
    if choice > 0 then
      request.row[0].bank := choice - 1;
      request.row[0].owed := fills_ahead(choice - 1, port);
    end;

    -- return credits, three cycles after the grant
    assert loader[n].credits + loader[n].credit_station - request.count <= CAPACITY + 1 "request credit overflow";
    loader[n].credits := loader[n].credits + loader[n].credit_station - request.count;
    loader[n].credit_station := loader[n].credit_register;
    loader[n].credit_register := grants[n];

    loader[n].pending := pending;
    loader[n].staging := staging;
    loader[n].station := loader[n].request;
    loader[n].request := request;
  end;

  -- advance the fill path
  fill_input := fill_register;
  fill_register := port;
end;

startstate "reset"
begin
  for n: loader_t do
    undefine loader[n];
    if BUG = 2 then
      loader[n].credits := CAPACITY + 1;
    else
      loader[n].credits := CAPACITY;
    end;
    loader[n].credit_register := 0;
    loader[n].credit_station := 0;
    loader[n].request.count := 0;
    loader[n].station.count := 0;
    loader[n].staging.count := 0;
    loader[n].pending.count := 0;
    loader[n].waiting := 0;
  end;
  for b: bank_t do
    pointer[b] := 0;
  end;
  fill_register := BANKS;
  fill_input := BANKS;
end;

ruleset choice0: 0..BANKS; choice1: 0..BANKS; port: fill_t do
  rule "clock"
    choice_count(choice0) <= loader[0].credits & choice_count(choice1) <= loader[1].credits
  ==>
  begin
    clock(choice0, choice1, port);
  end;
end;

-- every row and credit of a loader is somewhere exactly once
invariant "request credits conserved"
  forall n: loader_t do
    loader[n].credits + loader[n].credit_register + loader[n].credit_station + in_flight(n)
      = CAPACITY + (BUG = 2 ? 1 : 0)
  end;

invariant "staging and pending within their size"
  forall n: loader_t do
    loader[n].staging.count <= STAGING & loader[n].pending.count <= PENDING
  end;
