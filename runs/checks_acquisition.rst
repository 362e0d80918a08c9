Acquisition check
=================

``make check-acquisition`` builds the acquisition testbench on the lane RTL with Verilator (4 build jobs) and runs the 45
starts of ``tests/cases/acquisition_runs.txt``, four at a time. Each start resets the lane in its mode, writes the
mode's preset phase to 64 and restarts adaptation with ``CONTROL`` 0x000D, and counts wrong symbols in the second
8,000 cycles after the restart. The testbench's channel follows ``afe_interp_code``, so timing recovery and adaptation
run in a closed loop as in the AFE. The check took 39 s of wall time on 4 threads, of which about 29 s is the build.

Results on the two-tap lane
---------------------------

All 45 runs were error-free, each word at alignment 0. The adapted values end close to the channel.

.. code-block:: text

   mode A pre 0.05 post1 0.30 post2 0.08 dc -2.0 seed 1: 0 wrong symbols in 8000 words (0 wrong, 0 not valid), code 84, c_pre -2 c_post 0 h1 8 level 27 dc 8
   PASS acquisition: 45 runs without a wrong symbol in the last 8,000 cycles

The final code was 75 to 78 for ``post1`` 0.25, 82 to 86 for 0.30 and 92 to 96 for 0.35, in both modes. In 19 runs
timing recovery turned the code downward through one or more wraps before it settled, so the stream slipped by one
symbol (17 runs), two (one run) or four (one run), and the unwrapped code ended 128 times the slip below the code on
the port. In the run traced (mode A, ``pre`` 0.05, ``post1`` 0.30, ``dc`` 1.0, seed 1) the code fell from 64 through
the wrap between cycles 1,000 and 1,250 after the restart and settled near 84 by cycle 3,000.

Damaged input
-------------

``make check-acquisition-fault`` copies ``rtl/`` into the build folder and applies
``tests/faults/acquisition_three_taps.patch``, which restores the three-tap lane that the RTL no longer offers (run
record *Lane: the three-tap configuration withdrawn*). The check failed on the copy in 7 of the 45 runs:

.. code-block:: text

   mode A pre 0.05 post1 0.35 post2 0.08 dc -2.0 seed 6: 118712 wrong symbols in 8000 words (8000 wrong, 0 not valid), code 51, c_pre -16 c_post 15 h1 19 level 41 dc 6
   FAIL acquisition mode A pre 0.10 post1 0.35 post2 0.08 dc 2.0 seed 1: 1 wrong symbols, the first in cycle 120 of the count
   FAIL acquisition: 7 of 45 runs with a wrong symbol in the last 8,000 cycles or without a verdict

Six of them ran away: ``c_pre`` reached -16 and ``c_post`` +15, ``level`` grew to 38 to 41, and timing recovery turned
the code upward through 82 to 102 whole turns, so every counted word was in error. The seventh ended with ``c_pre`` 0 and
``c_post`` -3 and one wrong symbol.

The runaway starts were chosen from a trial of both tap counts, before the three-tap configuration was withdrawn, over
every mode A channel of the family with seeds 1 to 10, and four mode B channels with seeds 1 to 5:

================ ========== ============= ===========================================
channel          starts     two taps      three taps
(pre, post1)     per count  wrong > 0     runaway / a few wrong symbols
================ ========== ============= ===========================================
0.05, 0.25       60         0             0 / 0
0.05, 0.30       60         0             3 / 0
0.05, 0.35       60         0             20 / 0
0.10, 0.25       60         0             0 / 0
0.10, 0.30       60         0             2 / 0
0.10, 0.35       60         0             15 / 6 (1 to 3 symbols, ``dc`` of 2.0 LSB)
mode B, four     20         0             0 / 0
================ ========== ============= ===========================================

Every three-tap runaway ended at ``c_pre`` -16 with ``c_post`` +15 (38 starts) or +14 (2). The three-tap lane that
does not run away settles about 0.2 UI earlier than the two-tap lane (code 53 to 66).

Not covered
-----------

Every start is from preset phase 64 with every other register at its reset value. Other channels, noise levels and
preset phases were not run, and the clock switch's cells run without their delays. A slip during the count would be
accepted as long as each word matches at one alignment within three symbols.
