route_20: release 1.2, with the last repair on the routed layout
================================================================

The layout of release 1.2's sources with the floorplan fix of route_19 (lane
logic kept out of the strip between each south bank and its AFE). The run
was a ``make signoff FLOW_BUILD=build/flow_r20 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r20"`` of commit ``eb4b1eb`` in a
fresh worktree with an empty build folder, on eight threads, from synthesis
to the sign-off. Its sign-off failed on one setup path and on seven pins over
their slew or capacitance limits. The repair stage for those
(``flow/eco_last_find.tcl``, ``flow/eco_last.tcl``) was then added to ``make
eco`` (commit ``c879da6``), the worktree moved to it, and ``make views`` and
``make signoff-checks`` ran on in the same build: the new stage, the
finishing stages, the views and the sign-off. That sign-off found a short
left by the new stage, which commit ``bec40a6`` mends; the stage ran again
from the database before it, with the worktree at ``bec40a6``, followed by
the finishing stages, the views and the whole sign-off. ``bec40a6`` differs
from ``eb4b1eb`` only in the ``eco`` target of the ``Makefile`` and the two
new scripts, which no earlier stage reads, so every file that the run read is
that of ``bec40a6``, but the run was not started from one commit.

Placement
---------

The blockages of ``flow/macros.tcl`` kept lane logic out from under both
south banks (windows 676.2 to 880.5 um under bank 3 and 1712.5 to 1916.8 um
under bank 7, over the AFEs' digital pins). Of the named cells of each lane
after placement, none of lane 7's stands below bank 7 (route_19: lane 7's
multiplier and product registers). Global routing had no overflow, and the
antenna repair (diodes alone) ended with 0 violations after three rounds
(221, 16 and 2 diodes).

Lane 4 across its bank
~~~~~~~~~~~~~~~~~~~~~~

The global routes' estimate before the repair read setup -4.467 ns at
``u_core.g_lane[4].u_lane.product_high[15]``, which the repair at global
route took to -0.045 ns. The path was read again on the clock tree's
database: with the placement estimate it has +0.166 ns, and with the global
routes -12.1 ns before any repair, every net along it five times heavier
(0.041 to 0.197 pF at the launch flop, 0.035 to 0.185 pF at an o21ai_1). Its
cells alternate between the channel below bank 4 (y about 1735 to 1750 um)
and the strip between bank 4's top (1902 um) and history SRAM 1 (1962 um),
so each net goes round the bank's 700 um. 50 of lane 4's named cells stand
above the bank. The repairs bought the detour back with buffers, and after
the detailed route the path had +0.49 ns, but the strip above the north banks
is open to lane logic as the south strips were in route_19. That is left as
it is in this release; the floorplan check and every timing figure below
pass with it.

Repair after routing
--------------------

The routed repair (ECO logs)::

   Routed, extracted: setup WNS -0.472 ns, TNS -0.51 ns; hold WNS -0.022 ns
   Sized on the extracted wires: setup WNS 0.153 ns, TNS 0.00 ns; hold WNS -0.022 ns
   Global routing, estimated: setup WNS -1.427 ns, TNS -18.95 ns; hold WNS -0.001 ns
   Repaired, estimated: setup WNS -0.198 ns, TNS -0.50 ns; hold WNS 0.051 ns
   Scan shift, estimated: hold WNS 0.018 ns, setup WNS 14.735 ns
   Scan shift, repaired: hold WNS 0.086 ns, setup WNS 14.735 ns
   After the ECO, scan shift, extracted: hold WNS 0.075 ns, setup WNS 15.277 ns

The first sign-off, on that database, failed two groups::

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _26205_/A 2.71 ns (at most 2.507), ...
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout22995/X 346.7 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.12637 ns (at least 0),
              u_core.u_sequencer.window_first$_DFF_P_/Q to u_core.u_history.window[53]$_DFF_P_/D;
              1 of 13081 endpoints miss, by 0.1264 ns in all

