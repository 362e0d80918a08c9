make signoff from a clean checkout (run 39)
===========================================

Run 39 built both levels from a clean checkout into an empty build folder and ran the whole sign-off with
``make signoff`` at eight threads (twelve for the top's routes, the flow's setting). It is the first run of the
present flow from nothing, and the first with the global-route balance of run 38 (*core_clk trunk trials*).

Sequence
--------

The build folder was made empty and ``make lane`` ran from commit d0df55d (05:14 to 06:43 UTC). ``make signoff`` then
ran from commit acf6c2c and built the top through its global routes, and was stopped as the route stage began so that
the driver of commit 8200b61, which runs the own checks side by side, could take over. ``make signoff`` from 8200b61
(07:33 UTC) found the lane and the top's stages through global routing up to date and built the rest. The lane's
sources, the top's sources up to the route stage and the flow's settings are the same at all three commits, so every
stage was built once, by make, from committed files. The lane's sign-off run ran twice, once under each driver, with
the same result.

Lane
----

The lane came out byte for byte as run 35's, and so as release 1.0's: the same netlist, DEF, LEF and Liberty views,
and a SPEF that differs only in its date line. Its sign-off run passed:

.. code-block:: text

   SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +44.1 ps and hold +9.2 ps, the figures of runs 24, 27 and 35.

Top
---

The top's stages through the tree stage came out as run 35's (``4_place.odb`` and ``5_cts.odb`` the same files), and
the global-route balance as in run 38 (target 528.6 ps, scan taps 569.0 to 570.4 ps). The route stage converged in
four passes (12,489, 1,686, 1,052, 51, 0 faults) where run 35's took seven. The smaller delay chains left less to the
ECO stage:

============================ ============================ ============================
ECO session                  run 36 (shift, func_b: 35)   run 39
============================ ============================ ============================
shift                        226 hold buffers, 2,259 nets 318 hold buffers, 1,311 nets
func_b                       66 hold buffers, 340 nets    7 hold buffers, 36 nets
func_a                       8 hold buffers, 38 nets      1 hold buffer, 5 nets
============================ ============================ ============================

The ECO route's first attempt stopped in its third pass with DRT-1231 on ``u_eyemap1/work_address[4]`` SI, and the
second attempt, with that net and 26 around it routed again, ended with no fault. The top has 37,487 cells
(4,592.5 um2) where run 36 had 39,539 (4,747.0 um2).

Results
-------

``make signoff`` from 8200b61 ended at 11:40 UTC with ``signoff: 14 passed, 1 failed``:

.. code-block:: text

   PASS signoff-rxeq_lane (SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record)
   PASS signoff-rxeq_top (SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
   PASS check-flat-timing
   FAIL check-clock-tree
   core_clk tree: 6012 registers, insertion 585.6 ps from core_clk (limit 600), skew 83.1 ps (limit 100)
   core_clk tree: 6012 registers, insertion 664.6 ps from scan_clk (limit 600), skew 121.8 ps (limit 100)

The top's sign-off run gives setup +52.3 ps and hold +14.2 ps, worst over every mode and corner, and 196.1 mW. Flat
timing passes every mode at SS and FF (func_a setup +41.5 ps, hold +8.1 ps at FF). Every other own check passes,
with its fault run (``check-faults``).

=================================== ==================== ====================
core_clk tree, flat, SS, derates    run 36               run 39
=================================== ==================== ====================
func_a and func_b insertion, skew   657.2 ps, 72.1 ps    585.6 ps, 83.1 ps
shift insertion, skew               773.4 ps, 148.7 ps   664.6 ps, 121.8 ps
=================================== ==================== ====================

func_a and func_b now meet both limits. Shift misses both: the lanes' registers take ``scan_clk`` from 628.0 to
664.6 ps against 542.8 to 625.9 ps for the top's flip-flops. Run 38 read 633.3 ps and 87.1 ps in shift on the global
routes of the balance stage, so routing and the ECO stage added about 31 ps to the lanes' scan path, which the
balance could not see.

The rate-switch check in the top (``make check-rate-switch-top``, commit 26edf31, run beside the sign-off on run 39's
databases) passed: every lane's switch bench and the lane bench in ``u_lane0`` and ``u_lane7`` at SS and FF, with
pulses of 506 ps and 494 ps at FF and decisions matching again at edge F+15 after each switch.

Not run
-------

``signoff run --release`` was not run on run 39, and no layout picture was drawn from its GDS. Run 39 is not a
release. The shift insertion and skew stay open in ``signoff/pending``.
