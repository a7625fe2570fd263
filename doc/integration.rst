ogeechee-vcu integration notes
==============================

``vcu`` is a hard block for the ASAP7 platform that culls displaced-micromesh triangles against
rays at 1.41 GHz (``clk`` at 709 ps). It holds eight copies of the hardened cull tile
``vcu_tile``, eight 256x128 SRAMs (``fakeram_256x128``) in an east-west spine, and the spine
logic. The chip places one block per SM, 96 in all, each as handed over. Its function, ports and
registers are given in the ogeechee-vcu specification and the interface specification.

The layout handed over is that of commit 5180557. One clean ``make signoff`` of that commit
signed off both levels from the same build, as run 85 (``vcu_tile``) and run 86 (``vcu``), and
``make handoff`` built the set from that build (run 87). Every figure below names the run that
produced it, numbered as in the table of runs.

Outline and placement
---------------------

.. table:: Outline (run 86, tile from run 85)

   ================  ===================================================================
   item              value
   ================  ===================================================================
   outline           442.8 x 221.4 um, 98,036 um\ :sup:`2`, origin at the lower left
   LEF class         ``CLASS BLOCK``, no ``SYMMETRY`` statement
   tiles             101.952 x 52.380 um, ``u_tile_0`` to ``u_tile_3`` along the north edge
                     (MX), ``u_tile_4`` to ``u_tile_7`` along the south edge (R0), 11.664 um
                     apart
   spine             y 52.38 to 169.02 um, SRAMs at y 74.352 to 158.352 um
   ================  ===================================================================

The block may be placed in R0, MX, MY or R180. The 90-degree orientations are not allowed,
because they would turn the M4 and M7 pins and the M8 and M9 straps across the preferred
directions of their layers. ``clk`` stays on the spine's centre line (y 110.7 um) in every
allowed orientation.

.. table:: Allowed orientations

   ===========  ============  ====================  ====================================
   orientation  ``tex_in``    ``tex`` bit 0         west interfaces and ``clk``
   ===========  ============  ====================  ====================================
   R0           north edge    westmost              west edge
   MX           south edge    westmost              west edge
   MY           north edge    eastmost              east edge
   R180         south edge    eastmost              east edge
   ===========  ============  ====================  ====================================

The LEF obstructs M1 to M9 over the whole outline, so the chip routes nothing across the block.
Block metal reaches the outline on M1, M2, M4, M6, M7, M8 and M9 (rail and strap ends and the
signal pins), so the spacing rules of the chip to a macro apply at each edge. No halo is part of
the hand-off.

.. table:: Layers of the block (runs 86 and 85, routing and floorplan checks)

   ======  ==========  ==================================================================
   layer   preferred   use
   ======  ==========  ==================================================================
   M1      vertical    supply rails of the cell rows
   M2      horizontal  supply rails, signals
   M3      vertical    signals
   M4      horizontal  signals, west and east pins
   M5      vertical    signals, supply straps
   M6      horizontal  signals, supply straps, supply pins of the tiles
   M7      vertical    signals of the top (the texture bus among them), supply straps, north
                       and south pins
   M8      horizontal  VDD and VSS straps only
   M9      vertical    VDD and VSS straps only, supply pins of the block
   ======  ==========  ==================================================================

Signals of the top use M2 to M7 and those of the tiles M2 to M6. No signal wire lies on M1, M8
or M9.

Pins
----

Each signal pin lies on its edge of the outline. The west and east pins lie within the spine
(y 52.38 to 169.02 um) with the buses interleaved, so the LEF is the reference for each bit. M4
pins are 0.084 x 0.024 um and M7 pins 0.032 x 0.070 um. The ranges are pin centres in R0.

