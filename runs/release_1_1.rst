Release 1.1: power and area recovery of the top
================================================

Release 1.0 spent 53.1 mW and 15,703.5 um2 in the top's own cells, much of it in repeaters, hold
padding and the clock of ungated registers. Release 1.1 gates every register group that has a load
condition or a valid, builds ``scan_en`` as a static net, orders the top's chains by clock leaf, and
keeps every other target of the specification. The specification adds two goals: ``power_mw`` at most
165 mW and ``cell_area_um2`` of the top's own cells at most 14,500 um2.

Causes and fixes
----------------

Clock gating. 9,904 of the top's 20,642 flops and 417 of the tile's 3,382 took every clock edge.
Each data group now loads only with its own valid or enable, through one clock gate a group. The
specification's table "Registers on the ungated clock" gives the reason for each of the 2,256 top
and 49 tile registers that remain, chiefly the pass-through (1,088, no valid) and the valids,
credits, counters and pointers that qualify the gated groups.

Scan enable. The functional constraints left ``scan_en`` free, so repair timed it and every
Q-to-SI hop at 709 ps and built 6,114 repeaters on it. The scan flops keep an unconditional check on
their scan input, so the hops are timed against clk in func mode with ``scan_en`` at 0 as well. The
flow now holds ``scan_en`` at 0 in func mode, as sign-off does, and builds its tree after placement
for slew and load: a root at the port, eight branches and leaves of at most 48 enables in 30 um
bins. Shift timing is checked at the 10 ns shift clock by sign-off.

Chain order. After the clock tree is built, each top chain is reordered by clock leaf in the part
that runs on clk. Leaf changes along the chains fell from 10,340 to 1,744 on release 1.0's
netlists, and the hold cells that end at scan inputs from 6,375 to 1,154.

Failed steps on the way. Attempt 1 (8d4228a) named each tree buffer's output net after the buffer,
which the gate-level simulation of sign-off could not read, and left 486 nets without parasitics.
Its relief loop, which widened the blockage after a round without progress, raised the spine's
overflow from 9 to 60 tracks (8, 7, 9, 9, 9, 24, 60) and went back to release 1.0's three rounds.
Attempt 2 (b899808) failed shift hold by 118 ps at SS from the APB port's ``request_write``
(apb_clk) to the enable of the APB registers' new clock gate (clk)::

   fail hold/shift/SS: -0.11358 ns (at least 0), u_apb.u_port.request_write$_DFF_P_/QN to
     u_apb.u_regs.u_enable_gate.u_icg/ENA; 1 of 45095 endpoints miss

With ``scan_en`` high every gate's latch holds 1, so the enable pins carry nothing in shift mode,
and the shift constraints leave their hold out (0b81f5b). The same run failed slew on the tree's
root and branch nets, which the tree kept from repair::

   fail slew/shift/SS: 107 pins over; worst scan_enable_branch_7/A 0.4141 ns (at most 0.32)

Attempt 3 (14fea3b) leaves the root and branch nets to electrical repair and keeps only the leaves
as built. Its clean ``make signoff`` from a fresh clone gave SIGNOFF PASS for the tile and failed the
top on slew alone, at the far ends of branch nets that repair had judged on estimated wires::

   fail slew/func/SS: 19 pins over; worst scan_enable_leaf_437/A 0.3831 ns (at most 0.32)

The top's sign-off in that run read setup +10.0 ps at SS and hold +5.6 ps at FF, and every other
check of it that ran passed. Commit a484ae9 halves each branch's span with sixteen branches;
the top's flow and sign-off's electrical, parasitics, slack and power checks on it (run 47) all
passed, with setup +14.7 ps at SS and hold +5.0 ps at FF. No full sign-off of that commit has run.

Results
-------

Own cells of the top by class, from ``make cell-classes`` on the routed top and sign-off's power at
TT on the top testbench's workload. Release 1.0 is the clean run of 470128d; release 1.1 is the
clean run of attempt 3 (14fea3b, run 46).

