Clean sign-off of both levels
=============================

Commit 22dbecb was cloned afresh into an empty build folder and ``make signoff`` ran once
(runs 37 and 38). It synthesized and laid out both levels to GDS with the thread counts of
the make rules (8 for the tile and the top, 4 for each sign-off run, scan shift and flat
timing), wrote the tile's views one corner a session, and then ran the top's sign-off beside
the tile's sign-off and the own checks, which followed one after the other. Both sign-off
runs ran in full, both modes at SS, TT and FF, with ``--record``. The whole run took 2 hours
7 minutes: the flow 14 minutes (the tile's stages 90 s, the top's 543 s, synthesis and views
the rest), then the top's sign-off 115 minutes, beside the tile's 17 and the own checks' 4.
The flow's figures equal those of trial T10 in run record "Tile utilization and the scan
ports, and a top without spine overflow" to the last digit.

Verdicts of the clean run
-------------------------

::

   PASS tile-signoff 1040 s
   PASS scan-check 141 s
   PASS reset-check 2 s
   PASS floorplan-check 13 s
   PASS vt-check 5 s
   PASS flat-timing-check 72 s
   FAIL top-signoff 6918 s
   SIGNOFF PASS vcu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vcu (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top failed one item in each mode::

   fail slew/func/TT: 76.075 ps (at most 60), gen_column[3].u_column.beat_block_out[6]$_DFF_P_/CLK; 11 of 20476 pins over

Everything else of the top passed, among it setup (+14.5 ps at SS, ``srv_rd_ready`` into the
survivor list's output clock gate), hold (+10.8 ps at SS, +6.9 ps at FF), DRC, LVS, IR drop
(1.37% VDD, 1.26% VSS) and the port skew (26.6 ps at SS against 35.5 ps).

The clone lay outside the folder that holds the locked limits, so both runs read the lock
as not applicable. The lock was compared in the working checkout of the same commit
(``signoff lock``: 0 of 2 locked files missing or changed, LOCK PASS), and again by the run
on the fixed top below. ``record`` is not applicable in a run that writes the figures.

The clock slew and its fix
--------------------------

The failing leaf (``clknet_leaf_237_clk``) ran 90 um along the channel beside the survivor
SRAM ``u_list0_high``, from four registers at y = 160 um to six at y = 69 um, with its BUFx12
at y = 106 um, and it also drove that SRAM's clock pin, about 25 fF. The flow had joined
each SRAM's clock pin to the leaf of the nearest ungated register after the tree was built
and made the leaf's driver a BUFx12. The flow's own reading at TT on the same layout was
75.1 ps on 12 registers.

Commit 61eb769 gives each SRAM a BUFx12 of its own, placed at its clock pin and fed from the
net that feeds the chosen leaf, so the SRAM is clocked at the leaf's depth and the leaf keeps
the tree builder's driver and load. The flow was run again from the clock tree on the clean
run's placement (stages 1 to 6 depend on nothing that changed), which is what a clean build of
61eb769 makes. On it the worst register clock-pin slew at TT is 56.3 ps in the flow's reading,
with none over 60 ps, and the SRAM clock pins read about 20 ps. The fresh global route needed
three rounds of local relief (6, 3, 2, then 0 tracks). The routed repair started from
-108.8 ps, since the SRAMs' clocks moved, and ended at +10.1 ps with its reserve on the scan
outputs.

The top of 61eb769 then went through the sign-off command in full once more (run 39,
``--record``, from a checkout of 61eb769's flow beside the lock), and the own checks ran on
it. The clocks check passed with 55.5 ps of clock-pin slew at TT. The only failure was
``levels`` (``vcu_tile: no run of its own has judged this GDS``): that build folder held the
tile's GDS copied from the clean run, which run 37 judged in the clone's folder, so no tile
run of its own lay beside it. A single ``make signoff`` of 61eb769 runs the tile's sign-off
in the same folder and clears it.



::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  crossings    8 of 8 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  parasitics   3 of 3 items passed, 1027 s
   PASS  electrical   13 of 13 items passed, 1027 s
   PASS  slack        36 of 36 items passed, 1036 s
   PASS  corners      11 of 11 items passed, 1036 s
   PASS  lvs          7 of 7 items passed, 1051 s
   PASS  coverage     3 of 3 items passed, 1119 s
   PASS  macros       11 of 11 items passed, 1126 s
   PASS  bench        13 of 13 items passed, 1900 s
   PASS  rtl          6 of 6 items passed, 2116 s
   PASS  power        4 of 4 items passed, 2373 s
   PASS  routing      6 of 6 items passed, 2968 s
   PASS  ir           2 of 2 items passed, 3577 s
   PASS  gatesim      18 of 18 items passed, 3612 s
   PASS  exceptions   3 of 3 items passed, 4166 s
   PASS  clocks       16 of 16 items passed, 4169 s
   PASS  constrained  19 of 19 items passed, 4169 s
   PASS  sdc          21 of 21 items passed, 4173 s
   PASS  mutants      2 of 2 items passed, 5953 s
   PASS  drc          3 of 3 items passed, 6623 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL vcu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-check 161 s
   PASS flat-timing-check 92 s
   PASS vt-check 7 s
   PASS floorplan-check 15 s
   PASS reset-check 3 s
   PASS eq 44 s

The tile's files are the same in both commits, so run 37 stands for the tile of 61eb769.

Figures against the targets
---------------------------

.. table:: Tile of run 37 and top of run 39

   ====================================  ===========================  ==================================
   figure                                target                       measured
   ====================================  ===========================  ==================================
   tile setup, sign-off                  met at 709 ps                +18.2 ps
   tile hold, sign-off                   met                          +11.2 ps
   tile utilization, routed              62%                          61.8% (3,196.7 over 5,174.7 um2)
   tile die                              at most 5,420 um2            5,340.2 um2
   tile IR drop                          0.5%                         0.44% VDD, 0.42% VSS
   tile SLVT share                       at most 35%                  8.9%
   tile block cycles (bench)             at most 9                    9
   top setup, sign-off                   met at 709 ps                +7.5 ps
   top hold, sign-off                    met                          +5.7 ps (worst corner)
   top die                               at most 99,000 um2, 2:1      442.8 x 221.4 um, 98,036 um2
   top IR drop                           2.5%                         0.87% (VDD) and 1.23% (VSS)
   top clock-pin slew at TT              at most 60 ps                55.5 ps
   top SLVT share                        at most 35%                  7.6%
   top block cycles (bench)              at most 9                    9
   spine overflow, global route          none                         0 tracks, worst cut 44.1%
   router violations                     none                         0 at both levels
   flat setup, func, SS                  met                          +9.5 ps (``scan_out[69]``)
   flat hold, func, FF                   met                          +6.4 ps
   flat setup and hold, shift            met                          +4,870 ps at SS, +6.4 ps at FF
   flat tile boundary, SS                met                          in +17.5 ps, out +9.5 ps setup
   scan chains                           8 a level, within 10%        tile 422 to 423, top 2,559
   ====================================  ===========================  ==================================

Flat timing in shift mode reads hold as in func mode, since the scan flop's model keeps the
checks of its data pin whatever the scan enable.

Not run or not judged
---------------------

One ``make signoff`` of 61eb769 as a whole has not been run: its tile is that of run 37, and
its top was built from the clean run's placement and signed off on its own. Flat timing at
TT was not run. The flow's setup and sign-off's agreed within 0.2 ps on the clean run's top
(+14.3 and +14.5 ps).
