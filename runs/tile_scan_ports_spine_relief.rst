Tile utilization and the scan ports, and a top without spine overflow
=====================================================================

Two items were open after the layout of commit e77d453: the routed tile held 62.7% of its
core against 62%, and flat timing missed by 4.3 ps at SS on ``scan_out[66]`` from tile 7.
Both changed the tile, and every change of the tile took the top through its whole flow
again on new views. The trial layouts below were built in scratch checkouts on commit
0accfc1 with the changes named in each row, so their figures carry no commit of their own.
The clean run of the committed result is at the end.

Tile utilization
----------------

The routed tile of e77d453 grew from the synthesized netlist as follows (cell area without
taps and fill):

::

   synthesized, at the floorplan         2,952 um2
   scan twins swapped in                 3,043 um2
   placed, with port buffers             3,086 um2
   clock tree, setup and hold repair     3,252 um2
   global route                          3,232 um2
   routed                                3,210 um2   core 5,120 um2, 62.7%

Of the routed cells, 3,382 flops take 1,233 um2, logic 1,708 um2, hold buffers 112 um2
(1,275 cells), setup buffers 99 um2 (1,241), input buffers 32 um2 (383) and output
buffers 13 um2 (141). Three attempts at recovering area in the tile moved it by less than
3 um2, because setup repair took back what hold repair left:

.. table:: Tile trials on the outline of e77d453 (5,120 um2 core)

   ==========================================  ===========  =============  =========  ========
   change                                      routed area  utilization    setup      hold
   ==========================================  ===========  =============  =========  ========
   none (e77d453)                              3,209.9      62.7%          +14.1      +11.6
   hold margin 8 ps in place of 12             3,211.3      62.7%          +9.4       +9.2
   area recovery after global-route repair     3,207.2      62.6%          +14.2      +11.5
   both                                        3,208.6      62.7%          +8.4       +9.4
   ==========================================  ===========  =============  =========  ========

The outline was then derived again. The core margin at the pin edge was 1.08 um against
0.54 um at the other three, to keep the M5 pins clear of the M5 straps, but the pins
already sit on tracks between the straps. With 0.54 um all round the die stays 101.952 x
52.380 um (5,340 um2, against the limit of 5,420 um2) and the core grows to 5,175 um2. The
outline script gives the same die for the routed area of 3,210 um2 at 62%. Every tile
routed on it since reads 61.8% to 62.0%, and the floorplan check now reads the routed
tile and fails outside 61.5% to 62.5% (it fails on the tile of e77d453 at 62.7%).

Scan ports and flat timing
--------------------------

The top's clock tree takes the tile's insertion delay from the slow view. The tree stage
loads SS and FF together, and a run with SS alone built the same tree (latency 267.3 to
517.4 ps, skew 250.1 ps and 52,723 um of wire in both), so it balances the tiles at the
corner where setup is signed off. At the tree stage the tiles' clock pins sat 175.6 ps
before the top's mean register arrival, against the tile's own mean insertion of 174.5 ps
at SS, so the tiles were balanced within 1.1 ps. After routing the top's tree came out 27
ps faster and the tiles' pins 29 ps, which leaves the tiles' registers 2.9 ps early on
average and spread over 17 ps by the tree's skew at the tile pins.

The flat check's reference is left as it is. The block's integrator times it with all its
registers, the tiles' included, so the register nearest the mean of all of them is the
one the budgets start from. Sign-off at the top sees the tiles through their views and
picks among the top's own registers, 1.5 ps later on the mean and 2.6 ps on the pick at SS.

The miss itself came from the scan outputs. A tile's scan output left about 150 ps after
the mean arrival, through a clock-gated chain-end flop (clocked 20 ps late) and a buffer
pair, and the top needs about 200 ps of repeaters to take those of tiles 3 and 7 to its
west edge. Ending each chain on an ungated flop was tried first: the nearest lay 30 um
from the pin, and the arc grew from 313.2 to 350.0 ps. The tile's scan outputs then got
0.55 ns in place of 0.40 ns, and the arc fell to 282.6 ps with the same chain ends.

