Runs
====

One row per run that reached a stage and decided something. Slacks are at SS with 5% OCV
and the specification's uncertainty, in ps. Area is the cell area of the level's own
cells, and for the top the design area with the tiles and SRAMs. The records named in the
last column give the reports and the reasoning. An empty cell was not measured in that run.

.. list-table:: Table of runs
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - 1
     - 8110d18
     - vcu_tile
     - synthesis, L = 4
     - 0 (estimate)
     - 0
     -
     -
     -
     - 2,422
     - First synthesis and the choice of LANES
   * - 2
     - 8110d18
     - vcu
     - synthesis, L = 4
     - -84 (estimate)
     -
     -
     -
     -
     - 19,635 with SRAMs
     - First synthesis and the choice of LANES
   * - 3
     - 982c6a0
     - vcu_tile
     - trial clock tree
     - +10.5 placed, +14.3 tree
     - 0
     - +6.3
     -
     -
     - 3,179
     - Tile outline from the trial placement
   * - 4
     - 2c77d0a
     - vcu
     - first global route
     - -91.3 placed
     - -3,516
     -
     - 112
     -
     -
     - Top placement and first global route
   * - 5
     - 86003a2
     - vcu_tile
     - trial clock tree
     - +8.7 placed, +12.0 tree
     - 0
     -
     -
     -
     - 3,224
     - Tile outline from the trial placement
   * - 6
     - 86003a2
     - vcu
     - first global route
     - -36.7 placed, -80.5 routed
     - -43
     -
     - 464
     -
     -
     - Top placement and first global route
   * - 7
     - 7e5f9b6
     - vcu_tile
     - GDS, full sign-off (SIGNOFF PASS)
     - +17.8
     - 0
     - +11.4 at FF
     - 0
     - 0
     - 3,210
     - Routed tile and its first sign-off
   * - 8
     - 8e02896
     - vcu
     - first global route
     - -17.1 placed, -112.6 routed
     - -24
     -
     - 186
     -
     - 67,066 with tiles and SRAMs
     - Top placement and first global route
   * - 9
     - f0412e7
     - vcu
     - placement, clean CI build
     - -6.6 placed
     - -19
     -
     -
     -
     -
     - Top placement and first global route
   * - 10
     - e4c2327
     - vcu
     - GDS, full sign-off (SIGNOFF FAIL)
     - -58.9 sign-off
     - -1,570
     - -394 in shift mode
     - 574
     - 20 (151 router)
     - 14,955
     - Top routed and its first full sign-off run
   * - 11
     - 8e47bc5
     - vcu
     - GDS, sign-off of slack, electrical, clocks, crossings and routing
     - -15.5 sign-off
     - -32
     - -305 in shift mode
     - 322
     - 0 router
     -
     - Top routed after the broadcast wire stage
   * - 12
     - trial on d425943
     - vcu
     - global route, spine 112 um
     - -78.0 global route
     - -897
     - +10.0
     - 141
     -
     -
     - Top with a taller spine and a routed repair
   * - 13
     - trial on d425943
     - vcu
     - routed, spine 116.64 um, SRAMs centred, scan repeaters rebuilt
     - -31.8 flow
     - -154
     - +7.8
     - 118
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 14
     - trial on d425943
     - vcu
     - routed, spare rows south of the SRAMs
     - +2.0 flow
     - 0
     - +6.0
     - 13
     - 24 router
     -
     - Top with a taller spine and a routed repair
   * - 15
     - 548764d
     - vcu
     - GDS, sign-off of slack, electrical, crossings (stopped before the rest)
     - -4.4 flow, -0.7 sign-off
     - -44
     - +6.3
     - 12
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 16
     - trial on d84f109
     - vcu
     - routed, soft blockage at the channel's mouth
     - -19.7 flow
     - -20
     - +7.4
     - 4
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 17
     - trial on d84f109
     - vcu
     - GDS, second global route and the routed repair
     - -23.9 routed, +9.1 after the repair
     - 0
     - +8.2
     - 1
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 18
     - trial on 0a1d82d
     - vcu
     - GDS, sign-off up to the rtl check (stopped)
     - +2.5 flow, met at sign-off
     - 0
     - +8.5, met at sign-off
     - 3
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 19
     - trial on 0a1d82d
     - vcu
     - GDS, fresh global route before detailed routing
     - +12.4 flow
     - 0
     - +6.6
     - 2
     - 0 router
     -
     - Top with a taller spine and a routed repair
   * - 20
     - e77d453
     - vcu
     - GDS, views, flat timing and own checks
     - +7.4 flow (-23.0 before the repair), -4.3 flat
     - 0
     - +5.6 flow, +5.6 flat at FF
     - 0
     - 0 router
     - 15,374
     - Top with a taller spine and a routed repair
   * - 21
     - e77d453
     - vcu
     - full sign-off, SIGNOFF PASS
     - +19.9 sign-off
     - 0
     - +5.0 at SS, +6.1 at FF
     -
     - 0
     -
     - Top with a taller spine and a routed repair
   * - 22
     - e77d453
     - vcu_tile
     - full sign-off of the tile rebuilt from an empty build folder, SIGNOFF PASS (figures equal to run 7)
     - +17.8 sign-off
     - 0
     - +11.4 at FF
     -
     - 0
     - 3,210
     - Routed tile and its first sign-off
   * - 23
     - 0accfc1 (trials)
     - vcu_tile
     - routed: hold margin 8 ps, area recovery, both
     - +9.4, +14.2, +8.4
     - 0
     - +9.2, +11.5, +9.4
     -
     - 0
     - 3,211, 3,207, 3,209
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 24
     - 0accfc1 (trial)
     - vcu_tile
     - routed: chain ends on ungated flops, 0.54 um pin-edge margin
     - +10.5
     - 0
     - +11.4
     -
     - 0
     - 3,223
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 25
     - 0accfc1 (trial)
     - vcu_tile
     - routed: 0.54 um pin-edge margin, 61.9%; sign-off run (old lock, stale GDS)
     - +17.8 sign-off
     - 0
     - +10.3 sign-off
     -
     - 0
     - 3,205
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 26
     - 0accfc1 (trial)
     - vcu_tile
     - scan outputs at 0.55 ns, SIGNOFF PASS
     - +17.4 sign-off
     - 0
     - +11.7 sign-off
     -
     - 0
     - 3,202
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 27
     - 0accfc1 (trial)
     - vcu
     - T1: GDS on the tile of run 25
     - -22.5 flow
     -
     - +7.8 flow
     - 19
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 28
     - 0accfc1 (trial)
     - vcu
     - T2: GDS on the tile of run 26, budgets from the extracted tree
     - +7.4 flow, +10.9 flat
     - 0
     - +5.7 flow
     - 16
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 29
     - 0accfc1 (trial)
     - vcu
     - T3: delay cells for hold
     - +3.2 flow
     - 0
     - +5.3 flow
     - 3
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 30
     - 0accfc1 (trial)
     - vcu
     - T4: hold padded to 6 ps before routing
     - -3.1 flow
     -
     - +5.2 flow
     - 1
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 31
     - 0accfc1 (trial)
     - vcu
     - T5: only HB3 and HB4
     -
     -
     -
     - 12
     -
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 32
     - 0accfc1 (trial)
     - vcu
     - T6: M2 keeps a fifth back
     - +5.0 flow, -1.2 flat
     - 0
     - +6.4 flow, +2.9 flat
     - 1
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 33
     - 0accfc1 (trial)
     - vcu
     - T7: SRAM halos of 1.5 um
     - -18.2 flow
     -
     - +5.0 flow
     - 8
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 34
     - 0accfc1 (trial)
     - vcu
     - T8: scan output reserve
     - -6.0 flow
     -
     - +5.7 flow
     - 1
     - 0 router
     -
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 35
     - 0accfc1 (trial)
     - vcu_tile
     - scan inputs at 0.05 ns minimum, SIGNOFF PASS
     - +18.2 sign-off
     - 0
     - +11.2 sign-off
     -
     - 0
     - 3,197
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 36
     - 0accfc1 (trial)
     - vcu
     - T9 and T10: GDS on the tile of run 35, then the local relief
     - +15.0, +14.3 flow; +6.8 flat
     - 0
     - +6.1, +7.2 flow; +7.2 flat
     - 6, then 0
     - 0 router
     - 15,274
     - Tile utilization and the scan ports, and a top without spine overflow
   * - 37
     - 22dbecb
     - vcu_tile
     - clean make signoff, full sign-off, SIGNOFF PASS
     - +18.2 sign-off
     - 0
     - +11.2 sign-off
     -
     - 0
     - 3,197
     - Clean sign-off of both levels
   * - 38
     - 22dbecb
     - vcu
     - clean make signoff, full sign-off, SIGNOFF FAIL on clock-pin slew at TT (76.1 ps on 11 pins)
     - +14.5 sign-off, +14.3 flow, +6.8 flat
     - 0
     - +10.8 at SS, +6.9 at FF
     - 0
     - 0
     - 15,274
     - Clean sign-off of both levels
   * - 39
     - 61eb769
     - vcu
     - SRAM clock buffers, flow from the clock tree on, full sign-off, SIGNOFF FAIL on levels alone (no tile run in its build)
     - +7.5 sign-off, +11.0 flow, +9.5 flat
     - 0
     - +5.7 sign-off
     - 0
     - 0
     - 15,689
     - Clean sign-off of both levels
   * - 40
     - 1d6edf4
     - vcu_tile
     - clean make signoff of the whole block, full sign-off, SIGNOFF PASS
     - +18.2 sign-off
     - 0
     - +11.2 sign-off
     -
     - 0
     - 3,197
     - Sign-off of both levels from one clean build
   * - 41
     - 1d6edf4
     - vcu
     - clean make signoff of the whole block, full sign-off, SIGNOFF PASS; every own check passes
     - +7.5 sign-off, +11.0 flow, +9.5 flat (+73.3 flat at TT)
     - 0
     - +5.7 sign-off
     - 0
     - 0
     - 15,703
     - Sign-off of both levels from one clean build
   * - 42
     - 67e5e0f
     - both
     - release build: make handoff and make handoff-check on the build of runs 40 and 41, flat timing at TT; all pass
     - +12.0 at the top's ports (hand-off netlist and SDC), +73.3 flat at TT
     - 0
     - +15.2 at the top's ports (FF)
     -
     -
     -
     - Release 1.0
   * - 43
     - 8d4228a
     - vcu
     - clean make signoff, release 1.1 attempt 1; SIGNOFF FAIL (gatesim, parasitics of 486 scan_en nets, shift hold)
     - +10.7 flow
     - 0
     - +5.3 flow
     - 60 (relief 8, 7, 9, 9, 9, 24, 60)
     - 0
     - 15,245.2
     - Release 1.1: power and area recovery of the top
   * - 44
     - b899808
     - vcu
     - clean make signoff, attempt 2; SIGNOFF FAIL (slew at 107 scan_en tree pins, shift hold -113.6 ps at a clock gate enable)
     - +10.4 flow
     - 0
     - +6.2 flow
     - 8 (8, 7, 9, 8)
     - 0
     - 15,245.6
     - Release 1.1: power and area recovery of the top
   * - 45
     - 14fea3b
     - vcu_tile
     - clean make signoff of release 1.1, attempt 3; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 46
     - 14fea3b
     - vcu
     - same run; SIGNOFF FAIL on slew alone (19 scan_en leaf inputs, worst 383 ps at SS); power 159.1 mW
     - +10.0 sign-off
     - 0
     - +5.6 sign-off
     - 5 (8, 6, 9, 5)
     - 0
     - 15,192.9
     - Release 1.1: power and area recovery of the top
   * - 47
     - a484ae9
     - vcu
     - top flow and sign-off's electrical, parasitics, slack and power checks only, sixteen scan_en branches; all four pass
     - +14.7 sign-off
     - 0
     - +5.0 sign-off
     - 7 (13, 5, 4, 7)
     - 0
     -
     - Release 1.1: power and area recovery of the top
   * - 48
     - 353e554
     - vcu_tile
     - clean make signoff; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 49
     - 353e554
     - vcu
     - same run; SIGNOFF FAIL on rtl (three arrays read as memories with several write clocks) and levels (the tile's run not named); 26 checks and every own check passed
     - +14.7 sign-off
     - 0
     - +5.0 sign-off
     - 7 (13, 5, 4, 7)
     - 0
     - 15,075
     - Release 1.1: power and area recovery of the top
   * - 50
     - 635a8b2
     - vcu_tile
     - clean make signoff; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 51
     - 635a8b2
     - vcu
     - same run, stopped after 16 checks that all passed, once rtl and levels were known to fail
     - +17.1 sign-off
     - 0
     - +8.0 sign-off
     - 1 (2, 1, 1, 1)
     - 0
     - 14,298.7 (cell classes)
     - Release 1.1: power and area recovery of the top
   * - 52
     - a1f4f84
     - vcu_tile
     - clean make signoff; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 53
     - a1f4f84
     - vcu
     - same run, stopped; equivalence and rtl failed (one adder input on an unrelated net), slew failed (31 scan_en tree inputs), power and ir could not run (bench fails on the final netlist)
     - -22.0 sign-off
     - -104.1
     - met
     - 2 (4, 2, 2, 2)
     - 0
     - 14,606.4 (flow)
     - Release 1.1: power and area recovery of the top
   * - 54
     - 8d10c04
     - vcu
     - top flow only, the reference register picked on estimates
     - +12.4 flow
     - 0
     - +7.1 flow
     - 2 (2, 2, 2, 2)
     - 0
     - 14,302.1 (flow)
     - Release 1.1: power and area recovery of the top
   * - 55
     - 9610e93
     - vcu_tile
     - clean make signoff of release 1.1; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 56
     - 9610e93
     - vcu
     - same run; SIGNOFF PASS, with power 156.4 mW and 14,162 um2 among the goals; hand-off and its check pass
     - +12.9 sign-off
     - 0
     - +7.6 sign-off
     - 46 (33, 37, 59, 46)
     - 0
     - 14,162.0 (cell classes)
     - Release 1.1: power and area recovery of the top
   * - 57
     - cae7d3a, 4151ad2
     - vcu
     - the build of runs 55 and 56, no layout stage rebuilt: gate enable check PASS (332 of 332 gates),
       top's views rewritten with raised arcs where bounds ignore clock latency, hand-off timing PASS
       with a margin of 5 ps at every group and port, hand-off check PASS (39 items); 8,875 hold
       cells by class (d2ba7df)
     - +12.9 sign-off
     - 0
     - +7.6 sign-off
     - 46 (33, 37, 59, 46)
     - 0
     - 14,162.0 (cell classes)
     - Release 1.1: power and area recovery of the top

   * - 58
     - eda3bc8
     - vcu_tile
     - clean make signoff of the release 1.1 commit from a fresh clone; SIGNOFF PASS
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Release 1.1: power and area recovery of the top
   * - 59
     - eda3bc8
     - vcu
     - same run; SIGNOFF PASS, every own check passing with the gate enable check; the layout bit for
       bit that of run 56; hand-off and its check pass on the build (run 60)
     - +12.9 sign-off
     - 0
     - +7.6 sign-off
     - 46 (33, 37, 59, 46)
     - 0
     - 14,162.0 (cell classes)
     - Release 1.1: power and area recovery of the top
   * - 60
     - eda3bc8
     - vcu
     - make handoff and make handoff-check on the build of runs 58 and 59
     -
     -
     -
     -
     -
     -
     - Release 1.1: power and area recovery of the top
   * - 61
     - trial on 2f0a889
     - vcu
     - A1: placer aims at 90% of the tracks; GDS
     - -34.2 placed, +11.0 flow
     - 0
     - +6.3 flow
     - 0 (5, 3, 4, 0)
     - 0 router
     - 14,289.2 (own cells)
     - Spine overflow: the placer's routability aim
   * - 62
     - trial on 2f0a889
     - vcu
     - A2: aims at 85%; relief rounds
     - -54.3 placed
     - -221
     -
     - 2 (2, 3, 1, 2)
     -
     -
     - Spine overflow: the placer's routability aim
   * - 63
     - trial on 2f0a889
     - vcu
     - A3: A1 and a partial blockage below the inner vertex pair; stopped in the relief
     - +5.6 placed
     - 0
     -
     - 9, 5, 3 (stopped)
     -
     -
     - Spine overflow: the placer's routability aim
   * - 64
     - trial on 2f0a889
     - vcu
     - A4: the partial blockage to the eastern pair, without A1; relief rounds
     - -14.8 placed
     - -15
     -
     - 2 (4, 3, 7, 2)
     -
     -
     - Spine overflow: the placer's routability aim
   * - 65
     - trial on 2f0a889
     - vcu
     - A5: A4 and A1; relief rounds
     - -16.0 placed
     - -16
     -
     - 4 (5, 4, 4, 4)
     -
     -
     - Spine overflow: the placer's routability aim
   * - 66
     - trial on 2f0a889
     - vcu
     - layout of run 61, sign-off's slack and electrical checks alone, both PASS
     - +16.3 sign-off
     - 0
     - +2.4 sign-off
     - 0
     - 0 router
     - 14,289.2 (own cells)
     - Spine overflow: the placer's routability aim
   * - 67
     - 8a00d44
     - vcu_tile
     - clean make signoff from a fresh clone; SIGNOFF PASS, tile layout bit for bit that of run 58
     - met
     - 0
     - met
     -
     - 0
     - 3,196.6
     - Spine overflow: the placer's routability aim
   * - 68
     - 8a00d44
     - vcu
     - same run; SIGNOFF PASS with every own check passing; layout bit for bit that of run 61
     - +16.3 sign-off
     - 0
     - +2.4 sign-off
     - 0 (5, 3, 4, 0)
     - 0
     - 14,289.2 (own cells)
     - Spine overflow: the placer's routability aim
   * - 69
     - 8a00d44
     - vcu
     - make handoff and make handoff-check on the build of runs 67 and 68, both PASS (39 items)
     -
     -
     -
     -
     -
     -
     - Spine overflow: the placer's routability aim
   * - 70
     - a3eb116
     - vcu
     - release 1.1 rebuilt on this machine, flow to GDS; SRAM input slack before the derate
     - +11.0
     - 0
     - +6.3
     - 0 (5, 3, 4, 0)
     - 0 router
     - 14,274.7 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 71
     - ecce828
     - vcu
     - the two RTL mends and the SRAM derate, flow to GDS; placed -66.0 ps at ``vtx_wr_ready``
     - +10.3
     - 0
     - +8.0
     - 15 (48, 71, 80, 15)
     - 0 router
     - 14,612.7 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 72
     - f1fe6dd
     - vcu
     - ``vtx_wr_ready`` from a register, flow to GDS; placed +30.0 ps
     - +1.4
     - 0
     - +7.7
     - 4 (4, 8, 4, 4)
     - 0 router
     - 14,568.6 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 73
     - f1fe6dd
     - vcu
     - 72 with leaves of up to 32 sinks, flow to GDS
     - +11.6
     - 0
     - +5.4
     - 4
     - 0 router
     - 14,584.9 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 74
     - f1fe6dd
     - vcu
     - 72 with the tool's default price of period in area, flow to GDS
     - +10.3
     - 0
     - +7.5
     - 4
     - 0 router
     - 14,548.7 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 75
     - f1fe6dd
     - vcu
     - 72 with a price of 3, flow to GDS
     - +10.3
     - 0
     - +7.1
     - 4
     - 0 router
     - 14,580.0 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 76
     - f1fe6dd
     - vcu
     - 72 with the constraints of release 1.1, flow to GDS
     - +10.2
     - 0
     - +7.1
     - 4
     - 0 router
     - 14,545.0 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 77
     - 3090b00
     - vcu
     - the tree built for balance alone, flow to GDS
     - +14.8
     - 0
     - +5.3
     - 3 (19, 11, 4, 3)
     - 0 router
     - 14,301.1 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 78
     - a3eb116
     - vcu
     - release 1.1's netlist with the tree built for balance alone, flow to GDS
     - +11.2
     - 0
     - +6.4
     - 3 (6, 5, 1, 3)
     - 0 router
     - 14,206.2 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 79
     - 3090b00
     - vcu
     - relief variants on the placement of 77, stopped after relief
     -
     -
     -
     - 166, 665, 9 and 2
     -
     -
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 80
     - 3090b00
     - vcu
     - 77 with the placer's swelling aimed at 85%, flow to GDS; placed -10.5 ps
     - +7.1
     - 0
     - +6.3
     - 4 (2, 4, 2, 4)
     - 0 router
     - 14,265.7 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 81
     - 3090b00
     - vcu
     - sign-off's slack and electrical checks alone on the build of 77, both PASS
     - +21.6 sign-off
     - 0
     - +4.9 sign-off
     -
     -
     -
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 82
     - a34f33c
     - vcu_tile
     - clean make signoff from a fresh clone; SIGNOFF PASS, every own check passing; tile bit for bit that of run 70
     - +16.8 sign-off
     - 0
     - +11.3 sign-off
     -
     - 0
     - 3,196.6
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 83
     - a34f33c
     - vcu
     - same run; SIGNOFF FAIL: equivalence and RTL comparison on 26 registers, the workload on the final netlist (power, IR drop); layout that of run 77
     -
     -
     -
     - 3 (19, 11, 4, 3)
     - 0 router
     -
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 84
     - 52b7d62
     - vcu
     - the scan output fix, flow from the tree stage to GDS on the build of 77; sign-off's equivalence check alone PASS
     - +11.1
     - 0
     - +6.4
     - 0 (5, 4, 2, 0)
     - 0 router
     - 14,425.9 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 85
     - 5180557
     - vcu_tile
     - clean make signoff from a fresh clone; SIGNOFF PASS, every own check passing; tile bit for bit that of run 70
     - +16.8 sign-off
     - 0
     - +11.3 sign-off
     -
     - 0
     - 3,196.6
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 86
     - 5180557
     - vcu
     - same run; SIGNOFF PASS with every own check passing; layout bit for bit that of run 84
     - +17.2 sign-off
     - 0
     - +6.2 sign-off
     - 0 (5, 4, 2, 0)
     - 0 router
     - 14,440.4 (own cells)
     - Vertex port depth, survivor port rate, router count and SRAM check derate
   * - 87
     - 5180557
     - vcu
     - make handoff and make handoff-check on the build of runs 85 and 86, both PASS (39 items)
     -
     -
     -
     -
     -
     -
     - Vertex port depth, survivor port rate, router count and SRAM check derate

Bench, mutation and coverage runs are recorded in "Block period at LANES = 5: a bubble at
every second block", "Mutation check of both levels" and "Coverage of both benches".
