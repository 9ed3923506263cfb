Top placement 1: clock-domain outputs, the credit loop and unconstrained relay flops
====================================================================================

The first top placement (``make top-place``) used the partition's placed views from part-place-2. The floorplan check stopped the flow on 8 unconstrained endpoints, and the placement, run past that check, gave a worst setup slack of -331.7 ps at SS (TNS -5,889 ps) before any timing repair. The die was 563.5 x 125.3 um, with 17,888 standard cells and 785 taps.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
     - fix
   * - ``u_reset_sync/sync_out`` (clk) to ``axi_awready``, ``axi_wready``, ``axi_arready``
     - -332 ps
     - the AXI ready outputs were gated combinationally by the clk-domain core-ready, so the path had one clk period less the 1,060 ps output budget
     - ``dqs_axi`` registers core-ready on ``aclk``
   * - ``u_dq_out/credit[2]`` to ``u_fifo0/count``
     - -248 ps
     - the word credit counters at mid-north and each FIFO's send decision formed a loop in one cycle, crossing about 120 um twice
     - the counters moved beside their FIFOs, fed by a pin register
   * - relay flops of ``cmd_qid`` bits 11:10
     - unconstrained
     - the partition tied those output bits to zero, so its view had no arc on them
     - the partition's command and event ids are 10 bits, and the top adds the partition index

The run after these fixes is recorded with the top's second pass.
