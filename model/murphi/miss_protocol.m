-- ============================================================================
-- miss_protocol.m : bank miss protocol between partitions, banks and L2
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Variant switches
-- ----------------------------------------------------------------------------

-- Every switch is false in the correct model. Each one removes one rule, so
-- that a run shows the counterexample that the rule answers.
const
  NO_FILL_CUTOFF     : false;  -- a request may join an entry whose fill is granted
  EARLY_NOTIFY       : false;  -- notify leaves at the fill grant, ahead of older responses
  NO_RESEND_PRIORITY : false;  -- resends arbitrate like new requests
  EARLY_LINE_WRITE   : false;  -- fill writes the line at its grant edge
  VICTIM_ANY_WAY     : false;  -- victim choice ignores ways held by live entries
  NO_FLUSH_DRAIN     : false;  -- flush clears the tags without draining the miss table
  KEEP_FILLS_ON_RESET: false;  -- fabric keeps requests and fills in flight across a core reset
  NO_RESTART_DISCARD : false;  -- a restarted flush counts a DONE that rests on an older record
  NO_CLAIM_PRIORITY  : false;  -- the claim holder arbitrates like any other new request

-- ----------------------------------------------------------------------------
-- Scope and sizes
-- ----------------------------------------------------------------------------

-- One run covers traffic alone, one adds flushes and memory rewrites, and one
-- adds a core reset, because all three together do not finish in time.
const
  FLUSH_ON     : false;
  FLUSH_PARTS  : 1;   -- partitions below this number receive flushes
  RESET_ON     : false;
  LIVENESS_ON  : true;
  PARTS        : 2;
  BANKS        : 2;
  LINES        : 4;
  BANK0_LINES  : 3;   -- lines below this sit in bank 0, the rest in bank 1
  WAYS         : 2;   -- one set per bank
  ENTRIES      : 2;   -- bank miss table
  PART_ENTRIES : 2;   -- partition miss entries in use at once
  REQ_CREDITS  : 1;
  FILL_CREDITS : 1;
  REWRITE_LINE : 0;   -- the one line that software rewrites in memory

type
  Part    : 0..PARTS-1;
  Bank    : 0..BANKS-1;
  Line    : 0..LINES-1;
  Way     : 0..WAYS-1;
  Entry   : 0..ENTRIES-1;
  Version : 0..1;
  ReqCnt  : 0..REQ_CREDITS;
  FillCnt : 0..FILL_CREDITS;

  Kind : enum { M_DATA, M_WAIT, M_RETRY, M_DONE, M_NTF };

  -- partition entry per line
  PartState : enum { P_IDLE, P_SEND, P_SENT, P_WAIT, P_RESEND, P_RESENT };
  FlushState : enum { F_RUN, F_DRAIN, F_REQ };
  FlushBank  : enum { FL_TODO, FL_SENT, FL_DONE };
  BankFlush  : enum { B_IDLE, B_DRAIN, B_CLEAR };

  Msg : record
    kind  : Kind;
    flush : boolean;
    line  : Line;
    bank  : Bank;
    entry : Entry;
    dline : Line;
    dver  : Version;
  end;

  Request : record
    valid  : boolean;
    flush  : boolean;
    resend : boolean;
    line   : Line;
  end;

  -- request between its tag read and its compare
  Stage : record
    valid       : boolean;
    part        : Part;
    flush       : boolean;
    resend      : boolean;
    line        : Line;
    hit         : boolean;
    way         : Way;
    clearing    : boolean;
  end;

  TagWay : record
    valid : boolean;
    line  : Line;
    dline : Line;
    dver  : Version;
  end;

  BankEntry : record
    live      : boolean;
    line      : Line;
    way       : Way;
    mask      : array [Part] of boolean;
    l2_sent   : boolean;
    granted   : boolean;
    written   : boolean;
    notified  : boolean;
  end;

  FillSlot : record
    valid : boolean;
    entry : Entry;
    dline : Line;
    dver  : Version;
  end;

  Pending : record
    valid : boolean;
    line  : Line;
  end;

