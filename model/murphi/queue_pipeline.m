-- ==========================================================================
-- queue_pipeline.m
-- Buffer write slots, queues and egress, cycle by cycle
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and design choices
-- --------------------------------------------------------------------------

const
  NPORT    : 2;
  NBANK    : 2;    -- banks, free map groups and words per cell
  NCELL    : 4;
  NALLOC   : 1;    -- cell allocations per cycle
  NPRIO    : 1;
  MAXCELLS : 2;    -- one maximum packet
  MAXWORDS : 4;
  SKID     : 2;
  NOUT     : 1;    -- outstanding table entries of the output
  SEQMOD   : 2;

  -- Each switch flipped from its value here gives the counterexample of
  -- the same name in doc/models.rst.
  SLOT_WAIT         : true;   -- no cell in the slot's group: wait a slot
  JUST_TAKEN        : true;   -- a group skips the cell it served last cycle
  ADMIT_TOGETHER    : true;   -- lower ports' bounds count in one cycle
  SAME_CYCLE_BYPASS : true;   -- enqueue sees the same cycle's dequeue and end
  LINK_FALLBACK     : true;   -- a reader without a hand-off reads the link RAM
  HANDOFF_HELD      : true;   -- the packet's end leaves the hand-off valid
  INGRESS_CUT       : true;   -- the last allowed word carries the bad end
  RESERVATION_GUARD : true;   -- no cell beyond a packet's reservation
  LENGTH_WRITTEN    : true;   -- the end length counts the words written

type
  Port    : 0..NPORT-1;
  PortOpt : -1..NPORT-1;
  Bank    : 0..NBANK-1;
  Cell    : 0..NCELL-1;
  CellOpt : -1..NCELL-1;
  CellCnt : 0..NCELL;
  Prio    : 0..NPRIO-1;
  Bound   : 1..MAXCELLS;
  Idx     : 0..MAXCELLS-1;
  Pos     : 0..MAXWORDS;
  Sent    : 0..MAXWORDS+1;
  Seq     : 0..SEQMOD-1;
  OutIdx  : 0..NOUT-1;
  OutCnt  : 0..NOUT;
  SkidCnt : 0..SKID;
  SkidIdx : 0..SKID-1;

  Action  : enum { AIdle, AWord, ALast };
  Answer  : enum { NoAnswer, Accepted, Retried };

  Word : record
    sop  : boolean;
    eop  : boolean;
    bad  : boolean;
    data  : boolean;     -- false for an end kept from a discarded word
    len   : Sent;        -- the partition's length, with eop
    prio  : Prio;        -- tag, with sop
    bound : Bound;
    seq   : Seq;
  end;

  Source : record        -- ingress partition
    open  : boolean;
    count : Sent;
    size  : Pos;
  end;

  Writer : record
    open    : boolean;
    prio    : Prio;
    seq     : Seq;
    bound   : Bound;
    head    : Cell;
    cur     : Cell;
    cells   : Bound;
    words   : Pos;
    clipped : boolean;
    hasSucc : boolean;
    succ    : Cell;
  end;

  Handoff : record
    valid : boolean;
    ended : boolean;     -- its packet has ended
    prev  : Cell;
    next  : Cell;
  end;

  LinkWrite : record
    valid : boolean;
    cell  : Cell;
    next  : Cell;
  end;

  Desc : record
    succ : Cell;
    len  : Pos;
    bad  : boolean;
  end;

  Queue : record
    busy      : boolean;
    head      : Cell;
    tail      : Cell;
    tailEnded : boolean;    -- tail end information held in flip-flops
    tailLen   : Pos;
    tailBad   : boolean;
  end;

  Entry : record
    head   : Cell;
    len    : Pos;
    cells  : Bound;
    cell   : array [Idx] of Cell;
    replay : boolean;
  end;

  Reader : record
    busy    : boolean;
    replay  : boolean;
    head    : Cell;
    cur     : Cell;
    cellIdx : Idx;
    pos     : Pos;
    len     : Pos;
    prio    : Prio;
    port    : Port;
    seq     : Seq;
    cell    : array [Idx] of Cell;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  time     : Bank;

  -- tables
  free     : array [Cell] of boolean;
  lagFree  : array [Cell] of boolean;    -- the map one cycle behind
  served   : array [Bank] of CellOpt;    -- cell each group gave last cycle
  link     : array [Cell] of Cell;
  linkWr   : array [Port] of LinkWrite;  -- link writes not yet in the RAM
  desc     : array [Cell] of Desc;
  queue    : array [Prio] of Queue;
  reserved : 0..2*NCELL;
  outCells : 0..2*NCELL;

  -- units
  src      : array [Port] of Source;
  skid     : array [Port] of array [SkidIdx] of Word;
  skidN    : array [Port] of SkidCnt;
  wr       : array [Port] of Writer;
  ho       : array [Port] of Handoff;
  rd       : Reader;
  table    : record n : OutCnt; e : array [OutIdx] of Entry; end;

  -- scoreboard
  cellPort : array [Cell] of Port;
  cellSeq  : array [Cell] of Seq;
  cellIdx  : array [Cell] of Idx;
  written  : array [Cell] of 0..NBANK;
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
  return 0;
