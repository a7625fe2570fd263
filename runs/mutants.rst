Mutation check of both levels
=============================

The sign-off command's mutation check (``--only lock,design,bench,mutants``) was run on both
levels once each bench passed. Both levels met the bars of 26 caught out of 30 over all
modules and 14 out of 20 in control logic at every run.

.. table:: Survivors

   ===========  ==========================  =========================================
   level        run                         survivors
   ===========  ==========================  =========================================
   vcu_tile     commit 2348f6e              1: a carry bit of the lane's zero test
   vcu_tile     commit 773d76e and later    none
   vcu          commit 2348f6e              8
   vcu          commit d32a27f              3, all equivalent
   vcu          commit 5180557 (run 86)     2, both equivalent: the first two below
   ===========  ==========================  =========================================

The tile's survivor (``rtl/vcu_lane.sv``, carry bit 22 stuck at 0 in the carry-free zero
test) showed that the edge cases reached x' = 0 only with shears of 4096 and 8192. Half of
the zero blocks now use any shear that is a multiple of 16, with dz = 16384 k.

At the top, five survivors got tests in the ``errors`` run: the APB address decode (no
test had touched an address with word-address bit 4, 0x040) and the closing of short
blocks in particular ring slots (short blocks had landed in a few slots only). The run now
covers 35 unmapped addresses and a sweep in which every kind of malformed block lands at
every slot of both rings. Each of the five was seen to fail its new test, for example
``unmapped 040 reads 000000a5 (apb_pslverr 0), expected 00000000``.

Three survivors are equivalent and got no test:

- ``vcu_mask_queue.sv:71``, count bit 1 stuck at 0 in the full test. The queue is four deep
  (the specification's mask queue of four), so the count has three bits and the full test is
  a compare with 4. With bit 1 held at 0 it still reads 4 as full and differs only at a
  count of 6. The tile pushes a mask only while the queue is not full (``take = block_ready
  & ~queue_full``) and pops only a valid head, so the count stays within 0 to 4 and never
  reaches 6. Back-pressure starts at exactly the same cycle in both designs, so no port can
  see the mutant. A probe of the real queue in the top's bench runs (not kept in the bench)
  saw the count reach 4 in three runs, with 71,806 tile cycles at full between them, never
  pass 4, and the mutated full test agree with the real one in every cycle. The benches on a
  mutated copy of the RTL gave the same cycle counts as on the real RTL in every run.
- ``vcu_merge.sv:78`` (``:96`` at 5180557), a bit of the rotating priority comparison stuck at 1:
  the comparison gives the same result for every pointer value.
- ``vcu_feeder.sv:331`` (now ``:344``), the block index register's bit 0 inverted at its
  output: the inverted output also feeds the register's hold path, so the bit toggles every
  cycle between loads, and the tiles sample it an even number of cycles after the load. The
  same inversion written into the RTL fails the workload run at once.

The sign-off command still lists the three as survivors in every run with the default draw,
since its own proof does not settle them, and both bars are met with them (27 of 30 over all
modules and 20 of 20 in control logic in the run of commit 36252f0).
