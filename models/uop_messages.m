const
  LINES: 3;
  FTQ_DEPTH: 2;
  FILL_DEPTH: 1;
  UQ_WINDOWS: 2;
  CHANNEL: 2;
  REDIRECTS: 1;
  INVALIDATE_ENDS_WAIT: true;

type
  bank_t: 0..1;
  way_t: 0..1;
  line_t: 0..LINES-1;
  pos_t: 0..FTQ_DEPTH+1;
  window_count_t: 0..UQ_WINDOWS;

  kind_t: enum { lookup, fill, training, invalidate, response, done };

  message_t: record
    kind: kind_t;
    by_addr: boolean;
    line: line_t;
    way: way_t;
    hit: boolean;
    fill_match: boolean;
    clean: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL;
    slot: array [0..CHANNEL-1] of message_t;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
  end;

  entry_t: record
    line: line_t;
    stale: boolean;
  end;

  training_t: record
    valid: boolean;
    way: way_t;
    clean: boolean;
  end;

  bank_state_t: record
    way: array [way_t] of way_state_t;
    repl: way_t;
    count: 0..FILL_DEPTH;
    entry: array [0..FILL_DEPTH-1] of entry_t;
    pending: training_t;
    input: channel_t;
    output: channel_t;
  end;

  state_t: enum { idle, issued, answered };

  lookup_t: record
    state: state_t;
    bank: bank_t;
    by_addr: boolean;
    hit: boolean;
    line: line_t;
    way: way_t;
    fill_match: boolean;
    fill_seen: boolean;
    clean: boolean;
  end;

var
  bank: array [bank_t] of bank_state_t;

  ftq_count: 0..FTQ_DEPTH;
  ftq: array [0..FTQ_DEPTH-1] of line_t;
  lookup_at: array [pos_t] of lookup_t;
  next: pos_t;
  stale_responses: array [bank_t] of 0..2*CHANNEL;
  reissue: boolean;
  waiting: boolean;
  wait_bank: bank_t;
  miss_owed: boolean;
  miss_raised: boolean;
  miss_line: line_t;

  last_valid: boolean;
  last_bank: bank_t;
  last_way: way_t;
  last_fill_seen: boolean;
  last_clean: boolean;

  fill_reg_valid: boolean;
  fill_reg_line: line_t;
  fill_credit: array [bank_t] of 0..FILL_DEPTH;

  credits: window_count_t;
  windows_to_uq: window_count_t;
  credits_to_top: window_count_t;

  requested: array [line_t] of boolean;
  bp_last_valid: boolean;
  bp_last: line_t;
  redirects: 0..REDIRECTS;
  invalidated: boolean;
  quiet: boolean;

function line_bank(l: line_t): bank_t;
begin
  if l = LINES - 1 then return 1; else return 0; endif;
end;

procedure send(var c: channel_t; m: message_t);
begin
  assert c.count < CHANNEL "channel overflow";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i+1];
    endif;
  endfor;
  undefine c.slot[c.count-1];
  c.count := c.count - 1;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.state := idle;
end;

function in_flight(): 0..8;
var n: 0..8;
begin
  n := 0;
  for p: pos_t do
    if lookup_at[p].state != idle then n := n + 1; endif;
  endfor;
  return n;
end;

function may_issue(p: pos_t): boolean;
begin
  return !waiting & p <= ftq_count + 1 & in_flight() < credits & in_flight() < 2
         & stale_responses[0] = 0 & stale_responses[1] = 0;
end;

-- a squashed lookup still returns its response, so count it and drop the response on arrival
procedure squash_from(first: pos_t);
begin
  for p: pos_t do
    if p >= first & lookup_at[p].state != idle then
      if lookup_at[p].state = issued then
        stale_responses[lookup_at[p].bank] := stale_responses[lookup_at[p].bank] + 1;
      endif;
      clear_lookup(lookup_at[p]);
    endif;
  endfor;
end;

procedure issue(p: pos_t; b: bank_t; by_addr: boolean; l: line_t; w: way_t);
var m: message_t;
begin
  undefine m;
  m.kind := lookup;
  m.by_addr := by_addr;
  if by_addr then m.line := l; else m.way := w; endif;
  send(bank[b].input, m);
  undefine lookup_at[p];
  lookup_at[p].state := issued;
  lookup_at[p].bank := b;
  lookup_at[p].by_addr := by_addr;
  lookup_at[p].fill_seen := false;
  next := p + 1;
end;

