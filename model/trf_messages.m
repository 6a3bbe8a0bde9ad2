-- =====================================================================
-- trf_messages.m   Collision buffer message model, ports to tiles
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
  DRAIN_LIMIT  : DEPTH + 1;
  LINK_DEPTH   : 1;
  IDS          : DEPTH + TILES * LINK_DEPTH + 1;

type
  tile_t   : 0 .. TILES - 1;
  row_t    : 0 .. ROWS - 1;
  data_t   : 0 .. VALUES - 1;
  id_t     : scalarset (IDS);
  place_t  : 0 .. IDS - 1;
  slot_t   : 0 .. DEPTH - 1;
  fill_t   : 0 .. DEPTH;
  target_t : 0 .. TILES;
  starve_t : 0 .. STARVE_LIMIT + 1;
  link_t   : 0 .. LINK_DEPTH - 1;
  kind_t   : enum { NONE, REPLAY, FORWARD };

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

  -- One message per tile and steering cycle: the load row and at most
  -- one writeback row that name this tile.
  message_t : record
    ld_valid : boolean;
    ld_row   : row_t;
    ld_data  : data_t;
    wb_kind  : kind_t;
    wb_row   : row_t;
    wb_data  : data_t;
    wb_id    : id_t;
  end;

-- =====================================================================
-- Parties
-- =====================================================================

var
  -- load and writeback ports: the offer waits until accepted
  ld_offer : load_t;
  wb_offer : writeback_t;

  -- top: ready registers, port registers, buffer and starvation count
  ld_ready : boolean;
  wb_ready : boolean;
  ld_port  : load_t;
  wb_port  : writeback_t;
  entry    : array [slot_t] of writeback_t;
  starve   : starve_t;

  -- links from the top to each tile, in order
  link     : array [tile_t] of record
               count : 0 .. LINK_DEPTH;
               items : array [link_t] of message_t;
             end;

  -- tiles
  bank     : array [tile_t] of array [row_t] of data_t;

-- =====================================================================
-- Checking state
-- =====================================================================

-- Every accepted writeback gets an identifier that is live until it is
-- written.  Each tile keeps the live identifiers in acceptance order,
-- and expect holds the value that each row must end with.  Identifiers
-- are a scalarset, so states that differ only in their naming are
-- explored once.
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

procedure ClearMessage(var m : message_t);
begin
  undefine m;
  m.ld_valid := false;
  m.wb_kind := NONE;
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
    for k : link_t do
      if k < link[t].count then
        if link[t].items[k].wb_kind != NONE & link[t].items[k].wb_id = id then
          n := n + 1;
        end;
      end;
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
  for k : link_t do
    if k < link[t].count then
      if link[t].items[k].ld_valid & link[t].items[k].ld_row = r then
        return true;
      end;
      if link[t].items[k].wb_kind != NONE & link[t].items[k].wb_row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Retire(t : tile_t; id : id_t);
begin
  assert live[id] "writeback written twice";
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
  ClearLoad(ld_offer);
  ClearWriteback(wb_offer);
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
    link[t].count := 0;
    for k : link_t do
      ClearMessage(link[t].items[k]);
    end;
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
-- Load port and writeback port
-- =====================================================================

ruleset t : tile_t; r : row_t; d : data_t do
  rule "load port offers"
    !ld_offer.valid
  ==>
  begin
    ld_offer.valid := true;
    ld_offer.tile := t;
    ld_offer.row := r;
    ld_offer.data := d;
  end;

  rule "writeback port offers"
    !wb_offer.valid
  ==>
  begin
    wb_offer.valid := true;
    wb_offer.tile := t;
    wb_offer.row := r;
    wb_offer.data := d;
  end;
end;

-- =====================================================================
-- Top: one steering cycle per clock edge
-- =====================================================================

-- The top waits while a link is full.  A LINK_DEPTH above 1 lets the
-- tiles lag the top by more than the hardware's one cycle.
ruleset new_id : id_t do
rule "top steers"
  (forall t : tile_t do link[t].count < LINK_DEPTH end) &
  ((wb_ready & wb_offer.valid) -> (!live[new_id] & Copies(new_id) = 0))
