route_10: repair margin of 0.3 ns, timing met
=============================================

The routed database of ``route_08`` before its repair was taken on with
``make views FLOW_BUILD=build/flow_r10 NUM_CORES=8`` on commit ``42d0134``,
and ``make signoff-checks SIGNOFF_ARGS=--record`` ran on commit ``51d1986``,
which changes only the pending list and the floorplan check's handling of it.
Nothing before the repair after routing changed since ``route_08``, so a
clean ``make signoff`` of that commit at eight threads rebuilds the same routed
database. The one change against ``route_09`` is the repair's setup margin,
0.3 ns instead of 0.1 ns, to cover the 0.27 ns by which the extraction of
``route_09`` fell short of the repair's estimate::

   Repaired, estimated: setup WNS 0.250 ns, TNS 0.00 ns; hold WNS 0.082 ns
   After the ECO, extracted: setup WNS 0.051 ns, TNS 0.00 ns; hold WNS 0.059 ns

Results
-------

``signoff run`` ended ``SIGNOFF OPEN``: 23 groups passed, and everything
that failed is on the pending list::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         equiv, coverage, grid, parasitics, slack, corners, macros, clocks,
         constrained, sdc, exceptions, mutants, rtl, lvs, goals
   OPEN  electrical (17 of 19), power, ir, gatesim (11 of 12), routing (5 of 6),
         drc (3 of 5)

   figures: synth_cells=34664 setup_slack_ns=0.05143 hold_slack_ns=0.059045
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _26798_/B1 2.536 ns
        (at most 2.507), _26796_/Y 2.534 ns
   fail rule/M1Fil.h: 2 of '5.18. M1Fil.h ...' at (800.00, 800.00), (1600.00, 800.00)
   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h ...' at (1600.00, 800.00)

Setup and hold are met in both modes at every corner. The two slew pins are one
net, a ``nand3_1`` that drives a single gate over a long wire, 1% over the
limit in both modes at the slow corner. The density windows hold 24.4% and
24.1% of Metal1 and 24.4% of Metal2 (KLayout on the final GDS); each holds an
AFE outline, which has no layout in this GDS. Metal2 covers 35.1% of the die.

The project's own OpenSTA session of the clock report, with the same
constraints and extraction, gives -0.107 ns setup at the slow corner on
``u_core.u_tree.g_level[1].node[2][35]`` where the sign-off gives +0.051 ns
(on ``route_08`` -0.634 ns against -0.461 ns). The cause of the difference
was not found; the sign-off figure is the one reported.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_07
     - route_09
     - route_10
   * - Setup WNS after routing, extracted (ns)
     - -1.791
     - -0.276
     - -0.276
   * - Setup WNS, sign-off (ns)
     - -0.353
     - -0.169
     - +0.051
   * - Hold WNS, sign-off, every corner (ns)
     - -0.011
     - +0.068
     - +0.059
   * - Slew and capacitance pins over the limit
     - 107 and 10
     - 2 and 0
     - 2 and 0
   * - core_clk skew (ns)
     - 0.729
     - not read
     - 0.485

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``
     - PASS at every corner: core_clk skew 0.485, 0.369 and 0.286 ns, insertion 2.517, 1.716 and 1.200 ns (slow, typical, fast); 73.4% of the core after routing
   * - ``scripts/afe_pin_report.tcl``
     - PASS, 94 of 94 checks at each corner
   * - ``scripts/power_report.tcl`` (stand-in)
     - PASS: 200.9 mW at typical with 0.2 activity, IR drop 1.21% and 1.15%
   * - ``tests/fourstate/run.sh`` on the final netlist
     - PASS
   * - ``tests/scan/run.sh`` on the final netlist
     - PASS, four chains of 1,539 and 1,540 flops, no mismatch
   * - ``scripts/check_floorplan.py`` on the placed database
     - OPEN as a listed miss: 60.3% of the core against its 47 to 60% window
   * - ``scripts/check_afe_em.py``
     - PASS, worst element 51.8% of its limit (TopMetal1)

The scan shift simulation still runs on zero-delay cell models and can race
between clock leaves of different depth, as on ``route_06``. An attempt to
annotate delays failed: Icarus Verilog does not find the flat netlist's
escaped instance names in an SDF file, and it does not support the
edge-sensitive paths of the kit's flip-flop models.
