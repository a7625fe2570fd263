Routed tile and its first sign-off
==================================

The tile was taken from the placed database through its own clock tree, global and
detailed routing, fill and the GDS, by flow stages 9 to 12 of the tile on the working tree
after 046288f, and then signed off in full in both modes at SS, TT and FF. The timing views
were written again from the routed tile once the run passed.

.. table:: Stage run times on 8 threads

   ====================  ======  ==================================================
   stage                 time    work
   ====================  ======  ==================================================
   9_cts                 23 s    tree on M5 estimates, skew bound 25 ps, setup and
                                 hold repair at SS and FF, 12 ps of hold in hand
   10_global_route       15 s    global route, repair on routed estimates, antennas
   11_detail_route       8 s     detailed route, 0 markers
   12_finish             5 s     fill, DEF, netlist, extraction and reports
   final.gds             7 s     merged from the platform's cell layouts
   8_abstract            20 s    LEF and three views, one corner a session
   ====================  ======  ==================================================

The first full run failed ``structure`` on the eight scan outputs. The RTL ties
``scan_out`` low, and synthesis builds that as a tie cell behind a buffer for each bit.
Stitching took the port off that net but left the buffer driving a net still named
``scan_out[N]``, which the exported netlist reads as a second driver of the port::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The stitch stage now removes the dead buffers and the tie cell with their nets. The second
run passed every check.

.. table:: Routed figures, flow reports and sign-off

   ==================================  ===================  ===================
   figure                              flow (12_finish)     sign-off
   ==================================  ===================  ===================
   setup WNS at SS                     +14.1 ps             +17.8 ps
   setup TNS at SS                     0                    0
   hold at SS                          +31.0 ps             +37.6 ps
   hold at FF                          +11.6 ps             +11.4 ps
   setup at TT and FF                                       +159.8 ps, +193.2 ps
   router and deck markers             0                    0 (13,142 stock)
   antenna violations                  0                    no rules in the kit
   utilization                         62.7%                63.1%
   cells (SLVT share)                  20,264 (9.8%)        20,274 placed
   clock latency spread at SS          46 ps                15.8 ps skew
   clock latency at SS                 157 to 203 ps        176 ps mean
   port skew                                                9.5 ps
   clock slew at TT                                         27.0 ps
   IR drop                                                  0.45% (limit 0.5%)
   power at TT                                              9.29 mW
   ==================================  ===================  ===================

The flow's spread is the range of ``report_clock_latency`` over all registers, early
against late with derates, so it is larger than sign-off's skew between registers.

The static drop inside the tile leaves only 0.05% of its share of the budget. No ECO
stage was needed. The record in ``runs/signoff.csv`` was written by this run.