==>
var
  held       : fill_t;
  has_oldest : boolean;
  oldest_id  : id_t;
  ld_target  : target_t;
  replay     : fill_t;
  blocked    : boolean;
  forward    : boolean;
  hold       : boolean;
  leaving    : writeback_t;
  message    : message_t;
  next_held  : 0 .. DEPTH + 1;
  accepted   : boolean;
begin

  -- Replay choice, oldest first
  held := Occupancy();
  has_oldest := held > 0;
  if has_oldest then
    oldest_id := entry[0].id;
  end;
  ld_target := LoadTarget();
  replay := DEPTH;
  for i : slot_t do
    if replay = DEPTH & entry[i].valid then
      if entry[i].tile != ld_target then
        replay := i;
      end;
    end;
  end;

  -- Hold decision for the new writeback
  blocked := false;
  forward := false;
  hold := false;
  if wb_port.valid then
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

  -- Messages to the tiles
  ClearWriteback(leaving);
  if replay != DEPTH then
    leaving := entry[replay];
  end;
  for t : tile_t do
    ClearMessage(message);
    if ld_target = t then
      message.ld_valid := true;
      message.ld_row := ld_port.row;
      message.ld_data := ld_port.data;
    end;
    if leaving.valid & leaving.tile = t then
      message.wb_kind := REPLAY;
      message.wb_row := leaving.row;
      message.wb_data := leaving.data;
      message.wb_id := leaving.id;
    end;
    if forward & wb_port.tile = t then
      assert message.wb_kind = NONE "two writebacks sent to one tile";
      message.wb_kind := FORWARD;
      message.wb_row := wb_port.row;
      message.wb_data := wb_port.data;
      message.wb_id := wb_port.id;
    end;
    if message.ld_valid | message.wb_kind != NONE then
      link[t].items[link[t].count] := message;
      link[t].count := link[t].count + 1;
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

  -- Stated outcome
  ReferenceStep();

  -- Starvation count
  if !has_oldest | replay = 0 then
    starve := 0;
  elsif starve <= STARVE_LIMIT then
    starve := starve + 1;
  end;

  -- Acceptance into the port registers
  accepted := false;
  ClearLoad(ld_port);
  if ld_ready & ld_offer.valid then
    ld_port := ld_offer;
    ClearLoad(ld_offer);
    accepted := true;
  end;
  ClearWriteback(wb_port);
  if wb_ready & wb_offer.valid then
    wb_port := wb_offer;
    wb_port.id := new_id;
    ClearWriteback(wb_offer);
    live[new_id] := true;
    queue[wb_port.tile].ids[queue[wb_port.tile].count] := new_id;
    queue[wb_port.tile].count := queue[wb_port.tile].count + 1;
    accepted := true;
  end;

  -- Ready registers from the next state
  ld_ready := starve != STARVE_LIMIT;
  wb_ready := Occupancy() <= READY_LEVEL;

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
  if accepted then
    idle := 0;
  elsif idle < DRAIN_LIMIT then
    idle := idle + 1;
  end;
  if !ld_ready then
    if bubble < 2 then
      bubble := bubble + 1;
    end;
  else
    bubble := 0;
  end;

end;
end;

-- =====================================================================
-- Tiles
-- =====================================================================

-- A tile expects a load, a writeback, or a load with a forwarded
-- writeback, which it drops.  A replay row beside a load is an error.
ruleset t : tile_t do
  rule "tile receives"
    link[t].count > 0
  ==>
  var
    message : message_t;
  begin
    message := link[t].items[0];
    for k : link_t do
      if k + 1 < LINK_DEPTH then
        link[t].items[k] := link[t].items[k + 1];
      else
        ClearMessage(link[t].items[k]);
      end;
    end;
    link[t].count := link[t].count - 1;

    if message.ld_valid then
      if message.wb_kind = REPLAY then
        error "tile received a replay row beside a load";
      end;
      bank[t][message.ld_row] := message.ld_data;
    elsif message.wb_kind != NONE then
      Retire(t, message.wb_id);
      bank[t][message.wb_row] := message.wb_data;
    else
      error "tile received an empty message";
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
    (Occupancy() = 0 & !ld_port.valid & !wb_port.valid);

invariant "oldest held writeback exceeds its maximum hold time"
  oldest_age < AGE_LIMIT;

invariant "load ready low for more than one cycle"
  bubble <= 1;
