-- One channel of the MCDP, cycle by cycle: the two-cycle request decode,
-- the route of converted write data, the merge pipeline (stage register with
-- the entry read and its bypass, then the merge into the entry), merge
-- entries, command queue with hazard snapshots, write queue, return buffer
-- and an in-order formatter and DRAM. One rule is one clock edge; the
-- environment's choices for that cycle are the rule's parameters.
-- A burst has two words of two bytes; byte values name the request that
-- wrote them (0 is the initial content).

const
  REQUESTS: 4;
  WORDS: 2;
  BYTES: 2;
  ENTRIES: 2;
  CMDQ_DEPTH: 2;
  ROUTE_DEPTH: 2;
  RB_SLOTS: 2;

type
  request_t: 1..REQUESTS;
  request_count_t: 0..REQUESTS;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  byte_t: 0..BYTES-1;
  value_t: 0..REQUESTS;
  entry_t: 0..ENTRIES-1;
  rb_t: 0..RB_SLOTS-1;
  rb_count_t: 0..RB_SLOTS;
  mask_t: array[byte_t] of boolean;
  entry_mask_t: array[entry_t] of boolean;

  lane_rec: record
    data: array[byte_t] of value_t;
    poison: boolean;
  end;
  burst_t: array[word_t] of lane_rec;

  kind_t: enum { READ, FULL, PARTIAL };

  request_rec: record
    kind: kind_t;
    strobes: array[word_t] of mask_t;
    poison: array[word_t] of boolean;
    decoded: boolean;
    words_sent: word_count_t;
    expect: burst_t;
  end;

  -- one word of a merge entry
  slot_word_rec: record
    data: array[byte_t] of value_t;
    strobes: mask_t;
    poison: boolean;
    covered: boolean;
    loaded: boolean;
  end;

  entry_rec: record
    valid: boolean;
    closed: boolean;
    sending: boolean;
    pending: request_count_t;
    word: array[word_t] of slot_word_rec;
  end;

  stage_rec: record
    valid: boolean;
    old: boolean;
    entry: entry_t;
    word: word_t;
    last: boolean;
    data: array[byte_t] of value_t;
    poison: boolean;
    strobes: mask_t;
    snapshot: slot_word_rec;
  end;

  dest_t: enum { TO_WQ, TO_ENTRY };

  route_rec: record
    request: request_t;
    dest: dest_t;
    entry: entry_t;
  end;

  command_t: enum { CMD_READ, CMD_WRITE, CMD_MERGE_READ };

  cmd_rec: record
    kind: command_t;
    request: request_t;
    entry: entry_t;
    wait: entry_mask_t;
  end;

  op_t: enum { OP_READ, OP_WRITE, OP_MERGE_READ, OP_MERGED_WRITE };

  op_rec: record
    kind: op_t;
    slot: rb_t;
    entry: entry_t;
  end;

  rb_rec: record
    owner: request_count_t;
    filled: word_count_t;
    data: burst_t;
  end;

  decode_t: enum { D_IDLE, D_COMPARE };

  state_rec: record
    issued: request_count_t;
    request: array[request_t] of request_rec;

    -- request decode
    decode: decode_t;
    match: entry_mask_t;

    -- converter output register
    converted: boolean;
    converted_request: request_t;
    converted_word: word_t;

    route: array[0..ROUTE_DEPTH-1] of route_rec;
    route_count: 0..ROUTE_DEPTH;

    stage: stage_rec;
    entry: array[entry_t] of entry_rec;

    cmdq: array[0..CMDQ_DEPTH-1] of cmd_rec;
    cmdq_count: 0..CMDQ_DEPTH;

    -- write queue, one burst
    wq_owner: request_count_t;
    wq_filled: word_count_t;
    wq_data: burst_t;
    credits: 0..1;

    rb: array[rb_t] of rb_rec;
    rb_head: rb_t;
    rb_count: rb_count_t;

    -- formatter: one accepted operation, then the DRAM executes it
    issue: boolean;
    issue_op: op_rec;
    busy: boolean;
    busy_op: op_rec;
    busy_word: word_count_t;
    busy_data: burst_t;

    -- DFI input register, returning read data
    returning: boolean;
    return_op: op_rec;
    return_word: word_t;
    return_data: lane_rec;

    dram: burst_t;
    reference: burst_t;
    finished: boolean;
  end;

