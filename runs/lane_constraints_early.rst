Lane constraints: clock selection and the early check
=====================================================

The lane's three constraint sets were read on the globally placed lane, first by the flow's own checks and then by
``signoff run --early`` with a trial configuration in the build folder (the lane's limits plus port budgets).

Clock selection
---------------

The switch's select is a register, so no port constant reaches the AO222 (``u_clock_switch/u_output``). The first
constraint sets held its enable pins by case analysis alone. OpenSTA then timed only the selected clock, but its
clock network ignores case values, and every register still carried several clocks (func_a with the disabled arcs
taken out, on the current floorplan):

.. code-block:: text

   Warning: There are 5215 register/latch pins with multiple clocks.
   rx_clk_a regs 4949   rx_clk_b regs 4949   core_clk regs 268   scan_clk regs 5215

Each mode now keeps the case values on the enables (the mode's statement of the switch state) and adds
``set_disable_timing`` on the deselected clocks' arcs of the AO222 and of the core clock's AO22. The clock network
then matches the mode, which the tree builder also reads:

==================== ========== ========== ========== ==========
mode                 rx_clk_a   rx_clk_b   core_clk   scan_clk
==================== ========== ========== ========== ==========
func_a               4949       2          268        0
func_b               2          4949       268        0
shift                2          2          0          5215
==================== ========== ========== ========== ==========

The two registers left on the deselected rx clock are the switch's own synchronizers. Physically exclusive clock
groups were not used: they need two generated clocks on the AO222 output, which stops the tree builder, and they
leave every register with several clocks.

Early check
-----------

The first early run failed two checks:

.. code-block:: text

   FAIL  exceptions   4 of 49 exceptions have no reason ... set_case_analysis at constraints/rxeq_lane_func_a.sdc:18
   FAIL  sdc          input_delay/func_a: afe_margin[0] ... no [[timing.port]] gives input_ns

The mode's case values had only a two-word label, and the lane's configuration gives no port budgets. The labels
became a reason, and the trial configuration was given the lane's budgets. The second run passed lock, placement
(taps), constrained and exceptions. One item remained:

.. code-block:: text

   FAIL  sdc          fail load/shift: afe_interp_code[0] ... 4 fF (above 0 and at least 5)

The AFE load entry of the trial configuration covered only the functional modes, so the default 5 fF applied in
shift. The load is physical and the same in every mode, so the entry needs no mode list. The lane's configuration
in ``signoff/`` still has no port entries and fails this check until they are added:

============== ============== =================== =================== ======== ==========
ports          modes          input_ns            output_ns           load_ff  other
============== ============== =================== =================== ======== ==========
afe_*          func_a         [0.0, 0.45]         [0.0, 0.42]                  against pin
afe_*          func_b         [0.0, 0.90]         [0.0, 0.82]                  against pin
afe_*          all                                                    4
dec_*          func_a                             [0.0, 0.575]        12
dec_*          func_b                             [0.0, 1.125]        12
cfg_*          func_a, func_b [0.0, 1.0]          [0.0, 1.0]          5
\*             shift          [0.0, 3.5]          [0.0, 3.5]
scan_*         func_a, func_b [0.0, 3.5]          [0.0, 3.5]
\*             all                                                    5        driver BUFx4_ASAP7_75t_L
============== ============== =================== =================== ======== ==========

The functional modes also give the scan ports the tester's delays on scan_clk, since the top's early check asks
for an input delay on every scan input that reaches a lane. At the lane they drive nothing until the chains are
stitched, so the check does not judge them yet, and the ``scan_*`` entry above is needed from then on. A third run
with the final constraints passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL).

Not checked here: slack, clock latencies, reference pins and what each port delay counts from, which only a whole
run judges, and the exceptions' match to paths through scan chains, which are not stitched yet.
