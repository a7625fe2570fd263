Top with a taller spine and a routed repair
===========================================

The layout of run 11 left four kinds of miss at the top: 322 tracks of global-route overflow
in the spine, setup on the scan ports of the eastern tiles (-15.5 ps at sign-off), hold in
shift mode on the APB crossings (-305 ps), and clock-pin slew at TT. Runs 12 to 21 took the
top from the same synthesized netlist and the same routed tile through the flow again, each
with the fixes that the run before called for. Runs 12 to 19 were made in scratch build
folders from the working tree, run 20 is the flow of commit e77d453 with its own checks, and
run 21 the full sign-off run on it. The RTL did not change.

Spine overflow
--------------

The overflow of run 11 lay in the rows below the eastern vertex SRAM pair, where tile 4's
survivor bus, the broadcast to tile 4 and the feeder's own wires meet the mouth of the
channel between the pair. Every tile has its pin field at x 23 to 78 um of its edge, so the
buses of tiles 0 and 4 pass under or over the whole vertex group. The spine grew to 116.64 um,
the last height on the grid that keeps the tile channels within 12 um (11.664 um), and all the
spare rows went south of the SRAMs, which keep the least 10 um to the north. The SRAM edges
keep 0.1 um from the rails, because at a rail the via stacks under the straps came within the
M4 spacing of the SRAM (run 14, 24 router violations on VDD along the SRAMs' top edge). Tile 4's
survivor bus is kept to M6 and M7, a soft blockage keeps cells out of the rows east of the
channel's mouth, and detailed routing starts from a fresh global route of the saved placement,
which clears the single-track overflows that repair's incremental routes leave.

.. table:: Spine overflow at global route, tracks

   =====  ==========================================================  ========  =========
   run    change                                                      overflow  worst cut
   =====  ==========================================================  ========  =========
   11     spine 105.84 um                                             322       59.8%
   12     spine 112 um                                                141
   13     spine 116.64 um, SRAMs centred, scan nets on M6 and M7      118
   14     spare rows south of the SRAMs                               13
   15     SRAM edges clear of the rails                               12        48.7%
   16     soft blockage east of the channel's mouth                   4         46.8%
   17     a second global route after repair                          1         46.1%
   19     a fresh global route in the detailed-routing stage          2         46.8%
   20     the SRAM leaves' larger clock buffers (run 19's routes)     0         45.2%
   =====  ==========================================================  ========  =========

The overflow of the last runs was a few gcell edges over by one track, each with free tracks
("all have free tracks"), and it moved from run to run. Run 20 has none, and CI's build of the
same commit from an empty folder gave the same routes and figures.

Scan ports and the routed repair
--------------------------------

