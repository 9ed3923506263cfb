const
  WB_DIST: 2;                  -- write-back stages, 4 in dqs_part
  CLASSES: 2;
  GROUPS: 2;                   -- groups of a class
  HALVES: 2;                   -- queues of a group, one queue macro word
  QUANTUM: 2;                  -- cells, at queue and group level

type
  Class: 0..CLASSES - 1;
  Group: 0..GROUPS - 1;
  Half: 0..HALVES - 1;
  Stage: 0..WB_DIST - 1;
  Deficit: 0..QUANTUM;         -- cells, held within 0 and one quantum
  Head: enum {ONE_CELL, FIRST_CELL, LAST_CELL};   -- eop, field 1 without eop, field 0 without eop

  ClassBits: array[Class] of boolean;
  GroupBits: array[Group] of boolean;
  HalfBits: array[Half] of boolean;

  QueueNode: record
    deficit: Deficit;
    owed: boolean;
    head: Head;
  end;

  GroupNode: record
    active: HalfBits;
    spent: HalfBits;
    pointer: Half;
    deficit: Deficit;
    owed: boolean;
  end;

  ClassNode: record
    active: GroupBits;         -- group active bits
    spent: GroupBits;
    pointer: Group;
  end;

  PortNode: record
    active: ClassBits;         -- class active bits
    spent: ClassBits;
    pointer: Class;
  end;

  Entry: record
    queue_valid: boolean;
    charge_field: boolean;     -- deficit and owed
    head_field: boolean;
    group_valid: boolean;
    whole: boolean;            -- else the active bit of the entry's queue alone
    class: Class;
    group: Group;
    half: Half;
    queue_data: QueueNode;
    group_data: GroupNode;
  end;

  EventKind: enum {HEAD_ONE, HEAD_TWO, CORRECTION};

  Event: record
    kind: EventKind;
    class: Class;
    group: Group;
    half: Half;
  end;

  Choice: record
    valid: boolean;            -- a class is active or a head event waits
    class: Class;
    group: Group;
    hit: boolean;              -- the group is cached, loaded in this cycle or new
    fresh: boolean;            -- a head event's new group
  end;

  Input: enum {NO_EVENT, SEND_HEAD_ONE, SEND_HEAD_TWO, SEND_CORRECTION};
  Port: enum {NOT_OK, OK, PICKED};             -- port_ok, and whether the lane pick takes a ready port
  Operation: enum {NO_OPERATION, CORRECTION_S2, GROUP_LOAD};
  QmQueue: enum {IDLE, ONE_SHOWN, FIRST_SHOWN, LAST_SHOWN, CORRECTION_DUE};

var
  -- NODE MACROS AND WRITE-BACK
  queue_macro: array[Class] of array[Group] of array[Half] of QueueNode;
  group_macro: array[Class] of array[Group] of GroupNode;
  stage: array[Stage] of Entry;

  -- MACRO OUTPUTS OF THE LAST READ
  queue_word: QueueNode;       -- the half in use
  queue_word_class: Class;
  queue_word_group: Group;
  queue_word_half: Half;
  group_word: GroupNode;
  group_word_class: Class;
  group_word_group: Group;

  -- PORT NODE, CLASS NODES AND CACHES
  port_node: PortNode;
  class_node: array[Class] of ClassNode;
  cache_group: array[Class] of Group;
  cache: array[Class] of GroupNode;

  -- GRANT IN S2
  ready_base: boolean;         -- ready if port_ok is set, derived from the rest to speed up the guards
  s2_valid: boolean;
  s2_class: Class;
  s2_group: Group;
  s2_half: Half;
  s2_class_round: boolean;
  s2_group_round: boolean;
  s2_queue_round: boolean;
  s2_prefetch: Group;
  s2_prefetch_valid: boolean;
  s2_fresh: boolean;

  -- CORRECTION OR GROUP LOAD IN ITS S2
  operation: Operation;
  operation_class: Class;
  operation_group: Group;
  operation_half: Half;

  -- EVENT BUFFER
  buffer_valid: boolean;
  buffer: Event;

  -- QM
  qm: array[Class] of array[Group] of array[Half] of QmQueue;
  event_gap: boolean;          -- an event was sent in the last cycle

  -- REFERENCE
  ref_queue: array[Class] of array[Group] of array[Half] of QueueNode;
  ref_group: array[Class] of array[Group] of GroupNode;
  ref_class: array[Class] of ClassNode;
  ref_port: PortNode;

-- ROUND ROBIN

function FirstClass(request: ClassBits; start: Class): Class;
var
  class: Class;
begin
  for offset := 0 to CLASSES - 1 do
    class := (start + offset) % CLASSES;
    if request[class] then
      return class;
    end;
  end;
  return 0;
end;

function FirstGroup(request: GroupBits; start: Group): Group;
var
  group: Group;
begin
  for offset := 0 to GROUPS - 1 do
    group := (start + offset) % GROUPS;
    if request[group] then
      return group;
    end;
  end;
  return 0;
end;

function FirstHalf(request: HalfBits; start: Half): Half;
var
  half: Half;
