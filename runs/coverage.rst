Coverage of both benches
========================

The sign-off command's coverage check was run on both levels at commit 3586d04
(``--only coverage``), over all runs of each bench together.

.. table:: Coverage

   ========  =================  ==================  =====================
   level     lines              branches            not reached
   ========  =================  ==================  =====================
   vcu_tile  100% (273 of 273)  100% (51 of 51)     nothing
   vcu       100% (903 of 903)  100% (269 of 269)   nothing
   ========  =================  ==================  =====================

No exclusion is used. The points that the check leaves uncounted (11 in the tile, 22 at
the top) all lie in constant functions: the triangle table, the shear tree's sign
correction and the feeder's read and pick tables. Four points are reached by one run only,
so they would be the first lost if that run were cut down:

.. table:: Points reached by one run only

   ======================================================  =====================
   point                                                   run
   ======================================================  =====================
   APB core end, read data zero for an access in reset     ``apb_core_reset``
   APB core end, ERROR bits cleared by a write             ``errors``
   vertex buffer, closing a short block                    ``errors``
   vertex buffer, marking a short block bad                ``errors``
   ======================================================  =====================

Coverage is not yet part of CI; it joins at RTL freeze.
