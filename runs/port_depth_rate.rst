Vertex port depth, survivor port rate, router count and SRAM check derate
=========================================================================

Two faults of the RTL, one check of CI and one constraint fell short of the requirements or of the
specification. All four change what the layout is built from, so both levels were laid out again
and signed off once, from a fresh clone into an empty build folder.

Vertex port depth
-----------------

The Interface specification (Vertex rows) lets the decoder run up to 56 blocks ahead of the
feeder, with ``vtx_wr_ready`` low only while the internal reset is asserted or the write queue is
full. The write queue cleared its room flag whenever both vertex buffers were full counting the
allocation of the current cycle. The first row of block 56 takes the last free slot, so the port
stopped with the eight remaining rows of that open block still outside, although they go into the
slot already allocated to it. A decoder that writes 56 blocks ahead of their ray records waited for
good, and each block that the feeder read then let exactly nine more rows in.

The hold is gone (commit 3b53abf): a first row for a full buffer already waits at the head of the
queue without it. The new run ``vcu_tb +test=vertex_depth`` sends 60 blocks with no ray record,
once all good and once with every third block at the reserved index, and fails unless the port
takes the 504 rows of 56 blocks before ``vtx_wr_ready`` first falls.

The top's placement of that RTL put the gate that joined the room flag with the feed's reset at
the end of the reset's buffer tree, and ``vtx_wr_ready`` read -66.0 ps at the placement stage (470 ps
of logic against the 404 ps output budget), beyond the specification's 5% of the period. The port
is now launched from a register (f1fe6dd), which takes the feed's reset one stage early from the
reset unit, so that ready is low in exactly the cycles it was low before. All eleven top runs gave
the same row, record and cycle counts with and without the register.

Survivor port rate
------------------

The lists swapped only in the cycle after the read list's last read had issued, and no read issues
in a swap cycle, so the port idled for one cycle after every list and passed n rows in n + 1
cycles. After an idle spell the lists restarted at one row and grew by one row a swap, so at one
survivor a tile a cycle the port set the block period. The lists now swap in the cycle in which the
read list's last read issues, when the write list holds a row (80553ec). The new run ``vcu_tb
+test=port_rate`` measures the block period where the records leave the port, ``srv_rd_ready``
high, from block 40 to block 200 of 240.

.. table:: The two new runs, Verilator, seed 1

   ================================  ==================  ==================  =========
   figure                            before (84bb5f6)    after (f1fe6dd)     bound
   ================================  ==================  ==================  =========
   ``vertex_rows_before_stop``       497 (fail)          508                 504
   ``malformed_rows_before_stop``    497 (fail)          508                 504
   ``port_block_cycles``, 9 a block  9.21 (fail)         9.00                9
   ``port_burst_block_cycles``       9.21 (fail)         9.00                9
   ``port_burst48_block_cycles``     12.24 (fail)        12.00               12
   ================================  ==================  ==================  =========

508 rows are the 504 of 56 blocks and four rows of block 57 in the write queue. The nine existing
runs gave the same figures before and after (``block_cycles`` 9.00, ``latency_cycles`` 18,
``burst48_block_cycles`` 12.00), and the workload is unchanged, so power is computed on the same
traffic. A probe of the short-block rule of the Interface specification (a copy of the bench, not
kept) sent blocks of 9, 9, 7, 5, 9, 8, 9, 2, 9, 9, 8, 9 rows at one a cycle with no ray record and
saw ``vtx_wr_ready`` low for one cycle before rows 52, 63 and 89 on the mended RTL.

Router count after the routed repair
------------------------------------

``scripts/check_slack.py`` read the top's router violations from the detailed route, but the
routed repair of ``10_eco`` then routes the touched nets again, and the finish, netlist, DEF and GDS
are made from its database. It now reads ``10_eco.rpt``, the router's markers after that last
routing (9168643). On a copy of the reports with ``router violations: 3`` written into
``10_eco.rpt`` it printed ``FAIL vcu_router_violations: 3, not listed in signoff/pending``, and with
the file removed ``FAIL vcu_router_violations: ... 10_eco.rpt is missing``. The tile's last
routing is its detailed route, whose count was already the one read.

