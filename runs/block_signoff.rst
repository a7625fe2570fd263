Sign-off of both levels from one clean build
============================================

Commit 1d6edf4, whose layout scripts are those of 61eb769, was cloned afresh into an empty
build folder beside the locked limits, and ``make signoff`` ran once (runs 40 and 41). It
synthesized and laid out both levels to GDS, wrote the tile's views one corner a session,
and then ran the top's sign-off beside the tile's sign-off and the own checks, which followed
one after the other. Both sign-off runs ran in full, both modes at SS, TT and FF, with
``--record``, at 4 jobs each, and compared the lock. The whole run took 2 hours 17 minutes:
the flow 31 minutes, the top's sign-off 118 minutes, beside the tile's 19 and the own checks'
4. Both levels passed, and so did every own check.

The flow's figures equal those of the trials on the same scripts to the last digit: the top's
fresh global route again needed three rounds of local relief (6, 3, 2, then 0 tracks of
overflow), and the routed top read +11.0 ps of setup and +6.4 ps of hold in the flow. The
sign-off figures equal those of runs 37 (tile) and 39 (top) except where run 39 found no tile
run in its folder: power and IR drop now count the tiles.

Verdicts
--------

::

   PASS top-signoff 7063 s
   PASS tile-signoff 1140 s
   PASS scan-check 156 s
   PASS reset-check 2 s
   PASS floorplan-check 12 s
   PASS vt-check 4 s
   PASS flat-timing-check 70 s
   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks, with the time at which each ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  crossings    8 of 8 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 972 s
   PASS  equiv        6 of 6 items passed, 1021 s
   PASS  power        4 of 4 items passed, 1353 s
   PASS  bench        13 of 13 items passed, 1365 s
   PASS  parasitics   3 of 3 items passed, 1407 s
   PASS  electrical   13 of 13 items passed, 1407 s
   PASS  slack        36 of 36 items passed, 1413 s
   PASS  corners      11 of 11 items passed, 1414 s
   PASS  rtl          6 of 6 items passed, 1543 s
   PASS  coverage     3 of 3 items passed, 2168 s
   PASS  macros       11 of 11 items passed, 2169 s
   PASS  ir           2 of 2 items passed, 2779 s
   PASS  routing      6 of 6 items passed, 2959 s
   PASS  gatesim      18 of 18 items passed, 3518 s
   PASS  exceptions   3 of 3 items passed, 4319 s
   PASS  clocks       16 of 16 items passed, 4321 s
   PASS  constrained  19 of 19 items passed, 4321 s
   PASS  sdc          21 of 21 items passed, 4325 s
   PASS  mutants      2 of 2 items passed, 6542 s
   PASS  drc          3 of 3 items passed, 7037 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

Lines of the top's report::

   setup/func/SS: 0.007535 ns (at least 0), scan_in[38] to u_tile_3/scan_in[6]
   hold/func/FF: 0.005707 ns (at least 0), u_merge.available[0][2]$_SDFF_PP0_/QN to u_merge.available[4][2]$_SDFF_PP0_/SI
   slew/func/TT: 55.516 ps (at most 60), u_merge.row_data[142]$_DFF_P_/CLK; 0 of 20476 pins over
   port_skew/func/SS/clk: 0.029776 ns (at most 0.03545), ...; 0 of 2512 port registers over
   drop/VDD: 1.373 % (at most 2.5), 9.61 mV at u_tile_3 (391.824, 195.663)
   drop/VSS: 1.2324 % (at most 2.5), 8.63 mV at clkbuf_leaf_63_clk (28.296, 111.78)
   note: the deck ran on 207 of the die's 1035 windows; --seed draws others

The own checks, in short: scan shift passed through all 72 chains of the routed netlists
(tile chains 422 and 423 flops, top chains 2,559); the four-state reset simulation left no
control output unknown; the floorplan check passed every rule at both levels (tile
utilization 61.8%, outline 442.8 x 221.4 um at 2:1, channels 11.664 um, 1,965 pins on their
edges, the texture bus at equal x north and south with bit 0 westmost); SLVT is 8.9% of the
tile's cells and 7.6% of the top's; flat timing passed in both modes at SS and FF.

Figures against the targets
---------------------------

.. table:: Tile of run 40 and top of run 41

   ====================================  ===========================  ==================================
   figure                                target                       measured
   ====================================  ===========================  ==================================
   tile setup, sign-off                  met at 709 ps                +18.2 ps
   tile hold, sign-off                   met                          +11.2 ps (FF)
   tile utilization, routed              62%                          61.8% (3,196.7 over 5,174.7 um2)
   tile die                              at most 5,420 um2            5,340.2 um2
   tile IR drop                          0.5%                         0.44% VDD, 0.42% VSS
   tile clock-pin slew at TT             at most 60 ps                26.4 ps
   tile SLVT share                       at most 35%                  8.9%
   tile block cycles (bench)             at most 9                    9
   top setup, sign-off                   met at 709 ps                +7.5 ps
   top hold, sign-off                    met                          +5.7 ps (FF)
   top die                               at most 99,000 um2, 2:1      442.8 x 221.4 um, 98,036 um2
   top IR drop                           2.5%                         1.37% VDD, 1.23% VSS
   top clock-pin slew at TT              at most 60 ps                55.5 ps
   top port-register offset, SS          at most 35.45 ps             29.8 ps
   top SLVT share                        at most 35%                  7.6%
   top block cycles (bench)              at most 9                    9
   power at TT, workload activity        none given                   174.1 mW, the tiles included
   spine overflow, global route          none                         0 tracks
   router violations                     none                         0 at both levels
   flat setup, func, SS                  met                          +9.5 ps (``scan_out[69]``)
   flat hold, func, FF                   met                          +6.4 ps
   flat setup and hold, shift            met                          +4,870 ps at SS, +6.4 ps at FF
   scan chains                           8 a level, within 10%        tile 422 to 423, top 2,559
   placed cells                          about 340,000                20,057 a tile, 104,892 top; 265,348
   ====================================  ===========================  ==================================

Flat timing at TT
-----------------

Commit 2ba0f9e lets the flat timing script and its check take the typical corner. On the
same build, after the clean run, ``make flat-timing-check`` ran again in all six mode and
corner pairs and passed. At TT in func mode it reads +73.3 ps of setup (``scan_out[69]``
from ``u_tile_7``), +9.9 ps of hold, and 298.5 ps of mean clock arrival over all 47,480
registers (273.9 to 321.9 ps), with the port registers at most 23.3 ps from the mean. This
run is not part of the clean ``make signoff``, which timed SS and FF.

Not run or not judged
---------------------

The sign-off command does not check antennas on ASAP7, and its DRC deck ran on 207 of the
top's 1,035 windows. The SRAM has only a typical view, so the figures that rest on it are
estimates. ``record`` is not applicable in a run that writes the figures.