var
  s: state_rec;

-- the lane rule for new data over what the entry word holds
function merge_new(w: slot_word_rec; data: array[byte_t] of value_t; strobes: mask_t; poison: boolean): slot_word_rec;
var
  r: slot_word_rec;
  full: boolean;
  none: boolean;
begin
  r := w;
  full := forall b: byte_t do strobes[b] end;
  none := forall b: byte_t do !strobes[b] end;
  for b: byte_t do
    if strobes[b] then
      r.data[b] := data[b];
      r.strobes[b] := true;
    end;
  end;
  if full then
    r.poison := poison;
    r.covered := true;
  elsif !none then
    r.poison := r.poison | poison;
  end;
  return r;
end;

-- old data under what the entry word holds; a covered word ignores it
function merge_old(w: slot_word_rec; data: array[byte_t] of value_t; poison: boolean): slot_word_rec;
var
  r: slot_word_rec;
begin
  r := w;
  if !r.covered then
    for b: byte_t do
      if !r.strobes[b] then
        r.data[b] := data[b];
      end;
    end;
    r.poison := r.poison | poison;
  end;
  r.loaded := true;
  return r;
end;

function stage_result(st: stage_rec): slot_word_rec;
begin
  if st.old then
    return merge_old(st.snapshot, st.data, st.poison);
  else
    return merge_new(st.snapshot, st.data, st.strobes, st.poison);
  end;
end;

function loaded_all(e: entry_rec): boolean;
begin
  return forall w: word_t do e.word[w].loaded end;
end;

function joinable(e: entry_rec): boolean;
begin
  return e.valid & !e.closed & !loaded_all(e);
end;

function mergeable(e: entry_rec): boolean;
begin
  return e.valid & loaded_all(e) & e.pending = 0 & !e.sending;
end;

function lane_of_entry(w: slot_word_rec): lane_rec;
var
  r: lane_rec;
begin
  r.data := w.data;
  r.poison := w.poison;
  return r;
end;

function same_lane(a: lane_rec; b: lane_rec): boolean;
begin
  return a.poison = b.poison & (a.poison | a.data = b.data);
end;

function same_burst(a: burst_t; b: burst_t): boolean;
begin
  return forall w: word_t do same_lane(a[w], b[w]) end;
end;

-- the reference: every write applied alone, in decode order
procedure write_reference(var ref: burst_t; r: request_rec; t: request_t);
var
  full: boolean;
  none: boolean;
begin
  for w: word_t do
    full := forall b: byte_t do r.strobes[w][b] end;
    none := forall b: byte_t do !r.strobes[w][b] end;
    for b: byte_t do
      if r.strobes[w][b] then
        ref[w].data[b] := t;
      end;
    end;
    if full then
      ref[w].poison := r.poison[w];
    elsif !none then
      ref[w].poison := ref[w].poison | r.poison[w];
    end;
  end;
end;

function next_request(): request_count_t;
begin
  for t: request_t do
    if t <= s.issued then
      if !s.request[t].decoded then
        return t;
      end;
    end;
  end;
  return 0;
end;

function next_data(): request_count_t;
begin
  for t: request_t do
    if t <= s.issued then
      if s.request[t].kind != READ & s.request[t].words_sent < WORDS then
        return t;
      end;
    end;
  end;
  return 0;
end;

function first_mergeable(): entry_t;
begin
  for e: entry_t do
    if mergeable(s.entry[e]) then
      return e;
    end;
  end;
  return 0;
end;

function any_mergeable(): boolean;
begin
  return exists e: entry_t do mergeable(s.entry[e]) end;
end;

function waiting(i: 0..CMDQ_DEPTH-1): boolean;
begin
  return exists e: entry_t do s.cmdq[i].wait[e] end;
