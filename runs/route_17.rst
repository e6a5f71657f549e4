route_17: sizing on the extracted wires, signed off, release 1.0
=================================================================

A clean ``make signoff FLOW_BUILD=build/flow_r17 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r17"`` of commit ``f546ae9`` in a
fresh checkout with an empty build folder, from synthesis to the project's
checks, on eight threads. Once its views were written, ``signoff run
signoff/shdsl_ec_chip.toml -D flow=<that build> --release -j 6`` ran on the
same build from a second fresh checkout of the same commit, so that its
``record`` check compared the run with the figures that the commit carries
(``route_16``'s). The whole ``make signoff`` took 1 h 46 min.

Change against route_16
-----------------------

``flow/eco.tcl`` repairs slew and capacitance and sizes setup drivers
(``repair_design``, then ``repair_timing -setup -setup_margin 0.2 -sequence
"sizeup,swap"``) on the routed layout's own extraction, before the layout is
routed again. The fillers are removed first and the changed cells legalized
after. ``signoff/pending`` is empty.

Synthesis, floorplan, placement, the clock tree and the first detailed route
came out as in ``route_16``: the ECO log reads the same extracted figures
before the new pass.

Trial before the run
--------------------

The same ``flow/eco.tcl`` and ``flow/eco_shift.tcl`` ran first on a copy of
``route_16``'s routed layout before its repair, on eight threads, and
``signoff run --only slack,electrical`` judged the result::

   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the
              pending row ...: remove the row
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row ...: remove the row
   figures: period_ns=7.518 setup_slack_ns=0.063277 hold_slack_ns=0.096726

Both misses of ``route_16`` were cleared, so both rows were removed before
this run. The run's own ECO log and figures equal the trial's.

Results
-------

Global routing had no overflow and both detailed routes no violation. The
repairs after routing (ECO logs)::

   Routed, extracted: setup WNS -0.007 ns, TNS -0.01 ns; hold WNS 0.083 ns
   Sized on the extracted wires: setup WNS 0.117 ns, TNS 0.00 ns; hold WNS 0.083 ns
   Global routing, estimated: setup WNS -1.181 ns, TNS -7.18 ns; hold WNS 0.064 ns
   Repaired, estimated: setup WNS 0.059 ns, TNS 0.00 ns; hold WNS 0.064 ns
   Scan shift, estimated: hold WNS 0.059 ns, setup WNS 15.718 ns
   Scan shift, repaired: hold WNS 0.088 ns, setup WNS 15.718 ns
   After the ECO, scan shift, extracted: hold WNS 0.097 ns, setup WNS 16.338 ns

The sizing pass found 29 slew, 15 capacitance and 7 fanout violations on the
extracted wires, resized 3 cells and added 10 buffers, then upsized 5 setup
drivers and swapped the pins of 5. The estimate after the new global route
read -1.181 ns at ``u_core.g_lane[7].u_lane.product_high[13]``, an endpoint
that the repair took to +0.053 ns (the repair stops short of its 0.3 ns
margin there); ``route_16``'s estimate read -0.153 ns before its repair. The
extraction of the routed result reads +0.063 ns, 0.004 ns above the repair's
own final estimate of +0.059 ns.

``signoff run`` in ``make signoff``::

   PASS  lock, design, size, bench, structure, placement, antenna, crossings,
         equiv, coverage, parasitics, electrical, grid, slack, corners, clocks,
         constrained, sdc, exceptions, macros, gatesim, routing, power,
         mutants, ir, rtl, lvs, drc, goals
   figures: period_ns=7.518 setup_slack_ns=0.063277 hold_slack_ns=0.096726
   SIGNOFF PASS shdsl_ec_chip: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

``record`` is not applicable there because ``--record`` writes the figures
(``runs/signoff.csv`` now holds them). Every project check passed after it:

============================================  =====================================================
Check                                         route_17
============================================  =====================================================
Setup, worst (signoff ``slack``)              +0.063 ns at slow, lane 4 ``multiplicand[4]`` to
                                              ``product_low[20]`` (route_16: -0.073 ns)
Hold, worst                                   +0.097 ns at fast, functional; +0.097 ns scan shift
                                              (route_16: +0.079 ns); ends at
                                              ``u_core.u_history.u_ram0`` ``A_DIN[25]``, so
                                              it rests on the -55 C fast SRAM view
Slew, capacitance, fanout                     0 pins over at every corner and mode (route_16: 2
                                              SRAM pins at 0.659 ns)
Host output setup at slow                     3.381 ns
core_clk skew, slow / typ / fast              0.401 / 0.314 / 0.253 ns
core_clk insertion, slow / typ / fast         2.779 / 1.850 / 1.304 ns
host_clk skew, slow / typ / fast              0.141 / 0.106 / 0.086 ns
Clock-pin slew, slow / typ / fast             88 / 58 / 39 ps (signoff ``clocks``: 57.6 ps at typ)
SRAM clock pins against their flops           every pin within 0.1 ns; each SRAM pin 0.006 to
                                              0.036 ns later than its flops' mean
Utilization after routing                     67.2%, macros included
AFE pins                                      94 of 94 at each corner
Power (signoff ``power``, workload)           274.6 mW, of which 149.8 mW charged to pads
Power (``scripts/power_report.tcl``, 0.2)     197.0 mW; drop 1.20% VDD, 1.17% VSS
IR drop (signoff ``ir``, workload)            1.08% VDD, 0.91% VSS
AFE supply EM                                 worst element 51.8% of its limit
Four-state, scan shift, floorplan and         pass; 4 chains of 1539 to 1540 flops, every stage in
routed layers, view check                     order; 0 shapes above Metal5; 126 of 126 view checks
============================================  =====================================================

Reports: ``route_17_clock_<corner>.rpt``, ``route_17_afe_pins_<corner>.rpt``,
``route_17_power.rpt``, the views' manifest ``route_17_manifest.tsv`` and the
picture ``route_17_small.png``. The two known weaknesses of the views stand as
before: the timing model reads up to 0.213 ns optimistic at the host input
ports at slow (view check, within its 0.25 ns allowance), and the analog signal
ports are labelled at the inner pad edge.

Release
-------

``signoff run signoff/shdsl_ec_chip.toml -D flow=<route_17's build>
--release -j 6`` from a fresh checkout of ``f546ae9``::

   PASS  lock, design, size, structure, antenna, equiv, placement, bench,
         parasitics, electrical, slack, corners, crossings, grid, coverage,
         clocks, constrained, exceptions, sdc, routing, macros, power, ir,
         gatesim, rtl, mutants, lvs, drc, goals, record
   SIGNOFF PASS shdsl_ec_chip: 30 passed; not applicable: frozen, rebuilt,
         levels, faults

Its notes, as printed: the kit's extra DRC rules were not run, since the
design has over 10,000 cells; 1,003 markers where bond pads meet their I/O
cells inside black boxes were not counted; LVS and DRC treat the AFE, the
SRAMs and the pad cells as black boxes; equivalence compares with ``scan_en``
and ``test_mode`` low, and one of 21,690 compare points rests on 20,000
random cycles; one control mutant survives (the write-back-done flag, which
the verification document argues no run can observe). Release 1.0 is cut from
this run: commit ``f546ae9``, the views of its manifest.