.. table:: Pin map (DEF of run 86)

   =====  =====  ============================================  ====  ===========================
   edge   layer  ports                                         pins  position, um
   =====  =====  ============================================  ====  ===========================
   west   M4     ``clk``                                       1     y 110.700
   west   M4     ``apb_clk``                                   1     y 84.588
   west   M4     ``rst_n``                                     1     y 123.852
   west   M4     ``vtx_wr_valid``, ``vtx_wr_ready``,           258   y 58.668 to 156.012
                 ``vtx_wr_data``
   west   M4     ``ray_valid``, ``ray_ready``, ``ray_data``    130   y 92.940 to 158.988
   west   M4     ``apb_rst_n`` and the APB bus                 82    y 84.204 to 161.484
   west   M4     ``scan_en``, ``scan_in``, ``scan_out``        145   y 52.524 to 168.876
   east   M4     ``srv_rd_valid``, ``srv_rd_ready``,           259   y 73.164 to 115.404
                 ``srv_rd_data``, ``srv_rd_last``
   north  M7     ``tex_in``                                    544   x 3.984 to 163.408 and
                                                                     279.376 to 438.800
   south  M7     ``tex_out``                                   544   the x of ``tex_in``
   =====  =====  ============================================  ====  ===========================

``tex_in[i]`` and ``tex_out[i]`` lie at the same x, with bit 0 westmost and x rising with the
bit. Bits 0 to 271 span x 3.984 to 163.408 um and bits 272 to 543 span x 279.376 to 438.800 um,
which leaves the middle quarter of the width free of the bus. The pins sit on M7 tracks clear of
the M7 supply straps.

Power
-----

The tiles have rails on M1 and M2 and straps on M5 and M6. The top has the same in the spine, an
M7 mesh that reaches the M6 straps of the tiles, and an M8 and M9 mesh over the whole outline.
Its supply pins are the M9 straps, which run the full height of the block. The LEF also lists
the ends of the M1, M2, M6 and M8 supply wires at the outline as pins of VDD and VSS. They need
no connection of their own.

.. table:: Supply straps in R0 (DEF of run 86)

   =====  ==========  =======  ===============  ==============================================
   layer  direction   width    pitch, one rail  positions of the left or lower edge
   =====  ==========  =======  ===============  ==============================================
   M9     vertical    1.6 um   21.6 um          VDD x 12.0 + 21.6 k (20 straps), VSS
                                                x 1.2 + 21.6 k (21 straps), full height
   M8     horizontal  1.6 um   21.6 um          VDD y 12.0 + 21.6 k (10 straps), VSS
                                                y 1.2 + 21.6 k (11 straps)
   =====  ==========  =======  ===============  ==============================================

The straps are not symmetric about the block's centre. In MY and R180 the M9 straps of VDD lie
at x 18.8 + 21.6 k and those of VSS at x 8.0 + 21.6 k.

The power below is at TT (0.70 V, 25 C) from the sign-off run of the top (run 86), and it mixes two
activity sources. The top cells and the SRAMs take the activity of the sustained workload of the top
testbench (``vcu_tb +test=workload``, 4,975 ns from time 0 at the sign-off periods). The timing views
of the tile carry no power, so sign-off counts each tile with the figure of the tile's own sign-off,
whose activity is the edge-case run of the tile testbench (``vcu_tile_tb +test=edges``, 7,519 ns from
time 0). Neither source includes glitches, because both runs are without cell delays.

The column "on the workload" gives each tile the activity of the tile instances in the workload run
of the top. It is the project's own analysis (``make tile-workload-power``), not sign-off.

.. table:: Power at TT (run 86)

   ============================  ==========  ==========  ==========================================
   part                          sign-off    on the      activity
                                             workload
   ============================  ==========  ==========  ==========================================
   top cells (spine logic,       42.91 mW    42.91 mW    top workload
   clock tree, buffers)
   eight SRAMs, from the view    31.54 mW    31.54 mW    top workload
   eight SRAMs, added            16.00 mW    16.00 mW    2.0 mW each, the sign-off configuration's
   eight tiles                   66.69 mW    49.21 mW    sign-off: tile testbench's edge cases,
                                                         8.336 mW a tile; workload: 6.152 mW a tile
                                                         on average
   block                         157.13 mW   139.66 mW
   ============================  ==========  ==========  ==========================================

