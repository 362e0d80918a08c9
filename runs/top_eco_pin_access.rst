ECO route and the scan pins without an access point (run 35)
=============================================================

Run 34's ECO stage stopped three times on scan pins without an access point (``runs/top_shift_outputs.rst``). Run 35
is a second build from a clean checkout (commit ca805bb, empty build folder, on a new machine), with the ECO stage of
commit e277c16, which was taken into the checkout before that stage ran. The stage was changed in two ways:

* every ECO session also drops the wires of the signal nets of each cell that stands within 0.2 um beside a new,
  resized or moved cell in the same row;
* if a pin still has no access point, the last session drops every signal wire and routes again from the guides.

Lane and top up to the route stage
----------------------------------

The lane came out with the figures of runs 24, 27 and 34 (setup +44.1 ps, hold +9.2 ps, 52,598 cells). Its first
sign-off run failed ``drc`` and ``lvs`` only, because the build had been started with ``make top-route``, which makes
the lane's views but not its GDS. After ``make build/flow/rxeq_lane/6_final.gds`` the whole run passed:

.. code-block:: text

   SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its own checks passed again: four-state reset at both levels, the reset bypass proof, SLVT 0% of 52,598 cells, the rx
tree (266.0, 265.8 and 288.8 ps, skew 14.3 ps), scan shift through six chains (926 cycles), the rate switch at SS and
FF, and both floorplan checks. The top's global route equalled run 34's (setup met, hold +19.9 ps at FF, no overflow),
and its detailed route ended with no fault after 58 minutes at twelve threads. This machine is slower than the last:
the lane's detailed route alone took about 45 minutes.

ECO stage
---------

=========================================== ======================== ========================
figure                                      run 34                   run 35
=========================================== ======================== ========================
shift: cells added (hold buffers)           574 (226)                574 (226)
shift: neighbours' nets without wires       none                     1,129
func_b: endpoints missing hold, buffers     27, 28 cells             66, 66
func_a: hold buffers                        not reached              8
=========================================== ======================== ========================

The later sessions read more hold misses than in run 34 because more nets have no wires there and are estimated from
placement, as the stage's comment says. The first detailed route stopped in its third pass on a pin that run 34 had
also met:

.. code-block:: text

   [ERROR DRT-1231] Pin u_eyemap5/work_word\[119\]$_DFFE_PP_/SI does not have access point
   eco: 1 pins without an access point, every signal wire routed again

Two readings of this run correct run 34's diagnosis. Each ``detailed_route`` computes pin access again for the whole
design (the log shows the full step each time: 3,621 pins, 293 unique instance patterns), so the access points are
not stale. And the added cell beside this flip-flop, ``hold26342`` (BUFx2 at 1,338.174, 78.840 um), stands in the
row above it (the flip-flop is at 1,337.202, 78.570 um, rows 0.27 um high), outside the same-row window, so the new
step did not touch this flip-flop's nets. The cause of the missing access point is still not shown.

With every signal wire dropped the router passed the third pass without that error, and then stopped improving:

=========================================== ======================== ========================
violations after pass                       route stage              ECO, all wires dropped
=========================================== ======================== ========================
0                                           12,681                   13,393
1                                           1,730                    2,351
2                                           1,177                    1,627
3                                           39                       555
4                                           9                        496
5, 6, 7                                     5, 5, 0                  492, 492, 492
=========================================== ======================== ========================

Passes 5 to 7 took under a second each, where the route stage's took one to two and a half minutes, so the router
left the remaining faults alone. They are ordinary shorts and spacing faults on M2 and M3 between signal nets and
with the rails (264 metal spacing, 114 shorts, 71 end-of-line keep-out), spread over the die. A second route that
starts from this database in a session of its own (six threads, outside the flow) brought them from 492 to 263 in its
first pass, so the router does repair them there. It was stopped in its second pass when the session ended, and its
database was not kept.

Final stage on the faulty routes
--------------------------------

The final stage ran on the ECO database as it was. Its figures on the extracted wires in func_a are setup met and
hold +16.7 ps at FF, with 39,539 cells (4,747.0 um2). The project's own checks then ran on its netlist and SPEF with
run 35's lane:

=========================================== ======================== ========================
check                                       run 33                   run 35
=========================================== ======================== ========================
flat timing func_a, setup SS, hold FF       pass                     +40.4 ps, +7.5 ps
flat timing func_b, setup SS, hold FF       pass                     +203.8 ps, +7.5 ps
flat timing shift, hold SS and FF           -42.9 ps, -56.6 ps       +25.5 ps, +7.5 ps
core_clk insertion and skew, func_a         659.0 ps, 69.8 ps        655.6 ps, 73.5 ps
core_clk insertion and skew, shift          762.3 ps, 135.0 ps       776.8 ps, 155.0 ps
scan shift, 52 chains                       1,093 cycles             1,093 cycles, pass
SLVT share                                  0%                       0% of 39,539 cells
=========================================== ======================== ========================

The shift output margin of run 34's flow (``runs/top_shift_outputs.rst``) closes the flat shift hold check. Every
figure here is read on routes with 492 faults, so none is a sign-off figure, and no sign-off run of the top was made
in run 35.

Next
----

Read the access of ``u_eyemap5/work_word[119]`` SI beside ``hold26342`` on the func_b session's database, where the
layout of both is final, for example by running pin access alone and listing that pin's access points and the
shapes of the new cell that cover them. Until then the window of the neighbour step should take in the rows above
and below, and a route that stops improving should be continued in a session of its own, which repaired half of the faults here.
