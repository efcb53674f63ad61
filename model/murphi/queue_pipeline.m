-- ==========================================================================
-- queue_pipeline.m
-- Queue manager and egress pipeline, cycle by cycle
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and design choices
-- --------------------------------------------------------------------------

-- One model step is one core cycle at cell granularity: an ingress port
-- starts a packet, opens its next cell or ends the packet, and the egress
-- reads one cell.  Two ingress ports feed one output with two priorities.

const
  NPORT    : 2;
  NCELL    : 4;
  NGROUP   : 2;    -- free map groups, cell c in group c mod NGROUP
  NPRIO    : 2;    -- 0 low, 1 high
  MAXCELLS : 2;    -- cells of the longest packet, reserved at admission
  NOUT     : 1;    -- outstanding table entries of the output
  SEQMOD   : 2;

  -- Each switch flipped from its value here restores the plan as first
  -- written, and gives a counterexample (doc/models.rst).
  ALLOC_FALLBACK    : true;   -- an empty group passes its request on
  ONE_WRITE_A_CYCLE : true;   -- one link and one descriptor write a cycle
  SAME_CYCLE_BYPASS : true;   -- enqueue sees the same cycle's dequeue and end

type
  Port    : 0..NPORT-1;
  Cell    : 0..NCELL-1;
  Group   : 0..NGROUP-1;
  Prio    : 0..NPRIO-1;
  CellCnt : 0..NCELL;
  Len     : 1..MAXCELLS;
  Idx     : 0..MAXCELLS-1;
  Seq     : 0..SEQMOD-1;
  OutIdx  : 0..NOUT-1;
  OutCnt  : 0..NOUT;

  Action  : enum { AIdle, ASopLow, ASopHigh, AMore, AEopGood, AEopBad };
  Answer  : enum { NoAnswer, Accepted, Retried };

  Desc : record
    succ : Cell;
    len  : Len;
    bad  : boolean;
  end;

  Queue : record
    busy      : boolean;
    head      : Cell;
    tail      : Cell;
    tailEnded : boolean;    -- tail end information held in flip-flops
    tailLen   : Len;
    tailBad   : boolean;
  end;

  Ingress : record
    open    : boolean;
    prio    : Prio;
    seq     : Seq;
    count   : Len;
    cell    : array [Idx] of Cell;
    hasSucc : boolean;
    succ    : Cell;
  end;

  Entry : record
    head   : Cell;
    len    : Len;
    cell   : array [Idx] of Cell;
    replay : boolean;
  end;

  Egress : record
    busy   : boolean;
    replay : boolean;
    head   : Cell;
    cur    : Cell;
    idx    : Idx;
    prio   : Prio;
    port   : Port;
    seq    : Seq;
    len    : Len;
    cell   : array [Idx] of Cell;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- tables
  free     : array [Cell] of boolean;
  link     : array [Cell] of Cell;
  desc     : array [Cell] of Desc;
  queue    : array [Prio] of Queue;
  reserved : CellCnt;
  outCells : CellCnt;
  rotation : Group;

  -- units
  ing      : array [Port] of Ingress;
  egr      : Egress;
  table    : record n : OutCnt; e : array [OutIdx] of Entry; end;

  -- scoreboard: what each cell holds, and the last packet sent per stream
  cellPort : array [Cell] of Port;
  cellSeq  : array [Cell] of Seq;
  cellIdx  : array [Cell] of Idx;
  nextSeq  : array [Port] of array [Prio] of Seq;
  sentSeq  : array [Port] of array [Prio] of Seq;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function FreeCount() : CellCnt;
var count : CellCnt;
begin
  count := 0;
  for c : Cell do
    if free[c] then count := count + 1; endif;
  endfor;
  return count;
end;

function Watermark(p : Prio) : CellCnt;
begin
  if p = 0 then return 1; else return 0; endif;
end;

function OutCap(p : Prio) : CellCnt;
begin
  if p = 0 then return 2; else return 3; endif;
end;

-- Cell for a port's request, preferring its place in the rotation; taken
-- is a cell already granted this cycle, or -1.
function Allocate(i : Port; taken : -1..NCELL-1;
                  avail : array [Cell] of boolean) : -1..NCELL-1;
