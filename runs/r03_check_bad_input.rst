r03: floorplan check on a bad input
===================================

``scripts/check_floorplan.tcl`` was run on a copy of run r02's stitched database in which bank 0
had been turned from MX to R0, so that its pins face the core's south edge instead of its
corridor. The check failed, as it must::

   FAIL orientation g_lane[0].u_sample_bank.u_macro R0, expected MX
   FAIL halos                        5872 cells inside macro halos
   FLOORPLAN CHECK FAIL (2)

The same check on the unchanged database ended with ``FLOORPLAN CHECK PASS``. The halo count in
this record came from the first version of the check, which counted cells in halos before
legalization. That test now counts cells only on a legalized database and checks the halos'
blockages and cut rows before it.
