-- ==========================================================================
-- link_retry.m
-- Link acknowledgment, retry and drop-state model
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and design choices
-- --------------------------------------------------------------------------

const
  NPKT     : 3;    -- packets offered to the link
  NPRIO    : 2;    -- 0 low, 1 high
  ACKMOD   : 4;    -- ackID modulus
  WINDOW   : 2;    -- most packets unacknowledged
  ACKSTART : 2;    -- first ackID, so that the ackIDs wrap
  CHAN     : 3;    -- symbols and packets in flight per direction
  PIPE     : 2;    -- ingress packets awaiting their admission result
  PATTERNS : 8;    -- NPRIO ** NPKT priority patterns

  -- Each switch flipped from its value here restores a rule as first
  -- written, and gives a counterexample (doc/models.rst).
  REASSIGN_ACKID      : true;
  NEW_AHEAD_OF_REPLAY : true;
  MARK_EVERY_RECOVERY : true;
  MARK_AT_LINK_UP     : false;
  LINK_TIMEOUT        : true;
  RETIRE_ON_RETRY     : true;

type
  PktId    : 0..NPKT-1;
  Prio     : 0..NPRIO-1;
  AckId    : 0..ACKMOD-1;
  AckDist  : 0..ACKMOD;
  ChanIdx  : 0..CHAN-1;
  ChanCnt  : 0..CHAN;
  PipeIdx  : 0..PIPE-1;
  PipeCnt  : 0..PIPE;

  PktState : enum { PkWait, PkQueued, PkOut, PkReplay, PkDone };
  TxMode   : enum { TxRun, TxRestart, TxLinkReq, TxWaitResp };
  RxMode   : enum { RxRun, RxRetryStop, RxErrorStop };
  Answer   : enum { AnAccept, AnRetry };

  MsgKind  : enum { MPkt, MRestart, MLinkReq,
                    MAccepted, MRetry, MNotAccepted, MLinkResp };

  Msg : record
    kind : MsgKind;
    id   : PktId;
    ack  : AckId;
    bad  : boolean;
  end;

  Chan : record
    n : ChanCnt;
    m : array [ChanIdx] of Msg;
  end;

  PipeEntry : record
    id      : PktId;
    ack     : AckId;
    bad     : boolean;
    restart : boolean;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- transmitter (egress and top queues)
  prio     : array [PktId] of Prio;
  status   : array [PktId] of PktState;
  pktAck   : array [PktId] of AckId;
  arrived  : 0..NPKT;
  txBase   : AckId;
  txNext   : AckId;
  txMode   : TxMode;

  -- channels
  fwd      : Chan;
  rev      : Chan;

  -- receiver (ingress and top admission)
  rxMode   : RxMode;
  expAck   : AckId;
  fwdAck   : AckId;
  markNext : boolean;
  pipe     : record n : PipeCnt; e : array [PipeIdx] of PipeEntry; end;
  topDrop  : boolean;
  lowBlock : boolean;

  -- scoreboard
  delivered : array [PktId] of boolean;
  lastDel   : array [Prio] of -1..NPKT-1;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function Dist(a : AckId; b : AckId) : AckDist;
begin
  return (b + ACKMOD - a) % ACKMOD;
end;

function Next(a : AckId) : AckId;
begin
  return (a + 1) % ACKMOD;
end;

function Weight(i : PktId) : 1..PATTERNS;
var w : 1..PATTERNS;
begin
  w := 1;
  for j : PktId do
    if j < i then w := w * NPRIO; endif;
  endfor;
  return w;
end;

function OutCount() : 0..NPKT;
var count : 0..NPKT;
begin
  count := 0;
  for i : PktId do
    if status[i] = PkOut then count := count + 1; endif;
  endfor;
  return count;
end;

function IsOutstanding(k : AckId) : boolean;
begin
  return exists i : PktId do status[i] = PkOut & pktAck[i] = k endexists;
end;

function AllDone() : boolean;
begin
  return forall i : PktId do status[i] = PkDone endforall;
end;

function Quiet() : boolean;
begin
  return fwd.n = 0 & rev.n = 0 & pipe.n = 0;
end;

procedure Push(var c : Chan; kind : MsgKind; ack : AckId);
begin
  assert c.n < CHAN "channel overflow";
  c.m[c.n].kind := kind;
  c.m[c.n].ack := ack;
  c.n := c.n + 1;
end;

procedure PushPkt(id : PktId; ack : AckId; bad : boolean);
begin
  assert fwd.n < CHAN "channel overflow";
  fwd.m[fwd.n].kind := MPkt;
  fwd.m[fwd.n].id := id;
  fwd.m[fwd.n].ack := ack;
  fwd.m[fwd.n].bad := bad;
  fwd.n := fwd.n + 1;
end;

procedure Pop(var c : Chan);
begin
  for i : ChanIdx do
    if i < c.n - 1 then
      c.m[i] := c.m[i + 1];
    endif;
  endfor;
  c.n := c.n - 1;
  undefine c.m[c.n];