SRAM check derate
-----------------

The specification's 10% derate on the SRAMs, which have a typical view only, was given as
``set_timing_derate -cell_delay`` and so scaled the clock-to-output arc alone. The setup and hold
checks on ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` (50 ps at every slew in the view) stood at
typical values at SS and FF. Both modes now also give ``set_timing_derate -cell_check 1.10``, early
and late, on the SRAM (a09f84b). On a one-flop netlist OpenSTA then read a 55 ps setup and a 55 ps
hold requirement where it had read 50 and 50.

``make sram-pins`` (``flow/top/sram_pins.tcl``) reports the worst setup and hold slack at each SRAM's
input groups, one mode and corner a session, on the finished top with the flow's extracted
parasitics. The first two columns are the top of release 1.1 rebuilt on this machine from
a3eb116 (run 70, the same layout as run 68) with the old and the new constraints, the third a
first top of this change (run 77), and the fourth the signed-off top of the clean run (run 86),
read on its build. Every path into an SRAM starts at a register of the top.

.. table:: Worst slack at SRAM inputs in ps, over the eight SRAMs

   ===================  =========  ===========  ===========  ===========  ===========  ==============================================
   mode, corner, check  pins       run 70, old  run 70, new  run 77, new  run 86, new  endpoint in run 86
   ===================  =========  ===========  ===========  ===========  ===========  ==============================================
   func SS setup        addr_in    96.1         91.1         63.0         73.7         ``u_feed.u_vertex_buffer.g_memory[0].u_low``
   func SS setup        wd_in      82.2         77.2         73.6         121.2        ``u_survivor_list.u_list0_high``
   func SS setup        we_in      239.9        234.9        187.1        201.0        ``u_feed.u_vertex_buffer.g_memory[1].u_low``
   func SS setup        ce_in      182.5        177.5        104.5        129.9        ``u_feed.u_vertex_buffer.g_memory[0].u_low``
   func SS hold         addr_in    118.8        113.8        111.7        126.7        ``u_survivor_list.u_list0_high``
   func SS hold         wd_in      116.0        111.0        102.7        110.7        ``u_survivor_list.u_list0_high``
   func SS hold         we_in      136.4        131.4        111.0        126.3        ``u_feed.u_vertex_buffer.g_memory[0].u_high``
   func SS hold         ce_in      130.8        125.8        114.5        131.9        ``u_survivor_list.u_list1_high``
   func FF hold         addr_in    22.5         17.5         19.9         25.3         ``u_survivor_list.u_list0_low``
   func FF hold         wd_in      21.2         16.2         18.3         25.1         ``u_feed.u_vertex_buffer.g_memory[0].u_high``
   func FF hold         we_in      30.6         25.6         21.5         32.2         ``u_survivor_list.u_list0_high``
   func FF hold         ce_in      32.6         27.6         19.0         33.5         ``u_survivor_list.u_list1_high``
   ===================  =========  ===========  ===========  ===========  ===========  ==============================================

The derate takes exactly 5 ps from every check, as the 50 ps requirement becomes 55. Shift mode
read the same hold slack as func mode at SS and FF in every group, and setup slack over 9 ns at the
10 ns shift clock. In every layout the paths into the SRAMs keep at least 16 ps of hold and 63 ps
of setup, where the worst of the whole top is under 8 ps of hold and under 22 ps of setup, so none
of them is the worst of its corner; in run 86 they keep 25.1 ps and 73.7 ps. The tables are ``build/vcu/reports/sram_pins_*.tsv``.

Layout
------

The tile's RTL, constraints and flow did not change, and the clean run rebuilt it bit for bit as in
run 67. The top was laid out again from synthesis. Each run below took the whole top flow to GDS
on this machine with eight threads, except where it says otherwise; slack and hold are the flow's
final report, area the own cells without fill and taps.

.. list-table:: Top layouts of the change
   :header-rows: 1

   * - run
     - what changed
     - placed WNS
     - overflow, fresh route and relief rounds
     - setup, hold
     - area um2
   * - 70
     - release 1.1 (a3eb116) rebuilt
     - -34.2
     - 5, 3, 4, 0
     - +11.0, +6.3
     - 14,274.7
   * - 71
     - the two RTL mends and the SRAM derate (ecce828)
     - -66.0 (``vtx_wr_ready``)
     - 48, 71, 80, 15
     - +10.3, +8.0
     - 14,612.7
   * - 72
     - ``vtx_wr_ready`` from a register (f1fe6dd)
     - +30.0
     - 4, 8, 4, 4
     - +1.4, +7.7
     - 14,568.6
   * - 73
     - 72, leaves of up to 32 sinks
     - +30.0
     - 4, 8, 4, 4
     - +11.6, +5.4
     - 14,584.9
   * - 74
     - 72, the tool's default price of period in area
     - -5.2
     - 4, 8, 4, 4
     - +10.3, +7.5
     - 14,548.7
   * - 75
     - 72, a price of 3
     - +14.0
     - 4, 8, 4, 4
     - +10.3, +7.1
     - 14,580.0
   * - 76
     - 72 with the constraints of release 1.1
     - -13.4
     - 4, 8, 4, 4
     - +10.2, +7.1
     - 14,545.0
   * - 77
     - 72, the tree built for balance alone (3090b00)
     - +30.0
     - 19, 11, 4, 3
     - +14.8, +5.3
     - 14,301.1
   * - 78
     - 70, the tree built for balance alone
     - -34.2
     - 6, 5, 1, 3
     - +11.2, +6.4
     - 14,206.2
   * - 79
     - relief on the placement of 77: blockages of 2 and 4 gcells around each full one, blockages
       stretched along the congested direction, six rounds (stopped after relief)
     - +30.0
     - 19, 70, 137, 166; 19, 123, 219, 665; 19, 13, 9, 9; 19, 11, 4, 3, 1, 2, 2
     -
     -
   * - 80
     - 77, the placer's swelling aimed at 85% of the tracks
     - -10.5
     - 2, 4, 2, 4
     - +7.1, +6.3
     - 14,265.7

Run 71 missed the specification's 5% of the period at the placement stage, which the register of
run 72 mended. Runs 72 to 76 then finished 271 to
311 um2 above release 1.1, over the goal of 14,500 um2, whatever the price of area or the leaf size,
and with the old constraints as well, so the SRAM derate did not cause it. Against release 1.1 the
top of run 72 had 1,130 more tree buffers (2,316), 2,377 more hold cells (10,607; in run 73 most of the
increase ends at the column registers, the write queue, the ray distributor and the vertex buffer) and 2,049 more repeaters, all from the clock
tree stage on, while its placement was 162 um2 smaller. The tree builder's own passes on the data
paths are the difference: on the placement of run 74, the same tree built without them had 1,406
buffers against 2,174, up to 37 ps less latency and slews up to 83 ps at SS. Run 77 builds it so
(``-no_timing`` in the tree stage's hook); its repairs inserted 5,810 hold buffers at the tree and
global-route stages against run 72's 7,460, and it came 267 um2 below run 72; on release 1.1's netlist the same setting saved 68 um2 (run 78). Sign-off's slack and
electrical checks alone on the build of run 77 (run 81) passed with setup +21.6 ps at SS and hold
+4.9 ps at FF.

The spine overflow that release 1.1 had closed came back in these layouts. Every full layout of
runs 71 to 78 and 80 ended its relief at 3 or 4 tracks (15 in run 71), one track over in a few gcells of the
rows below the inner vertex SRAMs, where release 1.1's ended at 0 in its last round. The relief
rounds of run 79 show that the loop does not converge, and wider blockages drive the wires into
the neighbouring gcells, as the capacity cuts of release 1.1's record did. The detailed router
left 0 violations there, before and after the routed repair. The layout of the signed-off commit
ends at 0 (below).

The first clean run and the scan output fault
---------------------------------------------

``make signoff`` of a34f33c from a fresh clone (runs 82 and 83) rebuilt the tile bit for bit as in
run 70 and the top as in run 77, and gave SIGNOFF PASS for the tile with every own check passing.
The top failed: sign-off's equivalence of the final netlist with the synthesized netlist and with
the RTL found 26 registers whose next states differ (``u_apb.u_regs.response_data[7]`` to ``[31]``
and ``u_feed.u_vertex_buffer.stage_data_q[42]``), and the workload run on the final netlist, which
power and IR drop need, failed at cycle 333 with records out of order.

The cause is the reorder of the top's chains in the tree stage (``flow/top/scan_order.tcl``). At
the placement stage, repair moved two loads of the write queue's entry 2, bit 42 (pins A2 and A3 of
the vertex buffer's mux into ``stage_data_q[42]``) onto the output of the repeater that led from
that flop, the last of chain 7, to ``scan_out[7]``, which was right while the repeater carried the
flop's signal. The reorder then fed the chain's new last flop (entry 1, bit 122) into that
repeater's input, which it took for the head of the path to the scan output, and so also into the
mux. The reorder now feeds only the part of the path that serves the scan output alone: back from
the port, as long as each repeater's output has one load and no port (commit 52b7d62).

The fix changes only the tree stage and what follows it. On the build of run 77 the top then
finished with setup +11.1 ps and hold +6.4 ps in the flow, 14,425.9 um2 of own cells (125 um2 more
than run 77, as the scan outputs now get their own repeaters), 0 router violations, and a fresh
route after the tree whose relief ended at 0 (5, 4, 2, 0), again only in the last round (run 84).
Sign-off's equivalence check alone on that build passed (6 of 6 items). The overflow row went from
``signoff/pending`` (5180557), and the clean run below is of that commit.

The clean run
-------------

``make signoff`` of 5180557 ran from a fresh clone into an empty build folder on this machine, in
1 hour 9 minutes. It rebuilt the tile bit for bit as in run 70 and the top bit for bit as in run 84
(the same ``final.def``), and gave SIGNOFF PASS for the tile (run 85, 27 checks passed) and for
the top (run 86, 29 checks passed, both goals among them), with the scan shift, reset, floorplan,
Vt mix, flat timing and gate enable checks passing. Excerpts of the verdicts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures of runs 85 and 86

   ===========================  ====================  ====================================
   figure                       tile (run 85)         top (run 86)
   ===========================  ====================  ====================================
   setup, SS                    +16.8 ps              +17.2 ps (+119.5 at TT, +148.7 at FF)
   hold, FF                     +11.3 ps              +6.2 ps (+22.6 at SS, +11.9 at TT)
   clock-pin slew, TT           26.2 ps               58.5 ps
   power, TT                    8.336 mW              157.13 mW
   static IR drop, VDD / VSS    0.38% / 0.38%         1.25% / 1.12%
   own cells, area              20,092, 3,196.6 um2   92,414, 14,440.4 um2
   router violations            0                     0 after the routed repair
   ===========================  ====================  ====================================

The block's power is the top's own cells 42.91 mW, the SRAMs 31.54 mW from the view and 16.00 mW
added, and the tiles 66.69 mW at the tile sign-off's figure. Flat timing of the whole block on the
same build read setup +10.7 ps at SS (+79.3 ps at TT) and hold +1.1 ps at FF, from ``tex_in[248]``
into the pass-through. The top's SLVT share is 8.2% and the tile's 9.3%. The mutation check left
two survivors at the top, both equivalent (run record "Mutation check of both levels"). CI
(``.ci/run`` with an empty home folder, into its own empty build folder) passed on the same commit.

``make handoff`` and ``make handoff-check`` then ran on the same build (run 87) and passed, the
check with 39 items. The set's netlists time within 0.05 ps of the project's constraints on the
routed layout at every port, and the views, less the margin of 5 ps, read no more slack than
sign-off in any port group or at any port; the most optimistic single port is ``apb_pwdata[0]``,
hold at TT, 1.8 ps over sign-off. ``apb_rst_n``, whose bound ignores clock latency, reads 70.9 ps
less setup slack in the view than in sign-off at SS. ``make sram-pins`` and ``make
tile-workload-power`` ran on the same build afterwards (tiles on the workload 6.152 mW each on
average, block 139.66 mW on the workload against 157.13 mW at sign-off).
