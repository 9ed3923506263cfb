Model 2: the port model on the fixed event time
===============================================

The port model now follows the event rules of the RTL at 5e22b69: a one-entry event buffer, head events applied in E+1 (E+2 behind an S2) with the S1 choice reading the buffered active bits, corrections read in E or, with the port held back, in E+1, and no load started while a head event arrives or waits. The 3-entry buffer, its mark and the merge of entries are gone. A reference scheduler runs beside the port, and every pick is compared with it, so the model checks the timing that the reference model's ``EVENT_LAG`` stands for.

``make model`` on four threads::

    model qm_link: 334797 states, 1694302 rules fired in 6s.
    model port_pipeline: 3386855 states, 15694871 rules fired in 204s.

A second run, with the machine's load average at 22, took 234 s for the port model and 4 min 19 s for the whole target, which leaves little margin below five minutes.

``make model-selftest``::

    selftest qm_link_late_correction: reports "head event ahead of the correction"
    selftest port_pipeline_short_bypass: reports "S2 read differs from the settled queue node"
    selftest port_pipeline_event_every_cycle: reports "event buffer overflow"
    selftest port_pipeline_choice_without_buffer: reports "choice does not see exactly the events before its cycle"
    selftest port_pipeline_correction_without_hold: reports "correction later than its fixed time"
    selftest port_pipeline_no_group_load: reports "deadlock"

The model found no fault in the event rules, the grant loop or the write-back. Its first runs failed on a fault of the model's own reference, which left a pointer in place where the specification keeps it on the chosen node. The two earlier broken models (short bypass, an event every cycle) still apply and were rebuilt on the new model. The three new ones drop one event rule each and show that its check fails.

Size
----

The model first kept exact deficits (from -1 to 3 cells with a quantum of 2) and packets on all four queues. It did not finish, so the size was cut in steps:

.. list-table::
   :header-rows: 1

   * - size
     - states
     - time
     - result
   * - ``WB_DIST`` = 3, exact deficits, 4 queues
     - over 25.3 million, 3.1 million waiting
     - stopped at 600 s
     - no error up to then
   * - ``WB_DIST`` = 2, exact deficits, 4 queues
     - over 25.3 million, 2.8 million waiting
     - stopped at 600 s
     - no error up to then
   * - ``WB_DIST`` = 2, deficits held within 0 and 1, 4 queues, idle fields undefined
     - over 11.6 million
     - stopped at 300 s
     - no error up to then
   * - ``WB_DIST`` = 2, deficits held within 0 and 1, 3 queues
     - 458,136
     - 30 s
     - no error
   * - ``WB_DIST`` = 2, deficits held within 0 and 2, 3 queues (adopted)
     - 3,386,855
     - 204 s (230 s with packed states)
     - no error

We kept the quantum of 2 cells, because with one cell every grant spends its queue and group, so a node never stays on the pointer and S2 never keeps a group for lack of spent bits. The liveness property costs about half of the time (15 s against 30 s at a quantum of one cell).

Not checked
-----------

- The rule that loads do not start while a head event waits. With one class a load never meets an S2, so the model gives it no case. A variant without the rule passed (at a quantum of one cell, 34 s).
- The liveness property on a bad input. A port without group loads is reported as a deadlock, before the liveness pass. The same variant without the deadlock check did not finish in 300 s.
- The lock, packet mode, pause, debt, profile writes, node reads, classes beyond one and the fourth queue's packets, as the specification lists.
