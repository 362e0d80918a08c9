Four-state reset check
======================

``make check-reset-x`` simulates each level's RTL in Icarus from power-up, with every register unknown, every input
known and all clocks running. Both reset pins are held low for 60 ns and released, and from then on every control
output is watched for 2,000 ns (lane) or 3,000 ns (top). An output counts as unknown when it stays unknown for 1 ps.
The kit's cell models stand in for the clock switch, gates and muxes, and the top uses the project's SRAM model.

The data outputs of the configuration link (``cfg_out_data``) and of the management stream (``mgmt_out_data``) are
not checked, because the interface description defines their content only while the matching valid is high.
``dec_data`` is checked, since the specification sets it to 0 for a word that is not valid. The script fails when an
output port of the level is neither checked nor named free, when a clock did not run or when the level never left
reset (no ``dec_valid``, no ``mgmt_in_ready``).

Results
-------

============ ============================ ========================================== ======
level        run                          measured                                   result
============ ============================ ========================================== ======
rxeq_lane    rate_sel 0 (mode A)          2,000 rx_clk_out edges, dec_valid in 1,984  pass
rxeq_lane    rate_sel 1 (mode B)          1,000 rx_clk_out edges, dec_valid in 984    pass
rxeq_top     lanes 0 to 3 A, 4 to 7 B     3,000 and 1,500 edges a lane, mgmt_in_ready pass
                                          high in 1,230 core_clk cycles
============ ============================ ========================================== ======

The lane takes about 6 s for both runs and the top about 42 s.

Damaged input
-------------

``make check-reset-x-fault`` copies ``rtl/`` into the build folder and applies
``tests/faults/reset_x_margin_phase.patch``, which takes the reset off the ``afe_margin_phase`` register of the
margining unit. The check failed on the copy in both lane runs:

.. code-block:: text

   unknown at 60.000 ns: afe_interp_code 0000000 afe_margin_phase xxxxxx afe_margin_offset 00000 dec_valid 0
   FAIL reset-x rxeq_lane rate_sel 0: a control output was unknown 4002 times, first at 60.000 ns
   FAIL reset-x rxeq_lane rate_sel 1: a control output was unknown 2002 times, first at 60.000 ns

Not covered
-----------

The check starts at the release of the reset pins, so an output that is unknown during reset and known afterwards
passes. Only one reset pulse from power-up is run; resets of one domain alone in mid-traffic are the lane bench's.
Icarus treats an edge from or to an unknown clock as an edge, so the unreset clock switch settles here as it would on
silicon, and a design that relied on that optimism would not be caught.