var
  -- memory
  mem        : array [Line] of Version;

  -- partitions
  pst        : array [Part] of array [Line] of PartState;
  pentry     : array [Part] of array [Line] of Entry;
  pflush     : array [Part] of FlushState;
  pflush_bank: array [Part] of array [Bank] of FlushBank;
  need       : array [Part] of Version;
  refused    : array [Part] of array [Line] of boolean;
  flush_record : array [Part] of array [Bank] of boolean;
  stale_done : array [Part] of array [Bank] of boolean;

  -- request relays
  req_in     : array [Bank] of array [Part] of Request;

  -- banks; rd and fill_wr hold a request or a fill only inside one rule
  rd         : array [Bank] of Stage;
  fill_wr    : array [Bank] of FillSlot;
  tag        : array [Bank] of array [Way] of TagWay;
  ent        : array [Bank] of array [Entry] of BankEntry;
  rr         : array [Bank] of Part;
  bflush     : array [Bank] of BankFlush;
  recorded   : array [Bank] of array [Part] of boolean;
  done_for   : array [Bank] of array [Part] of boolean;
  owed       : array [Bank] of array [Part] of boolean;
  claim_on   : array [Bank] of boolean;
  claim_holder : array [Bank] of Part;
  claim_strict : array [Bank] of boolean;
  resend_starved : boolean;
  claim_starved  : boolean;

  -- L2 link
  req_credit : ReqCnt;
  fab_owed   : ReqCnt;
  fill_credit: FillCnt;
  blk_owed   : FillCnt;
  fab_req    : array [Bank] of array [Entry] of Pending;
  fill_in    : array [Bank] of FillSlot;
  resets_left: 0..1;

-- ----------------------------------------------------------------------------
-- Bank claim
-- ----------------------------------------------------------------------------

-- Only requests without resend take part. A resend neither sets nor clears
-- a partition's owed flag.
procedure claim_refused(b: Bank; p: Part);
begin
  owed[b][p] := true;
  if claim_on[b] & claim_holder[b] = p then claim_strict[b] := true; endif;
end;

procedure claim_served(b: Bank; p: Part);
begin
  owed[b][p] := false;
  if claim_on[b] & claim_holder[b] = p then
    claim_on[b] := false;
    claim_strict[b] := false;
  endif;
end;

-- The claim passes at the end of the bank cycle, to the first owed partition
-- after the last holder. A bank with no claim to give forgets its last
-- holder, which the design keeps, so that idle banks do not double the
-- state count.
procedure claim_pass(b: Bank);
var last: Part;
    q: Part;
begin
  last := claim_holder[b];
  for step: 1..PARTS do
    q := (last + step) % PARTS;
    if !claim_on[b] & owed[b][q] then
      claim_on[b] := true;
      claim_holder[b] := q;
    endif;
  endfor;
  if !claim_on[b] then claim_holder[b] := 0; endif;
end;

function claim_blocks(b: Bank; p: Part): boolean;
begin
  return claim_on[b] & claim_strict[b] & claim_holder[b] != p;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(l: Line): Bank;
begin
  if l < BANK0_LINES then return 0; else return 1; endif;
end;

-- The response bus has a fixed latency, so a partition sees its messages in
-- the order in which the banks sent them. It handles each one as it arrives,
-- and a message that its state does not expect is an error.
procedure deliver(p: Part; m: Msg);
begin
  switch m.kind
  case M_NTF:
    for l: Line do
      if pst[p][l] = P_WAIT & bank_of(l) = m.bank & pentry[p][l] = m.entry then
        pst[p][l] := P_RESEND;
        undefine pentry[p][l];
      endif;
    endfor;

  -- A DONE that answers a request sent before a restart only ends the
  -- bank's record, and so does the first DONE after the restart from a bank
  -- that still held one.
  case M_DONE:
    assert m.flush "DONE to a miss request";
    assert pflush[p] != F_RUN & pflush_bank[p][m.bank] = FL_SENT "unexpected DONE";
    flush_record[p][m.bank] := false;
    if pflush[p] = F_DRAIN | stale_done[p][m.bank] then
      stale_done[p][m.bank] := false;
      pflush_bank[p][m.bank] := FL_TODO;
    else
      pflush_bank[p][m.bank] := FL_DONE;
    endif;

  case M_RETRY:
    if m.flush then
      assert pflush[p] != F_RUN & pflush_bank[p][m.bank] = FL_SENT "unexpected flush RETRY";
      pflush_bank[p][m.bank] := FL_TODO;
    else
      if pst[p][m.line] = P_SENT then
        pst[p][m.line] := P_SEND;
        refused[p][m.line] := true;
      elsif pst[p][m.line] = P_RESENT then
        pst[p][m.line] := P_RESEND;
      else
        error "unexpected RETRY";
      endif;
    endif;

  case M_WAIT:
    assert pst[p][m.line] = P_SENT "unexpected WAIT";
    assert !ent[m.bank][m.entry].notified "notify arrived before its WAIT";
    pst[p][m.line] := P_WAIT;
    pentry[p][m.line] := m.entry;
    refused[p][m.line] := false;

  case M_DATA:
    assert pst[p][m.line] = P_SENT | pst[p][m.line] = P_RESENT "unexpected DATA";
    assert m.dline = m.line "DATA carries another line";
    assert m.line != REWRITE_LINE | m.dver >= need[p] "DATA older than the last flush";
    pst[p][m.line] := P_IDLE;
    refused[p][m.line] := false;
  endswitch;