end;

procedure PopPipe();
begin
  for i : PipeIdx do
    if i < pipe.n - 1 then
      pipe.e[i] := pipe.e[i + 1];
    endif;
  endfor;
  pipe.n := pipe.n - 1;
  undefine pipe.e[pipe.n];
end;

-- Retire every outstanding packet before ackID k.
procedure RetireBefore(k : AckId);
begin
  for i : PktId do
    if status[i] = PkOut then
      if Dist(txBase, pktAck[i]) < Dist(txBase, k) then
        status[i] := PkDone;
        undefine pktAck[i];
      endif;
    endif;
  endfor;
  txBase := k;
end;

-- Put every outstanding packet back on the replay list.
procedure ReturnToReplay();
begin
  for i : PktId do
    if status[i] = PkOut then
      status[i] := PkReplay;
      if REASSIGN_ACKID then undefine pktAck[i]; endif;
    endif;
  endfor;
  if REASSIGN_ACKID then txNext := txBase; endif;
end;

function ReplayTop() : -1..NPRIO-1;
var top : -1..NPRIO-1;
begin
  top := -1;
  for i : PktId do
    if status[i] = PkReplay & prio[i] > top then top := prio[i]; endif;
  endfor;
  return top;
end;

-- Next packet to transmit, or -1.
function Pick() : -1..NPKT-1;
var best : -1..NPKT-1;
var pause : -1..NPRIO-1;
begin
  best := -1;
  pause := ReplayTop();

  -- replays, highest priority first, queue order within one
  for i : PktId do
    if status[i] = PkReplay then
      if best = -1 then best := i;
      elsif prio[i] > prio[best] then best := i;
      endif;
    endif;
  endfor;
  if best != -1 & !NEW_AHEAD_OF_REPLAY then return best; endif;

  -- queued packets above the paused priorities
  for i : PktId do
    if status[i] = PkQueued & prio[i] > pause then
      if best = -1 then best := i;
      elsif prio[i] > prio[best] then best := i;
      endif;
    endif;
  endfor;
  return best;
end;

procedure Deliver(id : PktId);
begin
  assert !delivered[id] "packet delivered twice";
  assert lastDel[prio[id]] < id "order broken within a priority";
  delivered[id] := true;
  lastDel[prio[id]] := id;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

ruleset pattern : 0..PATTERNS-1 do
startstate "reset"
  for i : PktId do
    prio[i] := (pattern / Weight(i)) % NPRIO;
    status[i] := PkWait;
    undefine pktAck[i];
    delivered[i] := false;
  endfor;
  arrived := 0;
  txBase := ACKSTART;
  txNext := ACKSTART;
  txMode := TxRun;
  fwd.n := 0;
  undefine fwd.m;
  rev.n := 0;
  undefine rev.m;
  rxMode := RxRun;
  expAck := ACKSTART;
  fwdAck := ACKSTART;
  markNext := false;
  pipe.n := 0;
  undefine pipe.e;
  topDrop := false;
  lowBlock := false;
  for p : Prio do lastDel[p] := -1; endfor;
endstartstate;
endruleset;

-- --------------------------------------------------------------------------
-- Transmitter
-- --------------------------------------------------------------------------

rule "packet reaches its queue"
  arrived < NPKT
==>
begin
  status[arrived] := PkQueued;
  arrived := arrived + 1;
endrule;

rule "send link-request"
  txMode = TxLinkReq & fwd.n < CHAN
==>
begin
  Push(fwd, MLinkReq, 0);
  undefine fwd.m[fwd.n - 1].ack;
  txMode := TxWaitResp;
endrule;

rule "send restart-from-retry"
  txMode = TxRestart & fwd.n < CHAN
==>
begin
  Push(fwd, MRestart, 0);
  undefine fwd.m[fwd.n - 1].ack;
  txMode := TxRun;
endrule;

rule "send packet"
  txMode = TxRun & fwd.n < CHAN & OutCount() < WINDOW & Pick() != -1
==>
var id : PktId;
begin
  id := Pick();
  if status[id] = PkQueued | REASSIGN_ACKID then
    pktAck[id] := txNext;
    txNext := Next(txNext);
  endif;
  status[id] := PkOut;
  PushPkt(id, pktAck[id], false);
endrule;

-- A timeout longer than the round trip, so it fires only on a quiet link.
rule "timeout"
  LINK_TIMEOUT & Quiet()
  & (txMode = TxWaitResp | (txMode = TxRun & OutCount() > 0))
==>
begin
  txMode := TxLinkReq;
endrule;

rule "receive answer"
  rev.n > 0
