const
  QUEUE_DEPTH: 2;
  ROWS: 2;
  CODEBLOCKS: 3;
  UPDATES_MAX: 3;
  LLR_MAX: 2;
  SATURATION: 3;

  -- the readout clear follows its read by one cycle. With two, a readout
  -- two cycles later meets the clear on the port.
  CLEAR_DELAY: 1;

type
  row_t: 0..ROWS-1;
  cb_t: 0..CODEBLOCKS-1;
  cb_count_t: 0..CODEBLOCKS;
  llr_t: -LLR_MAX..LLR_MAX;
  value_t: -SATURATION..SATURATION;
  kind_t: enum { RMW, PLAIN, MARKER_ONLY };

  entry_t: record
    kind: kind_t;
    row: row_t;
    llr: llr_t;
    marker: boolean;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    llr: llr_t;
    old: value_t;
  end;

  slot_t: record
    valid: boolean;
    row: row_t;
  end;

  send_t: enum { IDLE, SEND_RMW, SEND_PLAIN, SEND_MARKER };

var
  -- sender at the top
  credits: 0..QUEUE_DEPTH;
  credit_return: array [1..2] of boolean;
  current: cb_count_t;
  updates_sent: 0..UPDATES_MAX;
  plain_sent: boolean;
  read_done: cb_count_t;
  reference: array [row_t] of value_t;

  -- write path into the bank queue
  in_flight: boolean;
  in_entry: entry_t;
  count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;

  -- bank pipeline: issued one and two cycles ago
  stage: array [1..2] of stage_t;
  last_write: slot_t;
  last_value: value_t;
  ram: array [row_t] of value_t;

  -- markers, commits and readout
  markers: cb_count_t;
  next_read: cb_count_t;
  reservation: array [0..2] of slot_t;
  clearing: array [1..CLEAR_DELAY] of slot_t;

function row_of(cb: cb_t): row_t;
begin
  return cb % ROWS;
end;

function saturate(x: -SATURATION-LLR_MAX..SATURATION+LLR_MAX): value_t;
begin
  if x > SATURATION then
    return SATURATION;
  end;
  if x < -SATURATION then
    return -SATURATION;
  end;
  return x;
end;

-- readout use of the port k cycles ahead, as announced
function readout_at(k: 0..2): boolean;
begin
  if reservation[k].valid then
    return true;
  end;
  if k >= CLEAR_DELAY then
    return reservation[k - CLEAR_DELAY].valid;
  end;
  return clearing[k + 1].valid;
end;

-- a codeblock reuses a row once the codeblock before it there is read out
function row_free(): boolean;
begin
  return current < ROWS | current - ROWS < read_done;
end;

startstate
begin
  credits := QUEUE_DEPTH;
  for i: 1..2 do
    credit_return[i] := false;
  end;
  current := 0;
  read_done := 0;
  updates_sent := 0;
  plain_sent := false;
  for r: row_t do
    reference[r] := 0;
    ram[r] := 0;
  end;
  in_flight := false;
  undefine in_entry;
  count := 0;
  undefine queue;
  for i: 1..2 do
    stage[i].valid := false;
    undefine stage[i].kind;
    undefine stage[i].row;
    undefine stage[i].llr;
    undefine stage[i].old;
  end;
  last_write.valid := false;
  undefine last_write.row;
  undefine last_value;
  markers := 0;
  next_read := 0;
  for k: 0..2 do
    reservation[k].valid := false;
    undefine reservation[k].row;
  end;
  for k: 1..CLEAR_DELAY do
    clearing[k].valid := false;
    undefine clearing[k].row;
  end;
end;

