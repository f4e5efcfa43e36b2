-- ============================================================================
-- l1_link.m: messages between the unit and the L1
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NLANE   : 2;
  NLINE   : 2;
  NPAT    : 9;       -- (NLINE + 1) ** NLANE lane patterns
  NRID    : 2;
  NSLOT   : 2;
  NTAG    : 3;
  CREDITS : 2;       -- credits the L1 grants after reset
  CMAX    : 2;       -- credit counter capacity
  ECO_A   : false;
  HALVES  : false;   -- window of half the lanes, two passes

  -- Planted faults, set only in a copy by the make fragment:
  -- 1 counter resets full and the L1 ignores only the reset itself,
  -- 2 L1 grants credits while the unit is in reset
  BUG     : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t   : 0..NLANE-1;
  line_t   : 0..NLINE-1;
  rid_t    : scalarset(NRID);
  slot_t   : scalarset(NSLOT);
  tag_t    : scalarset(NTAG);
  credit_t : 0..CMAX;
  owed_t   : 0..CREDITS;
  count_t  : 0..NRID;
  mask_t   : array [lane_t] of boolean;
  lines_t  : array [lane_t] of line_t;

  data_t : record
    line  : line_t;
    tag   : tag_t;
    epoch : boolean;
  end;

  op_t : record
    valid   : boolean;
    tag     : tag_t;
    scatter : boolean;
    active  : mask_t;
    line    : lines_t;
    pending : mask_t;
    slot    : slot_t;
  end;

  rid_entry_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : mask_t;
    leader : lane_t;
  end;

  slot_entry_t : record
    busy        : boolean;
    tag         : tag_t;
    scatter     : boolean;
    active      : mask_t;
    line        : lines_t;
    outstanding : count_t;
    issued      : boolean;
    fault       : boolean;
    first       : lane_t;
    answered    : mask_t;
    faulted     : mask_t;
  end;

  l1_state_t : enum { L1_FREE, L1_QUEUED, L1_DONE };

  l1_entry_t : record
    state : l1_state_t;
    write : boolean;
    line  : line_t;
    data  : data_t;
    fault : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- unit
  unit_reset : boolean;
  inq        : op_t;
  cur        : op_t;
  credit     : credit_t;
  rid_table  : array [rid_t] of rid_entry_t;
  slots      : array [slot_t] of slot_entry_t;

  -- L1
  l1         : array [rid_t] of l1_entry_t;
  l1_older   : array [rid_t] of array [rid_t] of boolean;
  l1_owed    : owed_t;

  -- scheduler and checks
  tag_busy   : array [tag_t] of boolean;
  tag_older  : array [tag_t] of array [tag_t] of boolean;
  epoch      : boolean;
  resets     : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function lane_code(p : 0..NPAT-1; l : lane_t) : 0..NLINE;
var
  q : 0..NPAT-1;
begin
  q := p;
  for i : lane_t do
    if i < l then
      q := q / (NLINE + 1);
    end;
  end;
  return q % (NLINE + 1);
end;

function none(m : mask_t) : boolean;
begin
  return forall l : lane_t do !m[l] endforall;
end;

function lowest(m : mask_t) : lane_t;
begin
  for l : lane_t do
    if m[l] then
      return l;
    end;
  end;
  error "lowest of an empty mask";
end;

function queued() : owed_t;
var
  n : owed_t;
begin
  n := 0;
  for r : rid_t do
    if l1[r].state = L1_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function rids_of(s : slot_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for r : rid_t do
    if rid_table[r].valid & rid_table[r].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- an operation still holds an unsent lane on the line
function unsent_on(t : tag_t; line : line_t) : boolean;
begin
  if inq.valid & inq.tag = t then
    if exists l : lane_t do inq.active[l] & inq.line[l] = line endexists then
      return true;
    end;
  end;
  if cur.valid & cur.tag = t then
    if exists l : lane_t do cur.pending[l] & cur.line[l] = line endexists then
      return true;
    end;
  end;
  return false;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_rid(r : rid_t);
begin
  undefine rid_table[r];
  rid_table[r].valid := false;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].busy := false;
end;

procedure clear_l1(r : rid_t);
begin
  undefine l1[r];
  l1[r].state := L1_FREE;
  for x : rid_t do
    l1_older[r][x] := false;
    l1_older[x][r] := false;
  end;
end;

procedure report(t : tag_t);
begin
  assert tag_busy[t] "completion of an operation not in flight";
  tag_busy[t] := false;
  for x : tag_t do
    tag_older[t][x] := false;
    tag_older[x][t] := false;
  end;
end;