end;

function all_done(): boolean;
begin
  return s.issued = REQUESTS
    & (forall t: request_t do s.request[t].decoded end)
    & next_data() = 0
    & s.rb_count = 0
    & s.cmdq_count = 0
    & s.route_count = 0
    & !s.converted
    & !s.stage.valid
    & !s.issue
    & !s.busy
    & !s.returning
    & s.wq_owner = 0
    & (forall e: entry_t do !s.entry[e].valid end);
end;

-- the AXI side hands over requests at any time, in order

ruleset kind: kind_t; pattern: 0..1; poison: boolean do
  rule "request arrives"
    s.issued < REQUESTS
    & (kind != PARTIAL -> (pattern = 0 & !poison))
  ==>
  var
    t: request_t;
  begin
    t := s.issued + 1;
    s.request[t].kind := kind;
    for w: word_t do
      for b: byte_t do
        s.request[t].strobes[w][b] := (kind = FULL);
      end;
      s.request[t].poison[w] := false;
    end;
    if kind = PARTIAL then
      -- pattern 0: word 0 byte 0 only, poison on word 0;
      -- pattern 1: word 0 byte 1 and all of word 1, poison on word 1
      s.request[t].strobes[0][pattern] := true;
      if pattern = 1 then
        s.request[t].strobes[1][0] := true;
        s.request[t].strobes[1][1] := true;
      end;
      s.request[t].poison[pattern] := poison;
    end;
    s.request[t].decoded := false;
    if kind = READ then
      s.request[t].words_sent := WORDS;
    else
      s.request[t].words_sent := 0;
    end;
    s.issued := t;
  end;
end;

-- one clock edge

