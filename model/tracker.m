-- cut to a ring of 2 groups, one word per codeblock and whole prior
-- packets to finish within five minutes
const
  SLICES: 2;
  BANKS: 2;
  RING_GROUPS: 2;
  ENTRIES: 2;
  CODEBLOCKS: 3;
  RANGE_MAX: 2;
  WORDS_MAX: 1;
  QUEUE_DEPTH: 2;
  PRIOR_SLOTS: 2;
  STRAY_PACKETS: 1;
  STRAY: CODEBLOCKS;

  -- a header that waits for its tracker entry or region counts as accepted
  -- for prior matching, so that an early prior packet is not taken for an
  -- unknown codeblock. false follows the matching table as written.
  PENDING_HEADER_MATCHES: true;

type
  slice_t: scalarset(SLICES);
  bank_t: scalarset(BANKS);
  group_t: 0..RING_GROUPS-1;
  cb_t: 0..CODEBLOCKS-1;
  cb_count_t: 0..CODEBLOCKS;
  packet_id_t: 0..CODEBLOCKS;
  range_t: 1..RANGE_MAX;
  offset_t: 0..RANGE_MAX-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;

  queue_kind_t: enum { WORD, MARKER };
  queue_entry_t: record
    kind: queue_kind_t;
    group: group_t;
    cb: cb_t;
  end;
  bank_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  prior_state_t: enum { NO_PRIOR, WAITING, USED, FAILED };
  tracker_entry_t: record
    cb: cb_t;
    rejected: boolean;
    prior: prior_state_t;
    timed_out: boolean;
    base: group_t;
    groups: range_t;
    committed: array [slice_t] of boolean;
    groups_read: array [slice_t] of 0..RANGE_MAX;
    released: boolean;
    groups_released: 0..RANGE_MAX;
  end;

  header_t: record
    rejected: boolean;
    prior_flag: boolean;
    groups: range_t;
  end;

  packet_t: record
    id: packet_id_t;
    good: boolean;
  end;

  fate_t: enum { UNSENT, SENT_GOOD, SENT_BAD, SKIPPED };

var
  -- ingress
  headers_sent: cb_count_t;
  header: array [cb_t] of header_t;
  pending: boolean;
  writing: boolean;
  words_sent: 0..WORDS_MAX;

  -- ring and storage
  owner: array [group_t] of cb_t;
  alloc_pointer: group_t;
  free_groups: 0..RING_GROUPS;
  ram: array [slice_t] of array [bank_t] of array [group_t] of cb_t;

  -- bank queues and markers
  queue: array [slice_t] of array [bank_t] of bank_queue_t;
  markers: array [slice_t] of array [bank_t] of 0..CODEBLOCKS;

  -- tracker in arrival order
  entries: entry_count_t;
  tracker: array [entry_t] of tracker_entry_t;
  next_output: cb_count_t;

  -- prior stream and buffer
  next_prior: cb_count_t;
  strays_sent: 0..STRAY_PACKETS;
  fate: array [cb_t] of fate_t;
  buffered: 0..PRIOR_SLOTS;
  buffer: array [0..PRIOR_SLOTS-1] of packet_t;

-- helpers

function group_of(base: group_t; offset: offset_t): group_t;
begin
  return (base + offset) % RING_GROUPS;
end;

function tracker_index(cb: cb_t): entry_count_t;
begin
  for i: entry_t do
    if i < entries then
      if tracker[i].cb = cb then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function current_cb(): cb_t;
begin
  return headers_sent - 1;
end;

function room_for(cb: cb_t): boolean;
begin
  if entries = ENTRIES then
    return false;
  end;
  return header[cb].rejected | header[cb].groups <= free_groups;
end;

function queue_has_room(s: slice_t; b: bank_t): boolean;
begin
  return queue[s][b].count < QUEUE_DEPTH;
end;

procedure push(s: slice_t; b: bank_t; kind: queue_kind_t; g: group_t; cb: cb_t);
begin
  assert queue[s][b].count < QUEUE_DEPTH "bank queue overflow";
  queue[s][b].entry[queue[s][b].count].kind := kind;
  queue[s][b].entry[queue[s][b].count].cb := cb;
  if kind = WORD then
    queue[s][b].entry[queue[s][b].count].group := g;
  end;
  queue[s][b].count := queue[s][b].count + 1;
end;

