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

The chain list that the clock tree stage writes (``reports/8_scan_chains.txt``) held only the part
of each chain after its last lockup latch, so the scan check compared the flops with the placement
stage's order, which the reorder no longer matches. The stage now lists each chain whole, lockup
latches included, and the check reads that list (41d5fd8, 353e554): 72 chains, 0 errors and 0 flops
out of order.

Placement repeaters and register sizes. The timing-driven placer repairs the netlist on ideal
clocks while the cells are still bunched, and kept its buffers: 25,827 cells (2,539 um2) at the
global placement of a484ae9, 4,300 of them on nets shorter than 25 um, with the placed slack at
-35.1 ps. Placement repair now buffers each net for the places its cells end up at: first by
removing the placer's buffers (331fbf2), and from 37a66c0 by letting the placer undo its own
timing repairs. Placement repair also sizes registers with the logic, and 7,790 scan flops ended
at x2 to x4 with more than 100 ps of setup slack at their outputs. After the tree each goes back to
x1 where its output and data input keep 20 ps of setup slack and its output the hold margin, and
the repairs that follow mend slew and skew (7,860 registers and 422.3 um2 in the run of 331fbf2).

Port budgets at the tree. The constraints pick the reference register of the port budgets when
they are read, on the parasitics then loaded. The tree and global-route stages read them before
their estimate, so the register was picked on bare pins, and hold repair padded the texture inputs
30 to 60 ps beyond need. On the packed RTL below that left ``tex_in[501]`` at -23.7 ps after
routing, with 60.3 ps of hold slack at FF on the same path. Both stages now read the constraints
after the estimate, and the same netlist routed with +12.4 ps of setup and +7.1 ps of hold (8d10c04).

Scan enable slew. Under the functional constraints ``scan_en`` is constant, and the timer then
checks no slew on its tree, so electrical repair left the root and branch nets as the estimate of
the tree stage built them, and the flow's own checks showed nothing. Sign-off checks the tree in
both modes. The flow now repairs with ``scan_en`` free (9610e93). On the routed top of a1f4f84 the
flow's timer read no slew violation with ``scan_en`` held, and with it free the same tree inputs
as sign-off over the limit, the worst 401 ps at the root's far end, where sign-off read 380 ps.

Sign-off's RTL comparison. The sign-off command on this machine (1.6d) reads the RTL for its
comparison with the final netlist and maps every array to registers. Three arrays of the top, whose
entries load on clocks of their own since the clock gating (the vertex buffer's block numbers, the
APB tile counts and the survivor lists' SRAM addresses), read as memories with several write clocks,
which it cannot map::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The three arrays are packed in ae6ca38, which changes no function: the comparison passed on the
routed netlist of the unpacked RTL (``--only rtl``), and the top's bench passed on it. The same run failed
``levels``, since the top's configuration did not name the tile's own run. It now does (a1f4f84),
and the block's power then counts the tiles as their own runs give it.

A broken netlist. The run of a1f4f84 failed sign-off's equivalence and gate-level bench::

   fail registers: 30 of 20474 registers' next states differ from the synthesised netlist:
     u_apb.u_regs.count_tile[67], ...
   error run: the workload test=workload fails on the final netlist: ... COUNT_ALL reads 00004247,
     expected 000016ff

A random simulation of the cones of the 292 APB count registers, in both netlists, traced it to
one full adder: its input ``A`` came from a repair buffer (``max_length35443``) whose input was
``u_feed.u_vertex_buffer._00952_`` in place of the APB register output that its neighbours carry.
The placer's buffers had been removed by ``remove_buffers`` before that repair. The run of 331fbf2,
with the same step, passed equivalence; 37a66c0 gives the step up for the placer's own undo.

Hand-off. The hand-off of 353e554 timed the netlist in the layout tool's timer, which took other
arcs of state-dependent cells than sign-off's on the same files (``apb_psel`` hold 81.3 against
101.4 ps at SS), and read the kit's clock gate views, which pass no clock with the scan enable high,
so shift mode left the gated registers untimed (``ray_data[113]`` hold 53.2 against 137.1 ps). The
netlist is now timed in OpenROAD with the clock gate views that sign-off reads (a84c3b6, 1cc3baa),
and the tile's shift view at SS then matched the project's constraints within 0.04 ps. The Liberty
views read up to 2.4 ps more than sign-off (the top's output hold), so the views carry a stated
margin of 3 ps.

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
top on slew alone, at the far ends of branch nets that repair never saw (see "Scan enable slew")::

   fail slew/func/SS: 19 pins over; worst scan_enable_leaf_437/A 0.3831 ns (at most 0.32)

The top's sign-off in that run read setup +10.0 ps at SS and hold +5.6 ps at FF, and every other
check of it that ran passed. Commit a484ae9 halves each branch's span with sixteen branches;
the top's flow and sign-off's electrical, parasitics, slack and power checks on it (run 47) all
passed, with setup +14.7 ps at SS and hold +5.0 ps at FF. No full sign-off of that commit has run.

Attempt 4 (353e554) added the whole chain list to a484ae9, and its clean ``make signoff`` gave SIGNOFF PASS for the tile (run 48). The top (run 49) passed 26 checks, among them
equivalence, gate-level bench, DRC, IR drop and mutants, with setup +14.7 ps at SS and hold +5.0 ps
at FF, and failed ``rtl`` and ``levels`` as told above. Its own cells measured 15,075 um2 and every
own check passed. Attempt 5 (331fbf2, runs 50 and 51) removed the placer's buffers and sized
registers down, and the top's sign-off passed its first 16 checks (setup +17.1 ps, hold +8.0 ps,
14,298.7 um2) before it was stopped, since ``rtl`` and ``levels`` were known to fail. Attempt 6
(a1f4f84, runs 52 and 53) packed the arrays, and its top failed on the broken adder, on the scan
enable tree's slew and on the texture inputs' setup, each told above. Run 54 routed the same netlist
with the reference register picked on estimates. Attempt 7 (9610e93) is the clean run below.

