r01: first synthesis and the choice of WAYS
===========================================

The complete RTL of commit 7c23937 was synthesized at the slow corner (LVT and SLVT libraries, macros
as black boxes, the functional SDC) at 6, 8 and 10 ways, to set ``WAYS`` as the requirements ask: the
setting within 6 to 10 whose cell count comes nearest to the planned 50,000.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 6
     - 22,423
     - 4,698
     - 15,761
   * - 8
     - 25,109
     - 5,106
     - 20,203
   * - 10
     - 28,640
     - 5,776
     - 24,752

Each way adds about 1,800 cells (capture registers, the 144-bit compare and the output muxes), and the
shared logic is about 11,000 cells, so no legal setting reaches 50,000. We set ``WAYS`` = 10, which gives
22 macros. The planned figure assumed more logic per way than the design needs; the cell ceiling of the
specification (100,000) is far away.

Synthesis met 1000 ps by its own wire estimate. Forced to 750 ps it reached 787 ps, limited by three
paths, which are the ones to watch after placement:

- forwarded way into the CLOCK sweep and the new status word (select stage);
- quota read into the over-quota recompute (quota unit);
- chosen way through the capture mux into the 256x64 write data (the AGE renew write-back, DR-13).

A first pass had two faults that this run's RTL already fixes: the slow-path outputs missed the port
budget by 123 ps through the queue's read mux (the queue now holds its head record in a register at the
ports), and 258 CLOCK-hand flops were constant (hands are now 3 bits up to 8 ways and 4 bits above).