==>
var m : Msg;
begin
  m := rev.m[0];
  Pop(rev);
  switch m.kind
  case MAccepted:
    if txMode = TxWaitResp then error "accepted while awaiting link-response"; endif;
    if !IsOutstanding(m.ack) then error "accepted for no outstanding packet"; endif;
    RetireBefore(Next(m.ack));
  case MRetry:
    if txMode != TxRun then error "packet-retry in a recovery state"; endif;
    if !IsOutstanding(m.ack) then error "packet-retry for no outstanding packet"; endif;
    if RETIRE_ON_RETRY then
      RetireBefore(m.ack);
    endif;
    ReturnToReplay();
    txMode := TxRestart;
  case MNotAccepted:
    if txMode = TxWaitResp then error "not-accepted while awaiting link-response"; endif;
    txMode := TxLinkReq;
  case MLinkResp:
    if txMode != TxWaitResp then error "unexpected link-response"; endif;
    if Dist(txBase, m.ack) > Dist(txBase, txNext) then error "link-response outside the window"; endif;
    RetireBefore(m.ack);
    ReturnToReplay();
    txMode := TxRun;
  else
    error "transmitter got a forward message";
  endswitch;
endrule;

-- --------------------------------------------------------------------------
-- Channels
-- --------------------------------------------------------------------------

-- A corrupted packet reaches the receiver with a CRC error; a corrupted
-- symbol is discarded there.
rule "corrupt forward"
  fwd.n > 0 & !(fwd.m[0].kind = MPkt & fwd.m[0].bad)
==>
begin
  if fwd.m[0].kind = MPkt then
    fwd.m[0].bad := true;
  else
    Pop(fwd);
  endif;
endrule;

rule "corrupt reverse"
  rev.n > 0
==>
begin
  Pop(rev);
endrule;

-- The link drops and comes back up.  Whatever was in flight is lost.
rule "link down and up"
  true
==>
begin
  fwd.n := 0;
  undefine fwd.m;
  rev.n := 0;
  undefine rev.m;
  if MARK_AT_LINK_UP then markNext := true; endif;
endrule;

-- --------------------------------------------------------------------------
-- Receiver
-- --------------------------------------------------------------------------

rule "receive forward"
  fwd.n > 0 & (fwd.m[0].kind != MPkt | pipe.n < PIPE) & rev.n < CHAN
==>
var m : Msg;
var bad : boolean;
begin
  m := fwd.m[0];
  Pop(fwd);
  switch m.kind
  case MPkt:
    if rxMode = RxRun then
      bad := m.bad | m.ack != fwdAck;
      pipe.e[pipe.n].id := m.id;
      pipe.e[pipe.n].ack := m.ack;
      pipe.e[pipe.n].bad := bad;
      pipe.e[pipe.n].restart := markNext;
      pipe.n := pipe.n + 1;
      markNext := false;
      if bad then
        rxMode := RxErrorStop;
      else
        fwdAck := Next(fwdAck);
      endif;
    endif;
  case MRestart:
    if rxMode = RxRun then error "restart-from-retry while running"; endif;
    if rxMode = RxRetryStop then
      rxMode := RxRun;
      fwdAck := expAck;
      markNext := true;
    endif;
  case MLinkReq:
    if pipe.n != 0 then error "link-request with admission results pending"; endif;
    Push(rev, MLinkResp, expAck);
    if MARK_EVERY_RECOVERY | rxMode = RxRetryStop then markNext := true; endif;
    rxMode := RxRun;
    fwdAck := expAck;
  else
    error "receiver got a reverse message";
  endswitch;
endrule;

-- The partner retries low-priority packets until it accepts a high one.
rule "partner blocks low priority"
  !lowBlock & exists i : PktId do prio[i] = 1 & !delivered[i] endexists
==>
begin
  lowBlock := true;
endrule;

-- Admission answers in packet order; a bad packet is answered
-- packet-not-accepted whatever the top decided.
ruleset answer : Answer do
rule "admission result"
  pipe.n > 0 & rev.n < CHAN
  & (answer = AnRetry | !lowBlock | prio[pipe.e[0].id] = 1)
==>
var e : PipeEntry;
var dropped : boolean;
begin
  e := pipe.e[0];
  PopPipe();

  -- top drop state
  dropped := topDrop & !e.restart;
  if !dropped then
    topDrop := answer = AnRetry;
  endif;

  -- ingress answer
  if e.bad then
    Push(rev, MNotAccepted, expAck);
  elsif dropped then
  elsif answer = AnAccept then
    assert e.ack = expAck "accepted out of ackID order";
    Deliver(e.id);
    if prio[e.id] = 1 then lowBlock := false; endif;
    Push(rev, MAccepted, e.ack);
    expAck := Next(expAck);
  else
    Push(rev, MRetry, e.ack);
    if rxMode = RxRun then rxMode := RxRetryStop; endif;
  endif;
endrule;
endruleset;

rule "all delivered"
  AllDone()
==>
begin
endrule;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "retired only after delivery"
  forall i : PktId do status[i] = PkDone -> delivered[i] endforall;

invariant "window respected"
  OutCount() <= WINDOW;

liveness "every packet is eventually retired"
  AllDone();