Results
-------

Own cells of the top by class, from ``make cell-classes`` on the routed top and sign-off's power at
TT on the top testbench's workload. Release 1.0 is the clean run of 470128d; the middle column is
the clean run of 14fea3b (run 46) and the last the clean run of 9610e93 (runs 55 and 56).

.. table:: Own cells of the top (cells, area um2, power mW)

   ================================  ======================  ======================  ======================
   class                             release 1.0             run 46, 14fea3b         runs 55 and 56, 9610e93
   ================================  ======================  ======================  ======================
   flip-flops, latches, clock gates  20,642 / 7,736 / 24.9   20,807 / 7,877 / 18.0   20,808 / 7,686 / 17.8
   repeaters (rebuffer*)             23,525 / 2,598 / 10.3   18,043 / 2,141 / 10.6   183 / 21 / 0.1
   clock tree buffers                1,482 / 201 / 9.8       1,123 / 180 / 8.4       1,181 / 186 / 8.6
   port buffers                      1,080 / 191 / 3.0       1,281 / 200 / 3.2       1,409 / 165 / 2.9
   hold cells (HB1 to HB4)           16,392 / 1,006 / 2.0    11,546 / 713 / 1.7      8,875 / 577 / 1.5
   other repair buffers              496 / 46 / 0.4          1,125 / 137 / 0.3       13,145 / 1,410 / 7.8
   other logic                       41,275 / 3,926 / 2.8    41,328 / 3,945 / 2.7    41,166 / 4,117 / 3.4
   all own cells                     104,892 / 15,703 / 53.1 95,253 / 15,193 / 44.9  86,767 / 14,162 / 42.1
   ================================  ======================  ======================  ======================

The repeaters that placement repair builds on the final places are named ``load_slew`` and
``max_length``, so from 9610e93 they count as other repair buffers: all repeaters together fell
from 2,278 um2 (run 46) to 1,431 um2. The registers lost 191 um2 to the smaller sizes, and the hold
cells 136 um2.

The block's power at TT is 156.4 mW against 174.1 mW at release 1.0: the top's own cells 42.1 mW,
the SRAMs 47.6 mW (31.6 from the view and 16.0 added) and the tiles 66.7 mW as sign-off counts
them. The clk tree of the clean run of 9610e93 has 1,155 buffers in 13 levels for 20,416 register
clock pins and 330 clock gates, and spends 9.7 mW with its gates (run 46: 1,094 buffers in 12
levels, 9.6 mW; 1.0: 1,482 buffers, 9.8 mW without gates). The scan_en tree has 518 buffers in
7 levels for 20,804 enables (1.0: 6,119).