end;

procedure send_simple(p: Part; k: Kind; fl: boolean; l: Line; b: Bank);
var m: Msg;
begin
  undefine m;
  m.kind := k;
  m.flush := fl;
  if fl then m.bank := b; else m.line := l; endif;
  deliver(p, m);
end;

procedure send_data(p: Part; l: Line; dl: Line; dv: Version);
var m: Msg;
begin
  undefine m;
  m.kind := M_DATA;
  m.flush := false;
  m.line := l;
  m.dline := dl;
  m.dver := dv;
  deliver(p, m);
end;

procedure send_wait(p: Part; l: Line; b: Bank; e: Entry);
var m: Msg;
begin
  undefine m;
  m.kind := M_WAIT;
  m.flush := false;
  m.line := l;
  m.bank := b;
  m.entry := e;
  deliver(p, m);
end;

procedure send_notify(b: Bank; e: Entry);
var m: Msg;
begin
  undefine m;
  m.kind := M_NTF;
  m.flush := false;
  m.bank := b;
  m.entry := e;
  for p: Part do
    if ent[b][e].mask[p] | pst[p][ent[b][e].line] = P_SENT then deliver(p, m); endif;
  endfor;
  ent[b][e].notified := true;
end;

procedure retry_request(b: Bank; p: Part);
begin
  if !req_in[b][p].resend then claim_refused(b, p); endif;
  send_simple(p, M_RETRY, req_in[b][p].flush, req_in[b][p].line, b);
  req_in[b][p].valid := false;
  undefine req_in[b][p].flush;
  undefine req_in[b][p].resend;
  undefine req_in[b][p].line;
end;

function entry_of(b: Bank; l: Line): Entry;
begin
  for e: Entry do
    if ent[b][e].live & ent[b][e].line = l then return e; endif;
  endfor;
  error "no entry for the line";
end;

function has_entry(b: Bank; l: Line): boolean;
begin
  return exists e: Entry do ent[b][e].live & ent[b][e].line = l end;
end;

function has_free_entry(b: Bank): boolean;
begin
  return exists e: Entry do !ent[b][e].live end;
end;

function way_held(b: Bank; w: Way): boolean;
begin
  return exists e: Entry do ent[b][e].live & ent[b][e].way = w end;
end;

function way_free(b: Bank; w: Way): boolean;
begin
  return VICTIM_ANY_WAY | !way_held(b, w);
end;

function has_free_way(b: Bank): boolean;
begin
  return exists w: Way do way_free(b, w) end;
end;

function bank_live(b: Bank): boolean;
begin
  return exists e: Entry do ent[b][e].live end;
end;

procedure free_entry(b: Bank; e: Entry);
begin
  undefine ent[b][e];
  ent[b][e].live := false;
end;

function part_entries(p: Part): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if pst[p][l] != P_IDLE then n := n + 1; endif;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

