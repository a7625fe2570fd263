ogeechee-vcu design review
==========================

The plan was reviewed against the requirements before design work, and every fault shown with a failing case was fixed in the specification. Rows R1 to R15 come from the Design review of the architecture plan. Rows C1 to C4 come from the second review of the plan, and C5 to C7 from the review of the taller spine that the first global routes called for.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ray records arrive in cycles 1 to 8 after reset and the first row at cycle 30. The feeder starts at about cycle 10, broadcasts stale SRAM contents as block 0 and never reads the real block 0.
     - serious
     - A block starts only with all nine rows in its buffer, and a slot is free for writing only after the feeder has read it.
     - ``vcu_tb +test=rays_early``
   * - R2
     - An enable change in mid-traffic left a tile pairing block n with ray n+1, kept stale records for later blocks, or deadlocked the ray port behind a full queue.
     - serious
     - Every record is queued whatever the enables. The feeder pops all eight at block start, samples the enables once and sends the block to the enabled tiles only.
     - ``vcu_tb +test=enables``
   * - R3
     - A core reset of 1 or 2 cycles during an APB access replayed a write without ``apb_pslverr``. A longer one gave ``apb_pslverr`` after a replay, and a late acknowledge completed the next access with old data.
     - serious
     - Both ends of the handshake are reset by ``apb_rst_n`` only. The core end answers every request and returns whether the core was in reset, which drives ``apb_pslverr``.
     - ``vcu_tb +test=apb_core_reset``
   * - R4
     - With ``rst_n`` low for one cycle the top left reset a cycle before the tiles, took four survivors of a discarded block and a credit, and a tile overwrote a busy outcode buffer.
     - serious
     - One internal reset of at least 16 cycles, with the top's copy delayed to match the tiles', so both levels are in reset in the same cycles.
     - ``vcu_tb +test=core_reset``
   * - R5
     - Registering every tile input registered ``scan_en`` on a scan flop, so the tile's scan enables followed the shifted bits and its chains could not shift.
     - serious
     - ``clk`` and ``scan_en`` are exempt from the registered boundary. ``scan_en`` reaches the scan and test enables through a buffer tree timed in ``shift`` mode.
     - own scan shift simulation
   * - R6
     - At L = 5 the credit of block n reached the feeder at cycle 18 and block n+2 was read at 19 where 18 was needed, so a tile took 9.5 cycles per block against 9.
     - serious
     - The credit returns as soon as the cull tree takes the outcodes, the loop is budgeted in the specification, and the tile holds three outcode buffers.
     - ``vcu_tb +test=workload`` (``block_cycles``)
   * - R7
     - With a 92 um spine the cut over the easternmost vertex SRAM needed about 85% of its usable tracks, 136% with the ray queues in the west interface, and the survivor group about 103%.
     - serious
     - The spine is 104 um tall with at least 10 um of rows above and below every SRAM. The ray queues sit east of the vertex group, the feeder beside the SRAM channels, and every cut is budgeted at no more than 70%.
     - first global route of the top, floorplan check
   * - R8
     - A tile sized from synthesized area (4,290 um2 in 6,900 um2) reaches 67% to 77% utilization after routing against 62%.
     - serious
     - The tile area is taken from a trial placement with the clock tree and timing repair, about 1.2 times the synthesized area.
     - floorplan check (placed and routed utilization)
   * - R9
     - At 1.15 to 1.3 W/mm2 the top's drop of 1.9% to 2.2% left no margin against a 2.0% share, while the tile used 0.2% of its 1.0%.
     - minor
     - The tile gets 0.5% and the top 2.5%, with each bump modelled as feed points across the strap under a 16 um pad.
     - sign-off static IR drop at both levels
   * - R10
     - The latency table left out the realignment lag, so the latency at L = 4 is 18 cycles, not 17.
     - minor
     - The table has a row for the lag at each L, and at most three wire stages may be added on the path.
     - ``vcu_tb +test=workload`` (``latency_cycles``)
   * - R11
     - With queues sized against the compaction's four records a cycle, 48, 0, 0, 0 survivors per block in every tile stalled the feeder for about 20 cycles every four blocks.
     - minor
     - The mask queue (4) and the merge queue per tile (16) are sized against one record per tile per cycle.
     - ``vcu_tb +test=burst``
   * - R12
     - Ray records sent tile by tile filled tile 0's queue with blocks 0 and 1, held the port, and the other tiles' records for block 0 never entered.
     - minor
     - All eight records of block k must arrive before any of block k+1, and a record out of order sets the ray order flag.
     - ``vcu_tb +test=errors``
   * - R13
     - The conditions for ``vtx_wr_ready`` were stated in two places that disagreed.
     - minor
     - One statement, low during the internal reset and while the write queue is full.
     - ``vcu_tb +test=core_reset``
   * - R14
     - Block 3FFF with ray ID FFF gives FFFFFFFF for triangle 63, which reads as an empty slot, and permutation 3 selects no axis.
     - minor
     - A block with index 3FFF is retired without a broadcast and flagged. Permutation 3 is flagged and taken as kz = 2.
     - ``vcu_tb +test=errors``, ``vcu_tile_tb +test=edges``
   * - R15
     - A block of eight or ten rows shifted the framing of every later block until a reset.
     - minor
     - Bit 254 marks a block's first row, a block of other than nine rows is flagged, and framing restarts at the next flag.
     - ``vcu_tb +test=errors``
   * - C1
     - A dropped or short block left its eight ray records queued, so every later block was culled against the rays of the block before.
     - serious
     - A malformed block is retired in its turn and pops one record per tile without a broadcast. After a core reset both senders restart at the same block.
     - ``vcu_tb +test=errors``
   * - C2
     - At L = 4 the credit loop is 22 to 23 cycles from a block's first row read, and the two reserved wire stages each way make it 26 to 27 against two block periods of 24.
     - serious
     - Three outcode buffers at every L, with the loop budgeted against three block periods.
     - ``vcu_tb +test=workload`` (``block_cycles``)
   * - C3
     - The plan did not say whether the origin arrives in block axes or permuted. With y = 20, Ox = 25, Oy = 15, Sx = 0 and kz = 0, the two readings give x' of opposite sign.
     - serious
     - The origin is given in block axes and permuted with the vertex, and Sx and Sy belong to the permuted axes.
     - ``vcu_tile_tb +test=edges``
   * - C4
     - A one-cycle ``apb_rst_n`` pulse reset the core end while the synchronized request was still high, so the core end repeated a completed write.
     - serious
     - The core end is held in reset for four more ``clk`` cycles after the synchronized release.
     - ``vcu_tb +test=apb_reset`` with one-cycle pulses. The race between the two synchronizers does not occur in a zero-delay simulation, so the run shows only that a write cut by a pulse takes effect once or not at all. The fix rests on the hold being longer than the request synchronizer's two stages.
   * - C5
     - Every tile has its pin field at x 23 to 78 um of its edge, so the buses of tiles 0 and 4 cross the eastern vertex SRAM. Counted with the plan's track reserves that cut holds about 1,914 wires against 2,029 usable tracks (94%), above the 70% budget, and the first routes overflowed at the mouth of the eastern vertex channel.
     - serious
     - The spine grows to 116.64 um with every spare row south of the SRAMs, tile 4's survivor bus is kept to M6 and M7, a soft blockage keeps cells out of the rows east of the channel's mouth, and the global route is repeated with more rounds after repair. The specification's cut table now names the missing buses.
     - Spine cut report of the global route (run record "Top with a taller spine and a routed repair")
   * - C6
     - 116.64 um is the last spine height on the grid that keeps the tile channels within 12 um (11.664 um), so no further height is left for the spine.
     - minor
     - The spare rows are put south of the SRAMs, where the overflow was, rather than split evenly, so that the height is used where it is needed.
     - Floorplan check (tile channels) and the spine cut report
   * - C7
     - The scan pins of tiles 3 and 7 move 21.6 um farther from the west ports, to about 343 um, against budgets of 284 ps in and 320 ps out that the scan paths already missed by 15.5 ps.
     - serious
     - The scan nets of the eastern columns are kept to M6 and M7, their placement buffers are taken out at global route so that repair builds faster chains, and a routed repair mends the rest on extracted parasitics.
     - Sign-off slack check, setup in func mode at SS (run record "Top with a taller spine and a routed repair")
   * - C8
     - The routed tile held 3,210 um\ :sup:`2` of cells, 62.7% of its core, against 62%. Hold buffers (112 um\ :sup:`2`), setup buffers (99 um\ :sup:`2`) and the port buffers (45 um\ :sup:`2`) came after the outline was sized, and a lower hold margin or an area recovery pass after repair each moved the area by under 3 um\ :sup:`2`.
     - minor
     - The core margin at the pin edge is 0.54 um like the other three, since the pins already sit on tracks clear of the M5 straps. The die is unchanged and the core grows to 5,175 um\ :sup:`2`.
     - Floorplan check (utilization of the routed tile, 61.5% to 62.5%)
   * - C9
     - A tile's scan outputs leave about 150 ps after the mean clock arrival, through a clock-gated chain-end flop and a buffer pair, and the top then needs about 200 ps to take those of tiles 3 and 7 to its west edge. The top's repair missed on these paths at every stage, and flat timing missed by 4.3 ps at SS.
     - serious
     - The tile's scan outputs get 0.55 ns in place of 0.40 ns, so that the tile delivers them about 30 ps sooner. A chain end on an ungated flop was tried first and lay 30 um from the pin, which made the arc 37 ps longer. The scan inputs, which missed at the top once its budgets started from the extracted tree, count on 0.05 ns of minimum delay from the top, so that the tile no longer pads their hold with about 100 ps at SS.
     - Sign-off slack check of the tile, flat timing at SS