var g : Group;
begin
  g := (rotation + i) % NGROUP;
  for c : Cell do
    if avail[c] & free[c] & c != taken & c % NGROUP = g then return c; endif;
  endfor;
  if ALLOC_FALLBACK then
    for c : Cell do
      if avail[c] & free[c] & c != taken then return c; endif;
    endfor;
  endif;
  return -1;
end;

procedure Release(c : Cell);
begin
  assert !free[c] "cell returned twice";
  free[c] := true;
  undefine link[c];
  undefine desc[c];
  undefine cellPort[c];
  undefine cellSeq[c];
  undefine cellIdx[c];
end;

function IsOpen(c : Cell) : boolean;
begin
  return exists i : Port do ing[i].open & ing[i].cell[0] = c endexists;
end;

function OpenCount(c : Cell) : Len;
var count : Len;
begin
  count := 1;
  for i : Port do
    if ing[i].open & ing[i].cell[0] = c then count := ing[i].count; endif;
  endfor;
  return count;
end;

function Idle() : boolean;
begin
  return (forall i : Port do !ing[i].open endforall)
       & (forall p : Prio do !queue[p].busy endforall)
       & !egr.busy & table.n = 0;
end;

function IsSop(a : Action) : boolean;
begin
  return a = ASopLow | a = ASopHigh;
end;

-- Whether an action writes the descriptor RAM, judged from the registers.
function DescWrite(i : Port; a : Action) : boolean;
begin
  switch a
  case ASopLow:          return queue[0].busy & queue[0].tailEnded;
  case ASopHigh:         return queue[1].busy & queue[1].tailEnded;
  case AEopGood, AEopBad: return ing[i].hasSucc;
  else                   return false;
  endswitch;
end;

-- Port 1 sends only good high-priority packets, which keeps the liveness
-- pass under five minutes.
function Enabled(i : Port; a : Action) : boolean;
begin
  if i = 1 & (a = ASopLow | a = AEopBad) then return false; endif;
  switch a
  case AIdle:             return true;
  case ASopLow, ASopHigh: return !ing[i].open;
  case AMore:             return ing[i].open & ing[i].count < MAXCELLS;
  else                    return ing[i].open;
  endswitch;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
  for c : Cell do
    free[c] := true;
    undefine link[c];
    undefine desc[c];
    undefine cellPort[c];
    undefine cellSeq[c];
    undefine cellIdx[c];
  endfor;
  for p : Prio do
    queue[p].busy := false;
    undefine queue[p].head;
    undefine queue[p].tail;
    undefine queue[p].tailEnded;
    undefine queue[p].tailLen;
    undefine queue[p].tailBad;
  endfor;
  reserved := 0;
  outCells := 0;
  rotation := 0;
  for i : Port do
    undefine ing[i];
    ing[i].open := false;
    for p : Prio do
      nextSeq[i][p] := 0;
      sentSeq[i][p] := SEQMOD - 1;
    endfor;
  endfor;
  undefine egr;
  egr.busy := false;
  table.n := 0;
  undefine table.e;
endstartstate;

-- --------------------------------------------------------------------------
-- One core cycle
-- --------------------------------------------------------------------------

ruleset a0 : Action; a1 : Action; answer : Answer do
rule "cycle"
  Enabled(0, a0) & Enabled(1, a1)
  & (answer = NoAnswer | (table.n > 0 & !table.e[0].replay))
  & (answer != Retried | !egr.busy)
  & (!ONE_WRITE_A_CYCLE | !(IsSop(a0) & IsSop(a1)))
  & (!ONE_WRITE_A_CYCLE | !(a0 = AMore & a1 = AMore))
  & (!ONE_WRITE_A_CYCLE | !(DescWrite(0, a0) & DescWrite(1, a1)))
