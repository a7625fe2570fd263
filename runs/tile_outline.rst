Tile outline from the trial placement
=====================================

The tile's outline was sized from a trial placement at LANES = 5, with every flip-flop
swapped for its scan flop, eight chains stitched, a trial clock tree and timing repair, as
the Design review of the architecture plan asks in R8. Runs at commits 982c6a0 (first
outline) and 86003a2 (scan chain ends moved to their ports), flow stages 1 to 8 of the
tile.

.. table:: Tile area from netlist to trial clock tree

   ========================================  ==============  ==========================
   stage                                     cell area um2   utilization of 5,120 um2
   ========================================  ==============  ==========================
   synthesized netlist (17,273 cells)        2,683.6
   with taps and end caps                    2,705.7
   placed, scan flops, port buffers, repair  3,078.4         60.1%
   trial clock tree and repair (982c6a0)     3,179.0         62.1%
   trial clock tree and repair (86003a2)     3,224.3         63.0%
   ========================================  ==============  ==========================

The first trial gave 3,179 um2, 1.18 times the synthesized area. With w h = A and
4w + 3c = 2(2h + s) for a core of 3,179 / 0.62 = 5,127 um2, the outline script
(``scripts/tile_outline.py``) snapped the tile to 101.952 x 52.380 um (core 5,120.3 um2) and
the top to 421.2 x 210.6 um with a 105.84 um spine and 4.464 um channels. The plan's first
estimate had been 116 x 72 um and 494 x 247 um, from 39,000 cells a tile.

The second trial grew by 45 um2 because the eight chain-end flops became SDFHx2 in SLVT
with BUFx6f port buffers, to meet the top's 320 ps budget on the far tiles' scan outputs.
It reads 63.0% against the target of 62%. The outline was not resized for it: a
core of 5,201 um2 would be needed, and the routed figure is the one the target holds.

.. table:: Trial placement figures at SS, 5% OCV, 21 ps setup uncertainty

   ===========================  =================  ==================
   figure                       982c6a0            86003a2
   ===========================  =================  ==================
   placed WNS                   +10.5 ps           +8.7 ps
   WNS after trial tree         +14.3 ps           +12.0 ps
   hold after trial tree        +6.3 ps (SS, FF)   not recorded
   clock latency at flip-flops  183 to 194 ps      93 to 206 ps (gated)
   cells after trial tree       not recorded       20,946
   SLVT share                   8.2%               13.0%
   scan chains                  422 to 423 flops   422 to 423 flops
   ===========================  =================  ==================

The worst placed paths are the lane's multiply (``g_lane[1].u_lane.depth[4]`` through five
full adders to ``sum_y[19]``) and the prefix sum (``u_queue.read_pointer[1]`` through the
mask queue's read select to ``u_compaction.p1_total``), each with about 10 ps to spare. The
tile was not routed in these runs, so routed utilization and routed timing are not known.