procedure core_reset();
begin
  for p: Part do
    for l: Line do
      pst[p][l] := P_IDLE;
      undefine pentry[p][l];
      refused[p][l] := false;
    endfor;
    pflush[p] := F_RUN;
    for b: Bank do
      undefine pflush_bank[p][b];
      flush_record[p][b] := false;
      stale_done[p][b] := false;
    endfor;
  endfor;

  for b: Bank do
    for p: Part do
      req_in[b][p].valid := false;
      undefine req_in[b][p].flush;
      undefine req_in[b][p].resend;
      undefine req_in[b][p].line;
      recorded[b][p] := false;
      done_for[b][p] := false;
      owed[b][p] := false;
    endfor;
    claim_on[b] := false;
    claim_holder[b] := 0;
    claim_strict[b] := false;
    undefine rd[b];
    rd[b].valid := false;
    undefine fill_wr[b];
    fill_wr[b].valid := false;
    undefine tag[b];
    for w: Way do tag[b][w].valid := false; endfor;
    for e: Entry do
      undefine ent[b][e];
      ent[b][e].live := false;
    endfor;
    rr[b] := 0;
    bflush[b] := B_CLEAR;
  endfor;

  req_credit := 0;
  blk_owed := FILL_CREDITS;
  fab_owed := REQ_CREDITS;
  fill_credit := 0;
  if !KEEP_FILLS_ON_RESET then
    for b: Bank do
      undefine fill_in[b];
      fill_in[b].valid := false;
      for e: Entry do
        undefine fab_req[b][e];
        fab_req[b][e].valid := false;
      endfor;
    endfor;
  endif;
end;

startstate "power up"
begin
  for l: Line do mem[l] := 0; endfor;
  for p: Part do need[p] := 0; endfor;
  resend_starved := false;
  claim_starved := false;
  fab_owed := REQ_CREDITS;
  fill_credit := 0;
  for b: Bank do
    undefine fill_in[b];
    fill_in[b].valid := false;
    for e: Entry do
      undefine fab_req[b][e];
      fab_req[b][e].valid := false;
    endfor;
  endfor;
  core_reset();
  resets_left := 1;
end;

-- Reset is allowed once, so that the states after it still test progress.
rule "core reset"
  RESET_ON & resets_left > 0
==>
begin
  core_reset();
  resets_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

rule "rewrite memory"
  FLUSH_ON & mem[REWRITE_LINE] = 0
==>
begin
  mem[REWRITE_LINE] := 1;
end;

ruleset p: Part; l: Line do
  rule "lookup misses"
    pflush[p] = F_RUN & pst[p][l] = P_IDLE & part_entries(p) < PART_ENTRIES
  ==>
  begin
    pst[p][l] := P_SEND;
  end;
end;

ruleset p: Part do
  rule "flush arrives"
    FLUSH_ON & p < FLUSH_PARTS & pflush[p] = F_RUN
  ==>
  begin
    pflush[p] := F_DRAIN;
    for b: Bank do pflush_bank[p][b] := FL_TODO; endfor;
  end;

  -- The sequence starts again at the drain. Flush requests in flight keep
  -- their FL_SENT, and the drain waits for their responses.
  rule "flush restarts"
    FLUSH_ON & p < FLUSH_PARTS & pflush[p] != F_RUN
  ==>
  begin
    pflush[p] := F_DRAIN;
    for b: Bank do
      if pflush_bank[p][b] != FL_SENT then pflush_bank[p][b] := FL_TODO; endif;
      stale_done[p][b] := false;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

-- A bank gets no new line from a partition while one of its refused
-- requests to that bank waits.
function bank_held(p: Part; l: Line): boolean;
begin
  return exists k: Line do refused[p][k] & bank_of(k) = bank_of(l) end;
end;

ruleset p: Part; l: Line do
  rule "send request"
    !req_in[bank_of(l)][p].valid
    & (pst[p][l] = P_RESEND
       | (pst[p][l] = P_SEND & (refused[p][l] | !bank_held(p, l))))
  ==>
  begin
    alias r: req_in[bank_of(l)][p] do
      r.valid := true;
      r.flush := false;
      r.resend := pst[p][l] = P_RESEND;
      r.line := l;
    endalias;
    if pst[p][l] = P_SEND then pst[p][l] := P_SENT; else pst[p][l] := P_RESENT; endif;
  end;
end;