begin
  for offset := 0 to HALVES - 1 do
    half := (start + offset) % HALVES;
    if request[half] then
      return half;
    end;
  end;
  return 0;
end;

function AnyClass(bits: ClassBits): boolean;
begin
  return exists class: Class do bits[class] endexists;
end;

function AnyGroup(bits: GroupBits): boolean;
begin
  return exists group: Group do bits[group] endexists;
end;

function AnyHalf(bits: HalfBits): boolean;
begin
  return exists half: Half do bits[half] endexists;
end;

function EligibleClasses(active: ClassBits; spent: ClassBits): ClassBits;
var
  bits: ClassBits;
begin
  for class: Class do
    bits[class] := active[class] & !spent[class];
  end;
  return bits;
end;

function EligibleGroups(node: ClassNode): GroupBits;
var
  bits: GroupBits;
begin
  for group: Group do
    bits[group] := node.active[group] & !node.spent[group];
  end;
  return bits;
end;

function EligibleHalves(node: GroupNode): HalfBits;
var
  bits: HalfBits;
begin
  for half: Half do
    bits[half] := node.active[half] & !node.spent[half];
  end;
  return bits;
end;

function ChooseClass(active: ClassBits; spent: ClassBits; pointer: Class): Class;
begin
  if AnyClass(EligibleClasses(active, spent)) then
    return FirstClass(EligibleClasses(active, spent), pointer);
  end;
  return FirstClass(active, pointer);
end;

function ChooseGroup(node: ClassNode): Group;
begin
  if AnyGroup(EligibleGroups(node)) then
    return FirstGroup(EligibleGroups(node), node.pointer);
  end;
  return FirstGroup(node.active, node.pointer);
end;

function ChooseHalf(node: GroupNode): Half;
begin
  if AnyHalf(EligibleHalves(node)) then
    return FirstHalf(EligibleHalves(node), node.pointer);
  end;
  return FirstHalf(node.active, node.pointer);
end;

-- WRITE-BACK ENTRIES

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.queue_valid := false;
  entry.group_valid := false;
end;

procedure OpenQueuePart(var entry: Entry; class: Class; group: Group; half: Half);
begin
  entry.queue_valid := true;
  entry.class := class;
  entry.group := group;
  entry.half := half;
  entry.charge_field := false;
  entry.head_field := false;
end;

procedure ApplyQueue(var node: QueueNode; entry: Entry; class: Class; group: Group; half: Half);
begin
  if entry.queue_valid & entry.class = class & entry.group = group & entry.half = half then
    if entry.charge_field then
      node.deficit := entry.queue_data.deficit;
      node.owed := entry.queue_data.owed;
    end;
    if entry.head_field then
      node.head := entry.queue_data.head;
    end;
  end;
end;

procedure ApplyGroup(var node: GroupNode; entry: Entry; class: Class; group: Group);
begin
  if entry.group_valid & entry.class = class & entry.group = group then
    if entry.whole then
      node := entry.group_data;
    else
      node.active[entry.half] := true;
    end;
  end;
end;

-- BYPASS
-- The macro output was sampled at the last edge, before that edge's write, so the read takes
-- every stage, the one just written included.

function BypassQueue(): QueueNode;
var
  node: QueueNode;
begin
  node := queue_word;
  for older := WB_DIST - 1 to 0 by -1 do
    ApplyQueue(node, stage[older], queue_word_class, queue_word_group, queue_word_half);
  end;
  return node;
end;

function BypassGroup(): GroupNode;
var
  node: GroupNode;
begin
  node := group_word;
  for older := WB_DIST - 1 to 0 by -1 do
    ApplyGroup(node, stage[older], group_word_class, group_word_group);
  end;
  return node;
end;

-- The last stage is already in the macro.
function SettledQueue(class: Class; group: Group; half: Half): QueueNode;
var
  node: QueueNode;
begin
  node := queue_macro[class][group][half];
  for older := WB_DIST - 2 to 0 by -1 do
    ApplyQueue(node, stage[older], class, group, half);
  end;
  return node;
end;

function SettledGroup(class: Class; group: Group): GroupNode;
var
  node: GroupNode;
begin
  node := group_macro[class][group];
  for older := WB_DIST - 2 to 0 by -1 do
    ApplyGroup(node, stage[older], class, group);
  end;
  return node;
end;

function GroupCopy(class: Class; group: Group): GroupNode;
begin
  if cache_group[class] = group then
    return cache[class];
  end;
  return SettledGroup(class, group);
end;

function GroupActive(class: Class; group: Group): boolean;
var
  node: GroupNode;
begin
  node := GroupCopy(class, group);
  return AnyHalf(node.active);
end;

-- S1 VIEW

function HeadDue(): boolean;
begin
  return buffer_valid & buffer.kind != CORRECTION;
end;

function CorrectionDue(): boolean;
begin
  return buffer_valid & buffer.kind = CORRECTION;
end;

function ViewPort(): ClassBits;
var
  bits: ClassBits;
begin
  bits := port_node.active;
  if HeadDue() then
    bits[buffer.class] := true;
  end;
  return bits;
end;

