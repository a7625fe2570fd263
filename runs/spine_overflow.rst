Spine overflow: the placer's routability aim
============================================

The requirements ask for a top that routes with no global-routing overflow in the spine. The
clean run of release 1.1 at eda3bc8 (runs 58 and 59) ended its relief loop at 46 tracks (33, 37,
59, 46 over the fresh route after the tree and its three rounds of relief), each gcell one track
over, all in the rows below the third vertex SRAM from the west. The detailed router left no
violation there, but the target was missed, and the row stood in ``signoff/pending``.

Cause
-----

The strip is not filled by wires that pass the vertex group. On the final global route of run 59,
608 nets cross the gcell column at x = 74.1 um between the spine's south edge and the SRAMs. By
the spread of their pins, 274 are shorter than 30 um and 258 span 30 to 50 um: the feeder's
vertex rows and stage registers, column 0's two broadcast stages, their inverters into tiles 0
and 4 and the scan hops between them. Of the nets that cross the column between the two inner
vertex SRAMs (x = 60 um) in those rows, 346 of 699 start and end within the inner pair's width
and only 69 pass the whole pair. The placer had packed these cells to 64 to 76% of the rows from
x = 40 to 80 um (8 um bins, ``6_place.odb``), against 6 to 25% from x = 0 to 40 um and 25 to 56%
from 80 to 160 um, so the local wiring of the rows used up M2, M4 and M6 there.

Global placement is routability driven: it swells cells where its trial routes overflow. It aimed
at all of each gcell's tracks, so the rows below the SRAMs left the placer full, and the clock
tree, hold repair and the buffers on routed wires filled them past their capacity. The relief loop
then blocks placement around each full gcell, which moves the cells aside into the next gcells,
and its rounds did not converge.

Attempts
--------

Each attempt ran the top's flow from the stage that changed, on the tile and netlist of run 58,
as far as the fresh route after the tree and its relief rounds; A1 went on to GDS. Threads do
not change the result: A3 gave the same placement and the same routes with four threads and
with eight.

.. list-table:: Attempts on the spine overflow
   :header-rows: 1

   * - attempt
     - change to global placement
     - placed WNS
     - cells after the second global route
     - spine overflow, fresh route and relief rounds
   * - run 59
     - none (eda3bc8)
     - -26.9 ps
     - 85,772
     - 33, 37, 59, 46
   * - A1 (run 61)
     - swelling aims at 90% of each gcell's tracks
     - -34.2 ps
     - 89,483
     - 5, 3, 4, 0
   * - A2 (run 62)
     - aims at 85%
     - -54.3 ps
     - 91,799
     - 2, 3, 1, 2
   * - A3 (run 63)
     - A1, and a partial blockage at 50% density below the inner vertex pair
     - +5.6 ps
     -
     - 9, 5, 3, stopped
   * - A4 (run 64)
     - the partial blockage at 50% from the inner pair's west edge to the eastern pair's, without A1
     - -14.8 ps
     - 90,212
     - 4, 3, 7, 2
   * - A5 (run 65)
     - A4 and A1
     - -16.0 ps
     - 92,145
     - 5, 4, 4, 4

Every attempt took the fresh route from 33 tracks to under 10. A1 cut the density of the rows from
x = 40 to 80 um to 64 to 72%, A3 to 42 to 47%, but A3's cells went on to the mouth of the eastern
channel (64% at x = 80 to 88 um), and with the mouth held as well (A4, A5) the last one-track
overflows moved to the SRAM edges beside the channels on M6 (x = 26.2 um and 91.8 um, y = 110 to
133 um), where no cell stands. Those overflows no longer come from the rows below the SRAMs, and
a change of placement does not reach them. A1 is the only attempt that ended at 0, in the third
round, and the smallest change: one option of the placer, and no new blockage. A2 bought a
smaller first route with 20 ps of placed slack and 2,300 more cells, and still ended over.

Two changes outside placement were tried on the routes of A5 and of run 59 and left out. Marking
the nets through each full gcell for an incremental route rerouted them on the same gcells (5
tracks before and after, three times). Cutting the capacity of each full gcell for the next fresh
route drove the wires into the neighbours: 5 grew to 31, 64 and 118 tracks, and 33 to 326 in one
round. A taller spine would add rows below the SRAMs, but the next spine on the grid, 117.72 um,
needs 12.384 um channels between the tiles, over the 12 um that the requirements allow, so it was
not run past the floorplan.

Result
------

The placer now aims its swelling at 90% of each gcell's tracks (commit bcdad7d). With it the top
of A1 reached GDS with 0 router violations, setup +11.0 ps and hold +6.3 ps in the flow's final
report, and 89,815 own cells of 14,289.2 um\ :sup:`2` (14,162.0 in run 59). Sign-off's slack and
electrical checks alone on that layout (run 66) passed: setup +16.3 ps and hold +2.4 ps, against
+12.9 and +7.6 ps in run 59. The placement stage's estimate fell from -26.9 to -34.2 ps at
``ray_ready``, within the flow's limit of -35 ps, and stays in ``signoff/pending``.

The loop ends at 0 in its last round, so no round is left to spare. Its limit of three rounds is
release 1.0's and was not raised, because a further round is another draw of one-track overflows
in the same places rather than a step towards zero, as the rounds of A2, A4 and A5 show.

Clean sign-off
--------------

``make signoff`` of 8a00d44 from a fresh clone into an empty build folder rebuilt both levels. The
tile came out bit for bit as in run 58 and the top as in run 61, with the same relief history
(5, 3, 4, 0). Sign-off gave SIGNOFF PASS for the tile (run 67, 27 checks) and for the top (run 68,
29 checks), and the scan shift, reset, floorplan, Vt mix, flat timing and gate enable checks of the
run passed. ``make handoff`` and ``make handoff-check`` passed on that build (run 69).

.. code-block:: text

   SIGNOFF PASS vcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=14289 ... power_mw=157.07 period_ns=0.709 setup_slack_ns=0.01632 hold_slack_ns=0.002385
   PASS hand-off check: 39 items

.. list-table:: Top before and after
   :header-rows: 1

   * - figure
     - run 59 (eda3bc8)
     - run 68 (8a00d44)
   * - spine overflow, fresh route and relief rounds
     - 33, 37, 59, 46
     - 5, 3, 4, 0
   * - setup at SS, sign-off
     - +12.9 ps
     - +16.3 ps
   * - hold, sign-off
     - +7.6 ps
     - +2.4 ps
   * - block power at TT
     - 156.4 mW
     - 157.1 mW (top's own cells 42.8)
   * - top's own cells and area
     - 86,767, 14,162.0 um\ :sup:`2`
     - 89,815, 14,289.2 um\ :sup:`2`
   * - hold delay cells (``make hold-chains``)
     - 8,875
     - 8,230 (933 at scan inputs, 4,004 at register D pins)
   * - placement stage's estimate
     - -26.9 ps
     - -34.2 ps
