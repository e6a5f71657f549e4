route_22: release 1.4, the AFE supply stacks clear of the pads' Via2 row
=========================================================================

The run was a ``make signoff FLOW_BUILD=build/flow_route22 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_route22"`` of commit ``6acfb57``
in a fresh worktree with an empty build folder, on eight threads, from
synthesis through the flow, the routed repair, the last repair, the
finishing stages, the views, the sign-off and every project check of that
commit, with nothing taken on from another build. ``6acfb57`` differs from
route_21's ``a300899`` in ``flow/afe_supply.tcl`` alone: each AFE supply
stack's Via2 array starts 0.3 um above its analog pad's core-side edge, where
it started 0.05 um above it.

The pad edge check (``scripts/pad_edge_drc.py``) came in the next commit,
``ac86ad8``, which changes no flow stage. It ran on route_22's final GDS from
a fresh checkout of ``ac86ad8``, and ``signoff run --release`` ran on route_22's
build from the same checkout.

Release 1.3's stacks
----------------------

The analog pad's layout holds a row of Via2 cuts 0.05 um inside its
core-side edge, which its LEF does not show. Up to release 1.3 the stacks'
Via2 arrays began 0.05 um above that edge, so their first row of cuts stood
0.10 um from the pad's: the kit's V2.b asks 0.22 um, and V2.b1 0.29 um in an
array of more than three rows and columns. The sign-off command reads no cut
inside a pad, so its DRC passed. The pad edge check, run on the floorplan of
``aa4738c`` (release 1.3's flow) streamed to GDS, shows it::

   judged: 1604
     V2.b: 684 at (1565.142, 320.053); (1553.642, 320.053); (1555.182, 320.053); (1550.767, 320.053); (1556.517, 320.053) and 679 more um
     V2.b1: 920 at (1678.892, 319.972); (1556.408, 319.957); (1672.698, 319.972); (1569.892, 319.957); (1557.072, 319.957) and 915 more um
   PAD EDGE DRC FAILED: 1604 markers along the pad ring's inner edge

On the floorplan of the mended flow it judged 0 markers, as on the placed
chip that ``make ci`` checks. Each stack has one row of Via2 cuts fewer
(``AVDD12`` 156 cuts a stack where it had 208); the AFE supply
electromigration check puts the worst Via2 cut at 2.6% of its limit.

Results
-------

``signoff run`` in ``make signoff-checks``::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         equiv, coverage, parasitics, electrical, slack, corners, grid,
         constrained, clocks, exceptions, sdc, macros, power, routing,
         gatesim, mutants, ir, rtl, lvs, drc, goals
   figures: bench_symbol_cycles=91 bench_loop_cycles=10 synth_cells=34792
         die_area_um2=6.76e+06 core_area_um2=3.6041e+06 cell_area_um2=9.0394e+05
         wire_length_um=2.6866e+06 power_mw=275.71 period_ns=7.518
         setup_slack_ns=0.40066 hold_slack_ns=0.075153 timed_endpoints=28888
   SIGNOFF PASS shdsl_ec_chip: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

The DRC ran the kit's main and extra rules and density (863 rules, 0 markers
counted; 1,003 markers of the recommended rule Pad.fR where bond pads meet
their I/O cells inside black boxes are not counted) in 47 min. Mutants: 30 of
30 and 19 of 20 (the survivor is the pass sequencer's write-back-done flag
stuck at 1). Coverage: 99.756% of lines and 99.481% of branches. Every
project check of ``6acfb57`` passed after it: the clock report and the AFE
pin report at each corner, the power report, four-state and scan shift on
the final netlist, the floorplan and routed layer check, the AFE supply
electromigration check and the view check (126 of 126). ``--record`` wrote
``runs/signoff.csv`` unchanged.

