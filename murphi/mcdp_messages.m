-- MCDP requests as messages: the top's B and R ordering, and per channel the
-- request decode, route of write data, command queue with hazard snapshots,
-- merge entries, write queue, return buffer, formatter and one DRAM burst.
-- A burst is one lane of two bytes; byte values name the transaction that
-- wrote them (0 is the initial content).

const
  CHANNELS: 2;
  TRANSACTIONS: 4;
  ENTRIES: 2;
  WQ_SLOTS: 1;
  RB_SLOTS: 2;
  CMDQ_DEPTH: 2;
  ROUTE_DEPTH: 2;
  RETURN_DEPTH: 2;
  BYTES: 2;

type
  channel_t: 0..CHANNELS-1;
  tx_t: 1..TRANSACTIONS;
  tx_count_t: 0..TRANSACTIONS;
  entry_t: 0..ENTRIES-1;
  wq_t: 0..WQ_SLOTS-1;
  wq_count_t: 0..WQ_SLOTS;
  rb_t: 0..RB_SLOTS-1;
  rb_count_t: 0..RB_SLOTS;
  byte_t: 0..BYTES-1;
  value_t: 0..TRANSACTIONS;
  word_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;
  entry_mask_t: array[entry_t] of boolean;

  kind_t: enum { READ, FULL, PARTIAL };

  tx_rec: record
    kind: kind_t;
    channel: channel_t;
    strobes: mask_t;
    decoded: boolean;
    data_in: boolean;
    done: boolean;
    expect: word_t;
  end;

  dest_t: enum { TO_WQ, TO_ENTRY };

  route_rec: record
    tx: tx_t;
    dest: dest_t;
    slot: wq_t;
    entry: entry_t;
  end;

  command_t: enum { CMD_READ, CMD_WRITE, CMD_MERGE_READ };

  cmd_rec: record
    kind: command_t;
    tx: tx_t;
    slot: wq_t;
    entry: entry_t;
    wait: entry_mask_t;
  end;

  entry_rec: record
    valid: boolean;
    closed: boolean;
    loaded: boolean;
    sending: boolean;
    pending: tx_count_t;
    strobes: mask_t;
    data: word_t;
  end;

  wq_rec: record
    owner: tx_count_t;
    filled: boolean;
    data: word_t;
  end;

  rb_rec: record
    owner: tx_count_t;
    filled: boolean;
    data: word_t;
  end;

  ret_rec: record
    to_entry: boolean;
    slot: rb_t;
    entry: entry_t;
    data: word_t;
  end;

  chan_rec: record
    route: array[0..ROUTE_DEPTH-1] of route_rec;
    route_count: 0..ROUTE_DEPTH;
    cmdq: array[0..CMDQ_DEPTH-1] of cmd_rec;
    cmdq_count: 0..CMDQ_DEPTH;
    credits: wq_count_t;
    entry: array[entry_t] of entry_rec;
    wq: array[wq_t] of wq_rec;
    rb: array[rb_t] of rb_rec;
    rb_head: rb_t;
    rb_count: rb_count_t;
    ret: array[0..RETURN_DEPTH-1] of ret_rec;
    ret_count: 0..RETURN_DEPTH;
    dram: word_t;
    reference: word_t;
  end;

var
  issued: tx_count_t;
  tx: array[tx_t] of tx_rec;
  chan: array[channel_t] of chan_rec;

-- helpers

function is_write(t: tx_t): boolean;
begin
  return tx[t].kind != READ;
end;

-- oldest request of channel c that its decode has not taken, 0 if none
function next_request(c: channel_t): tx_count_t;
begin
  for t: tx_t do
    if t <= issued then
      if tx[t].channel = c & !tx[t].decoded then
        return t;
      end;
    end;
  end;
  return 0;
end;

-- oldest write of channel c whose data has not passed the converter
function next_write_data(c: channel_t): tx_count_t;
begin
  for t: tx_t do
    if t <= issued then
      if tx[t].channel = c & is_write(t) & !tx[t].data_in then
        return t;
      end;
    end;
  end;
  return 0;
