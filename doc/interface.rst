ogeechee-vcu interface specification
====================================

The block takes vertex rows and ray records on its west edge and gives survivor rows on its east edge. An APB slave on the west edge holds the tile enables, the error flags and the survivor counters. A texture return bus passes from the north edge to the south edge. Every port is sampled or launched on the rising edge of its clock. An output that changes n cycles after an edge is launched at the n-th rising edge after it. The function behind the ports is given in the ogeechee-vcu specification, and the reference model ``model/vcu_model.py`` gives the expected survivors, counters and flags of any traffic.

Ports of vcu
------------

Budgets are the external input and output delays in ``func`` mode, with a minimum of 0. Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. In ``shift`` mode every port has 2.0 ns against the 10 ns shift clock.

.. table:: Ports of vcu

   ===================  =====  =========  =====  =========  ==============
   name                 width  direction  edge   clock      budget
   ===================  =====  =========  =====  =========  ==============
   ``clk``              1      in         west   clock      709 ps period
   ``rst_n``            1      in         west   clk        284 ps
   ``vtx_wr_valid``     1      in         west   clk        284 ps
   ``vtx_wr_ready``     1      out        west   clk        284 ps
   ``vtx_wr_data``      256    in         west   clk        284 ps
   ``ray_valid``        1      in         west   clk        284 ps
   ``ray_ready``        1      out        west   clk        284 ps
   ``ray_data``         128    in         west   clk        284 ps
   ``apb_clk``          1      in         west   clock      5 ns period
   ``apb_rst_n``        1      in         west   apb_clk    2.0 ns
   ``apb_psel``         1      in         west   apb_clk    2.0 ns
   ``apb_penable``      1      in         west   apb_clk    2.0 ns
   ``apb_pwrite``       1      in         west   apb_clk    2.0 ns
   ``apb_paddr``        12     in         west   apb_clk    2.0 ns
   ``apb_pwdata``       32     in         west   apb_clk    2.0 ns
   ``apb_prdata``       32     out        west   apb_clk    2.0 ns
   ``apb_pready``       1      out        west   apb_clk    2.0 ns
   ``apb_pslverr``      1      out        west   apb_clk    2.0 ns
   ``srv_rd_valid``     1      out        east   clk        320 ps
   ``srv_rd_ready``     1      in         east   clk        320 ps
   ``srv_rd_data``      256    out        east   clk        320 ps
   ``srv_rd_last``      1      out        east   clk        320 ps
   ``tex_in``           544    in         north  clk        355 ps
   ``tex_out``          544    out        south  clk        355 ps
   ``scan_en``          1      in         west   clk        284 ps
   ``scan_in``          72     in         west   clk        284 ps
   ``scan_out``         72     out        west   clk        320 ps
   ===================  =====  =========  =====  =========  ==============

``vtx_wr_ready``, ``ray_ready``, ``srv_rd_valid``, ``srv_rd_data``, ``srv_rd_last`` and every APB output leave from registers.

Ports of vcu_tile
-----------------

The tile's pins lie on its north edge, which faces the spine in the south row (R0). The north row is placed in MX. Every input lands on a register and every output leaves from one, except ``clk`` and ``scan_en``. The budgets are derived in the specification, section Tile port budgets.

.. table:: Ports of vcu_tile

   ================  ==========  =========  ==========  ============================
   name              width       direction  clock       budget
   ================  ==========  =========  ==========  ============================
   ``clk``           1           in         clock       709 ps period
   ``rst_n``         1           in         clk         0.40 ns
   ``bc_valid``      1           in         clk         0.40 ns
   ``bc_first``      1           in         clk         0.40 ns
   ``bc_block``      14          in         clk         0.40 ns
   ``bc_vertex``     48 L        in         clk         0.40 ns
   ``ray_data``      128         in         clk         0.40 ns
   ``bc_credit``     1           out        clk         0.40 ns
   ``srv_valid``     4           out        clk         0.40 ns
   ``srv_data``      128         out        clk         0.40 ns
   ``srv_credit``    4           in         clk         0.40 ns
   ``scan_en``       1           in         clk         ``shift`` mode only, 2.0 ns
   ``scan_in``       8           in         clk         0.40 ns
   ``scan_out``      8           out        clk         0.55 ns
   ================  ==========  =========  ==========  ============================

