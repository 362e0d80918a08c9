Lane: the three-tap configuration withdrawn
===========================================

Until this change the lane's RTL took a parameter ``FFE_TAPS`` of 2 or 3, and the interface description offered the
three-tap lane although only the two-tap lane was built (run record *Lane: FFE tap count at the first synthesis*).
Started from its reset settings on mild mode A channels, the three-tap lane converged and then, in several percent of
starts, ran its two FFE taps to opposite limits (``c_pre`` -16, ``c_post`` +15) and lost the phase, so that about
six symbols in ten were wrong. The reference model does the same, so the RTL followed its specification.

Trials in the model
-------------------

The trials ran the reference model in a closed loop on channels with pulse ``r(t) + pre*r(t+1) + post1*r(t-1) +
post2*r(t-2)`` (raised cosine of roll-off 0.5, 7 LSB per PAM4 unit, ``post2`` 0.08), a DC offset of 1.0, 1.5 or 2.0 LSB
of either sign and 0.5 LSB of noise, the main cursor's peak at code 83.2. Each start wrote the preset phase and
``CONTROL`` 0x000D, ran 8,000 words and counted wrong symbols over the next 8,000. The channels were drawn at random
from ``pre`` 0.05 or 0.10 and ``post1`` 0.25, 0.30 or 0.35. A scratch script outside the repository drove the model.

=========== ====== ================================= ============ ============ ============
taps        mode   ``TR_POST_TARGET``                preset phase starts       with errors
=========== ====== ================================= ============ ============ ============
3           A      8 (reset value)                   64           80           9
3           B      8                                 64           80           0
3           A      4                                 64           80           0
3           B      4                                 64           80           0
3           A      8 plus ``c_post * level / 16``    64           80           6
3           A      8                                 0 to 112     160          9
3           A      4                                 0 to 112     160          4
3           B      8 or 4                            0 to 112     160 each     0
2           A, B   8                                 0 to 112     320          0
=========== ====== ================================= ============ ============ ============

The phase ranges were eight phases 16 codes apart with 20 channels each. Of the 28 failing three-tap starts, 18 ran
away to ``c_pre`` -16 and ``c_post`` +15. Nine kept one or two wrong symbols, all on channels with ``post1`` 0.35 and
a DC offset of 1.5 or 2.0 LSB, eight of them settled 0.15 to 0.17 UI before the peak (code 62 to 64). One lost the
phase with its taps near their settled values. A lower target, or one that counts the post-cursor tap's share of the first post-cursor,
moves the settled phase back towards the pulse peak (codes 65 to 82 at a target of 4, against 53 to 66 at 8), but
neither removed the runaway. A trace of one failing channel shows why. Both tap counts first move the phase early during
start-up (the code falls from 64 to about 45 in the first 500 words) while the decisions are still poor. The two-tap
lane comes through, in some starts only after the code has wrapped once, and the three-tap lane's FFE taps can lock
falsely on the way.

The acquisition testbench (run record *Acquisition check*) found the same in the RTL. On the 360 mode A and 20 mode B
starts of its trial every two-tap start was error-free, and 40 three-tap starts in mode A ran away.

Change
------

The three-tap configuration is withdrawn from the RTL, the model and the documents, since the specification accepts two
taps and the count was fixed at the first synthesis. ``FFE_TAPS`` and the post-cursor tap's logic are gone. The register
map is unchanged: ``ID`` reads 0x0201, ``C_POST`` reads 0 and ignores writes, and the two ``C_POST`` presets still read
back what was written. The testbenches now expect exactly this and fail a lane that reports or applies a third tap.

``check-acquisition`` runs the lane's RTL in the closed loop from preset phase 64 on 45 channels, five of them starts
from which the three-tap lane ran away, and ``check-acquisition-fault`` runs it on a copy of ``rtl/`` patched back to
the three-tap lane (``tests/faults/acquisition_three_taps.patch``).

The two-tap lane's logic
------------------------

The removed code drove no output of the two-tap lane, so the layouts of runs 41 and 43 were kept and judged again with
the new RTL by ``make signoff KEEP_SYNTH=1``, which treats both levels' synthesized netlists as current. It ran
first at commit de7e5e8 and again at commit 4bcba60, after the FFE column change below. Sign-off's rtl check compared that RTL with the routed lane:

.. code-block:: text

   ports | the same port bits as the RTL
   outputs | 102 of 102 outputs proved equal to the RTL
   registers | 4793 of 4821 registers' next states proved equal to the RTL
   random | 0 differences from the RTL in 64 random runs of 20000 cycles

These are the figures of the lane's sign-off runs in runs 41 and 42, on the RTL before the change. The lane bench, coverage and mutants
ran on the new RTL, the acquisition check too, and the other own checks on the kept layouts.

A new synthesis of the new RTL by the same flow is not the same netlist. With the modules' hierarchy kept, the earlier
synthesis had kept logic whose only load was an input port that the two-tap module ignored: six flip-flops of column
0's previous sample (``g_column[0].x_previous``), the muxes of the ``c_post`` presets and a tie cell. They are in the
routed lane too, the flip-flops as scan flip-flops on their chains, and drive nothing else. Without them, and with
some unchanged modules mapped differently, the new synthesis has 49,194 cells against 49,340 (4,792 flip-flops against
4,798) and starts at 53.9% utilization on the lane's outline, as the built lane did. Its 32 FFE columns are the built
lane's gate for gate. With the column's sum first written as ``x*16 + pp_pre + dc*4``, each column took 428 cells
against 404, the lane started at 55.2%, and CI's floorplan check failed (target 54% within one point). The order
``x*16 + dc*4 + pp_pre`` maps as before. The new synthesis was not laid out.
A synthesis of the top at the new commit, with run 43's lane views, gives run 43's netlist
line for line once the attribute lines are left out.

=================================== ============================== ==============================
item                                run 43 at commit c5ad13b       kept layouts at commit 4bcba60
=================================== ============================== ==============================
lane sign-off                       SIGNOFF PASS, 27               SIGNOFF PASS, 27
lane coverage, lines                773 of 797                     759 of 779
lane coverage, branches             408 of 422                     398 of 410
top sign-off                        SIGNOFF PASS, 29               SIGNOFF PASS, 29
``make signoff`` items               16 passed, 0 failed            16 passed, 1 failed
=================================== ============================== ==============================

The run at commit de7e5e8 ended with 17 passed and 0 failed, the seventeenth item being ``check-acquisition``. At
commit 4bcba60 ``check-faults`` failed because the acquisition check's fault patch no longer applied to the reordered
FFE column:

.. code-block:: text

   patch -s -p1 -d build/checks/faults/acquisition < tests/faults/acquisition_three_taps.patch
   1 out of 2 hunks FAILED -- saving rejects to file rtl/rxeq_ffe_column.sv.rej

With the patch regenerated (commit ceb078a), ``make check-faults`` passed alone on the same build, each of its ten
fault runs failing as expected (the acquisition check 7 of 45). Every figure of ``runs/signoff.csv`` and of the own
checks (clock trees, flat timing, scan shift, rate switch) came out as in run 43 in both runs, since the databases are
the same.

Not done
--------

No adaptation scheme that makes a three-tap lane converge was designed or tried beyond the two detector targets above.
Acquisition from preset phases other than 64 was run in the model only.
