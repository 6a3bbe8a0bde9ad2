-- =====================================================================
-- trf_steering.m   Collision buffer steering pipeline, cycle model
-- =====================================================================

-- =====================================================================
-- Sizes
-- =====================================================================

const
  TILES        : 2;
  ROWS         : 1;
  VALUES       : 2;
  DEPTH        : 3;
  READY_LEVEL  : DEPTH - 2;
  STARVE_LIMIT : 8;
  AGE_LIMIT    : STARVE_LIMIT + 2;
  DRAIN_LIMIT  : DEPTH + 2;
  RESET_CYCLES : 4;
  IDS          : DEPTH + TILES + 1;

type
  tile_t  : 0 .. TILES - 1;
  row_t   : 0 .. ROWS - 1;
  data_t  : 0 .. VALUES - 1;
  id_t    : scalarset (IDS);
  place_t : 0 .. IDS - 1;
  slot_t  : 0 .. DEPTH - 1;
  fill_t  : 0 .. DEPTH;
  target_t: 0 .. TILES;
  starve_t: 0 .. STARVE_LIMIT + 1;

  load_t : record
    valid : boolean;
    tile  : tile_t;
    row   : row_t;
    data  : data_t;
  end;

  writeback_t : record
    valid : boolean;
    tile  : tile_t;
    row   : row_t;
    data  : data_t;
    id    : id_t;
  end;

  tile_input_t : record
    ld : load_t;
    wb : writeback_t;
  end;

-- =====================================================================
-- Design state
-- =====================================================================

var
  reset_len : 0 .. RESET_CYCLES;
  reset_reg : boolean;
  ld_ready  : boolean;
  wb_ready  : boolean;
  ld_port   : load_t;
  wb_port   : writeback_t;
  entry     : array [slot_t] of writeback_t;
  starve    : starve_t;
  tile_in   : array [tile_t] of tile_input_t;
  bank      : array [tile_t] of array [row_t] of data_t;

-- =====================================================================
-- Checking state
-- =====================================================================

-- Every accepted writeback gets an identifier that is live until it is
-- written or discarded by reset.  Each tile keeps the live identifiers
-- in acceptance order, and expect holds the value that each row must
-- end with.  Identifiers are a scalarset, so states that differ only in
-- their naming are explored once.
var
  live       : array [id_t] of boolean;
  queue      : array [tile_t] of record
                 count : 0 .. IDS;
                 ids   : array [place_t] of id_t;
               end;
  expect     : array [tile_t] of array [row_t] of data_t;
  reference  : array [slot_t] of load_t;
  oldest_age : 0 .. AGE_LIMIT;
  idle       : 0 .. DRAIN_LIMIT;
  bubble     : 0 .. 2;

-- =====================================================================
-- Procedures
-- =====================================================================

procedure ClearLoad(var l : load_t);
begin
  undefine l;
  l.valid := false;
end;

procedure ClearWriteback(var w : writeback_t);
begin
  undefine w;
  w.valid := false;
end;

