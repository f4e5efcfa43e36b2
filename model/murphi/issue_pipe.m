-- ============================================================================
-- issue_pipe.m: issue loop and response path, cycle by cycle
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
  NTAG    : 2;
  CREDITS : 2;       -- credits the L1 grants after reset
  CMAX    : 2;       -- credit counter capacity
  RESET_MIN : 4;     -- minimum low time of rst_n in cycles
  ECO_A   : false;
  HALVES  : false;   -- window of half the lanes, two passes

  -- Planted faults, set only in a copy by the make fragment:
  -- 1 sch_ready neither reset nor gated by reset, 2 L1 credits from edge 2,
  -- 3 a finished slot granted first and the next set moved over the empty
  -- operation left waiting for rob_, 4 the free slot chosen without
  -- regard to the busy slots
  BUG     : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t   : 0..NLANE-1;
  line_t   : 0..NLINE-1;
  rid_t    : 0..NRID-1;
  slot_t   : 0..NSLOT-1;
  tag_t    : 0..NTAG-1;
  credit_t : 0..CMAX;
  owed_t   : 0..CREDITS;
  count_t  : 0..NRID;
  mask_t   : array [lane_t] of boolean;
  lines_t  : array [lane_t] of line_t;

  data_t : record
    line : line_t;
    tag  : tag_t;
  end;

  -- front end, and next set with the slot that it holds
  op_t : record
    valid   : boolean;
    tag     : tag_t;
    scatter : boolean;
    active  : mask_t;
    line    : lines_t;
    slot    : slot_t;
  end;

  cur_t : record
    valid   : boolean;
    empty   : boolean;
    tag     : tag_t;
    scatter : boolean;
    line    : lines_t;
    pending : mask_t;
    slot    : slot_t;
  end;

  req_t : record
    valid : boolean;
    rid   : rid_t;
    write : boolean;
    line  : line_t;
    data  : data_t;
  end;

  rid_entry_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : mask_t;
    leader : lane_t;
  end;

  -- response register R0
  rsp_t : record
    valid : boolean;
    rid   : rid_t;
    fault : boolean;
    data  : data_t;
  end;

  -- lookup R1 and crossbar R2
  hit_t : record
    valid  : boolean;
    slot   : slot_t;
    row    : mask_t;
    leader : lane_t;
    fault  : boolean;
    data   : data_t;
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
    line  : line_t;
    data  : data_t;
    fault : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- reset pin and synchronizer
  pin_low    : boolean;
  low_cycles : 0..RESET_MIN;
  high_edges : 0..3;
  sync1      : boolean;
  sync2      : boolean;

  -- unit
  ready      : boolean;
  front      : op_t;
  next       : op_t;
  cur        : cur_t;
  req_loop   : req_t;
  req_out    : req_t;
  credit     : credit_t;
  rid_table  : array [rid_t] of rid_entry_t;
  rsp0       : rsp_t;
  rsp1       : hit_t;
  rsp2       : hit_t;
  slots      : array [slot_t] of slot_entry_t;

  -- lowest free slot, registered a cycle ahead, and the arbiter's turn
  slot_ok    : boolean;
  slot_next  : slot_t;
  slot_turn  : boolean;

  -- L1
  l1         : array [rid_t] of l1_entry_t;
  l1_older   : array [rid_t] of array [rid_t] of boolean;
  l1_owed    : owed_t;

  -- scheduler and checks
  tag_busy   : array [tag_t] of boolean;
  tag_older  : array [tag_t] of array [tag_t] of boolean;
  resets     : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function lane_code(p : 0..NPAT; l : lane_t) : 0..NLINE;
var
  q : 0..NPAT;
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

function finished(s : slot_t) : boolean;
begin
  return slots[s].busy & slots[s].issued & slots[s].outstanding = 0;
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

function queued() : 0..NRID;
var
  n : 0..NRID;
begin
  n := 0;
  for r : rid_t do
    if l1[r].state = L1_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight() : 0..2;
begin
  return (req_loop.valid ? 1 : 0) + (req_out.valid ? 1 : 0);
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