procedure pop(s: slice_t; b: bank_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[s][b].count then
      queue[s][b].entry[i] := queue[s][b].entry[i+1];
    end;
  end;
  undefine queue[s][b].entry[queue[s][b].count-1];
  queue[s][b].count := queue[s][b].count - 1;
end;

function pending_write(s: slice_t; b: bank_t; g: group_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue[s][b].count then
      if queue[s][b].entry[i].kind = WORD & queue[s][b].entry[i].group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure pop_packet();
begin
  for i: 0..PRIOR_SLOTS-2 do
    buffer[i] := buffer[i+1];
  end;
  undefine buffer[PRIOR_SLOTS-1];
  buffered := buffered - 1;
end;

procedure push_packet(id: packet_id_t; good: boolean);
begin
  assert buffered < PRIOR_SLOTS "prior buffer overflow";
  buffer[buffered].id := id;
  buffer[buffered].good := good;
  buffered := buffered + 1;
end;

-- the waiting codeblock is the oldest accepted one with an unsettled prior
function waiting_index(): entry_count_t;
begin
  for i: entry_t do
    if i < entries then
      if !tracker[i].rejected & tracker[i].prior = WAITING then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function later_with_prior(id: packet_id_t; waiting: entry_t): boolean;
var i: entry_count_t;
begin
  if id = STRAY then
    return false;
  end;
  i := tracker_index(id);
  if i < ENTRIES then
    return i > waiting & !tracker[i].rejected & tracker[i].prior = WAITING;
  end;
  if PENDING_HEADER_MATCHES & pending & id = current_cb() then
    return !header[id].rejected & header[id].prior_flag;
  end;
  return false;
end;

function next_flagged(): cb_count_t;
begin
  for c: cb_t do
    if c >= next_prior & c < headers_sent then
      if header[c].prior_flag then
        return c;
      end;
    end;
  end;
  return CODEBLOCKS;
end;

-- a slice reads codeblocks in order
function slice_turn(s: slice_t; i: entry_t): boolean;
begin
  if i = 0 then
    return true;
  end;
  return tracker[i-1].rejected | tracker[i-1].groups_read[s] = tracker[i-1].groups;
end;

function header_groups(): 0..RANGE_MAX;
begin
  if !writing then
    return 0;
  end;
  return header[current_cb()].groups;
end;

function packet_whole(id: cb_t): boolean;
begin
  for i: 0..PRIOR_SLOTS-1 do
    if i < buffered then
      if buffer[i].id = id then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a good packet may be dropped only once its own codeblock is settled
procedure check_discard(id: packet_id_t);
var i: entry_count_t;
begin
  if id != STRAY then
    if fate[id] = SENT_GOOD & !header[id].rejected then
      i := tracker_index(id);
      if i < ENTRIES then
        assert tracker[i].rejected | tracker[i].prior != WAITING
          "good prior packet of a waiting codeblock discarded";
      else
        assert id < headers_sent & !(pending & id = current_cb())
          "good prior packet of a codeblock not yet in the tracker discarded";
      end;
    end;
  end;
end;

procedure take_entry(cb: cb_t);
var g: group_t;
begin
  tracker[entries].cb := cb;
  tracker[entries].rejected := header[cb].rejected;
  tracker[entries].timed_out := false;
  tracker[entries].released := false;
  tracker[entries].groups_released := 0;
  for s: slice_t do
    tracker[entries].committed[s] := false;
    tracker[entries].groups_read[s] := 0;
  end;
  if header[cb].rejected then
    tracker[entries].prior := NO_PRIOR;
  else
    if header[cb].prior_flag then
      tracker[entries].prior := WAITING;
    else
      tracker[entries].prior := NO_PRIOR;
    end;
    tracker[entries].base := alloc_pointer;
    tracker[entries].groups := header[cb].groups;
    for k: offset_t do
      if k < header[cb].groups then
        g := group_of(alloc_pointer, k);
        assert isundefined(owner[g]) "region allocated twice";
        owner[g] := cb;
      end;
    end;
    alloc_pointer := (alloc_pointer + header[cb].groups) % RING_GROUPS;
    free_groups := free_groups - header[cb].groups;
    writing := true;
    words_sent := 0;
  end;
  entries := entries + 1;
end;

startstate
begin
  headers_sent := 0;
  undefine header;
  pending := false;
  writing := false;
  words_sent := 0;
  undefine owner;
  alloc_pointer := 0;
  free_groups := RING_GROUPS;
  undefine ram;
  for s: slice_t do
    for b: bank_t do
      queue[s][b].count := 0;
      undefine queue[s][b].entry;
      markers[s][b] := 0;
    end;
  end;
  entries := 0;
  undefine tracker;
  next_output := 0;
  next_prior := 0;
  strays_sent := 0;
  for c: cb_t do
    fate[c] := UNSENT;
  end;
  buffered := 0;
  undefine buffer;
end;

-- header beat

ruleset rejected: boolean; prior_flag: boolean; groups: range_t do
  rule "header"
    headers_sent < CODEBLOCKS & !pending & !writing
  ==>
  var cb: cb_t;
  begin
    cb := headers_sent;
    header[cb].rejected := rejected;
    header[cb].prior_flag := prior_flag;
    if rejected then
      undefine header[cb].groups;
    else
      header[cb].groups := groups;
    end;
    headers_sent := headers_sent + 1;
    if room_for(cb) then
      take_entry(cb);
    else
      pending := true;
    end;
  end;
end;

rule "allocate after stall"
  pending & room_for(current_cb())
==>
begin
  pending := false;
  take_entry(current_cb());
end;

-- write words and the end marker

ruleset s: slice_t; b: bank_t; k: offset_t do
  rule "write word"
    writing & words_sent < WORDS_MAX & k < header_groups()
    & queue_has_room(s, b)
  ==>
  var cb: cb_t; i: entry_count_t; g: group_t;
  begin
    cb := current_cb();
    i := tracker_index(cb);
    g := group_of(tracker[i].base, k);
    assert owner[g] = cb "write outside own region";
    push(s, b, WORD, g, cb);
    words_sent := words_sent + 1;
  end;
end;

rule "end marker"
  writing & forall s: slice_t do forall b: bank_t do queue_has_room(s, b) end end
==>
var cb: cb_t;
begin
  cb := current_cb();
  for s: slice_t do
    for b: bank_t do
      push(s, b, MARKER, 0, cb);
    end;
  end;
  writing := false;
  words_sent := 0;
end;

-- bank issue

ruleset s: slice_t; b: bank_t do
  rule "bank issue"
    queue[s][b].count > 0
  ==>
  var head: queue_entry_t;
  begin
    head := queue[s][b].entry[0];
    if head.kind = WORD then
      assert owner[head.group] = head.cb "write reaches a region it does not own";
      if !isundefined(ram[s][b][head.group]) then
        assert ram[s][b][head.group] = head.cb "word holds another codeblock";
      end;
      ram[s][b][head.group] := head.cb;
    else
      assert markers[s][b] < CODEBLOCKS "marker count overflow";
      markers[s][b] := markers[s][b] + 1;
    end;
    pop(s, b);
  end;
end;

-- slice commit

ruleset s: slice_t do
  rule "slice commit"
    forall b: bank_t do markers[s][b] > 0 end
  ==>
  var found: boolean;
  begin
    for b: bank_t do
      markers[s][b] := markers[s][b] - 1;
    end;
    found := false;
    for i: entry_t do
      if !found & i < entries then
        if !tracker[i].rejected & !tracker[i].committed[s] then
          tracker[i].committed[s] := true;
          found := true;
        end;
      end;
    end;
    assert found "commit without an accepted codeblock";
  end;
end;

-- prior stream

-- a packet is buffered whole before use, so it arrives in one step; a
-- packet cut short by a new start bit arrives as a broken one
ruleset good: boolean do
  rule "prior packet"
    next_flagged() < CODEBLOCKS & buffered < PRIOR_SLOTS
  ==>
  var cb: cb_t;
  begin
    cb := next_flagged();
    push_packet(cb, good);
    if good then
      fate[cb] := SENT_GOOD;
    else
      fate[cb] := SENT_BAD;
    end;
    next_prior := cb + 1;
  end;
end;

rule "prior stray packet"
  strays_sent < STRAY_PACKETS & buffered < PRIOR_SLOTS
==>
begin
  push_packet(STRAY, true);
  strays_sent := strays_sent + 1;
end;

rule "prior skip"
  next_flagged() < CODEBLOCKS
==>
begin
  fate[next_flagged()] := SKIPPED;
  next_prior := next_flagged() + 1;
end;

-- prior matching, oldest buffered packet against the waiting codeblock

rule "prior match"
  waiting_index() < ENTRIES & buffered > 0
==>
var w: entry_t; id: packet_id_t;
begin
  w := waiting_index();
  id := buffer[0].id;
  if id = tracker[w].cb then
    if buffer[0].good then
      tracker[w].prior := USED;
    else
      tracker[w].prior := FAILED;
    end;
    pop_packet();
  elsif later_with_prior(id, w) then
    assert fate[tracker[w].cb] != SENT_GOOD
      "codeblock with a good prior packet failed by a later packet";
    tracker[w].prior := FAILED;
  else
    check_discard(id);
    pop_packet();
  end;
end;

rule "prior time-out"
  entries > 0 & waiting_index() = 0
  & forall s: slice_t do tracker[0].committed[s] end
  & !packet_whole(tracker[0].cb)
==>
begin
  tracker[0].prior := FAILED;
  tracker[0].timed_out := true;
end;

-- release and readout

rule "release"
  entries > 0 & !tracker[0].rejected & !tracker[0].released
  & tracker[0].prior != WAITING
  & forall s: slice_t do tracker[0].committed[s] end
==>
begin
  tracker[0].released := true;
  tracker[0].groups_released := 1;
end;

rule "release group"
  entries > 0 & tracker[0].released
  & tracker[0].groups_released < tracker[0].groups
==>
begin
  tracker[0].groups_released := tracker[0].groups_released + 1;
end;

-- a slice reads its first group at its own commit and each later one
-- after the release of the group before it
ruleset s: slice_t; i: entry_t do
  rule "slice read group"
    i < entries & !tracker[i].rejected & tracker[i].committed[s]
    & tracker[i].groups_read[s] < tracker[i].groups
    & slice_turn(s, i)
    & (tracker[i].groups_read[s] = 0 | tracker[i].groups_read[s] <= tracker[i].groups_released)
  ==>
  var cb: cb_t; g: group_t;
  begin
    cb := tracker[i].cb;
    g := group_of(tracker[i].base, tracker[i].groups_read[s]);
    assert owner[g] = cb "readout of a region the codeblock does not own";
    for b: bank_t do
      assert !pending_write(s, b, g) "word read before its last write";
      if !isundefined(ram[s][b][g]) then
        assert ram[s][b][g] = cb "word read with another codeblock's data";
      end;
      undefine ram[s][b][g];
    end;
    tracker[i].groups_read[s] := tracker[i].groups_read[s] + 1;
  end;
end;

-- the packet leaves once every slice has drained every released group
rule "packet out"
  entries > 0
  & (tracker[0].rejected
     | (tracker[0].released & tracker[0].groups_released = tracker[0].groups
        & forall s: slice_t do tracker[0].groups_read[s] = tracker[0].groups end))
==>
var cb: cb_t;
begin
  cb := tracker[0].cb;
  assert cb = next_output "packet out of order";
  if !tracker[0].rejected then
    if header[cb].prior_flag & fate[cb] = SENT_GOOD & tracker[0].prior = FAILED then
      assert tracker[0].timed_out "good prior lost without its own time-out";
    end;
    for k: offset_t do
      if k < tracker[0].groups then
        undefine owner[group_of(tracker[0].base, k)];
      end;
    end;
    free_groups := free_groups + tracker[0].groups;
  end;
  next_output := next_output + 1;
  for i: 0..ENTRIES-2 do
    tracker[i] := tracker[i+1];
  end;
  undefine tracker[ENTRIES-1];
  entries := entries - 1;
end;

-- properties

invariant "region owned by a live codeblock"
  forall g: group_t do
    isundefined(owner[g]) | tracker_index(owner[g]) < ENTRIES
  end;

function owned_groups(): 0..RING_GROUPS;
var n: 0..RING_GROUPS;
begin
  n := 0;
  for g: group_t do
    if !isundefined(owner[g]) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "ring accounting"
  owned_groups() + free_groups = RING_GROUPS;

invariant "idle at the end"
  next_output = CODEBLOCKS ->
    (free_groups = RING_GROUPS
     & forall s: slice_t do forall b: bank_t do
         queue[s][b].count = 0 & markers[s][b] = 0
       end end);

-- every other rule moves the state forward, so the state graph has no
-- cycle and a run that cannot finish ends in a state without a rule
rule "finished"
  next_output = CODEBLOCKS
==>
begin
end;
