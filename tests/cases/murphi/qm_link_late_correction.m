-- Broken QM link: the QM may send a correction after the next head event of its queue.
-- Left out: cell lengths and deficits (the scheduler picks any visible queue), the other ports of the
-- partition (one command a word), reset and restart, and the fixed latencies of the paths.

const
  QUEUES: 3;
  DEPTH: 2;                    -- packets one queue holds at the QM
  WORDS: 2;                    -- command words the QM buffers, so word credits at start
  FIFO_WORDS: 2;               -- command FIFO of the partition
  LANE_SLOTS: 2 * QUEUES;      -- events on the way from the QM to the port

type
  Queue: scalarset(QUEUES);
  Cells: 1..2;
  Kind: enum {HEAD, CORRECTION};

  Event: record
    kind: Kind;
    queue: Queue;
    eop: boolean;              -- head events only
    field: 0..1;               -- cells after the head cell, head events of two-cell packets only
  end;

  Command: record
    queue: Queue;
    eop: boolean;
  end;

  QmQueue: record
    packet: array[1..DEPTH] of Cells;
    count: 0..DEPTH;
    reported: boolean;         -- head packet reported and not yet served to its last cell
    sent: 0..1;                -- cells of the head packet already commanded
  end;

  PortQueue: record
    visible: boolean;
    eop: boolean;
    field: 0..1;
    correction_due: boolean;
  end;

var
  -- QM SIDE
  qm: array[Queue] of QmQueue;
  qm_buffer: array[1..WORDS] of Command;
  qm_count: 0..WORDS;
  credit_return: 0..WORDS;     -- credits on their way back to the block
  correction_late: array[Queue] of boolean;

  -- STATUS PATH
  lane: array[1..LANE_SLOTS] of Event;
  lane_count: 0..LANE_SLOTS;

  -- PORT SIDE
  port: array[Queue] of PortQueue;
  packet_mode: boolean;
  locked: boolean;
  lock_queue: Queue;
  fifo: array[1..FIFO_WORDS] of Command;
  fifo_count: 0..FIFO_WORDS;
  credit: 0..WORDS;

-- QUEUE HELPERS

procedure SendEvent(kind: Kind; queue: Queue; eop: boolean; field: 0..1);
begin
  assert lane_count < LANE_SLOTS "status path overflow";
  lane_count := lane_count + 1;
  lane[lane_count].kind := kind;
  lane[lane_count].queue := queue;
  if kind = HEAD then
    lane[lane_count].eop := eop;
    if !eop then
      lane[lane_count].field := field;
    end;
  end;
end;

procedure PopLane();
begin
  for slot := 1 to LANE_SLOTS - 1 do
    if slot < lane_count then
      lane[slot] := lane[slot + 1];
    end;
  end;
  undefine lane[lane_count];
  lane_count := lane_count - 1;
end;

procedure PopFifo();
begin
  for slot := 1 to FIFO_WORDS - 1 do
    if slot < fifo_count then
      fifo[slot] := fifo[slot + 1];
    end;
  end;
  undefine fifo[fifo_count];
  fifo_count := fifo_count - 1;
end;

procedure PopQmBuffer();
begin
  for slot := 1 to WORDS - 1 do
    if slot < qm_count then
      qm_buffer[slot] := qm_buffer[slot + 1];
    end;
  end;
  undefine qm_buffer[qm_count];
  qm_count := qm_count - 1;
end;

procedure PopPacket(queue: Queue);
begin
  for slot := 1 to DEPTH - 1 do
    if slot < qm[queue].count then
      qm[queue].packet[slot] := qm[queue].packet[slot + 1];
    end;
  end;
  undefine qm[queue].packet[qm[queue].count];
  qm[queue].count := qm[queue].count - 1;
end;

function HeadsHeld(queue: Queue): 0..LANE_SLOTS + 1;
var
  heads: 0..LANE_SLOTS + 1;
begin
  heads := 0;
  if port[queue].visible then
    heads := 1;
  end;
  for slot := 1 to LANE_SLOTS do
    if slot <= lane_count & lane[slot].kind = HEAD & lane[slot].queue = queue then
      heads := heads + 1;
    end;
  end;
  return heads;
end;

-- START