On the workload each tile draws 26% less than its sign-off figure, and the block 17.5 mW less. The
top cells and the SRAM views are the sums of the top sign-off's instance power in run 86. The tiles
on the workload were computed by ``make tile-workload-power`` on the build of runs 85 and 86, and
the tile's sign-off figure is that of run 85.

The analysis simulates the workload run of the top testbench, with the top in RTL and the routed
tile netlist (``build/vcu_tile/final.v``) in all eight instances, and records the activity of every
net of each tile over the whole run. OpenROAD then computes each instance from the tile's routed
DEF, the TT views and the TT parasitics of the tile sign-off and the tile's port driver and load
(``BUFx4_ASAP7_75t_L``, 10 fF), with every net's activity given to the pins on it. The same setup
gives the tile sign-off's 8.336 mW from the tile sign-off's own activity.

.. table:: Tile power on the workload at TT (build of runs 85 and 86)

   ===========  =========  ==========  ========  =========
   instance     internal   switching   leakage   total
   ===========  =========  ==========  ========  =========
   u_tile_0     3.984 mW   2.195 mW    0.033 mW  6.212 mW
   u_tile_1     3.951 mW   2.167 mW    0.033 mW  6.152 mW
   u_tile_2     3.951 mW   2.170 mW    0.033 mW  6.154 mW
   u_tile_3     3.941 mW   2.161 mW    0.033 mW  6.136 mW
   u_tile_4     3.948 mW   2.166 mW    0.033 mW  6.147 mW
   u_tile_5     3.941 mW   2.161 mW    0.033 mW  6.135 mW
   u_tile_6     3.939 mW   2.160 mW    0.033 mW  6.132 mW
   u_tile_7     3.945 mW   2.168 mW    0.033 mW  6.147 mW
   average                                       6.152 mW
   ===========  =========  ==========  ========  =========

All 79,781 connected cell pins of every instance were annotated from the simulation. The analysis
fails when fewer than 95% are, when an input is missing or when the simulation does not pass. The
four-state simulation leaves some of the tile's unreset registers unknown for a while after time 0
(up to 178 ns, 3.6% of the window, in the analysis of release 1.1; not measured in run 86), which
counts as neither high nor toggling, so the figures may read slightly low. The
tiles' ports see the port conditions of the tile's sign-off, not the top's own drivers and wires.

Static IR drop is limited to 3% a rail for the block, of which the top takes 2.5% and the tile
0.5%. Sign-off fed each rail over every M9 strap along its whole length (60 pin shapes of VDD,
63 of VSS), so the figures give the drop within the block from its supply pins. The drop of the
chip grid to those straps adds to them, including the drop along the straps between bumps. The
interface specification takes the supply as entering at bump sites 50 um apart in x and y for
each rail, under 16 um pads.

.. table:: Static IR drop, worst point

   ======  ==============================  ===================
   rail    top, run 86 (tiles counted)     tile, run 85
   ======  ==============================  ===================
   VDD     1.25% (8.73 mV)                 0.38% (2.65 mV)
   VSS     1.12% (7.87 mV)                 0.38% (2.65 mV)
   ======  ==============================  ===================

The worst VDD point of the top lies at ``u_tile_3``, where the drop inside the tile adds to that
of the top. The worst VSS point lies in the spine, at the clock buffer ``clkbuf_leaf_18_clk``.

Clocks
------

``clk`` and ``apb_clk`` are asynchronous in ``func`` mode. Their only crossing is the APB
request and acknowledge handshake, which is synchronized inside the block and bounded in the
constraints by one period of the receiving clock. In ``shift`` mode both clock ports run at
100 MHz (10 ns). The top's scan chains that hold a lockup latch (see Scan) pass from the
``apb_clk`` tree to the ``clk`` tree, and the shift constraints give both clocks one waveform and
time the paths between them, so both ports must be driven from one test clock.

