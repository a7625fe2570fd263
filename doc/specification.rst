ogeechee-vcu specification
==========================

ogeechee-vcu culls the micro-triangles of displaced micromesh blocks against rays ahead of the RT core's exact intersection test. The micromesh decoder writes each level-3 block (45 micro-vertices, 64 micro-triangles) into the vertex buffers, and the ray setup unit sends one ray record per tile for that block. The feeder broadcasts the block to eight identical cull tiles, L vertices per cycle. Each tile shears the vertices into its ray's frame, gives every vertex four outcode bits, culls the triangles whose three vertices share a set bit and sends the indices of the survivors to the merge network. The merge network packs them into 32-bit survivor records and writes them to the survivor lists, which the exact-test unit drains through the east port. A 544-bit texture return bus passes through the block from north to south with two register stages.

The block is built at two levels. The tile is hardened once and placed eight times, and the top holds the tiles, eight 256x128 SRAMs and the spine logic. Sign-off runs at both levels, and a flat timing run covers the hierarchy. One block serves one SM, and the chip holds 96 of them.

.. table:: Levels and names

   =====================  ===================================================================
   item                   value
   =====================  ===================================================================
   top level              ``vcu``
   hardened tile          ``vcu_tile``, instances ``u_tile_0`` to ``u_tile_3`` in the north
                          row and ``u_tile_4`` to ``u_tile_7`` in the south row, west to east
   clocks                 ``clk`` (core, 709 ps), ``apb_clk`` (APB, 5 ns), asynchronous
   resets                 ``rst_n`` and ``apb_rst_n``, active low, synchronous to their clocks
   modes                  ``func`` and ``shift``
   sizing parameter       ``LANES`` (L) in ``vcu_pkg``, accepted range 2 to 5, set to 5
   memory                 ``fakeram_256x128`` of the ASAP7 platform, behind ``vcu_sram``
   reference model        ``model/vcu_model.py``
   =====================  ===================================================================

The ports, registers and transfers are specified in the Interface specification. This document specifies the function, the arithmetic, the pipeline and its budgets, and the physical plan.

Data formats
------------

A vertex holds three 16-bit unsigned coordinates (x, y, z) in block-local grid units. Five vertices fill a 256-bit row, and a block is nine consecutive rows holding vertices 0 to 44 in order. The first row of a block carries a flag, and every row carries the block index, a 14-bit label that the block passes on to its survivor records. Index 3FFF is reserved.

A ray record holds the ray origin (Ox, Oy, Oz) as 22-bit signed values in grid units with 4 fraction bits, the shears Sx and Sy as 16-bit signed values with 14 fraction bits, a 3-bit dominant-axis permutation, a 12-bit ray ID and the index of the tile that takes it. The origin is given in block axis order and is permuted together with the vertex. Sx and Sy belong to the permuted axes, so x' uses Sx and y' uses Sy after the swap.

The permutation selects the dominant axis kz from bits [1:0] and sets kx = (kz + 1) mod 3 and ky = (kz + 2) mod 3, with axis 0 = x, 1 = y and 2 = z. Bit 2 swaps kx and ky. Code 3 in bits [1:0] is reserved. It sets a sticky error flag and the tile treats it as kz = 2.

.. table:: Permutation codes

   ====  ==  ==  ==
   code  kx  ky  kz
   ====  ==  ==  ==
   0     y   z   x
   1     z   x   y
   2     x   y   z
   3     x   y   z
   4     z   y   x
   5     x   z   y
   6     y   x   z
   7     y   x   z
   ====  ==  ==  ==

A survivor record holds the ray ID, the block index and the triangle index (0 to 63). A record of all ones marks an empty slot. No real record can be all ones, because its block index would be the reserved 3FFF. The bit positions of every format are given in the Interface specification, section Formats.

Arithmetic
----------

For each vertex and ray, with p = (px, py, pz) the permuted vertex and (Opx, Opy, Opz) the permuted origin, the lane computes

.. math::

   x' = (16\,p_x - O_{px})\,2^{14} - S_x\,(16\,p_z - O_{pz})

   y' = (16\,p_y - O_{py})\,2^{14} - S_y\,(16\,p_z - O_{pz})

Multiplying the vertex by 16 aligns it to the origin's four fraction bits, and the factor 2^14 aligns the difference to the shear's fraction bits. x' and y' are therefore the exact sheared offsets scaled by 2^18, and their signs are the signs of the exact values. Every operand is an integer, so nothing is rounded or truncated.