(the same slew and capacitance items failed in scan shift, and at typical for
the capacitance). Lock, design, bench, coverage, mutants, equiv, lvs and
every other group that had run by then passed; the run was stopped in
``drc`` once the repair below was written. The setup path ran through an
``sg13g2_a22oi_1`` at (1417.9, 1946.7) um, below history SRAM 1, driving
0.179 pF (2.30 ns slew) to an ``sg13g2_nand3_1`` at (1417.4, 2041.2) um
above it: the wire goes round the SRAM (x 907.7 to 1692.2 um). The slew
misses were the five loads of one ``sg13g2_nand2_1`` net beside the SRAM's
west end, and the capacitance miss an ``sg13g2_buf_1`` fanout buffer with
eight loads in two groups 600 um apart. The sizing on the extracted wires had
mended the setup path (+0.153 ns), and the reroute after it brought it back,
where the repair on the global routes' estimate did not see it. The library
has one size of a22oi and nand3, so sizing cannot mend such a stage.

The last repair (``make eco``, after the scan shift repair) times the routed
layout on its own extraction, as the sign-off does, and buffers, with every
other cell locked, each output slower than 0.8 ns on the worst path to any
endpoint under 0.1 ns of setup slack, and the driver of each net over its
slew or capacitance limit; a net over its capacitance limit has its loads
split into groups with a buffer each. Only the changed nets are routed again,
and every other wire keeps its shapes. A trial on a copy of the database, on
four threads, gave the same buffers and figures as the run (``5_6_eco_last_find``
and ``5_7_eco_last`` logs, eight threads, 10 min):

.. code-block:: text

   Routed, extracted: setup WNS -0.126 ns, TNS -0.13 ns; hold WNS 0.075 ns
   ECO last: 1 endpoints under 0.1 ns of setup slack
   ECO last: u_core.u_history.window[53]$_DFF_P_/D, slack -0.126 ns, 2 drivers over 0.80 ns of slew
   ECO last: 4 drivers to buffer, listed in $RESULTS_DIR/eco_last_drivers.tsv
   ECO last: 51659 cells locked, 114745 fillers taken out
   ECO last: eco_last_buf_0 after _40304_/Y takes 1 loads of _22096_
   ECO last: eco_last_buf_1 after _40318_/Y takes 1 loads of _22110_
   ECO last: eco_last_buf_2 after _40193_/Y takes 5 loads of _21985_
   ECO last: eco_last_buf_3 after fanout22995/X takes 4 loads of net22994
   ECO last: eco_last_buf_4 after fanout22995/X takes 4 loads of net22994
   ECO last: eco_last_buf_0 placed at (1420.80, 1946.70)
   ECO last: eco_last_buf_1 placed at (1417.92, 2037.42)
   ECO last: eco_last_buf_2 placed at (703.68, 1965.60)
   ECO last: eco_last_buf_3 placed at (1791.36, 1530.90)
   ECO last: eco_last_buf_4 placed at (2110.08, 1576.26)
   ECO route: 9 changed nets
   ECO route: 51245 other wires locked
   ECO route: 9 changed nets routed again, and 0 unlisted nets that had no wire, 0 violations
   ECO route: 0 of the 51245 other wires changed
   ECO last, extracted: setup WNS 0.401 ns, TNS 0.00 ns; hold WNS 0.075 ns
   ECO last: done in 590 s

The first result of the stage (commit ``c879da6``) passed ``electrical``
and ``slack`` at sign-off, and failed ``routing``::

   FAIL  routing      2 of 4 items passed
         fail rules/Short/Metal2: 2 in .../routing/violations.txt: _22096_ and _22101_ at 1423.680 1948.777 um, ...
         fail shorts: 1 shorts: _22096_ to _22101_ on Metal2 at 1423.680 1948.800 um

