route_11: core sized again from the present synthesis
====================================================

A clean ``make signoff FLOW_BUILD=build/flow_r11 NUM_CORES=8
SIGNOFF_ARGS=--record`` from synthesis to the project's checks. The run was
started on commit ``5120ca6``; the commits ``575c826``, ``272e6b5`` and
``0db6fae`` landed while it ran, each before the stage that reads what it
changes (the fill script, the pending list and the timing session of the
views and reports), so the run is that of commit ``0db6fae``. It took 2 h 3 min
on eight threads, the sign-off command 47 min of it.

Changes
-------

- Core and die. The floorplan held 1,870,462 um2 of cells and macros before
  scan replacement, 57% of the old core (``route_08``). The core is now set to
  1,900 um, which the grid snaps to 1,899.4 x 1,897.6 um at (350.4, 351.5) um,
  and the die to 2,600 um::

     [INFO IFP-0102] Core area:                      3604149.562 um^2
     Design area 1870462 um^2 52% utilization.
     Lane channel height 238.0 um

- Metal1 and Metal2 fill squares 0.42 um apart instead of 0.6 um, the rules'
  filler space. On the route_10 layout the windows holding an AFE outline
  went from 24.1% to 26.7% (Metal1) and from 24.4% to 26.0% (Metal2), measured
  with KLayout over 800 um windows stepped by 400 um.

- The project's timing session (``scripts/open_corner.tcl``, used by the
  clock and AFE pin reports, the power report and the hand-off Liberty views)
  read the kit's standard-cell Liberty, a later revision than the flow's
  platform copy that placement, repair and the sign-off timing read. Its pin
  capacitances are ranges, so launch paths took the larger and capture paths
  the smaller value: on ``route_10`` the same path and the same SPEF gave
  -0.107 ns in the session and +0.051 ns in the sign-off. Reading the
  constraints before the parasitics changed nothing (-0.1066 ns both ways);
  with the platform's Liberty the session gives +0.0514 ns, as the sign-off.

Results
-------

Placement fills 55.3% of the core (``scripts/check_floorplan.py``: PASS,
window 47 to 60%). Global routing ended with no overflow, detailed routing
with no violation. The repair after routing::

   Routed, extracted: setup WNS -0.066 ns, TNS -0.07 ns; hold WNS 0.053 ns
   Global routing, estimated: setup WNS -0.230 ns, TNS -0.51 ns; hold WNS 0.077 ns
   Repaired, estimated: setup WNS -0.025 ns, TNS -0.02 ns; hold WNS 0.077 ns
   After the ECO, extracted: setup WNS 0.125 ns, TNS 0.00 ns; hold WNS 0.054 ns

``signoff run`` ended ``SIGNOFF FAIL``::

   PASS  lock, design, size, structure, bench, antenna, placement, crossings,
         equiv, coverage, parasitics, grid, slack, corners, macros,
         constrained, exceptions, sdc, mutants, rtl, lvs, drc, goals
   OPEN  power, ir, gatesim (11 of 12), routing (5 of 6)
   FAIL  electrical  19 of 20: nothing fails under the pending row
                     shdsl_ec_chip:electrical:*: remove the row
   FAIL  clocks      11 of 13: slew/func/typ_1p20V_25C and
                     slew/scan_shift/typ_1p20V_25C: 234.31 ps (at most 150),
                     u_core.u_host_rx.u_in_fifo.storage[4][0]$_DFFE_PP_/CLK;
                     3 of 6159 pins over
   figures: setup_slack_ns=0.12505 hold_slack_ns=0.053803
            core_area_um2=3.6041e+06 die_area_um2=6.76e+06

DRC passes whole, the density windows included. The slew pins that were
over on ``route_10`` are gone, so the electrical row was stale.

The three clock pins over the slew limit hang on one host_clk net,
``clknet_5_29__leaf_host_clk_core``: its driver stands at (630, 1737) um and
the tree completion (``flow/cts.tcl``) had moved its far loads behind a
buffer at their centre, (1832, 1684) um, 1,200 um away. The driver's own
loads share that wire: 0.22 pF of wire capacitance, 234 ps at the driver's
two leaf buffers and one flop, 211 ps at the far buffer's input (the
project's session at the typical corner on the final SPEF). The host_clk
tree spans the host input FIFO at the west edge and the output stream
registers at the east, and four of its level-5 nets carry far buffers 1,200
to 1,600 um from their drivers. Fix in ``route_12``: a split branch longer
than 900 um gets repeaters every 600 um at most.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``
     - PASS at every corner: core_clk skew 0.453, 0.325 and 0.243 ns, insertion 2.378, 1.593 and 1.107 ns (slow, typical, fast); 67.2% of the core after routing
   * - ``scripts/afe_pin_report.tcl``
     - PASS, 94 of 94 checks at each corner
   * - ``scripts/power_report.tcl`` (stand-in)
     - PASS: 197.7 mW at typical with 0.2 activity, IR drop 1.19% and 1.17%
   * - ``tests/fourstate/run.sh`` on the final netlist
     - PASS
   * - ``tests/scan/run.sh`` on the final netlist
     - PASS, four chains of 1,539 and 1,540 flops, no mismatch
   * - ``scripts/check_floorplan.py`` on the placed database
     - PASS, 55.3% of the core
   * - ``scripts/check_afe_em.py``
     - PASS, worst element 51.8% of its limit (TopMetal1)

Synthesis logs one abort of ABC9 (return code 134) while it maps the top
module in the operator selection of the wrapped-operator flow, as every
earlier synthesis did; Yosys goes on, and the sign-off's ``equiv``, ``rtl``
and ``bench`` groups pass on the result.
