Floorplan check on a damaged lane floorplan
===========================================

The floorplan check (``scripts/check_floorplan.tcl``) was run once on a copy of the lane's floorplan database in
which the pin ``afe_sample[0]`` had been moved to the north edge and one of the M6 bands reserved for the top had been
deleted. The copy was made by a throwaway odb session in the build folder and is not kept.

The check failed with exit status 1:

.. code-block:: text

   ok   outline 148.12 x 92.61 um, aspect 1.599, long edge south
   ok   starting utilization 53.8% (5213 flip-flops to swap, 0 scan flip-flops), target 54%
   FAIL M6 bands for the top: 14 of 15, 0 misplaced
   FAIL AFE inputs on M5, south, seven together per column: 7 misplaced {afe_sample[0]} ... {afe_margin[0]}
   ok   AFE columns in symbol order, west to east
   FAIL decisions on M5, north, over their columns: 2 misplaced {dec_data[0]} {dec_data[1]}
   check_floorplan: 3 failed

The moved pin shifts the centre of column 0, so the whole column and the two decision pins held against it are
reported. The same script passes on the undamaged floorplan and on the placed lane.