Once the routed repair took its budgets from the extracted tree (run record "Top setup,
flow against sign-off"), the scan inputs of the eastern tiles missed instead (-6.0 ps on
``scan_in[68]``). With a minimum input delay of 0 the tile padded the hold of each chain's
first flop with three buffers, about 100 ps at SS, which the top's wire of 100 ps and more
already covers. The tile now counts on 0.05 ns of minimum delay at its scan inputs in both
modes, and the top pads those of the western tiles.

Spine overflow
--------------

Every change of the tile moved the top's repair onto another course, and the fresh global
route before detailed routing ended between 1 and 19 tracks over in the spine, a track in a
few gcells, where all horizontal layers of the rows south or north of the SRAMs run full.

.. table:: Top trials, each a full flow (overflow at the global route of the repair stage
   and the fresh one, routed slack in the flow at SS, hold at SS and FF)

   ===  ===============================================  ========  =======  ======  =======
   run  change, each on the one before unless named      overflow  setup    hold    cells
   ===  ===============================================  ========  =======  ======  =======
   T1   tile with the 0.54 um margin                     50, 19    -22.5    +7.8    106,539
   T2   tile scan outputs 0.55 ns; budgets from the      65, 16    +7.4     +5.7    107,365
        extracted tree; repair margin 10 ps
   T3   HB delay cells for hold                          9, 3      +3.2     +5.3    104,709
   T4   hold padded to 6 ps before routing               8, 1      -3.1     +5.2    104,564
   T5   T4 with only HB3 and HB4                         29, 12
   T6   T4 with M2 keeping a fifth back                  6, 1      +5.0     +6.4    99,751
   T7   T6 with SRAM halos of 1.5 um                     27, 8     -18.2    +5.0    105,513
   T8   T6 with the scan output reserve                  5, 1      -6.0     +5.7    98,672
   T9   T8 on the tile with scan inputs at 0.05 ns min   6, 6      +15.0    +6.1    103,555
   T10  T9 with the local relief                         6, 0      +14.3    +7.2    103,685
   ===  ===============================================  ========  =======  ======  =======

The delay cells cut the hold cells' area rather than their count: the repair took mostly
HB1 (9,583 of 12,243 at T4), and with HB3 and HB4 alone (T5) it overflowed more. Most of
them pad scan shift paths (1,542 at the merge queues alone). Wider halos at the SRAMs (T7)
pushed the cells into the rows that overflow. The single gcells left over at T4, T6 and T8
lay at the edges of the easternmost vertex SRAM.

The local relief takes the gcells that the fresh route leaves over their tracks, puts a
placement blockage on each with the gcells around it for one legalization, and routes
afresh, up to three rounds. On T9 one round moved cells by 183 um in all, at most 2.3 um,
and the spine ended at 0 tracks with its worst cut at 44.7% of its usable tracks. The
detailed router left no violations, and the routed repair brought setup to +14.3 ps in the
flow and hold to +7.2 ps.

Flat timing of T10 with the tile of T9, both modes at SS and FF, passed with nothing
pending:

::

   vcu_flat_setup_ss slack 6.8 ps from u_tile_7/...stored[5]$_DFF_P_/QN to scan_out[69]
   vcu_flat_setup_tile_in_ss path 70.5 ps from scan_in[63] to u_tile_6/...stored[4]$_DFF_P_/SI
   vcu_flat_hold_ff slack 7.2 ps from u_merge.oldest_half_q[0][7]$_DFF_P_/QN to ...[5]$_DFF_P_/SI
   vcu_flat_hold_tile_in_ff path 22.9 ps from scan_in[9] to u_tile_0/...stored[5]$_DFF_P_/SI
   vcu_flat_shift_setup_ss slack 4811.3 ps, vcu_flat_shift_hold_ff slack 7.2 ps

The tile of the 0.55 ns trial and that of run 35 passed the sign-off command in full
(SIGNOFF PASS). The committed result was built and signed off from a clean clone, as the
run record "Clean sign-off of both levels" tells.