function held(t : tag_t) : boolean;
begin
  return (front.valid & front.tag = t) | (next.valid & next.tag = t)
         | (cur.valid & cur.tag = t)
         | exists s : slot_t do slots[s].busy & slots[s].tag = t endexists;
end;

-- an operation still holds a lane on the line that has not reached the L1
function unsent_on(t : tag_t; line : line_t) : boolean;
begin
  if front.valid & front.tag = t
     & exists l : lane_t do front.active[l] & front.line[l] = line endexists then
    return true;
  end;
  if next.valid & next.tag = t
     & exists l : lane_t do next.active[l] & next.line[l] = line endexists then
    return true;
  end;
  if cur.valid & !cur.empty & cur.tag = t
     & exists l : lane_t do cur.pending[l] & cur.line[l] = line endexists then
    return true;
  end;
  if req_loop.valid & req_loop.data.tag = t & req_loop.line = line then
    return true;
  end;
  if req_out.valid & req_out.data.tag = t & req_out.line = line then
    return true;
  end;
  return false;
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

procedure clear_tags();
begin
  for t : tag_t do
    tag_busy[t] := false;
    for x : tag_t do
      tag_older[t][x] := false;
    end;
  end;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].busy := false;
end;

procedure clear_unit();
begin
  undefine front;
  front.valid := false;
  undefine next;
  next.valid := false;
  undefine cur;
  cur.valid := false;
  undefine req_loop;
  req_loop.valid := false;
  undefine req_out;
  req_out.valid := false;
  undefine rsp0;
  rsp0.valid := false;
  undefine rsp1;
  rsp1.valid := false;
  undefine rsp2;
  rsp2.valid := false;
  for r : rid_t do
    undefine rid_table[r];
    rid_table[r].valid := false;
  end;
  for s : slot_t do
    clear_slot(s);
  end;
  slot_ok := false;
  undefine slot_next;
  slot_turn := false;
  credit := 0;
  ready := BUG = 1;
end;

-- The reorder buffer shares rst_n and ignores reports while the pin is low.
procedure report(t : tag_t);
begin
  if !pin_low then
    assert tag_busy[t] "completion of an operation not in flight";
    tag_busy[t] := false;
    for x : tag_t do
      tag_older[t][x] := false;
      tag_older[x][t] := false;
    end;
  end;
end;

-- L1 takes a request at the edge
procedure l1_receive(q : req_t);
begin
  assert l1[q.rid].state = L1_FREE "request ID still outstanding at the L1";
  assert queued() < CREDITS "request without a credit";
  if ECO_A & q.write then
    assert CREDITS - queued() >= 2 "scatter on the credit reserved for gathers";
  end;
  for x : rid_t do
    l1_older[x][q.rid] := l1[x].state != L1_FREE;
    l1_older[q.rid][x] := false;
  end;
  l1[q.rid].state := L1_QUEUED;
  l1[q.rid].line := q.line;
  l1[q.rid].data := q.data;
end;

-- bank write from R2
procedure bank_write(h : hit_t);
var
  s : slot_t;
begin
  s := h.slot;
  assert slots[s].busy "bank write to a free slot";
  assert h.data.tag = slots[s].tag "response of another operation";
  for l : lane_t do
    if h.row[l] then
      assert slots[s].active[l] "row lane not active";
      assert !slots[s].answered[l] "lane answered twice";
      assert h.data.line = slots[s].line[l] "lane receives another line";
      slots[s].answered[l] := true;
      slots[s].faulted[l] := h.fault;
    end;
  end;
  if h.fault then
    if !slots[s].fault then
      slots[s].fault := true;
      slots[s].first := h.leader;
    elsif h.leader < slots[s].first then
      slots[s].first := h.leader;
    end;
  end;
  slots[s].outstanding := slots[s].outstanding - 1;
end;

procedure check_completion(s : slot_t);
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
  end;
end;

