Top repair 3: leaf moves and a wider slew margin, taken back
===========================================================

top-repair-3 (commit 343e683, ``make top-repair THREADS=6`` on the same routed top as top-repair-2) took in two fixes for what top-signoff-4 left:

- a register clock pin more than 60 um from its leaf buffer moved to the nearest leaf buffer of the same clock, for the 94 ps of clock pin slew on two capture-clock registers that the tree had hung on a leaf 124 um away;
- a slew margin of 20% in place of 5%, for the 54 pins that stayed over the limit after extraction.

The stage moved 14 clock pins, among them the clock gates u_regs/u_response_gate and g_hub[0].u_hub_gate, resized 193 cells and added 734 (against 42 and 259), and routed clean after two rounds. Its own estimate read setup +7.9 ps, hold +10.0 ps and no pin over the slew limit. Sign-off (top-signoff-5, stopped after the timing checks) read otherwise:

.. code-block:: text

   fail slew/func/SS: 131 pins over; worst place2653/A 0.5038 ns (at most 0.32), u_fifo2/_588_/Y 0.4921 ns (at most 0.32)
   fail setup/func/SS: -0.12833 ns (at least 0), u_regs/captured_write$_DFF_P_/QN to u_regs/u_response_gate/ENA; 3 of 5932 endpoints miss, by 0.132 ns in all
   fail hold/func/FF: -0.001717 ns (at least 0), g_shaper[4].u_shaper/rate[14]$_SDFF_PN0_/QN to u_regs/g_hub[0].hub_wdata[15]$_DFF_P_/SI; 1 of 5930 endpoints miss, by 0.001717 ns in all
   fail port_skew/func/SS/clk: 0.19113 ns (at most 0.0588), u_regs/response_data[7]$_DFF_P_/CLK at 0.421, mean 0.6121; 1 of 515 port registers over

The leaves of the top's ``clk`` tree are not at one depth: the tree delays the top's own registers to the partitions' insertion delay, and some leaves lie ahead of those delays. Moving u_response_gate to such a leaf made its gated registers 191 ps early, which broke setup on its enable and the port skew of response_data. The assumption behind the move was wrong. The wider slew margin made the resizer upsize drivers in place of buffering long nets, which its placement estimate judged enough and the extraction did not.

Both changes were taken back. top-repair-4, meant to rerun the stage of top-repair-2 unchanged, added 447 cells where top-repair-2 had added 259, and was stopped: it had read sign-off's extraction of top-repair-3's layout, which was newer than the routed database, for a database of another netlist. The stage now reads the flow's extraction unless sign-off's is named, and top-repair-5 reran it. The clock pin slew of the capture clock's two registers stays open. A fix would move a register only between leaves with the same insertion delay, or add a leaf buffer beside the far registers fed from the same branch, and judge it by sign-off's extraction, which this run did not do.