end;

-- oldest transaction of the given direction without B or R
function oldest_open(write: boolean): tx_count_t;
begin
  for t: tx_t do
    if t <= issued then
      if is_write(t) = write & !tx[t].done then
        return t;
      end;
    end;
  end;
  return 0;
end;

function joinable(c: channel_t; e: entry_t): boolean;
begin
  return chan[c].entry[e].valid & !chan[c].entry[e].closed & !chan[c].entry[e].loaded;
end;

function free_entry(c: channel_t): boolean;
begin
  return exists e: entry_t do !chan[c].entry[e].valid end;
end;

function free_slot(c: channel_t): boolean;
begin
  return exists s: wq_t do chan[c].wq[s].owner = 0 end;
end;

-- entries open on the burst when a command is queued; the own entry of a
-- merge read is allocated after this is taken
function snapshot(c: channel_t): entry_mask_t;
var
  mask: entry_mask_t;
begin
  for e: entry_t do
    mask[e] := chan[c].entry[e].valid;
  end;
  return mask;
end;

function waiting(c: channel_t; i: 0..CMDQ_DEPTH-1): boolean;
begin
  return exists e: entry_t do chan[c].cmdq[i].wait[e] end;
end;

procedure close_joins(c: channel_t);
begin
  for e: entry_t do
    if chan[c].entry[e].valid then
      chan[c].entry[e].closed := true;
    end;
  end;
end;

procedure push_command(c: channel_t; kind: command_t; t: tx_t; s: wq_t; e: entry_t; use_slot: boolean; use_entry: boolean);
var
  n: 0..CMDQ_DEPTH;
begin
  n := chan[c].cmdq_count;
  assert n < CMDQ_DEPTH "command queue overflow";
  chan[c].cmdq[n].kind := kind;
  chan[c].cmdq[n].tx := t;
  chan[c].cmdq[n].wait := snapshot(c);
  if use_slot then
    chan[c].cmdq[n].slot := s;
  end;
  if use_entry then
    chan[c].cmdq[n].entry := e;
  end;
  chan[c].cmdq_count := n + 1;
end;

procedure pop_command(c: channel_t);
begin
  for i: 0..CMDQ_DEPTH-2 do
    if i + 1 < chan[c].cmdq_count then
      chan[c].cmdq[i] := chan[c].cmdq[i + 1];
    end;
  end;
  chan[c].cmdq_count := chan[c].cmdq_count - 1;
  undefine chan[c].cmdq[chan[c].cmdq_count];
end;

procedure push_route(c: channel_t; t: tx_t; dest: dest_t; s: wq_t; e: entry_t);
var
  n: 0..ROUTE_DEPTH;
begin
  n := chan[c].route_count;
  assert n < ROUTE_DEPTH "route overflow";
  chan[c].route[n].tx := t;
  chan[c].route[n].dest := dest;
  if dest = TO_WQ then
    chan[c].route[n].slot := s;
  else
    chan[c].route[n].entry := e;
  end;
  chan[c].route_count := n + 1;
end;

procedure pop_route(c: channel_t);
begin
  for i: 0..ROUTE_DEPTH-2 do
    if i + 1 < chan[c].route_count then
      chan[c].route[i] := chan[c].route[i + 1];
    end;
  end;
  chan[c].route_count := chan[c].route_count - 1;
  undefine chan[c].route[chan[c].route_count];
end;

procedure push_return(c: channel_t; to_entry: boolean; s: rb_t; e: entry_t);
var
  n: 0..RETURN_DEPTH;
begin
  n := chan[c].ret_count;
  assert n < RETURN_DEPTH "return overflow";
  chan[c].ret[n].to_entry := to_entry;
  if to_entry then
    chan[c].ret[n].entry := e;
  else
    chan[c].ret[n].slot := s;
  end;
  chan[c].ret[n].data := chan[c].dram;
  chan[c].ret_count := n + 1;
end;