ruleset p: Part do
  rule "flush drained"
    pflush[p] = F_DRAIN & part_entries(p) = 0
    & forall b: Bank do pflush_bank[p][b] != FL_SENT end
  ==>
  begin
    pflush[p] := F_REQ;
    for b: Bank do
      stale_done[p][b] := flush_record[p][b] & !NO_RESTART_DISCARD;
    endfor;
    need[p] := mem[REWRITE_LINE];
  end;

  rule "flush finished"
    pflush[p] = F_REQ & forall b: Bank do pflush_bank[p][b] = FL_DONE end
  ==>
  begin
    for b: Bank do
      for w: Way do
        assert !(tag[b][w].valid & tag[b][w].line = REWRITE_LINE & tag[b][w].dver < need[p])
          "flush ended with an old line in a bank";
      endfor;
    endfor;
    pflush[p] := F_RUN;
    for b: Bank do undefine pflush_bank[p][b]; endfor;
  end;
end;

ruleset p: Part; b: Bank do
  rule "send flush request"
    pflush[p] = F_REQ & pflush_bank[p][b] = FL_TODO & !req_in[b][p].valid
  ==>
  begin
    req_in[b][p].valid := true;
    req_in[b][p].flush := true;
    req_in[b][p].resend := false;
    undefine req_in[b][p].line;
    pflush_bank[p][b] := FL_SENT;
    flush_record[p][b] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank pipeline
-- ----------------------------------------------------------------------------

-- The steps of one bank cycle are taken as one rule. A request arbitrated one
-- cycle before a fill grant compares in the grant cycle, so its tag read sees
-- the old tags and its compare sees the granted entry.

procedure lose_others(b: Bank; win: Part);
begin
  for q: Part do
    if q != win & req_in[b][q].valid then
      if req_in[b][q].resend & !req_in[b][win].resend then
        resend_starved := true;
      endif;
      if claim_on[b] & claim_holder[b] = q & !req_in[b][q].resend & !req_in[b][win].resend then
        claim_starved := true;
      endif;
      retry_request(b, q);
    endif;
  endfor;
end;

procedure lose_all(b: Bank);
begin
  for q: Part do
    if req_in[b][q].valid then retry_request(b, q); endif;
  endfor;
end;

procedure tag_read(b: Bank; win: Part);
begin
  alias s: rd[b] do
    s.valid := true;
    s.part := win;
    s.flush := req_in[b][win].flush;
    s.resend := req_in[b][win].resend;
    s.clearing := bflush[b] = B_CLEAR;
    if s.flush then
      undefine s.line;
      undefine s.hit;
      undefine s.way;
    else
      s.line := req_in[b][win].line;
      s.hit := false;
      undefine s.way;
      for w: Way do
        if tag[b][w].valid & tag[b][w].line = s.line then
          s.hit := true;
          s.way := w;
        endif;
      endfor;
    endif;
  endalias;
  req_in[b][win].valid := false;
  undefine req_in[b][win].flush;
  undefine req_in[b][win].resend;
  undefine req_in[b][win].line;
  rr[b] := (win + 1) % PARTS;
end;

-- The fill writes its tag at the grant edge and its line one edge later.
procedure fill_grant(b: Bank);
var e: Entry;
begin
  e := fill_in[b].entry;
  if ent[b][e].live & ent[b][e].l2_sent & !ent[b][e].granted then
    alias w: tag[b][ent[b][e].way] do
      w.valid := true;
      w.line := ent[b][e].line;
      if EARLY_LINE_WRITE then
        w.dline := fill_in[b].dline;
        w.dver := fill_in[b].dver;
      endif;
    endalias;
    ent[b][e].granted := true;
    fill_wr[b] := fill_in[b];
    if EARLY_NOTIFY then send_notify(b, e); endif;
  endif;
  undefine fill_in[b];
  fill_in[b].valid := false;
  assert fill_credit < FILL_CREDITS "fill credit overflow";
  fill_credit := fill_credit + 1;
end;

procedure fill_write(b: Bank);
var e: Entry;
begin
  if fill_wr[b].valid then
    e := fill_wr[b].entry;
    alias w: tag[b][ent[b][e].way] do
      w.dline := fill_wr[b].dline;
      w.dver := fill_wr[b].dver;
    endalias;
    ent[b][e].written := true;
    if !EARLY_NOTIFY then send_notify(b, e); endif;
    undefine fill_wr[b];
    fill_wr[b].valid := false;
  endif;
end;

procedure compare(b: Bank; victim: Way);
var p: Part;
    l: Line;
    e: Entry;
    found: boolean;
