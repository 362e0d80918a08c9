Lane: scan enable slew on the extracted wires (runs 44 and 45)
==============================================================

Run 44 was the first layout of the present lane RTL. ``make lane`` ran at commit 8a2d8f6 from an empty build
folder at eight threads, from synthesis (49,194 cells) to a routed lane with no router fault and a design area of
6,790 um2.
Sign-off's electrical check then failed at FF in every mode, as ``make signoff`` from a clean checkout had:

.. code-block:: text

   fail slew/func_a/FF: 5 pins over; worst u_endpoint/response_fifo_write_data[45]$_SDFFE_PP0P_/SE 0.3215 ns (at most 0.32), u_endpoint/u_response_fifo/storage[0][45]$_DFFE_PP_/SE 0.3214 ns (at most 0.32)
   fail slew/func_b/FF: 5 pins over; ...
   fail slew/shift/FF: 5 pins over; ...
   SIGNOFF FAIL rxeq_lane (not signed off): 0 passed; failed: electrical

Cause
-----

All five pins are SE pins of scan flip-flops on one leaf of the scan enable tree, ``net2031``. Its driver
(``wire2031``, BUFx24, the sixth buffer from the ``scan_en`` port) feeds 87 SE pins in an area of 11.6 by 11.6 um:
85 in the configuration endpoint (the response FIFO's storage and write register and the flit register) and two of
the margining unit's report counter.

============================================ ============ ============
falling slew at ``write_data[45]/SE``        SS           FF
============================================ ============ ============
placement estimates                          74.4 ps      60.3 ps
global-route estimates                       171.3 ps     176.1 ps
extracted wires                              294.5 ps     321.5 ps
============================================ ============ ============

The estimates were read on the global-route stage's database and the extracted figure on the final database, at
``u_endpoint/response_fifo_write_data[45]``, with the test ports' case values lifted.

On the extracted wires the leaf has 11.1 fF of wire and 5.6 kOhm summed over its 214 resistor segments, and the
driver's own transition is 35 ps at SS and 21 ps at FF, so the wires set the slew at the far pins. The SE pin of
SDFHx1 has 1.05 fF at SS and 1.20 fF at FF, and the leaf's load rises from 102.7 fF to 115.6 fF, which makes the
slew worse at FF although the driver is faster there.

The flow never repaired this leaf on routed wires. Case analysis holds ``scan_en`` and ``test_mode`` constant in every
stage after placement, and ``repair_design`` passes over a constant net. The placement stage lifts the case values
for its one ``repair_design``, which reads only SS and placement estimates. Twelve leaves of the tree read 250 ps or
more on the extracted wires, and three read more than 288 ps, 90% of the limit:

=========== ======= =========================
leaf        loads   worst slew, either corner
=========== ======= =========================
``net2031`` 87      321.5 ps
``net2046`` 66      290.8 ps
``net2064`` 61      290.4 ps
``net2068`` 62      283.4 ps
``net2043`` 77      279.6 ps
``net2045`` 72      275.7 ps
=========== ======= =========================

Fix
---

A stage after the route (``flow/lane_eco.tcl``, ``make lane-eco``) extracts the routed lane in a session of its own,
reads the extraction at both corners with the test ports free, and walks the buffer trees of ``scan_en`` and
``test_mode`` from their ports. A leaf whose worst load pin reads more than 288 ps at either corner has its loads
sorted along the longer side of their area and shared out among new BUFx8 buffers, at most 32 each, each placed at
the centre of its strip. Only the new buffers move in legalization. Their nets, the split leaves and the signal nets
of the cells beside them in their rows lose their wires and are routed again. The stage fails if the router ends with
a fault, and passes the routed database on unchanged when no leaf needs a split. The scan enable tree is constant in
``func_a`` and ``func_b`` and held at the SE pins in ``shift``, so the added buffer delay meets no timing check.

Two attempts came first, on the same routed lane:

* ``repair_design -slew_margin 10`` on the extracted wires, with the test ports free, found 3 slew violations,
  inserted one buffer on ``net2046`` and left ``net2031`` as it was, because it buffers on its own estimate of the
  wires. The electrical check failed on the same five pins, at 0.3215 ns.
* The split as above, with ``scan_enable_split`` as the name of both the new buffers and the new nets. OpenSTA's SPEF
  reader then took the new nets' internal nodes for pins of the new buffers (3,003 warnings STA-1652), so the new
  nets' wires were not read. The buffers and nets now have different names (``scan_enable_buffer``,
  ``scan_enable_leaf``).

Run 45
------

Run 45 is run 44's lane through the new stage, and the top built on its views by ``make signoff`` at commit b406ebb.
The stage split ``net2046`` and ``net2031`` into three leaves each and ``net2064`` into two, added eight buffers,
routed 34 nets again (222, 56, 66 and 0 faults in four passes, 11.7 minutes at eight threads) and left a design area
of 6,791 um2.

