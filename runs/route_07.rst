route_07: split lane multiply, host read masked at each lane
=============================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record FLOW_BUILD=build/flow_r7``
from a clean build folder, on commit ``57286a1``. The changes against
``route_06`` follow what that run showed (``runs/route_06.rst``):

- Each lane multiplies the low and the high half of its coefficient word in
  multipliers of their own (17 x 6 and 16 x 6 bits), each with its own copy of
  the symbol, and adds the two partial products in the stage that carries the
  product toward the tree. The loop stays at 10 cycles and the pass at 91.
- For a host coefficient read each lane masks its own bank word with a kept
  copy of the lane select, and each column ORs its four words, so no select
  net crosses the column.
- Each macro halo is drawn as a ring of placement blockages. The macro
  placer's fit check adds the area of every blockage to that of the fixed
  macros, so a blockage drawn over a whole SRAM counted it twice. With the
  larger netlist the check refused the floorplan (MPL-0065) at any halo or
  target density. Placement sees the same keep-outs as before.

Synthesis gives 34,428 standard cells (31,734 on ``route_06``). Most of the
growth is the two multipliers and the partial-product adder in each lane.

Results
-------

``signoff run`` ended ``SIGNOFF FAIL`` with 20 groups passed::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         equiv, coverage, grid, macros, parasitics, corners, mutants,
         constrained, sdc, rtl, lvs, goals
   OPEN  power, ir, gatesim (11 of 12), routing (5 of 6): the pending rows
   OPEN  electrical (13 of 19)
   FAIL  slack (39 of 42), clocks (11 of 13), exceptions (2 of 3),
         drc (3 of 7)

   fail setup/func/slow_1p08V_125C: -0.35255 ns (at least 0),
        u_core.g_lane[4].u_lane.u_bank.read_data[10]$_DFF_P_/Q to
        u_core.g_lane[4].u_lane.multiplicand[20]$_DFF_P_/D; 12 of 12501 endpoints
        miss, by 1.624 ns in all
   fail hold/func/fast_1p32V_m40C: -0.010858 ns (at least 0),
        u_core.g_lane[7].u_lane.multiplicand[16]$_DFF_P_/Q to
        u_core.g_lane[7].u_lane.u_bank.u_macro/B_DIN[16]; 1 of 12469 endpoints miss
   fail slew/func/typ_1p20V_25C (clocks): 165.16 ps (at most 150),
        u_core.g_lane[4].u_lane.bank_write_addr[6]$_DFF_P_/CLK; 1 of 5903 pins over
   fail paths (exceptions): set_max_delay at constraints/func.sdc:73,
        set_false_path at constraints/func.sdc:74 match no path in any mode
   fail slew/func/slow_1p08V_125C: 107 pins over; worst
        u_core.u_history.write_slots[0][11]$_DFF_P_/D 3.576 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout24506/X 364.7 fF
   fail rule/M2.j: Min. global Metal2 density [%]: 35.00

Setup improved from -1.109 ns to -0.353 ns and the failing endpoints from 61
to 12. Neither the multiply nor the host read gather is on the list any more.
The worst paths are lane 4's update adder, from the bank's read data to the
multiplicand. The hold miss shows that Yosys merged the bank write-data
register into the kept ``multiplicand`` register, which has the same input, so
one register drives both the bank's data pins and the multipliers. The write
data needs a ``keep`` of its own.

The exception that bounds the scan link between the clocks was written with
``-from [get_clocks core_clk] -through`` every scan data pin. On this layout
the sign-off timing found no path for it, although OpenSTA with the same
constraints times the lockup latch's path under it. Written through the lockup
latch outputs (commit ``f73f6d0``), it matches in ``signoff run --early`` on the
placements of both ``route_06`` and ``route_07``. The sign-off run of
``route_07`` used the earlier form.

Metal2 covers 34.8% of the die against 35% (``M2.j``, 2,209,642 um2). The fill
script's own figure, 36.6%, is taken over the area inside the seal ring, not
the die. The three window rules fail in the same windows as on ``route_06``.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_06
     - route_07
   * - Standard cells after synthesis
     - 31,734
     - 34,428
   * - Setup WNS after global routing, flow estimate (ns)
     - -0.116
     - +0.003
   * - Setup WNS after routing, extracted (ns)
     - -1.840
     - -1.791
   * - Setup WNS after the repair and reroute, extracted (ns)
     - -1.109
     - -0.353
   * - Setup TNS after the repair and reroute, extracted (ns)
     - -23.85
     - -1.62
   * - Hold WNS, sign-off (ns)
     - +0.040
     - -0.011 (fast)
   * - core_clk skew, slow (ns)
     - 0.669
     - 0.729
   * - Slew pins over the limit, slow
     - 39
     - 107

The flow's estimate after global routing is 1.8 ns more optimistic than the
extraction after routing on both runs, and the worst paths after routing are
the history window loads (-1.79 ns on ``window[10]``). The repair after
routing brings them back, but the gap means the repairs before routing work
on the wrong paths.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``, slow
     - FAIL: core_clk skew 0.729 ns (at most 0.7), insertion 2.653 ns
   * - ``scripts/clock_report.tcl``, typical and fast
     - PASS: skew 0.542 and 0.400 ns, insertion 1.812 and 1.271 ns
   * - ``scripts/afe_pin_report.tcl``, every corner
     - PASS, 94 of 94 checks at each
   * - ``scripts/power_report.tcl`` (stand-in)
     - PASS: 198.6 mW at typical, IR drop 1.17% VDD and 1.21% VSS
   * - ``tests/fourstate/run.sh`` on the final netlist
     - PASS
   * - ``tests/scan/run.sh`` on the final netlist
     - PASS, four chains of 1,475 and 1,476 flops, 0 mismatches
   * - ``scripts/check_floorplan.py`` on the final database
     - FAIL: "utilization near the 52% start" reads 62.1% (window 47 to 60%)
   * - ``scripts/check_afe_em.py``
     - PASS, worst element 51.8% of its limit

The scan shift simulation passes here, but the cause of its ``route_06``
failure, a race between clock leaves of different buffer depth in a
simulation with zero delays, is not removed. It passed because no scan link on
this layout crosses between leaves whose depths differ that much, not because
the simulation can judge such a link. It stays listed.

Next: keep the bank write-data register apart from the multiplicand, bring the
flow's wire estimate before routing closer to the extraction for the long
history window nets, raise the Metal2 fill, and balance the core_clk tree
again.
