-- ============================================================================
-- l0_pipeline.m : partition L0 pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Variant switches
-- ----------------------------------------------------------------------------

-- Every switch is false in the correct model. Each one removes one rule, so
-- that a run shows the counterexample that the rule answers.
const
  VICTIM_TAKES_HIT   : false;  -- victim choice ignores registered hits
  VICTIM_TAKES_LOCK  : false;  -- victim choice ignores ways locked by parked lookups
  HIT_ON_INVALIDATE  : false;  -- a hit registered at its way's invalidation stays a hit
  NO_MATCH_TAIL      : false;  -- an entry stops matching at its tag write
  NO_LANE_MERGE      : false;  -- lanes missing one line in one cycle each allocate
  NO_STALL_RELOOKUP  : false;  -- a stalled miss keeps its first tag lookup
  FILL_CYCLE_PARK_LOST : false;  -- a lookup parked in its fill cycle is not reissued
  NO_FLUSH_INVALIDATE: false;  -- flush leaves the L0 lines valid

-- ----------------------------------------------------------------------------
-- Scope and sizes
-- ----------------------------------------------------------------------------

const
  FLUSH_ON     : true;
  LIVENESS_ON  : true;
  LANES        : 2;
  WAYS         : 2;   -- one set
  LINES        : 3;
  ENTRIES      : 2;
  PARK_DEPTH   : 2;
  BANKS        : 2;   -- flush requests only

type
  Lane    : 0..LANES-1;
  Way     : 0..WAYS-1;
  Line    : scalarset(LINES);
  Entry   : 0..ENTRIES-1;
  Bank    : 0..BANKS-1;
  Version : 0..1;
  ParkIdx : 0..PARK_DEPTH-1;
  ParkCnt : 0..PARK_DEPTH;
  QIdx    : 0..ENTRIES-1;
  QCnt    : 0..ENTRIES;

  -- miss entry
  EntryState : enum { E_FREE, E_NEW, E_SENT, E_RETRY, E_WAIT, E_RESEND, E_RESENT, E_TAIL };

  FlushState : enum { F_RUN, F_DRAIN, F_REQ };
  FlushBank  : enum { FL_TODO, FL_SENT, FL_DONE };

  -- response of the top in one cycle
  Response : enum { R_NONE, R_DATA_OLD, R_DATA_NEW, R_WAIT, R_RETRY, R_DONE };

  -- what the miss register sends in one cycle
  Send : 0..ENTRIES + BANKS;   -- 0 none, then entries, then flush banks

  Lookup : record
    valid : boolean;
    line  : Line;
  end;

  Check : record
    valid : boolean;
    line  : Line;
    hit   : boolean;
    way   : Way;
  end;

  Read : record
    valid : boolean;
    line  : Line;
    way   : Way;
  end;

  Fetch : record
    valid : boolean;
    line  : Line;
    dline : Line;
    dver  : Version;
  end;

  Parked : record
    entry : Entry;
    line  : Line;
    ready : boolean;   -- filled, reissues as a hit to way
    way   : Way;
  end;

  Park : record
    count : ParkCnt;
    item  : array [ParkIdx] of Parked;
  end;

  TagWay : record
    valid : boolean;
    line  : Line;
  end;

  DataWay : record
    dline : Line;
    dver  : Version;
  end;

  MissEntry : record
    state : EntryState;
    line  : Line;
    way   : Way;
  end;

  -- outstanding request, answered in order
  Outstanding : record
    flush : boolean;
    entry : Entry;
    bank  : Bank;
    resend: boolean;
  end;

var
  mem      : array [Line] of Version;
  need     : array [Line] of Version;

  -- lane pipeline
  tl       : array [Lane] of Lookup;   -- tag lookup, registered set index
  mc       : array [Lane] of Check;    -- miss check, registered hit way
  dr       : array [Lane] of Read;     -- data read
  fo       : array [Lane] of Fetch;    -- fetch output register
  park     : array [Lane] of Park;

  -- partition tables
  tag      : array [Way] of TagWay;
  data     : array [Way] of DataWay;
  ent      : array [Entry] of MissEntry;

  -- miss port
  queue    : array [QIdx] of Outstanding;
  qcount   : QCnt;
  flush    : FlushState;
  flush_bank : array [Bank] of FlushBank;
  flush_req  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function has_way(s: EntryState): boolean;
