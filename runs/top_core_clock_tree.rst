Core clock tree of the top in shift (run 43)
============================================

Run 42 met every sign-off check at both levels, and the project's clock tree check failed the top's ``core_clk``
tree in ``shift`` only:

.. code-block:: text

   flip-flops       3860, latest 605.9 ps, earliest 509.7 ps, skew 96.2 ps
   lane registers   2152, latest 610.0 ps, earliest 568.8 ps, skew 41.3 ps
   FAIL clock-tree rxeq_top shift: insertion 610.0 ps, skew 100.3 ps
   PASS clock-tree rxeq_top func_a: insertion 592.1 ps, skew 96.2 ps

Cause
-----

Run 42's databases were read tap by tap at SS with the constraints of ``func_a``: the arrival at each tap's chain,
its input and output, and the earliest and latest register below it. The routed database and the last global-route
database agree within 2 to 9 ps on every tap, so the spread was made before detailed routing. The top's registers
spread from 495.9 ps at the centre to 592.1 ps at the east engines, while the global-route balance had printed every
tap between 498.5 and 528.6 ps, ``core_clk_leaf22`` at 523.8 ps where the routes give it 592.5 ps.

The balance session loses parasitics as it edits. A net whose pins change drops the parasitics read from the global
routes, and keeps none until they are read again. Reconnecting one load of ``core_clk_spine_east1_net`` on run 42's
database, as a chain edit does, moved the spine's east end and a tap below it:

.. code-block:: text

   core_clk_spine_east7 419.4 core_clk_leaf22_delay0 484.3 core_clk_leaf22 503.3  (before)
   core_clk_spine_east7 390.6 core_clk_leaf22_delay0 455.6 core_clk_leaf22 474.5  (after reconnecting spine_east2 A)

Each spine stage that lost a chain buffer in the first pass read about 30 ps early, and the seven stages to the east
end 68 ps early, so the balance set the target 68 ps below the east engines' registers and lengthened the chains at
the centre to meet it. Two smaller causes added to the spread. The tree builder's local trees under the register
taps were three and four buffers deep (65 to 90 ps from the tap's output, up to 41 ps between the registers of one
tap), and each SRAM's clock buffer hung on a register tap 60 ps below that tap's output. The test mux stood under the
port, 24 um west of the middle of the taps' span, which gave the spine seven stages east and six west.

Fix
---

Commit e0c98fb changes the tree stage and the balances:

* Below each register tap one BUFx8 drives each cluster of at most 24 nearby registers, in groups of at most 150
  registers within 80 um. The tree builder is no longer used at the top.
* Each SRAM clock is a tap of its own on the nearest spine stage, balanced 30 ps ahead of the target.
* The test mux stands in the middle of the taps' span, 24 um east of the port, and the spine has six stages each way.
* The global-route balance reads the routes' parasitics again after every pass, for ``core_clk`` and for
  ``scan_clk``'s lane taps.
* Every tap keeps at least one chain buffer, in both balances and in the ECO stage's ``scan_clk`` balance.

Three starts of run 43 were stopped at the tree stage or the first global-route session, each on a fault that its
figures showed:

* The first balanced the tree stage with ideal clocks, which the tree builder had propagated before. The spine's far
  end read 204 ps, where it reads 561 ps propagated on the same database, and the chains came out about half as long
  as needed. The tree stage now propagates the clocks before its balance.
* The second kept the SRAMs below the register taps. On its global routes the SRAM clock pins came 529.5 to 575.4 ps
  and widened their taps' spread, so the SRAMs took taps of their own.
* The third balanced without the one-buffer floor. Its chains swung between passes (16 buffers removed and 16 added,
  then 16 and 7, then 7 and 16), because removing a tap's first chain buffer gained a few ps where the balance
  counted 27 ps. The first buffer also restores the slew of the feed from the spine. Its registers came 506.1 to
  556.5 ps, the east engines' taps with one chain buffer each and the latest.

On the fourth start's global routes the balance settled in four passes (target 551.5 ps, 0 removed and 1 added in
the last), and the tap figures were:

============================= ======================== ======================== ========================
sinks, func_a, SS             run 42, global routes    run 42, routed           run 43, global routes
============================= ======================== ======================== ========================
top registers                 501.2 to 600.4 ps        495.9 to 592.1 ps        535.4 to 567.7 ps
SRAM clock pins               513.0 to 562.4 ps        510.8 to 556.4 ps        517.8 to 533.5 ps
lane pins with their latency  502.2 to 526.8 ps        498.9 to 525.9 ps        537.8 to 564.9 ps
============================= ======================== ======================== ========================

The lanes' column is each lane's ``core_clk`` pin arrival plus the middle of its view's clock tree paths (121.6 ps);
each lane's own registers span about 19 ps, which the flat design puts 15 to 23 ps later than the view does (below).

ECO stage and the lanes' scan_clk taps
--------------------------------------

