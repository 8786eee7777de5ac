r01: outline too small
======================

The floorplan script was run on the first full netlist with the core height forced below the bank
stack (``OUTLINE_CORE_HEIGHT=1512.00``), to see its fit check stop the flow.

::

   [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2808.480 1523.340 ) um
   Error: floorplan.tcl, 68 floorplan does not fit the outline: bank stack of 1699.1 um
   and end halos need 1729.1 um, core is 1512.00 um high

The stack is four banks of 219.77 um, two corridors of 380 um and the 60 um middle gap, with a
15 um halo at each end. No database was written. The chosen core of 1,746.36 um leaves 23.6 um at
each end and passes the same check.
