Release 1.0
===========

Release 1.0 is commit 67e5e0f. Its RTL, constraints and layout scripts are those of 1d6edf4,
which one clean ``make signoff`` signed off at both levels (runs 40 and 41, run record "Sign-off
of both levels from one clean build"); the commits between them add flat timing at TT, the
hand-off views and constraints, the integrator's check and the integration notes, and change no
input of a layout stage. The release build is that same build folder: the checkout was moved to
67e5e0f, ``make flat-timing-check`` ran again (now also at TT), and then ``make -j 4 handoff``
(two threads a session, 31 minutes) and ``make handoff-check`` (35 seconds). No layout stage ran
again, since every stage's input checksums were unchanged. ``make pictures`` on that build drew
pictures equal to the committed ones byte for byte.

Verdicts
--------

::

   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan-check, reset-check, floorplan-check, vt-check, flat-timing-check (clean run)
   PASS flat-timing-check at SS, TT and FF in both modes (release build)
   PASS hand-off timing: 0 problems
   PASS hand-off check: 35 items

The manifest of the set names the commit, the tools and the sign-off runs it found::

   commit 67e5e0f9d029f43cbdb7ebd226d1699702d6c9fb, working tree clean
   vcu_tile: build/signoff_tile_full (report.json b076c689...)
     SIGNOFF PASS vcu_tile: 27 passed; ...
   vcu: build/signoff_top_full (report.json 15028bd7...)
     SIGNOFF PASS vcu: 29 passed; ...
   PASS hand-off timing: 0 problems (build/handoff_work/timing.rpt)

The hand-off set
----------------

Each level has 16 files: GDS, LEF, routed netlist, SPEF, and for each mode (func, shift) and
corner (SS, TT, FF) a Liberty view and a constraints file that sources nothing. The worst port
slacks of the top, in ps, from ``make handoff``'s timing report:

.. table:: vcu, worst port slack (input setup, input hold, output setup, output hold)

   ============  ==============================  ==============================  ==============================
   mode, corner  project's constraints           hand-off netlist and SDC        hand-off Liberty and SDC
   ============  ==============================  ==============================  ==============================
   func SS       12.1, 39.5, 55.2, 94.6          12.0, 39.6, 55.3, 94.5          12.8, 38.6, 52.3, 96.4
   func TT       109.5, 24.6, 104.7, 67.5        109.5, 24.6, 104.7, 67.5        109.9, 23.8, 102.0, 69.0
   func FF       156.8, 15.3, 133.1, 52.9        156.7, 15.2, 133.0, 52.9        157.3, 14.3, 130.1, 54.5
   ============  ==============================  ==============================  ==============================

For the tile the netlist agrees with the project's constraints within 0.11 ps on every port, and
the Liberty view within 0.79 ps. The functional views have no arc from ``scan_en``; their clk
minimum period at SS is 696.8 ps (tile) and 697.4 ps (top), against 709 ps.

The integrator's check read the folder alone in fresh sessions and passed, among its lines::

   PASS vcu pins: LEF, 6 Liberty views and netlist agree on 27 ports (1965 bits) and the supplies VDD, VSS
   PASS vcu placement R0: box (5.400 5.400) to (448.200 226.800) on the 0.054 x 0.27 um grid, 1967 pins inside the outline, VDD and VSS straps on M9, ...
   PASS vcu func ss timing: 1965 ports, worst setup 12.8 ps at tex_in[377], worst hold 38.6 ps at tex_in[245], ...

A copy of the set with the pin ``srv_rd_last`` taken out of the top's LEF (and its checksum
written again, so that only the pin differs) failed it::

   FAIL vcu pins: 1 problem: srv_rd_last missing from the LEF
   FAIL vcu placement R0: 1 pin lost (srv_rd_last)
   FAIL vcu placement MX: 1 pin lost (srv_rd_last)
   FAIL vcu placement MY: 1 pin lost (srv_rd_last)
   FAIL vcu placement R180: 1 pin lost (srv_rd_last)
   FAIL hand-off check: 5 of 35 items failed

Open and not checked
--------------------

* The top's Liberty views cannot carry the bound of ``apb_rst_n`` into clk, which ignores clock
  latency, so they give that input 360 ps (SS) to 220 ps (FF) more setup slack than the netlist.
* The SPEF of the set is the flow's extraction, from which the views were also written. The
  sign-off command extracts its own, on which the top's worst port path (``scan_in[38]`` into
  ``u_tile_3``) reads +7.5 ps against +12.1 ps here.
* The integrator's check does not read the GDS or the SPEF, does not resolve the netlist's cell
  references, and checks no slew, capacitance or fanout at the ports.
* Per port, the hand-off timing check fails a difference over 10 ps between the netlist and the
  project's constraints (the worst of each group over 1 ps), because the layout tool's timer models
  the input driver differently (up to 6.25 ps on ``apb_psel`` hold).
* The SRAM has only a typical view, so figures that rest on it are estimates.