.. list-table:: Clock arrival at the register clock pins of the top, ps (run 86)
   :header-rows: 1

   * - corner
     - ``clk`` min, mean, max
     - ``clk`` max less min
     - ``clk`` port registers, largest offset
     - ``apb_clk`` min, mean, max
     - ``apb_clk`` port registers, largest offset
   * - SS
     - 489.0, 511.8, 534.5
     - 45.4
     - 16.9
     - 95.7, 102.8, 112.2
     - 8.4
   * - TT
     - 355.9, 375.1, 400.1
     - 44.2
     - 15.7
     - 68.9, 76.4, 85.0
     - 8.6
   * - FF
     - 277.7, 296.8, 323.7
     - 45.9
     - 18.1
     - 52.1, 61.4, 69.9
     - 8.5

The table covers 20,416 register clock pins of the top on ``clk`` and 62 on ``apb_clk``, the lockup
latches of the Scan table among them. The
offset is the largest distance of a port register (2,508 on ``clk``, 56 on ``apb_clk``) from the
mean arrival, against a limit of 5% of the period (35.45 ps and 250 ps). The tiles' registers
are reached through the clock trees of the tiles. The flat timing check of the same build, on
the flow's timer, counts them too.

.. table:: Flat clock arrival on ``clk`` over all 47,480 registers, ps

   ======  ====================  ============  ======================================
   corner  min, mean, max        max less min  top port registers, largest offset
   ======  ====================  ============  ======================================
   SS      467.4, 492.9, 537.0   69.6          30.0
   TT      340.1, 360.3, 395.2   55.1          25.2
   FF      264.8, 283.8, 318.4   53.6          25.7
   ======  ====================  ============  ======================================

Here the offset is taken from the mean of all registers, the tiles' included, which lies below
that of the top's own registers since the tiles' registers are clocked earlier. ``shift`` mode
reads the same arrivals. The figures are those of the flat timing check of the clean run (build of
runs 85 and 86).

The port budgets count from the reference register of the top (see Port timing), whose latency
equals the mean arrival of the top's registers to 0.1 ps. The registers of the chip that talk to the
block must therefore be clocked with that lead on the block's ``clk`` pin, or the difference
comes out of the budget.

Resets
------

``rst_n`` and ``apb_rst_n`` are synchronous to ``clk`` and ``apb_clk`` and active low. A reset
starts when its port is sampled low at one rising edge, so the minimum pulse is one cycle of its
clock with the budget of the port met at that edge. Each clock must run while its reset is
asserted and through the release. The testbench applies ``rst_n`` for one and two cycles and
``apb_rst_n`` for one.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - outcome
   * - ``rst_n``
     - An internal core reset of at least 16 ``clk`` cycles, and at least as long as ``rst_n`` is
       low, empties the buffers, queues, survivor lists and credits. ``vtx_wr_ready``,
       ``ray_ready`` and ``srv_rd_valid`` fall at most 5 cycles after the first low sample and
       rise again at most 20 cycles after the last one, unless flow control holds them low.
       ``ENABLE`` returns to 0xFF and ``ERROR`` and the counters to 0. An APB access whose
       register access falls in the reset ends with ``apb_pslverr`` high, read data 0 and no
       effect.
   * - ``apb_rst_n``
     - Both ends of the APB handshake are reset and nothing else. ``apb_pready`` stays low and
       accesses are ignored while it is asserted, and the registers and the core ports carry
       on. A write under way takes effect once or not at all. The core end leaves its reset at
       least four ``clk`` cycles after the synchronized release, and an access in the first
       ``apb_clk`` cycle after the release completes normally, with extra wait states, within
       the 10 ``apb_clk`` cycles.

The texture pass-through has no reset and runs through either. After a core reset the decoder
and the ray setup unit must restart at the same block, so that the first block after the reset
pairs with the first ray set after it. All eight ray records of block k must arrive before any
record of block k+1. The APB master is taken to be reset with ``apb_rst_n``.

Scan
----

The block has 72 scan chains, each from ``scan_in[c]`` to ``scan_out[c]`` on the west edge.
Chains 0 to 7 are the top's and chains 8 + 8t to 15 + 8t are those of ``u_tile_t``. Every scan
flop has only a QN output, so a chain of odd length returns its data inverted.