procedure shift_positions();
begin
  for p: pos_t do
    if p + 1 <= FTQ_DEPTH + 1 then
      lookup_at[p] := lookup_at[p+1];
    else
      clear_lookup(lookup_at[p]);
    endif;
  endfor;
  for i: 0..FTQ_DEPTH-1 do
    if i + 1 < ftq_count then
      ftq[i] := ftq[i+1];
    else
      undefine ftq[i];
    endif;
  endfor;
  ftq_count := ftq_count - 1;
  next := next - 1;
end;

startstate "reset"
begin
  for b: bank_t do
    for w: way_t do
      undefine bank[b].way[w];
      bank[b].way[w].valid := false;
    endfor;
    bank[b].repl := 0;
    bank[b].count := 0;
    undefine bank[b].entry;
    undefine bank[b].pending;
    bank[b].pending.valid := false;
    bank[b].input.count := 0;
    undefine bank[b].input.slot;
    bank[b].output.count := 0;
    undefine bank[b].output.slot;
    fill_credit[b] := FILL_DEPTH;
    stale_responses[b] := 0;
  endfor;
  ftq_count := 0;
  undefine ftq;
  for p: pos_t do
    clear_lookup(lookup_at[p]);
  endfor;
  next := 0;
  reissue := false;
  waiting := false;
  undefine wait_bank;
  miss_owed := false;
  miss_raised := false;
  undefine miss_line;
  last_valid := false;
  undefine last_bank;
  undefine last_way;
  undefine last_fill_seen;
  undefine last_clean;
  fill_reg_valid := false;
  undefine fill_reg_line;
  credits := UQ_WINDOWS;
  windows_to_uq := 0;
  credits_to_top := 0;
  for l: line_t do
    requested[l] := false;
  endfor;
  bp_last_valid := false;
  undefine bp_last;
  redirects := 0;
  invalidated := false;
  quiet := false;
end;

-- branch predictor, straight-line program a, b, c, a
ruleset l: line_t do
  rule "fetch target"
    !quiet & ftq_count < FTQ_DEPTH & (!bp_last_valid | l = (bp_last + 1) % LINES)
  ==>
  begin
    ftq[ftq_count] := l;
    ftq_count := ftq_count + 1;
    bp_last_valid := true;
    bp_last := l;
  end;
endruleset;

-- redirect from the back end
ruleset l: 0..0 do
  rule "redirect"
    !quiet & redirects < REDIRECTS
  ==>
  begin
    redirects := redirects + 1;
    bp_last_valid := true;
    bp_last := l;
    squash_from(0);
    undefine ftq;
    ftq[0] := l;
    ftq_count := 1;
    next := 0;
    reissue := true;
    waiting := false;
    undefine wait_bank;
    miss_owed := false;
    last_valid := false;
    undefine last_bank;
    undefine last_way;
    undefine last_fill_seen;
    undefine last_clean;
  end;
endruleset;

-- invalidation
rule "invalidate"
  !quiet & !invalidated & bank[0].input.count < CHANNEL & bank[1].input.count < CHANNEL
==>
var m: message_t;
begin
  invalidated := true;
  if INVALIDATE_ENDS_WAIT & waiting then
    waiting := false;
    undefine wait_bank;
    miss_owed := false;
    reissue := true;
    next := 0;
  endif;
  undefine m;
  m.kind := invalidate;
  for b: bank_t do
    send(bank[b].input, m);
  endfor;
  fill_reg_valid := false;
  undefine fill_reg_line;
end;

-- fills from the decoders
ruleset l: line_t do
  rule "fill from the decoders"
    !fill_reg_valid & requested[l]
  ==>
  begin
    fill_reg_valid := true;
    fill_reg_line := l;
    requested[l] := false;
  end;
endruleset;

rule "miss request accepted"
  miss_raised
==>
begin
  requested[miss_line] := true;
  miss_raised := false;
  undefine miss_line;
end;

-- fill register to a bank with a credit
rule "fill to bank"
  fill_reg_valid & fill_credit[line_bank(fill_reg_line)] > 0
  & bank[line_bank(fill_reg_line)].input.count < CHANNEL
==>
var
  m: message_t;
  b: bank_t;
begin
  b := line_bank(fill_reg_line);
  undefine m;
  m.kind := fill;
  m.line := fill_reg_line;
  send(bank[b].input, m);
  fill_credit[b] := fill_credit[b] - 1;
  for p: pos_t do
    if lookup_at[p].state != idle then
      if lookup_at[p].bank = b then lookup_at[p].fill_seen := true; endif;
    endif;
  endfor;
  if last_valid then
    if last_bank = b then last_fill_seen := true; endif;
  endif;
  fill_reg_valid := false;
  undefine fill_reg_line;
