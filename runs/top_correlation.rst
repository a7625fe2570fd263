Top setup, flow against sign-off
================================

The layout of commit e77d453 was timed twice at SS in functional mode. The flow's routed
repair (run 20) ended at +7.4 ps, and the sign-off command on the same layout (run 21) read
+19.9 ps. The two were compared endpoint by endpoint on that layout, with nothing rebuilt.
The flow's side is its own timer on the finished database with the flow's parasitics and
the functional constraints, loaded as the flow loads a stage but with SS alone. The
sign-off side is the slack table of run 21. Its paths were timed again with the sign-off
command's timer, parasitics and effective constraints, which gave the same slack on its
3,000 worst endpoints to 0.001 ps. To split the difference, the parasitics and the port
budgets' reference pins were then exchanged between the two timers one at a time.

::

   10_eco.rpt        setup before -23.0 ps, after 7.4 ps
   11_finish.rpt     setup: worst slack 7.4 ps, total negative slack 0.0 ps
   sign-off, SS      slack  max  setup  0.019929  u_tile_6/scan_in[4]  scan_in[60]
   sign-off, SS      reference  clk  u_merge.write_position[0][6]$_SDFF_PP0_/CLK  0.428771

Endpoints
---------

The table holds the flow's 20 worst setup endpoints and the sign-off command's 20 worst,
33 in all. The flow reads +4.6 ps with SS alone and +7.4 ps with SS and FF loaded together,
as the repair has them, because the reference pin is picked over the corners loaded (see
below). Every endpoint reads better at sign-off. Five of the flow's worst seven are output
ports, which sign-off reads 25 to 34 ps better, so they are absent from its list.
Sign-off's worst is the scan input of tile 6, +8.5 ps in the repair's view.

.. table:: Setup slack at SS, ps (difference: sign-off less flow at SS)

   ===============================================  =========  =============  ========  ===============  ========  ==========
   endpoint                                         flow rank  sign-off rank  flow, SS  flow, SS and FF  sign-off  difference
   ===============================================  =========  =============  ========  ===============  ========  ==========
   ``scan_out[66]``                                 1                         +4.6      +7.4             +33.1     +28.5
   ``scan_out[61]``                                 2                         +10.0     +12.7            +42.0     +32.1
   ``u_passthrough.u_north.q[542]$_DFF_P_/D``       3          2              +10.4     +7.9             +21.2     +10.8
   ``u_tile_6/scan_in[4]``                          4          1              +11.0     +8.5             +19.9     +8.9
   ``scan_out[70]``                                 5                         +12.9     +15.7            +38.4     +25.5
   ``scan_out[31]``                                 6                         +13.5     +16.2            +47.6     +34.2
   ``scan_out[56]``                                 7                         +13.5     +16.3            +43.9     +30.4
   ``u_passthrough.u_north.q[42]$_DFF_P_/D``        8          9              +15.6     +13.1            +24.5     +8.9
   ``u_passthrough.u_north.q[149]$_DFF_P_/D``       9          12             +15.9     +13.4            +24.9     +8.9
   ``u_passthrough.u_north.q[91]$_DFF_P_/D``        10         8              +16.1     +13.6            +24.3     +8.2
   ``u_passthrough.u_north.q[416]$_DFF_P_/D``       11                        +16.1     +13.6            +27.5     +11.4
   ``u_passthrough.u_north.q[509]$_DFF_P_/D``       12                        +16.1     +13.6            +27.1     +11.0
   ``u_merge.available[4][3]$_SDFF_PP0_/D``         13         4              +16.1     +16.1            +22.1     +6.0
   ``u_passthrough.u_north.q[280]$_DFF_P_/D``       14         18             +16.2     +13.7            +26.2     +10.1
   ``u_passthrough.u_north.q[417]$_DFF_P_/D``       15                        +16.3     +13.9            +27.4     +11.1
   ``u_passthrough.u_north.q[418]$_DFF_P_/D``       16                        +16.3     +13.9            +27.5     +11.1
   ``u_passthrough.u_north.q[461]$_DFF_P_/D``       17                        +16.5     +14.0            +28.0     +11.5
   ``u_passthrough.u_north.q[415]$_DFF_P_/D``       18                        +16.6     +14.1            +27.7     +11.2
   ``u_passthrough.u_north.q[393]$_DFF_P_/D``       19                        +16.6     +14.1            +27.2     +10.6
   ``u_passthrough.u_north.q[515]$_DFF_P_/D``       20                        +16.6     +14.2            +28.0     +11.4
   ``u_passthrough.u_north.q[50]$_DFF_P_/D``                   19             +16.8     +14.3            +26.3     +9.5
   ``u_merge.available[4][4]$_SDFF_PP0_/D``                    5              +16.8     +16.8            +22.6     +5.8
   ``u_merge.row_data[172]$_DFF_P_/D``                         6              +17.0     +17.0            +23.3     +6.3
   ``u_tile_2/scan_in[4]``                                     3              +17.2     +14.7            +21.4     +4.2
   ``u_passthrough.u_north.q[154]$_DFF_P_/D``                  16             +17.2     +14.7            +26.0     +8.8
   ``u_merge.take_q[5][1]$_SDFF_PP0_/D``                       11             +17.4     +17.4            +24.8     +7.3
   ``u_merge.available[5][4]$_SDFF_PP0_/D``                    7              +17.7     +17.7            +23.9     +6.2
   ``u_passthrough.u_north.q[294]$_DFF_P_/D``                  15             +17.7     +15.2            +25.5     +7.8
   ``u_passthrough.u_north.q[92]$_DFF_P_/D``                   17             +18.3     +15.8            +26.1     +7.8
   ``u_merge.available[2][4]$_SDFF_PP0_/D``                    13             +19.9     +19.9            +25.4     +5.5
   ``u_tile_7/scan_in[0]``                                     10             +21.5     +19.1            +24.6     +3.1
   ``u_apb.u_regs.count_tile[6][31]$_SDFF_PP0_/D``             20             +21.6     +21.6            +26.4     +4.7
   ``u_tile_3/scan_in[0]``                                     14             +24.2     +21.8            +25.4     +1.1
   ===============================================  =========  =============  ========  ===============  ========  ==========

