Top routed and its first full sign-off run
==========================================

The top was taken through its clock tree, global and detailed routing, fill and GDS by
flow stages 8 to 11 of the top (commits e4c2327 and e3c8ae7, RTL of 5dd69d6, before the
broadcast wire stage), against the routed tile's views, and the sign-off command was run
on it in full. The verdict was SIGNOFF FAIL.

The clock tree takes the SRAMs' clock pins off ``clk`` first and joins each to the leaf net
of the nearest register afterwards, so that they are balanced with the registers that talk
to them. The tiles' clock pins lead the mean register arrival by 194 to 226 ps at SS,
against the views' insertion delay of about 182 ps. Repair at the global route first
buffered nets into and over the tiles against crosstalk (13,339 buffers, setup from
-177 ps to -573 ps and 18,000 tracks of overflow); that repair is now turned off, since no
limit asks for it.

.. table:: Routed figures, flow and sign-off

   ==========================  ====================  ==================================
   figure                      flow                  sign-off
   ==========================  ====================  ==================================
   setup WNS at SS (func)      -70.3 ps              -58.9 ps, 166 endpoints, -1.57 ns
   hold at SS and FF (func)    +16.4 ps, +9.0 ps     +18.1 ps, +4.6 ps
   hold in shift mode          not repaired          -394 ps at SS, 25 endpoints
   router violations           182                   151, DRC 20 in five rules
   spine overflow, global      574 tracks            not judged
   clock skew                                        68 ps, port skew 46.6 ps
   IR drop                                           1.49% (limit 2.5%)
   placed cells, SLVT share    98,505, 16.4%         98,717
   power at TT                                       174 mW (122 mW in the SRAMs)
   ==========================  ====================  ==================================

.. table:: Failing items

   ==========================================  =================================================
   item                                        cause
   ==========================================  =================================================
   slack setup/func/SS, -58.9 ps               long west and north port paths into the spine
                                               (``scan_in`` to tile 7, ``ray_data``, ``tex_in``)
   slack hold/shift, -394 ps at SS             ``apb_rst_n`` and the request registers into
                                               ``clk`` in shift mode, whose constraints have no
                                               hold exception between the two clocks
   clocks port_skew/func, 46.6 ps at SS        the tree's skew at the ray port registers
   routing and lvs shorts (74 and 35)          west and east pins on M6 meeting the M6 straps at
                                               the die edges, and the congested rows under the
                                               east vertex SRAM pair
   drc, 20 markers in M6, V5 and V6 rules      the same two causes
   electrical port_buffers, 28 ports           the top's flow did not buffer its ports
   crossings qualified request_address         the APB core end's address decode sampled the
                                               address in every cycle, with no enable from the
                                               request synchronizer
   record                                      no row for the top in the record file yet
   ==========================================  =================================================

Three causes were fixed in the RTL and the flow right after this run: the port buffers
and the M4-only west and east pins (c493da5), and the decode loaded under the synchronized
request (a872875). The broadcast wire stage of commit 40bbd4d addresses the long spine
wires; the shift-mode hold and the port skew are still open.