end;

function OutCap(p : Prio) : CellCnt;
begin
  return NCELL;
end;

function CellsOf(len : Pos) : CellCnt;
begin
  return (len + NBANK - 1) / NBANK;
end;

function SlotBank(i : Port) : Bank;
begin
  return (time + i) % NBANK;
end;

-- The group's lowest free cell, or its highest in the cycle after it
-- served, both from the map one cycle behind.
function GroupCell(g : Bank) : CellOpt;
var pick : CellOpt;
begin
  pick := -1;
  for c : Cell do
    if lagFree[c] & c % NBANK = g then
      if pick = -1 | (served[g] != -1 & JUST_TAKEN) then pick := c; endif;
    endif;
  endfor;
  if JUST_TAKEN & pick = served[g] then return -1; endif;
  return pick;
end;

function AnyCell() : CellOpt;
begin
  for g : Bank do
    if GroupCell(g) != -1 then return GroupCell(g); endif;
  endfor;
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
  undefine written[c];
end;

-- The link of a cell as a reader sees it: the RAM only.
function LinkOf(c : Cell) : Cell;
begin
  return link[c];
end;

function Idle() : boolean;
begin
  return (forall i : Port do
            !src[i].open & skidN[i] = 0 & !wr[i].open & !linkWr[i].valid
          endforall)
       & (forall p : Prio do !queue[p].busy endforall)
       & !rd.busy & table.n = 0;
end;

function Starts(i : Port; a : Action) : boolean;
begin
  return a != AIdle & !src[i].open;
end;

-- A port sends a word only with a credit. An ingress without the cut
-- sends one word past the header's size, as its bad end. Port 1 sends
-- only one-cell packets without a header bound, which keeps the run
-- under five minutes.
function Enabled(i : Port; a : Action; b : Bound) : boolean;
begin
  if i = 0 & !Starts(i, a) & b != 1 then return false; endif;
  if a = AIdle then return true; endif;
  if i = 1 & src[i].open & src[i].count = NBANK - 1 & a != ALast then
    return false;
  endif;
  if skidN[i] = SKID then return false; endif;
  if src[i].open & src[i].count = src[i].size then return a = AWord; endif;
  return true;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
  time := 0;
  for c : Cell do
    free[c] := true;
    lagFree[c] := true;
    undefine link[c];
    undefine desc[c];
    undefine cellPort[c];
    undefine cellSeq[c];
    undefine cellIdx[c];
    undefine written[c];
  endfor;
  for g : Bank do served[g] := -1; endfor;
  for p : Prio do
    undefine queue[p];
    queue[p].busy := false;
  endfor;
  reserved := 0;
  outCells := 0;
  for i : Port do
    undefine src[i];
    src[i].open := false;
    undefine skid[i];
    skidN[i] := 0;
    undefine wr[i];
    wr[i].open := false;
    undefine ho[i];
    ho[i].valid := false;
    undefine linkWr[i];
    linkWr[i].valid := false;
    for p : Prio do
      nextSeq[i][p] := 0;
      sentSeq[i][p] := SEQMOD - 1;
    endfor;
  endfor;
  undefine rd;
  rd.busy := false;
  table.n := 0;
  undefine table.e;
endstartstate;

-- --------------------------------------------------------------------------
-- One core cycle
-- --------------------------------------------------------------------------

-- land names the port whose queued link write reaches the RAM this cycle.
-- The RAM takes one a cycle, in an order of the design's choosing.
ruleset a0 : Action; a1 : Action; b0 : Bound;
        answer : Answer; land : PortOpt do
rule "cycle"
  Enabled(0, a0, b0) & Enabled(1, a1, MAXCELLS)
  & (answer = NoAnswer | (table.n > 0 & !table.e[0].replay))
  & (answer != Retried | !rd.busy)
  & (land = -1 | linkWr[land].valid)
  & (land != -1 | forall j : Port do !linkWr[j].valid endforall)