The minimum delay of every tile port is 0 except ``scan_in``, which has 0.05 ns in both modes, and in ``shift`` mode every tile port has 2.0 ns.

Formats
-------

.. table:: Vertex row (256 bits)

   ==============  ===================================================================
   bits            field
   ==============  ===================================================================
   [48k+47:48k]    vertex 5r + k of the block in row r, k = 0 to 4
   within vertex   [15:0] x, [31:16] y, [47:32] z, unsigned grid units
   [253:240]       block index, taken from the block's first row and ignored in others
   [254]           first row of a block
   [255]           zero, ignored
   ==============  ===================================================================

.. table:: Ray record (128 bits)

   ==========  ==========================================================
   bits        field
   ==========  ==========================================================
   [21:0]      Ox, signed, grid units with 4 fraction bits, block axes
   [43:22]     Oy, same format
   [65:44]     Oz, same format
   [81:66]     Sx, signed, 14 fraction bits, permuted axes
   [97:82]     Sy, same format
   [100:98]    permutation, [1:0] kz (3 reserved), [2] swap of kx and ky
   [112:101]   ray ID
   [115:113]   tile index
   [127:116]   zero, ignored
   ==========  ==========================================================

.. table:: Survivor record (32 bits)

   ==========  ===================================
   bits        field
   ==========  ===================================
   [31:20]     ray ID
   [19:6]      block index
   [5:0]       triangle index
   ==========  ===================================

A survivor row holds eight record slots, slot s in bits [32s+31:32s]. The slots are filled from slot 0 in selection order and the unused ones are all ones. Every row written holds at least one record.

On the tile, ``bc_vertex`` lane k in bits [48k+47:48k] carries vertex b L + k in beat b, and lanes past vertex 44 are zero. ``srv_data`` slot s in bits [32s+31:32s] is valid with ``srv_valid[s]``.

Transfers
---------

On every valid and ready pair, a transfer takes place at a rising edge of ``clk`` where both are high. The block's ready outputs are registered and never depend on the valid input. Once ``srv_rd_valid`` is high it stays high with its data and ``srv_rd_last`` unchanged until the transfer, unless a core reset intervenes.

Vertex rows
~~~~~~~~~~~

A block is nine consecutive rows on the port, the first with bit 254 set. Each buffer holds 28 blocks, and blocks alternate between the two buffers in arrival order, malformed ones included, so the decoder can run up to 56 blocks ahead of the feeder. ``vtx_wr_ready`` is low while the internal reset is asserted and while the write queue is full, and at no other time. The queue fills only when the buffer that takes its next row has no free slot or the feeder's reads have held that buffer, or when a first row closes a short block, which holds the queue for one cycle.

Ray records
~~~~~~~~~~~

All eight records of block k, one for each tile index in any order, must arrive before any record of block k+1. The k-th block after a reset, malformed blocks included, pairs with the k-th record for each tile. A record can arrive before or after its block's rows. ``ray_ready`` is high when the core is out of reset and every one of the eight two-entry queues has a free entry, so no record is refused once the port has shown ready. In ordered traffic it is low only while the records of two blocks wait, and it rises within two cycles of the first of those blocks starting.

Tile enables
~~~~~~~~~~~~

The feeder samples ``ENABLE`` once at the start of each block and sends the block to the enabled tiles only. A disabled tile's record for that block is taken from its queue and dropped, and the tile gives no survivors for it. Every block uses one mask for all tiles. A block whose ninth row is accepted after an ``ENABLE`` write completes uses the new value, a block that started before the write began uses the old one, and a block in between may use either.

Survivor rows
~~~~~~~~~~~~~

The records of one tile leave in triangle order within a block and in block order. The order between tiles is free, and a row can hold records of several tiles and blocks. The merge network takes the oldest records first with round-robin priority among tiles and writes a row in every cycle that holds at least one record.

The rows are written to two lists of 256 rows. The exact-test unit reads one list while the merge network writes the other, and they swap when the read list is drained and the write list holds a row. A read list is drained once the read of its last row has been issued to its SRAM, before the port has passed it, so lists written while the port stalls can hold fewer than 256 rows. ``srv_rd_last`` marks the last row of a list, and every list holds 1 to 256 rows. Rows leave the port in the order they were written, and a swap never loses or repeats a row. ``srv_rd_ready`` can be held low for any time. The block then stops on full lists, and the stall reaches the vertex and ray ports through the merge credits and the outcode credits.

