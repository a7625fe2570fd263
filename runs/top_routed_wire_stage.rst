Top routed after the broadcast wire stage
=========================================

The RTL of commit 40bbd4d adds a wire stage to every column's broadcast and credit return,
copies the feeder's realignment selects and moves the merge row's slot choice a stage
earlier; a872875 loads the APB decode under the synchronized request; c493da5 buffers the
top's ports and keeps its west and east pins on M4, off the M6 straps. The top was then
rebuilt from synthesis to GDS by the flow at commit 8e47bc5, and the sign-off command was
run with ``--only slack,electrical,clocks,crossings,routing``. The whole run, with DRC and
LVS, was not repeated on this layout.

.. table:: Before and after, routed top at SS

   ================================  =======================  ===========================
   figure                            before (run 10)          after (run 11)
   ================================  =======================  ===========================
   placed WNS (flow)                 -6.6 ps                  -12.0 ps
   setup WNS after global route      -87.5 ps                 -76.8 ps
   routed setup, flow                -70.3 ps, TNS -1,954     -27.1 ps, TNS -128
   routed setup, sign-off            -58.9 ps, 166 ends       -15.5 ps, 7 ends
   hold in shift mode, sign-off      -394 ps, 25 ends         -305 ps, 25 ends
   hold at FF (func), flow           +9.0 ps                  +8.5 ps
   router violations                 182                      0
   spine overflow at global route    574 tracks               322 tracks
   routing check                     fail (shorts, rules)     pass
   electrical check                  fail (port buffers)      pass
   crossings check                   fail (APB decode)        pass
   cells, SLVT share                 98,505, 16.4%            99,488, 8.2%
   ================================  =======================  ===========================

The seven setup misses are the scan inputs of tiles 3 and 7 (``scan_in[64]`` to
``u_tile_7/scan_in[0]``, -15.5 ps), whose ports are on the west edge about 330 um away,
against the 284 ps budget. The shift-mode hold misses are the APB crossings into ``clk``
(``apb_rst_n`` into its synchronizer and the request registers into the decode), which the
functional constraints exempt from hold as crossings and the shift constraints time as
ordinary paths between the two clocks. The clock tree leads the tiles' clock pins by 190
to 215 ps on the mean register arrival of 432 ps at SS, and the SRAM pins arrive 10 to
31 ps after it.
