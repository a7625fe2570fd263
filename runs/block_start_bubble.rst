Block period at LANES = 5: a bubble at every second block
=========================================================

The top testbench's sustained workload (``vcu_tb +test=workload``) failed at commit 5752e45,
the first with LANES = 5:

.. code-block:: text

   ERROR 2906.545 ns cycle 4099: a block every 9.50 cycles against 9

With the vertex buffers filled before the rays were released, the same run gave
``buffered_block_cycles 9.00``, so the loss was on the write side of the vertex buffer. A
cycle-by-cycle probe of the feeder showed block starts alternating 9 and 10 cycles apart,
with the feeder waiting on the head slot's complete flag, never on rays or credits.

Cause
-----

At L = 5 the feeder reads a row in every cycle, so a buffer can be written only while the
feeder reads the other one, and the next block must be written entirely within that block
period. The head slot's complete flag was a register, so a ninth row written in one cycle
could start its block only in the next. The bubble gave the write side one more cycle, so
the block after it started on time, and the one after that was short by a cycle again.

Fix
---

Commit 3972236 completes the head slot in the cycle in which its ninth row is written. A
registered flag marks the staged row as the ninth row of the head slot, so no slot compare
lies on the start decision, and the block's first read follows a cycle after the start, so
no row is read before it is written. A probe checked that rule at every start and every row
read of all nine runs and found no violation (the probe is not part of the testbench).

.. table:: Workload figures, Verilator, seed 1

   =========================  ===========  ==========
   figure                     before       after
   =========================  ===========  ==========
   block_cycles               9.50 (fail)  9.00
   buffered_block_cycles      9.00         9.00
   latency_cycles             17           17
   cycles refusing a row      131          0
   =========================  ===========  ==========

The latency figure needed its port-side offset changed by one cycle, since the block now
starts a cycle sooner after the ninth row is accepted. The offsets are given in the
Interface specification, section Latency seen at the ports. Synthesized alone against a
640 ps clock, the feed side's worst path stayed in the ray distributor (+1.5 ps at 640 ps).
The other LANES values were not simulated after the change.