ruleset data_in: boolean; accept: boolean; execute: boolean; rd_ready: boolean; head_first: boolean do
  rule "clock"
    !all_done()
  ==>
  var
    n: state_rec;
    result: slot_word_rec;
    freed: entry_mask_t;
    ret_to_stage: boolean;
    converted_taken: boolean;
    t: request_count_t;
    e: entry_t;
    slot: rb_t;
    join: boolean;
    lane: lane_rec;
  begin
    n := s;

    -- merged write sent: its entry is freed at this edge
    for f: entry_t do
      freed[f] := false;
    end;
    if s.busy & s.busy_op.kind = OP_MERGED_WRITE & s.busy_word = WORDS - 1 then
      freed[s.busy_op.entry] := true;
    end;

    -- merge stage 2 writes the entry word
    if s.stage.valid then
      e := s.stage.entry;
      if !s.entry[e].valid | s.entry[e].sending then
        error "merge result for an entry that does not expect it";
      end;
      if s.stage.old & s.entry[e].word[s.stage.word].loaded then
        error "old data merged twice";
      end;
      result := stage_result(s.stage);
      n.entry[e].word[s.stage.word] := result;
      if !s.stage.old & s.stage.last then
        if s.entry[e].pending = 0 then
          error "join data without a pending join";
        end;
        n.entry[e].pending := s.entry[e].pending - 1;
      end;
    end;

    -- merge stage 1: old data first, the converter waits
    ret_to_stage := s.returning & s.return_op.kind = OP_MERGE_READ;
    converted_taken := false;
    undefine n.stage;
    n.stage.valid := false;
    if ret_to_stage then
      n.stage.valid := true;
      n.stage.old := true;
      n.stage.entry := s.return_op.entry;
      n.stage.word := s.return_word;
      n.stage.last := (s.return_word = WORDS - 1);
      n.stage.data := s.return_data.data;
      n.stage.poison := s.return_data.poison;
    elsif s.converted & s.route_count > 0 & s.route[0].dest = TO_ENTRY then
      if s.route[0].request != s.converted_request then
        error "converted word does not match the route head";
      end;
      n.stage.valid := true;
      n.stage.old := false;
      n.stage.entry := s.route[0].entry;
      n.stage.word := s.converted_word;
      n.stage.last := (s.converted_word = WORDS - 1);
      n.stage.data[0] := s.converted_request;
      n.stage.data[1] := s.converted_request;
      n.stage.poison := s.request[s.converted_request].poison[s.converted_word];
      n.stage.strobes := s.request[s.converted_request].strobes[s.converted_word];
      converted_taken := true;
    end;
    if n.stage.valid then
      n.stage.snapshot := s.entry[n.stage.entry].word[n.stage.word];
      -- bypass: stage 2 writes the same word at this edge
      if s.stage.valid & s.stage.entry = n.stage.entry & s.stage.word = n.stage.word then
        n.stage.snapshot := result;
      end;
    end;

    -- converted word into the write queue
    if s.converted & s.route_count > 0 & s.route[0].dest = TO_WQ then
      if s.route[0].request != s.converted_request then
        error "converted word does not match the route head";
      end;
      if s.wq_owner != s.converted_request then
        error "write data for a slot it does not own";
      end;
      for b: byte_t do
        n.wq_data[s.converted_word].data[b] := s.converted_request;
      end;
      n.wq_data[s.converted_word].poison := false;
      n.wq_filled := s.wq_filled + 1;
      if s.converted_word = WORDS - 1 then
        n.credits := n.credits + 1;
      end;
      converted_taken := true;
    end;
    if converted_taken & s.converted_word = WORDS - 1 then
      for i: 0..ROUTE_DEPTH-2 do
        n.route[i] := s.route[i + 1];
      end;
      undefine n.route[ROUTE_DEPTH - 1];
      n.route_count := s.route_count - 1;
    end;

    -- converter output register takes the next lane word
    if converted_taken then
      n.converted := false;
      undefine n.converted_request;
      undefine n.converted_word;
    end;
    if data_in & (!s.converted | converted_taken) & next_data() != 0 then
      t := next_data();
      n.converted := true;
      n.converted_request := t;
      n.converted_word := s.request[t].words_sent;
      n.request[t].words_sent := s.request[t].words_sent + 1;
    end;

    -- request decode: compare in one cycle, act in the next
    t := next_request();
    if s.decode = D_IDLE & t != 0 then
      for f: entry_t do
        n.match[f] := s.entry[f].valid;
      end;
      n.decode := D_COMPARE;
    elsif s.decode = D_COMPARE then
      for f: entry_t do
        n.match[f] := s.match[f] & !freed[f];
      end;
      join := exists f: entry_t do s.match[f] & joinable(s.entry[f]) end;
      if s.request[t].kind = READ & s.cmdq_count < CMDQ_DEPTH then
        n.cmdq[n.cmdq_count].kind := CMD_READ;
        n.cmdq[n.cmdq_count].request := t;
        for f: entry_t do
          n.cmdq[n.cmdq_count].wait[f] := s.match[f] & s.entry[f].valid & !freed[f];
          if s.match[f] & s.entry[f].valid then
            n.entry[f].closed := true;
          end;
        end;
        n.cmdq_count := n.cmdq_count + 1;
        n.request[t].expect := s.reference;
        n.request[t].decoded := true;
      elsif s.request[t].kind = FULL & s.cmdq_count < CMDQ_DEPTH & s.route_count < ROUTE_DEPTH & s.wq_owner = 0 then
        n.cmdq[n.cmdq_count].kind := CMD_WRITE;
        n.cmdq[n.cmdq_count].request := t;
        for f: entry_t do
          n.cmdq[n.cmdq_count].wait[f] := s.match[f] & s.entry[f].valid & !freed[f];
          if s.match[f] & s.entry[f].valid then
            n.entry[f].closed := true;
          end;
        end;
        n.cmdq_count := n.cmdq_count + 1;
        n.wq_owner := t;
        n.wq_filled := 0;
        n.route[n.route_count].request := t;
        n.route[n.route_count].dest := TO_WQ;
        n.route_count := n.route_count + 1;
        write_reference(n.reference, s.request[t], t);
        n.request[t].decoded := true;
      elsif s.request[t].kind = PARTIAL & join & s.route_count < ROUTE_DEPTH then
        for f: entry_t do
          if s.match[f] & joinable(s.entry[f]) then
            n.entry[f].pending := n.entry[f].pending + 1;
            n.route[n.route_count].entry := f;
          end;
        end;
        n.route[n.route_count].request := t;
        n.route[n.route_count].dest := TO_ENTRY;
        n.route_count := n.route_count + 1;
        write_reference(n.reference, s.request[t], t);
        n.request[t].decoded := true;
      elsif s.request[t].kind = PARTIAL & !join & s.route_count < ROUTE_DEPTH & s.cmdq_count < CMDQ_DEPTH
            & exists f: entry_t do !s.entry[f].valid end then
        for f: entry_t do
          if !s.entry[f].valid then
            e := f;
          end;
        end;
        n.cmdq[n.cmdq_count].kind := CMD_MERGE_READ;
        n.cmdq[n.cmdq_count].request := t;
        n.cmdq[n.cmdq_count].entry := e;
        for f: entry_t do
          n.cmdq[n.cmdq_count].wait[f] := s.match[f] & s.entry[f].valid & !freed[f];
        end;
        n.cmdq_count := n.cmdq_count + 1;
        n.entry[e].valid := true;
        n.entry[e].closed := false;
        n.entry[e].sending := false;
        n.entry[e].pending := 1;
        for w: word_t do
          for b: byte_t do
            n.entry[e].word[w].strobes[b] := false;
          end;
          n.entry[e].word[w].poison := false;
          n.entry[e].word[w].covered := false;
          n.entry[e].word[w].loaded := false;
        end;
        n.route[n.route_count].request := t;
        n.route[n.route_count].dest := TO_ENTRY;
        n.route[n.route_count].entry := e;
        n.route_count := n.route_count + 1;
        write_reference(n.reference, s.request[t], t);
        n.request[t].decoded := true;
      end;
      if n.request[t].decoded then
        n.decode := D_IDLE;
        undefine n.match;
      end;
    end;

    -- freed entries leave every snapshot
    for i: 0..CMDQ_DEPTH-1 do
      if i < s.cmdq_count then
        for f: entry_t do
          if freed[f] then
            n.cmdq[i].wait[f] := false;
          end;
        end;
      end;
    end;
    for f: entry_t do
      if freed[f] then
        undefine n.entry[f];
        n.entry[f].valid := false;
      end;
    end;

    -- formatter accepts a merged write or the queue head; head_first lets
    -- a ready read or merge read at the head go first, as the RTL may
    if accept & !s.issue then
      if any_mergeable() & !(head_first & s.cmdq_count > 0 & !waiting(0)
                             & ((s.cmdq[0].kind = CMD_READ & s.rb_count < RB_SLOTS)
                                | s.cmdq[0].kind = CMD_MERGE_READ)) then
        e := first_mergeable();
        n.entry[e].sending := true;
        n.issue := true;
        n.issue_op.kind := OP_MERGED_WRITE;
        n.issue_op.entry := e;
      elsif s.cmdq_count > 0 & !waiting(0) then
        if s.cmdq[0].kind = CMD_READ & s.rb_count < RB_SLOTS then
          slot := (s.rb_head + s.rb_count) % RB_SLOTS;
          n.rb[slot].owner := s.cmdq[0].request;
          n.rb[slot].filled := 0;
          n.rb_count := n.rb_count + 1;
          n.issue := true;
          n.issue_op.kind := OP_READ;
          n.issue_op.slot := slot;
        elsif s.cmdq[0].kind = CMD_WRITE & s.credits > 0 then
          n.credits := n.credits - 1;
          n.issue := true;
          n.issue_op.kind := OP_WRITE;
        elsif s.cmdq[0].kind = CMD_MERGE_READ then
          n.issue := true;
          n.issue_op.kind := OP_MERGE_READ;
          n.issue_op.entry := s.cmdq[0].entry;
        end;
        if n.issue then
          for i: 0..CMDQ_DEPTH-2 do
            n.cmdq[i] := n.cmdq[i + 1];
          end;
          undefine n.cmdq[CMDQ_DEPTH - 1];
          n.cmdq_count := n.cmdq_count - 1;
        end;
      end;
    end;

    -- DRAM: one operation at a time, in order; reads return a word a cycle
    undefine n.returning;
    undefine n.return_op;
    undefine n.return_word;
    undefine n.return_data;
    n.returning := false;
    if s.busy then
      if s.busy_op.kind = OP_MERGED_WRITE then
        if !s.entry[s.busy_op.entry].sending then
          error "merged write data from an entry that is not sending";
        end;
        lane := lane_of_entry(s.entry[s.busy_op.entry].word[s.busy_word]);
        n.dram[s.busy_word] := lane;
      elsif s.busy_op.kind = OP_WRITE then
        if s.wq_filled < WORDS then
          error "write issued without its data";
        end;
        n.dram[s.busy_word] := s.wq_data[s.busy_word];
      else
        n.returning := true;
        n.return_op := s.busy_op;
        n.return_word := s.busy_word;
        n.return_data := s.busy_data[s.busy_word];
      end;
      if s.busy_word = WORDS - 1 then
        n.busy := false;
        undefine n.busy_op;
        undefine n.busy_word;
        undefine n.busy_data;
        if s.busy_op.kind = OP_WRITE then
          n.wq_owner := 0;
          undefine n.wq_filled;
          undefine n.wq_data;
        end;
      else
        n.busy_word := s.busy_word + 1;
      end;
    elsif execute & s.issue then
      n.busy := true;
      n.busy_op := s.issue_op;
      n.busy_word := 0;
      n.busy_data := s.dram;
      n.issue := false;
      undefine n.issue_op;
    end;

    -- returning read data into the return buffer
    if s.returning & s.return_op.kind = OP_READ then
      slot := s.return_op.slot;
      if s.rb[slot].owner = 0 | s.rb[slot].filled != s.return_word then
        error "read data for a slot that does not expect it";
      end;
      n.rb[slot].data[s.return_word] := s.return_data;
      n.rb[slot].filled := s.rb[slot].filled + 1;
    end;

    -- rd port: the oldest slot once complete
    if rd_ready & s.rb_count > 0 & s.rb[s.rb_head].filled = WORDS then
      t := s.rb[s.rb_head].owner;
      if !same_burst(s.rb[s.rb_head].data, s.request[t].expect) then
        error "read does not return the last written value";
      end;
      undefine n.rb[s.rb_head];
      n.rb[s.rb_head].owner := 0;
      n.rb_head := (s.rb_head + 1) % RB_SLOTS;
      n.rb_count := n.rb_count - 1;
    end;

    s := n;
  end;
end;

-- the finished state toggles a flag, so that stuttering deadlock detection
-- tells it apart from a channel that has stopped
rule "finished"
  all_done()
==>
begin
  s.finished := !s.finished;
end;

ruleset old_poison: boolean do
  startstate "reset"
  begin
    undefine s;
    s.issued := 0;
    s.decode := D_IDLE;
    s.converted := false;
    s.route_count := 0;
    s.stage.valid := false;
    for e: entry_t do
      s.entry[e].valid := false;
    end;
    s.cmdq_count := 0;
    s.wq_owner := 0;
    s.credits := 0;
    for r: rb_t do
      s.rb[r].owner := 0;
    end;
    s.rb_head := 0;
    s.rb_count := 0;
    s.issue := false;
    s.busy := false;
    s.returning := false;
    for w: word_t do
      for b: byte_t do
        s.dram[w].data[b] := 0;
      end;
      s.dram[w].poison := false;
    end;
    s.dram[0].poison := old_poison;
    s.reference := s.dram;
    s.finished := false;
  end;
end;

invariant "one joinable entry per burst"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & joinable(s.entry[e])) -> !joinable(s.entry[f])
    end
  end;

invariant "a finished channel holds the last written value"
  all_done() -> same_burst(s.dram, s.reference);