``_22096_`` is the net from the a22oi_1 to its new buffer, and ``_22101_``
an unchanged net whose Metal2 wire ran over the fillers where the buffer went.
The router kept that wire fixed and reported no violation. The stage now
routes again every net whose wire on Metal1 to Metal3, or any via, crosses a
buffer or the two sites beside it, as the DC offset read ECO of release 1.1
did (commit ``bec40a6``). It ran again from the database before it:

.. code-block:: text

   Routed, extracted: setup WNS -0.126 ns, TNS -0.13 ns; hold WNS 0.075 ns
   ECO last: 1 endpoints under 0.1 ns of setup slack
   ECO last: u_core.u_history.window[53]$_DFF_P_/D, slack -0.126 ns, 2 drivers over 0.80 ns of slew
   ECO last: 4 drivers to buffer, listed in $RESULTS_DIR/eco_last_drivers.tsv
   ECO last: 51659 cells locked, 114745 fillers taken out
   ECO last: eco_last_buf_0 after _40304_/Y takes 1 loads of _22096_
   ECO last: eco_last_buf_1 after _40318_/Y takes 1 loads of _22110_
   ECO last: eco_last_buf_2 after _40193_/Y takes 5 loads of _21985_
   ECO last: eco_last_buf_3 after fanout22995/X takes 4 loads of net22994
   ECO last: eco_last_buf_4 after fanout22995/X takes 4 loads of net22994
   ECO last: eco_last_buf_0 placed at (1420.80, 1946.70)
   ECO last: eco_last_buf_1 placed at (1417.92, 2037.42)
   ECO last: eco_last_buf_2 placed at (703.68, 1965.60)
   ECO last: eco_last_buf_3 placed at (1791.36, 1530.90)
   ECO last: eco_last_buf_4 placed at (2110.08, 1576.26)
   ECO last: 22 more nets have wires across the buffers: _09000_ _20528_ _21960_ _21983_ _22101_ _22242_ ... (22 names)
   ECO route: 31 changed nets
   ECO route: 51223 other wires locked
   ECO route: 31 changed nets routed again, and 0 unlisted nets that had no wire, 0 violations
   ECO route: 0 of the 51223 other wires changed
   ECO last, extracted: setup WNS 0.401 ns, TNS 0.00 ns; hold WNS 0.075 ns
   ECO last: done in 493 s

Results
-------

Global routing had no overflow, and every detailed route ended with no
violation. ``signoff run`` in ``make signoff-checks``::

   PASS  lock, design, size, structure, bench, antenna, placement, crossings,
         parasitics, equiv, electrical, corners, slack, coverage, grid,
         exceptions, clocks, constrained, sdc, macros, routing, power,
         gatesim, ir, mutants, rtl, lvs, drc, goals
   figures: bench_symbol_cycles=91 bench_loop_cycles=10 synth_cells=34792
         die_area_um2=6.76e+06 core_area_um2=3.6041e+06 cell_area_um2=9.0394e+05
         wire_length_um=2.6866e+06 power_mw=275.71 period_ns=7.518
         setup_slack_ns=0.40066 hold_slack_ns=0.075153 timed_endpoints=28888
         exceptions=16 excepted_endpoints=139 max_delays_ns=27.518
   SIGNOFF PASS shdsl_ec_chip: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

``record`` is not applicable there because ``--record`` writes the figures
(``runs/signoff.csv`` holds them from commit ``8e8a630``). The DRC ran the
kit's main and extra rules (863 rules and density, 0 markers counted; 1,003
markers where bond pads meet their I/O cells inside black boxes are not
counted), in 60 min. Every project check passed after it:

============================================  =====================================================
Check                                         route_20
============================================  =====================================================
Setup, worst (signoff ``slack``)              +0.401 ns at slow, ``_25137_/Q`` to
                                              ``u_core.u_history.window[46]``
Hold, worst                                   +0.075 ns at fast, functional and scan shift; ends
                                              at bank 0's ``B_DIN[3]``, so it rests on the -55 C
                                              fast SRAM view