function ViewClass(class: Class): ClassNode;
var
  node: ClassNode;
begin
  node := class_node[class];
  if HeadDue() & buffer.class = class then
    node.active[buffer.group] := true;
  end;
  return node;
end;

function ViewCache(class: Class): GroupNode;
var
  node: GroupNode;
begin
  node := cache[class];
  if HeadDue() & buffer.class = class & buffer.group = cache_group[class] then
    node.active[buffer.half] := true;
  end;
  return node;
end;

function Loading(class: Class; group: Group): boolean;
begin
  return operation = GROUP_LOAD & operation_class = class & operation_group = group;
end;

-- A head event for a group that its class neither holds nor has active leaves that group with the
-- head's queue as its one active queue, so the choice can take the group before a load. As in the
-- RTL, it is taken only outside the second cycle of an operation.
function Fresh(class: Class; group: Group): boolean;
begin
  return HeadDue() & operation = NO_OPERATION & buffer.class = class & buffer.group = group
         & !class_node[class].active[group] & cache_group[class] != group;
end;

function ChoiceNow(): Choice;
var
  choice: Choice;
  view_port: ClassBits;
begin
  view_port := ViewPort();
  choice.valid := AnyClass(view_port);
  choice.class := ChooseClass(view_port, port_node.spent, port_node.pointer);
  choice.group := ChooseGroup(ViewClass(choice.class));
  choice.fresh := Fresh(choice.class, choice.group);
  choice.hit := cache_group[choice.class] = choice.group | Loading(choice.class, choice.group) | choice.fresh;
  return choice;
end;

-- In a load's second cycle the queue choice takes the bypassed macro word, with the queue of the
-- head event that started the load. A new group offers the head's queue alone.
function ChoiceNode(class: Class; group: Group; fresh: boolean): GroupNode;
var
  node: GroupNode;
begin
  if fresh then
    node := cache[class];
    for each: Half do
      node.active[each] := each = buffer.half;
      node.spent[each] := false;
    end;
    return node;
  end;
  if Loading(class, group) then
    node := BypassGroup();
    if HeadDue() then
      node.active[buffer.half] := true;
    end;
    return node;
  end;
  return ViewCache(class);
end;

-- DEFICITS
-- A deficit is held within 0 and one quantum, so a node is spent at 0 and never in debt.

function Charged(deficit: Deficit; refill: boolean): Deficit;
var
  value: 0..2 * QUANTUM;
begin
  value := deficit;
  if refill then
    value := value + QUANTUM;
    if value > QUANTUM then
      value := QUANTUM;
    end;
  end;
  if value > 0 then
    value := value - 1;
  end;
  return value;
end;

function Credited(deficit: Deficit): Deficit;
begin
  if deficit < QUANTUM then
    return deficit + 1;
  end;
  return deficit;
end;

-- REFERENCE SCHEDULER
-- Every grant takes effect in its pick cycle and every event at the end of its arrival cycle.
-- Every grant spends its class.

procedure Charge(var deficit: Deficit; var owed: boolean; var spent: boolean);
begin
  deficit := Charged(deficit, owed);
  spent := deficit = 0;
  owed := spent;
end;

procedure ReferenceGrant(var class: Class; var group: Group; var half: Half);
var
  queue_spent: boolean;
  group_spent: boolean;
  last: boolean;
begin
  if !AnyClass(EligibleClasses(ref_port.active, ref_port.spent)) then
    for each: Class do
      ref_port.spent[each] := false;
    end;
  end;
  class := FirstClass(EligibleClasses(ref_port.active, ref_port.spent), ref_port.pointer);

  if !AnyGroup(EligibleGroups(ref_class[class])) then
    for each: Group do
      ref_class[class].spent[each] := false;
    end;
  end;
  group := FirstGroup(EligibleGroups(ref_class[class]), ref_class[class].pointer);

  if !AnyHalf(EligibleHalves(ref_group[class][group])) then
    for each: Half do
      ref_group[class][group].spent[each] := false;
    end;
  end;
  half := FirstHalf(EligibleHalves(ref_group[class][group]), ref_group[class][group].pointer);

  Charge(ref_queue[class][group][half].deficit, ref_queue[class][group][half].owed, queue_spent);
  Charge(ref_group[class][group].deficit, ref_group[class][group].owed, group_spent);
  last := ref_queue[class][group][half].head != FIRST_CELL;
  if !last then
    ref_queue[class][group][half].head := LAST_CELL;
  end;

  if last then
    ref_group[class][group].active[half] := false;
  end;
  if queue_spent then
    ref_group[class][group].spent[half] := true;
  end;
  if ref_group[class][group].active[half] & !ref_group[class][group].spent[half] then
    ref_group[class][group].pointer := half;
  else
    ref_group[class][group].pointer := (half + 1) % HALVES;
  end;

  ref_class[class].active[group] := AnyHalf(ref_group[class][group].active);
  if group_spent then
    ref_class[class].spent[group] := true;
  end;
  if ref_class[class].active[group] & !ref_class[class].spent[group] then
    ref_class[class].pointer := group;
  else
    ref_class[class].pointer := (group + 1) % GROUPS;
  end;

  ref_port.active[class] := AnyGroup(ref_class[class].active);
  ref_port.spent[class] := true;
  ref_port.pointer := (class + 1) % CLASSES;