end;

-- issue
rule "re-issue"
  reissue & may_issue(0) & bank[line_bank(ftq[0])].input.count < CHANNEL
==>
begin
  issue(0, line_bank(ftq[0]), true, ftq[0], 0);
  reissue := false;
end;

ruleset b: bank_t; w: 0..0 do
  rule "issue by pointer"
    !reissue & next <= FTQ_DEPTH + 1 & may_issue(next) & bank[b].input.count < CHANNEL
  ==>
  begin
    issue(next, b, false, 0, w);
  end;
endruleset;

rule "issue by address"
  !reissue & next < ftq_count & may_issue(next) & bank[line_bank(ftq[next])].input.count < CHANNEL
==>
begin
  issue(next, line_bank(ftq[next]), true, ftq[next], 0);
end;

-- bank
ruleset b: bank_t do
  rule "bank takes a message"
    bank[b].input.count > 0 & bank[b].output.count < 1
  ==>
  var
    m: message_t;
    r: message_t;
    w: way_t;
  begin
    m := bank[b].input.slot[0];
    pop(bank[b].input);
    switch m.kind
    case lookup:
      undefine r;
      r.kind := response;
      r.clean := true;
      if m.by_addr then
        if bank[b].way[0].valid & bank[b].way[0].line = m.line then
          w := 0;
          r.hit := true;
        elsif bank[b].way[1].valid & bank[b].way[1].line = m.line then
          w := 1;
          r.hit := true;
        else
          w := 0;
          r.hit := false;
        endif;
      else
        w := m.way;
        r.hit := bank[b].way[w].valid;
      endif;
      r.way := w;
      if r.hit then
        r.line := bank[b].way[w].line;
        bank[b].repl := 1 - w;
      endif;
      r.fill_match := bank[b].count > 0;
      send(bank[b].output, r);
    case fill:
      assert bank[b].count < FILL_DEPTH "fill sent without a credit";
      bank[b].entry[bank[b].count].line := m.line;
      bank[b].entry[bank[b].count].stale := false;
      bank[b].count := bank[b].count + 1;
      undefine bank[b].pending;
      bank[b].pending.valid := false;
    case training:
      if bank[b].count = 0 then
        bank[b].pending.valid := true;
        bank[b].pending.way := m.way;
        bank[b].pending.clean := m.clean;
      endif;
    case invalidate:
      for v: way_t do
        undefine bank[b].way[v];
        bank[b].way[v].valid := false;
      endfor;
      for i: 0..FILL_DEPTH-1 do
        if i < bank[b].count then bank[b].entry[i].stale := true; endif;
      endfor;
      undefine bank[b].pending;
      bank[b].pending.valid := false;
    else
      error "unexpected message at a bank";
    endswitch;
  end;

  rule "bank writes a fill"
    bank[b].count > 0 & bank[b].output.count < 1
  ==>
  var
    r: message_t;
    w: way_t;
  begin
    if !bank[b].entry[0].stale then
      w := bank[b].repl;
      bank[b].way[w].valid := true;
      bank[b].way[w].line := bank[b].entry[0].line;
      bank[b].repl := 1 - w;
      for p: pos_t do
        if lookup_at[p].state = answered then
          if lookup_at[p].bank = b & lookup_at[p].hit then
            if lookup_at[p].way = w then lookup_at[p].clean := false; endif;
          endif;
        endif;
      endfor;
      for i: 0..CHANNEL-1 do
        if i < bank[b].input.count then
          if bank[b].input.slot[i].kind = training & bank[b].input.slot[i].way = w then
            bank[b].input.slot[i].clean := false;
          endif;
        endif;
        if i < bank[b].output.count then
          if bank[b].output.slot[i].kind = response then
            if bank[b].output.slot[i].hit & bank[b].output.slot[i].way = w then
              bank[b].output.slot[i].clean := false;
            endif;
          endif;
        endif;
      endfor;
      if last_valid then
        if last_bank = b & last_way = w then last_clean := false; endif;
      endif;
    endif;
    for i: 0..FILL_DEPTH-1 do
      if i + 1 < bank[b].count then bank[b].entry[i] := bank[b].entry[i+1]; endif;
    endfor;
    undefine bank[b].entry[bank[b].count-1];
    bank[b].count := bank[b].count - 1;
    undefine r;
    r.kind := done;
    send(bank[b].output, r);
  end;

  rule "bank writes a training"
    bank[b].pending.valid
  ==>
  begin
    if bank[b].way[bank[b].pending.way].valid then
      assert bank[b].pending.clean "training written over a line that a fill replaced";
    endif;
    undefine bank[b].pending;
    bank[b].pending.valid := false;
  end;