.. table:: Own cells of the top (cells, area um2, power mW)

   ================================  ======================  ======================
   class                             release 1.0             release 1.1, run 46
   ================================  ======================  ======================
   flip-flops, latches, clock gates  20,642 / 7,736 / 24.9   20,807 / 7,877 / 18.0
   repeaters (rebuffer*)             23,525 / 2,598 / 10.3   18,043 / 2,141 / 10.6
   clock tree buffers                1,482 / 201 / 9.8       1,123 / 180 / 8.4
   port buffers                      1,080 / 191 / 3.0       1,281 / 200 / 3.2
   hold cells (HB1 to HB4)           16,392 / 1,006 / 2.0    11,546 / 713 / 1.7
   other repair buffers              496 / 46 / 0.4          1,125 / 137 / 0.3
   other logic                       41,275 / 3,926 / 2.8    41,328 / 3,945 / 2.7
   all own cells                     104,892 / 15,703 / 53.1 95,253 / 15,193 / 44.9
   ================================  ======================  ======================

The block's power at TT is 159.1 mW against 174.1 mW at release 1.0: the top's own cells 44.9 mW,
the SRAMs 47.5 mW and the tiles 66.7 mW as sign-off counts them. The clk tree of run 46 has 1,094 buffers in 12 levels for 20,416 register clock pins and 330
clock gates, and spends 9.6 mW with its gates (1.0: 1,482 buffers, 9.8 mW without gates). The
scan_en tree has 507 buffers (1.0: 6,119) for 20,804 enables. The tile's own sign-off power fell
from 9.18 to 8.34 mW a tile on its own bench.

The repeaters did not fall as far as their class of 1.0 suggested. 14,847 of them lie on nets that
reach a scan input and also data or logic pins, but beyond each repeater the loads are data pins
(6,404), logic (5,768) and tile or SRAM pins (4,782): they serve the long functional wires of the
columns and the spine, whose scan input shares the flop's output. The hold cells left end mainly at
D, SE and enable pins (4,509 in 2,263 chains) and at buffers and inverters (4,355).

.. table:: Attempts

   =========  =======  ==========  =========  ========  ==================  =======  ==========================
   attempt    commit   top setup   top hold   area um2  spine overflow      router   sign-off of the top
   =========  =======  ==========  =========  ========  ==================  =======  ==========================
   1          8d4228a  +10.7 ps    +5.3 ps    15,245.2  8, 7, 9, 9, 9, 24,  0        gatesim, parasitics, shift
                                                        60                           hold failed
   2          b899808  +10.4 ps    +6.2 ps    15,245.6  8, 7, 9, 8          0        slew, shift hold failed
   3          14fea3b  +10.7 ps    +5.4 ps    15,192.9  8, 6, 9, 5          0        slew at 19 leaf inputs
                                                                                             failed (runs 45, 46)
   =========  =======  ==========  =========  ========  ==================  =======  ==========================

Setup and hold are the flow's figures at the end of the top's flow, at SS and FF. Router is the
violation count after detailed routing and the routed repair; antenna violations were 0 in every
attempt.

Open
----

The own checks of the clean run of 14fea3b passed except the top's scan check. Every chain shifted
with 0 errors at every probed flop, but the check compares the flops' order with the placement
stage's chain list, and the chains are reordered after the clock tree::

   scan check of vcu failed on chains 0, 1, 2, 3, 4, 5, 6, 7
       0   2559       0        1     201      0   2559  1292  FAIL

The reordered list that the clock tree stage writes holds only the part of each chain after its
lockup latch (2,538 of 2,560 rows of chain 3), so the check cannot take it until that stage writes
the whole chain.

The top's cell area stays over its goal and is listed in ``signoff/pending``: one layout attempt
went at the repeaters through the scan enable tree and the chain order, and none yet at the
functional repeaters of the spine. The spine's global route ends with a few tracks of overflow after
three rounds of relief, which the detailed router clears; it is listed as well.