-- ----------------------------------------------------------------------------
-- Start in reset
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  pin_low := true;
  low_cycles := 0;
  high_edges := 0;
  sync1 := false;
  sync2 := false;
  clear_unit();
  for r : rid_t do
    clear_l1(r);
  end;
  l1_owed := CREDITS;
  clear_tags();
  resets := 1;
end;

-- ----------------------------------------------------------------------------
-- Reset pin
-- ----------------------------------------------------------------------------

-- The L1, the scheduler and the reorder buffer share rst_n, so they drop
-- their side at once and the L1 owes a fresh set of credits.
rule "rst_n falls"
  !pin_low & resets > 0
==>
begin
  resets := resets - 1;
  pin_low := true;
  low_cycles := 0;
  for r : rid_t do
    clear_l1(r);
  end;
  l1_owed := CREDITS;
  clear_tags();
end;

rule "rst_n rises"
  pin_low & low_cycles = RESET_MIN
==>
begin
  pin_low := false;
  high_edges := 0;
end;

-- ----------------------------------------------------------------------------
-- L1 performs a request and frees its buffer place
-- ----------------------------------------------------------------------------

ruleset r : rid_t; fault : boolean do
  rule "perform"
    !pin_low & l1[r].state = L1_QUEUED
    & !exists x : rid_t do
        l1_older[x][r] & l1[x].state = L1_QUEUED & l1[x].line = l1[r].line
      endexists
  ==>
  var
    t : tag_t;
  begin
    -- same-line order across operations
    t := l1[r].data.tag;
    for x : tag_t do
      if tag_older[x][t] then
        assert !unsent_on(x, l1[r].line) "line performed ahead of an older operation's request";
        for y : rid_t do
          if l1[y].state = L1_QUEUED & l1[y].data.tag = x then
            assert l1[y].line != l1[r].line "line performed ahead of an older operation's request";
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
-- Clock edge
-- ----------------------------------------------------------------------------

