route_21: release 1.3, one clean build of one commit
=====================================================

The run was a ``make signoff FLOW_BUILD=build/flow_r21 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r21"`` of commit ``a300899`` in a
fresh worktree with an empty build folder, on eight threads, from synthesis
through the flow, the routed repair, the last repair, the finishing stages,
the views, the sign-off and every project check, with nothing taken on from
another build. ``a300899`` differs from route_20's ``bec40a6`` in the AFE
behavioural model (every setting of ``afe_channel_pkg`` declared at the value
that ``reset()`` gives it), the integration notes and the testbench notes;
no flow stage reads those files. For its first seven minutes the
sign-off's function groups of the same commit ran beside it on four threads.

The same layout as route_20
---------------------------

Every stage's database up to the first detailed route has the checksum of
route_20's but the global route's, whose log is route_20's line for line but
for times and paths. The routed repair, the scan shift repair and the last
repair logged the same figures and the same five buffers, and routed the
same 31 nets again::

   Routed, extracted: setup WNS -0.126 ns, TNS -0.13 ns; hold WNS 0.075 ns
   ECO last: u_core.u_history.window[53]$_DFF_P_/D, slack -0.126 ns, 2 drivers over 0.80 ns of slew
   ECO route: 31 changed nets routed again, and 0 unlisted nets that had no wire, 0 violations
   ECO route: 0 of the 51223 other wires changed
   ECO last, extracted: setup WNS 0.401 ns, TNS 0.00 ns; hold WNS 0.075 ns

The views of the two runs were compared file by file: the netlists, the
netlist with supply ports, the LEF, the Liberty models, both SDC files and the
AFE LEF, Liberty and model module are equal byte for byte, the databases are
equal in size (126,462,594 bytes), the GDS files are equal once the dates of
their library and structure records are set to zero, each SPEF differs only
in its ``*DATE`` line, and the AFE pin reports only in the paths of the build
folder. ``afe/afe_channel_pkg.sv`` is the one view whose content differs. The
project's clock reports and AFE pin reports at the three corners and its
power report are route_20's but for paths, and ``--record`` wrote
``runs/signoff.csv`` unchanged.

Results
-------

``signoff run`` in ``make signoff-checks``::

   PASS  lock, design, size, structure, bench, placement, crossings, equiv,
         parasitics, coverage, antenna, electrical, slack, corners,
         constrained, clocks, exceptions, sdc, grid, power, routing, macros,
         gatesim, ir, mutants, rtl, lvs, drc, goals
   figures: bench_symbol_cycles=91 bench_loop_cycles=10 synth_cells=34792
         die_area_um2=6.76e+06 core_area_um2=3.6041e+06 cell_area_um2=9.0394e+05
         wire_length_um=2.6866e+06 power_mw=275.71 period_ns=7.518
         setup_slack_ns=0.40066 hold_slack_ns=0.075153 timed_endpoints=28888
   SIGNOFF PASS shdsl_ec_chip: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

The DRC ran the kit's main and extra rules and density (0 markers counted;
1,003 markers where bond pads meet their I/O cells inside black boxes are not
counted) in 57 min. Mutants: 30 of 30 and 19 of 20 (the survivor is the
pass sequencer's write-back-done flag stuck at 1, as before). Coverage:
99.756% of lines and 99.481% of branches. Every project check passed after
it: the clock report and the AFE pin report at each corner, the power report,
four-state and scan shift on the final netlist, the floorplan and routed
layer check, the AFE supply electromigration check and the view check (126 of
126). ``tests/afe_model/run.sh --model`` on the ``afe/`` folder of the views
passed, 20 of 20 strobes at each AFE and 20 of 20 ``RESIDUAL`` packets, from
zeroed and from random variables.

Every figure of route_20's table (``route_20.rst``, Results) holds for
route_21: setup +0.401 ns at slow, hold +0.075 ns at fast, ``core_clk``
insertion 2.906 / 1.955 / 1.398 ns and skew 0.550 / 0.408 / 0.318 ns,
``host_clk`` skew 0.260 / 0.188 / 0.142 ns, clock-pin slew 137 / 109 / 90 ps,
host output setup 2.624 ns, AFE pins 94 of 94 at each corner, 275.7 mW
(149.8 mW charged to pads), IR drop 1.10% ``VDD`` and 0.91% ``VSS``, the
project's power report 198.2 mW with 1.21% and 1.18%, AFE supply EM 53.1% of
the limit, utilization 55.5% placed and 67.4% routed. The reports committed
as ``route_20_*.rpt`` are therefore route_21's too; the views' manifest is
``route_21_manifest.tsv``, and ``route_20_small.png`` is the picture of both.

Run time, from the log and the files of the build, on eight threads:
synthesis to the first detailed route 51 min, the routed repair 33 min, the
last repair 10 min, the finishing stages and views 19 min, the sign-off 57 min
and the project checks 8 min: 2 h 58 min in all.

Release
-------

``signoff run signoff/shdsl_ec_chip.toml -D flow=<route_21's build> --release
-j 8`` from a fresh checkout of ``d0f7601``, which adds the AFE model test to
``a300899`` and holds ``runs/signoff.csv`` as recorded at ``8e8a630``::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         equiv, coverage, parasitics, electrical, slack, corners, clocks,
         constrained, exceptions, sdc, grid, macros, routing, power, gatesim,
         ir, mutants, rtl, drc, lvs, goals, record
   SIGNOFF PASS shdsl_ec_chip: 30 passed; not applicable: frozen, rebuilt,
         levels, faults

``record`` passed 17 of 17 items, in 26 min on eight threads. As at every
release of over 10,000 cells the DRC left out the kit's extra rules; the plain
sign-off above ran them. The other notes are those of release 1.2. Release
1.3 is cut from this run: the views of ``route_21_manifest.tsv`` (commit
``a300899``).
