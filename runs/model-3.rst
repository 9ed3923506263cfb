Model 3: the port model on the present group loads
==================================================

The port model now follows the group-load rules of the RTL at 26924d0, unchanged at 0702a6d. Every S2, head event and correction writes the cached group through to its macro, so the model keeps the cached group's macro word defined and checks in every state that it equals the cache. A head event that arrives, or waits behind an S2, while the read port is free loads its own group and is applied with the load. In the load's second cycle the choice takes the bypassed macro word with the head's queue added, and the load is installed only while its class still chooses the group. Loads ahead of need start in any free read cycle, in any class but the S2's and the loading one. A second class was added, so that a load can start beside another class's S2.

New checks: the cached group equals its macro word, a load reads the settled node, a head event's group is at the next choice when that choice needs it, a free and unused read cycle leaves the next choice no miss (unless its class is the S2's or the loading one), and a load ahead of need never reads a group that its class holds or is loading. The active bits at every pick are compared with the reference for every class and for the chosen group, the loaded word included. The model's own check of the event time is now that a head event is applied in every cycle without an S2, which replaces the flag of the last cycle.

``make model`` on four threads, load average about 8::

    model qm_link: 334797 states, 1694302 rules fired in 6s.
    model port_pipeline: 1502750 states, 6531313 rules fired in 128s.

The whole target took 2 min 39 s, compilation included (2 min 55 s in an earlier run, with 135 s for the port model).

``make model-selftest`` (4 min 57 s)::

    selftest qm_link_late_correction: reports "head event ahead of the correction"
    selftest port_pipeline_short_bypass: reports "S2 read differs from the settled queue node"
    selftest port_pipeline_event_every_cycle: reports "event buffer overflow"
    selftest port_pipeline_choice_without_buffer: reports "choice does not see exactly the events before its cycle"
    selftest port_pipeline_correction_without_hold: reports "correction later than its fixed time"
    selftest port_pipeline_no_group_load: reports "head event without its group at the choice"
    selftest port_pipeline_no_new_round: reports "deadlock"
    selftest port_pipeline_no_write_through: reports "cached group equals its macro word"
    selftest port_pipeline_head_event_cached_only: reports "cached group equals its macro word"
    selftest port_pipeline_correction_cached_only: reports "cached group equals its macro word"
    selftest port_pipeline_load_without_bypass: reports "loaded group differs from the settled node"
    selftest port_pipeline_late_head_load: reports "head event without its group at the choice"
    selftest port_pipeline_loaded_word_without_head: reports "no active queue in the chosen group"
    selftest port_pipeline_no_load_beside_s2: reports "choice misses its group after a free read cycle"
    selftest port_pipeline_reload: reports "load ahead of need of a group that its class holds"
    selftest port_pipeline_load_before_head: reports "head event applied with the load of another group"
    selftest port_pipeline_load_always_taken: reports "S2 without its group in the cache"
    selftest port_pipeline_load_never_taken: reports "S2 without its group in the cache"

The port without group loads now fails the head-load check before it can deadlock, so ``port_pipeline_no_new_round`` (a port that is not ready while its choice needs a new round of groups) takes over the deadlock case.

.. list-table::
   :header-rows: 1

   * - 
     - model-2 rules (rerun on this machine)
     - this run
   * - classes, queues with packets
     - one class, 3 queues in 2 groups
     - two classes, one queue of class 0 and one queue in each group of class 1
   * - states
     - 3,386,855
     - 1,502,750
   * - port model time
     - 187 s
     - 128 s
   * - state size
     - 280 bits
     - 466 bits
   * - broken port models
     - 5
     - 17

What the verifier found
-----------------------