begin
  return s = E_SENT | s = E_RETRY | s = E_WAIT | s = E_RESEND | s = E_RESENT | s = E_TAIL;
end;

function matchable(e: Entry; l: Line): boolean;
begin
  return ent[e].state != E_FREE & ent[e].line = l
       & !(NO_MATCH_TAIL & ent[e].state = E_TAIL);
end;

function locked(w: Way): boolean;
begin
  return exists i: Lane do exists k: ParkIdx do
    k < park[i].count & park[i].item[k].ready & park[i].item[k].way = w
  end end;
end;

function reserved(w: Way): boolean;
begin
  return exists e: Entry do has_way(ent[e].state) & ent[e].way = w end;
end;

function held_by_hit(w: Way): boolean;
begin
  return exists i: Lane do
    (mc[i].valid & mc[i].hit & mc[i].way = w) | (dr[i].valid & dr[i].way = w)
  end;
end;

function victim_allowed(w: Way): boolean;
begin
  return !reserved(w)
       & (VICTIM_TAKES_LOCK | !locked(w))
       & (VICTIM_TAKES_HIT | !held_by_hit(w));
end;

function sendable(e: Entry): boolean;
begin
  return ent[e].state = E_NEW | ent[e].state = E_RETRY | ent[e].state = E_RESEND;
end;

function idle(): boolean;
begin
  return forall i: Lane do
      !tl[i].valid & !mc[i].valid & !dr[i].valid & !fo[i].valid
      & park[i].count = 0
    end
    & forall e: Entry do ent[e].state = E_FREE end
    & qcount = 0;
end;

procedure clear_lookup(var x: Lookup);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_check(var x: Check);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_read(var x: Read);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_fetch(var x: Fetch);
begin
  undefine x;
  x.valid := false;
end;

procedure park_remove(i: Lane; k: ParkIdx);
begin
  for j: ParkIdx do
    if j >= k & j < park[i].count - 1 then
      park[i].item[j] := park[i].item[j + 1];
    endif;
  endfor;
  park[i].count := park[i].count - 1;
  undefine park[i].item[park[i].count];
end;

procedure park_add(i: Lane; e: Entry; l: Line; ready: boolean; w: Way);
begin
  assert park[i].count < PARK_DEPTH "park buffer overflow";
  alias n: park[i].item[park[i].count] do
    n.entry := e;
    n.line := l;
    n.ready := ready;
    if ready then n.way := w; else undefine n.way; endif;
  endalias;
  park[i].count := park[i].count + 1;
end;

procedure queue_push(o: Outstanding);
begin
  assert qcount < ENTRIES "more requests out than entries";
  queue[qcount] := o;
  qcount := qcount + 1;
end;

procedure queue_pop();
begin
  for j: QIdx do
    if j < qcount - 1 then queue[j] := queue[j + 1]; endif;
  endfor;
  qcount := qcount - 1;
  undefine queue[qcount];
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l: Line do
    mem[l] := 0;
    need[l] := 0;
  endfor;
  for i: Lane do
    clear_lookup(tl[i]);
    clear_check(mc[i]);
    clear_read(dr[i]);
    clear_fetch(fo[i]);
    undefine park[i];
    park[i].count := 0;
  endfor;
  for w: Way do
    undefine tag[w];
    tag[w].valid := false;
    undefine data[w];
  endfor;
  for e: Entry do
    undefine ent[e];
    ent[e].state := E_FREE;
  endfor;
  undefine queue;
  qcount := 0;
  flush := F_RUN;
  undefine flush_bank;
  flush_req := false;
end;

-- ----------------------------------------------------------------------------
-- Environment between edges
-- ----------------------------------------------------------------------------

-- A lookup is written into the tag lookup register between edges, so a lane
-- can still take a lookup in every cycle.
ruleset i: Lane; l: Line do
  rule "lookup arrives"
    !tl[i].valid & flush = F_RUN & !flush_req
  ==>
  begin
    tl[i].valid := true;
    tl[i].line := l;
  end;
end;

-- Software rewrites one line of memory.
ruleset l: Line do
  rule "rewrite memory"
    FLUSH_ON & forall m: Line do mem[m] = 0 end
  ==>
  begin
    mem[l] := 1;
  end;
end;

rule "flush arrives"
  FLUSH_ON & flush = F_RUN & !flush_req
==>
begin
  flush_req := true;