==>
var action      : Action;
var regQueue    : array [Prio] of Queue;
var regFree     : array [Cell] of boolean;
var regCount    : CellCnt;
var linkWrites  : 0..NPORT;
var descWrites  : 0..NPORT + 1;
var taken       : -1..NCELL-1;
var c           : -1..NCELL-1;
var p           : Prio;
var q           : Queue;
var d           : Desc;
var len         : Len;
var bad         : boolean;
var finished    : boolean;
begin
  regQueue := queue;
  regFree := free;
  regCount := FreeCount();
  linkWrites := 0;
  descWrites := 0;
  taken := -1;

  -- partner answer on the oldest outstanding packet
  if answer = Accepted then
    for k : Idx do
      if k < table.e[0].len then Release(table.e[0].cell[k]); endif;
    endfor;
    outCells := outCells - table.e[0].len;
    for k : OutIdx do
      if k < table.n - 1 then table.e[k] := table.e[k + 1]; endif;
    endfor;
    table.n := table.n - 1;
    undefine table.e[table.n];
  elsif answer = Retried then
    for k : OutIdx do
      if k < table.n then table.e[k].replay := true; endif;
    endfor;
  endif;

  -- egress: start a replay or the head of the highest queue
  if !egr.busy then
    for k : OutIdx do
      if !egr.busy & k < table.n then
        if table.e[k].replay then
          egr.busy := true;
          egr.replay := true;
          egr.head := table.e[k].head;
          egr.cur := table.e[k].head;
          egr.idx := 0;
          egr.len := table.e[k].len;
        endif;
      endif;
    endfor;
    if !egr.busy & table.n < NOUT then
      for pr : Prio do
        if queue[pr].busy then
          egr.busy := true;
          egr.replay := false;
          egr.head := queue[pr].head;
          egr.cur := queue[pr].head;
          egr.idx := 0;
          egr.prio := pr;
          egr.port := cellPort[queue[pr].head];
          egr.seq := cellSeq[queue[pr].head];
        endif;
      endfor;
    endif;

  -- egress: read one cell, cut through behind the ingress
  else
    c := egr.cur;
    assert !free[c] "egress read a free cell";
    assert cellIdx[c] = egr.idx "cell out of order in its packet";
    assert cellPort[c] = cellPort[egr.head] & cellSeq[c] = cellSeq[egr.head]
           "cell of another packet";
    egr.cell[egr.idx] := c;
    finished := false;

    if egr.replay then
      if egr.idx + 1 = egr.len then
        finished := true;
      else
        egr.cur := link[c];
        egr.idx := egr.idx + 1;
      endif;
    elsif IsOpen(egr.head) then
      -- wait for the next cell or the end of the packet
      if egr.idx + 1 < OpenCount(egr.head) then
        egr.cur := link[c];
        egr.idx := egr.idx + 1;
      endif;
    else
      -- end information from the tail flip-flops or the descriptor
      q := queue[egr.prio];
      if q.tail = egr.head then
        assert q.tailEnded "tail ended without its end information";
        len := q.tailLen;
        bad := q.tailBad;
      else
        d := desc[egr.head];
        assert !isundefined(d.len) "descriptor read before it was written";
        len := d.len;
        bad := d.bad;
      endif;
      if egr.idx + 1 < len then
        egr.cur := link[c];
        egr.idx := egr.idx + 1;
      else
        finished := true;

        -- order within a stream
        assert egr.seq = (sentSeq[egr.port][egr.prio] + 1) % SEQMOD
               "packets out of order in a queue";
        sentSeq[egr.port][egr.prio] := egr.seq;

        -- dequeue
        if q.tail = egr.head then
          queue[egr.prio].busy := false;
          undefine queue[egr.prio].head;
          undefine queue[egr.prio].tail;
          undefine queue[egr.prio].tailEnded;
          undefine queue[egr.prio].tailLen;
          undefine queue[egr.prio].tailBad;
        else
          queue[egr.prio].head := desc[egr.head].succ;
        endif;

        -- stomp a bad packet, keep a good one for the partner
        if bad then
          for k : Idx do
            if k < len then Release(egr.cell[k]); endif;
          endfor;
          outCells := outCells - len;
        else
          table.e[table.n].head := egr.head;
          table.e[table.n].len := len;
          table.e[table.n].cell := egr.cell;
          table.e[table.n].replay := false;
          table.n := table.n + 1;
        endif;
      endif;
    endif;

    if finished then
      if egr.replay then
        -- replays leave in table order
        for k : OutIdx do
          if k < table.n & table.e[k].head = egr.head then
            table.e[k].replay := false;
          endif;
        endfor;
      endif;
      undefine egr;
      egr.busy := false;
    endif;
  endif;

  -- ingress ports in turn
  for i : Port do
    if i = 0 then action := a0; else action := a1; endif;

    switch action
    case ASopLow, ASopHigh:
      if action = ASopHigh then p := 1; else p := 0; endif;

      -- admission
      -- at four cells the test takes equality, so that two packets fit
      if regCount - reserved >= Watermark(p) + MAXCELLS
         & outCells < OutCap(p) then
        reserved := reserved + MAXCELLS - 1;
        outCells := outCells + MAXCELLS;
        c := Allocate(i, taken, regFree);
        assert c != -1 "no cell in the port's group";
        taken := c;
        free[c] := false;
        cellPort[c] := i;
        cellSeq[c] := nextSeq[i][p];
        cellIdx[c] := 0;
        nextSeq[i][p] := (nextSeq[i][p] + 1) % SEQMOD;
        ing[i].open := true;
        ing[i].prio := p;
        ing[i].seq := cellSeq[c];
        ing[i].count := 1;
        ing[i].cell[0] := c;
        ing[i].hasSucc := false;

        -- enqueue behind the tail
        if SAME_CYCLE_BYPASS then q := queue[p]; else q := regQueue[p]; endif;
        if !q.busy then
          queue[p].busy := true;
          queue[p].head := c;
        elsif q.tailEnded then
          desc[q.tail].succ := c;
          desc[q.tail].len := q.tailLen;
          desc[q.tail].bad := q.tailBad;
          descWrites := descWrites + 1;
        else
          for j : Port do
            if ing[j].open & j != i & ing[j].cell[0] = q.tail then
              ing[j].hasSucc := true;
              ing[j].succ := c;
            endif;
          endfor;
        endif;
        queue[p].tail := c;
        queue[p].tailEnded := false;
        undefine queue[p].tailLen;
        undefine queue[p].tailBad;
      endif;

    case AMore:
      c := Allocate(i, taken, regFree);
      assert c != -1 "no cell in the port's group";
      taken := c;
      free[c] := false;
      reserved := reserved - 1;
      cellPort[c] := i;
      cellSeq[c] := ing[i].seq;
      cellIdx[c] := ing[i].count;
      link[ing[i].cell[ing[i].count - 1]] := c;
      linkWrites := linkWrites + 1;
      ing[i].cell[ing[i].count] := c;
      ing[i].count := ing[i].count + 1;

    case AEopGood, AEopBad:
      bad := action = AEopBad;
      len := ing[i].count;
      reserved := reserved - (MAXCELLS - len);
      outCells := outCells - (MAXCELLS - len);
      if ing[i].hasSucc then
        desc[ing[i].cell[0]].succ := ing[i].succ;
        desc[ing[i].cell[0]].len := len;
        desc[ing[i].cell[0]].bad := bad;
        descWrites := descWrites + 1;
      else
        p := ing[i].prio;
        assert queue[p].busy & queue[p].tail = ing[i].cell[0]
               "ended packet is neither linked nor the tail";
        queue[p].tailEnded := true;
        queue[p].tailLen := len;
        queue[p].tailBad := bad;
      endif;
      undefine ing[i];
      ing[i].open := false;

    else
    endswitch;
  endfor;

  assert linkWrites <= 1 "two link RAM writes in one cycle";
  assert descWrites <= 1 "two descriptor RAM writes in one cycle";

  rotation := (rotation + 1) % NGROUP;
endrule;
endruleset;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "all cells free when idle"
  Idle() -> (FreeCount() = NCELL & reserved = 0 & outCells = 0);

invariant "reservation covers every open packet"
  reserved <= FreeCount();

invariant "output cap respected"
  outCells <= OutCap(NPRIO - 1) + MAXCELLS - 1;

liveness "the switch can always drain"
  Idle();