The fourth start was routed, repaired by its ECO stage and its hold round, and routed again with no router fault.
The clock tree check then passed ``func_a`` (590.9 ps, 70.1 ps) and failed ``shift``:

.. code-block:: text

   SRAM clock pins     8, latest 528.5 ps, earliest 512.9 ps, skew 15.6 ps
   flip-flops       3860, latest 557.0 ps, earliest 523.5 ps, skew 33.5 ps
   lane registers   2152, latest 618.8 ps, earliest 579.0 ps, skew 39.9 ps
   FAIL clock-tree rxeq_top shift: insertion 618.8 ps, skew 105.9 ps

The top's own tree now spreads 33.5 ps, and only the lanes were late. The one-buffer floor had also been given to
the ECO stage's ``scan_clk`` balance, whose shift session read the lanes at 564.6 to 589.9 ps against the top's
flip-flops centred on 541.9 ps and, held at one chain buffer a lane, changed nothing. A lane's ``scan_clk`` chain
buffer stands on its leaf and is fed from a BUFx12 close by, so it is worth a whole step there (the rebuild below
moved the latest lane register 26.4 ps earlier by removing it). Two readings explain why the lanes came out
later than the global-route balance had set them. The scan tree's nets were 18 to 44 ps slower to the lanes' pins on
the extracted routes than on the global routes (``u_lane5/scan_clk`` at 436.1 ps against 392.7 ps), with up to a
third more capacitance from their neighbours, where the spine, at double spacing, read a little less. And a lane's
registers take its clock 15 to 23 ps later in the flat design than its view's scalar clock tree paths give
(``core_clk``: 131 to 150 ps after the tap's output, against 108 to 135 ps in the view), because the view is written
with an ideal driver and counts no derate.

A trial with the scan tree's nets on the spine's double spacing (run 44, from the tree stage) was stopped after 33
minutes in its first global route, which had run 154 rounds of overflow repair where run 43's took 5.

Commit c5ad13b lets the ECO stage remove a lane's last ``scan_clk`` chain buffer again, and ``make`` rebuilt run 43
from its ECO stage. The shift session took the chain buffer off all eight lanes, the ECO route and the hold round's
route ended with no fault, and the check passed shift:

.. code-block:: text

   SRAM clock pins     8, latest 527.8 ps, earliest 512.6 ps, skew 15.2 ps
   flip-flops       3860, latest 556.3 ps, earliest 523.4 ps, skew 32.9 ps
   lane registers   2152, latest 592.4 ps, earliest 554.3 ps, skew 38.1 ps
   PASS clock-tree rxeq_top shift: insertion 592.4 ps, skew 79.8 ps

Sign-off run
------------

``make signoff`` at commit c5ad13b over that build ended with ``signoff: 16 passed, 0 failed``. The top's sign-off run
went last and alone, as ``make signoff`` now runs it:

.. code-block:: text

   PASS signoff-rxeq_lane (SIGNOFF PASS rxeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record)
   PASS signoff-rxeq_top (SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
   PASS clock-tree rxeq_top func_a: insertion 590.2 ps, skew 69.7 ps
   PASS clock-tree rxeq_top shift: insertion 592.4 ps, skew 79.8 ps
   PASS flat-timing shift FF: setup 280.4 ps, hold 9.7 ps

================================ ========= =========================== ===========================
figure                           limit     run 42                      run 43
================================ ========= =========================== ===========================
core_clk insertion, func_a/b     600 ps    592.1 ps                    590.2 ps
core_clk skew, func_a/b          100 ps    96.2 ps                     69.7 ps
core_clk insertion, shift        600 ps    610.0 ps                    592.4 ps
core_clk skew, shift             100 ps    100.3 ps                    79.8 ps
top flip-flops, func_a           none      495.9 to 592.1 ps           531.4 to 564.2 ps
top setup and hold slack         0         +47.7 ps, +19.0 ps          +47.7 ps, +18.0 ps
flat timing, worst hold          0         +9.8 ps                     +9.7 ps
top cells, routed                none      37,254 (4,564.4 um2)        36,447 (4,437.3 um2)
static drop, VDD and VSS         2.5%      1.56%, 1.51%                1.56%, 1.51%
power                            none      196.5 mW                    195.3 mW
================================ ========= =========================== ===========================

Every other own check passed: scan shift through the 52 chains (1,093 cycles), the rate switch in the lane and in
every lane inside the top (narrowest pulses 488 ps at SS and 493 ps at FF), the four-state reset run, the SLVT share,
the reset bypass proof, both floorplan checks and the checks' own faults. The router's count was 0 after each ECO
route.

The insertion limit is met by 9.8 ps in the functional modes and 7.6 ps in shift, and the latest sinks are lane
registers in every mode. The lanes are balanced through their views' clock tree paths, which the flat design exceeds
by 15 to 23 ps. A view written with a driven clock pin, or a balance that counts that difference, would leave more
margin; neither was tried. The trial that put the scan tree on double spacing was not routed, so whether it would
bring the routed scan tree to its global-route figure is not known.