Texture return
~~~~~~~~~~~~~~

``tex_out`` equals ``tex_in`` of two ``clk`` cycles earlier, bit for bit, through two registers with no reset and no enable. It runs through either reset. In ``shift`` mode its registers are on the top's scan chains.

APB
~~~

The APB slave follows AMBA 3 APB with ``apb_pready`` and ``apb_pslverr``. ``apb_paddr`` is a byte address, and bits [1:0] are ignored. Every access crosses to ``clk`` through a request and acknowledge handshake, so ``apb_pready`` is low in the first cycle of the access phase and rises within 10 ``apb_clk`` cycles, back-to-back accesses included. ``apb_pslverr`` and ``apb_prdata`` are valid with ``apb_pready``. ``apb_prdata`` is 0 on an access that errs and has no meaning on a write.

An access whose register access falls in a core reset ends with ``apb_pslverr`` high, read data 0 and no effect. The APB side never waits on a core that is in reset. Every other access ends with ``apb_pslverr`` low, unmapped addresses and writes to read-only registers included.

Registers
---------

All registers are 32 bits wide and live in the ``clk`` domain. The core reset sets them to their reset values. ``apb_rst_n`` leaves them unchanged.

.. table:: Register map

   ============  =================  ======  ==========  ==========================================================
   address       name               access  reset       fields
   ============  =================  ======  ==========  ==========================================================
   0x000         ``ENABLE``         RW      0x000000FF  [7:0] enable of ``u_tile_t`` in bit t, [31:8] read 0
   0x004         ``ERROR``          RW1C    0x00000000  [0] block index 3FFF, [1] block length,
                                                        [2] permutation 3, [3] ray order, [31:4] read 0
   0x008         ``COUNT_ALL``      RO      0x00000000  survivor records written to the lists, all tiles
   0x010 + 4t    ``COUNT_TILE[t]``  RO      0x00000000  survivor records written to the lists from tile t,
                                                        t = 0 to 7
   other         none               RO      0x00000000  read 0, writes ignored
   ============  =================  ======  ==========  ==========================================================

The counters count a record when its row is written to a list and wrap at 2^32. Once the lists are drained, ``COUNT_ALL`` equals the number of records read from the port since the last core reset, modulo 2^32. A write of 1 to an ``ERROR`` bit clears it, and a write of 0 leaves it.

Resets
------

Each reset acts alone, and together they have the union of their outcomes. No port accepts a transfer while the logic behind it is in reset.