Where the paths differ
----------------------

The clock uncertainty (21 ps), the derates (5% on cells and nets, 10% on the SRAM) and the
tile and SRAM arcs are the same in both timers. Tile 7's clock to ``scan_out[2]`` takes
323.7 ps in both, and an SRAM's clock to read data 239.8 ps. CRPR on register paths agrees
within 0.4 ps. Three things differ, and they act on different kinds of path. For an input
port the launch latency below is that of the reference pin, from which the budget counts.
For an output port the capture latency is the reference pin's.

.. table:: Three endpoints side by side, ps

   ================================  ================  =======================  ===========================
   term, flow / sign-off             ``scan_out[66]``  ``u_tile_6/scan_in[4]``  ``u_merge.available[4][3]``
   ================================  ================  =======================  ===========================
   launch clock latency              265.4 / 271.5     462.1 / 458.4            458.7 / 461.8
   external input delay                                284.0 / 284.0
   clock to output (register, tile)  323.7 / 323.7                              102.4 / 101.2
   data, cells                       126.3 / 126.4     106.3 / 111.7            542.3 / 537.5
   data, wires                       65.6 / 71.7       57.4 / 51.5              2.5 / 2.6
   capture clock latency             403.8 / 458.4     243.1 / 248.3            396.6 / 399.9
   CRPR                              13.7 / 0.0                                 48.6 / 49.0
   uncertainty                       21.0 / 21.0       21.0 / 21.0              21.0 / 21.0
   external output delay             320.0 / 320.0
   setup                                               10.3 / 10.7              11.2 / 11.9
   slack                             4.6 / 33.1        11.0 / 19.9              16.1 / 22.1
   ================================  ================  =======================  ===========================

The first is the reference pin of the port budgets, which the constraints take as the
register nearest the mean clock arrival. The flow reads its constraints when it loads a
stage, before any parasitics, so the pin is picked on a clock tree without wires, whose
mean arrival is 265 ps. With the flow's parasitics read, the mean is 425 ps and the pin
picked (``u_merge.gen_queue[6].u_queue.gen_half[0].gen_bank[6].stored[10]$_DFF_P_``) lies
7.7 ps late. With SS and FF loaded the pick is another register of the merge queues, 10.3 ps
late. Sign-off reads its parasitics first, and its pin
(``u_merge.write_position[0][6]$_SDFF_PP0_``) lies on its mean. The flow's input budgets
therefore start 8.5 ps later than sign-off's (11 ps with both corners), and its output
budgets end as much later.

The second is the output reference itself. For an output delay the sign-off command's timer
takes the late arrival of the reference pin and gives no CRPR, while the flow's timer takes
the early arrival and credits the clock path in common with the launch. On ``scan_out[66]``
with the same parasitics and pin, that is 466.9 ps against 408.1 ps plus 13.8 ps of CRPR,
45 ps in all. This alone puts the output ports 42 ps better at sign-off on average, more
than the reference pin and the extraction take away from them. A few complex cells
(``OA332x1``, 57.5 ps against 48.0 ps on about the same load) are also timed differently,
which moves a few register paths by up to 10 ps and the mean by 0.4 ps.

The third is extraction. The total resistance of a net agrees within 1%, but the sign-off
parasitics give short nets less capacitance (16% less on the 16 nets of the
``u_merge.available[4][3]`` path, 7% less over all nets), so the logic is faster and
register paths read 7.9 ps better. On long wires they hold a third fewer resistor segments
for about the same R and C, and the wire delays come out mostly 4 to 20% longer. On the
``scan_out[66]`` path the clock to tile 7 and the data wires are each 6.1 ps slower. For
paths from input ports the slower clock at both ends cancels.