=============================================== ================ ===========================
lane, extracted wires                           run 44           run 45
=============================================== ================ ===========================
worst slew, the three split leaves               321.5 ps (FF)    80.3 ps (eight new leaves)
worst slew in the lane                          321.5 ps         283.4 ps (``net2068``)
pins over the 320 ps limit                      5                0
sign-off electrical check                       failed           passed
=============================================== ================ ===========================

The lane's sign-off run in ``make signoff`` passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 540 s
   PASS  slack        57 of 57 items passed, 540 s
   SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its worst slews are 283.4 ps at FF (``u_adaptation/error_sign_current[2]`` SE, on ``net2068``) and 281.9 ps at SS
(``u_margining/_3479_/A``). Setup is +28.9 ps (func_a, SS, from ``u_sequencer/mode`` to the timing recovery unit's
``pd_one[1]``) and hold +7.6 ps (shift, FF), against +45.6 ps and +9.8 ps on run 41's lane, which came from the RTL
before the three-tap configuration was withdrawn. Static IR drop is 0.210% (VDD) and 0.282% (VSS), and the routed
lane holds 52,591 cells. ``make lane-gated-hops`` on the final database with its SPEF (SS and FF in one session,
without derates) gives the scan hops into and out of the 112 registers behind the clock gates:

.. code-block:: text

   gated registers: 112, 112 with a scan input, 0 without a clock edge
   from max   slow : 112 hops, worst slack 9422.8 ps to u_adaptation/g_error[0].d_previous[0]$_SDFF_PP0_/SI
   into min   fast : 112 hops, worst slack 7.5 ps to u_margining/errors[5]$_SDFFE_PP0P_/SI

``make signoff`` built the top from synthesis on run 45's lane views, in the top's stages unchanged since run 43.
Its route stage ended with no fault in seven passes (12,108, 1,638, 996, 23, 8, 8 and 0). The ECO stage added 133
cells in ``shift`` and 15 in ``func_b`` and none in ``func_a``, and its route ended with no fault in five passes. The
last hold round in ``shift`` added 19 cells, routed with no fault in six passes. The top holds 36,331 cells of its own.

The top's sign-off run came last and alone, and the whole run ended with every item passed:

.. code-block:: text

   PASS signoff-rxeq_lane (SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record)
   PASS signoff-rxeq_top (SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
   signoff: 17 passed, 0 failed

The top's setup is +47.6 ps and its hold +19.1 ps over every mode and corner, its worst slew 283.8 ps at SS
(``u_encoder/place12417/A``), and its static drop 1.57% (VDD) and 1.52% (VSS) with the lanes' power counted
(196.0 mW in all), against +47.7 ps, +18.0 ps, 1.56% and 1.51% in run 43.

The own checks passed on this build, among them:

.. code-block:: text

   PASS clock-tree rxeq_lane func_a: insertion 279.6 ps, skew 16.1 ps
   PASS clock-tree rxeq_lane shift: insertion 295.5 ps, skew 16.1 ps
   PASS clock-tree rxeq_top func_a: insertion 580.9 ps, skew 63.2 ps
   PASS clock-tree rxeq_top shift: insertion 597.9 ps, skew 88.8 ps
   PASS flat-timing func_a SS: setup 27.1 ps, hold 19.3 ps
   PASS flat-timing func_a FF: setup 255.7 ps, hold 4.2 ps
   PASS scan-shift: 6 chains, 932 shift cycles at 100.0 MHz
   PASS scan-shift: 52 chains, 1093 shift cycles at 100.0 MHz

The ``core_clk`` insertion in ``shift`` is 2.1 ps under its 600 ps limit, against 7.6 ps in run 43, and flat hold at
FF is +4.2 ps in every mode, against +9.7 ps. Both are the closest margins of the design.

Not done
--------

The stage splits only leaves of the ``scan_en`` and ``test_mode`` trees. Functional nets are repaired only on
estimates, at placement and at global route. On run 45's lane the worst functional pin (``u_margining/_3479_/A``
on ``net1767``, which has 23 loads in the adaptation, margining and timing recovery units) reads 281.9 ps at SS, 88%
of the limit, and a later layout could bring such a net over the limit without the stage acting on it. The
global-route stage still repairs with the test ports held, so the scan enable tree's leaves are first seen at FF on
the extracted wires.

Commit cbbb90c simplified the stage's record of which cells may move in legalization. On run 45's routed lane,
in scratch sessions stopped before the route, it gave every cell the same place and the same 34 nets to route as
commit b406ebb. The stage was not run to its route with that commit.