A core reset starts when ``rst_n`` is sampled low. ``vtx_wr_ready``, ``ray_ready`` and ``srv_rd_valid`` fall at most 5 cycles after that (the reset travels through the same three stages as the tiles' copy), stay low for at least 16 cycles, and rise again at most 20 cycles after ``rst_n`` is last sampled low, unless the rules above hold them low. A row, record or read accepted before they fall belongs to the traffic before the reset and leaves no trace after it. An APB reset starts when ``apb_rst_n`` is sampled low. The core end of the handshake leaves its reset at least four ``clk`` cycles after the synchronized release, and a request made before that only waits.

.. table:: Ports and registers through each reset

   ======================  ===============================  ===============================  ============================  ======================================
   port or register        during a core reset              after a core reset               during an APB reset           after an APB reset
   ======================  ===============================  ===============================  ============================  ======================================
   ``vtx_wr_ready``        low                              high, buffers empty, framing     unchanged                     unchanged
                                                            waits for a first-row flag
   ``ray_ready``           low                              high, queues and ray set empty   unchanged                     unchanged
   ``srv_rd_valid``        low, ``srv_rd_ready`` ignored    low until a new row is written,  unchanged                     unchanged
                                                            lists empty
   APB outputs             every access ends with           normal                           ``apb_pready`` low, accesses  an access in the first ``apb_clk``
                           ``apb_pslverr`` high and no                                       ignored                       cycle after completes normally, with
                           effect                                                                                          extra wait states, within the 10
                                                                                                                           ``apb_clk`` cycles
   ``ENABLE``              0xFF                             0xFF until written               kept                          kept
   ``ERROR``, counters     0                                0 until new events               kept                          kept
   ``tex_out``             runs                             runs                             runs                          runs
   ======================  ===============================  ===============================  ============================  ======================================

A write under way when ``apb_rst_n`` asserts takes effect once or not at all. The APB master is taken to be reset with ``apb_rst_n``, and an access it still presents after the release is served as a new access.

Errors and reserved codes
-------------------------

Every error sets a sticky flag in ``ERROR``. A malformed block still occupies its buffer slot and still takes one record from each ray queue, so the pairing of blocks and ray sets holds across every framing error.

.. table:: Errors and their outcome

   ===============================================  ========  ==================================================================
   condition                                        flag      outcome
   ===============================================  ========  ==================================================================
   first row with block index 3FFF                  [0]       the block is framed as usual and retired without a broadcast,
                                                              taking one record per tile, with no survivors
   first-row flag before the open block has         [1]       the open block is retired without a broadcast, taking one record
   nine rows                                                  per tile, and the new row opens the next block
   row without the flag after a block's ninth row   [1]       the row is discarded and the nine-row block is good
   row without the flag while no block is open,     [1]       the row is discarded
   after a reset or a discarded row
   permutation bits [1:0] = 3                       [2]       the record is queued and its tile uses kz = 2, with bit 2 as usual
   record for a tile already in the current set     [3]       the record is queued anyway and starts a new set holding only its
                                                              tile. Pairing follows each tile's queue order, the ray port can
                                                              stall for good, and the recovery is a core reset
   nonzero ``ray_data[127:116]`` or row bit 255     none      ignored
   ===============================================  ========  ==================================================================

A set is complete when records for all eight tiles have arrived, and the next record starts a new one. The flags of the vertex and ray ports are set when the row or record is accepted.

Requests that meet
------------------

.. table:: Outcome where requests meet on one resource

   ================================================  ==========================================================================
   requests                                          outcome
   ================================================  ==========================================================================
   feeder read and a queued row write on one buffer  the read goes first and the write waits, with no effect on the data
   row write and feeder read on one slot             cannot occur, because a slot is read only with all nine rows in and written
                                                     after its ninth row has been read
   ninth row write and block start in one cycle      the block starts, and its first read follows in the next cycle
   APB write and core reset                          the internal reset in the cycle of the register access decides. If it is
                                                     asserted the access ends with ``apb_pslverr`` and no effect, otherwise
                                                     the write takes effect and a later reset restores the reset value
   APB reset during a write                          the write takes effect once or not at all
   ``ENABLE`` write and block start in one cycle     the block uses the previous value
   ``ERROR`` clear and a new error on that bit       the bit stays set
   counter read and increment in one cycle           the read returns the value before the increment
   merge row and list swap in one cycle              rows keep their order, and which list the row of the swap cycle joins
                                                     is free
   records of several tiles for one row              oldest first with round-robin priority among tiles, order between tiles
                                                     free
   credit return and block start on one tile         both are counted
   ================================================  ==========================================================================

Latency seen at the ports
-------------------------

The latency of the specification runs from a block's last row read to its first survivor write, both inside the block. At the ports it is seen as follows, with an idle feeder, ray records present and empty survivor lists. The ninth row of a block is written into its buffer one cycle after ``vtx_wr`` accepts it, the block's first row is read in the next cycle and row 8 floor(40/L) cycles after that, so row 8 is read 2 + floor(40/L) cycles after the ninth row is accepted (10 at L = 5). A survivor row written into a list appears at ``srv_rd_valid`` 3 cycles later (list swap, SRAM read and output register). The port-to-port latency from the acceptance of a lone block's ninth row to ``srv_rd_valid`` is therefore the latency plus 13 cycles at L = 5 (31 against 18).

Integration
-----------

* After a core reset the decoder and the ray setup unit must restart at the same block, so that the first block after the reset pairs with the first ray set after it.
* All eight ray records of block k must arrive before any record of block k+1.
* ``rst_n`` is synchronous to ``clk`` and ``apb_rst_n`` to ``apb_clk``. Both are active low.
* ``scan_en`` is 0 in ``func`` mode. In ``shift`` mode both clock ports are driven at 10 ns.
* The supply is assumed to enter the top's M9 straps at bump sites 50 um apart in x and y for each rail, each feeding the straps under a 16 um pad. The static IR drop figures hold under this assumption only.
* The block is placed unchanged. The texture bus leaves at the same x at which it enters, bit 0 westmost.