end;

procedure ReferenceEvent(input: Input; class: Class; group: Group; half: Half);
begin
  switch input
    case SEND_HEAD_ONE, SEND_HEAD_TWO:
      if input = SEND_HEAD_ONE then
        ref_queue[class][group][half].head := ONE_CELL;
      else
        ref_queue[class][group][half].head := FIRST_CELL;
      end;
      ref_group[class][group].active[half] := true;
      ref_class[class].active[group] := true;
      ref_port.active[class] := true;
    case SEND_CORRECTION:
      ref_queue[class][group][half].deficit := Credited(ref_queue[class][group][half].deficit);
      ref_group[class][group].deficit := Credited(ref_group[class][group].deficit);
  end;
end;

-- GRANT S2

procedure GrantS2(var made: Entry; var ended: boolean);
var
  node: QueueNode;
  current: GroupNode;
  last: boolean;
  queue_refill: boolean;
  group_refill: boolean;
  queue_value: Deficit;
  group_value: Deficit;
  queue_spent: boolean;
  group_spent: boolean;
  granted: GroupNode;
  next_class: ClassNode;
  stays: boolean;
  fetched: GroupNode;
  queue_round: boolean;
begin
  assert (cache_group[s2_class] = s2_group | s2_fresh) & queue_word_class = s2_class & queue_word_group = s2_group
         & queue_word_half = s2_half "S2 without its group in the cache";
  node := BypassQueue();
  assert node = SettledQueue(s2_class, s2_group, s2_half) "S2 read differs from the settled queue node";

  -- A new group was read in S1 and comes from the macro, where its round is judged.
  if s2_fresh then
    assert group_word_class = s2_class & group_word_group = s2_group "S1 read of another group than the new one";
    current := BypassGroup();
    assert current = SettledGroup(s2_class, s2_group) "new group differs from the settled node";
    queue_round := !AnyHalf(EligibleHalves(current));
  else
    current := cache[s2_class];
    queue_round := s2_queue_round;
  end;

  -- command
  last := node.head != FIRST_CELL;
  ended := last;
  switch qm[s2_class][s2_group][s2_half]
    case ONE_SHOWN:
      assert last "command without eop on a one-cell packet";
      qm[s2_class][s2_group][s2_half] := IDLE;
    case FIRST_SHOWN:
      assert !last "command with eop on the first cell";
      qm[s2_class][s2_group][s2_half] := LAST_SHOWN;
    case LAST_SHOWN:
      assert last "command without eop on the last cell";
      qm[s2_class][s2_group][s2_half] := CORRECTION_DUE;
  else
    error "grant for a queue without a visible head";
  end;

  -- charges
  queue_refill := node.owed & !(current.spent[s2_half] & !queue_round);
  group_refill := current.owed & !(class_node[s2_class].spent[s2_group] & !s2_group_round);
  queue_value := Charged(node.deficit, queue_refill);
  group_value := Charged(current.deficit, group_refill);
  queue_spent := queue_value = 0;
  group_spent := group_value = 0;

  -- queue node
  OpenQueuePart(made, s2_class, s2_group, s2_half);
  made.charge_field := true;
  made.queue_data.deficit := queue_value;
  made.queue_data.owed := queue_spent | (node.owed & !queue_refill);
  if !last then
    made.head_field := true;
    made.queue_data.head := LAST_CELL;
  end;

  -- group node, written through
  granted := current;
  if last then
    granted.active[s2_half] := false;
  end;
  if queue_round then
    for each: Half do
      granted.spent[each] := false;
    end;
  end;
  if queue_spent then
    granted.spent[s2_half] := true;
  end;
  if granted.active[s2_half] & !granted.spent[s2_half] then
    granted.pointer := s2_half;
  else
    granted.pointer := (s2_half + 1) % HALVES;
  end;
  granted.deficit := group_value;
  granted.owed := group_spent | (current.owed & !group_refill);
  made.group_valid := true;
  made.whole := true;
  made.group_data := granted;

  -- class node
  next_class := class_node[s2_class];
  if s2_group_round then
    for each: Group do
      next_class.spent[each] := false;
    end;
  end;
  next_class.active[s2_group] := AnyHalf(granted.active);
  if group_spent then
    next_class.spent[s2_group] := true;
  end;
  stays := next_class.active[s2_group] & !next_class.spent[s2_group];
  if stays then
    next_class.pointer := s2_group;
  else
    next_class.pointer := (s2_group + 1) % GROUPS;
  end;
  class_node[s2_class] := next_class;

  -- port node
  if s2_class_round then
    for each: Class do
      port_node.spent[each] := false;
    end;
  end;
  port_node.active[s2_class] := AnyGroup(next_class.active);
  port_node.spent[s2_class] := true;
  port_node.pointer := (s2_class + 1) % CLASSES;

  -- cache swap
  -- A new group that does not stay leaves the cache to the group that the class held while another
  -- group of the class is active, and else stays cached.
  if !stays & s2_prefetch_valid & s2_fresh then
    assert cache_group[s2_class] = s2_prefetch "new group's class holds another group than at its choice";
  elsif !stays & s2_prefetch_valid then
    assert group_word_class = s2_class & group_word_group = s2_prefetch "prefetch read of another group";
    fetched := BypassGroup();
    assert fetched = SettledGroup(s2_class, s2_prefetch) "prefetched group differs from the settled node";
    cache_group[s2_class] := s2_prefetch;
    cache[s2_class] := fetched;
  else
    cache_group[s2_class] := s2_group;
    cache[s2_class] := granted;
  end;
