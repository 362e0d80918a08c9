Clock tree check
================

``make check-clock-tree`` measures insertion and skew at SS with 5% derates on cells and wires, in each of func_a,
func_b and shift. At the lane it follows the rx tree from the switch's AO222 output through buffers and clock gates
to every flip-flop clock pin, and takes the latest clock arrival as the insertion from the clock's pin and the
spread of the arrivals as the skew (limits 350 ps and 80 ps). The switch's own synchronizers are not on the tree. In
shift the constraints hold ``scan_en`` at the scan flip-flops' SE pins and leave the clock gates' SE free, since
OpenSTA passes no edge through a gate whose SE is held at 1. Up to the runs of *Shift timing through the lane's clock
gates* they held it at the port, and the check released it for the measurement. At the top the same is done flat for ``core_clk`` from its port, through the top's test mux
and each lane's own mux, to every flip-flop and SRAM clock pin of the top and the lanes (limits 600 ps and 100 ps).

Results
-------

The lane was not routed yet. The run read ``build/flow/rxeq_lane/5_cts.odb`` with parasitics estimated from
placement, clock wires as M5:

====== ========== ============== ========= ===================================== ======
mode   clock      registers      insertion skew (late less early, with derates)  result
====== ========== ============== ========= ===================================== ======
func_a rx_clk_a   4,507          213.2 ps  28.7 ps (60.1 ps)                     pass
func_b rx_clk_b   4,507          208.6 ps  28.7 ps (59.9 ps)                     pass
shift  scan_clk   4,507          242.9 ps  28.7 ps (65.5 ps)                     pass
====== ========== ============== ========= ===================================== ======

``rx_clk_out`` reaches its pin 182.5 ps after ``rx_clk_a`` (func_a). The insertion counts from the clock's edge at
the driving cell that the constraints put on the pin.

The figures depend on the order of the session. This check reads the constraints before estimating parasitics, so
that clock nets take the clock wire model. Read the other way round, as the flow's own clock report does, the same
database gives 291.9 ps and 17.3 ps in func_a, because the clock nets are then estimated as signal wires. Only the
routed lane with extracted parasitics settles the figure.

Damaged input
-------------

``make check-clock-tree-fault`` runs ``tests/faults/clock_tree_skew.tcl``, which puts six BUFx2 cells between one
leaf net of the tree and the clock pin of ``u_adaptation/acc_c_pre[0]`` in a copy of the database:

.. code-block:: text

   rx tree: 4507 registers, insertion 300.1 ps from rx_clk_a (limit 350), skew 115.6 ps (limit 80)
   FAIL clock-tree rxeq_lane func_a: insertion 300.1 ps, skew 115.6 ps
   FAIL clock-tree rxeq_lane func_b: insertion 295.5 ps, skew 115.6 ps
   FAIL clock-tree rxeq_lane shift: insertion 329.8 ps, skew 115.6 ps

Not run
-------

The top's flat ``core_clk`` check needs the final netlists and SPEF of both levels, which did not exist. To try the
script, it was run on netlists written from both levels' ``5_cts.odb`` with no parasitics at all, so wires had no
delay. It gave 475.7 ps of insertion and 138.3 ps of skew over 3,848 clock pins (123.7 ps over the flip-flops alone),
with the eight SRAM clock pins earliest and the lane link registers latest. That run is not a result, but the spread
is over the limit before any wire delay is counted.

On the routed lane (run 17)
---------------------------

With the extracted parasitics of the routed lane the check crashed openroad in shift (signal 11 in
``sta::Graph::pinVertices``) on the first arrival it read, because nothing had built the timing graph. The script
now reports the worst slack before it reads arrivals, and the routed lane passes in every mode:

=========== ============== ============
mode        rx insertion   rx skew
=========== ============== ============
func_a      268.7 ps       10.8 ps
func_b      267.3 ps       10.8 ps
shift       286.0 ps       10.8 ps
=========== ============== ============

The forwarded clock ``rx_clk_out`` reaches its pin 257.9 ps after ``rx_clk_a`` in func_a.

On the routed top (run 19)
--------------------------

On the final netlists and SPEF of run 19's top and run 17's lane, at SS with derates, the flat check read in func_a:

.. code-block:: text

   core_clk tree: 3851 registers, insertion 853.5 ps from core_clk (limit 600), skew 140.7 ps (limit 100)
     latest u_link2/cfg_in_data[8]$_SDFFE_PP0P_/CLK, earliest u_eyemap6/u_sram/u_macro/clk
     8 SRAM clock pins among them, flip-flops alone: skew 110.0 ps
   FAIL clock-tree rxeq_top func_a: insertion 853.5 ps, skew 140.7 ps

That run searched the tree from the output of the top's test mux, and so found the top's 3,843 flip-flops and eight
SRAM clock pins but none of the lanes' registers, which take core_clk from the port's own tree. The search now starts
at the core_clk port in func_a and func_b, and passes each lane's test mux. In shift it still starts behind the
top's test mux, since from the scan_clk port it would also enter each lane's rx clock switch.

The search from the port stopped with an error of the script's own (``Error 2204: clock_tree.tcl line 1,
get_property NULL is not an object``), so the lanes' core_clk registers had not been measured flat.

Search from the port
--------------------