Slew, capacitance, fanout                     0 pins over at every corner and mode
Host output setup at slow                     2.624 ns
core_clk skew, slow / typ / fast              0.550 / 0.408 / 0.318 ns
core_clk insertion, slow / typ / fast         2.906 / 1.955 / 1.398 ns
host_clk skew, slow / typ / fast              0.260 / 0.188 / 0.142 ns
Clock-pin slew, slow / typ / fast             137 / 109 / 90 ps (signoff ``clocks``: 108.5 ps at typ)
SRAM clock pins against their flops           every pin within 0.1 ns; each SRAM pin from 0.001
                                              ns before to 0.031 ns after its flops' mean
Utilization                                   55.5% after placement, 67.4% after routing, macros
                                              included
AFE pins                                      94 of 94 at each corner
Power (signoff ``power``, workload)           275.7 mW, of which 149.8 mW charged to pads
Power (``scripts/power_report.tcl``, 0.2)     198.2 mW; drop 1.21% VDD, 1.18% VSS
IR drop (signoff ``ir``, workload)            1.10% VDD, 0.91% VSS
AFE supply EM                                 worst element 53.1% of its limit (a TopVia1 cut)
Mutants, coverage                             30 of 30 and 19 of 20; 99.76% lines, 99.48% branches
Four-state, scan shift, floorplan and         pass; 4 chains of 1,548 flops, every stage in
routed layers, view check                     order; 0 shapes above Metal5; 126 of 126 view checks
============================================  =====================================================

Against route_17 (release 1.0) setup has 0.338 ns more, hold 0.022 ns less,
and the ``core_clk`` tree 0.13 ns more insertion and 0.15 ns more skew at slow,
within the limits of 3.5 and 0.7 ns. Among the 22 nets that the last repair
routed again for crossing its buffers is a trunk net of the ``host_clk``
tree (``clknet_0_clock_group_host_clk_east_net``).

Reports: ``route_20_clock_<corner>.rpt``, ``route_20_afe_pins_<corner>.rpt``,
``route_20_power.rpt``, the views' manifest ``route_20_manifest.tsv`` and the
picture ``route_20_small.png``. The timing model reads up to 0.208 ns
optimistic at the host input ports at slow (view check, within its 0.25 ns
allowance), and the analog signal ports are labelled at the inner pad edge, as
before.

Run time, from the logs and files of the build, on eight threads:
synthesis to the first detailed route 48 min, the routed repair 29 min, the
last repair 10 min, the finishing stages and views 17 min, and the sign-off
with the project checks 64 min (of which ``drc`` took 60), so about 2 h 50 min
for a clean ``make signoff`` of the present commit, not counting the first
finishing and sign-off, which were stopped.

Release
-------

``signoff run signoff/shdsl_ec_chip.toml -D flow=<route_20's build> --release
-j 8`` from a fresh checkout of ``8e8a630``, the commit that records the
figures, while the project's CI ran beside it::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         coverage, equiv, parasitics, electrical, corners, slack, grid,
         exceptions, constrained, clocks, sdc, macros, power, routing,
         gatesim, ir, mutants, rtl, drc, lvs, goals, record
   SIGNOFF PASS shdsl_ec_chip: 30 passed; not applicable: frozen, rebuilt,
         levels, faults

``record`` passed 17 of 17 items against ``runs/signoff.csv``. As at every
release of over 10,000 cells the DRC left out the kit's extra rules; the plain
sign-off above ran them. The other notes are those of release 1.0: 1,003
bond pad markers inside black boxes not counted; LVS and DRC treat the AFE,
SRAMs and pad cells as black boxes; equivalence compares with ``scan_en`` and
``test_mode`` low, and one of 21,792 compare points rests on 20,000 random
cycles; one control mutant survives. Release 1.2 is cut from this run: the
views of ``route_20_manifest.tsv`` (commit ``bec40a6``), with the figures of
``8e8a630``.