ruleset send: send_t; llr: llr_t; with_marker: boolean; announce: boolean do
  rule "cycle"
    -- sender choices that the specification allows
    (send = IDLE -> (llr = 0 & !with_marker))
    & (send = SEND_MARKER -> (llr = 0 & !with_marker))
    & (send != IDLE -> (current < CODEBLOCKS & credits > 0 & row_free()))
    & ((send = SEND_RMW | send = SEND_PLAIN) -> (updates_sent < UPDATES_MAX & !plain_sent & llr != 0))
    & (send = SEND_PLAIN -> (updates_sent = 0 & with_marker))
    -- readout of the oldest committed codeblock, at most every other cycle
    & (announce -> (markers > 0 & next_read < CODEBLOCKS & !reservation[1].valid))
  ==>
  var
    port_uses: 0..4;
    write_value: value_t;
    old: value_t;
    issued: boolean;
    head: entry_t;
    new_stage: stage_t;
    new_write: slot_t;
    new_value: value_t;
  begin
    port_uses := 0;
    new_write.valid := false;
    undefine new_write.row;
    undefine new_value;

    -- announce two cycles ahead
    if announce then
      reservation[2].valid := true;
      reservation[2].row := row_of(next_read);
      markers := markers - 1;
      next_read := next_read + 1;
    end;

    -- readout read
    if reservation[0].valid then
      port_uses := port_uses + 1;
      assert ram[reservation[0].row] = reference[reservation[0].row]
        "readout differs from the sequential reference";
      reference[reservation[0].row] := 0;
      read_done := read_done + 1;
    end;

    -- readout clear
    if clearing[1].valid then
      port_uses := port_uses + 1;
      ram[clearing[1].row] := 0;
      new_write.valid := true;
      new_write.row := clearing[1].row;
      new_value := 0;
    end;

    -- add and write, forwarding the previous cycle's write
    if stage[2].valid then
      port_uses := port_uses + 1;
      if stage[2].kind = PLAIN then
        write_value := saturate(stage[2].llr);
      else
        old := stage[2].old;
        if last_write.valid then
          if last_write.row = stage[2].row then
            old := last_value;
          end;
        end;
        write_value := saturate(old + stage[2].llr);
      end;
      ram[stage[2].row] := write_value;
      new_write.valid := true;
      new_write.row := stage[2].row;
      new_value := write_value;
    end;

    -- queue head issue, in order, waiting for the port and for readout
    issued := false;
    undefine new_stage;
    new_stage.valid := false;
    if count > 0 then
      head := queue[0];
      if head.kind = MARKER_ONLY then
        issued := true;
      elsif head.kind = PLAIN then
        issued := !readout_at(2);
      else
        issued := !stage[2].valid & !readout_at(0) & !readout_at(2);
      end;
      if issued then
        if head.kind != MARKER_ONLY then
          new_stage.valid := true;
          new_stage.kind := head.kind;
          new_stage.row := head.row;
          new_stage.llr := head.llr;
        end;
        if head.kind = RMW then
          port_uses := port_uses + 1;
          new_stage.old := ram[head.row];
        end;
        -- markers count at issue
        if head.marker then
          markers := markers + 1;
        end;
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < count then
            queue[i] := queue[i+1];
          end;
        end;
        undefine queue[count-1];
        count := count - 1;
      end;
    end;

    assert port_uses <= 1 "two accesses on the single port";

    -- entry that arrives from the write path
    if in_flight then
      assert count < QUEUE_DEPTH "bank queue overflow";
      queue[count] := in_entry;
      count := count + 1;
    end;

    -- credits come back two cycles after the issue
    if credit_return[1] then
      credits := credits + 1;
    end;
    credit_return[1] := credit_return[2];
    credit_return[2] := issued;

    -- sender, applying the reference in send order
    in_flight := false;
    undefine in_entry;
    if send != IDLE then
      credits := credits - 1;
      in_flight := true;
      in_entry.row := row_of(current);
      in_entry.llr := llr;
      in_entry.marker := with_marker | send = SEND_MARKER;
      if send = SEND_MARKER then
        in_entry.kind := MARKER_ONLY;
        undefine in_entry.llr;
      elsif send = SEND_PLAIN then
        in_entry.kind := PLAIN;
        reference[row_of(current)] := saturate(llr);
        plain_sent := true;
      else
        in_entry.kind := RMW;
        reference[row_of(current)] := saturate(reference[row_of(current)] + llr);
      end;
      if send = SEND_RMW | send = SEND_PLAIN then
        updates_sent := updates_sent + 1;
      end;
      if in_entry.marker then
        current := current + 1;
        updates_sent := 0;
        plain_sent := false;
      end;
    end;

    -- shift the pipeline and the reservations
    stage[2] := stage[1];
    stage[1] := new_stage;
    if !stage[2].valid then
      undefine stage[2];
      stage[2].valid := false;
    end;
    if !stage[1].valid then
      undefine stage[1];
      stage[1].valid := false;
    end;
    last_write := new_write;
    if new_write.valid then
      last_value := new_value;
    else
      undefine last_value;
    end;
    for k: 1..CLEAR_DELAY do
      if k < CLEAR_DELAY then
        clearing[k] := clearing[k+1];
      end;
    end;
    clearing[CLEAR_DELAY] := reservation[0];
    reservation[0] := reservation[1];
    reservation[1] := reservation[2];
    reservation[2].valid := false;
    undefine reservation[2].row;
  end;
end;

invariant "credits cover the queue"
  credits + count + (in_flight ? 1 : 0)
  + (credit_return[1] ? 1 : 0) + (credit_return[2] ? 1 : 0) = QUEUE_DEPTH;

invariant "cleared after the last readout"
  next_read = CODEBLOCKS & count = 0 & !in_flight
  & !reservation[0].valid & !reservation[1].valid & !clearing[CLEAR_DELAY].valid
  -> forall r: row_t do ram[r] = 0 end;

liveness "every codeblock read out"
  next_read = CODEBLOCKS & !reservation[0].valid & !reservation[1].valid;