.. table:: Nets of the worst paths, flow / sign-off

   ======================  ==========================  ==============  ===========  ===============
   net                     load                        C (fF)          R (ohm)      wire delay (ps)
   ======================  ==========================  ==============  ===========  ===============
   ``clknet_2_0_0_clk``    ``clkbuf_3_1_0_clk/A``      18.07 / 19.14   1937 / 1950  13.1 / 15.3
   ``net49910``            ``load_slew55349/A``        19.74 / 20.45   1175 / 1183  12.9 / 15.5
   ``net3707``             ``rebuffer55445/A``         6.83 / 7.36     679 / 684    6.2 / 6.8
   ``u_merge._06684_``     logic                       1.13 / 0.90
   ======================  ==========================  ==============  ===========  ===============

.. table:: Setup difference by kind of path, sign-off less flow at SS, mean and standard deviation in ps

   ======================  ================  ================  ====================  ===========
   term                    port to register  register to port  register to register  all
   ======================  ================  ================  ====================  ===========
   reference pin           +8.5              -9.6              0.0                   +3.2
   output reference, arcs  0.0               +42.6             +0.4                  +1.1
   extraction              0.0 (2.1)         -2.5 (5.8)        +7.9 (3.7)            +4.5 (5.1)
   total                   +8.5 (2.1)        +30.5 (5.4)       +8.3 (3.9)            +8.8 (4.5)
   endpoints               1,013             49                1,475                 2,537
   ======================  ================  ================  ====================  ===========

The terms were taken in the order shown, over the endpoints among the flow's 3,000 worst in
every session. Exchanging them in the other order gives the same figures within 1.1 ps.
In the repair's view (SS and FF loaded) over the flow's 3,000 worst endpoints, sign-off
reads 11.5 ps better on average (standard deviation 7.7 ps). On the 529 endpoints with less
than 40 ps in the flow it reads 12.1 ps better (3.6 ps), and never less than 2.9 ps better.
Ten endpoints read worse at sign-off, by at most 6.0 ps, and all of them have 84 ps or more
in the flow (column registers and a tile input behind long wires).

Hold
----

Hold agrees on register paths. Over the flow's 3,000 worst at FF, sign-off reads 0.55 ps
worse on average (0.45 ps), at most 2.7 ps. Paths from input ports are another matter,
since the late reference pin launches them late in the flow. Sign-off reads them 11 to
17 ps worse at SS and 5 to 8 ps worse at FF. Its worst hold, ``ray_data[114]`` into
``u_feed.u_ray_distributor.record_tile[1]$_DFF_P_``, is +5.0 ps at SS, where the repair saw
+19.9 ps. With sign-off's reference pins in the flow's timer the gap on these paths falls to
1.3 ps on average, at most 5.0 ps at SS and 3.2 ps at FF.

Margins
-------

The flow reads setup 10 to 12 ps worse than sign-off near the worst paths. Most of it comes
from the reference pin and the output reference, which are not physical, and the rest from
the flow's extraction of short nets. The margin of the routed repair has to cover the
extraction term, the one place where sign-off can read worse. Today that is at most 6.0 ps,
far from failing. With the reference pin picked on extracted parasitics, the cushion of the
input paths goes, and the worst near-critical endpoint reads 8.1 ps worse at sign-off (a
tile scan input). A setup margin (``eco_setup_margin``) of 10 ps covers both cases with 2 ps
to spare. The present 12 ps is 2 ps above that, and on this layout it turned +7.4 ps in the
flow into +19.9 ps at sign-off. The 12 ps was chosen for the flat timing check, which reads
with the flow's timer, and 10 ps would cost that pending figure up to 2 ps.

The hold margin (``eco_hold_margin``) of 5 ps covers register paths with 2.3 ps to spare. It
covers input ports only once the reference pin is picked on extracted parasitics, which is
the fix this comparison calls for. Without it the input-port hold paths at SS would need
about 18 ps, which no common margin should carry.

The routed repair and the finish stage now read the constraints again after extraction, so
that the pin is picked on the same clock tree that is timed, and the routed repair aims at
10 ps of setup and 5 ps of hold. Placement and global routing pad hold to 6 ps in place of
10 ps, since the routed repair mends the rest on extracted wires. The run record "Tile
utilization and the scan ports, and a top without spine overflow" holds the layouts built
with these settings.

Not checked
-----------

The comparison was made on the layout of e77d453 alone, in exchanged sessions loaded with
one corner each. TT and shift mode were not
compared. The flow's FF view of four RVT XOR and XNOR cells holds an arc that its SS view
lacks, which the flow's timer leaves out at FF. Its effect on hold was not followed.