procedure pop_return(c: channel_t);
begin
  for i: 0..RETURN_DEPTH-2 do
    if i + 1 < chan[c].ret_count then
      chan[c].ret[i] := chan[c].ret[i + 1];
    end;
  end;
  chan[c].ret_count := chan[c].ret_count - 1;
  undefine chan[c].ret[chan[c].ret_count];
end;

procedure write_reference(c: channel_t; t: tx_t);
begin
  for b: byte_t do
    if tx[t].strobes[b] then
      chan[c].reference[b] := t;
    end;
  end;
end;

-- the AXI master: any request to any channel, in order

ruleset kind: kind_t; c: channel_t; s0: boolean; s1: boolean do
  rule "master issues a request"
    issued < TRANSACTIONS
    & (kind = READ -> (!s0 & !s1))
    & (kind = FULL -> (s0 & s1))
    & (kind = PARTIAL -> !(s0 & s1))
  ==>
  var
    t: tx_t;
  begin
    t := issued + 1;
    tx[t].kind := kind;
    tx[t].channel := c;
    tx[t].strobes[0] := s0;
    tx[t].strobes[1] := s1;
    tx[t].decoded := false;
    tx[t].data_in := false;
    tx[t].done := false;
    issued := t;
  end;
end;

ruleset c: channel_t do

  -- request decode, the channel's point of acceptance

  rule "decode read"
    next_request(c) != 0
    & tx[next_request(c)].kind = READ
    & chan[c].cmdq_count < CMDQ_DEPTH
  ==>
  var
    t: tx_t;
  begin
    t := next_request(c);
    push_command(c, CMD_READ, t, 0, 0, false, false);
    close_joins(c);
    tx[t].expect := chan[c].reference;
    tx[t].decoded := true;
  end;

  rule "decode full write"
    next_request(c) != 0
    & tx[next_request(c)].kind = FULL
    & chan[c].cmdq_count < CMDQ_DEPTH
    & chan[c].route_count < ROUTE_DEPTH
    & free_slot(c)
  ==>
  var
    t: tx_t;
    s: wq_t;
  begin
    t := next_request(c);
    for i: wq_t do
      if chan[c].wq[i].owner = 0 then
        s := i;
      end;
    end;
    chan[c].wq[s].owner := t;
    chan[c].wq[s].filled := false;
    push_command(c, CMD_WRITE, t, s, 0, true, false);
    close_joins(c);
    push_route(c, t, TO_WQ, s, 0);
    write_reference(c, t);
    tx[t].decoded := true;
  end;

  rule "decode partial write joining an entry"
    next_request(c) != 0
    & tx[next_request(c)].kind = PARTIAL
    & chan[c].route_count < ROUTE_DEPTH
    & exists e: entry_t do joinable(c, e) end
  ==>
  var
    t: tx_t;
  begin
    t := next_request(c);
    for e: entry_t do
      if joinable(c, e) then
        chan[c].entry[e].pending := chan[c].entry[e].pending + 1;
        push_route(c, t, TO_ENTRY, 0, e);
      end;
    end;
    write_reference(c, t);
    tx[t].decoded := true;
  end;

  rule "decode partial write opening an entry"
    next_request(c) != 0
    & tx[next_request(c)].kind = PARTIAL
    & chan[c].route_count < ROUTE_DEPTH
    & chan[c].cmdq_count < CMDQ_DEPTH
    & !(exists e: entry_t do joinable(c, e) end)
    & free_entry(c)
  ==>
  var
    t: tx_t;
    n: entry_t;
  begin
    t := next_request(c);
    for e: entry_t do
      if !chan[c].entry[e].valid then
        n := e;
      end;
    end;
    push_command(c, CMD_MERGE_READ, t, 0, n, false, true);
    chan[c].entry[n].valid := true;
    chan[c].entry[n].closed := false;
    chan[c].entry[n].loaded := false;
    chan[c].entry[n].sending := false;
    chan[c].entry[n].pending := 1;
    for b: byte_t do
      chan[c].entry[n].strobes[b] := false;
    end;
    push_route(c, t, TO_ENTRY, 0, n);
    write_reference(c, t);
    tx[t].decoded := true;
  end;

  -- write data from the converter, in request order

  rule "write data"
    next_write_data(c) != 0
    & chan[c].route_count > 0
  ==>
  var
    t: tx_t;
    s: wq_t;
    e: entry_t;
  begin
    t := next_write_data(c);
    if chan[c].route[0].tx != t then
      error "write data does not match the route head";
    end;
    if chan[c].route[0].dest = TO_WQ then
      s := chan[c].route[0].slot;
      if chan[c].wq[s].owner != t | chan[c].wq[s].filled then
        error "write data for a slot it does not own";
      end;
      for b: byte_t do
        chan[c].wq[s].data[b] := t;
      end;
      chan[c].wq[s].filled := true;
      chan[c].credits := chan[c].credits + 1;
    else
      e := chan[c].route[0].entry;
      if !chan[c].entry[e].valid | chan[c].entry[e].pending = 0 | chan[c].entry[e].sending then
        error "join data for an entry that does not expect it";
      end;
      for b: byte_t do
        if tx[t].strobes[b] then
          chan[c].entry[e].data[b] := t;
          chan[c].entry[e].strobes[b] := true;
        end;
      end;
      chan[c].entry[e].pending := chan[c].entry[e].pending - 1;
    end;
    pop_route(c);
    tx[t].data_in := true;
  end;

  -- formatter: head of the command queue

  rule "formatter takes a read"
    chan[c].cmdq_count > 0
    & chan[c].cmdq[0].kind = CMD_READ
    & !waiting(c, 0)
    & chan[c].rb_count < RB_SLOTS
    & chan[c].ret_count < RETURN_DEPTH
  ==>
  var
    r: rb_t;
  begin
    r := (chan[c].rb_head + chan[c].rb_count) % RB_SLOTS;
    if chan[c].rb[r].owner != 0 then
      error "return buffer slot reserved twice";
    end;
    chan[c].rb[r].owner := chan[c].cmdq[0].tx;
    chan[c].rb[r].filled := false;
    chan[c].rb_count := chan[c].rb_count + 1;
    push_return(c, false, r, 0);
    pop_command(c);
  end;

  rule "formatter takes a write"
    chan[c].cmdq_count > 0
    & chan[c].cmdq[0].kind = CMD_WRITE
    & !waiting(c, 0)
    & chan[c].credits > 0
  ==>
  var
    s: wq_t;
  begin
    s := chan[c].cmdq[0].slot;
    if chan[c].wq[s].owner != chan[c].cmdq[0].tx | !chan[c].wq[s].filled then
      error "write issued without its data";
    end;
    chan[c].dram := chan[c].wq[s].data;
    chan[c].wq[s].owner := 0;
    undefine chan[c].wq[s].filled;
    undefine chan[c].wq[s].data;
    chan[c].credits := chan[c].credits - 1;
    pop_command(c);
  end;

  rule "formatter takes a merge read"
    chan[c].cmdq_count > 0
    & chan[c].cmdq[0].kind = CMD_MERGE_READ
    & !waiting(c, 0)
    & chan[c].ret_count < RETURN_DEPTH
  ==>
  begin
    push_return(c, true, 0, chan[c].cmdq[0].entry);
    pop_command(c);
  end;

  -- DRAM read data, in issue order

  rule "read data returns"
    chan[c].ret_count > 0
  ==>
  var
    r: rb_t;
    e: entry_t;
  begin
    if chan[c].ret[0].to_entry then
      e := chan[c].ret[0].entry;
      if !chan[c].entry[e].valid | chan[c].entry[e].loaded then
        error "old data for an entry that does not expect it";
      end;
      for b: byte_t do
        if !chan[c].entry[e].strobes[b] then
          chan[c].entry[e].data[b] := chan[c].ret[0].data[b];
        end;
      end;
      chan[c].entry[e].loaded := true;
    else
      r := chan[c].ret[0].slot;
      if chan[c].rb[r].owner = 0 | chan[c].rb[r].filled then
        error "read data for a slot that does not expect it";
      end;
      chan[c].rb[r].data := chan[c].ret[0].data;
      chan[c].rb[r].filled := true;
    end;
    pop_return(c);
  end;