.. table:: Attempts

   =========  =======  ==========  =========  ==========  ==================  =======  ==========================
   attempt    commit   top setup   top hold   area um2    spine overflow      router   sign-off of the top
   =========  =======  ==========  =========  ==========  ==================  =======  ==========================
   1          8d4228a  +10.7 ps    +5.3 ps    15,245.2    8, 7, 9, 9, 9, 24,  0        gatesim, parasitics, shift
                                                          60                           hold failed
   2          b899808  +10.4 ps    +6.2 ps    15,245.6    8, 7, 9, 8          0        slew, shift hold failed
   3          14fea3b  +10.7 ps    +5.4 ps    15,192.9    8, 6, 9, 5          0        slew at 19 leaf inputs
                                                                                               failed (runs 45, 46)
   4          353e554  +10.4 ps    +5.8 ps    15,060.4    13, 5, 4, 7         0        rtl and levels failed
                                                                                               (run 49)
   5          331fbf2  +10.2 ps    +8.2 ps    14,284.2    2, 1, 1, 1          0        16 checks passed, stopped
                                                                                               (run 51)
   6          a1f4f84  -23.7 ps    +5.9 ps    14,606.4    4, 2, 2, 2          0        equiv, rtl, slew, setup
                                                                                               failed (run 53)
   7          9610e93  +11.8 ps    +7.9 ps    14,147.5    33, 37, 59, 46      0        SIGNOFF PASS at both levels
                                                                                               (runs 55, 56)
   =========  =======  ==========  =========  ==========  ==================  =======  ==========================

Setup and hold are the flow's figures at the end of the top's flow, at SS and FF, and the area is
the flow's cell area of the top's own cells. Router is the violation count after detailed routing
and the routed repair; antenna violations were 0 in every attempt.

Sign-off and hand-off
---------------------

The clean ``make signoff`` of 9610e93 from a fresh clone into an empty build folder took about two
and a half hours::

   PASS top-signoff 7498 s
   PASS tile-signoff 1176 s
   PASS scan-check 165 s
   PASS reset-check 3 s
   PASS floorplan-check 16 s
   PASS vt-check 5 s
   PASS flat-timing-check 148 s
   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top read setup +12.9 ps at SS and hold +7.6 ps at FF, ``power_mw`` 156.36 and ``cell_area_um2``
14,162. The first ``make handoff`` on the same build, with the hand-off scripts of 9610e93, held the
set to sign-off::

   PASS hand-off timing: 0 problems, views held to sign-off with a margin of 3 ps

and ``make handoff-check`` passed its 39 items, among them the cell references of both netlists.
The netlist under the set's constraints came within 0.1 ps of the project's constraints at every
port group, and the views, less the margin, lay 2.4 to 4.1 ps below sign-off's slack in every group.
One port read more optimistically in those views than in sign-off, ``apb_rst_n`` (up to 482 ps of
setup at SS), whose bound into clk ignores clock latency, and single ports did not fail the check;
both are mended below ("Hand-off views at bounds that ignore clock latency").

Hold cells by class
-------------------

``make hold-chains`` (``scripts/hold_chains.py``) classes the hold delay cells of the routed top by
the sinks that each reaches through further hold cells: a scan input first, then a register's D, a
macro pin, buffers and inverters only, and other logic. On the final layout of the clean run of
9610e93 (run 56), against the figures measured at release 1.0 (clean run of 470128d, with a chain
counted by the sinks of its last cell):

.. table:: Hold delay cells of the top by where their chains end (cells / chains)

   ======================  ===============  ===============
   class                   release 1.0      run 56, 9610e93
   ======================  ===============  ===============
   scan inputs             6,375 / 4,549    1,137 / 712
   register D pins         4,342 / 1,808    5,021 / 2,278
   macro pins              (in logic)       157 / 121
   buffers and inverters   4,624 / 3,736    2,216 / 1,187
   other logic             about 600        344 / 271
   all                     16,392           8,875 / 4,569
   ======================  ===============  ===============

