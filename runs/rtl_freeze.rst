RTL freeze
==========

The RTL is frozen at commit a872875, which loads the APB core end's address decode only under
the synchronized request. No later run called for an RTL change: the layout runs 12 to 21
changed the floorplan, the flow, the shift constraints and the checks, and the scan check's
cell models, but no file in ``rtl/``.

The frozen RTL stands on these checks, all made on it:

.. table:: Checks of the frozen RTL

   ==============================================  =================================  ==========
   check                                           result                             run
   ==============================================  =================================  ==========
   benches of both levels, every run               pass                               21, 22
   coverage of lines and branches                  100% at both levels                21, 22
   mutants                                         both levels pass                   21, 22
   gate-level bench on the synthesized and         pass                               21, 22
   routed netlists
   equivalence of the routed netlists to the RTL   equivalent at both levels          21, 22
   four-state reset simulation                     no control output unknown          20
   scan shift through all 72 chains, routed        pass                               20
   ==============================================  =================================  ==========

From this commit on CI runs the sign-off command's coverage check with the bench, design and
mutation checks, so that a change of the RTL or of the benches that lowers coverage fails
CI. A later RTL change needs a reason from a report, a review or a failing test, and is made
as an ECO on the frozen design, with its own sign-off configuration.