end;

-- merged writes leave from their entries, ahead of the queue

ruleset c: channel_t; e: entry_t do

  rule "formatter takes a merged write"
    chan[c].entry[e].valid
    & chan[c].entry[e].loaded
    & chan[c].entry[e].pending = 0
    & !chan[c].entry[e].sending
  ==>
  begin
    chan[c].dram := chan[c].entry[e].data;
    chan[c].entry[e].sending := true;
  end;

  rule "merged write sent"
    chan[c].entry[e].valid
    & chan[c].entry[e].sending
  ==>
  begin
    undefine chan[c].entry[e];
    chan[c].entry[e].valid := false;
    for i: 0..CMDQ_DEPTH-1 do
      if i < chan[c].cmdq_count then
        chan[c].cmdq[i].wait[e] := false;
      end;
    end;
  end;

end;

-- the top: B in AW order once data and command are in, R in AR order

rule "B"
  oldest_open(true) != 0
  & tx[oldest_open(true)].data_in
==>
begin
  tx[oldest_open(true)].done := true;
end;

rule "R"
  oldest_open(false) != 0
  & tx[oldest_open(false)].decoded
  & chan[tx[oldest_open(false)].channel].rb_count > 0
  & chan[tx[oldest_open(false)].channel].rb[chan[tx[oldest_open(false)].channel].rb_head].filled