end;

-- CORRECTION, GROUP LOAD AND HEAD EVENT

procedure CorrectionS2(var made: Entry);
var
  node: QueueNode;
  settled: QueueNode;
  fetched: GroupNode;
begin
  assert queue_word_class = operation_class & queue_word_group = operation_group & queue_word_half = operation_half
         & group_word_class = operation_class & group_word_group = operation_group "correction read of another word";
  node := BypassQueue();
  settled := SettledQueue(operation_class, operation_group, operation_half);
  assert node.deficit = settled.deficit & node.owed = settled.owed "correction read differs from the settled queue node";
  OpenQueuePart(made, operation_class, operation_group, operation_half);
  made.charge_field := true;
  made.queue_data.deficit := Credited(node.deficit);
  made.queue_data.owed := node.owed;

  fetched := BypassGroup();
  assert fetched = SettledGroup(operation_class, operation_group) "correction read differs from the settled group node";
  fetched.deficit := Credited(fetched.deficit);
  made.group_valid := true;
  made.whole := true;
  made.group_data := fetched;
  if cache_group[operation_class] = operation_group then
    cache[operation_class].deficit := fetched.deficit;
  end;
end;

procedure LoadS2(taken: boolean);
var
  fetched: GroupNode;
begin
  assert group_word_class = operation_class & group_word_group = operation_group "load read of another group";
  fetched := BypassGroup();
  assert fetched = SettledGroup(operation_class, operation_group) "loaded group differs from the settled node";
  if taken then
    cache_group[operation_class] := operation_group;
    cache[operation_class] := fetched;
  end;
end;

procedure HeadEvent(var made: Entry);
begin
  assert operation != GROUP_LOAD | (operation_class = buffer.class & operation_group = buffer.group)
    "head event applied with the load of another group";
  OpenQueuePart(made, buffer.class, buffer.group, buffer.half);
  made.head_field := true;
  if buffer.kind = HEAD_ONE then
    made.queue_data.head := ONE_CELL;
  else
    made.queue_data.head := FIRST_CELL;
  end;
  made.group_valid := true;
  made.whole := false;

  if cache_group[buffer.class] = buffer.group then
    cache[buffer.class].active[buffer.half] := true;
  end;
  class_node[buffer.class].active[buffer.group] := true;
  port_node.active[buffer.class] := true;
end;

procedure TakeSlot(var taken: boolean);
begin
  assert !taken "write slot taken twice";
  taken := true;
end;

-- CLOCK EDGE

procedure Edge(made: Entry);
var
  written: Entry;
begin
  written := stage[WB_DIST - 2];
  if written.queue_valid then
    ApplyQueue(queue_macro[written.class][written.group][written.half], written, written.class, written.group,
               written.half);
  end;
  if written.group_valid then
    ApplyGroup(group_macro[written.class][written.group], written, written.class, written.group);
  end;
  for older := WB_DIST - 1 to 1 by -1 do
    stage[older] := stage[older - 1];
  end;
  stage[0] := made;
end;

-- IDLE FIELDS
-- The head fields of a queue without a packet are never read, and the last stage is read only by
-- the bypass of a read of its own word made in the last cycle, so they are left undefined. A read
-- of one would stop the verifier.

function Shown(class: Class; group: Group; half: Half): boolean;
begin
  return qm[class][group][half] = ONE_SHOWN | qm[class][group][half] = FIRST_SHOWN
         | qm[class][group][half] = LAST_SHOWN;
end;

procedure DropHead(class: Class; group: Group; half: Half);
begin
  undefine queue_macro[class][group][half].head;
  undefine ref_queue[class][group][half].head;
  for older: Stage do
    if stage[older].queue_valid & stage[older].class = class & stage[older].group = group
       & stage[older].half = half & stage[older].head_field then
      undefine stage[older].queue_data.head;
    end;
  end;
end;

procedure DropLastStage(queue_read: boolean; group_read: boolean);
var
  last: Entry;
begin
  last := stage[WB_DIST - 1];
  if last.queue_valid & !(queue_read & queue_word_class = last.class & queue_word_group = last.group
                          & queue_word_half = last.half) then
    last.queue_valid := false;
    undefine last.charge_field;
    undefine last.head_field;
    undefine last.queue_data;
  end;
  if last.group_valid & !(group_read & group_word_class = last.class & group_word_group = last.group) then
    last.group_valid := false;
    undefine last.whole;
    undefine last.group_data;
  end;
  if !last.queue_valid & !last.group_valid then
    ClearEntry(last);
  end;
  stage[WB_DIST - 1] := last;