procedure clear_unit();
begin
  clear_op(inq);
  clear_op(cur);
  for r : rid_t do
    clear_rid(r);
  end;
  for s : slot_t do
    clear_slot(s);
  end;
  if BUG = 1 then
    credit := CMAX;
  else
    credit := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start in reset
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  unit_reset := true;
  clear_unit();
  for r : rid_t do
    clear_l1(r);
  end;
  l1_owed := CREDITS;
  for t : tag_t do
    tag_busy[t] := false;
    for x : tag_t do
      tag_older[t][x] := false;
    end;
  end;
  epoch := false;
  resets := 1;
end;

-- ----------------------------------------------------------------------------
-- Shared reset
-- ----------------------------------------------------------------------------

-- The scheduler and the L1 share the reset, so accepted operations are lost
-- on purpose and the scheduler forgets them.
rule "reset"
  resets > 0
==>
begin
  resets := resets - 1;
  unit_reset := true;
  clear_unit();
  for t : tag_t do
    tag_busy[t] := false;
    for x : tag_t do
      tag_older[t][x] := false;
    end;
  end;
  if BUG != 1 then
    for r : rid_t do
      clear_l1(r);
    end;
    l1_owed := CREDITS;
  end;
  if exists r : rid_t do l1[r].state != L1_FREE endexists then
    epoch := !epoch;
  end;
end;

rule "leave reset"
  unit_reset
==>
begin
  unit_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Scheduler offers an operation
-- ----------------------------------------------------------------------------

ruleset p : 0..NPAT-1; scatter : boolean; t : tag_t do
  rule "accept"
    !unit_reset & !inq.valid & !tag_busy[t]
  ==>
  begin
    for x : tag_t do
      if tag_busy[x] then
        tag_older[x][t] := true;
      end;
    end;
    tag_busy[t] := true;

    inq.valid := true;
    inq.tag := t;
    inq.scatter := scatter;
    for l : lane_t do
      inq.active[l] := lane_code(p, l) != NLINE;
      if inq.active[l] then
        inq.line[l] := lane_code(p, l);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Load the issue loop
-- ----------------------------------------------------------------------------

-- An empty operation takes no slot and completes at once.
rule "load empty"
  !unit_reset & inq.valid & !cur.valid & none(inq.active)
==>
begin
  report(inq.tag);
  clear_op(inq);
end;

ruleset s : slot_t do
  rule "load"
    !unit_reset & inq.valid & !cur.valid & !none(inq.active) & !slots[s].busy
  ==>
  begin
    slots[s].busy := true;
    slots[s].tag := inq.tag;
    slots[s].scatter := inq.scatter;
    slots[s].active := inq.active;
    slots[s].line := inq.line;
    slots[s].outstanding := 0;
    slots[s].issued := false;
    slots[s].fault := false;
    for l : lane_t do
      slots[s].answered[l] := false;
      slots[s].faulted[l] := false;
    end;

    cur := inq;
    cur.pending := inq.active;
    cur.slot := s;
    clear_op(inq);
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue one line
-- ----------------------------------------------------------------------------

ruleset r : rid_t do
rule "issue"
  !unit_reset & cur.valid & !rid_table[r].valid
  & (credit >= 2 | (credit = 1 & !(ECO_A & cur.scatter)))
==>
var
  leader : lane_t;
  line   : line_t;
  row    : mask_t;
  s      : slot_t;
begin
  leader := lowest(cur.pending);
  line := cur.line[leader];
  for l : lane_t do
    row[l] := cur.pending[l] & cur.line[l] = line
              & (!HALVES | l * 2 / NLANE = leader * 2 / NLANE);
  end;
  s := cur.slot;

  cover "gather sent on the last credit" credit = 1 & !cur.scatter;

  -- what the L1 sees
  assert l1[r].state = L1_FREE "request ID still outstanding at the L1";
  assert queued() < CREDITS "request without a credit";
  if ECO_A & cur.scatter then
    assert CREDITS - queued() >= 2 "scatter on the credit reserved for gathers";
  end;
  for x : rid_t do
    l1_older[x][r] := l1[x].state != L1_FREE;
    l1_older[r][x] := false;
  end;
  l1[r].state := L1_QUEUED;
  l1[r].write := cur.scatter;
  l1[r].line := line;
  l1[r].data.line := line;
  l1[r].data.tag := cur.tag;
  l1[r].data.epoch := epoch;

  -- the unit's own tables
  credit := credit - 1;
  rid_table[r].valid := true;
  rid_table[r].slot := s;
  rid_table[r].row := row;
  rid_table[r].leader := leader;
  slots[s].outstanding := slots[s].outstanding + 1;
  for l : lane_t do
    if row[l] then
      cur.pending[l] := false;
    end;
  end;
  if none(cur.pending) then
    slots[s].issued := true;
    clear_op(cur);
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- L1 performs a request and frees its buffer place
-- ----------------------------------------------------------------------------