==>
var
  t: tx_t;
  c: channel_t;
  r: rb_t;
begin
  t := oldest_open(false);
  c := tx[t].channel;
  r := chan[c].rb_head;
  if chan[c].rb[r].owner != t then
    error "R out of AR order";
  end;
  if chan[c].rb[r].data != tx[t].expect then
    error "read does not return the last written value";
  end;
  undefine chan[c].rb[r];
  chan[c].rb[r].owner := 0;
  chan[c].rb_head := (r + 1) % RB_SLOTS;
  chan[c].rb_count := chan[c].rb_count - 1;
  tx[t].done := true;
end;

startstate
begin
  issued := 0;
  undefine tx;
  undefine chan;
  for c: channel_t do
    chan[c].route_count := 0;
    chan[c].cmdq_count := 0;
    chan[c].credits := 0;
    chan[c].rb_head := 0;
    chan[c].rb_count := 0;
    chan[c].ret_count := 0;
    for e: entry_t do
      chan[c].entry[e].valid := false;
    end;
    for s: wq_t do
      chan[c].wq[s].owner := 0;
    end;
    for r: rb_t do
      chan[c].rb[r].owner := 0;
    end;
    for b: byte_t do
      chan[c].dram[b] := 0;
      chan[c].reference[b] := 0;
    end;
  end;
end;

-- properties

function quiet(c: channel_t): boolean;
begin
  return chan[c].cmdq_count = 0
    & chan[c].route_count = 0
    & chan[c].rb_count = 0
    & chan[c].ret_count = 0
    & chan[c].credits = 0
    & (forall e: entry_t do !chan[c].entry[e].valid end)
    & (forall s: wq_t do chan[c].wq[s].owner = 0 end);
end;

function all_done(): boolean;
begin
  return issued = TRANSACTIONS
    & (forall t: tx_t do tx[t].done end)
    & (forall c: channel_t do quiet(c) end);
end;

invariant "one joinable entry per burst"
  forall c: channel_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & joinable(c, e)) -> !joinable(c, f)
      end
    end
  end;

invariant "a quiet channel holds the last written value"
  forall c: channel_t do
    quiet(c) -> chan[c].dram = chan[c].reference
  end;

-- The model only moves forward, so a state with no rule enabled is the
-- only way to stop short of completion; the verifier runs with stuck
-- deadlock detection and this rule keeps the finished state alive.
rule "finished"
  all_done()
==>
begin
end;
