Class-7 bench 1: the override run on the frozen RTL
===================================================

The class-7 override (specification, Class-7 override) comes as an ECO, so the frozen RTL must fail its bench run. The run is ``+test=class7 +class7_override``. The plusarg turns on the reference model's switch ``class7_override`` and, with it, a direct check of the override in the checker. It is the twelfth run of the ECO's design files (``designs/dqs_top_eco.json``, ``designs/dqs_part_eco.json``), whose other eleven runs are the frozen ones with the switch on. The main design's list of 11 runs is unchanged.

Run design
----------

- Partition 0 (ports 0 to 3) runs in cell mode and partition 1 (ports 4 to 7) in packet mode. Classes 0 to 3 of these ports are kept busy at class quanta of 48 (12 cells), so class 7 mostly arrives in the middle of a class's quantum.
- Every 150 to 400 cycles, each of ports 0 to 7 gets one to three class-7 packets.
- Port 5 locks on a 12-cell packet of queue 0x538 (class 1), class-7 packets arrive during it, and the first command after its last cell must be class 7 (three rounds).
- Ports 1 and 7 have class 7 paused for 300 cycles with class-7 packets waiting (two rounds).
- Ports 2 and 6 get no egress credit for 300 cycles while class-7 packets arrive. After the credit returns, the first command must be class 7, or it must follow a locked packet of another class that is finished first (two rounds).
- The bursts then stop, and classes 0 to 3 go on alone and drain.

Packets in packet mode stay within 768 bytes, and port 5's long packet within its raised quanta, so that no node of a locked port falls into debt.

The checks with the switch on:

- the per-queue byte bound against the model, on every port
- grant for grant against the model on the cell-mode ports 0 to 3
- the direct check: a grant of classes 0 to 6 fails when the model, just before its own grant, holds an active and unpaused class 7 on that port and the port is not locked on another class. It is judged while class 7's pause has been steady for 12 cycles and the partition has had word credit.
- the bench's pause, lock and egress credit checks, as in every run
- the run fails unless it reached each case: an override in mid-quantum and a DRR resumption in both modes, class 7 behind a lock on port 5, grants of classes 0 to 6 with class 7 paused on ports 1 and 7, and at least one judged grant

Pause timing of the model
-------------------------

A trial of the run against the rule showed the model's pause view to be three cycles late. Port 1's class-7 pause fell on the pins in cycle 3157, and the design's first class-7 command followed in cycle 3164, while the model still saw the pause and granted class 0::

    BENCH FAIL cycle 3164: port 1 granted queue 0x1f9 where the model grants queue 0x108

The pick sees ``eg_pause`` two cycles after the pins, behind the top's pause register and the partition's copy, and the command follows four cycles after the pick. The testbench now sets the model's pause from the pins five cycles back, at the end of the cycle before the commands it serves (``PAUSE_LAG`` = 2). The interface specification now states the two cycles for the override. For the frozen runs with the switch off, every verdict and every printed line stay the same, apart from the pause run's count of failed checks.

Result on the frozen RTL
------------------------

``DESIGN`` pointed at a copy of ``design.json`` in build/ with only the two class7 runs, and ``bash tests/run_bench.sh``::

    == test=class7,class7_override (0.9 s, exit 0)
    BENCH FAIL cycle 820: port 1 granted queue 0x108 of class 0 while class 7 was waiting (1 of its queues visible to the model)
    BENCH FAIL cycle 820: port 1 granted queue 0x108 where the model grants queue 0x1f5
    BENCH FAIL cycle 821: port 3 granted queue 0x300 of class 0 while class 7 was waiting (1 of its queues visible to the model)
    BENCH FAIL cycle 821: port 3 granted queue 0x300 where the model grants queue 0x3f8
    18823 cells commanded, largest byte gap to the model 3072 (1280 against its bound), 11852 lane decisions judged
    7508 checks failed
    == test=class7 (0.8 s, exit 0)
    18823 cells commanded, largest byte gap to the model 0 (-1280 against its bound), 11852 lane decisions judged
    BENCH PASS

With ``+fail_limit=100000`` the run also reports the byte bound, the lock and the credit cases::

    BENCH FAIL cycle 836: queue 0x2fd served 0 bytes, the model 1536 (bound 1280)
    BENCH FAIL cycle 2244: port 5 granted queue 0x541 after the locked packet with class 7 waiting
    BENCH FAIL cycle 4102: port 2 granted queue 0x240 first after its credit returned, with class 7 waiting
    class7: 494 grants judged by the override rule, 442 of them missed, 9 behind a lock, 544 while class 7 was paused

The same stimulus without the switch passes on the frozen RTL, so the failure comes from the rule and not from a stimulus beyond the model.

To see that the run does not reject a design that follows the specification, we also ran it on a trial change of ``dqs_port_sched`` in a scratch copy of the RTL (the S1 class choice, the S2 class-level update and the class credit of a correction). The trial is not committed and is not the ECO's patch. The class7 run passed on seeds 1 to 8, and the twelve runs of ``designs/dqs_top_eco.json``, pointed at the trial copy, gave 8 of 12 with the four known misses of the frozen bench.

.. list-table::
   :header-rows: 1

   * - runs (seed 1)
     - frozen RTL, before
     - frozen RTL, after
     - trial change
   * - 11 frozen runs, switch off
     - 7 of 11 (pause 679 failed checks)
     - 7 of 11 (pause 543 failed checks)
     - 
   * - 11 frozen runs, switch on
     - 
     - 
     - 7 of 11 (packet, order, pause, core_reset)
   * - class7, switch on
     - 
     - fail, 442 of 494 judged grants missed, byte gap 3,072
     - pass, 0 of 492 missed, byte gap 0
   * - class7, switch off
     - 
     - pass, byte gap 0
     - 

Not checked
-----------

- The ECO's own patch does not exist yet. Until make writes ``build/eco_rtl/``, ``DESIGN=designs/dqs_top_eco.json bash tests/run_bench.sh`` stops with "bench build failed" (0 passed, 12 failed). The bench of ``designs/dqs_part_eco.json`` was not run.
- The shaper with class 7, a class-7 node in debt, a core reset in mid-override and a pause raised in the middle of a locked class-7 packet are not forced by the run.
- The sign-off command's bench, coverage, mutants and gate-level checks were not run for the ECO, which has no sign-off configuration yet.
