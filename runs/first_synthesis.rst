First synthesis and the choice of LANES
=======================================

Both levels were synthesized at 709 ps at the slow corner (SS, LVT, RVT and SLVT) from commit
8110d18 with LANES = 4, the tile alone and the top with the tile as a black box. The top's own
logic includes the write queue, vertex buffer, ray queues, feeder, column registers, merge
network, survivor lists, APB registers and pass-through, and its eight SRAMs as macros.
The placed counts come from the first placement of each level on the trial floorplan, with
scan flops, taps and repair buffers, and without a clock tree.

.. table:: Cell counts at LANES = 4

   ==========================  ===========  ===========  ==========
   item                        synthesized  placed       estimate
   ==========================  ===========  ===========  ==========
   one tile                    15,078       17,099       39,000
   top's own logic             54,600       84,799       30,000
   all placed cells            175,224      221,591      340,000
   ==========================  ===========  ===========  ==========

The tile's synthesized area was 2,422 um2 with 3,349 registers, and the top's own 19,635 um2
with 17,528 registers. The tile is far below the estimate because the lane's multiply is a
radix-4 Booth tree of nine rows, not a plain array, and the outcode buffers hold four bits a
vertex. The top is above its estimate mainly because of the merge network's eight 16-record
queues (4,096 flip-flops) and the vertex buffer's slot state.

LANES sets most of the tile's area. Trial syntheses of the tile alone at 709 ps gave:

.. table:: Tile cells against LANES

   =====  ======
   L      cells
   =====  ======
   2      10,625
   3      12,863
   4      15,193
   5      17,494
   =====  ======

LANES = 5 comes nearest to the estimates, both per tile and in all (about 245,000 placed
cells expected), so the package sets LANES = 5. At L = 5 a tile takes ceil(45/5) = 9 cycles a
block, the feeder reads one row every cycle, and the latency budget is 17 cycles against 22.
The locked throughput goal of 12 cycles a block was written for L = 4 and is met with room at
L = 5. The credit loop holds at L = 5 because the tile keeps three outcode buffers.
