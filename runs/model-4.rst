Model 4: a dropped load's class loads in its second cycle
=========================================================

Commit c15979b changed the port scheduler's rule for loads ahead of need. A load's second cycle now blocks its class only when the load is installed (``aux_fill && fill_taken``), so a class whose load is dropped starts the load of the group that it now chooses in that same cycle. The port model follows it: the class of a load is left out of the loads ahead of need only while its choice is the loaded group. The other two changes of that commit, the prefetch under the lock and the cache handed to the prefetched group after a grant cancelled for debt, are outside the model, which has no lock and no debt.

We added one check and tightened another. After a dropped load the next choice in its class must find its group, unless in the load's second cycle the port was ready or the read port went to a correction or an arriving head's load. The check after a free and unused read cycle no longer excuses the class of an S2 or of a load in its second cycle. Two probe runs outside the repository showed that neither excuse decides under the new rule (1,498,142 states and no error with the S2's class alone excused, and the same with none).

``make model MURPHI_THREADS=2`` was run on two threads because layout runs share the machine. It took 3 min 39 s with compilation, and the port model stays 112 s inside the 300 s limit of the target::

    model qm_link: 334797 states, 1694302 rules fired in 9s.
    model port_pipeline: 1498142 states, 6517489 rules fired in 188s.

``make model-selftest MURPHI_THREADS=2`` (7 min 24 s, most of it compilation)::

    selftest qm_link_late_correction: reports "head event ahead of the correction"
    selftest port_pipeline_short_bypass: reports "S2 read differs from the settled queue node"
    selftest port_pipeline_event_every_cycle: reports "event buffer overflow"
    selftest port_pipeline_choice_without_buffer: reports "choice misses its group after a dropped load"
    selftest port_pipeline_port_view_without_buffer: reports "choice does not see exactly the events before its cycle"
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
    selftest port_pipeline_load_always_taken: reports "choice misses its group after a dropped load"
    selftest port_pipeline_load_never_taken: reports "choice misses its group after a free read cycle"
    selftest port_pipeline_ready_without_hit: reports "S2 without its group in the cache"
    selftest port_pipeline_dropped_load_blocks: reports "choice misses its group after a dropped load"

.. list-table::
   :header-rows: 1

   * - 
     - model-3 rules (rerun on this machine, two threads)
     - this run
   * - load ahead of need in a load's second cycle
     - never in the load's class
     - in the load's class when the load is dropped
   * - free read cycle check excuses
     - the class of an S2 or of a load in its second cycle
     - no class
   * - states
     - 1,502,750
     - 1,498,142
   * - rules fired
     - 6,531,313
     - 6,517,489
   * - port model time
     - 182 s
     - 188 s
   * - state size
     - 466 bits
     - 466 bits
   * - broken port models
     - 17
     - 20

What the verifier found
-----------------------

No property failed on the model. The broken model with the earlier rule (``port_pipeline_dropped_load_blocks``) fails the new check. On one thread the verifier stops after 6,549 states on the trace of run model-3 with the two groups of class 1 exchanged. On two threads the state count and the trace differ from run to run (2,545 and 11,321 states in two runs).

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - port
     - what the port does
   * - 1
     - head of 0x20 (class 1, group 0)
     - ``port_ok`` low
     - loads group 0 of class 1 for the head
   * - 2
     - 
     - ``port_ok`` low
     - applies the head with its load
   * - 3
     - head of 0x00 (class 0)
     - picked
     - S1 of queue 0x20
   * - 4
     - 
     - ``port_ok`` low
     - S2 of 0x20, whose group goes empty and stays cached. The head of 0x00 waits and loads its group
   * - 5
     - head of 0x28 (class 1, group 1)
     - ready, not picked
     - applies the head of 0x00 with its load, and no load for 0x28, since the port is ready
   * - 6
     - 
     - picked
     - S1 of queue 0x00, and applies the head of 0x28 without a load
   * - 7
     - head of 0x20
     - ``port_ok`` low
     - S2 of 0x00, and loads group 0 of class 1 for the head while class 1 chooses group 1
   * - 8
     - 
     - ``port_ok`` low
     - applies the head and drops the load. Under the earlier rule class 1 may not load, so the read port stays unused and the check fails

Under the new rule class 1 loads group 1 in cycle 8, and with ``port_ok`` high the port is ready in cycle 9 on the loaded word.

The tighter checks catch three of the older broken models first: the choice without the buffer and the load that is always installed fail the check after a dropped load, and the load that is never installed fails the check after a free read cycle. No other broken model reached the view check or the check of the cache in S2, so two were added. ``port_pipeline_port_view_without_buffer`` leaves the buffered head out of the port's class bits alone (``class_seen`` in the RTL), and ``port_pipeline_ready_without_hit`` makes the port ready whether or not its choice finds its group. The latter reaches S2 after a head event at a ready port that is not picked.

Not checked
-----------

- The prefetch under the lock, its swap at the packet's last cell and the cache handed over after a debt cancel, since the model has no lock and no debt.
- The RTL testbench was not run, so the dropped-load phase was not measured here.
- Grant loop, the list of listed misses at the top of the specification and signoff/pending still describe the wait behind a dropped load. This run changed only the specification's section on the models.
- The exclusion of the S2's class from loads ahead of need was not rerun under the new rule (it never decided in run model-3).
