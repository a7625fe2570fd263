Top placement and first global route
====================================

The top was placed against the tile's abstract and globally routed by flow stages 1 to 7
of the top, at commit 8e02896 (netlist of commit 5752e45 and later, LANES = 5). The die is
421.2 x 210.6 um (2:1), the spine 105.84 um, the channels between tiles 4.464 um. The
floorplan check (``make top-check``) passes every rule on the placed DEF.

Placement
---------

The first placement missed the limit of -35 ps by far. The tile's clock-to-``scan_out`` arc
was 380 ps because a chain could end far from its port, and the far tiles' scan outputs
then missed their 320 ps budget at the west edge by up to 91 ps. Repair took the target as
out of reach and left the merge network's selection loop at -65 ps. The tile's chains now
end beside their ports, and the top's repair goes on past the ends it cannot close. An
APB fence that held the tile enables 120 um from their loads cost 220 ps of wire on the
enable-to-ray-queue path, and it was taken out again.

.. table:: Placed timing at SS, 5% OCV, 21 ps uncertainty

   ==================  =========  ==========  ==============================================
   run                 WNS        TNS         worst path
   ==================  =========  ==========  ==============================================
   first (2c77d0a)     -91.3 ps   -3,516 ps   ``u_tile_7`` scan out to ``scan_out[69]``
   APB fence           -36.7 ps   -43 ps      ``tile_enable[6]`` to the ray queues' room flag
   final (8e02896)     -17.1 ps   -24 ps      ``u_merge.take_q`` to ``u_merge.row_data``
   clean (f0412e7)     -6.6 ps    -19 ps      not recorded
   ==================  =========  ==========  ==============================================

The final run was placed against the tile's views from its trial clock tree. The clean CI
build at f0412e7 places the same top against the views of the routed tile, whose clock
latency is lower, and reads -6.6 ps.

First global route
------------------

The per-cut figures count the route guides that cross each cut, against the usable tracks
(capacity less blockage, before the router's reserve). Every cut stays within the
specification's budget of 70% of its usable tracks, and none has overflow.

.. table:: East-west cuts at the first global route (final run)

   ===============  =======  ===========  ===========  ============  ======
   cut              x um     M2           M4           M6            share
   ===============  =======  ===========  ===========  ============  ======
   vertex SRAM 0    18.2     31/350       96/398       500/1200      27.6%
   vertex SRAM 1    50.7     188/441      251/385      759/1211      50.2%
   vertex SRAM 2    67.3     220/439      257/400      860/1226      55.3%
   vertex SRAM 3    100.3    220/431      249/418      1008/1309     58.6%
   survivor SRAM 0  310.6    193/403      237/404      598/1199      43.8%
   survivor SRAM 1  343.1    210/431      244/413      554/1225      41.6%
   survivor SRAM 2  359.7    94/430       193/420      405/1230      28.4%
   survivor SRAM 3  392.7    36/391       60/408       200/1226      12.5%
   spine middle     210.3    363/2358     819/1958     605/1294      26.0%
   ===============  =======  ===========  ===========  ============  ======

The final run also lowered the global-route reserves on M4 and M6, where the east-west
wires pass the SRAMs. The requirement of no overflow in the spine is not met: 186 tracks overflow, all at
x 72 to 110 um and y 50 to 80 um, in the rows under the east vertex SRAM pair and at the
bottom of its channel. The SRAMs' read pins lie in their lower 37 um, so the feeder's read
and realignment registers and column 0's broadcast registers settle low, and their wires
leave through the south rows beside tile 4's bus. The north rows are almost free.

.. table:: Spine overflow and timing by run

   ================================================  ==========  =========  ============
   change                                            overflow    placed     global route
   ================================================  ==========  =========  ============
   first floorplan (smaller tile)                    111         -91.3 ps   not read
   APB fence, blockages at the SRAM channel mouths   464         -36.7 ps   -80.5 ps
   blockages out, enables out of the fence           562         +2.8 ps    -73.1 ps
   column 0's tile side fenced at its pins           7,844       -50.1 ps   -65.8 ps
   survivor-valid registers in merge fence (final)   186         -17.1 ps   -112.6 ps
   padding on feeder, vertex buffer and column 0     311         -0.1 ps    -54.4 ps
   ================================================  ==========  =========  ============

Lower routing reserves and more router iterations barely moved the overflow, so it needs
a structural change: more rows under the vertex SRAM group, or the feeder's read and
realignment registers moved up from the bottom of the channel.

Timing after the global route is -112.6 ps. Apart from the merge network's packing
(-49.4 ps, 319 ps of logic), the failing paths are long wires:

.. table:: Worst paths after the first global route

   ========  ==========================================================  ================
   slack     path                                                        wire
   ========  ==========================================================  ================
   -112.6    feeder realignment select to ``beat_vertex_q``              254 um, fanout
   -88.5     ``u_tile_7`` scan out to ``scan_out[65]``                   325 um
   -72.8     ``beat_vertex_q`` to column 3's broadcast register          280 um
   -50.6     column 0's broadcast register to ``u_tile_0``               192 um
   -49.4     ``u_merge.take_q`` to ``u_merge.row_data``                  logic
   -47.4     ``scan_in[57]`` to ``u_tile_6``                             217 um
   -39.8     ``ray_data[114]`` to the ray queues' room flag              206 um
   ========  ==========================================================  ================

The plan holds two wire stages in the broadcast for this case, and the latency at L = 5 is
17 cycles against 22, so a broadcast stage between the feeder and the far columns and a
register stage on the far tiles' scan paths are the next changes. Neither was made in
this run.