begin
  p := rd[b].part;

  if rd[b].flush then
    if done_for[b][p] then
      claim_served(b, p);
      send_simple(p, M_DONE, true, 0, b);
      done_for[b][p] := false;
    else
      claim_refused(b, p);
      send_simple(p, M_RETRY, true, 0, b);
      if !recorded[b][p] & (bflush[b] != B_IDLE | !claim_blocks(b, p)) then
        recorded[b][p] := true;
        if bflush[b] = B_IDLE then bflush[b] := B_DRAIN; endif;
      endif;
    endif;

  else
    l := rd[b].line;
    if rd[b].clearing | bflush[b] = B_CLEAR then
      assert !rd[b].resend "resend during a tag clear";
      claim_refused(b, p);
      send_simple(p, M_RETRY, false, l, b);

    elsif rd[b].hit then
      if !rd[b].resend then claim_served(b, p); endif;
      send_data(p, l, tag[b][rd[b].way].dline, tag[b][rd[b].way].dver);
      if has_entry(b, l) then
        e := entry_of(b, l);
        if ent[b][e].mask[p] then
          ent[b][e].mask[p] := false;
          if ent[b][e].written & forall q: Part do !ent[b][e].mask[q] end then
            free_entry(b, e);
          endif;
        endif;
      endif;

    elsif has_entry(b, l) then
      assert !rd[b].resend "resend missed its locked line";
      e := entry_of(b, l);
      if ent[b][e].granted & !NO_FILL_CUTOFF then
        claim_refused(b, p);
        send_simple(p, M_RETRY, false, l, b);
      else
        ent[b][e].mask[p] := true;
        claim_served(b, p);
        send_wait(p, l, b, e);
      endif;

    elsif bflush[b] != B_IDLE | claim_blocks(b, p) | !has_free_entry(b) | !has_free_way(b) then
      assert !rd[b].resend "resend without a line";
      claim_refused(b, p);
      send_simple(p, M_RETRY, false, l, b);

    else
      assert !rd[b].resend "resend without a line";
      claim_served(b, p);
      found := false;
      for f: Entry do
        if !ent[b][f].live & !found then
          e := f;
          found := true;
        endif;
      endfor;
      alias n: ent[b][e] do
        n.live := true;
        n.line := l;
        n.way := victim;
        for q: Part do n.mask[q] := q = p; endfor;
        n.l2_sent := false;
        n.granted := false;
        n.written := false;
        n.notified := false;
      endalias;
      send_wait(p, l, b, e);
    endif;
  endif;

  undefine rd[b];
  rd[b].valid := false;
end;

-- Resends win over new requests, then the claim holder, and the
-- round-robin pointer breaks ties.
function rank(b: Bank; q: Part): 0..2;
begin
  if req_in[b][q].resend & !NO_RESEND_PRIORITY then
    return 2;
  elsif claim_on[b] & claim_holder[b] = q & !NO_CLAIM_PRIORITY then
    return 1;
  else
    return 0;
  endif;
end;

function wins(b: Bank; win: Part): boolean;
begin
  return req_in[b][win].valid
    & forall q: Part do
        (req_in[b][q].valid & q != win)
        -> (rank(b, q) < rank(b, win) | (rank(b, q) = rank(b, win) & q != rr[b]))
      end;
end;

function hits(b: Bank; l: Line): boolean;
begin
  return exists w: Way do tag[b][w].valid & tag[b][w].line = l end;
end;

function would_allocate(b: Bank; win: Part): boolean;
begin
  return !req_in[b][win].flush & bflush[b] = B_IDLE & !claim_blocks(b, win)
       & !hits(b, req_in[b][win].line) & !has_entry(b, req_in[b][win].line)
       & has_free_entry(b) & has_free_way(b);
end;

function victim_ok(b: Bank; win: Part; victim: Way): boolean;
begin
  if would_allocate(b, win) then
    return way_free(b, victim);
  else
    return victim = 0;
  endif;
end;

ruleset b: Bank; win: Part; victim: Way do
  rule "request served"
    !fill_in[b].valid & wins(b, win) & victim_ok(b, win, victim)
  ==>
  begin
    lose_others(b, win);
    tag_read(b, win);
    compare(b, victim);
    claim_pass(b);
  end;

  -- The request was arbitrated in the cycle before the fill arrived.
  rule "request served across a fill grant"
    fill_in[b].valid & wins(b, win) & victim_ok(b, win, victim)
  ==>
  begin
    lose_others(b, win);
    tag_read(b, win);
    fill_grant(b);
    compare(b, victim);
    fill_write(b);
    claim_pass(b);
  end;
