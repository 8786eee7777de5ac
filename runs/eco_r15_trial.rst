ECO on run r15's routed block
=============================

The change order (``doc/guard.rst``) was applied to run r15's final routed database, read from its
build folder and not written, on four threads::

   make eco ECO_BASE=<run r15 build folder> ECO_OUT=build/eco_route_r15

The stage ran to its end (exit 0) at commit ``4701172`` in 54 min 31 s: 168 s for the guard
revision's synthesis and 2,936 s for insertion, placement, routing and extraction.

::

   cells added: 215, of them registers: 30
   cells added 218, resized 0, moved 0: 218 of the 250 allowed; removed 0
   router markers after detailed routing: 0
   antenna repair rounds: 1, nets over their ratio after them: 0
   cells added 236, resized 0, moved 0: 236 of the 250 allowed; removed 0

The second count is taken after the antenna round and includes the 18 cells that round added; on
run r12's trial the same difference was antenna diodes, which sign-off does not count.
``make eco-compare`` passed (11 macros and 7,603 Metal5 strap shapes unchanged), and the scan
shift passed on the guard netlist (8 chains at their listed lengths, the two chains that took new
registers at 1,201 and 1,149).

The flow's own timing of the guard database at the slow corner::

   slow setup slack clk_acq -0.055 ns
   slow setup slack clk_fab -0.356 ns
   slow hold slack clk_acq 0.116 ns
   slow hold slack clk_fab 0.2 ns

Setup misses on both clocks, so the guard revision was not taken to sign-off in this run. The
paths were not read. Not done: the guard revision's sign-off with ``signoff/saintes_acq_eco.toml``,
its loop record and its views.