.. table:: Datapath widths

   =============================  =========  ==================================
   quantity                       width      range of values
   =============================  =========  ==================================
   16p                            20 bits    0 to 1,048,560
   difference 16p - O             23 bits    -2,097,151 to 3,145,712
   shear product S (16pz - Opz)   39 bits    magnitude at most 103,078,690,816
   x', y'                         40 bits    magnitude at most 154,618,036,224
   =============================  =========  ==================================

The datapath carries the full generic widths of its operands, which hold every value range above, so no input can overflow it. The multiplier is a carry-save tree in which the row d * 2^14 enters as one more partial product, and one final 40-bit adder gives x'. The sign bit and a zero test of that sum give the outcode.

Every vertex gets four outcode bits: [0] x' < 0, [1] x' > 0, [2] y' < 0 and [3] y' > 0. A zero value sets neither of its two bits. A triangle is culled when the AND of its three vertices' outcodes is nonzero. The cull tree also forms group culls, the AND over all vertices of a level-2 group (4 triangles, 6 vertices) and of a level-1 group (16 triangles, 15 vertices). A group cull can only cull triangles that their own test culls, so the survivor set is the same with or without it. The reference model computes both and checks that they agree.

Vertex numbering and triangle table
-----------------------------------

The vertices are the lattice points (i, j) with i, j >= 0 and i + j <= 8, and vertex (i, j) has the index n(i, j) = 9j - j(j - 1)/2 + i. The block corners are P0 = (0, 0), P1 = (8, 0) and P2 = (0, 8). A triangle (a, b, c) is subdivided at the lattice midpoints ab, bc and ca into four children, numbered

* 0: (a, ab, ca)
* 1: (ab, b, bc)
* 2: (ca, bc, c)
* 3: (bc, ca, ab)

Starting from (P0, P1, P2) and subdividing three times, triangle t = 16 c1 + 4 c2 + c3 is child c3 of child c2 of child c1. Triangles 16g to 16g + 15 therefore form level-1 group g, and 4h to 4h + 3 form level-2 group h. The vertex order within each row of the table below is the order of the construction and carries no meaning for the cull.

The numbering and the table below are generated by ``python3 model/vcu_model.py --table``, which writes them as reStructuredText. To regenerate them, run ``python3 model/vcu_model.py --table > doc/triangle_table.rst``.

.. include:: triangle_table.rst

Units and pipeline
------------------

.. table:: Units

   ================  ======  =================================================================================
   unit              level   function
   ================  ======  =================================================================================
   write queue       top     takes rows from the vertex write port and writes them into the vertex buffers
   vertex buffers    top     two buffers of two SRAMs, each a ring of 28 nine-row block slots. Blocks
                             alternate between the buffers in arrival order, and the feeder's read has
                             priority over a queued write
   framing           top     opens a block on a row with the first-row flag, closes it after nine rows and
                             retires malformed blocks as described in the Interface specification, section
                             Errors and reserved codes
   ray distributor   top     steers each record to its tile's two-entry queue, whatever the enables are,
                             and checks the ray order
   feeder            top     reads a block's nine rows, realigns five vertices a row to L a beat and
                             broadcasts ceil(45/L) beats to the enabled tiles
   column registers  top     per tile column, a wire stage and a column register toward the tiles and on
                             the outcode credits, and one register on the survivor records and their
                             credits
   lane (L a tile)   tile    permutes, subtracts, multiplies and forms the outcode of one vertex a cycle
   cull tree         tile    three outcode buffers, the 64 triangle culls, the group culls and the survivor
                             mask
   compaction        tile    mask queue of four, 64-input prefix sum in two stages, up to four survivors a
                             cycle in triangle order
   merge network     top     registers the 32 record slots of the tiles, a 16-record queue per tile, and
                             packs the oldest records, up to eight, into one row a cycle with round-robin
                             priority among tiles
   survivor lists    top     two lists of 256 rows in two SRAMs each, written by the merge network and read
                             through the east port
   APB registers     top     enables, sticky error flags and survivor counters, reached through a
                             request and acknowledge handshake from ``apb_clk``
   reset stretcher   top     makes one internal core reset of at least 16 cycles for both levels
   pass-through      top     ``tex_in`` to ``tex_out`` through two registers on ``clk``
   ================  ======  =================================================================================