function Occupancy() : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if entry[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function LoadTarget() : target_t;
begin
  if ld_port.valid then
    return ld_port.tile;
  end;
  return TILES;
end;

function Copies(id : id_t) : 0 .. IDS;
var n : 0 .. IDS;
begin
  n := 0;
  if wb_port.valid & wb_port.id = id then
    n := n + 1;
  end;
  for i : slot_t do
    if entry[i].valid & entry[i].id = id then
      n := n + 1;
    end;
  end;
  for t : tile_t do
    if tile_in[t].wb.valid & tile_in[t].wb.id = id then
      n := n + 1;
    end;
  end;
  return n;
end;

function RowPending(t : tile_t; r : row_t) : boolean;
begin
  if ld_port.valid & ld_port.tile = t & ld_port.row = r then
    return true;
  end;
  if wb_port.valid & wb_port.tile = t & wb_port.row = r then
    return true;
  end;
  for i : slot_t do
    if entry[i].valid & entry[i].tile = t & entry[i].row = r then
      return true;
    end;
    if reference[i].valid & reference[i].tile = t & reference[i].row = r then
      return true;
    end;
  end;
  if tile_in[t].ld.valid & tile_in[t].ld.row = r then
    return true;
  end;
  if tile_in[t].wb.valid & tile_in[t].wb.row = r then
    return true;
  end;
  return false;
end;

procedure Retire(t : tile_t; id : id_t);
begin
  assert live[id] "writeback written twice or after reset";
  assert queue[t].ids[0] = id "writeback order within a tile";
  live[id] := false;
  for k : place_t do
    if k + 1 < queue[t].count then
      queue[t].ids[k] := queue[t].ids[k + 1];
    elsif k + 1 = queue[t].count then
      undefine queue[t].ids[k];
    end;
  end;
  queue[t].count := queue[t].count - 1;
end;

-- Reference buffer.  It applies the hold and replay rules to the rows
-- accepted at the previous edge, apart from the design state, and sets
-- expect in write order: the load, a writeback that is not held, then
-- the writeback that leaves.
procedure ReferenceStep();
var
  target    : target_t;
  leave     : fill_t;
  tile_held : boolean;
  count     : fill_t;
begin
  target := LoadTarget();
  if ld_port.valid then
    expect[ld_port.tile][ld_port.row] := ld_port.data;
  end;

  tile_held := false;
  if wb_port.valid then
    for k : slot_t do
      if reference[k].valid then
        if reference[k].tile = wb_port.tile then
          tile_held := true;
        end;
      end;
    end;
    if !tile_held & wb_port.tile != target then
      expect[wb_port.tile][wb_port.row] := wb_port.data;
    end;
  end;

  leave := DEPTH;
  for k : slot_t do
    if leave = DEPTH & reference[k].valid then
      if reference[k].tile != target then
        leave := k;
      end;
    end;
  end;
  if leave != DEPTH then
    expect[reference[leave].tile][reference[leave].row] := reference[leave].data;
    for k : slot_t do
      if k >= leave then
        if k + 1 < DEPTH then
          reference[k] := reference[k + 1];
        else
          ClearLoad(reference[k]);
        end;
      end;
    end;
  end;

  if wb_port.valid & (tile_held | wb_port.tile = target) then
    count := 0;
    for k : slot_t do
      if reference[k].valid then
        count := count + 1;
      end;
    end;
    assert count < DEPTH "stated rules overflow the buffer";
    reference[count].valid := true;
    reference[count].tile := wb_port.tile;
    reference[count].row := wb_port.row;
    reference[count].data := wb_port.data;
  end;
end;

-- =====================================================================
-- Reset state
-- =====================================================================

-- Banks start at data value 0 in both the design and the expectation,
-- so that unwritten rows compare equal.
startstate "reset"
begin
  reset_len := 0;
  reset_reg := false;
  ld_ready := true;
  wb_ready := true;
  ClearLoad(ld_port);
  ClearWriteback(wb_port);
  for i : slot_t do
    ClearWriteback(entry[i]);
    ClearLoad(reference[i]);
  end;
  starve := 0;
  for t : tile_t do
    ClearLoad(tile_in[t].ld);
    ClearWriteback(tile_in[t].wb);
    for r : row_t do
      bank[t][r] := 0;
      expect[t][r] := 0;
    end;
    queue[t].count := 0;
    undefine queue[t].ids;
  end;
  for id : id_t do
    live[id] := false;
  end;
  oldest_age := 0;
  idle := 0;
  bubble := 0;
end;

-- =====================================================================
-- Clock edge
-- =====================================================================

-- One rule is one rising edge of clk, with the port inputs sampled at
-- that edge.  Valid is only offered while ready is high, since the block
-- ignores valid otherwise, and idle payloads are fixed at 0.  Once low,
-- rst_n stays low for at least RESET_CYCLES edges.
ruleset rst_n : boolean;
        ld_valid : boolean; ld_tile : tile_t; ld_row : row_t; ld_data : data_t;
        wb_valid : boolean; wb_tile : tile_t; wb_row : row_t; wb_data : data_t;
        new_id : id_t do
rule "edge"
  (rst_n -> (reset_len = 0 | reset_len = RESET_CYCLES)) &
  (ld_valid -> (rst_n & ld_ready)) &
  (wb_valid -> (rst_n & wb_ready & !live[new_id] & Copies(new_id) = 0)) &
  (!ld_valid -> (ld_tile = 0 & ld_row = 0 & ld_data = 0)) &
  (!wb_valid -> (wb_tile = 0 & wb_row = 0 & wb_data = 0))
==>
var
  held       : fill_t;
  ld_target  : target_t;
  replay     : fill_t;
  blocked    : boolean;
  forward    : boolean;
  hold       : boolean;
  leaving    : writeback_t;
  has_oldest : boolean;
  oldest_id  : id_t;
  next_held  : 0 .. DEPTH + 1;
begin

  -- Tile collision decision and bank writes
  for t : tile_t do
    if tile_in[t].ld.valid then
      bank[t][tile_in[t].ld.row] := tile_in[t].ld.data;
    elsif tile_in[t].wb.valid then
      Retire(t, tile_in[t].wb.id);
      bank[t][tile_in[t].wb.row] := tile_in[t].wb.data;
    end;
  end;

  -- Reset discards every writeback still live, all of them held
  if reset_reg then
    for id : id_t do
      live[id] := false;
    end;
    for t : tile_t do
      queue[t].count := 0;
      undefine queue[t].ids;
    end;
    for i : slot_t do
      ClearLoad(reference[i]);
    end;
  end;

  -- Replay choice, oldest first
  held := Occupancy();
  has_oldest := held > 0;
  if has_oldest then
    oldest_id := entry[0].id;
  end;
  ld_target := LoadTarget();
  replay := DEPTH;
  if !reset_reg then
    for i : slot_t do
      if replay = DEPTH & entry[i].valid then
        if entry[i].tile != ld_target then
          replay := i;
        end;
      end;
    end;
  end;

  -- Hold decision for the new writeback
  blocked := false;
  forward := false;
  hold := false;
  if wb_port.valid & !reset_reg then
    for i : slot_t do
      if entry[i].valid then
        if entry[i].tile = wb_port.tile then
          blocked := true;
        end;
      end;
    end;
    forward := !blocked;
    hold := blocked | wb_port.tile = ld_target;
  end;

  -- Broadcast into the tile input registers
  ClearWriteback(leaving);
  if replay != DEPTH then
    leaving := entry[replay];
  end;
  for t : tile_t do
    ClearLoad(tile_in[t].ld);
    ClearWriteback(tile_in[t].wb);
    if ld_target = t then
      tile_in[t].ld := ld_port;
    end;
    if leaving.valid & leaving.tile = t then
      tile_in[t].wb := leaving;
    end;
    if forward & wb_port.tile = t then
      assert !tile_in[t].wb.valid "two writebacks broadcast to one tile";
      tile_in[t].wb := wb_port;
    end;
  end;

  -- Buffer update, arrival order kept
  if replay != DEPTH then
    for i : slot_t do
      if i >= replay then
        if i + 1 < DEPTH then
          entry[i] := entry[i + 1];
        else
          ClearWriteback(entry[i]);
        end;
      end;
    end;
  end;
  if hold then
    next_held := Occupancy() + 1;
    assert next_held <= DEPTH "collision buffer overflow";
    entry[next_held - 1] := wb_port;
  end;

  -- Reset discards every held writeback
  if reset_reg then
    for i : slot_t do
      ClearWriteback(entry[i]);
    end;
  end;

  -- Stated outcome
  if !reset_reg then
    ReferenceStep();
  end;

  -- Starvation count
  if reset_reg | !has_oldest | replay = 0 then
    starve := 0;
  elsif starve <= STARVE_LIMIT then
    starve := starve + 1;
  end;

  -- Ready registers from the next state
  ld_ready := rst_n & starve != STARVE_LIMIT;
  wb_ready := rst_n & Occupancy() <= READY_LEVEL;
  reset_reg := !rst_n;
  if rst_n then
    reset_len := 0;
  elsif reset_len < RESET_CYCLES then
    reset_len := reset_len + 1;
  end;

  -- Port registers
  ClearLoad(ld_port);
  ClearWriteback(wb_port);
  if ld_valid then
    ld_port.valid := true;
    ld_port.tile := ld_tile;
    ld_port.row := ld_row;
    ld_port.data := ld_data;
  end;
  if wb_valid then
    wb_port.valid := true;
    wb_port.tile := wb_tile;
    wb_port.row := wb_row;
    wb_port.data := wb_data;
    wb_port.id := new_id;
    live[new_id] := true;
    queue[wb_tile].ids[queue[wb_tile].count] := new_id;
    queue[wb_tile].count := queue[wb_tile].count + 1;
  end;

  -- Oldest entry age, idle edges and load bubbles
  if has_oldest & entry[0].valid then
    if entry[0].id = oldest_id & oldest_age < AGE_LIMIT then
      oldest_age := oldest_age + 1;
    elsif entry[0].id != oldest_id then
      oldest_age := 0;
    end;
  else
    oldest_age := 0;
  end;
  if ld_valid | wb_valid then
    idle := 0;
  elsif idle < DRAIN_LIMIT then
    idle := idle + 1;
  end;
  if rst_n & !ld_ready then
    if bubble < 2 then
      bubble := bubble + 1;
    end;
  else
    bubble := 0;
  end;

end;
end;

-- =====================================================================
-- Checks
-- =====================================================================

invariant "writeback lost"
  forall id : id_t do
    live[id] -> Copies(id) > 0
  end;

invariant "row contents differ from the stated outcome"
  forall t : tile_t do
    forall r : row_t do
      !RowPending(t, r) -> bank[t][r] = expect[t][r]
    end
  end;

invariant "buffer does not drain with idle ports"
  idle = DRAIN_LIMIT ->
    (Occupancy() = 0 & !ld_port.valid & !wb_port.valid &
     forall t : tile_t do !tile_in[t].ld.valid & !tile_in[t].wb.valid end);

invariant "oldest held writeback exceeds its maximum hold time"
  oldest_age < AGE_LIMIT;

invariant "load ready low for more than one cycle"
  bubble <= 1;