The scan ports of tiles 3 and 7 run about 343 um from the west edge with budgets of 284 ps in
and 320 ps out. The max-length buffers that placement put on them took 680 to 740 ps/mm
against the 336 ps/mm that the router's report gives as the best; taken out at global route,
repair rebuilt them as chains of large inverters (scan input of tile 7 from -32.1 ps to
+29.1 ps in a trial on run 12's database). The rebuilt chains keep the buffer at each port,
since the electrical check asks for one (run 15 failed ``port_buffers`` on 16 scan outputs).
The eastern scan nets are kept to M6 and M7.

Setup then fell again by 15 to 25 ps from global route to extraction, so a new stage
(``10_eco``) repairs the routed database on extracted parasitics, routes and extracts again:

::

   Routed: setup slack -23.021, total -723.327, hold slack 3.215, pins at or over limits 0.
   Round 1 kept: setup slack 7.383, total 0.000, hold slack 5.539, pins at or over limits 0.

The repair's margin is 12 ps; aimed at 20 ps in a trial it reached only +4.2 ps, so 12 ps
stays. Flat timing of run 20 at SS misses by 4.3 ps on ``scan_out[66]`` from tile 7, which the
top alone reads at +4.6 ps: in the flat design the register that the constraints take as the
mean clock arrival, from which the port budgets start, lies in tile 1, 9 ps earlier than the
top's own and with less clock path in common with tile 7.

Crossings, clock slew and the M9 straps
---------------------------------------

The shift-mode hold misses were functional D pins of ``clk`` registers fed from ``apb_clk``,
which carry nothing while ``scan_en`` is high. The shift constraints now cut hold from the
``apb_clk`` registers to those D pins only, and bound ``apb_rst_n`` into ``clk`` by a maximum
delay; a first, wider exception failed the constrained check on 22 APB ports (check run on
run 11's layout). Run 18 failed the crossings check because a chain ran from the acknowledge
synchronizer's first stage into a lockup latch; every chain now takes a synchronizer's second
stage right after its first. The clock pins of two leaves reached 96.6 ps at TT against 60 ps:
each carried an SRAM clock pin (25 fF, about fifty flops' worth) behind a BUFx4. The
leaf of each SRAM now gets a BUFx12, and the worst clock-pin slew at TT is 48.8 ps (flow's own
reading). The M9 straps overhung the die by 9 nm, which the top's LEF showed as pins outside
the block; they now end on the die edge.

A wider tile was tried against its utilization of 62.7%: at 103.248 um (one site column
pitch of 1.296 um more) its repair added 50 um2 of cells and it read 62.9% with 20,930 cells,
so the outline was kept.

Results
-------

.. table:: Run 11 against run 20 (flow) and run 21 (sign-off)

   ================================  =======================  ===========================
   figure                            run 11                   runs 20 and 21
   ================================  =======================  ===========================
   die                               421.2 x 210.6 um         442.8 x 221.4 um
   placed WNS (flow)                 -12.0 ps                 +19.4 ps
   spine overflow at global route    322 tracks               0 tracks
   routed setup, flow                -27.1 ps                 -23.0 ps, +7.4 ps after
                                                              the routed repair
   routed hold, flow                 +8.5 ps                  +5.6 ps
   router violations                 0                        0
   cells, SLVT share                 99,488, 8.2%             101,376, 5.4%
   setup at sign-off, SS, func       -15.5 ps, 7 endpoints    +19.9 ps, ``scan_in[60]``
                                                              into tile 6
   hold at sign-off                  -305 ps in shift mode    +5.0 ps at SS, +6.1 ps at FF
   static IR drop                    1.49% (run 10)           1.39% VDD, 1.31% VSS
   power at TT                       174 mW (run 10)          176.6 mW
   sign-off verdict                  SIGNOFF FAIL (run 10)    SIGNOFF PASS (run 21)
   ================================  =======================  ===========================

The sign-off command ran in full on the layout of commit e77d453 (``make top-signoff``, with
``--record``) and passed every check in both modes at SS, TT and FF::

   PASS  crossings    8 of 8 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  electrical   13 of 13 items passed, 1414 s
   PASS  slack        36 of 36 items passed, 1425 s
   PASS  routing      6 of 6 items passed, 2282 s
   PASS  ir           2 of 2 items passed, 2986 s
   PASS  gatesim      18 of 18 items passed, 3336 s
   PASS  clocks       16 of 16 items passed, 4156 s
   PASS  mutants      2 of 2 items passed, 6321 s
   PASS  drc          3 of 3 items passed, 6871 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its 19 figures are in ``runs/signoff.csv``. The tile, rebuilt from an empty build folder,
passed its own full run again with the figures of run 7 (run 22), so both levels now pass
the command. The run took 115 minutes at four jobs, DRC alone about 95 of them.

The project's own checks on the same layout: flat timing at SS and FF (``make
flat-timing-check``) passes all but the setup figure above, which stands in
``signoff/pending``; the scan shift through all 72 chains of the routed netlists and the
four-state reset simulation pass; the Vt mix is 5.4% SLVT; the floorplan check passes
(outline 2:1, channels 11.664 um, pin sides, orientations, layers); the routed top netlist is
proven equal to the RTL. In flat timing the port registers lie at most 21.1 ps from the
mean clock arrival at SS, and each tile's edge registers within 20.8 ps of it.

Not run: flat timing at TT and in shift mode, and ``make signoff`` as one target; its parts
were run one by one on the same build. CI's own build of commit f81ab5e, with the same layout scripts, from an empty folder
and an empty home passed ``.ci/run`` in 26.7 minutes with the same figures.