end;

-- CYCLE

-- Queues that get packets: one queue of class 0, and one queue in each group of class 1. The
-- others stay empty, to bound the state space.
function Fed(class: Class; group: Group; half: Half): boolean;
begin
  return half = 0 & (class = 1 | group = 0);
end;

-- The QM sends a port at most one event in two cycles.
function InputAllowed(input: Input; class: Class; group: Group; half: Half): boolean;
begin
  switch input
    case NO_EVENT:
      return true;
    case SEND_HEAD_ONE, SEND_HEAD_TWO:
      return !event_gap & qm[class][group][half] = IDLE & Fed(class, group, half);
    case SEND_CORRECTION:
      return !event_gap & qm[class][group][half] = CORRECTION_DUE;
  end;
end;

procedure Cycle(input: Input; class: Class; group: Group; half: Half; port: Port);
var
  made: Entry;
  taken: boolean;
  ready: boolean;
  view_port: ClassBits;
  views: array[Class] of ClassNode;
  choice_class: Class;
  class_round: boolean;
  view_class: ClassNode;
  choice_group: Group;
  group_round: boolean;
  choice_fresh: boolean;
  choice_hit: boolean;
  choice_node: GroupNode;
  choice_half: Half;
  group_choice: array[Class] of Group;
  changing: ClassBits;
  load_classes: ClassBits;
  load_class: Class;
  load_held: boolean;
  load_dropped: boolean;
  dropped_class: Class;
  next: Choice;
  other_groups: GroupBits;
  candidates: GroupBits;
  head_due: boolean;
  correction_due: boolean;
  head_arriving: boolean;
  slot_free: boolean;
  head_waits: boolean;
  read_free: boolean;
  correction_now: boolean;
  correction_read: boolean;
  load_read: boolean;
  event_apply: boolean;
  ended: boolean;
  ended_class: Class;
  ended_group: Group;
  ended_half: Half;
  reference_class: Class;
  reference_group: Group;
  reference_half: Half;
  read_queue: QueueNode;
  read_group: GroupNode;
  queue_read: boolean;
  group_read: boolean;
