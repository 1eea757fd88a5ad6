=====================================================================
Run eco-r10: the write-port move on the base of run top-r36
=====================================================================

The base changed in its closure stage's pad trade (run top-r36, commit
e71420e), so the write-port ECO stage ran again on it, with the stage's
scripts of run eco-r9.

.. table:: Table 1. Run eco-r10 (work build of commit e71420e)

   ==============  ========  =========  =========  ======  ==========
   Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells   Router
   ==============  ========  =========  =========  ======  ==========
   global route    -2.3      -13.0      +13.9      97,592
   route           -1.7      -2.7       +10.2      97,594  0 markers
   final           +4.3      0          +10.3      97,594
   ==============  ========  =========  =========  ======  ==========

The route stage reads its figures with the reference register picked
before its pad trade, the final stage on the extracted wires; the final
stage's worst path is ``smem_rdata[914]`` at +4.3 ps. 7.03% of the top's
instances are disturbed (2,528 added, 4,152 moved, 4,398 resized) and
none of the slices' (check-eco-disturbed, work build).

No sign-off run and none of the project's checks have been made of this
layout.
