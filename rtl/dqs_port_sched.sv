// Scheduler of one port: node state, grant loop, events, node memories and walker.
module dqs_port_sched
  import dqs_pkg::*;
#(
  parameter int WB_DIST = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           event_valid,
  input  logic [17:0]                    event_data,      // queue 7:0, correction, eop, field
  input  logic                           port_ok,
  input  logic [CLASSES-1:0]             pause,
  input  logic                           packet_mode,
  output logic                           ready,
  input  logic                           picked,
  input  logic [15:0][QUANTUM_WIDTH-1:0] queue_units,   // quanta in 64-byte units, at least 16
  input  logic [CLASSES-1:0][QUANTUM_WIDTH-1:0] class_quanta,
  input  logic [CLASSES-1:0][QUANTUM_WIDTH-1:0] group_quanta,
  output logic                           command_valid,
  output logic [7:0]                     command_queue,
  output logic [FIELD_WIDTH-1:0]         command_length,
  output logic                           command_eop,
  input  logic                           profile_request,
  input  logic [7:0]                     profile_queue,
  input  logic [3:0]                     profile_value,
  output logic                           profile_done,
  input  logic                           node_request,
  input  logic                           node_memory,     // 1 for the group nodes
  input  logic [6:0]                     node_word,
  output logic                           node_done,
  output logic [63:0]                    node_data,
  output logic                           walk_done
);

  typedef struct packed {
    logic [DEFICIT_WIDTH-1:0] deficit;
    logic                     owed;
    logic [GROUPS-1:0]        group_active;
    logic [GROUPS-1:0]        group_spent;
    logic [1:0]               group_pointer;
    logic [1:0]               cache_group;
    group_node_t              cache_node;
  } class_state_t;

  // DEFICIT ARITHMETIC
  function automatic logic [DEFICIT_WIDTH-1:0] quantum_bytes(input logic [QUANTUM_WIDTH-1:0] quantum);
    quantum_bytes = {4'd0, quantum < QUANTUM_WIDTH'(QUANTUM_MIN) ? QUANTUM_WIDTH'(QUANTUM_MIN) : quantum, 6'd0};
  endfunction

  function automatic logic negative(input logic [DEFICIT_WIDTH-1:0] deficit);
    negative = deficit[DEFICIT_WIDTH-1];
  endfunction

  // STATE
  logic [CLASSES-1:0]             class_active;
  logic [CLASSES-1:0]             class_spent;
  logic [2:0]                     class_pointer;
  logic                           lock_valid;
  logic [7:0]                     lock_queue;
  class_state_t [CLASSES-1:0]     classes;

  logic                           s2_valid;
  logic [2:0]                     s2_class;
  logic [1:0]                     s2_group;
  logic [2:0]                     s2_queue;
  logic                           s2_class_round;
  logic                           s2_group_round;
  logic                           s2_queue_round;
  logic [1:0]                     s2_prefetch;
  logic                           s2_prefetch_valid;
  logic                           s2_prefetch_eligible;
  logic                           s2_group_owes;
  logic                           s2_fresh;

  logic                           aux_correction;
  logic                           aux_fill;
  logic                           aux_node;
  logic [7:0]                     aux_queue;
  logic [FIELD_WIDTH-1:0]         aux_credit;

  logic [6:0]                     walk_count;

  // EVENT BUFFER
  logic        slot_free;
  logic        head_valid;
  logic [17:0] head_event;
  logic        push;
  logic        pop;
  logic [7:0]  head_queue;
  logic        head_correction;
  logic        head_eop;
  logic [7:0]  head_field;
  logic [CLASSES-1:0] head_classes;
  logic [GROUPS-1:0]  head_groups;
  logic [QUEUES-1:0]  head_queues;

  dqs_event_buffer u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_event   (event_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_event   (head_event),
    .head_classes (head_classes),
    .head_groups  (head_groups),
    .head_queues  (head_queues)
  );

  assign {head_queue, head_correction, head_eop, head_field} = head_event;

  // SELECTED CLASS
  // A grant's S2, a correction, a load, a node read and an event never share a cycle, except a load and the head event that started it, which address one class. One copy of the class they address therefore serves them all.
  logic [2:0]   aux_class;
  logic [2:0]   event_class;
  logic [2:0]   selected_class;
  class_state_t selected;

  assign aux_class = aux_node ? node_word[4:2] : aux_queue[7:5];
  assign event_class = head_queue[7:5];
  assign selected_class = s2_valid ? s2_class : aux_correction || aux_fill || aux_node ? aux_class : event_class;

  always_comb begin
    selected = '0;
    for (int index = 0; index < CLASSES; index++)
      if (selected_class == 3'(index))
        selected |= classes[index];
  end

  // S1 VIEW
  // The choice takes the active bits of a head event in the buffer, which is applied in the same cycle or, behind an S2, in the next.
  logic                          head_due;
  logic [CLASSES-1:0]            class_seen;
  class_state_t [CLASSES-1:0]    class_view;

  assign head_due = head_valid && !head_correction;

  always_comb begin
    class_seen = class_active | head_classes;
    class_view = classes;
    for (int index = 0; index < CLASSES; index++)
      if (head_classes[index]) begin
        class_view[index].group_active = classes[index].group_active | head_groups;
        if (classes[index].cache_group == head_queue[4:3])
          class_view[index].cache_node.active = classes[index].cache_node.active | head_queues;
      end
  end

  // HEAD AT A NEW GROUP
  // A head for a group that its class neither holds nor has active leaves that group with the head's queue as its one active queue, so the choice can take the group before its load. S1 then reads the group in place of the prefetch, and S2 takes the node from the macro. Outside an S2 and the second cycle of an operation the selected class is the head's.
  logic head_fresh;

  assign head_fresh = head_due && !aux_correction && !aux_fill && !aux_node && (selected.group_active & head_groups) == '0 && selected.cache_group != head_queue[4:3];

  // S1 CHOICE
  logic [CLASSES-1:0]            waiting_classes;
  logic [CLASSES-1:0]            eligible_classes;
  logic                          class_round;
  logic [2:0]                    class_choice;
  logic [CLASSES-1:0][1:0]       group_choice;
  logic [CLASSES-1:0]            group_round;
  logic [CLASSES-1:0][1:0]       cache_groups;
  logic [CLASSES-1:0]            load_wanted;

  assign waiting_classes = class_seen & ~pause;
  assign eligible_classes = waiting_classes & ~class_spent;
  assign class_round = eligible_classes == '0;
  assign class_choice = round_robin(class_round ? waiting_classes : eligible_classes, class_pointer);

  // group choice of every class
  always_comb
    for (int index = 0; index < CLASSES; index++) begin
      logic [GROUPS-1:0] eligible;
      eligible = class_view[index].group_active & ~class_view[index].group_spent;
      group_round[index] = eligible == '0;
      group_choice[index] = 2'(round_robin({4'd0, group_round[index] ? class_view[index].group_active : eligible}, {1'b0, class_view[index].group_pointer}));
      cache_groups[index] = class_view[index].cache_group;
      load_wanted[index] = class_view[index].group_active != '0 && group_choice[index] != class_view[index].cache_group;
    end

  logic [2:0]        choice_class;
  logic [1:0]        choice_group;
  logic [2:0]        choice_queue;
  logic              choice_hit;
  logic              choice_loaded;
  logic              choice_fresh;
  logic              has_choice;
  class_state_t      chosen;
  logic [QUEUES-1:0] choice_active;
  logic [QUEUES-1:0] choice_spent;
  logic [2:0]        choice_pointer;
  group_node_t       group_word;
  logic [GROUPS-1:0] group_candidates;
  logic [GROUPS-1:0] other_groups;
  logic [1:0]        prefetch_group;
  logic [QUEUES-1:0] eligible_queues;
  logic              queue_round;

  assign choice_class = lock_valid ? lock_queue[7:5] : class_choice;
  assign choice_group = lock_valid ? lock_queue[4:3] : group_choice[class_choice];
  assign choice_loaded = aux_fill && aux_queue[7:3] == {choice_class, choice_group};
  assign choice_fresh = head_fresh && head_queue[7:3] == {choice_class, choice_group};
  assign choice_hit = cache_groups[choice_class] == choice_group || choice_loaded || choice_fresh;
  assign has_choice = lock_valid || waiting_classes != '0;

  always_comb begin
    chosen = '0;
    for (int index = 0; index < CLASSES; index++)
      if (choice_class == 3'(index))
        chosen |= class_view[index];
  end

  // queue choice and prefetch
  // In a load's second cycle the choice takes the loaded group straight from the macro. A head event due then is the one that started the load, and its queue is added. A new group's one active queue is the head's.
  assign choice_active = choice_loaded ? group_word.active | (head_due ? head_queues : '0) : chosen.cache_node.active;
  assign choice_spent = choice_loaded ? group_word.spent : chosen.cache_node.spent;
  assign choice_pointer = choice_loaded ? group_word.pointer : chosen.cache_node.pointer;
  assign eligible_queues = choice_active & ~choice_spent;
  assign queue_round = eligible_queues == '0;
  assign choice_queue = lock_valid ? lock_queue[2:0] : choice_fresh ? head_queue[2:0] : round_robin(queue_round ? choice_active : eligible_queues, choice_pointer);
  assign other_groups = chosen.group_active & ~(GROUPS'(1) << choice_group);
  assign group_candidates = (group_round[choice_class] ? chosen.group_active : chosen.group_active & ~chosen.group_spent) & other_groups;
  assign prefetch_group = 2'(round_robin({4'd0, group_candidates != '0 ? group_candidates : other_groups}, {1'b0, choice_group + 2'd1}));

  // group debt ahead of S2
  // The swap of a grant cancelled for group debt takes its select from this flag, which S1 makes
  // from the same group node as the choice, so that S2's own debt check stays off the cache's
  // select. A correction applied between S1 and S2 can raise the deficit, and the flag then
  // swaps a group that is not in debt. The cache holds no state of its own, so such a swap costs
  // only a load.
  logic [DEFICIT_WIDTH-1:0] choice_group_deficit;
  logic                     choice_group_owed;
  logic                     choice_group_spent;
  logic                     choice_group_owes;

  assign choice_group_deficit = choice_loaded ? group_word.deficit : chosen.cache_node.deficit;
  assign choice_group_owed = choice_loaded ? group_word.owed : chosen.cache_node.owed;
  assign choice_group_spent = chosen.group_spent[choice_group] && !group_round[choice_class];
  assign choice_group_owes = choice_group_owed && !choice_group_spent && negative(choice_group_deficit + quantum_bytes(group_quanta[choice_class]) - 1'b1);

  // EVENT SLOTS
  // Events come before grants, so that each takes effect at a fixed time. A correction reads the nodes in the cycle it arrives if the port is not ready then, else in the next, in which the port is held back. A head event that arrives or waits while the read port is free has it load the head's group, and is applied with that load, so only an S2 can delay it, and by one cycle. A profile write or a node read holds the port back until it gets a slot, since a port granted every second cycle under events every second cycle would leave it no slot.
  logic       head_arriving;
  logic       head_waits;
  logic       correction_arriving;
  logic       correction_due;
  logic [7:0] arriving_queue;
  logic [7:0] arriving_field;

  assign {arriving_queue, correction_arriving, arriving_field} = {event_data[17:9], event_data[7:0]};
  assign head_arriving = event_valid && !correction_arriving;
  assign head_waits = head_due && !slot_free && !aux_fill;
  assign correction_due = head_valid && head_correction;

  assign ready = walk_done && !s2_valid && port_ok && has_choice && choice_hit && !correction_due && !profile_request && !node_request;

  // READ PORT
  // The macros are read whenever the port is ready, since a read that no pick follows is harmless and keeps the pick off the address path. A new group's read that no pick follows serves as its load.
  logic read_free;
  logic node_read;
  logic correction_now;
  logic correction_read;
  logic fill_read;
  logic event_apply;
  logic profile_write;
  logic [6:0] queue_read_address;
  logic [4:0] group_read_address;
  logic       queue_read_enable;
  logic       group_read_enable;
  logic [CLASSES-1:0] load_classes;
  logic [2:0] load_class;
  logic       head_present;
  logic [4:0] fill_group;
  logic       fill_taken;

  // Groups are loaded ahead of need in any class but the one that S2 is changing, the one whose load is taken in this cycle, and the locked one. A class whose load is dropped can start the load of its own choice at once.
  always_comb begin
    load_classes = load_wanted;
    if (s2_valid)
      load_classes[s2_class] = 1'b0;
    if (aux_fill && fill_taken)
      load_classes[aux_queue[7:5]] = 1'b0;
    if (lock_valid)
      load_classes[lock_queue[7:5]] = 1'b0;
  end

  assign load_class = load_classes[choice_class] ? choice_class : round_robin(load_classes, 3'd0);
  assign head_present = head_arriving || head_waits;
  assign fill_group = head_arriving ? arriving_queue[7:3] : head_waits ? head_queue[7:3] : {load_class, group_choice[load_class]};

  assign read_free = walk_done && !ready;
  assign correction_now = read_free && event_valid && correction_arriving;
  assign correction_read = read_free && correction_due;
  assign node_read = read_free && node_request && !aux_node && !correction_now && !correction_due && !head_present;
  assign fill_read = read_free && !node_read && !correction_now && !correction_due && !profile_request && (head_present || load_classes != '0);

  assign slot_free = walk_done && !s2_valid && !aux_correction && !aux_fill && !aux_node;
  assign event_apply = (slot_free || aux_fill) && head_due;
  assign profile_write = slot_free && profile_request && !head_due;
  assign push = event_valid && !correction_now;
  assign pop = event_apply || correction_read;
  assign profile_done = profile_write;

  // fixed event time
  logic head_late;

  always_ff @(posedge clk)
    if (!rst_n)
      head_late <= 1'b0;
    else
      head_late <= head_waits;

  always_ff @(posedge clk)
    if (rst_n && walk_done)
      assert (!(head_late && !event_apply) && !(correction_due && !correction_read) && !(aux_fill && head_due && aux_queue[7:3] != head_queue[7:3]) && !(ready && choice_fresh && !event_apply));

  always_comb begin
    queue_read_address = {choice_class, choice_group, choice_queue[2:1]};
    group_read_address = {choice_class, choice_fresh ? head_queue[4:3] : prefetch_group};
    if (correction_now) begin
      queue_read_address = arriving_queue[7:1];
      group_read_address = arriving_queue[7:3];
    end else if (correction_read) begin
      queue_read_address = head_queue[7:1];
      group_read_address = head_queue[7:3];
    end else if (fill_read) begin
      group_read_address = fill_group;
    end else if (node_read) begin
      queue_read_address = node_word;
      group_read_address = node_word[4:0];
    end
  end

  assign queue_read_enable = ready || correction_now || correction_read || (node_read && !node_memory);
  assign group_read_enable = ready || correction_now || correction_read || fill_read || (node_read && node_memory);

  always_ff @(posedge clk)
    if (!rst_n) begin
      s2_valid <= 1'b0;
      aux_correction <= 1'b0;
      aux_fill <= 1'b0;
      aux_node <= 1'b0;
    end else begin
      s2_valid <= picked;
      aux_correction <= correction_now || correction_read;
      aux_fill <= fill_read || (ready && choice_fresh && !picked);
      aux_node <= node_read;
    end

  // The credit of a correction is 256 minus the length, which is the length negated in 8 bits (0 for a full cell).
  always_ff @(posedge clk) begin
    s2_class <= choice_class;
    s2_group <= choice_group;
    s2_queue <= choice_queue;
    s2_class_round <= class_round && !lock_valid;
    s2_group_round <= group_round[class_choice] && !lock_valid;
    s2_queue_round <= queue_round && !lock_valid;
    s2_prefetch <= choice_fresh ? selected.cache_group : prefetch_group;
    s2_prefetch_valid <= other_groups != '0;
    s2_prefetch_eligible <= group_candidates != '0;
    s2_group_owes <= choice_group_owes && !choice_fresh;
    s2_fresh <= choice_fresh;
    aux_queue <= correction_now ? arriving_queue : correction_read ? head_queue : {read_free ? fill_group : head_queue[7:3], 3'd0};
    aux_credit <= correction_now ? -arriving_field : -head_field;
  end

  // NODE MEMORIES
  entry_t      entry;
  logic        entry_queue_load;
  logic        entry_group_load;
  logic [63:0] queue_word;
  logic [63:0] queue_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] group_read_data;                  // bits 45:38 are always written zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        queue_write_enable;
  logic [6:0]  queue_write_address;
  logic [63:0] queue_write_data;
  logic [63:0] queue_write_mask;
  logic        group_write_enable;
  logic [4:0]  group_write_address;
  logic [45:0] group_write_data;
  logic [45:0] group_write_mask;

  dqs_rf_128x64 u_queue_ram (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .write_mask    (queue_write_mask)
  );

  dqs_rf_32x46 u_group_ram (
    .clk           (clk),
    .read_enable   (group_read_enable),
    .read_address  (group_read_address),
    .read_data     (group_read_data),
    .write_enable  (group_write_enable),
    .write_address (group_write_address),
    .write_data    (group_write_data),
    .write_mask    (group_write_mask)
  );

  dqs_write_back #(
    .WB_DIST (WB_DIST)
  ) u_write_back (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .entry               (entry),
    .queue_load          (entry_queue_load),
    .group_load          (entry_group_load),
    .queue_read_address  (queue_read_address),
    .group_read_address  (group_read_address),
    .queue_read_data     (queue_read_data),
    .group_read_data     (group_read_data[$bits(group_node_t)-1:0]),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_write_mask    (queue_write_mask),
    .group_write_enable  (group_write_enable),
    .group_write_address (group_write_address),
    .group_write_data    (group_write_data),
    .group_write_mask    (group_write_mask),
    .queue_word          (queue_word),
    .group_word          (group_word)
  );

  // S2 GRANT
  // The state after the grant and the state after a cancelled grant are made side by side, and the debt check picks one at the end.
  queue_node_t              queue_node;
  logic                     last_cell;
  logic [8:0]               charge;
  logic [DEFICIT_WIDTH-1:0] queue_quantum;
  logic [DEFICIT_WIDTH-1:0] group_quantum;
  logic                     queue_was_spent;
  logic                     group_was_spent;
  logic                     class_was_spent;
  logic                     queue_refill;
  logic                     group_refill;
  logic                     class_refill;
  logic [DEFICIT_WIDTH-1:0] queue_refilled;
  logic [DEFICIT_WIDTH-1:0] group_refilled;
  logic [DEFICIT_WIDTH-1:0] class_refilled;
  logic [DEFICIT_WIDTH-1:0] queue_charged;
  logic [DEFICIT_WIDTH-1:0] group_charged;
  logic [DEFICIT_WIDTH-1:0] class_charged;
  logic                     queue_spent_now;
  logic                     group_spent_now;
  logic                     class_spent_now;
  logic                     queue_debt;
  logic                     group_debt;
  logic                     class_debt;
  logic                     cancel;

  assign queue_node = s2_queue[0] ? queue_word[63:32] : queue_word[31:0];
  assign last_cell = queue_node.head_eop || queue_node.head_field == '0;
  assign charge = queue_node.head_eop && queue_node.head_field != '0 ? {1'b0, queue_node.head_field} : 9'd256;

  // queue debt by profile
  // The debt test runs for all 16 profiles beside the bypass, and the queue's profile then picks
  // one result. The profile and the deficit arrive together from the macro, and a quantum taken
  // first through the profile's multiplexer put the adder behind it on the path to the cancel.
  // The deficit plus the quantum, less one, is negative exactly when the deficit's upper 12 bits,
  // less one unless a lower bit is set, plus the quantum's units are.
  logic [11:0] deficit_upper;
  logic [15:0] queue_debt_by_profile;

  assign deficit_upper = queue_node.deficit[5:0] != '0 ? queue_node.deficit[17:6] : queue_node.deficit[17:6] - 12'd1;

  always_comb
    for (int profile = 0; profile < 16; profile++) begin
      logic [11:0] upper_sum;
      upper_sum = deficit_upper + 12'(queue_units[profile]);
      queue_debt_by_profile[profile] = upper_sum[11];
    end

  assign queue_quantum = {4'd0, queue_units[queue_node.profile], 6'd0};

  // group node of the grant
  // A new group comes from the macro. Its one active queue starts a round of the group when it is spent, which S1 could not see.
  group_node_t granted_node;
  logic        queue_round_now;

  assign granted_node = s2_fresh ? group_word : selected.cache_node;
  assign queue_round_now = s2_fresh ? group_word.spent[s2_queue] : s2_queue_round;

  // charges
  // A node gets its quantum at its first grant after a new round, so a spent node that a lock keeps granting gets none.
  assign queue_was_spent = granted_node.spent[s2_queue] && !queue_round_now;
  assign group_was_spent = selected.group_spent[s2_group] && !s2_group_round;
  assign class_was_spent = class_spent[s2_class] && !s2_class_round;
  assign queue_refill = queue_node.owed && !queue_was_spent;
  assign group_refill = granted_node.owed && !group_was_spent;
  assign class_refill = selected.owed && !class_was_spent;
  assign queue_refilled = queue_node.deficit + (queue_refill ? queue_quantum : '0);
  assign group_quantum = quantum_bytes(group_quanta[s2_class]);
  assign group_refilled = granted_node.deficit + (group_refill ? group_quantum : '0);
  assign class_refilled = selected.deficit + (class_refill ? quantum_bytes(class_quanta[s2_class]) : '0);
  assign queue_charged = queue_refilled - DEFICIT_WIDTH'(charge);
  assign group_charged = group_refilled - DEFICIT_WIDTH'(charge);
  assign class_charged = class_refilled - DEFICIT_WIDTH'(charge);

  // A value is zero or below when the value minus one is negative, which needs the carry alone. The deficits stay far from the 18-bit limits.
  assign queue_spent_now = negative(queue_node.deficit + (queue_refill ? queue_quantum : '0) + ~DEFICIT_WIDTH'(charge));
  assign group_spent_now = negative(granted_node.deficit + (group_refill ? group_quantum : '0) + ~DEFICIT_WIDTH'(charge));
  assign class_spent_now = negative(class_refilled + ~DEFICIT_WIDTH'(charge));

  // A node still in debt after its quantum cancels the grant unless the port is locked. Every owed node of the choice keeps its quantum, the nodes in debt stay spent and owed, and the pointers stay. A group in debt gives the cache to the prefetched group when that group is eligible, since it is then the class's next choice.
  assign queue_debt = queue_refill && queue_debt_by_profile[queue_node.profile];
  // The group's quantum less one is made first, and its spent test is one sum like the queue's, so a new group's node from the macro passes one adder.
  assign group_debt = group_refill && negative(granted_node.deficit + (group_quantum - 1'b1));
  assign class_debt = class_refill && negative(selected.deficit + quantum_bytes(class_quanta[s2_class]) - 1'b1);
  assign cancel = !lock_valid && (queue_debt || group_debt || class_debt);

  // queue level
  logic [QUEUES-1:0]  queue_bit;
  logic [QUEUES-1:0]  queue_spent_base;
  group_node_t        group_granted;
  group_node_t        group_cancelled;

  assign queue_bit = QUEUES'(1) << s2_queue;
  assign queue_spent_base = queue_round_now ? '0 : granted_node.spent;
  assign group_granted.active = granted_node.active & ~(last_cell ? queue_bit : '0);
  assign group_granted.spent = queue_spent_base | (queue_spent_now ? queue_bit : '0);
  assign group_granted.pointer = (group_granted.active & ~group_granted.spent & queue_bit) != '0 ? s2_queue : s2_queue + 3'd1;
  assign group_granted.deficit = group_charged;
  assign group_granted.owed = group_spent_now || (granted_node.owed && !group_refill);

  assign group_cancelled.active = granted_node.active;
  assign group_cancelled.spent = queue_spent_base | (queue_debt ? queue_bit : '0);
  assign group_cancelled.pointer = granted_node.pointer;
  assign group_cancelled.deficit = group_refilled;
  assign group_cancelled.owed = group_refill ? group_debt : granted_node.owed;

  // group level
  logic [GROUPS-1:0]  group_bit;
  logic [GROUPS-1:0]  group_spent_base;
  logic [GROUPS-1:0]  group_active_granted;
  logic [GROUPS-1:0]  group_spent_granted;
  logic               group_stays;

  assign group_bit = GROUPS'(1) << s2_group;
  assign group_spent_base = s2_group_round ? '0 : selected.group_spent;
  assign group_active_granted = (selected.group_active & ~group_bit) | (group_granted.active != '0 ? group_bit : '0);
  assign group_spent_granted = group_spent_base | (group_spent_now ? group_bit : '0);
  assign group_stays = (group_active_granted & ~group_spent_granted & group_bit) != '0;

  // class level
  logic [CLASSES-1:0] class_bit;
  logic [CLASSES-1:0] class_spent_base;
  logic [CLASSES-1:0] class_active_granted;
  logic [CLASSES-1:0] class_spent_granted;

  assign class_bit = CLASSES'(1) << s2_class;
  assign class_spent_base = s2_class_round ? '0 : class_spent;
  assign class_active_granted = (class_active & ~class_bit) | (group_active_granted != '0 ? class_bit : '0);
  assign class_spent_granted = class_spent_base | (class_spent_now ? class_bit : '0);

  // lock and cache
  // A locked packet keeps its group cached even when the group is spent, so the lock never waits for a load. The prefetch runs under the lock too, from the locked group, and the packet's last cell swaps it in, so the class's next group is cached when the lock ends. An event applied during S1 is seen by the choice, so it cannot overtake the prefetch.
  // A new group's S1 puts the class's old group in the prefetch registers. When the new group does not stay eligible, or is cancelled for its own debt (which S1 could not judge), S2 swaps the old group back from the flops only while another group of the class is active, since the class then moves on to another group, most often the old one. With no other group active the new group is the only group that the class can choose next, so it stays cached.
  logic        lock_granted;
  logic        swap;
  group_node_t swap_node;

  assign lock_granted = (lock_valid || packet_mode) && !last_cell;
  assign swap = !group_stays && !lock_granted && s2_prefetch_valid;
  assign swap_node = s2_fresh ? selected.cache_node : group_word;

  assign command_valid = s2_valid && !cancel;
  assign command_queue = {s2_class, s2_group, s2_queue};
  assign command_length = queue_node.head_eop ? queue_node.head_field : '0;
  assign command_eop = last_cell;

  // CORRECTION, FILL AND NODE READ
  logic                     correction_owed;
  logic [DEFICIT_WIDTH-1:0] correction_deficit;
  logic [DEFICIT_WIDTH-1:0] credit;
  logic [DEFICIT_WIDTH-1:0] credited_class;
  logic [DEFICIT_WIDTH-1:0] credited_group;
  logic                     aux_cached;

  assign {correction_owed, correction_deficit} = aux_queue[0] ? queue_word[50:32] : queue_word[18:0];
  assign credit = DEFICIT_WIDTH'(aux_credit);
  assign aux_cached = selected.cache_group == aux_queue[4:3];
  assign credited_class = selected.deficit + credit;
  assign credited_group = group_word.deficit + credit;

  // A load is taken only if its class, unless locked, would still choose the group, since a head event or an S2 may have moved the choice after the read.
  assign fill_taken = group_choice[aux_queue[7:5]] == aux_queue[4:3] && !(lock_valid && lock_queue[7:5] == aux_queue[7:5]);

  assign node_done = aux_node;
  assign node_data = !node_memory ? queue_word : 64'(group_word);

  // WRITE-BACK ENTRY
  // Every change to a cached group is also written to the macro, so the macro always holds the current node and a load never writes back the group that it replaces.
  always_comb begin
    entry = '0;
    if (!walk_done) begin
      entry.address = walk_count;
      entry.queue_valid = 1'b1;
      entry.queue_halves = 2'b11;
      entry.queue_fields = 3'b111;
      entry.group_valid = 1'b1;
      entry.group_whole = 1'b1;
    end else if (s2_valid) begin
      entry.address = {s2_class, s2_group, s2_queue[2:1]};
      entry.queue_valid = 1'b1;
      entry.queue_halves = s2_queue[0] ? 2'b10 : 2'b01;
      entry.queue_fields = {!cancel && !last_cell, 2'b01};
      entry.queue_data.head_field = queue_node.head_field - 8'd1;
      entry.queue_data.owed = cancel ? (queue_refill ? queue_debt : queue_node.owed) : queue_spent_now || (queue_node.owed && !queue_refill);
      entry.queue_data.deficit = cancel ? queue_refilled : queue_charged;
      entry.group_valid = 1'b1;
      entry.group_whole = 1'b1;
      entry.group_data = cancel ? group_cancelled : group_granted;
    end else if (aux_correction) begin
      entry.address = aux_queue[7:1];
      entry.queue_valid = 1'b1;
      entry.queue_halves = aux_queue[0] ? 2'b10 : 2'b01;
      entry.queue_fields = 3'b001;
      entry.queue_data.owed = correction_owed;
      entry.queue_data.deficit = correction_deficit + credit;
      entry.group_valid = 1'b1;
      entry.group_whole = 1'b1;
      entry.group_data = group_word;
      entry.group_data.deficit = credited_group;
    end else if (profile_write) begin
      entry.address = profile_queue[7:1];
      entry.queue_valid = 1'b1;
      entry.queue_halves = profile_queue[0] ? 2'b10 : 2'b01;
      entry.queue_fields = 3'b010;
      entry.queue_data.profile = profile_value;
    end else if (event_apply) begin
      entry.address = head_queue[7:1];
      entry.queue_valid = 1'b1;
      entry.queue_halves = head_queue[0] ? 2'b10 : 2'b01;
      entry.queue_fields = 3'b100;
      entry.queue_data.head_eop = head_eop;
      entry.queue_data.head_field = head_field;
      entry.group_valid = 1'b1;
      entry.group_data.active = QUEUES'(1) << head_queue[2:0];
    end
  end

  // Stage 0 of the write-back loads for every operation that can make an entry, since the entry's own valid bits wait for S2's debt check.
  assign entry_queue_load = !walk_done || s2_valid || aux_correction || profile_write || event_apply;
  assign entry_group_load = !walk_done || s2_valid || aux_correction || event_apply;

  // CLASS UPDATE
  logic         class_written;
  class_state_t class_update;
  class_state_t class_input;

  always_comb begin
    class_update = selected;
    class_written = 1'b0;
    if (s2_valid) begin
      class_written = 1'b1;
      class_update.deficit = class_charged;
      class_update.owed = class_spent_now || (selected.owed && !class_refill);
      class_update.group_active = group_active_granted;
      class_update.group_spent = group_spent_granted;
      class_update.group_pointer = group_stays ? s2_group : s2_group + 2'd1;
      class_update.cache_group = swap ? s2_prefetch : s2_group;
      class_update.cache_node = swap ? swap_node : group_granted;
    end else if (aux_correction) begin
      class_written = 1'b1;
      class_update.deficit = credited_class;
      if (aux_cached)
        class_update.cache_node.deficit = credited_group;
    end else if (aux_fill && fill_taken) begin
      class_written = 1'b1;
      class_update.cache_group = aux_queue[4:3];
      class_update.cache_node = group_word;
    end
    if (event_apply) begin
      class_written = 1'b1;
      class_update.group_active[head_queue[4:3]] = 1'b1;
      if (class_update.cache_group == head_queue[4:3])
        class_update.cache_node.active[head_queue[2:0]] = 1'b1;
    end
    if (s2_valid && cancel) begin
      class_update = selected;
      class_update.group_spent = group_spent_base | (group_debt ? group_bit : '0);
      class_update.cache_group = s2_group;
      class_update.cache_node = group_cancelled;
      if (s2_prefetch_valid && ((s2_group_owes && s2_prefetch_eligible) || (s2_fresh && group_debt))) begin
        class_update.cache_group = s2_prefetch;
        class_update.cache_node = swap_node;
      end
      class_update.deficit = class_refilled;
      class_update.owed = class_refill ? class_debt : selected.owed;
    end
  end

  // The class nodes clear one cycle after the port, from a registered copy of rst_n, because the
  // input's budget leaves too little time for its tree to reach the clock gate enables. The walker
  // runs in that cycle, so no class write is lost.
  logic class_reset;

  always_ff @(posedge clk)
    class_reset <= !rst_n;

  assign class_input = class_reset ? '0 : class_update;

  // PORT NEXT STATE
  logic [CLASSES-1:0] class_active_next;
  logic [CLASSES-1:0] class_spent_next;
  logic [2:0]         class_pointer_next;
  logic               lock_valid_next;
  logic [7:0]         lock_queue_next;

  always_comb begin
    class_active_next = class_active;
    class_spent_next = class_spent;
    class_pointer_next = class_pointer;
    lock_valid_next = lock_valid;
    lock_queue_next = lock_queue;
    if (s2_valid) begin
      class_active_next = class_active_granted;
      class_spent_next = class_spent_granted;
      class_pointer_next = (class_active_granted & ~class_spent_granted & ~pause & class_bit) != '0 ? s2_class : s2_class + 3'd1;
      lock_valid_next = lock_granted;
      lock_queue_next = command_queue;
    end else if (event_apply)
      class_active_next[event_class] = 1'b1;
    if (s2_valid && cancel) begin
      class_active_next = class_active;
      class_spent_next = class_spent_base | (class_debt ? class_bit : '0);
      class_pointer_next = class_pointer;
      lock_valid_next = lock_valid;
      lock_queue_next = lock_queue;
    end
  end

  // PORT NODE AND WALKER
  always_ff @(posedge clk)
    if (!rst_n) begin
      class_active <= '0;
      class_spent <= '0;
      class_pointer <= '0;
      lock_valid <= 1'b0;
      lock_queue <= '0;
      walk_count <= '0;
      walk_done <= 1'b0;
    end else begin
      class_active <= class_active_next;
      class_spent <= class_spent_next;
      class_pointer <= class_pointer_next;
      lock_valid <= lock_valid_next;
      lock_queue <= lock_queue_next;
      walk_count <= walk_count + 7'(!walk_done);
      walk_done <= walk_done || walk_count == 7'd127;
    end

  // CLASS NODES AND CACHES
  for (genvar index = 0; index < CLASSES; index++) begin : g_class
    logic         class_clk;
    class_state_t value;

    dqs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((class_written && selected_class == index) || class_reset),
      .test_enable (scan_en),
      .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk)
      value <= class_input;

    assign classes[index] = value;
  end

endmodule