-- p = NPAT offers nothing; rv selects a response on request ID rr; meta
-- delays the first synchronizer stage by one edge.
ruleset p : 0..NPAT; scatter : boolean; credit_pulse : boolean;
        rv : boolean; rr : rid_t; meta : boolean do
  rule "clk"
    (p < NPAT | !scatter)
    & (p = NPAT
       | (!pin_low & high_edges >= 2 & exists x : tag_t do !tag_busy[x] endexists))
    & (!credit_pulse
       | (!pin_low & l1_owed > 0 & high_edges >= (BUG = 2 ? 2 : 3)))
    & (rv -> (!pin_low & l1[rr].state = L1_DONE))
    & (!rv -> rr = 0)
    & (meta -> (!pin_low & high_edges = 0))
  ==>
  var
    active   : boolean;
    accept   : boolean;
    t        : tag_t;
    rsp      : rsp_t;
    any_done : boolean;
    found    : boolean;
    gs       : slot_t;
    grant_e  : boolean;
    grant_s  : boolean;
    issue    : boolean;
    leader   : lane_t;
    line     : line_t;
    row      : mask_t;
    r        : rid_t;
    pending  : mask_t;
    vacate   : boolean;
    load     : boolean;
    advance  : boolean;
    take     : boolean;
    ns       : slot_t;
    free_ok  : boolean;
    free_s   : slot_t;
  begin
    active := sync2;

    -- scheduler link
    accept := p < NPAT & ready & (sync2 | BUG = 1);
    if accept then
      for x : tag_t do
        if !tag_busy[x] then
          t := x;
        end;
      end;
      for x : tag_t do
        if tag_busy[x] then
          tag_older[x][t] := true;
        end;
      end;
      tag_busy[t] := true;
    end;

    -- L1 side of the edge
    if !pin_low & req_out.valid then
      l1_receive(req_out);
    end;
    if credit_pulse then
      l1_owed := l1_owed - 1;
    end;
    if rv then
      rsp.valid := true;
      rsp.rid := rr;
      rsp.fault := l1[rr].fault;
      rsp.data := l1[rr].data;
      clear_l1(rr);
    else
      undefine rsp;
      rsp.valid := false;
    end;

    if !active then
      clear_unit();
    else

      -- Completion arbiter as in the RTL. A waiting empty operation wins,
      -- except right after a win of its own while a slot was done, which
      -- slot_turn records. The rotating pointer among done slots is left
      -- out, because no two slots are done in one cycle at this size.
      any_done := exists s : slot_t do finished(s) endexists;
      assert !exists x : slot_t do exists y : slot_t do
                x != y & finished(x) & finished(y) endexists endexists
        "two slots done in one cycle";
      grant_e := cur.valid & cur.empty & !slot_turn & !(BUG = 3 & any_done);
      grant_s := any_done & !grant_e;
      if grant_s then
        for s : slot_t do
          if finished(s) then
            gs := s;
          end;
        end;
      end;

      -- issue loop
      issue := false;
      if cur.valid & !cur.empty then
        pending := cur.pending;
        leader := lowest(pending);
        line := cur.line[leader];
        for l : lane_t do
          row[l] := pending[l] & cur.line[l] = line
                    & (!HALVES | l * 2 / NLANE = leader * 2 / NLANE);
        end;
        if exists x : rid_t do !rid_table[x].valid endexists
           & (credit >= 2 | (credit = 1 & !(ECO_A & cur.scatter))) then
          issue := true;
          cover "scatter sent on two credits" cur.scatter & credit = 2;
          cover "gather sent on the last credit" credit = 1 & !cur.scatter;
          found := false;
          for x : rid_t do
            if !found & !rid_table[x].valid then
              found := true;
              r := x;
            end;
          end;
          for l : lane_t do
            if row[l] then
              pending[l] := false;
            end;
          end;
        end;
      end;

      -- The next set moves on whenever the current set is left. The slot is
      -- taken one stage earlier, when the front end loads the next set.
      vacate := !cur.valid
                | (cur.empty & (grant_e | BUG = 3))
                | (!cur.empty & issue & none(pending));
      load := vacate & next.valid;
      advance := front.valid & (!next.valid | load)
                 & (none(front.active) | slot_ok);
      take := advance & !none(front.active);
      if take then
        ns := slot_next;
      end;

      -- Lowest free slot for the next cycle. A slot granted at this edge is
      -- still busy here, so it is offered from the cycle after next.
      free_ok := false;
      for s : slot_t do
        if !free_ok & (!slots[s].busy | BUG = 4) & !(take & ns = s) then
          free_ok := true;
          free_s := s;
        end;
      end;

      -- With no input and nothing left in the L1, a cycle that changes
      -- nothing repeats for ever, because the edge is deterministic.
      if p = NPAT & !credit_pulse & !rv & l1_owed = 0
         & (forall x : rid_t do l1[x].state = L1_FREE endforall)
         & (exists x : tag_t do tag_busy[x] endexists) then
        assert issue | load | advance | grant_s | grant_e | rsp0.valid | rsp1.valid
               | rsp2.valid | req_loop.valid | req_out.valid
               | free_ok != slot_ok
          "accepted operation stuck";
      end;

      -- response path
      if rsp2.valid then
        bank_write(rsp2);
      end;
      rsp2 := rsp1;
      undefine rsp1;
      rsp1.valid := false;
      if rsp0.valid then
        if rid_table[rsp0.rid].valid then
          rsp1.valid := true;
          rsp1.slot := rid_table[rsp0.rid].slot;
          rsp1.row := rid_table[rsp0.rid].row;
          rsp1.leader := rid_table[rsp0.rid].leader;
          rsp1.fault := rsp0.fault;
          rsp1.data := rsp0.data;
          undefine rid_table[rsp0.rid];
          rid_table[rsp0.rid].valid := false;
        end;
      end;
      rsp0 := rsp;

      -- completion
      if grant_s then
        check_completion(gs);
        report(slots[gs].tag);
        clear_slot(gs);
      elsif grant_e then
        report(cur.tag);
      end;
      slot_turn := grant_e & any_done;

      -- credits
      if credit_pulse then
        assert credit < CMAX | issue "credit beyond the counter";
      end;
      credit := credit + (credit_pulse ? 1 : 0) - (issue ? 1 : 0);

      -- request stage
      req_out := req_loop;
      if issue then
        req_loop.valid := true;
        req_loop.rid := r;
        req_loop.write := cur.scatter;
        req_loop.line := line;
        req_loop.data.line := line;
        req_loop.data.tag := cur.tag;
        assert !rid_table[r].valid "request ID owned twice";
        rid_table[r].valid := true;
        rid_table[r].slot := cur.slot;
        rid_table[r].row := row;
        rid_table[r].leader := leader;
        slots[cur.slot].outstanding := slots[cur.slot].outstanding + 1;
        if none(pending) then
          slots[cur.slot].issued := true;
        end;
        cur.pending := pending;
      else
        undefine req_loop;
        req_loop.valid := false;
      end;

      -- current set
      if load then
        cover "next set loaded behind the last line" cur.valid & !cur.empty;
        undefine cur;
        cur.valid := true;
        cur.tag := next.tag;
        cur.scatter := next.scatter;
        if none(next.active) then
          cur.empty := true;
        else
          cur.empty := false;
          cur.line := next.line;
          cur.pending := next.active;
          cur.slot := next.slot;
        end;
      elsif vacate then
        undefine cur;
        cur.valid := false;
      end;

      -- next set, with its slot taken from the free slot flops
      if take then
        assert !slots[ns].busy "slot taken twice";
        slots[ns].busy := true;
        slots[ns].tag := front.tag;
        slots[ns].scatter := front.scatter;
        slots[ns].active := front.active;
        slots[ns].line := front.line;
        slots[ns].outstanding := 0;
        slots[ns].issued := false;
        slots[ns].fault := false;
        for l : lane_t do
          slots[ns].answered[l] := false;
          slots[ns].faulted[l] := false;
        end;
      end;
      slot_ok := free_ok;
      if free_ok then
        slot_next := free_s;
      else
        undefine slot_next;
      end;
      if advance then
        next := front;
        if take then
          next.slot := ns;
        end;
        undefine front;
        front.valid := false;
      elsif load then
        undefine next;
        next.valid := false;
      end;
      if accept then
        front.valid := true;
        front.tag := t;
        front.scatter := scatter;
        for l : lane_t do
          front.active[l] := lane_code(p, l) != NLINE;
          if front.active[l] then
            front.line[l] := lane_code(p, l);
          end;
        end;
      end;
      ready := !front.valid;
    end;

    -- synchronizer and pin
    sync2 := sync1;
    sync1 := !pin_low & !meta;
    if pin_low then
      if low_cycles < RESET_MIN then
        low_cycles := low_cycles + 1;
      end;
    elsif high_edges < 3 then
      high_edges := high_edges + 1;
    end;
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
      (forall x : slot_t do x = s | !slots[x].busy | slots[x].tag != slots[s].tag endforall)
  endforall;

invariant "outstanding count matches the tables"
  forall s : slot_t do
    slots[s].busy ->
      slots[s].outstanding
        = rids_of(s) + (rsp1.valid & rsp1.slot = s ? 1 : 0)
                     + (rsp2.valid & rsp2.slot = s ? 1 : 0)
  endforall;

invariant "every accepted operation is held"
  forall t : tag_t do tag_busy[t] -> held(t) endforall;

-- An excess shows up as a message error at either end.
invariant "no credit lost"
  (!pin_low & sync2) -> credit + l1_owed + queued() + in_flight() >= CREDITS;

cover "two requests to one line outstanding"
  exists a : rid_t do exists b : rid_t do
    a != b & l1[a].state != L1_FREE & l1[b].state != L1_FREE & l1[a].line = l1[b].line
  endexists endexists;

cover "responses out of order"
  exists a : rid_t do exists b : rid_t do
    l1_older[a][b] & l1[a].state = L1_QUEUED & l1[b].state = L1_DONE
  endexists endexists;

cover "empty operation and a finished slot in one cycle"
  cur.valid & cur.empty
  & exists s : slot_t do slots[s].busy & slots[s].issued & slots[s].outstanding = 0 endexists;