The check after a free read cycle first had no exception. The verifier stopped on this input (queue ids within the port, one-cell heads, cycle E as in Events):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - port
     - what the port does
   * - 1
     - head of 0x28 (class 1, group 1)
     - ``port_ok`` low
     - loads group 1 of class 1 for the head
   * - 2
     - 
     - ``port_ok`` low
     - applies the head with its load
   * - 3
     - head of 0x00 (class 0)
     - picked
     - S1 of queue 0x28
   * - 4
     - 
     - ``port_ok`` low
     - S2 of 0x28, whose class and group go empty; the head of 0x00 waits and loads its group
   * - 5
     - head of 0x20 (class 1, group 0)
     - ready, not picked
     - applies the head of 0x00 with its load; no load for 0x20, since the port is ready
   * - 6
     - 
     - picked
     - S1 of queue 0x00; applies the head of 0x20 without a load
   * - 7
     - head of 0x28
     - ``port_ok`` low
     - S2 of 0x00; loads group 1 of class 1 for the head, while class 1 chooses group 0
   * - 8
     - 
     - ``port_ok`` low
     - applies the head and drops the load, since class 1 chooses group 0; class 1 may not load in its load's second cycle, so the read port stays unused
   * - 9
     - 
     - ``port_ok`` high
     - not ready, since group 0 of class 1 is not cached; loads it
   * - 10
     - 
     - ``port_ok`` high
     - ready, the choice takes group 0 from the loaded word

The RTL does the same. A throwaway harness of ``dqs_port_sched`` alone under Verilator (not committed) drove these inputs with the reset quanta and showed ``fill_read`` low in cycle 8 and ``ready`` low in cycle 9 with ``port_ok`` high. Grant loop says that a class whose cached group is not eligible loads the next group in a spare cycle, and cycle 8 is one, so the port loses one ready cycle there. The model follows the RTL's rule, and its check now excuses the class of an S2 or of a load in its second cycle.

Two broken models did not fail at first. A class that loads again in its own load's second cycle reached 1,576,776 states without an error, because the second load reads the group that the first one installs and changes no choice. The check that a load ahead of need never reads a group that its class holds or is loading was added, and the variant now fails. Loads ahead of need in the S2's own class reached exactly the states and rules of the model (1,502,750 and 6,531,313), so the exclusion of the S2's class never decides. In an S2 cycle that class still chooses the cached group of its grant unless its own head event waits, and that head's load has the read port first. A probe assertion for that case was never reached. This variant is not among the broken models, since no check can tell it from the model.

Size
----

With a fourth queue the model did not finish:

.. list-table::
   :header-rows: 1

   * - queues with packets
     - states
     - time
     - result
   * - class 0 two queues of group 0, class 1 one queue in each group
     - over 6.9 million, 581,000 waiting
     - stopped at 298 s
     - no error up to then
   * - class 0 one queue, class 1 three queues in 2 groups, without the liveness property
     - over 15.9 million
     - stopped at 600 s
     - no error up to then
   * - as above with class 0's queue limited to one-cell packets, without the liveness property
     - over 10.0 million, 607,000 waiting
     - stopped at 400 s
     - no error up to then
   * - one class with the three queues of model-2, without the liveness property
     - 2,731,968
     - 144 s
     - no error
   * - class 0 one queue, class 1 one queue in each group (adopted)
     - 1,502,750
     - 128 s
     - no error

The adopted size first took 194 s for 1,502,799 states. Computing the S1 view once a cycle, keeping the readiness without ``port_ok`` as a state bit derived from the rest for the rule guards, dropping the head fields of a queue only when its last cell is granted and dropping the flag of the last cycle brought it to 128 s for 1,502,750 states. The last stage of the write-back pipeline is left undefined unless the read of the last cycle addresses its word. The class deficit is left out, and every grant spends its class, so two active classes take turns.

Not checked
-----------

- Two queues with packets in one group. The queue pointer and spent bits of a group with two active queues, and entries for the other half of a queue word, are not exercised under the present load rules (model-2 checked them with one class under the earlier ones).
- The lock, with the locked class's terms in the load rules and in the taken rule, packet mode, pause, debt, profile writes, node reads, the class deficit, classes 2 to 7 and groups 2 and 3.
- The liveness property on a bad input. Every broken model that sticks is reported first as a deadlock.
- The lost cycle above was not put into the testbench, and ``tests/run_bench.sh`` was not run, since the RTL is unchanged.