In the linked netlist a top-level port's pin has no net of its own: ``get_nets -of_objects`` on the ``core_clk``
pin returns ``NULL``, and the first ``get_full_name`` on it raised the error. Skipping the port's pin in the loop over
a net's pins did not help, because the root net itself was the null object. The search also read each lane's
``core_clk`` pin as an instance of ``rxeq_lane``, neither a buffer nor a register, and would have stopped there next.

The search now walks pins instead of nets. From each driver it takes every leaf input pin connected to it through the
hierarchy (OpenSTA's connected-pin iterator), so the port's pin is a root like any output and a lane's pin leads
straight to the lane's own test mux. Every mode starts at a port, ``core_clk`` in func_a and func_b and ``scan_clk``
in shift. In shift ``scan_clk`` also enters each lane's rx clock switch, whose tree the lane's check measures, so the
search stops at the switch's inputs.

A sink left off the tree would still go unseen, so the flat check now also fails when

* the eight lanes do not add the same, nonzero number of registers,
* an SRAM of the netlist is not among the sinks,
* any register clock pin of the netlist takes no clock,
* in func_a and func_b, a register that the timer clocks from ``core_clk`` was not found by the search,

and every sink must still have a clock arrival. The report gives the top's flip-flops, the SRAM clock pins and the
lanes' registers as three groups.

On the final netlists and SPEF of run 19's top and run 17's lane, at SS with derates, every mode now searches
5,995 sinks: the top's 3,843 flip-flops, its 8 SRAM clock pins and 268 core_clk registers in each lane, of 42,083
register clock pins in all. The func_a report:

.. code-block:: text

   lanes: 268 core clock registers in each of 8
   sinks: 5995 of 42083 register clock pins, 8 SRAMs among them, every register clocked
   core_clk tree: 5995 registers, insertion 915.6 ps from core_clk (limit 600), skew 202.7 ps (limit 100)
     latest u_lane6/u_endpoint/u_rx_acknowledge_sync/stage1$_SDFF_PP0_/CLK, earliest u_eyemap6/u_sram/u_macro/clk, latest late less earliest early arrival 280.6 ps
     SRAM clock pins     8, latest 755.6 ps, earliest 712.8 ps, skew 42.7 ps
     flip-flops       3843, latest 853.5 ps, earliest 743.6 ps, skew 110.0 ps
     lane registers   2144, latest 915.6 ps, earliest 869.4 ps, skew 46.1 ps
   FAIL clock-tree rxeq_top func_a: insertion 915.6 ps, skew 202.7 ps

====== ======== ======= ========= ======== ============ ============= ============= ======
mode   from     sinks   insertion skew     flip-flops   SRAM pins     lane regs     result
====== ======== ======= ========= ======== ============ ============= ============= ======
func_a core_clk 5,995   915.6 ps  202.7 ps 743.6-853.5  712.8-755.6   869.4-915.6   fail
func_b core_clk 5,995   915.6 ps  202.7 ps 743.6-853.5  712.8-755.6   869.4-915.6   fail
shift  scan_clk 5,995   830.8 ps  140.7 ps 720.8-830.8  690.1-732.8   803.0-826.0   fail
====== ======== ======= ========= ======== ============ ============= ============= ======

The group columns give each group's earliest and latest arrival from the port, in ps. With the lanes counted, the
latest sinks are the lanes' registers, 62 ps after the top's latest flip-flop, and the skew is 202.7 ps. The trunk
balanced the lanes' pins to the lane's timing model (121.5 ps inside the lane, the middle of its early and late clock
tree paths), while flat the lanes' registers arrive 869 to 916 ps. In shift the lanes take ``scan_clk`` through
their own pins, on the separate tree that is balanced in that mode, and they stay inside the top's spread. The
numbers before the fix (853.5 ps and 140.7 ps in func_a) were the top's registers alone. Each mode took 10 to 25
minutes at two threads on a loaded machine.

Missing sink
------------

The damaged input is run 19's top netlist without the BUFx12 that drives ``u_lane3/core_clk``
(``core_clk_tree_west_east_east``), with the same SPEF and lane. The check fails on the missing lane rather than on
the figures:

.. code-block:: text

   $ scripts/expect_fail.sh "^FAIL clock-tree rxeq_top func_a: core clock registers per lane differ" \
       scripts/check_clock_tree.sh rxeq_top 6_final_lane3_unclocked.v rxeq_lane/6_final.v rxeq_top/6_final.spef rxeq_lane/6_final.spef
   FAIL clock-tree rxeq_top func_a: core clock registers per lane differ: u_lane0 268, u_lane1 268, u_lane2 268, u_lane3 0, u_lane4 268, u_lane5 268, u_lane6 268, u_lane7 268
   expected failure seen (code 1): FAIL clock-tree rxeq_top func_a: core clock registers per lane differ: ...

The SPEF's entries for the removed buffer are reported as warnings (1648, 1650) and skipped.

Not run
-------

The damaged input was run in func_a only. A constraint set that blocks a sink (for instance a ``set_disable_timing``
on a trunk buffer) was not run; the search would find the sinks behind it and fail on their missing arrival or on
clock pins without a clock. The lane's own check uses the same pin search from the switch's output and was not run
again after the change.