endruleset;

-- bank reports at the top
ruleset b: bank_t do
  rule "top takes a bank report"
    bank[b].output.count > 0
  ==>
  var
    m: message_t;
    p: 0..FTQ_DEPTH+2;
  begin
    m := bank[b].output.slot[0];
    pop(bank[b].output);
    switch m.kind
    case done:
      assert fill_credit[b] < FILL_DEPTH "fill credit returned twice";
      fill_credit[b] := fill_credit[b] + 1;
      for q: pos_t do
        if lookup_at[q].state = answered then
          if lookup_at[q].bank = b then lookup_at[q].fill_match := true; endif;
        endif;
      endfor;
      if waiting then
        if wait_bank = b then
          waiting := false;
          undefine wait_bank;
          miss_owed := false;
          reissue := true;
          next := 0;
        endif;
      endif;
    case response:
      if stale_responses[b] > 0 then
        stale_responses[b] := stale_responses[b] - 1;
      else
        p := FTQ_DEPTH + 2;
        for q: pos_t do
          if p = FTQ_DEPTH + 2 & lookup_at[q].state = issued then
            if lookup_at[q].bank = b then p := q; endif;
          endif;
        endfor;
        assert p != FTQ_DEPTH + 2 "response for no lookup";
        lookup_at[p].state := answered;
        lookup_at[p].hit := m.hit;
        lookup_at[p].way := m.way;
        if m.hit then
          lookup_at[p].line := m.line;
          lookup_at[p].clean := m.clean;
        endif;
        lookup_at[p].fill_match := m.fill_match;
        lookup_at[p].fill_seen := lookup_at[p].fill_seen | m.fill_match;
      endif;
    else
      error "unexpected message at the top";
    endswitch;
  end;
endruleset;

-- check of the oldest window
rule "check"
  lookup_at[0].state = answered & ftq_count > 0
  & (!last_valid | bank[line_bank(ftq[0])].input.count < CHANNEL & bank[last_bank].input.count < CHANNEL)
==>
var
  l: lookup_t;
  t: line_t;
  m: message_t;
begin
  l := lookup_at[0];
  t := ftq[0];
  if l.hit & l.line = t then
    assert credits > 0 "window sent without a credit";
    credits := credits - 1;
    windows_to_uq := windows_to_uq + 1;
    if last_valid & !last_fill_seen then
      undefine m;
      m.kind := training;
      m.way := last_way;
      m.clean := last_clean;
      send(bank[last_bank].input, m);
    endif;
    last_valid := true;
    last_bank := line_bank(t);
    last_way := l.way;
    last_fill_seen := l.fill_seen;
    last_clean := l.clean;
    shift_positions();
  else
    squash_from(0);
    next := 0;
    if l.by_addr & !l.fill_match then
      for w: way_t do
        if bank[line_bank(t)].way[w].valid then
          assert bank[line_bank(t)].way[w].line != t | bank[line_bank(t)].output.count > 0
            "miss waits for a fill that was already written";
        endif;
      endfor;
      waiting := true;
      wait_bank := line_bank(t);
      miss_owed := true;
    else
      reissue := true;
    endif;
  endif;
end;

rule "raise miss request"
  miss_owed & !miss_raised
==>
begin
  miss_raised := true;
  miss_line := ftq[0];
  miss_owed := false;
end;

-- uop queue
rule "uop queue takes and frees a window"
  windows_to_uq > 0
==>
begin
  assert credits + windows_to_uq + credits_to_top <= UQ_WINDOWS "uop queue overflow";
  windows_to_uq := windows_to_uq - 1;
  credits_to_top := credits_to_top + 1;
end;

rule "credit returned"
  credits_to_top > 0
==>
begin
  assert credits < UQ_WINDOWS "credit returned twice";
  credits := credits + 1;
  credits_to_top := credits_to_top - 1;
end;

rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- the only rule left once every received target is delivered, so that a stuck state is a deadlock
rule "drained"
  quiet & ftq_count = 0
==>
begin
end;