end;

ruleset b: Bank do
  rule "fill served"
    fill_in[b].valid
  ==>
  begin
    lose_all(b);
    fill_grant(b);
    fill_write(b);
    claim_pass(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank flush
-- ----------------------------------------------------------------------------

ruleset b: Bank do
  rule "bank drained"
    bflush[b] = B_DRAIN & (NO_FLUSH_DRAIN | !bank_live(b))
  ==>
  begin
    bflush[b] := B_CLEAR;
  end;

  rule "tag clear ends"
    bflush[b] = B_CLEAR
  ==>
  begin
    for w: Way do
      undefine tag[b][w];
      tag[b][w].valid := false;
    endfor;
    for p: Part do
      if recorded[b][p] then done_for[b][p] := true; endif;
      recorded[b][p] := false;
    endfor;
    bflush[b] := B_IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- L2 link
-- ----------------------------------------------------------------------------

ruleset b: Bank; e: Entry do
  rule "L2 request"
    ent[b][e].live & !ent[b][e].l2_sent & req_credit > 0
  ==>
  begin
    assert !fab_req[b][e].valid "L2 tag reused while its request is out";
    ent[b][e].l2_sent := true;
    req_credit := req_credit - 1;
    fab_req[b][e].valid := true;
    fab_req[b][e].line := ent[b][e].line;
    assert fab_owed < REQ_CREDITS "fabric owes more credits than it has";
    fab_owed := fab_owed + 1;
  end;

  -- The fabric reads memory when it returns the fill.
  rule "L2 fill"
    fab_req[b][e].valid & fill_credit > 0 & !fill_in[b].valid
    & forall c: Bank do !fill_in[c].valid end
  ==>
  begin
    fill_in[b].valid := true;
    fill_in[b].entry := e;
    fill_in[b].dline := fab_req[b][e].line;
    fill_in[b].dver := mem[fab_req[b][e].line];
    undefine fab_req[b][e];
    fab_req[b][e].valid := false;
    fill_credit := fill_credit - 1;
  end;
end;

rule "request credit returned"
  fab_owed > 0
==>
begin
  assert req_credit < REQ_CREDITS "request credit overflow";
  req_credit := req_credit + 1;
  fab_owed := fab_owed - 1;
end;

rule "fill credit returned"
  blk_owed > 0
==>
begin
  assert fill_credit < FILL_CREDITS "fill credit overflow";
  fill_credit := fill_credit + 1;
  blk_owed := blk_owed - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line sits in one bank way"
  forall b: Bank do forall v: Way do forall w: Way do
    (v != w & tag[b][v].valid & tag[b][w].valid) -> tag[b][v].line != tag[b][w].line
  end end end;

invariant "live entries hold distinct ways"
  forall b: Bank do forall e: Entry do forall f: Entry do
    (e != f & ent[b][e].live & ent[b][f].live) -> ent[b][e].way != ent[b][f].way
  end end end;

invariant "a locked line is never replaced"
  forall b: Bank do forall e: Entry do
    (ent[b][e].live & ent[b][e].granted)
    -> (tag[b][ent[b][e].way].valid & tag[b][ent[b][e].way].line = ent[b][e].line)
  end end;

invariant "one entry per line"
  forall b: Bank do forall e: Entry do forall f: Entry do
    (e != f & ent[b][e].live & ent[b][f].live) -> ent[b][e].line != ent[b][f].line
  end end end;

invariant "a resend loses only to a resend or a fill"
  !resend_starved;

invariant "the claim holder loses only to a resend or a fill"
  !claim_starved;

invariant "the claim is held by an owed partition"
  forall b: Bank do claim_on[b] -> owed[b][claim_holder[b]] end;

invariant "a bank's flush record is known to its partition"
  forall b: Bank do forall p: Part do
    (recorded[b][p] | done_for[b][p]) -> flush_record[p][b]
  end end;

invariant "request credits are conserved"
  req_credit + fab_owed = REQ_CREDITS;

liveness "every request and flush completes"
  !LIVENESS_ON | forall p: Part do
    pflush[p] = F_RUN & forall l: Line do pst[p][l] = P_IDLE end
  end;
