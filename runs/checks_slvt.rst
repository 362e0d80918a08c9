SLVT share check
================

``make check-slvt`` counts the kit cells of each level's netlist below its top module, a module's cells once for each
of its instances, and fails when SLVT cells exceed the specification's 28% of cells. Tap, filler and decap cells are
left out of the count, and so are macros (the SRAMs and, at the top, the lanes, which are counted at their own
level).

Results
-------

The final netlists (``6_final.v``) did not exist yet. The check was run on netlists written from the databases after
the clock tree and its timing repair (``5_cts.odb``) of both levels:

========= ============================ ======== ====== ====== =======
level     netlist                      cells    LVT    SLVT   share
========= ============================ ======== ====== ====== =======
rxeq_lane written from 5_cts.odb       50,127   50,127 0      0.00%
rxeq_top  written from 5_cts.odb       29,292   29,292 0      0.00%
========= ============================ ======== ====== ====== =======

The flow maps to LVT only at present, so the check has nothing to find yet.

Damaged input
-------------

``make check-slvt-fault`` rewrites a copy of the lane netlist with every inverter, XNOR2 and scan flip-flop as SLVT:

.. code-block:: text

   rxeq_lane: 50127 cells (34173 LVT, 0 RVT, 15954 SLVT, 0 SRAM Vt), 1422 tap, fill and decap cells left out
   FAIL slvt rxeq_lane: SLVT share 31.83% of 50127 cells, limit 28%

Not covered
-----------

The share is judged at each level separately. The die as a whole (top and eight lanes) is not summed.