The feeder starts a block when all nine of its rows are in the buffer (a ninth row that is written in the cycle of the start counts, and the block's first read follows a cycle later), all eight ray queues hold a record and every enabled tile has a free outcode buffer. At the start it samples the enable mask once, pops all eight records and sends the block, each tile's record with its first beat, to the enabled tiles only. With every tile disabled it still retires blocks and records. A malformed block is retired in its turn without a broadcast, once all eight queues hold a record. Blocks follow each other with no idle beat. A buffer slot is free for writing again once the feeder has read its ninth row.

Throughput
~~~~~~~~~~

Each tile finishes one ray-block pair every ceil(45/L) cycles, the block period. The feeder reads 9 rows per block period, the ray port carries 8 records and the merge network writes up to 8 records a cycle, so no shared resource sets a lower rate while survivors average at most one per tile per cycle.

.. table:: Block period per L

   ==  ===================  =====================
   L   block period         realignment lag
   ==  ===================  =====================
   2   23                   2
   3   15                   1
   4   12                   1
   5   9                    0
   ==  ===================  =====================

LANES is set to 5. The first synthesis at L = 4 gave about 15,000 cells a tile and 55,000 for the top's own logic, far below the estimate of 39,000 a tile, and L = 5 comes nearest the estimates. The run record "First synthesis and the choice of LANES" gives the counts. At L = 5 the feeder reads a row in every cycle, so the write side has exactly the other buffer's block period to write the next block, and the start in the cycle of the ninth row's write is what keeps the block period at 9.

Latency
~~~~~~~

Row 8 is read for the beat that needs vertex 40, so the beat that carries vertex 44 leaves (ceil(45/L) - 1) - floor(40/L) cycles later. This realignment lag is listed above. The latency from a block's last row read to its first survivor write, with empty queues, is

.. table:: Latency in cycles

   ================================================================  ==  ==  ==  ==
   stage                                                             L2  L3  L4  L5
   ================================================================  ==  ==  ==  ==
   SRAM read to feeder register, realignment to beat register        2   2   2   2
   realignment lag to the beat with vertex 44                        2   1   1   0
   broadcast wire stage, column register, tile input register        3   3   3   3
   permute and subtract, multiply tree, final add and outcode        3   3   3   3
   cull tree to mask, prefix sum (2), selection to tile output       4   4   4   4
   column register, merge input register, merge (2) to row register  4   4   4   4
   row to the survivor SRAMs                                         2   2   2   2
   total                                                             20  19  19  18
   with the remaining reserved broadcast wire stage                  21  20  20  19
   ================================================================  ==  ==  ==  ==

The limit is 22 cycles. At most three wire stages may be added on this path. One of them is the broadcast wire stage in the table, which the first global route of the top called for (the broadcast to the far columns runs about 280 um), and one more is reserved in the broadcast. Inside the tile, the beat with the last vertex at the ``bc_`` pins gives the first survivor at the ``srv_`` pins 8 cycles later.

Credit loop
~~~~~~~~~~~

Each tile holds three outcode buffers at every L, and the feeder keeps one credit counter per tile, reset to three. A block start to an enabled tile takes one credit. The tile returns it with a one-cycle pulse as soon as its cull tree has taken the block's outcodes. A credit returned in the same cycle as a block start is counted with it.

The loop runs from a block's first row read to the earliest first row read that can reuse its outcode buffer. Counted from the first read at cycle 0, the last beat is in the beat register at cycle ceil(45/L) + 1. The broadcast wire stage, the column register, the tile input register, three lane stages, the cull tree's take with the credit register, the credit's column register and wire stage, the feeder's counter and decision, and the next read add 11 or 12 cycles, depending on whether the decision and the read share a cycle. One more wire stage remains reserved in the broadcast and one in the credit return.

.. table:: Credit loop in cycles

   ==  ================  =====================  =================  ===================
   L   loop              with reserved stages   two block periods  three block periods
   ==  ================  =====================  =================  ===================
   2   35 to 36          37 to 38               46                 69
   3   27 to 28          29 to 30               30                 45
   4   24 to 25          26 to 27               24                 36
   5   21 to 22          23 to 24               18                 27
   ==  ================  =====================  =================  ===================

With two buffers the loop closes at L = 2 only and at L = 3 with no margin. Three buffers hold it at every L with at least three cycles to spare, so one buffer count serves every L and the feeder never waits on a credit while survivors drain at the promised rate.

Queue depths
~~~~~~~~~~~~

The queues behind the cull tree are sized against a drain of one record per tile per cycle, which is the rate the merge network gives each tile when all eight are busy. The compaction's four a cycle does not set the depth. Throughput is promised for every survivor pattern in which no tile has more than four block periods' worth of survivors in any four consecutive blocks (48 at L = 4). The largest burst of that kind is 48, 0, 0, 0 in every tile. At L = 5 the largest such burst is 36, 0, 0, 0. A heavier pattern is drained at one record a tile a cycle, so 48, 0, 0, 0 at L = 5 takes 12 cycles a block, which the testbench checks as well. The survivor port passes one row a cycle while rows wait and ``srv_rd_ready`` is high, a swap of the lists included, so the block period holds at the port too.

In that pattern at L = 4 the mask of the 48-survivor block enters the compaction at cycle 0. The compaction sends four records a cycle until the tile's merge queue of 16 is full, after about five cycles, and one a cycle after that, so it releases the mask at about cycle 33 and the queue drains by cycle 48. The masks of the next two blocks arrive at cycles 12 and 24 and wait, and the third arrives at 36 after the burst mask has left. At most three masks are held against the mask queue's four, and the next burst arrives at cycle 48 to an empty queue. The cull tree therefore always finds room for a mask, returns its credit at once, and the feeder keeps the block period. The merge queue's 16 entries also cover the round trip of its credits (``srv_credit``) of about six cycles, so a tile drained at one record a cycle never waits for a credit.

A full write list with an undrained read list stops the merge network. The tiles then stop on their merge credits, the masks back up, and the feeder stops on the outcode credits. No record is lost at any stage.

Clocks, resets and modes
------------------------

``clk`` and ``apb_clk`` are asynchronous in ``func`` mode. The only crossing is the APB handshake (request into ``clk``, and acknowledge with the core-in-reset flag into ``apb_clk``). Its address, write data and read data are held stable while the synchronized control qualifies them. Every synchronized control signal goes through ``vcu_sync`` and is constrained with ``set_max_delay -ignore_clock_latency`` of one destination period and ``set_false_path -hold``, never with a clock group. ``apb_rst_n`` reaches the core end of the handshake through a ``vcu_sync`` as well.

Both resets are synchronous and act alone. ``rst_n`` is registered once into an internal reset that lasts at least 16 cycles and at least as long as ``rst_n`` is low. The tiles get it through the broadcast wire stage and their column register and register it once more at their input, and the top's own copy is delayed by the same three stages, so both levels are in reset in the same cycles. A core reset empties the buffers, queues, lists and credits, restores the enables to all ones and clears the error flags and counters. ``apb_rst_n`` resets both ends of the APB handshake and nothing else. The core end is held in reset for at least four more ``clk`` cycles after the synchronized release, so that a request level left from before the APB reset has settled low before the core end looks at it. The pass-through has no reset and runs through either reset. The outcome at every port is given in the Interface specification, section Resets.

In ``shift`` mode both clock ports are driven at 10 ns, ``scan_en`` is 1 and every clock gate is open. ``func`` mode has ``scan_en`` at 0.

Floorplan
---------

.. |synth_area| replace:: 2,684 um\ :sup:`2`
.. |placed_area| replace:: 3,179 um\ :sup:`2`
.. |tile_area| replace:: 5,175 um\ :sup:`2`
.. |tile_width| replace:: 101.952 um
.. |tile_height| replace:: 52.380 um
.. |channel| replace:: 11.664 um
.. |die_width| replace:: 442.8 um
.. |die_height| replace:: 221.4 um
.. |figures_source| replace:: the trial placement of the tile at LANES = 5
.. |spine| replace:: 116.64 um

The outline is 2:1 with four tiles above and four below an east-west spine. The tiles are at most 12 um apart and flush with the die edge. The north row is the south row mirrored about the x axis (MX), so every tile's pins lie on its spine-facing edge.

Tile and die size
~~~~~~~~~~~~~~~~~

With A the tile's area at 62% utilization, w and h its width and height, c the channel between tiles and s the spine height, the outline gives

.. math::

   w\,h = A, \qquad 4w + 3c = 2\,(2h + s)

A counts the cells of the routed tile, so it is taken from a trial placement with scan flops, clock tree and timing repair, not from synthesis, and divided by 0.62. The plan's first estimate (39,000 cells of about 0.11 um\ :sup:`2`, A = 8,300 um\ :sup:`2`, a tile of about 116 x 72 um and a die of about 494 x 247 um) was replaced by |figures_source|: the synthesized tile of |synth_area| grew to |placed_area| (1.18 times) with the trial clock tree and repair, which gives the core area A below. The run record "Tile outline from the trial placement" holds the figures, and the substitution definitions at the head of this section are the one place where they are updated.

.. table:: Floorplan figures

   ====================  ==============
   figure                value
   ====================  ==============
   tile area A           |tile_area|
   tile width w          |tile_width|
   tile height h         |tile_height|
   channel c             |channel|
   spine height s        |spine|
   die                   |die_width| x |die_height|
   ====================  ==============

The floorplan scripts round the tile to the row (0.27 um) and site (0.054 um) grid, and round the spine up from its least height to |spine| so that the die stays on the row grid and the east tiles' pins stay on track with every channel at or below 12 um. The tile's die includes a 0.54 um margin round its core. The pins on the north edge sit on tracks clear of the M5 straps, so that edge needs no wider margin.

Spine
~~~~~

The SRAM is 16.72 um wide and 84 um tall with all of its pins on the left edge on M4, so the SRAMs stand upright in R0 or MY with their pins facing the logic they serve. An SRAM blocks M1 to M4 and the tiles block M1 to M6, so an east-west wire can pass an SRAM group only on M6 over it, or on M2, M4 and M6 in the cell rows above and below it. A spine of 104 um would leave the least 10 um of rows above and below every SRAM (84 + 2 x 10). The first global routes at 105.84 um overflowed in the rows below the eastern vertex SRAM pair, where the survivor bus of tile 4, the broadcast to tile 4 and the feeder's own wires meet the channel's mouth, so the spine is |spine|, the last height on the grid that keeps the channels between tiles (|channel|) within the 12 um allowed. The SRAMs keep the least 10 um of rows to the north, and the other 22 um lie south of them, where the overflow was. A soft placement blockage keeps cells out of the rows just east of that channel's mouth, so that they are left to the wires. Global placement swells cells where its trial routes overflow and aims at 90% of each gcell's tracks, because the clock tree, hold repair and the buffers on routed wires fill the rows below the vertex SRAMs further. M7 is vertical and M8 and M9 carry power, so no other layer runs east-west in the spine.

From west to east the spine holds

* the west interface (APB registers and synchronizers, the write queue, the ray input register)
* the vertex SRAM group, as two pairs in MY and R0 whose pins face a channel of logic between them, one pair per buffer
* the feeder and the ray distributor with its queues, beside the group
* the column registers of columns 0 and 1
* the merge network on the centre line
* the column registers of columns 2 and 3
* the survivor SRAM group, two pairs arranged like the vertex group, one pair per list
* the read port at the east end

The ray queues sit east of the vertex group so that only the ray port crosses it, not the eight records of a block start. Every tile is the same block, so each has its pin field at the same place on its edge (x 23 to 78 um of the tile). The fields of tiles 0 and 4 therefore lie under the vertex SRAM group, and their buses cross the eastern vertex SRAM on their way to the column registers, the feeder and the merge network.

East-west cut budgets
~~~~~~~~~~~~~~~~~~~~~

Each cut across the spine must use no more than 70% of its usable east-west tracks. The pitches are those of the ASAP7 technology LEF (M4 0.048 um, M6 0.064 um). M2 has no pitch in the LEF, and the platform's track definition gives 0.036 um with seven tracks in every 0.27 um row. M2 keeps 30% of its tracks for long wires because the cells' own connections and the followpin rails take the rest. M4 keeps 60% and M6 75% after the spine's M5 and M6 straps, their via stacks and local routing.

.. table:: Usable east-west tracks

   =====  ========  ================  ======  ======  ================  ======  ======
   layer  pitch     over an SRAM      tracks  usable  middle cut        tracks  usable
   =====  ========  ================  ======  ======  ================  ======  ======
   M2     0.036 um  32.6 um of rows   846     254     116.6 um of rows  3,024   907
   M4     0.048 um  32.6 um of rows   680     408     116.6 um of rows  2,430   1,458
   M6     0.064 um  116.6 um          1,822   1,367   116.6 um          1,822   1,367
   total                                      2,029                             3,732
   70%                                        1,420                             2,612
   =====  ========  ================  ======  ======  ================  ======  ======

The survivor bits of the tiles are 8 x 128 = 1,024, half from each side of the middle, each tile's 128 with 4 valid bits and 4 merge credit bits. The broadcast is L x 48 vertex bits plus 19 control and credit wires per column (two valids, the first-beat flag, the 14-bit block index and two credit returns). A ray record is 128 bits per tile, and each tile's 8 scan inputs and 8 scan outputs run from the west edge. The texture bus runs north to south on M7 and does not enter these cuts.

.. table:: Wires per cut at L = 4

   =========================================  ===========  ===========  ===========
   wires                                      vertex SRAM  survivor     middle
   =========================================  ===========  ===========  ===========
   buffer rows to the feeder (two buffers)    512
   buffer control                             40
   ray port                                   130
   scan to the tiles                          128                       64
   enables, error pulses, counter increments  48                        36
   resets, ``scan_en``, gate controls         12           4            12
   survivor records and merge credits                                   544
   broadcast to columns 2 and 3                                         422
   ray records of columns 2 and 3                                       512
   row to a survivor list                                  276          276
   list rows to the read port                              256
   list control                                            16
   total                                      870          552          1,866
   share of usable tracks                     43%          27%          50%
   =========================================  ===========  ===========  ===========

The vertex SRAM column is the cut over the easternmost vertex SRAM, the worst of its group. The survivor column is the cut over the second or third survivor SRAM, where the write row to the far pair and the near pair's read rows overlap. The middle cut is the centre line, with the merge network's selection on it so that one half's records cross. At L = 5 the broadcast grows to 518 and the middle cut to 1,962 (53%). The table leaves out the buses of tiles 0 and 4 (about 522 wires each at L = 5), which cross the eastern vertex SRAM because of the shared pin field. With them the vertex cut holds about 1,914 wires, 94% of the usable tracks counted with the reserves above, so the plan's budget is not met there. The router's own count, which takes its layer adjustments in place of these reserves, is the figure that the layout is held to: the spine cut report of every global route gives the crossing wires and usable tracks of each cut, and the overflow in the gcells around it.

Texture bus
~~~~~~~~~~~

``tex_in`` enters on the north edge and ``tex_out`` leaves on the south edge at the same x, bit 0 westmost, spread over the outer three quarters of the die width so that it runs on M7 over the tiles and stays clear of the merge network. The first register stage sits in the north half of the spine and the second in the south half.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input lands on a register and every tile output leaves from one, except ``clk`` and ``scan_en``. Each tile boundary path runs between a column register in the spine and a register next to the tile pin, and both are clocked within the port skew limit. Of the 709 ps period, 21 ps is setup uncertainty, which leaves 688 ps for the path.

The top's side of the path holds the column register's clock-to-Q (about 90 ps for an LVT flop at SS) and the buffered wire from the spine to the pin field, up to about 110 um. The tile's side holds a short wire from the pin to its register and the setup time (about 20 ps). The top gets 400 ps and the tile the remaining 288 ps, so the tile's ports are constrained with

.. table:: Tile port budgets, func mode

   ===============  ==========  =====
   ports            max         min
   ===============  ==========  =====
   ``scan_in``      0.40 ns     0.05 ns
   other inputs     0.40 ns     0
   ``scan_out``     0.55 ns     0
   other outputs    0.40 ns     0
   ===============  ==========  =====

The scan ports are the exception. The scan outputs leave the chain-end flop next to the pin, and the top takes them on to its west edge, about 340 um from the eastern tiles, within the top's own output budget of 320 ps. With the tile's arc of about 150 ps after the mean clock arrival, the top missed on these paths at every stage of its flow, so the tile keeps them to 0.55 ns, about 140 ps. The scan inputs come the same way, and with a minimum of 0 the tile padded the hold of each chain's first flop with about 100 ps at SS, which the eastern tiles' 100 ps and more of top wire made needless. Their minimum is 0.05 ns, which covers that hold, and the top pads the scan inputs of the western tiles itself, in both modes. The minimum of 0 makes the tile hold-clean by itself on every other port. At the top the real minimum is at least the column register's clock-to-Q, which covers the skew left between the two sides. In ``shift`` mode every tile port has 2.0 ns against the 10 ns shift clock, as the top's ports do. ``scan_en`` reaches the scan enables and the clock gates' test enables through a buffer tree, and is held in both modes, so no path from it is timed.

Power
-----

The tile's grid has rails on M1 and M2 and straps on M5 and M6, and its supply pins are its M6 straps. The top has the same rails and straps in the spine and an M8 and M9 mesh over the whole block, which reaches the tiles' M6 pins through M7 vias. The supply is taken to enter the top's M9 straps at bump sites 50 um apart in x and y for each rail, each feeding the straps under a 16 um pad.

Static IR drop is limited to 3% per rail in all. Because the drops of the two levels add and the top carries the current of the whole block from the supply points, the tile gets 0.5% and the top 2.5%. Each SRAM counts 2.0 mW. Figures from the typical-only SRAM model are estimates.

Clock tree
----------

``clk`` enters on the west edge at the spine's centre line. A trunk runs east along the spine and branches to the column registers, the merge network, the SRAMs and each tile's ``clk`` pin. Each tile's pin is reached earlier than the spine registers by the tile's own insertion delay, so that the registers on both sides of every tile boundary are clocked within the port skew limit. The SRAMs' clock pins are balanced with the registers that talk to them, not with the tiles. ``apb_clk`` has its own small tree in the west.

Scan and clock gating
---------------------

Every flop is a scan flop. Each tile has eight chains and the top has eight, each level balanced within 10%, stitched by location after the first global placement. Chains 0 to 7 are the top's and chains 8 + 8t to 15 + 8t are those of ``u_tile_t``. A top chain that changes clock tree does so through a lockup latch, and no chain ends on the first stage of a synchronizer.

Once the top's clock tree is built, each top chain is reordered within the part that runs on ``clk``: the flops of one leaf net follow each other, and the leaves follow the order in which the chain first met them. A scan hop then launches and captures on one leaf wherever it can, so it needs no hold padding. The scan flops keep an unconditional check on their scan input, so every scan hop is still timed against ``clk`` in ``func`` mode, where ``scan_en`` is 0.

``scan_en`` is held in both modes, at 0 in ``func`` and at 1 in ``shift``, so no path from it is timed. At the top its tree is built for slew and load alone: a root buffer at the port, one branch buffer for each eighth of the spine's width, and a leaf buffer for each group of at most 48 enables within a 30 um bin. The slowest edge at an enable pin is held under 200 ps at SS.

Clock gates (``vcu_clock_gate``) are placed on every register group that has a load condition or carries data qualified by a valid, with one gate per group. A data group loads only with its valid and otherwise holds, so it keeps its last valid value, or is unknown until the first one, and no consumer reads it while the valid is low. This covers the lane, cull and compaction registers of an idle tile, the tile's input registers, the merge queues, the feeder, the vertex buffer's block indices, the column registers' beat and survivor data, the merge network's input and row registers, the survivor lists' SRAM pin registers and the APB registers. Each ray half and each survivor record of a column register has its own gate, driven by the valid of its own tile or record. The tile's block index and ray fields load only with a valid first beat, because no other beat reads them. The gates of the tile enables and of the survivor counters are open while the core reset is low, and a counter is clocked only in a cycle in which it adds a nonzero count. The valids, credits and resets themselves take every edge, as do the groups in the table below. Every gate's test enable is ``scan_en``, so every gate is open in ``shift`` mode. The ``shift`` constraints therefore leave out the hold checks of the gates' enable pins, a false path inside ``clk`` and ``apb_clk``. Its proof is the gate enable check (``make gate-enable-check``, part of ``make signoff``): on the routed top that sign-off reads, it traces every gate's test enable back to the ``scan_en`` port through buffers and an even number of inverters only, reads from the kit's Liberty view that each gate master is a ``latch_posedge_precontrol`` gate whose latch is set whenever the clock is low and the test enable high and whose output is ``CLK & IQ``, and reads the constraints' case analysis of ``scan_en`` at 1 and the false path's pin list. ``make gate-enable-cases`` shows it failing on ten bad inputs and passing one good layout.

.. table:: Registers on the ungated clock

   ===================================  =====  =====  ===================================================================
   group                                level  flops  reason
   ===================================  =====  =====  ===================================================================
   pass-through stages                  top    1,088  ``u_north`` and ``u_south`` have no valid, and ``tex_out`` is a port
                                                      that is observed in every cycle
   column valid and reset stages        top    56     ``wire_beat_valid``, ``beat_valid_out`` and ``srv_valid_out``
                                                      qualify the gated data, and ``wire_reset_n`` and ``reset_n_out``
                                                      must run while the core reset is low
   column credit stages                 top    48     ``srv_credit_out``, ``wire_tile_credit`` and ``tile_credit_out``
                                                      carry one-cycle pulses whose return to zero must pass as well
   core reset                           top    14     ``vcu_reset`` stretches and delays the reset, so it runs while
                                                      every other enable is still unknown
   synchronizers                        top    6      the three ``vcu_sync`` sample every edge
   APB handshake                        top    8      ``request``, ``apb_pready``, ``apb_pslverr``, ``decoded``,
                                                      ``acknowledge`` and the core end's reset stretch qualify the request
                                                      and response registers
   error flags and record counts        top    40     ``error_flags``, ``record_count_q`` and ``record_total`` load
                                                      pulses that can come in any cycle, and a count of zero must pass
   feed control state                   top    361    valids, credits, counts, pointers and slot flags of the feeder,
                                                      vertex buffer, write queue and ray distributor, with a synchronous
                                                      reset, which qualify the gated groups
   merge selection state                top    469    ``available``, ``write_end``, ``write_position``,
                                                      ``bank_source``, ``owner_q``, ``take_q``, ``priority_order``, the
                                                      empty flags and the valids change in nearly every cycle of traffic
   merge window selects                 top    88     ``rotate_q`` and ``oldest_half_q`` are recomputed from the read
                                                      pointers in every cycle and have no valid of their own, as
                                                      ``owner_q`` qualifies the window a cycle later
   vertex buffer head block             top    28     ``head_block_q`` follows the head slot's lookup in every cycle, and
                                                      the feeder samples it at a block start that no earlier valid
                                                      announces
   survivor list control                top    50     list counts, ``sram_ce``, ``sram_we``, the read valids and the
                                                      prefetch pointers have a synchronous reset, and ``read_list_1``
                                                      and ``read_list_2`` are one flop a stage, where a gate saves
                                                      nothing
   tile control                         tile   49     ``reset_n``, ``in_valid``, ``in_credit``, ``s1_valid``,
                                                      ``s2_valid``, ``bc_credit``, the beat and slot counters, the
                                                      outcode buffer's slot flags, the mask queue's pointers and the
                                                      compaction's valids, counts and credit qualify the gated groups
   ===================================  =====  =====  ===================================================================

Timing
------

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 21 ps setup and 8 ps hold uncertainty, a 10% derate on the SRAMs (typical view only; their clock-to-output delay is scaled by 0.9 or 1.1, whichever is pessimistic, and their setup and hold requirements are 10% larger) and the port budgets of the Interface specification. The expected critical paths are the lanes' multiply, the prefix sum, the merge network's selection and the long spine wires. Each is pipelined before the first placement: the multiply as a carry-save tree and a final adder in two stages, the prefix sum in two stages, the merge selection in two, and every tile boundary and column register as a plain register-to-register wire. Placed timing at SS with scan flops, clock gates, OCV and uncertainty must be within 5% of the period before routing starts.

SLVT cells stay at or below 35% of each level's cells. LVT is the base and RVT serves where timing allows.

Verification
------------

The reference model computes x' and y' with unbounded integers, applies the framing, ray-order and permutation rules and gives, per tile, the ordered survivor records with the counters and error flags. Its own tests run with ``python3 -m unittest discover model``. The top testbench compares every survivor list with the model, with order free between tiles and kept within a tile, and checks the pass-through bit for bit at two cycles in every run.

.. table:: Testbench runs

   ====================================  ================================================================
   run                                   what it shows
   ====================================  ================================================================
   ``vcu_tb +test=workload``             sustained traffic at the block period, FIGURE ``block_cycles``
                                         and ``latency_cycles``, activity for power
   ``vcu_tb +test=backpressure``         ``srv_rd_ready`` held low and random, full lists, merge and
                                         credit stalls, no record lost or repeated
   ``vcu_tb +test=core_reset``           ``rst_n`` of 1 and 2 cycles at every offset of the block period
                                         in mid-traffic, ready outputs, no pre-reset record, a transfer
                                         in the first cycle after
   ``vcu_tb +test=apb_reset``            ``apb_rst_n`` alone in mid-traffic and in mid-write, one-cycle
                                         pulses, a write takes effect once or not at all, an access in
                                         the first ``apb_clk`` cycle after
   ``vcu_tb +test=apb_core_reset``       core resets of 1 to 40 cycles at every phase of an APB read and
                                         write, ``apb_pslverr``, read data, register state and
                                         ``apb_pready`` always rising
   ``vcu_tb +test=enables``              enable writes at every offset of the block period in both
                                         directions, ray queues full and nearly empty, ray IDs of every
                                         survivor, bound on ``ray_ready`` low
   ``vcu_tb +test=errors``               block 3FFF with ray ID FFF, short, long and stray rows, ray order
                                         and its recovery, permutation 3, pairing kept after each
   ``vcu_tb +test=rays_early``           ray records 20 or more cycles ahead of the rows and a 30-cycle
                                         pause of the decoder mid-stream
   ``vcu_tb +test=burst``                48, 0, 0, 0 survivors per block in every tile, FIGURE
                                         ``block_cycles``
   ``vcu_tb +test=vertex_depth``         no ray record sent, ``vtx_wr_ready`` high through the 504 rows
                                         of 56 blocks, good and with reserved indices, FIGURE
                                         ``vertex_rows_before_stop``
   ``vcu_tb +test=port_rate``            block period at the survivor port with ``srv_rd_ready`` high, at
                                         one record a tile a cycle, 36, 0, 0, 0 and 48, 0, 0, 0, FIGURE
                                         ``port_block_cycles``
   ``vcu_tile_tb +test=edges``           permutations 0 to 7, exact zeros, extreme operands, the origin
                                         case y = 20, Ox = 25, Oy = 15, Sx = 0, kz = 0
   ``vcu_tile_tb +test=random``          random rays and vertices against the model
   ``vcu_tile_tb +test=groups``          outcodes on group boundaries, group culls against the triangle
                                         culls
   ====================================  ================================================================

The project's own checks cover the scan shift simulation through all 72 chains of the netlists, a four-state simulation in which no control output is unknown after reset, flat timing of the whole block, the floorplan check (utilization of the placed and routed tile, keep-outs, pin sides, macro orientation, channel width, chains and routing layers), the Vt mix, skew and insertion delay. The first global route of the top reports the cut budgets above. Every other limit is checked by the sign-off command.