.. table:: Scan chains (layout of run 86, scan shift check)

   =======================  =====  ==============  ==============================  ========
   chains                   flops  lockup latches  clock trees                     output
   =======================  =====  ==============  ==============================  ========
   0 and 7                  2,559  none            ``clk``                         inverted
   1 to 6                   2,559  one each        ``apb_clk``, then ``clk``       inverted
   8 + 8t and 12 + 8t       422    none            ``clk``                         true
   other tile chains        423    none            ``clk``                         inverted
   =======================  =====  ==============  ==============================  ========

The lockup latches (``scan_lockup_1_3``, ``scan_lockup_2_2``, ``scan_lockup_3_21``,
``scan_lockup_4_15``, ``scan_lockup_5_3`` and ``scan_lockup_6_12``) are clocked by ``apb_clk``
and sit where chains 1 to 6 pass from the ``apb_clk`` tree to the ``clk`` tree. ``scan_en`` is held high for the whole shift, which
selects every scan input and opens every clock gate, and is held low in ``func`` mode. A load of
the longest chain takes 2,559 shift cycles at 10 ns. Sign-off of run 86 found +4.82 ns of setup
at SS and +6.2 ps of hold at FF in ``shift`` mode. The views hold ``scan_en`` constant in each
mode and time none of its transitions. The layout was repaired with ``scan_en`` timed as a
``func`` input (284 ps at 709 ps), which sign-off does not check.

Port timing
-----------

Each budget is the delay allowed outside the block, counted from the clock edge at the register
of the top nearest the mean arrival. Every minimum is 0. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.

.. table:: Port budgets

   ==============  ==========================================  ===========  ========  ========
   interface       ports                                       clock        input     output
   ==============  ==========================================  ===========  ========  ========
   vertex write    ``vtx_wr_valid``, ``vtx_wr_data``,          ``clk``      284 ps    284 ps
                   ``vtx_wr_ready``
   ray records     ``ray_valid``, ``ray_data``, ``ray_ready``  ``clk``      284 ps    284 ps
   core reset      ``rst_n``                                   ``clk``      284 ps
   APB             ``apb_rst_n`` and the APB bus               ``apb_clk``  2.0 ns    2.0 ns
   survivor read   ``srv_rd_ready``, ``srv_rd_valid``,         ``clk``      320 ps    320 ps
                   ``srv_rd_data``, ``srv_rd_last``
   texture         ``tex_in``, ``tex_out``                     ``clk``      355 ps    355 ps
   scan            ``scan_en``, ``scan_in``, ``scan_out``      ``clk``      284 ps    320 ps
   ``shift`` mode  every port                                  both, 10 ns  2.0 ns    2.0 ns
   ==============  ==========================================  ===========  ========  ========

The constraints pick the reference register at each corner and for each clock. It is the register
whose clock pin lies nearest the mean arrival of the level's own registers, so it can differ from
one corner to the next. The table gives its latency, midway between its early and late arrival,
which is the same in ``func`` and ``shift`` mode. The constraints of the hand-off set give every
port delay against the clock port instead. An input delay is the budget plus the latency of the
reference register and an output delay is the budget less it, with the late arrival for a maximum
and the early arrival for a minimum.

.. table:: Reference register latency, ps (run 86, tile from run 85)

   ======  ================  ====================  =====================
   corner  ``vcu``, ``clk``  ``vcu``, ``apb_clk``  ``vcu_tile``, ``clk``
   ======  ================  ====================  =====================
   SS      511.8             102.8                 175.7
   TT      375.1             74.6                  127.6
   FF      296.8             59.8                  100.1
   ======  ================  ====================  =====================

At sign-off of run 86 the worst setup path of the block starts at a port, from ``tex_in[209]``
into the texture pass-through's first register, with +17.2 ps at SS, and so does the worst hold
path, from ``tex_in[248]``, with +6.2 ps at FF. The worst output has +59.7 ps of setup at SS
(``scan_out[69]``, from ``u_tile_7``) and +53.4 ps of hold at FF (``tex_out[380]``).