ruleset r : rid_t; fault : boolean do
  rule "perform"
    l1[r].state = L1_QUEUED
    & !exists x : rid_t do
        l1_older[x][r] & l1[x].state = L1_QUEUED & l1[x].line = l1[r].line
      endexists
  ==>
  var
    t : tag_t;
  begin
    -- same-line order across operations
    if l1[r].data.epoch = epoch then
      t := l1[r].data.tag;
      for x : tag_t do
        if tag_older[x][t] then
          assert !unsent_on(x, l1[r].line) "line performed ahead of an older operation's request";
          for y : rid_t do
            if l1[y].state = L1_QUEUED & l1[y].data.tag = x & l1[y].data.epoch = epoch then
              assert l1[y].line != l1[r].line "line performed ahead of an older operation's request";
            end;
          end;
        end;
      end;
    end;

    l1[r].state := L1_DONE;
    l1[r].fault := fault;
    assert l1_owed < CREDITS "L1 owes more credits than it has";
    l1_owed := l1_owed + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- L1 returns a credit
-- ----------------------------------------------------------------------------

rule "credit"
  l1_owed > 0 & (!unit_reset | BUG = 2)
==>
begin
  l1_owed := l1_owed - 1;
  if !unit_reset then
    assert credit < CMAX "credit beyond the counter";
    credit := credit + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- L1 answers, in any order
-- ----------------------------------------------------------------------------

ruleset r : rid_t do
  rule "respond"
    l1[r].state = L1_DONE
  ==>
  var
    data  : data_t;
    fault : boolean;
    s     : slot_t;
    row   : mask_t;
  begin
    data := l1[r].data;
    fault := l1[r].fault;
    clear_l1(r);

    -- dropped in reset or when the request ID is free
    if !unit_reset & rid_table[r].valid then
      s := rid_table[r].slot;
      row := rid_table[r].row;
      assert slots[s].busy "response for a free slot";
      assert data.tag = slots[s].tag & data.epoch = epoch "response of another operation";

      for l : lane_t do
        if row[l] then
          assert slots[s].active[l] "row lane not active";
          assert !slots[s].answered[l] "lane answered twice";
          assert data.line = slots[s].line[l] "lane receives another line";
          slots[s].answered[l] := true;
          slots[s].faulted[l] := fault;
        end;
      end;

      if fault then
        if !slots[s].fault then
          slots[s].fault := true;
          slots[s].first := rid_table[r].leader;
        elsif rid_table[r].leader < slots[s].first then
          slots[s].first := rid_table[r].leader;
        end;
      end;
      slots[s].outstanding := slots[s].outstanding - 1;
      clear_rid(r);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "complete"
    !unit_reset & slots[s].busy & slots[s].issued & slots[s].outstanding = 0
  ==>
  var
    any : boolean;
    f   : lane_t;
  begin
    any := false;
    for l : lane_t do
      if slots[s].active[l] then
        assert slots[s].answered[l] "lane never answered";
        if slots[s].faulted[l] & !any then
          any := true;
          f := l;
        end;
      end;
    end;
    assert slots[s].fault = any "fault flag";
    if any then
      assert slots[s].first = f "first faulting element";
      cover "fault on other than the first active lane" f != lowest(slots[s].active);
    end;

    report(slots[s].tag);
    clear_slot(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "request ID owned by one request"
  forall r : rid_t do
    rid_table[r].valid ->
      (slots[rid_table[r].slot].busy
       & forall x : rid_t do
           x = r | !rid_table[x].valid | rid_table[x].slot != rid_table[r].slot
           | forall l : lane_t do !(rid_table[x].row[l] & rid_table[r].row[l]) endforall
         endforall)
  endforall;

invariant "slot owned by one operation"
  forall s : slot_t do
    slots[s].busy ->
      (tag_busy[slots[s].tag]
       & forall x : slot_t do x = s | !slots[x].busy | slots[x].tag != slots[s].tag endforall)
  endforall;

invariant "outstanding count matches the request ID table"
  forall s : slot_t do
    slots[s].busy ->
      slots[s].outstanding = rids_of(s)
  endforall;

-- An excess shows up as a message error at either end.
invariant "no credit lost"
  !unit_reset -> credit + l1_owed + queued() >= CREDITS;

liveness "every accepted operation completes"
  forall t : tag_t do !tag_busy[t] endforall;

cover "two requests to one line outstanding"
  exists a : rid_t do exists b : rid_t do
    a != b & l1[a].state != L1_FREE & l1[b].state != L1_FREE & l1[a].line = l1[b].line
  endexists endexists;

cover "responses out of order"
  exists a : rid_t do exists b : rid_t do
    l1_older[a][b] & l1[a].state = L1_QUEUED & l1[b].state = L1_DONE
  endexists endexists;

cover "scatter at the head with one credit"
  cur.valid & cur.scatter & credit = 1;