begin
  ClearEntry(made);
  taken := false;

  -- S1 choice
  ready := port != NOT_OK & ready_base;
  view_port := ViewPort();
  for each: Class do
    views[each] := ViewClass(each);
    group_choice[each] := ChooseGroup(views[each]);
  end;
  choice_class := ChooseClass(view_port, port_node.spent, port_node.pointer);
  class_round := !AnyClass(EligibleClasses(view_port, port_node.spent));
  view_class := views[choice_class];
  choice_group := group_choice[choice_class];
  choice_fresh := Fresh(choice_class, choice_group);
  choice_hit := cache_group[choice_class] = choice_group | Loading(choice_class, choice_group) | choice_fresh;
  group_round := !AnyGroup(EligibleGroups(view_class));
  for each: Group do
    other_groups[each] := view_class.active[each] & each != choice_group;
    candidates[each] := other_groups[each] & (group_round | !view_class.spent[each]);
  end;
  if !AnyGroup(candidates) then
    candidates := other_groups;
  end;

  -- loads ahead of need, in any class but the one that S2 or a taken load is changing
  -- A class whose load is dropped chooses another group, and it may load that group in the
  -- dropped load's second cycle.
  for each: Class do
    changing[each] := (s2_valid & s2_class = each) | Loading(each, group_choice[each]);
    load_classes[each] := AnyGroup(views[each].active) & group_choice[each] != cache_group[each] & !changing[each];
  end;
  if load_classes[choice_class] then
    load_class := choice_class;
  else
    load_class := FirstClass(load_classes, 0);
  end;
  load_held := cache_group[load_class] = group_choice[load_class] | Loading(load_class, group_choice[load_class]);

  -- event slots and read port
  head_due := HeadDue();
  correction_due := CorrectionDue();
  head_arriving := input = SEND_HEAD_ONE | input = SEND_HEAD_TWO;
  slot_free := !s2_valid & operation = NO_OPERATION;
  head_waits := head_due & !slot_free & operation != GROUP_LOAD;
  read_free := !ready;
  correction_now := read_free & input = SEND_CORRECTION;
  correction_read := read_free & correction_due;
  load_read := read_free & !correction_now & !correction_due & (head_arriving | head_waits | AnyClass(load_classes));
  event_apply := head_due & (slot_free | operation = GROUP_LOAD);

  -- Only an S2 can delay a head event, and an S2 never follows an S2.
  assert !(head_due & !event_apply & !s2_valid) "head event later than its fixed time";
  assert !(correction_due & !correction_read) "correction later than its fixed time";
  assert !(correction_now & correction_read) "read port taken twice";

  -- second cycles
  ended := false;
  if s2_valid then
    TakeSlot(taken);
    GrantS2(made, ended);
    ended_class := s2_class;
    ended_group := s2_group;
    ended_half := s2_half;
  end;
  if operation = CORRECTION_S2 then
    TakeSlot(taken);
    CorrectionS2(made);
  end;
  load_dropped := false;
  if operation = GROUP_LOAD then
    load_dropped := group_choice[operation_class] != operation_group;
    dropped_class := operation_class;
    LoadS2(group_choice[operation_class] = operation_group);
  end;
  if event_apply then
    TakeSlot(taken);
    HeadEvent(made);
  end;

  -- S1
  undefine read_queue;
  undefine read_group;
  queue_read := false;
  group_read := false;
  s2_valid := port = PICKED;
  undefine s2_class;
  undefine s2_group;
  undefine s2_half;
  undefine s2_class_round;
  undefine s2_group_round;
  undefine s2_queue_round;
  undefine s2_prefetch;
  undefine s2_prefetch_valid;
  undefine s2_fresh;
  if port = PICKED then
    choice_node := ChoiceNode(choice_class, choice_group, choice_fresh);
    choice_half := ChooseHalf(choice_node);
    assert AnyHalf(choice_node.active) "no active queue in the chosen group";
    assert view_port = ref_port.active & (forall each: Class do views[each].active = ref_class[each].active endforall)
           & choice_node.active = ref_group[choice_class][choice_group].active
      "choice does not see exactly the events before its cycle";
    ReferenceGrant(reference_class, reference_group, reference_half);
    assert choice_class = reference_class & choice_group = reference_group & choice_half = reference_half
      "choice differs from the reference scheduler";
    s2_class := choice_class;
    s2_group := choice_group;
    s2_half := choice_half;
    s2_class_round := class_round;
    s2_group_round := group_round;
    s2_queue_round := !AnyHalf(EligibleHalves(choice_node));
    s2_fresh := choice_fresh;
    s2_prefetch_valid := AnyGroup(other_groups);
    if choice_fresh then
      s2_prefetch := cache_group[choice_class];
      group_read := true;
      group_word_class := choice_class;
      group_word_group := choice_group;
      read_group := group_macro[choice_class][choice_group];
    elsif s2_prefetch_valid then
      s2_prefetch := FirstGroup(candidates, (choice_group + 1) % GROUPS);
      group_read := true;
      group_word_class := choice_class;
      group_word_group := s2_prefetch;
      read_group := group_macro[choice_class][s2_prefetch];
    end;
    queue_read := true;
    queue_word_class := choice_class;
    queue_word_group := choice_group;
    queue_word_half := choice_half;
    read_queue := queue_macro[choice_class][choice_group][choice_half];
  end;

  -- reads of a correction or group load
  operation := NO_OPERATION;
  undefine operation_class;
  undefine operation_group;
  undefine operation_half;
  if correction_now | correction_read then
    operation := CORRECTION_S2;
    if correction_now then
      operation_class := class;
      operation_group := group;
      operation_half := half;
    else
      operation_class := buffer.class;
      operation_group := buffer.group;
      operation_half := buffer.half;
    end;
    queue_read := true;
    queue_word_class := operation_class;
    queue_word_group := operation_group;
    queue_word_half := operation_half;
    read_queue := queue_macro[operation_class][operation_group][operation_half];
    group_read := true;
    group_word_class := operation_class;
    group_word_group := operation_group;
    read_group := group_macro[operation_class][operation_group];
  elsif ready & port != PICKED & choice_fresh then
    -- the S1 read of a new group that no pick takes serves as its load
    operation := GROUP_LOAD;
    operation_class := choice_class;
    operation_group := choice_group;
    group_read := true;
    group_word_class := operation_class;
    group_word_group := operation_group;
    read_group := group_macro[operation_class][operation_group];
  elsif load_read then
    assert port != PICKED "read port taken twice";
    operation := GROUP_LOAD;
    if head_arriving then
      operation_class := class;
      operation_group := group;
    elsif head_waits then
      operation_class := buffer.class;
      operation_group := buffer.group;
    else
      assert !load_held "load ahead of need of a group that its class holds";
      operation_class := load_class;
      operation_group := group_choice[load_class];
    end;
    group_read := true;
    group_word_class := operation_class;
    group_word_group := operation_group;
    read_group := group_macro[operation_class][operation_group];
  end;
  queue_word := read_queue;
  group_word := read_group;
  if !queue_read then
    undefine queue_word_class;
    undefine queue_word_group;
    undefine queue_word_half;
  end;
  if !group_read then
    undefine group_word_class;
    undefine group_word_group;
  end;

  -- event buffer
  if event_apply | correction_read then
    buffer_valid := false;
    undefine buffer;
  end;
  if input != NO_EVENT then
    ReferenceEvent(input, class, group, half);
    switch input
      case SEND_HEAD_ONE:
        qm[class][group][half] := ONE_SHOWN;
      case SEND_HEAD_TWO:
        qm[class][group][half] := FIRST_SHOWN;
      case SEND_CORRECTION:
        qm[class][group][half] := IDLE;
    end;
    if !correction_now then
      assert !buffer_valid "event buffer overflow";
      buffer_valid := true;
      buffer.class := class;
      buffer.group := group;
      buffer.half := half;
      switch input
        case SEND_HEAD_ONE:
          buffer.kind := HEAD_ONE;
        case SEND_HEAD_TWO:
          buffer.kind := HEAD_TWO;
        case SEND_CORRECTION:
          buffer.kind := CORRECTION;
      end;
    end;
  end;
  event_gap := input != NO_EVENT;

  Edge(made);
  if ended then
    DropHead(ended_class, ended_group, ended_half);
  end;
  DropLastStage(queue_read, group_read);

  -- loads in time for the next choice
  next := ChoiceNow();
  -- Broken: a port is not ready while its choice needs a new round of groups.
  ready_base := !s2_valid & next.valid & next.hit & !CorrectionDue() & AnyGroup(EligibleGroups(ViewClass(next.class)));
  if read_free & (head_arriving | head_waits) & next.valid & next.class = buffer.class
     & next.group = buffer.group then
    assert next.hit "head event without its group at the choice";
  end;
  if load_dropped & read_free & !correction_now & !correction_read & !head_arriving & next.valid then
    if next.class = dropped_class then
      assert next.hit "choice misses its group after a dropped load";
    end;
  end;
  if read_free & !correction_now & !correction_read & !load_read & next.valid then
    assert next.hit "choice misses its group after a free read cycle";
  end;
  if ready & choice_hit & port != PICKED & next.valid then
    assert next.hit "choice misses its group after an unpicked ready cycle";
  end;