Hand-off set
------------

``make handoff`` builds the set in ``build/handoff`` from a finished and signed-off build. Both
levels must be routed, the tile's views written and both full sign-off runs present
(``build/signoff_tile_full`` and ``build/signoff_top_full``, as left by ``make signoff``). A
missing input, sign-off's parasitics and timing among them, stops it with the name of the file.
Each level gets its layout, abstract and netlist once, its parasitics for each corner, and a
Liberty view and constraints for each mode at each corner, 18 files a level.

The parasitics of the set are sign-off's own extraction, and the Liberty views are written from
the same files, so that views and SPEF agree with each other and with the timing that signed the
layout off. The flow's extraction (``final.spef``) is not used by the hand-off.

.. table:: Extraction behind the views and SPEF of each corner

   ======  ===================================================  ==============================
   corner  extraction, in each level's sign-off run             files of the set
   ======  ===================================================  ==============================
   ss      ``parasitics/SS.spef``                               ``LEVEL_ss.spef``,
                                                                ``LEVEL_func_ss.lib``,
                                                                ``LEVEL_shift_ss.lib``
   tt      ``parasitics/TT.spef``                               ``LEVEL_tt.spef``,
                                                                ``LEVEL_func_tt.lib``,
                                                                ``LEVEL_shift_tt.lib``
   ff      ``parasitics/FF.spef``                               ``LEVEL_ff.spef``,
                                                                ``LEVEL_func_ff.lib``,
                                                                ``LEVEL_shift_ff.lib``
   ======  ===================================================  ==============================

The kit has one set of RC rules, so sign-off extracts the same parasitics at every corner and the
three SPEF files of a level are identical. The top's views time the tiles with the tile's views
of the flow at the same corner, as sign-off of the top does.

Before it writes the manifests, ``make handoff`` times each level in each mode and corner from
the set's netlist with its parasitics and from its Liberty view, both under the set's
constraints, and writes ``build/handoff_work/timing.rpt``. Two comparisons must pass:

* The worst port slacks of the netlist must come within 1 ps of those under the project's own
  constraints on the routed layout with the same parasitics.
* For each mode, corner and port group (input setup, input hold, output setup, output hold), the
  worst slack of the Liberty view, less the margin of the views, must not exceed the one that
  sign-off reported for that group, and the same holds at every single port that sign-off
  reports.

The netlist is timed in OpenROAD, the timer that sign-off runs. Timers differ in which arc of a
state-dependent cell they take on a minimum path: on one netlist, SPEF and constraints of the top
at SS, the layout tool's timer read 81.3 ps of hold at ``apb_psel`` and OpenROAD 101.4 ps. An
integrator whose timer reads such a port lower sees the timer, not the set. The kit's clock gate
views (``ICGx*``) carry a condition on the gated clock's falling arc that passes no rising edge
while the scan enable is high, so that a timer leaves every gated register untimed in ``shift``
mode. Sign-off and the set's own timing read copies of the kit's sequential views without that
condition, and an integrator who times the netlist in ``shift`` mode must do the same.

The margin of the views is ``HANDOFF_VIEW_MARGIN`` in ``handoff.mk``, 5 ps. An
integrator who times the block from its views must take it off every port slack. The report
gives, for each group, the slack of the views, the same less the margin, sign-off's slack and the
difference, and the verdict line names the margin.

Sign-off lists the worst path at each endpoint with its startpoint, and its figure for a group is
the worst of the port paths among those. An output's paths end at the port and are all seen. An
input whose paths are nowhere the worst at their endpoints does not appear, so sign-off's figure
for an input group is an upper bound, and a view that reads more than it is certainly more
optimistic than sign-off. The report also names, for each mode and corner, the single port whose
view slack exceeds its sign-off figure the most; on the set of run 87 that is at most 1.8 ps
(``apb_pwdata[0]``, hold at TT in both modes), inside the margin.