The routed repair, the scan shift repair and the last repair logged route_21's
figures and the same five buffers, and routed the same 31 nets again::

   Routed, extracted: setup WNS -0.126 ns, TNS -0.13 ns; hold WNS 0.075 ns
   ECO last: u_core.u_history.window[53]$_DFF_P_/D, slack -0.126 ns, 2 drivers over 0.80 ns of slew
   ECO route: 31 changed nets routed again, and 0 unlisted nets that had no wire, 0 violations
   ECO route: 0 of the 51223 other wires changed
   ECO last, extracted: setup WNS 0.401 ns, TNS 0.00 ns; hold WNS 0.075 ns

Every figure of route_21 holds for route_22: setup +0.401 ns at slow, hold
+0.075 ns at fast, ``core_clk`` insertion 2.906 / 1.955 / 1.398 ns and skew
0.550 / 0.408 / 0.318 ns, ``host_clk`` skew 0.260 / 0.188 / 0.142 ns,
clock-pin slew 137 / 109 / 90 ps, host output setup 2.624 ns, AFE pins 94 of
94 at each corner with the margins of the integration notes, 275.7 mW,
IR drop 1.10% ``VDD`` and 0.91% ``VSS``, the project's power report 198.2 mW
with 1.21% and 1.18%, AFE supply EM 53.1% of the limit (a TopVia1 cut of
``AVDD12``), utilization 55.5% placed. The views' manifest
(``route_22_manifest.tsv``) against route_21's: the netlists, the LEF, both
SDC files and the AFE views have the same checksums; the Liberty files and
every SPEF have the same sizes, and their content was not compared, since
route_21's files were not at hand; the GDS is 9,984 bytes smaller and the
database 3,739 bytes smaller. The reports committed as ``route_20_*.rpt``
hold for route_22 as far as these figures go.

The pad edge check on the final GDS, from the checkout of ``ac86ad8``
(``route_22_pad_edge_drc.txt``): four bands along the pad ring's inner edge,
the main deck and extra rules on each, 0 markers judged and 707 within 2 um of
a band's cut edge, listed (clipped shapes: the corner cells' acute angles,
wires, fill and vias cut at the band edge); the four bands ran side by side in
2 min 31 s. On the placed chip the same check lists 501 such markers.

``make signoff-checks`` of ``a48dbab`` (the first commit to carry this
record) on route_22's build, from a fresh checkout, with the sign-off's
output in a folder of its own: ``SIGNOFF PASS`` with 30 groups (``record``
among them, against ``runs/signoff.csv``), and every project check passing,
the pad edge check of the final GDS included (0 markers judged, the same 707
listed) and the view check 126 of 126; 55 min on eight threads, beside
``make ci`` of ``a48dbab`` for its first 28 minutes.

Run time, from the log and the files of the build, on eight threads:
synthesis to the first detailed route 39 min, the routed repair 23 min, the
last repair and the finishing stages 17 min, the views 2 min, the sign-off
47 min and the project checks 7 min: 2 h 14 min in all. Beside it on the
same machine ran, in its first minute, a run of ``aa4738c`` that was then
stopped at global routing; from its 2nd to its 17th minute the pad edge
trials and a placement on four threads; and from its 21st to its 47th minute
``make ci`` of ``ac86ad8`` on eight threads.

Release
-------

``signoff run signoff/shdsl_ec_chip.toml -D flow=<route_22's build> --release
-j 8`` from a fresh checkout of ``ac86ad8``::

   PASS  lock, design, size, bench, structure, placement, antenna, crossings,
         coverage, equiv, parasitics, electrical, slack, corners, clocks,
         constrained, exceptions, sdc, grid, macros, gatesim, routing, power,
         ir, mutants, rtl, drc, lvs, goals, record
   SIGNOFF PASS shdsl_ec_chip: 30 passed; not applicable: frozen, rebuilt,
         levels, faults

``record`` passed 17 of 17 items, in 16 min on eight threads. As at every
release of over 10,000 cells the DRC left out the kit's extra rules; the plain
sign-off above ran them. Release 1.4 is cut from this run: the views of
``route_22_manifest.tsv`` (commit ``6acfb57``), with the sources and checks
of ``ac86ad8``.