end;

-- START

startstate "walker done"
  for class: Class do
    for group: Group do
      for half: Half do
        queue_macro[class][group][half].deficit := 0;
        queue_macro[class][group][half].owed := false;
        undefine queue_macro[class][group][half].head;
        group_macro[class][group].active[half] := false;
        group_macro[class][group].spent[half] := false;
        qm[class][group][half] := IDLE;
      end;
      group_macro[class][group].pointer := 0;
      group_macro[class][group].deficit := 0;
      group_macro[class][group].owed := false;
      class_node[class].active[group] := false;
      class_node[class].spent[group] := false;
    end;
    class_node[class].pointer := 0;
    cache_group[class] := 0;
    cache[class] := group_macro[class][0];
    port_node.active[class] := false;
    port_node.spent[class] := false;
  end;
  port_node.pointer := 0;
  for older: Stage do
    ClearEntry(stage[older]);
  end;

  undefine queue_word;
  undefine queue_word_class;
  undefine queue_word_group;
  undefine queue_word_half;
  undefine group_word;
  undefine group_word_class;
  undefine group_word_group;
  s2_valid := false;
  undefine s2_class;
  undefine s2_group;
  undefine s2_half;
  undefine s2_class_round;
  undefine s2_group_round;
  undefine s2_queue_round;
  undefine s2_prefetch;
  undefine s2_prefetch_valid;
  undefine s2_fresh;
  operation := NO_OPERATION;
  undefine operation_class;
  undefine operation_group;
  undefine operation_half;
  buffer_valid := false;
  undefine buffer;
  event_gap := false;

  ref_queue := queue_macro;
  ref_group := group_macro;
  ref_class := class_node;
  ref_port := port_node;
  ready_base := false;
end;

ruleset port: Port do
  rule "cycle"
    port != PICKED | ready_base
  ==>
    Cycle(NO_EVENT, 0, 0, 0, port);
  end;
end;

ruleset input: Input; class: Class; group: Group; half: Half; port: Port do
  rule "cycle with an event"
    !event_gap & input != NO_EVENT & (port != PICKED | ready_base) & InputAllowed(input, class, group, half)
  ==>
    Cycle(input, class, group, half, port);
  end;
end;

-- PROPERTIES

ruleset class: Class do
  invariant "class bit follows the groups"
    port_node.active[class] = AnyGroup(class_node[class].active);
end;

ruleset class: Class; group: Group do
  invariant "group bit follows the group node"
    class_node[class].active[group] = GroupActive(class, group);
end;

function CacheWrittenThrough(class: Class): boolean;
var
  node: GroupNode;
begin
  node := SettledGroup(class, cache_group[class]);
  return node = cache[class];
end;

ruleset class: Class do
  invariant "cached group equals its macro word"
    CacheWrittenThrough(class);
end;

function NodesEqualReference(): boolean;
var
  queue_node: QueueNode;
begin
  for class: Class do
    for group: Group do
      if GroupCopy(class, group) != ref_group[class][group] then
        return false;
      end;
      for half: Half do
        queue_node := SettledQueue(class, group, half);
        if queue_node.deficit != ref_queue[class][group][half].deficit
           | queue_node.owed != ref_queue[class][group][half].owed
           | (Shown(class, group, half) & queue_node.head != ref_queue[class][group][half].head) then
          return false;
        end;
      end;
    end;
  end;
  return class_node = ref_class & port_node = ref_port;
end;

-- With no operation under way and no event waiting, every node must equal the reference.
invariant "settled nodes equal the reference"
  (!s2_valid & operation = NO_OPERATION & !buffer_valid) -> NodesEqualReference();

liveness "port with work gets a grant"
  !AnyClass(port_node.active) | s2_valid;