A Liberty view gives an input a setup arc to the block's clock pin, which the model writes as the
data delay less the clock latency at the capturing register plus its setup time. The constraints
bound some inputs with ``set_max_delay -ignore_clock_latency``, under which sign-off counts no
latency: ``apb_rst_n`` into ``clk`` in both modes, and in ``func`` mode every input timed against
one of ``clk`` and ``apb_clk`` that reaches a register of the other (the ``scan_in`` bits of the
top's chains that hold a lockup latch, see Scan, into ``apb_clk``). The sessions that write the top's views raise each such arc, row by
row, by the latest clock arrival, with the mode's late derate, at any register of the capturing
clock that the input reaches, at the clock slew of the row. The arc is then at least the data delay
and setup time that the bound limits: at SS ``apb_rst_n`` reads 422.2 ps of setup slack in the view
against 493.1 ps in sign-off (run 87 against run 86). An integrator who bounds these inputs as the project's constraints do
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``) reads them no more
optimistically than sign-off. Their hold arcs to the capturing clock are left as the model wrote
them, which require the input to change up to the clock latency after the edge; under the
constraints these crossings have no hold check.

.. table:: Files of each level, in ``build/handoff/vcu`` and ``build/handoff/vcu_tile``

   ===============================  ==============================================================
   file                             contents
   ===============================  ==============================================================
   ``LEVEL.gds``                    layout (the top's with the tiles and cells merged in)
   ``LEVEL.lef``                    abstract
   ``LEVEL.v``                      routed netlist
   ``LEVEL_CORNER.spef``            parasitics of the routed layout, sign-off's extraction of
                                    that corner
   ``LEVEL_func_CORNER.lib``        timing view in ``func`` mode with ``scan_en`` low
   ``LEVEL_shift_CORNER.lib``       timing view in ``shift`` mode, both clocks at 10 ns with
                                    ``scan_en`` high
   ``LEVEL_MODE_CORNER.sdc``        constraints of one mode and corner that source no other file,
                                    with every port delay resolved against the clock port and
                                    the APB crossing exceptions with their reasons
   ===============================  ==============================================================

``build/handoff/manifest.txt`` gives the sha256 of every file, the commit and whether the tree
was clean, the sign-off verdicts and runs found in the build, the verdict of the timing check
and the tool versions.
``manifest.sha256`` holds the checksums alone. The files of the tile let the chip time the block
flat with both netlists.

.. table:: Corners

   ======  =======  ===========
   corner  supply   temperature
   ======  =======  ===========
   ss      0.63 V   100 C
   tt      0.70 V   25 C
   ff      0.77 V   0 C
   ======  =======  ===========

Hand-off check
~~~~~~~~~~~~~~

``make handoff-check`` reads the set alone, as an integrator would. Each placement and timing
step runs in a fresh session that reads only the set and the platform's views. The check fails
when an item fails or cannot be run.

.. table:: Items of the hand-off check

   ==================  ======================================================================
   item                checked
   ==================  ======================================================================
   manifest            every file is present, not empty and listed in ``manifest.sha256``
                       with a matching checksum
   pins                the LEF, every Liberty view and the netlist agree on every port, bit
                       and supply
   constraints         the clocks, the ``scan_en`` constant and every port delay of each
                       mode and corner against the budgets above
   port slew and load  the input and output limits of every Liberty view against the port
                       driver and load
   placement           the block in R0, MX, MY and R180 on the site grid, with its supply
                       pins on M9 (M6 for the tile)
   timing              every port within its budget, from the Liberty view under the
                       constraints of each mode and corner
   cell references     every cell of the netlist in the platform's views or delivered
   ==================  ======================================================================

The parasitics can come as one SPEF for every corner or as one for each corner
(``LEVEL_CORNER.spef``), and the check expects whichever the manifest lists.

The port slew and load item takes every input as driven by ``BUFx4_ASAP7_75t_L`` and every
output as loaded with 10 fF, as given under Port timing, and the constraints of every mode and
corner must say the same. Every input bit of every Liberty view must carry a positive
``max_transition``, and every output bit a ``max_capacitance`` of at least 10 fF. The transition
at an input is read from the rise and fall tables of the driver in the platform's LVT Liberty at
the view's corner, with the largest capacitance the view gives the pin as the load. The
constraints give the driver no input transition, so the worst over its table (5 to 320 ps) is
taken. No wire is counted between the driver and the pin. The check prints the least margins of
each port group.

.. table:: Port limits of the set of run 87, worst of the six views of each level

   ==========  ===========  ======================  ===================  ==================
   level       driven       least margin to         least                least margin to
               transition   ``max_transition``      ``max_capacitance``  ``max_capacitance``
   ==========  ===========  ======================  ===================  ==================
   vcu         47.9 ps      258.2 ps                23.04 fF             13.04 fF
                            (``ray_data[97]``)
   vcu_tile    35.8 ps      281.4 ps                92.16 fF             82.16 fF
                            (``scan_en``)
   ==========  ===========  ======================  ===================  ==================

The transitions are worst in ``func`` mode at SS. Each output's ``max_capacitance`` is the same in
all six views of its level. Those of the top range from 23.04 fF to 368.64 fF: the least, 23.04 fF,
holds at six bits, ``scan_out[8]``, ``scan_out[13]``, ``scan_out[15]``, ``srv_rd_data[21]``,
``srv_rd_data[211]`` and ``srv_rd_data[223]``. Those of the tile are 92.16 fF and 184.32 fF.

Every cell that a level's netlist instantiates must be a standard cell that the flow reads from
the platform, of the L, R or SL flavour with a LEF and a Liberty view at each corner, or a macro
delivered for that level. The top may hold ``fakeram_256x128`` from the platform and
``vcu_tile`` from the set, and the tile holds no macro. Any other name fails, including the
platform's other flavours and SRAM sizes. Cells without timing (tap and filler cells) need a LEF
only. On the set of run 87 the tile's netlist holds 20,092 instances of 167 standard cells,
and the top's 92,430 instances: 92,414 of 260 standard cells, eight tiles and eight SRAMs.

The check reads the GDS and the SPEF only for their checksums. It does not compare the GDS with
the LEF, and it does not time the netlist with its parasitics, which ``make handoff`` does when
it builds the set. The netlist is read for its ports and its cell references alone.

Caveats
-------

* The kit has only a typical view of the SRAM, so it gets twice the derate of the cells (10%
  against 5%) at every corner: its clock-to-output delay is scaled by 0.9 or 1.1, whichever is
  pessimistic, and its setup and hold requirements are 10% larger. Paths through the SRAMs,
  their power and the IR drop are estimates.
* The GDS holds the SRAMs as empty ``fakeram_256x128`` cells, because the kit has an abstract
  only.
* The sign-off power of the block counts each tile at the figure of the tile testbench's edge cases
  (``+test=edges``, run 85) rather than on the workload of the top. The project's own analysis of
  the tiles on the workload (see Power) is not part of sign-off.
* The IR drop was computed with every M9 strap held at the supply along its length, not with the
  bump sites of the interface specification.
* The DRC deck of run 86 ran on 207 of the 1,035 windows of the die. The kit has no LVS deck and
  no antenna rules, so LVS traced the metal to the pins of the cells without extracting devices,
  and antennas were not checked.
* The constraints in ``constraints/`` source the sign-off command's helper
  ``/opt/signoff/sdc.tcl`` for the mean clock arrival. The constraints of the hand-off set do
  not.
* The arcs of inputs bounded without clock latency are raised in the top's views as told under
  the hand-off timing above, and read up to 70.9 ps less setup slack than sign-off (``apb_rst_n`` at
  SS). The first views of release 1.1 (9610e93) were not raised and read up to 482 ps more.
* Up to release 1.0 the views and SPEF came from the flow's extraction, on which the top's worst
  port path (``scan_in[38]`` into ``u_tile_3``) read +12.1 ps against sign-off's +7.5 ps (run 41).