==>
var regFree     : array [Cell] of boolean;
var regCount    : CellCnt;
var regReserved : 0..2*NCELL;
var regOut      : 0..2*NCELL;
var regQueue    : array [Prio] of Queue;
var newServed   : array [Bank] of CellOpt;
var allocs      : 0..NPORT;
var bankUsed    : array [Bank] of boolean;
var before      : CellCnt;
var i           : Port;
var action      : Action;
var bound       : Bound;
var prio        : Prio;
var w           : Word;
var c           : CellOpt;
var g           : Bank;
var q           : Queue;
var live        : boolean;
var avail       : Pos;
var len         : Pos;
var bad         : boolean;
var finish      : boolean;
var needCell    : boolean;
var go          : boolean;
var bank        : Bank;
var ncells      : CellCnt;
begin
  regFree := free;
  regCount := FreeCount();
  regReserved := reserved;
  regOut := outCells;
  regQueue := queue;
  allocs := 0;
  for b : Bank do
    bankUsed[b] := false;
    newServed[b] := -1;
  endfor;

  -- partner answer on the oldest outstanding packet
  if answer = Accepted then
    for k : Idx do
      if k < table.e[0].cells then Release(table.e[0].cell[k]); endif;
    endfor;
    outCells := outCells - table.e[0].cells;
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

  -- ------------------------------------------------------------------------
  -- Egress reader
  -- ------------------------------------------------------------------------

  if !rd.busy then

    -- start a replay or the head of the highest queue
    for k : OutIdx do
      if !rd.busy & k < table.n then
        if table.e[k].replay then
          rd.busy := true;
          rd.replay := true;
          rd.head := table.e[k].head;
          rd.cur := table.e[k].head;
          rd.cellIdx := 0;
          rd.pos := 0;
          rd.len := table.e[k].len;
          rd.cell[0] := table.e[k].head;
        endif;
      endif;
    endfor;
    if !rd.busy & table.n < NOUT then
      for p : Prio do
        if queue[p].busy then
          rd.busy := true;
          rd.replay := false;
          rd.head := queue[p].head;
          rd.cur := queue[p].head;
          rd.cellIdx := 0;
          rd.pos := 0;
          undefine rd.len;
          rd.prio := p;
          rd.port := cellPort[queue[p].head];
          rd.seq := cellSeq[queue[p].head];
          rd.cell[0] := queue[p].head;
        endif;
      endfor;
    endif;

  else

    -- words the reader may take, and the end information
    live := false;
    avail := 0;
    if rd.replay then
      avail := rd.len;
      len := rd.len;
      bad := false;
    else
      for j : Port do
        if wr[j].open & wr[j].head = rd.head then
          live := true;
          avail := wr[j].words;
        endif;
      endfor;
      if !live then
        q := queue[rd.prio];
        if q.tail = rd.head then
          assert q.tailEnded "tail ended without its end information";
          len := q.tailLen;
          bad := q.tailBad;
        else
          assert !isundefined(desc[rd.head].len)
                 "descriptor read before it was written";
          len := desc[rd.head].len;
          bad := desc[rd.head].bad;
        endif;
        avail := len;
      endif;
    endif;

    -- next cell from the writer's hand-off, or from the link RAM
    go := true;
    if rd.pos < avail & rd.pos / NBANK > rd.cellIdx then
      if !rd.replay & ho[rd.port].valid & ho[rd.port].prev = rd.cur then
        rd.cur := ho[rd.port].next;
      elsif rd.replay | LINK_FALLBACK then
        rd.cur := LinkOf(rd.cur);
        go := false;
      else
        go := false;
      endif;
      if rd.cur != rd.cell[rd.cellIdx] then
        rd.cellIdx := rd.cellIdx + 1;
        rd.cell[rd.cellIdx] := rd.cur;
      endif;
    endif;

    -- one word; with one output no other reader meets it on a bank
    if go & rd.pos < avail & rd.pos / NBANK = rd.cellIdx then
      c := rd.cur;
      assert !free[c] "egress read a free cell";
      assert cellPort[c] = cellPort[rd.head] & cellSeq[c] = cellSeq[rd.head]
             "cell of another packet";
      assert cellIdx[c] = rd.cellIdx "cell out of order in its packet";
      assert written[c] > rd.pos % NBANK "word read before it was written";
      rd.pos := rd.pos + 1;
    endif;

    -- end of the packet
    finish := !live & rd.pos = avail;
    if finish & rd.replay then
      for k : OutIdx do
        if k < table.n & table.e[k].head = rd.head then
          table.e[k].replay := false;
        endif;
      endfor;
    elsif finish then
      assert rd.seq = (sentSeq[rd.port][rd.prio] + 1) % SEQMOD
             "packets out of order in a queue";
      sentSeq[rd.port][rd.prio] := rd.seq;
      ncells := CellsOf(len);
      assert ncells = rd.cellIdx + 1 "length does not match the cells read";

      -- dequeue; the descriptor is not read again
      if queue[rd.prio].tail = rd.head then
        undefine queue[rd.prio];
        queue[rd.prio].busy := false;
      else
        queue[rd.prio].head := desc[rd.head].succ;
      endif;
      undefine desc[rd.head];

      -- stomp a bad packet, keep a good one for the partner
      if bad then
        for k : Idx do
          if k < ncells then Release(rd.cell[k]); endif;
        endfor;
        outCells := outCells - ncells;
      else
        table.e[table.n].head := rd.head;
        table.e[table.n].len := len;
        table.e[table.n].cells := ncells;
        for k : Idx do
          if k < ncells then table.e[table.n].cell[k] := rd.cell[k];
          else undefine table.e[table.n].cell[k]; endif;
        endfor;
        table.e[table.n].replay := false;
        table.n := table.n + 1;
      endif;
    endif;
    if finish then
      undefine rd;
      rd.busy := false;
    endif;
  endif;

  -- A queued link write reaches the RAM after this cycle's reads. The
  -- hand-off of an ended packet is kept until then.
  if land != -1 then
    link[linkWr[land].cell] := linkWr[land].next;
    if ho[land].valid & ho[land].ended then
      undefine ho[land];
      ho[land].valid := false;
    endif;
    undefine linkWr[land];
    linkWr[land].valid := false;
  endif;

  -- ------------------------------------------------------------------------
  -- Writers, ranked from port (time mod NPORT)
  -- ------------------------------------------------------------------------

  for n : Port do
    i := (time + n) % NPORT;
    if skidN[i] > 0 then
      w := skid[i][0];
      g := SlotBank(i);
      c := -1;

      -- a cell from the slot's group, or a wait for the next slot
      if w.sop then
        needCell := true;
      else
        needCell := w.data & wr[i].words % NBANK = 0;
      endif;
      if needCell then
        go := false;
        if allocs < NALLOC & (w.sop | !linkWr[i].valid) then
          c := GroupCell(g);
          if c = -1 & !SLOT_WAIT then c := AnyCell(); endif;
          go := c != -1;
        endif;
      elsif w.data then
        go := (wr[i].cur + wr[i].words % NBANK) % NBANK = g;
      else
        go := true;
      endif;

      if go then
        if needCell then
          assert free[c] "cell allocated twice";
          free[c] := false;
          newServed[c % NBANK] := c;
          allocs := allocs + 1;
          written[c] := 0;
        endif;

        -- first cell: open the writer and enqueue
        if w.sop then
          wr[i].open := true;
          wr[i].prio := w.prio;
          wr[i].seq := w.seq;
          wr[i].bound := w.bound;
          wr[i].head := c;
          wr[i].cur := c;
          wr[i].cells := 1;
          wr[i].words := 0;
          wr[i].clipped := false;
          wr[i].hasSucc := false;
          undefine wr[i].succ;
                reserved := reserved - 1;
          cellPort[c] := i;
          cellSeq[c] := wr[i].seq;
          cellIdx[c] := 0;
          prio := wr[i].prio;
          if SAME_CYCLE_BYPASS then q := queue[prio];
          else q := regQueue[prio]; endif;
          if !q.busy then
            queue[prio].busy := true;
            queue[prio].head := c;
          elsif q.tailEnded then
            desc[q.tail].succ := c;
            desc[q.tail].len := q.tailLen;
            desc[q.tail].bad := q.tailBad;
          else
            for j : Port do
              if wr[j].open & j != i & wr[j].head = q.tail then
                wr[j].hasSucc := true;
                wr[j].succ := c;
              endif;
            endfor;
          endif;
          queue[prio].tail := c;
          queue[prio].tailEnded := false;
          undefine queue[prio].tailLen;
          undefine queue[prio].tailBad;

        -- later cell: queue its link write and present the hand-off
        elsif needCell then
          if wr[i].cells < wr[i].bound then
            reserved := reserved - 1;
          endif;
          cellPort[c] := i;
          cellSeq[c] := wr[i].seq;
          cellIdx[c] := wr[i].cells;
          linkWr[i].valid := true;
          linkWr[i].cell := wr[i].cur;
          linkWr[i].next := c;
          ho[i].valid := true;
          ho[i].ended := false;
          ho[i].prev := wr[i].cur;
          ho[i].next := c;
          wr[i].cur := c;
          wr[i].cells := wr[i].cells + 1;
        endif;

        -- the word, in the slot's bank
        if w.data then
          bank := (wr[i].cur + wr[i].words % NBANK) % NBANK;
          assert !bankUsed[bank] "two writes to one bank in a cycle";
          bankUsed[bank] := true;
          written[wr[i].cur] := written[wr[i].cur] + 1;
          wr[i].words := wr[i].words + 1;
        endif;

        -- end of the packet
        if w.eop then
          if LENGTH_WRITTEN then len := wr[i].words; else len := w.len; endif;
          bad := w.bad;
          if wr[i].cells < wr[i].bound then
            reserved := reserved - (wr[i].bound - wr[i].cells);
            outCells := outCells - (wr[i].bound - wr[i].cells);
          endif;
          if wr[i].hasSucc then
            desc[wr[i].head].succ := wr[i].succ;
            desc[wr[i].head].len := len;
            desc[wr[i].head].bad := bad;
          else
            prio := wr[i].prio;
            assert queue[prio].busy & queue[prio].tail = wr[i].head
                   "ended packet is neither linked nor the tail";
            queue[prio].tailEnded := true;
            queue[prio].tailLen := len;
            queue[prio].tailBad := bad;
          endif;
          undefine wr[i];
          wr[i].open := false;
          if ho[i].valid then
            ho[i].ended := true;
            if !HANDOFF_HELD | !linkWr[i].valid then
              undefine ho[i];
              ho[i].valid := false;
            endif;
          endif;
        endif;

        -- pop the skid
        for k : SkidIdx do
          if k + 1 < skidN[i] then skid[i][k] := skid[i][k + 1]; endif;
        endfor;
        skidN[i] := skidN[i] - 1;
        undefine skid[i][skidN[i]];
      endif;
    endif;
  endfor;

  assert allocs <= NALLOC "too many allocations in a cycle";

  -- the free map's copy one cycle behind
  lagFree := regFree;
  served := newServed;

  -- ------------------------------------------------------------------------
  -- Ingress partitions: words into the skid, admission at the first word
  -- ------------------------------------------------------------------------

  before := 0;
  for j : Port do
    if j = 0 then action := a0; bound := b0;
    else action := a1; bound := MAXCELLS; endif;
    prio := 0;

    if action != AIdle then
      undefine w;
      w.sop := !src[j].open;
      w.eop := action != AWord;
      w.bad := false;
      w.data := true;

      if w.sop then
        src[j].open := true;
        src[j].count := 0;
        src[j].size := bound * NBANK;
      endif;
      src[j].count := src[j].count + 1;

      -- the ingress ends a packet that runs past its header's size
      if INGRESS_CUT & !w.eop & src[j].count = src[j].size then
        w.eop := true;
        w.bad := true;
      elsif src[j].count > src[j].size then
        w.eop := true;
        w.bad := true;
      endif;
      if w.eop then w.len := src[j].count; endif;

      -- admission, together with the lower ports' first words
      if w.sop then
        if regCount - regReserved > Watermark(prio) + bound + before
           & regOut + before < OutCap(prio) then
          reserved := reserved + bound;
          outCells := outCells + bound;
          w.prio := prio;
          w.bound := bound;
          w.seq := nextSeq[j][prio];
          nextSeq[j][prio] := (nextSeq[j][prio] + 1) % SEQMOD;
        else
          undefine src[j];
          src[j].open := false;
        endif;
        if ADMIT_TOGETHER then before := before + bound; endif;
      endif;

      -- a word that would open a cell beyond the reservation is dropped,
      -- and only its bad end goes on
      if src[j].open & src[j].count > src[j].size
         & (RESERVATION_GUARD | src[j].count > MAXWORDS) then
        w.data := false;
      endif;

      if src[j].open then
        skid[j][skidN[j]] := w;
        skidN[j] := skidN[j] + 1;
        if w.eop then
          undefine src[j];
          src[j].open := false;
        endif;
      endif;
    endif;
  endfor;

  time := (time + 1) % NBANK;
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