The chain order by clock leaf alone took the scan-input class from 6,375 to 1,154 cells on release
1.0's netlists (see "Chain order"); the shares of the other changes in the buffer class, and the
cause of the 679 more cells at register D pins, were not analysed. The tile's routed layout has no
hold delay cells.

The shift false path on the clock gates' enables
------------------------------------------------

The shift constraints leave out the hold checks of every clock gate's enable pin (0b81f5b), a false
path inside clk and apb_clk. Its proof is now the gate enable check (4225d8a), ``make
gate-enable-check``, part of ``make signoff`` and of CI. On the routed top that sign-off reads it
traces the test enable of every ICGx gate back to the ``scan_en`` port through buffers and an even
number of inverters only, reads from the kit's Liberty view that every gate master is a
``latch_posedge_precontrol`` gate whose state table sets the latch whenever the clock is low and the
test enable high, whatever the enable, and whose output is ``CLK & IQ``, and reads the case
analysis of ``scan_en`` at 1 and the false path's pin list in the shift constraints. On the final
layout of run 56::

   gates 332, traced to scan_en without inversion 332
   cells between the port and SE: 4: 62, 5: 115, 6: 112, 7: 43
   PASS gate enables: 332 of 332 clock gates take scan_en on SE through buffers, 0 problems

``make gate-enable-cases`` runs it on one good layout and ten bad ones (an odd number of inverters,
a tie cell, an AND with another port, another port, no driver, two drivers, a gate whose latch
follows the enable with the test enable high, no gate at all, ``scan_en`` held at 0, and a false
path to other pins); it passed the good one and failed each bad one with its own problem.

Hand-off views at bounds that ignore clock latency
--------------------------------------------------

The views that ``write_timing_model`` writes give each input a setup arc to the block's clock pin,
computed as the data delay less the clock latency at the capturing register plus its setup time.
Where the constraints bound an input with ``set_max_delay -ignore_clock_latency``, sign-off counts
no latency, so such an arc reads the latency as extra slack: ``apb_rst_n`` into clk read 482 ps more
setup slack than sign-off at SS in the first views of release 1.1, and the func-mode crossings of
``scan_in[2]`` to ``scan_in[5]`` into apb_clk 114 ps more. The hand-off check compared only the
worst slack of each port group and listed single ports as notes, so neither failed it.

The view sessions now raise each such arc, row by row, by the latest clock arrival, with the mode's
derates, at any register of the capturing clock that the input reaches, at the clock slew of the row
(a03b0b3, cae7d3a): ``apb_rst_n`` into clk by 541 to 588 ps at SS, ``scan_in[2]`` to ``scan_in[5]``
into apb_clk by 129 to 179 ps. The hand-off timing check now fails on any single port whose view,
less the stated margin, reads more slack than sign-off, and the margin is 5 ps, since the views read
up to 3.9 ps more than sign-off at a single port (``srv_rd_ready`` setup in shift mode at SS). Run
on the views of 9610e93 with the margin of 3 ps, the check failed four sets::

   FAIL vcu func_ss Liberty: 6 ports read more slack than sign-off after the margin: apb_rst_n setup
     913.2 less 3 against 431.4; scan_in[2] setup 4195.4 less 3 against 4081.3; ...
   FAIL vcu shift_ss Liberty: 1 ports read more slack than sign-off after the margin: srv_rd_ready
     setup 7632.4 less 3 against 7628.5

``make handoff`` of cae7d3a on the build of runs 55 and 56 rewrote the top's six views and passed,
and that of 4151ad2 (below) redid only the timing report and the manifest::

   PASS hand-off timing: 0 problems, views held to sign-off with a margin of 5 ps

Running the gate enable check at cae7d3a on that build ran the top's flow again from the floorplan,
since the hook file that the flow reads had changed (the new hook is called only by the view
sessions). It wrote an ``11_finish.odb``, ``final.def`` and ``final.v`` bit for bit equal to those of
run 56 (SHA-256 a8600142..., 4a10bcec..., fffe8023...), which the hand-off's input sums confirmed,
so the flow repeats exactly and run 56's sign-off stands for that layout.

