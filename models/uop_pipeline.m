const
  LINES: 3;
  FTQ_DEPTH: 2;
  FILL_DEPTH: 1;
  UQ_WINDOWS: 3;
  QUIET_LIMIT: 24;
  INVALIDATE_ENDS_WAIT: true;
  NONE: LINES;

type
  bank_t: 0..1;
  way_t: 0..1;
  line_t: 0..LINES-1;
  line_in_t: 0..LINES;
  place_t: 0..3;
  pos_t: 0..FTQ_DEPTH+2;
  credit_t: 0..UQ_WINDOWS;
  fill_credit_t: 0..FILL_DEPTH;
  count2_t: 0..2;

  group_t: record
    valid: boolean;
    next0: place_t;
    next1: place_t;
  end;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    data: line_t;
    ptrs: group_t;
  end;

  source_t: enum { from_pointer, from_redirect, from_reissue, from_address };

  lookup_t: record
    valid: boolean;
    pos: pos_t;
    bank: bank_t;
    way: way_t;
    source: source_t;
    key: line_t;
    nl_valid: boolean;
    nl: group_t;
    hit: boolean;
    tag: line_t;
    data: line_t;
    ptrs: group_t;
    fill_match: boolean;
    fill_seen: boolean;
    clean: boolean;
  end;

  history_t: record
    valid: boolean;
    place: place_t;
    ptrs: group_t;
    fill_seen: boolean;
    clean: boolean;
  end;

  training_t: record
    valid: boolean;
    place: place_t;
    ptrs: group_t;
    clean: boolean;
  end;

  entry_t: record
    line: line_t;
    stale: boolean;
  end;

  buffer_t: record
    count: 0..FILL_DEPTH;
    entry: array [0..FILL_DEPTH-1] of entry_t;
  end;

  bank_state_t: record
    way: array [way_t] of way_state_t;
    repl: way_t;
    buffer: buffer_t;
    pending: training_t;
  end;

  pair_t: record
    valid: boolean;
    next0: place_t;
    next1: place_t;
  end;

var
  bank: array [bank_t] of bank_state_t;

  ftq_count: 0..FTQ_DEPTH;
  ftq: array [0..FTQ_DEPTH-1] of line_t;

  redirect_valid: boolean;
  redirect_line: line_t;
  redirect_way: way_t;
  reissue: boolean;
  waiting: boolean;
  wait_bank: bank_t;
  between: boolean;
  next: pos_t;
  saved: pair_t;

  rd: array [0..1] of lookup_t;
  ck: array [0..1] of lookup_t;
  hold: array [0..1] of lookup_t;
  al_windows: count2_t;
  credits: credit_t;

  history: array [0..1] of history_t;
  training: training_t;

  fill_reg_valid: boolean;
  fill_reg_line: line_t;
  fill_credit: array [bank_t] of fill_credit_t;
  requested: array [line_t] of boolean;

  bp_last_valid: boolean;
  bp_last: line_t;

  invalidated: boolean;
  quiet: boolean;
  quiet_cycles: 0..QUIET_LIMIT;

function line_bank(l: line_t): bank_t;
begin
  if l = LINES - 1 then return 1; else return 0; endif;
end;

-- straight-line program a, b, c, a, and so on
function follows(last: line_t; l: line_t): boolean;
begin
  return l = (last + 1) % LINES;
end;

function place_of(b: bank_t; w: way_t): place_t;
begin
  return b * 2 + w;
end;

function place_bank(p: place_t): bank_t;
begin
  return p / 2;
end;

function place_way(p: place_t): way_t;
begin
  return p % 2;
end;