ruleset mode: boolean do
  startstate "reset"
    undefine qm;
    undefine port;
    for queue: Queue do
      qm[queue].count := 0;
      qm[queue].reported := false;
      qm[queue].sent := 0;
      correction_late[queue] := false;
      port[queue].visible := false;
      port[queue].correction_due := false;
    end;
    undefine qm_buffer;
    qm_count := 0;
    credit_return := 0;
    undefine lane;
    lane_count := 0;
    packet_mode := mode;
    locked := false;
    undefine lock_queue;
    undefine fifo;
    fifo_count := 0;
    credit := WORDS;
  end;
end;

-- QM

ruleset queue: Queue; cells: Cells do
  rule "packet arrives"
    qm[queue].count < DEPTH
  ==>
    qm[queue].count := qm[queue].count + 1;
    qm[queue].packet[qm[queue].count] := cells;
  end;
end;

ruleset queue: Queue do
  rule "QM reports head"
    !qm[queue].reported & qm[queue].count > 0
  ==>
    qm[queue].reported := true;
    SendEvent(HEAD, queue, qm[queue].packet[1] = 1, qm[queue].packet[1] - 1);
  end;
end;

rule "QM executes command"
  qm_count > 0
==>
var
  command: Command;
  queue: Queue;
  last: boolean;
begin
  command := qm_buffer[1];
  queue := command.queue;
  PopQmBuffer();
  credit_return := credit_return + 1;

  assert qm[queue].reported "command for a queue without a reported head";
  last := qm[queue].sent + 1 = qm[queue].packet[1];
  assert command.eop = last "command eop does not match the cell";

  if last then
    if qm[queue].packet[1] = 2 then
      correction_late[queue] := true;
    end;
    PopPacket(queue);
    qm[queue].reported := false;
    qm[queue].sent := 0;
  else
    qm[queue].sent := qm[queue].sent + 1;
  end;
end;

ruleset queue: Queue do
  rule "QM sends correction late"
    correction_late[queue]
  ==>
    correction_late[queue] := false;
    SendEvent(CORRECTION, queue, true, 0);
  end;
end;

rule "credit returns"
  credit_return > 0
==>
  credit_return := credit_return - 1;
  credit := credit + 1;
end;

-- PORT

rule "port takes event"
  lane_count > 0
==>
var
  event: Event;
  queue: Queue;
begin
  event := lane[1];
  queue := event.queue;
  PopLane();

  if event.kind = HEAD then
    assert !port[queue].visible "second head of one queue";
    assert !port[queue].correction_due "head event ahead of the correction";
    port[queue].visible := true;
    port[queue].eop := event.eop;
    if !event.eop then
      port[queue].field := event.field;
    end;
  else
    assert port[queue].correction_due "correction that no packet awaits";
    port[queue].correction_due := false;
  end;
end;

ruleset queue: Queue do
  rule "port grants cell"
    port[queue].visible & fifo_count < FIFO_WORDS & (!locked | lock_queue = queue)
  ==>
  var
    last: boolean;
  begin
    last := port[queue].eop | port[queue].field = 0;
    fifo_count := fifo_count + 1;
    fifo[fifo_count].queue := queue;
    fifo[fifo_count].eop := last;

    if last then
      if !port[queue].eop then
        port[queue].correction_due := true;
      end;
      port[queue].visible := false;
      undefine port[queue].eop;
      undefine port[queue].field;
      locked := false;
      undefine lock_queue;
    else
      port[queue].field := port[queue].field - 1;
      if packet_mode then
        locked := true;
        lock_queue := queue;
      end;
    end;
  end;
end;

rule "word leaves FIFO"
  fifo_count > 0 & credit > 0
==>
  credit := credit - 1;
  assert qm_count < WORDS "QM command buffer overflow";
  qm_count := qm_count + 1;
  qm_buffer[qm_count] := fifo[1];
  PopFifo();
end;

-- PROPERTIES

invariant "word credits are conserved"
  credit + qm_count + credit_return = WORDS;

ruleset queue: Queue do
  invariant "one head of a queue at a time"
    HeadsHeld(queue) <= 1;

  invariant "QM and port agree on the head"
    port[queue].visible -> qm[queue].reported;

  liveness "queue not stranded"
    qm[queue].count = 0 | port[queue].visible;
end;