``apb_rst_n`` now reads 364.8 ps of setup slack in the views at SS against sign-off's 431.4, 66.6 ps
less, since the arrival with late derates is more than the latency that the model took off.
``make handoff-check`` passed its 39 items on the new set.

The check's span test added the clock's early insertion to every setup arc, the raised ones too,
which counted the latency twice for them: ``apb_rst_n``'s arc into clk spanned 690.4 ps of the
709 ps period in func mode at SS, 19 ps short of a failure with no real miss. The check now reads
the raised arcs from the view sessions' logs and adds no insertion to them, and the longest span
into clk at SS is again 390.8 ps (``vtx_wr_data[124]``), as before the arcs were raised.

Clean sign-off of the release commit
------------------------------------

``make signoff`` of eda3bc8, which holds every script change above, from a fresh clone into an empty
build folder beside the locked limits, took 2 hours 22 minutes (runs 58 and 59)::

   PASS top-signoff 7406 s
   PASS tile-signoff 1265 s
   PASS scan-check 167 s
   PASS reset-check 2 s
   PASS floorplan-check 13 s
   PASS vt-check 5 s
   PASS flat-timing-check 115 s
   PASS gate-enable-check 22 s
   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its top's ``11_finish.odb``, ``final.def`` and ``final.v`` are bit for bit those of run 56, the
tile's ``12_finish.odb``, ``final.def`` and ``final.v`` those of run 55, and its
figures those of runs 55 and 56: top setup +12.9 ps at SS (0.012888 ns), hold +7.6 ps at FF
(0.007565 ns), ``power_mw`` 156.36, ``cell_area_um2`` 14,162, tile setup +16.8 ps and hold +11.3 ps;
the ``runs/signoff.csv`` that it recorded is the committed one. The spine's relief read 33, 37, 59,
46 again. ``make handoff`` on that build (run 60) passed::

   PASS hand-off timing: 0 problems, views held to sign-off with a margin of 5 ps

and ``make handoff-check`` passed its 39 items. The manifest names eda3bc8 with a clean working tree.
Its Liberty views, LEFs, netlists and constraints have the checksums of the set of run 57. The SPEF
files differ from those of run 57 in their ``*DATE`` line alone, and the top's GDS in 2,640 of its
bytes, which were not analysed further.

Open
----

The spine's global route ends with 46 tracks of overflow after three rounds of relief, against 1 in
the run of 331fbf2. Every overflowing gcell of run 56's final route (``reports/10_gcells.csv``) is
over its adjusted capacity by one track, 45 of them on M2, M4 and M6, and all lie in one strip at
x = 70 to 76 um, y = 52 to 75 um: the east-west corridor below the third vertex SRAM from the west
(``u_feed.u_vertex_buffer.g_memory[0].u_high``, x = 59.4 to 76.2 um), just west of its east edge.
On the final global route of run 56, 579 nets cross that gcell column within the strip on M2, M4
and M6 (``scripts/guide_crossings.py`` on ``10_global_route.guide``): 533 stay below the SRAMs, 314
of them ending before x = 92.2 um where the next SRAM pair begins, and 46 turn north. The strip is
filled by the traffic of the logic below the vertex SRAMs rather than by wires turning into the
channel between them. Every east-west cut of the spine holds at most 47.8% of its usable tracks and
the detailed router leaves 0 violations. The relief loop blocks placement around full gcells, which
moves cells but not wires that only pass through, and its rounds raised the overflow (33, 37, 59,
46); its limit of three rounds is release 1.0's. A cure would change the floorplan of the corridor,
which this release leaves as it is. The overflow stays in ``signoff/pending``, as does the placement
stage's estimate of -26.9 ps at ``ray_ready``, which routing and repair take to +11.8 ps.

The overflow was taken up after this run: with the placer's routability aim at 90% of each gcell's
tracks the relief loop ends at 0, and the clean sign-off of 8a00d44 (runs 67 to 69) replaced runs 58
to 60 as release 1.1's (run record "Spine overflow: the placer's routability aim").

The SRAM has only a typical view, so every figure that rests on its timing or power is an estimate.
