Lane: FFE tap count at the first synthesis
==========================================

The FFE tap count is the lane's sizing parameter. The lane was synthesized with both counts by the same flow settings
(``flow/rxeq_lane.mk``: hierarchy kept, LVT, slow corner, no adder map, ``-noabc``), once with ``FFE_TAPS`` = 3 in
``build/flow/rxeq_lane`` and once with 2 in a scratch copy of the RTL that differed only in the parameter's default.

=============== ========== ============ ================ ======================
FFE_TAPS        cells      cell area    sequential area  against 28,000 cells
=============== ========== ============ ================ ======================
3               55,551     6,724.5 um2  1,522.0 um2      +98%
2               49,025     5,914.5 um2  1,393.7 um2      +75%
=============== ========== ============ ================ ======================

Two taps come nearer the specification's estimate of 28,000, so the lane is built with ``FFE_TAPS`` = 2. Both counts
are far above the estimate. Per column the FFE took about 670 cells with three taps and the 12 speculative slicer
comparators about 320, and the adaptation, timing-recovery, margining and register units together about 11,900. No
function was cut or added to move the count.

The reference model gives error-free decisions in the last half of every lane case with either count. With two taps
timing recovery settles near the pulse peak (code 7 to 17 on the cases' channel). With three taps the post-cursor tap
cancels most of the first post-cursor, and the loop moves the sampling point about 0.29 UI early to bring the
equalized post-cursor up to the default target of 8, which costs about a fifth of the eye height.

Acquisition from any starting phase was tried in the model with the reset settings (lane_a_traffic's channel and
noise, 3,000 words, channel skew from -0.5 to +0.5 UI in steps of 0.1 UI, two seeds each, a scratch script in the build
folder). With two taps all 22 runs were error-free in their last half, the code settling where it cancels the skew
(66 to 69 at -0.5 UI, 10 and 11 at 0, 125 and 126 at +0.1 UI). With three taps the same kind of sweep left errors in
the last half of 6 of 22 runs, from starts at -0.4, -0.3 and +0.5 UI.

Not run: placement and timing of the two-tap lane (the placed figures in lane_placement.rst are of the three-tap
lane).
