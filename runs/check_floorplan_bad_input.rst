Floorplan check on damaged floorplans
=====================================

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

Top macro row
-------------

The top's part of the check measures each of the fifteen gaps between neighbouring macros in the row, SRAMs included,
against 10 um, and the seven lane channels against 8 um as well. It was run on a copy of a trial top floorplan
(built on trial lane views written from the lane's grid database) in which SRAM 5 had been moved 1.08 um west and
lane 4 0.432 um west. The check failed with exit status 1:

.. code-block:: text

   ok   lane channel, lane 2 to lane 3: 8.046 um, from 8 to at most 10
   FAIL lane channel, lane 3 to lane 4: 7.614 um, from 8 to at most 10
   ok   lane channel, lane 4 to lane 5: 8.478 um, from 8 to at most 10
   ...
   ok   channel, SRAM 4 to SRAM 5: 8.856 um, at most 10
   FAIL channel, SRAM 5 to SRAM 6: 11.016 um, at most 10
   ok   channel, SRAM 6 to SRAM 7: 9.936 um, at most 10
   ...
   check_floorplan: 2 failed

Each move narrows one gap and widens its neighbour, and only the gap beyond a bound is reported. The undamaged copy
passes with every SRAM gap at 9.936 um, 9.800 um from SRAM 3 to lane 0, 8.046 um between lanes and 9.774 um from
lane 7 to SRAM 4.

The top placed on the same views from the previous floorplan script, with 12.096 um between SRAMs and each group about
20.2 um from its end lane, fails the eight gaps beside the SRAMs and passes the lane channels:

.. code-block:: text

   FAIL channel, SRAM 0 to SRAM 1: 12.096 um, at most 10
   FAIL channel, SRAM 1 to SRAM 2: 12.096 um, at most 10
   FAIL channel, SRAM 2 to SRAM 3: 12.096 um, at most 10
   FAIL channel, SRAM 3 to lane 0: 20.168 um, at most 10
   FAIL channel, lane 7 to SRAM 4: 20.142 um, at most 10
   FAIL channel, SRAM 4 to SRAM 5: 12.096 um, at most 10
   FAIL channel, SRAM 5 to SRAM 6: 12.096 um, at most 10
   FAIL channel, SRAM 6 to SRAM 7: 12.096 um, at most 10
   check_floorplan: 8 failed
