route_12: repeaters on long split tree branches
===============================================

A clean ``make signoff FLOW_BUILD=build/flow_r12 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r12"`` of commit ``06e03d1``, from
synthesis to the project's checks, in 2 h 11 min on eight threads (the
sign-off command 50 min of it). Synthesis, floorplan and placement came out
as in ``route_11``: the same slack when the tree was built (0.653 ns setup,
0.062 ns hold).

Change against route_11
-----------------------

The tree completion (``flow/cts.tcl``) moves the loads of a tree net that lie
more than 450 um from the driver behind a buffer at their centre. Where that
centre is more than 900 um away, the branch now gets repeaters, evenly
spaced, every 600 um at most. Nine branches got them: the core_clk trunk
(1,038 um, one repeater) and eight host_clk nets of 901 to 1,638 um (one or
two)::

   Split core_clk_core: 1 far loads, 1038 um from the driver, 1 repeaters
   Split clknet_5_29__leaf_host_clk_core: 2 far loads, 1252 um from the driver, 2 repeaters
   Split clknet_5_21__leaf_host_clk_core: 2 far loads, 1638 um from the driver, 2 repeaters

The electrical pending row, which ``route_11`` cleared, was removed.

Results
-------

Global routing had no overflow and detailed routing no violation. The repair
after routing::

   Routed, extracted: setup WNS -0.221 ns, TNS -0.40 ns; hold WNS 0.064 ns
   Global routing, estimated: setup WNS -0.342 ns, TNS -0.49 ns; hold WNS 0.101 ns
   Repaired, estimated: setup WNS -0.086 ns, TNS -0.09 ns; hold WNS 0.101 ns
   After the ECO, extracted: setup WNS 0.122 ns, TNS 0.00 ns; hold WNS 0.040 ns

``signoff run`` ended ``SIGNOFF FAIL`` on one group::

   PASS  lock, design, size, structure, bench, antenna, placement, crossings,
         equiv, coverage, grid, parasitics, electrical, slack, corners,
         macros, constrained, sdc, exceptions, mutants, rtl, lvs, drc, goals
   OPEN  gatesim (11 of 12), power, ir, routing (5 of 6)
   FAIL  clocks  11 of 13: slew/func/typ_1p20V_25C and
                 slew/scan_shift/typ_1p20V_25C: 217.02 ps (at most 150),
                 u_core.u_residual.sample1[7]$_DFFE_PP_/CLK; 3 of 6159 pins over
   figures: setup_slack_ns=0.12197 hold_slack_ns=0.039809
            core_area_um2=3.6041e+06 die_area_um2=6.76e+06

With the clock-pin slew added to ``signoff/pending``, ``signoff run --only
clocks --out build/signoff_r12c`` on the same build reports the group as open
(``SIGNOFF PARTIAL``, the only verdict that ``--only`` gives); the whole run
was not repeated.

Diagnosis
---------

The sign-off counts the slew at the 6,159 flop and macro clock pins. The
project's timing session at the typical corner on the final SPEF gives the
three pins over the limit:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Slew (ps)
   * - ``u_core.u_residual.sample1[7]/CLK``
     - ``clknet_7_85__leaf_core_clk_core``
     - 217.0
   * - ``u_core.u_host_rx.u_in_fifo.storage[4][0]/CLK``
     - ``clknet_5_29__leaf_host_clk_core``
     - 213.9
   * - ``u_core.u_host_rx.u_in_fifo.storage[77][6]/CLK``
     - ``clknet_5_5__leaf_host_clk_core_far``
     - 168.8

The core_clk net's driver stands at (1889, 962) um, just above bank 7, and
six of its seven loads (the flop, four leaf buffers and the AFE 1 clock
buffer) lie below the bank at y = 740 to 800 um, all within 270 um of the
driver. Its
wire is 1,064 um of Metal2 and Metal3, the same in ``route_11`` and
``route_12``: no signal layer crosses a bank from top to bottom (the SRAMs
hold Metal1 to Metal4, and Metal5 runs east to west), so the route goes round
the bank's end. The wire carries 0.21 pF. The same shape holds the host_clk nets:
a script that marks the loads of every tree net whose both L-shaped paths
from the driver cross an SRAM or AFE found 35 such nets in this layout,
``clknet_5_28`` (6 loads), ``clknet_5_29`` (3) and ``clknet_5_25`` among them.
The far buffer of ``clknet_5_5`` stood between two groups of loads 1,600 um
apart, at the west and east edges, so its own net was 1,655 um of Metal5.

The repeaters of this run cut the wires to the far buffers but not these:
at the typical corner the leaf buffer inputs of ``clknet_5_28``, whose loads
lie 300 to 420 um from the driver across a bank, still saw 204 to 213 ps.

Next: loads across a macro from their driver count as far, far loads are
grouped by place with a buffer for each group, repeaters come every 400 um,
and the host_clk tree, whose flops lie in two regions at the west and east
edges, splits at 300 um.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``
     - PASS at every corner: core_clk skew 0.436, 0.301 and 0.220 ns, insertion 2.409, 1.591 and 1.094 ns (slow, typical, fast); 67.3% of the core after routing (``route_12_clock_*.rpt``)
   * - ``scripts/afe_pin_report.tcl``
     - PASS, 94 of 94 checks at each corner (``route_12_afe_pins_*.rpt``)
   * - ``scripts/power_report.tcl`` (stand-in)
     - PASS: 197.9 mW at typical with 0.2 activity, IR drop 1.19% and 1.17% (``route_12_power.rpt``)
   * - ``tests/fourstate/run.sh`` on the final netlist
     - PASS
   * - ``tests/scan/run.sh`` on the final netlist
     - PASS, four chains of 1,539 and 1,540 flops, no mismatch
   * - ``scripts/check_floorplan.py`` on the placed database
     - PASS, 55.3% of the core
   * - ``scripts/check_afe_em.py``
     - PASS, worst element 51.8% of its limit (TopMetal1)

Metal fill: Metal1 41.7% and Metal2 38.5% of the die; the sign-off's DRC
passes whole, its density windows included.