function same_group(a: group_t; b: group_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.next0 = b.next0 & b.next1 = a.next1;
end;

procedure clear_group(var g: group_t);
begin
  g.valid := false;
  undefine g.next0;
  undefine g.next1;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_history(var h: history_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_training(var t: training_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_pair(var p: pair_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_way(var w: way_state_t);
begin
  undefine w;
  w.valid := false;
end;

-- read of the macros at the end of IS, valid flops as seen in RD
procedure read_bank(var l: lookup_t; b: bank_t; by_addr: boolean; invalidate: boolean);
var
  v: array [way_t] of boolean;
  pointer_way: way_t;
begin
  for w: way_t do
    v[w] := bank[b].way[w].valid & !invalidate;
  endfor;

  if l.source = from_pointer | l.source = from_redirect then
    pointer_way := l.way;
  endif;
  if by_addr then
    if v[0] & bank[b].way[0].tag = l.key then
      l.way := 0;
      l.hit := true;
    elsif v[1] & bank[b].way[1].tag = l.key then
      l.way := 1;
      l.hit := true;
    else
      l.way := 0;
      l.hit := false;
    endif;
  else
    l.hit := v[l.way];
  endif;

  if l.hit then
    l.tag := bank[b].way[l.way].tag;
    l.data := bank[b].way[l.way].data;
    l.ptrs := bank[b].way[l.way].ptrs;
  else
    undefine l.tag;
    undefine l.data;
    undefine l.ptrs;
  endif;

  if l.source = from_pointer | l.source = from_redirect then
    l.nl_valid := v[pointer_way] & bank[b].way[pointer_way].ptrs.valid;
    if l.nl_valid then
      l.nl := bank[b].way[pointer_way].ptrs;
    else
      undefine l.nl;
    endif;
  else
    l.nl_valid := false;
    undefine l.nl;
  endif;

  l.fill_match := false;
  l.fill_seen := false;
  l.clean := true;
end;

procedure cycle(ft_line: line_in_t; event: 0..2*LINES+1; fill_line: line_in_t; returned: credit_t);
var
  invalidate: boolean;
  redirect_in: boolean;
  window: array [0..3] of lookup_t;
  windows: 0..4;
  delivered: array [0..1] of lookup_t;
  delivered_count: count2_t;
  checks: count2_t;
  failed: boolean;
  fail: lookup_t;
  new_hold: array [0..1] of lookup_t;
  hold_count: count2_t;
  issued: array [0..1] of lookup_t;
  issue_count: count2_t;
  in_flight: 0..8;
  pair: pair_t;
  lk_en: array [bank_t] of boolean;
  fl_done: array [bank_t] of boolean;
  fl_written: array [bank_t] of boolean;
  fl_way: array [bank_t] of way_t;
  fl_valid: array [bank_t] of boolean;
  held: array [bank_t] of boolean;
  fill_passed: boolean;
  new_training: training_t;
  correct: group_t;
  youngest: pos_t;
  victim: way_t;
  last_pos: 0..FTQ_DEPTH+3;
begin
  invalidate := event = 1;
  redirect_in := event >= 2;

  -- the decoders answer requests raised before this cycle
  if fill_line != NONE then
    requested[fill_line] := false;
  endif;

  -- response register of the lookups in RD
  for i: 0..1 do
    if rd[i].valid then
      rd[i].fill_match := bank[rd[i].bank].buffer.count > 0;
      if rd[i].fill_match then
        rd[i].fill_seen := true;
      endif;
    endif;
  endfor;

  -- check stage
  windows := 0;
  for i: 0..1 do
    if hold[i].valid then
      window[windows] := hold[i];
      windows := windows + 1;
    endif;
  endfor;
  for i: 0..1 do
    if ck[i].valid then
      window[windows] := ck[i];
      windows := windows + 1;
    endif;
  endfor;

  delivered_count := 0;
  checks := 0;
  failed := false;
  hold_count := 0;
  last_pos := 0;
  for i: 0..3 do
    if i < windows then
      assert i = 0 | window[i].pos >= last_pos "windows in flight out of position order";
      last_pos := window[i].pos + 1;
      if failed then
      elsif window[i].pos < ftq_count & checks < 2 then
        checks := checks + 1;
        assert window[i].pos = delivered_count "window checked out of order";
        if window[i].hit & window[i].tag = ftq[window[i].pos] then
          assert window[i].data = ftq[window[i].pos] "delivered uops are not the target's line";
          delivered[delivered_count] := window[i];
          delivered_count := delivered_count + 1;
        else
          failed := true;
          fail := window[i];
        endif;
      else
        assert hold_count < 2 "check hold overflow";
        new_hold[hold_count] := window[i];
        hold_count := hold_count + 1;
      endif;
    endif;
  endfor;

  -- issue stage
  in_flight := al_windows;
  for i: 0..1 do
    if rd[i].valid then in_flight := in_flight + 1; endif;
    if ck[i].valid then in_flight := in_flight + 1; endif;
    if hold[i].valid then in_flight := in_flight + 1; endif;
  endfor;
  assert in_flight <= credits "windows in flight exceed the uop credits";

  issue_count := 0;
  clear_pair(pair);
  if redirect_valid then
    if credits - in_flight >= 1 then
      undefine issued[0];
      issued[0].valid := true;
      issued[0].pos := 0;
      issued[0].bank := line_bank(redirect_line);
      issued[0].way := redirect_way;
      issued[0].source := from_redirect;
      issued[0].key := redirect_line;
      issue_count := 1;
      redirect_valid := false;
    endif;
  elsif reissue then
    if credits - in_flight >= 1 then
      undefine issued[0];
      issued[0].valid := true;
      issued[0].pos := 0;
      issued[0].bank := line_bank(ftq[0]);
      issued[0].source := from_reissue;
      issued[0].key := ftq[0];
      issue_count := 1;
      reissue := false;
    endif;
  elsif waiting | between then
  else
    youngest := 0;
    for i: 0..1 do
      if rd[i].valid then youngest := i; endif;
    endfor;
    if rd[youngest].valid then
      assert rd[youngest].pos + 1 = next "pointers not from the youngest lookup";
      if rd[youngest].nl_valid then
        pair.valid := true;
        pair.next0 := rd[youngest].nl.next0;
        pair.next1 := rd[youngest].nl.next1;
      endif;
    elsif delivered_count > 0 then
      if (delivered[delivered_count-1].source = from_address | delivered[delivered_count-1].source = from_reissue)
         & delivered[delivered_count-1].pos + 1 = next & delivered[delivered_count-1].ptrs.valid then
        pair.valid := true;
        pair.next0 := delivered[delivered_count-1].ptrs.next0;
        pair.next1 := delivered[delivered_count-1].ptrs.next1;
      endif;
    endif;
    if !pair.valid & saved.valid then
      pair := saved;
    endif;

    if pair.valid then
      if next <= ftq_count + 1 & credits - in_flight >= 1 then
        undefine issued[0];
        issued[0].valid := true;
        issued[0].pos := next;
        issued[0].bank := place_bank(pair.next0);
        issued[0].way := place_way(pair.next0);
        issued[0].source := from_pointer;
        issue_count := 1;
        if place_bank(pair.next1) != place_bank(pair.next0) & next + 1 <= ftq_count + 1 & credits - in_flight >= 2 then
          undefine issued[1];
          issued[1].valid := true;
          issued[1].pos := next + 1;
          issued[1].bank := place_bank(pair.next1);
          issued[1].way := place_way(pair.next1);
          issued[1].source := from_pointer;
          issue_count := 2;
        endif;
        clear_pair(pair);
      endif;
    elsif next < ftq_count & credits - in_flight >= 1 then
      undefine issued[0];
      issued[0].valid := true;
      issued[0].pos := next;
      issued[0].bank := line_bank(ftq[next]);
      issued[0].source := from_address;
      issued[0].key := ftq[next];
      issue_count := 1;
    endif;
  endif;

  for b: bank_t do
    lk_en[b] := false;
  endfor;
  for i: 0..1 do
    if i < issue_count then
      lk_en[issued[i].bank] := true;
      read_bank(issued[i], issued[i].bank, issued[i].source != from_pointer, invalidate);
    endif;
  endfor;

  -- fill register to the banks
  for b: bank_t do
    fl_valid[b] := false;
  endfor;
  fill_passed := false;
  if fill_reg_valid then
    if fill_credit[line_bank(fill_reg_line)] > 0 then
      fl_valid[line_bank(fill_reg_line)] := true;
      fill_passed := true;
    endif;
  endif;

  -- bank write slots
  for b: bank_t do
    held[b] := bank[b].buffer.count > 0;
    fl_done[b] := false;
    fl_written[b] := false;
    undefine fl_way[b];
    if !lk_en[b] & bank[b].buffer.count > 0 then
      fl_done[b] := true;
      fl_written[b] := !bank[b].buffer.entry[0].stale;
      fl_way[b] := bank[b].repl;
    endif;
  endfor;

  -- miss handling
  if failed then
    if fail.source = from_reissue | fail.source = from_address then
      assert fail.key = ftq[fail.pos] "address-driven lookup of another address";
      if fail.fill_match | fl_done[fail.bank] then
        reissue := true;
      else
        for w: way_t do
          if bank[fail.bank].way[w].valid then
            assert bank[fail.bank].way[w].tag != fail.key "miss waits for a fill that was already written";
          endif;
        endfor;
        if fl_written[fail.bank] then
          assert bank[fail.bank].buffer.entry[0].line != fail.key "miss waits for a fill written in its check cycle";
        endif;
        waiting := true;
        wait_bank := fail.bank;
        requested[ftq[fail.pos]] := true;
      endif;
    else
      reissue := true;
    endif;
  elsif waiting then
    if fl_done[wait_bank] | INVALIDATE_ENDS_WAIT & invalidate then
      waiting := false;
      reissue := true;
    endif;
  endif;

  -- deliveries and training
  clear_training(new_training);
  for i: 0..1 do
    if i < delivered_count then
      if history[0].valid & history[1].valid then
        correct.valid := true;
        correct.next0 := history[0].place;
        correct.next1 := place_of(delivered[i].bank, delivered[i].way);
        if !same_group(history[1].ptrs, correct) & !history[1].fill_seen & !new_training.valid then
          new_training.valid := true;
          new_training.place := history[1].place;
          new_training.ptrs := correct;
          new_training.clean := history[1].clean;
        endif;
      endif;
      history[1] := history[0];
      history[0].valid := true;
      history[0].place := place_of(delivered[i].bank, delivered[i].way);
      history[0].ptrs := delivered[i].ptrs;
      history[0].fill_seen := delivered[i].fill_seen;
      history[0].clean := delivered[i].clean;
    endif;
  endfor;

  -- bank updates
  for b: bank_t do
    for i: 0..1 do
      if rd[i].valid & rd[i].bank = b & rd[i].hit then
        bank[b].repl := 1 - rd[i].way;
      endif;
    endfor;

    if fl_done[b] then
      if fl_written[b] then
        victim := fl_way[b];
        bank[b].way[victim].valid := true;
        bank[b].way[victim].tag := bank[b].buffer.entry[0].line;
        bank[b].way[victim].data := bank[b].buffer.entry[0].line;
        clear_group(bank[b].way[victim].ptrs);
        bank[b].repl := 1 - victim;
      endif;
      for i: 0..FILL_DEPTH-1 do
        if i + 1 < bank[b].buffer.count then
          bank[b].buffer.entry[i] := bank[b].buffer.entry[i+1];
        endif;
      endfor;
      undefine bank[b].buffer.entry[bank[b].buffer.count-1];
      bank[b].buffer.count := bank[b].buffer.count - 1;
    endif;

    if bank[b].pending.valid & !fl_written[b] then
      if bank[b].way[place_way(bank[b].pending.place)].valid then
        assert bank[b].pending.clean "training written over a line that a fill replaced";
        bank[b].way[place_way(bank[b].pending.place)].ptrs := bank[b].pending.ptrs;
      endif;
      clear_training(bank[b].pending);
    endif;
    if fl_valid[b] | invalidate then
      clear_training(bank[b].pending);
    endif;
    if training.valid & place_bank(training.place) = b then
      if !held[b] & !fl_valid[b] & !invalidate then
        bank[b].pending := training;
      endif;
    endif;

    if fl_valid[b] then
      bank[b].buffer.entry[bank[b].buffer.count].line := fill_reg_line;
      bank[b].buffer.entry[bank[b].buffer.count].stale := invalidate;
      bank[b].buffer.count := bank[b].buffer.count + 1;
    endif;

    if invalidate then
      for w: way_t do
        clear_way(bank[b].way[w]);
      endfor;
      for i: 0..FILL_DEPTH-1 do
        if i < bank[b].buffer.count then
          bank[b].buffer.entry[i].stale := true;
        endif;
      endfor;
    endif;

    if fl_valid[b] then
      fill_credit[b] := fill_credit[b] - 1;
    endif;
    if fl_done[b] then
      fill_credit[b] := fill_credit[b] + 1;
    endif;
  endfor;


  -- ghost marks and fill flags
  for b: bank_t do
    if fl_written[b] then
      for i: 0..1 do
        if rd[i].valid then
          if rd[i].bank = b & rd[i].way = fl_way[b] then rd[i].clean := false; endif;
        endif;
        if i < hold_count then
          if new_hold[i].bank = b & new_hold[i].way = fl_way[b] then new_hold[i].clean := false; endif;
        endif;
        if history[i].valid then
          if history[i].place = place_of(b, fl_way[b]) then history[i].clean := false; endif;
        endif;
      endfor;
      if new_training.valid then
        if new_training.place = place_of(b, fl_way[b]) then new_training.clean := false; endif;
      endif;
      if bank[b].pending.valid then
        if bank[b].pending.place = place_of(b, fl_way[b]) then bank[b].pending.clean := false; endif;
      endif;
    endif;
    if fl_valid[b] then
      for i: 0..1 do
        if rd[i].valid then
          if rd[i].bank = b then rd[i].fill_seen := true; endif;
        endif;
        if i < hold_count then
          if new_hold[i].bank = b then new_hold[i].fill_seen := true; endif;
        endif;
        if history[i].valid then
          if place_bank(history[i].place) = b then history[i].fill_seen := true; endif;
        endif;
      endfor;
    endif;
  endfor;

  -- fill register
  if fill_passed | invalidate then
    fill_reg_valid := false;
    undefine fill_reg_line;
  endif;
  if fill_line != NONE then
    if !invalidate then
      fill_reg_valid := true;
      fill_reg_line := fill_line;
    endif;
  endif;

  -- uop queue credits
  assert al_windows <= credits "slots sent without credits";
  credits := credits - al_windows + returned;
  training := new_training;

  -- pipeline registers
  if redirect_in then
    ftq_count := 1;
    for i: 0..FTQ_DEPTH-1 do
      undefine ftq[i];
    endfor;
    ftq[0] := (event - 2) / 2;
    bp_last_valid := true;
    bp_last := (event - 2) / 2;
    redirect_valid := true;
    redirect_line := (event - 2) / 2;
    redirect_way := (event - 2) % 2;
    reissue := false;
    waiting := false;
    undefine wait_bank;
    between := false;
    next := 0;
    clear_pair(saved);
    for i: 0..1 do
      clear_lookup(rd[i]);
      clear_lookup(ck[i]);
      clear_lookup(hold[i]);
      clear_history(history[i]);
    endfor;
    al_windows := 0;
  else
    for i: 0..FTQ_DEPTH-1 do
      if i + delivered_count < ftq_count then
        ftq[i] := ftq[i + delivered_count];
      else
        undefine ftq[i];
      endif;
    endfor;
    ftq_count := ftq_count - delivered_count;
    if ft_line != NONE then
      ftq[ftq_count] := ft_line;
      ftq_count := ftq_count + 1;
      bp_last_valid := true;
      bp_last := ft_line;
    endif;
    al_windows := delivered_count;

    if failed then
      next := 0;
      between := false;
      clear_pair(saved);
      for i: 0..1 do
        clear_lookup(rd[i]);
        clear_lookup(ck[i]);
        clear_lookup(hold[i]);
      endfor;
    else
      for i: 0..1 do
        if i < hold_count then
          hold[i] := new_hold[i];
          hold[i].pos := hold[i].pos - delivered_count;
        else
          clear_lookup(hold[i]);
        endif;
        ck[i] := rd[i];
        if ck[i].valid then
          ck[i].pos := ck[i].pos - delivered_count;
          undefine ck[i].nl_valid;
          undefine ck[i].nl;
        endif;
        if i < issue_count then
          rd[i] := issued[i];
          rd[i].pos := rd[i].pos - delivered_count;
        else
          clear_lookup(rd[i]);
        endif;
      endfor;
      if issue_count > 0 then
        next := issued[issue_count - 1].pos + 1 - delivered_count;
        between := issued[0].source = from_address | issued[0].source = from_reissue;
      else
        next := next - delivered_count;
        between := false;
      endif;
      if pair.valid then
        saved := pair;
      elsif issue_count > 0 then
        clear_pair(saved);
      endif;
    endif;
  endif;
  if !waiting then
    undefine wait_bank;
  endif;
  if !redirect_valid then
    undefine redirect_line;
    undefine redirect_way;
  endif;
end;

startstate "reset"
begin
  for b: bank_t do
    for w: way_t do
      clear_way(bank[b].way[w]);
    endfor;
    bank[b].repl := 0;
    bank[b].buffer.count := 0;
    undefine bank[b].buffer.entry;
    clear_training(bank[b].pending);
    fill_credit[b] := FILL_DEPTH;
  endfor;
  ftq_count := 0;
  undefine ftq;
  redirect_valid := false;
  undefine redirect_line;
  undefine redirect_way;
  reissue := false;
  waiting := false;
  undefine wait_bank;
  between := false;
  next := 0;
  clear_pair(saved);
  for i: 0..1 do
    clear_lookup(rd[i]);
    clear_lookup(ck[i]);
    clear_lookup(hold[i]);
    clear_history(history[i]);
  endfor;
  al_windows := 0;
  credits := UQ_WINDOWS;
  clear_training(training);
  fill_reg_valid := false;
  undefine fill_reg_line;
  for l: line_t do
    requested[l] := false;
  endfor;
  bp_last_valid := false;
  undefine bp_last;
  invalidated := false;
  quiet := false;
  undefine quiet_cycles;
end;

-- one clock cycle with any legal inputs
ruleset ft_line: line_in_t; event: 0..2; fill_line: line_in_t do
  rule "cycle"
    !quiet
    & (ft_line = NONE | ftq_count < FTQ_DEPTH & (!bp_last_valid | follows(bp_last, ft_line)))
    & (fill_line = NONE | requested[fill_line] & (!fill_reg_valid | fill_credit[line_bank(fill_reg_line)] > 0))
    & (event != 1 | !invalidated)
  ==>
  begin
    if event = 1 then
      invalidated := true;
    endif;
    cycle(ft_line, event, fill_line, UQ_WINDOWS - credits);
  end;
endruleset;

-- the neighbours stop sending, apart from answers that the block is owed
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
  quiet_cycles := 0;
end;

rule "quiet cycle"
  quiet & (ftq_count > 0 | redirect_valid)
==>
var
  fill_line: line_in_t;
  before: 0..FTQ_DEPTH;
begin
  fill_line := NONE;
  if !fill_reg_valid | fill_credit[line_bank(fill_reg_line)] > 0 then
    for l: line_t do
      if requested[l] & fill_line = NONE then
        fill_line := l;
      endif;
    endfor;
  endif;
  before := ftq_count;
  cycle(NONE, 0, fill_line, UQ_WINDOWS - credits);
  if ftq_count < before | redirect_valid then
    quiet_cycles := 0;
  else
    assert quiet_cycles < QUIET_LIMIT "no window delivered for too long with targets owed";
    quiet_cycles := quiet_cycles + 1;
  endif;
end;