end;

-- The notify comes at least one cycle after the WAIT that it answers.
ruleset e: Entry do
  rule "notify"
    ent[e].state = E_WAIT
  ==>
  begin
    ent[e].state := E_RESEND;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset ready: boolean; rsp: Response; send: Send; victim: Way do
  rule "clock"
    -- response to the oldest request
    (rsp = R_NONE
     | (qcount > 0 & !queue[0].flush & (rsp = R_DATA_OLD | rsp = R_DATA_NEW | rsp = R_RETRY))
     | (qcount > 0 & !queue[0].flush & !queue[0].resend & rsp = R_WAIT)
     | (qcount > 0 & queue[0].flush & (rsp = R_DONE | rsp = R_RETRY)))
    & (rsp = R_DATA_OLD -> need[ent[queue[0].entry].line] = 0)
    & (rsp = R_DATA_NEW -> mem[ent[queue[0].entry].line] = 1)

    -- miss register choice, which sends whenever it has something to send
    & (send = 0
       | (send <= ENTRIES & sendable(send - 1)
          & (ent[send - 1].state = E_NEW -> victim_allowed(victim)))
       | (send > ENTRIES & flush = F_REQ & flush_bank[send - ENTRIES - 1] = FL_TODO))
    & !(send >= 1 & send <= ENTRIES & ent[send - 1].state != E_NEW & victim != 0)
    & !(send = 0 & victim != 0)
    & !(send = 0 & (exists e: Entry do
                      sendable(e) & (ent[e].state = E_NEW -> exists w: Way do victim_allowed(w) end)
                    end
                    | (flush = F_REQ & exists b: Bank do flush_bank[b] = FL_TODO end)))
    & !(send > ENTRIES & victim != 0)
  ==>
  var fill      : boolean;
      fe        : Entry;
      fline     : Line;
      fver      : Version;
      fo_free   : array [Lane] of boolean;
      dr_free   : array [Lane] of boolean;
      mc_moves  : array [Lane] of boolean;
      new_mc    : array [Lane] of Check;
      inval     : boolean;
      iway      : Way;
      alloc     : array [Lane] of boolean;
      alloc_e   : array [Lane] of Entry;
      got       : boolean;
      e         : Entry;
      o         : Outstanding;
      served    : boolean;
      old_tail  : array [Entry] of boolean;
      alloc_now : array [Entry] of boolean;
      old_count : array [Lane] of ParkCnt;
      old_tag   : array [Way] of TagWay;
  begin
    -- tag lookups read the tags as they stand at the start of the cycle
    old_tag := tag;

    -- response of the cycle
    fill := false;
    if rsp = R_DATA_OLD | rsp = R_DATA_NEW then
      fill := true;
      fe := queue[0].entry;
      fline := ent[fe].line;
      if rsp = R_DATA_NEW then fver := 1; else fver := 0; endif;
      assert ent[fe].state = E_SENT | ent[fe].state = E_RESENT "fill for an entry not waiting";
    endif;

    for e2: Entry do
      old_tail[e2] := ent[e2].state = E_TAIL;
      alloc_now[e2] := false;
    endfor;

    -- fetch port
    for i: Lane do
      if fo[i].valid & ready then
        assert fo[i].dline = fo[i].line "fetch carries another line";
        assert fo[i].dver >= need[fo[i].line] "fetch older than the last flush";
        clear_fetch(fo[i]);
      endif;
      fo_free[i] := !fo[i].valid;
    endfor;

    -- data read, which waits in a fill cycle
    for i: Lane do
      if dr[i].valid & !fill & fo_free[i] then
        assert tag[dr[i].way].valid & tag[dr[i].way].line = dr[i].line
          "data read from a way that lost its line";
        fo[i].valid := true;
        fo[i].line := dr[i].line;
        fo[i].dline := data[dr[i].way].dline;
        fo[i].dver := data[dr[i].way].dver;
        fo_free[i] := false;
        clear_read(dr[i]);
      endif;
      dr_free[i] := !dr[i].valid;
    endfor;

    -- bypass from the fill data
    if fill then
      for i: Lane do
        served := false;
        for k2: ParkIdx do
          if !served & k2 < park[i].count & fo_free[i] then
            if park[i].item[k2].entry = fe & !park[i].item[k2].ready then
              fo[i].valid := true;
              fo[i].line := park[i].item[k2].line;
              fo[i].dline := fline;
              fo[i].dver := fver;
              fo_free[i] := false;
              park_remove(i, k2);
              served := true;
            endif;
          endif;
        endfor;
      endfor;
    endif;

    -- reissue of a filled lookup, ahead of a new hit
    for i: Lane do
      if dr_free[i] then
        served := false;
        for k2: ParkIdx do
          if !served & k2 < park[i].count then
            if park[i].item[k2].ready then
              dr[i].valid := true;
              dr[i].line := park[i].item[k2].line;
              dr[i].way := park[i].item[k2].way;
              park_remove(i, k2);
              served := true;
              dr_free[i] := false;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- miss register and victim choice
    inval := false;
    if send >= 1 & send <= ENTRIES then
      e := send - 1;
      undefine o;
      o.flush := false;
      o.entry := e;
      o.resend := ent[e].state = E_RESEND;
      if ent[e].state = E_NEW then
        ent[e].way := victim;
        inval := true;
        iway := victim;
      endif;
      if ent[e].state = E_RESEND then ent[e].state := E_RESENT; else ent[e].state := E_SENT; endif;
      queue_push(o);
    elsif send > ENTRIES then
      undefine o;
      o.flush := true;
      o.bank := send - ENTRIES - 1;
      o.resend := false;
      flush_bank[o.bank] := FL_SENT;
      queue_push(o);
    endif;

    -- miss check, lanes in order so that the lowest lane allocates
    for i: Lane do old_count[i] := park[i].count; endfor;
    for i: Lane do
      mc_moves[i] := !mc[i].valid;
      alloc[i] := false;
      if mc[i].valid then
        if mc[i].hit then
          if dr_free[i] then
            dr[i].valid := true;
            dr[i].line := mc[i].line;
            dr[i].way := mc[i].way;
            dr_free[i] := false;
            mc_moves[i] := true;
          endif;
        else
          got := false;
          for e2: Entry do
            if !got & !alloc_now[e2] & matchable(e2, mc[i].line) then
              got := true;
              e := e2;
            endif;
          endfor;
          if !NO_LANE_MERGE then
            for j: Lane do
              if !got & j < i & alloc[j] & mc[j].line = mc[i].line then
                got := true;
                e := alloc_e[j];
              endif;
            endfor;
          endif;
          if got then
            if park[i].count < PARK_DEPTH then
              if ent[e].state = E_TAIL then
                park_add(i, e, mc[i].line, true, ent[e].way);
              elsif fill & e = fe & !FILL_CYCLE_PARK_LOST then
                park_add(i, e, mc[i].line, true, ent[e].way);
              else
                park_add(i, e, mc[i].line, false, 0);
              endif;
              mc_moves[i] := true;
            endif;
          elsif park[i].count < PARK_DEPTH & exists e2: Entry do ent[e2].state = E_FREE end then
            got := false;
            for e2: Entry do
              if !got & ent[e2].state = E_FREE then
                got := true;
                e := e2;
              endif;
            endfor;
            ent[e].state := E_NEW;
            ent[e].line := mc[i].line;
            undefine ent[e].way;
            park_add(i, e, mc[i].line, false, 0);
            alloc[i] := true;
            alloc_e[i] := e;
            alloc_now[e] := true;
            mc_moves[i] := true;
          endif;
        endif;
      endif;
    endfor;

    -- response effects at the edge
    if rsp != R_NONE then
      if queue[0].flush then
        if rsp = R_DONE then
          flush_bank[queue[0].bank] := FL_DONE;
        else
          flush_bank[queue[0].bank] := FL_TODO;
        endif;
      else
        e := queue[0].entry;
        switch rsp
        case R_WAIT:
          assert ent[e].state = E_SENT "WAIT for an entry not sent";
          ent[e].state := E_WAIT;
        case R_RETRY:
          if ent[e].state = E_SENT then
            ent[e].state := E_RETRY;
          elsif ent[e].state = E_RESENT then
            ent[e].state := E_RESEND;
          else
            error "RETRY for an entry not sent";
          endif;
        else
          -- fill writes every L0 copy
          assert !held_by_hit(ent[e].way) "fill overwrites a registered hit";
          assert !exists i: Lane do exists k2: ParkIdx do
                   k2 < park[i].count & park[i].item[k2].ready
                   & park[i].item[k2].way = ent[e].way & park[i].item[k2].entry != e
                 end end
            "fill overwrites a locked way";
          tag[ent[e].way].valid := true;
          tag[ent[e].way].line := fline;
          data[ent[e].way].dline := fline;
          data[ent[e].way].dver := fver;
          for i: Lane do
            for k2: ParkIdx do
              if k2 < old_count[i] then
                if park[i].item[k2].entry = e & !park[i].item[k2].ready then
                  park[i].item[k2].ready := true;
                  park[i].item[k2].way := ent[e].way;
                endif;
              endif;
            endfor;
          endfor;
          ent[e].state := E_TAIL;
        endswitch;
      endif;
      queue_pop();
    endif;

    -- entries leave one cycle after their tag write
    for e2: Entry do
      if old_tail[e2] then
        undefine ent[e2];
        ent[e2].state := E_FREE;
      endif;
    endfor;
    if NO_MATCH_TAIL then
      for e2: Entry do
        if ent[e2].state = E_TAIL & !old_tail[e2] then
          undefine ent[e2];
          ent[e2].state := E_FREE;
        endif;
      endfor;
    endif;

    -- Register the tag lookups. A victim invalidated at this edge turns a
    -- hit on its way into a miss.
    for i: Lane do
      if mc_moves[i] then
        if tl[i].valid then
          new_mc[i].valid := true;
          new_mc[i].line := tl[i].line;
          new_mc[i].hit := false;
          undefine new_mc[i].way;
          for w: Way do
            if old_tag[w].valid & old_tag[w].line = tl[i].line
               & !(inval & iway = w & !HIT_ON_INVALIDATE) then
              new_mc[i].hit := true;
              new_mc[i].way := w;
            endif;
          endfor;
        else
          clear_check(new_mc[i]);
        endif;
      else
        new_mc[i] := mc[i];
        if !mc[i].hit & !NO_STALL_RELOOKUP then
          for w: Way do
            if old_tag[w].valid & old_tag[w].line = mc[i].line
               & !(inval & iway = w & !HIT_ON_INVALIDATE) then
              new_mc[i].hit := true;
              new_mc[i].way := w;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    if inval then
      undefine tag[iway];
      tag[iway].valid := false;
      undefine data[iway];
    endif;

    for i: Lane do
      mc[i] := new_mc[i];
      if mc_moves[i] then clear_lookup(tl[i]); endif;
    endfor;

    -- flush sequence
    if flush_req & flush = F_RUN then
      flush := F_DRAIN;
      flush_req := false;
    endif;
    if flush = F_DRAIN & idle() then
      if !NO_FLUSH_INVALIDATE then
        for w: Way do
          undefine tag[w];
          tag[w].valid := false;
          undefine data[w];
        endfor;
      endif;
      for l: Line do need[l] := mem[l]; endfor;
      flush := F_REQ;
      for b: Bank do flush_bank[b] := FL_TODO; endfor;
    elsif flush = F_REQ & forall b: Bank do flush_bank[b] = FL_DONE end then
      flush := F_RUN;
      undefine flush_bank;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line sits in one L0 way"
  forall v: Way do forall w: Way do
    (v != w & tag[v].valid & tag[w].valid) -> tag[v].line != tag[w].line
  end end;

invariant "one miss entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & ent[e].state != E_FREE & ent[f].state != E_FREE
     & ent[e].state != E_TAIL & ent[f].state != E_TAIL)
    -> ent[e].line != ent[f].line
  end end;

invariant "a registered hit holds its line"
  forall i: Lane do
    (mc[i].valid & mc[i].hit -> tag[mc[i].way].valid & tag[mc[i].way].line = mc[i].line)
    & (dr[i].valid -> tag[dr[i].way].valid & tag[dr[i].way].line = dr[i].line)
  end;

invariant "a locked way holds its line"
  forall i: Lane do forall k: ParkIdx do
    (k < park[i].count & park[i].item[k].ready)
    -> (tag[park[i].item[k].way].valid & tag[park[i].item[k].way].line = park[i].item[k].line)
  end end;

invariant "a filled entry is the line's only way"
  forall e: Entry do
    ent[e].state = E_TAIL -> (tag[ent[e].way].valid & tag[ent[e].way].line = ent[e].line)
  end;

liveness "every lookup and flush completes"
  !LIVENESS_ON | (idle() & flush = F_RUN & !flush_req);
