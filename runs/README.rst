Runs
====

Each row is a run of the implementation flow on the full design. The flow is
started with ``make place`` from the repository root, with four threads. Slack
is at the slow corner, with ideal clocks, from the flow's own report after
detailed placement. From cts_01 on, slack is at the slow corner with the
tree's own clocks, read by ``scripts/clock_report.tcl`` with the sign-off
constraints, and those runs used eight threads. From route_02 on, slack is
signoff's, on its own extraction of the routed layout (route_03 used six
threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth_01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 603,268
     - ``synth_01.rst``
   * - floorplan_01
     - floorplan (aborted)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``floorplan_01.rst``
   * - place_01
     - detailed placement
     - -6.72
     - -1239.3
     - not read
     - not routed
     - not routed
     - not read
     - ``place_01.rst``
   * - place_02
     - detailed placement
     - -4.84
     - -1164.1
     - -0.60
     - not routed
     - not routed
     - 664,682
     - ``place_02.rst``
   * - place_03
     - detailed placement
     - -4.18
     - -1315.6
     - -0.64
     - not routed
     - not routed
     - 666,634
     - ``place_03.rst``
   * - pdn_01
     - detailed placement
     - -5.82
     - -1492.9
     - -0.57
     - not routed
     - not run
     - 669,666
     - ``pdn_01.rst``
   * - scan_01
     - detailed placement
     - -5.82
     - -1492.9
     - -0.57
     - not routed
     - not routed
     - 669,666
     - ``scan_01.rst``
   * - place_04
     - placement and post-place repair
     - +0.006
     - 0.0
     - +0.001
     - not routed
     - not routed
     - 1,881,416 (cells and macros)
     - ``place_04.rst``
   * - synth_02
     - synthesis at 8 and 10 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,812 and 35,435 logic cells
     - ``synth_02.rst``
   * - cts_01
     - clock tree
     - -2.91
     - -899.5
     - 0.22
     - not routed
     - not routed
     - 722,407
     - ``cts_01.rst``
   * - route_01
     - detailed route, first layout
     - -6.75
     - -1428.9
     - -0.03
     - 0
     - 0 (router)
     - not read
     - ``route_01.rst``
   * - signoff_01
     - sign-off groups on route_01
     - -6.82
     - -1310 (920 endpoints)
     - -0.30 (scan_shift)
     - 0
     - 0 router markers; KLayout DRC not run
     - not read
     - ``signoff_01.rst``
   * - route_02
     - finished GDS, sign-off groups
     - -3.417
     - -387.9 (403 endpoints)
     - +0.016
     - 0
     - 0 router violations; KLayout DRC not finished
     - 768,510 (cells)
     - ``route_02.rst``
   * - route_03
     - finished GDS, flat database, calibrated estimates, sign-off timing
     - -1.830
     - -41.35 (80 endpoints)
     - -0.137
     - 0
     - 0 router violations; KLayout DRC not run
     - not read
     - ``route_03.rst``
   * - route_04
     - AFE analog wiring, repair after routing, new fill, sign-off groups
     - -1.121
     - -20.48 (39 endpoints)
     - -0.021
     - 0
     - 0 router violations; KLayout DRC in the sign-off run
     - 1,137,087 (cells, from the clock report)
     - ``route_04.rst``
   * - signoff_02
     - ``make signoff`` from clean, whole sign-off run
     - -1.121
     - -20.48 (39 endpoints)
     - -0.021
     - 0
     - KLayout DRC: M1Fil.h in 4 windows over the AFEs
     - 784,287 (signoff ``cell_area_um2``)
     - ``signoff_02.rst``
   * - route_05
     - new RTL (lane register copies, own multiplicand, two-step read gather), repair after routing; sign-off run stopped before timing
     - -0.670
     - -6.30 (23 endpoints)
     - met
     - 0
     - 0 router violations; KLayout DRC not reported
     - 1,171,885 (cells, from the clock report)
     - ``route_05.rst``
   * - route_06
     - history pointer reset, registered tick, product transport register, 20% slew margin; whole ``make signoff``
     - -1.109
     - -23.84 (61 endpoints)
     - met (+0.040)
     - 0
     - 0 router violations; KLayout DRC: M1Fil.h, M2Fil.h, M3Fil.h in windows holding an AFE
     - 1,193,865 (cells, from the clock report)
     - ``route_06.rst``
   * - route_07
     - split lane multiply, host read masked at each lane, halo rings; whole ``make signoff``
     - -0.353
     - -1.62 (12 endpoints)
     - -0.011 (fast, one endpoint)
     - 0
     - 0 router violations; KLayout DRC: M2.j (34.8%), M1Fil.h, M2Fil.h, M3Fil.h in windows holding an AFE
     - 1,233,495 (cells, from the clock report)
     - ``route_07.rst``
   * - route_08
     - wire capacitance fitted to the extraction, Metal5 kept 10% in global routing; ``make signoff`` from clean, taken on from the clock tree
     - -0.461
     - -2.32 (13 endpoints)
     - met (+0.068)
     - 0
     - 0 router violations; KLayout DRC: M1Fil.h, M2Fil.h in windows holding an AFE
     - 1,253,650 (cells, from the clock report)
     - ``route_08.rst``
   * - route_09
     - repair after routing on fresh global routes, from the routed database of route_08
     - -0.169
     - -0.17 (1 endpoint)
     - met (+0.068)
     - 0
     - 0 router violations; KLayout DRC: M1Fil.h, M2Fil.h in windows holding an AFE
     - 1,254,401 (cells, from the clock report)
     - ``route_09.rst``
   * - route_10
     - repair margin 0.3 ns, from the routed database of route_08; ``SIGNOFF OPEN``
     - +0.051
     - 0
     - met (+0.059)
     - 0
     - 0 router violations; KLayout DRC: M1Fil.h, M2Fil.h in windows holding an AFE
     - 1,254,484 (cells, from the clock report)
     - ``route_10.rst``
   * - route_11
     - core 1,900 um and die 2,600 um from the present synthesis, fill 0.42 um apart; clean ``make signoff``; ``SIGNOFF FAIL`` (clock-pin slew on one host_clk net, a stale pending row)
     - +0.125
     - 0
     - met (+0.054)
     - 0
     - 0 router violations; KLayout DRC clean
     - 1,249,985 (cells, from the clock report)
     - ``route_11.rst``
   * - route_12
     - repeaters on split tree branches over 900 um; clean ``make signoff``; ``SIGNOFF FAIL`` on clock-pin slew alone (3 pins, listed since)
     - +0.122
     - 0
     - met (+0.040)
     - 0
     - 0 router violations; KLayout DRC clean
     - 1,250,924 (cells, from the clock report)
     - ``route_12.rst``
   * - route_13
     - trial, from the placed database of route_12: far tree loads grouped by place, host_clk reach 300 um (not kept)
     - +0.131
     - 0
     - -0.026 (scan-shift, fast)
     - 0
     - 0 router violations; KLayout DRC clean
     - not read
     - ``route_13.rst``
   * - route_14
     - trial, as route_13 and loads across a macro counted as far; clock-pin slew met, scan shift simulation fails (not kept)
     - +0.249
     - 0
     - -0.022 (scan-shift, fast)
     - 0
     - 0 router violations; KLayout DRC clean
     - not read
     - ``route_14`` in ``route_13.rst``
   * - cts_02 to cts_05
     - trials of the tree step on route_12's placement, judged at global route: clock regions, with and without balance, and the fanout split
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - not read
     - "Tree trials" in ``route_15.rst``
   * - route_15
     - clean ``make signoff`` of ``2e7a997``: clock tree by region, scan shift hold repair; SIGNOFF FAIL on one clock net's fanout (16, at most 8)
     - +0.125
     - 0
     - +0.084
     - 0
     - 0 router violations; signoff ``drc`` passes
     - 1,248,555 (cells, from the clock report)
     - ``route_15.rst``
   * - route_16
     - clean ``make signoff`` of ``8c11c12``: fanout split of the tree; SIGNOFF FAIL on two pins' slew at bank 6 and one history window path; ``--release`` FAIL on the same and on the record
     - -0.073
     - -0.073
     - +0.079
     - 0
     - 0 router violations; signoff ``drc`` passes
     - 1,248,909 (cells, from the clock report)
     - ``route_16.rst``
   * - route_17
     - clean ``make signoff`` of ``f546ae9``: slew, capacitance and setup sizing on the extracted wires before the reroute; SIGNOFF PASS, every project check passes; ``--release`` SIGNOFF PASS; release 1.0
     - +0.063
     - 0
     - +0.097
     - 0
     - 0 router violations; signoff ``drc`` passes
     - 1,248,647 (cells, from the clock report)
     - ``route_17.rst``
   * - route_18
     - clean ``make signoff`` (files of ``e69a73e``): release 1.0 rebuilt, the same layout as route_17, SIGNOFF PASS and ``--release`` SIGNOFF PASS; release 1.1 as an ECO on it (86 cells, 63 diodes, 472 nets routed again, no cell moved), SIGNOFF PASS; every project check passes on both
     - +0.063 (both)
     - 0
     - +0.097 (both)
     - 0
     - 0 router violations; signoff ``drc`` passes on both
     - 899,151 (release 1.1, signoff ``cell_area_um2``)
     - ``route_18.rst``
   * - route_19
     - clean ``make signoff`` of ``dd4593d`` (release 1.2 sources), global routing taken on at ``b768127`` after an abort in the antenna repair (GRT-0183); lane 7's multiplier under bank 7; not signed off
     - -0.503 (ECO log, extracted after sizing)
     - -0.99
     - +0.071
     - 0
     - not read
     - not read
     - ``route_19.rst``
   * - route_20
     - clean ``make signoff`` of ``eb4b1eb`` (strip under the south banks blocked); first sign-off FAIL on one setup path and seven slew and capacitance pins; taken on at ``c879da6`` with the last repair on the extraction, whose Metal2 short failed ``routing``, and at ``bec40a6`` with the nets across its buffers routed again (5 buffers, 31 nets); SIGNOFF PASS, every project check passes; ``--release`` SIGNOFF PASS; release 1.2
     - +0.401
     - 0
     - +0.075
     - 0
     - 0 router violations; signoff ``drc`` passes with the extra rules
     - 903,945 (signoff ``cell_area_um2``)
     - ``route_20.rst``
   * - route_21
     - clean ``make signoff`` of ``a300899`` (release 1.2's flow, AFE model mended), from one commit with nothing taken on: the same layout as route_20 (GDS equal but for dates); SIGNOFF PASS, every project check passes; ``--release`` SIGNOFF PASS; release 1.3
     - +0.401
     - 0
     - +0.075
     - 0
     - 0 router violations; signoff ``drc`` passes with the extra rules
     - 903,945 (signoff ``cell_area_um2``)
     - ``route_21.rst``
   * - route_22
     - clean ``make signoff`` of ``6acfb57`` (release 1.3's flow with each AFE supply stack's Via2 array 0.3 um above its pad's edge), from one commit with nothing taken on: the netlists, LEF and SDC of route_21; SIGNOFF PASS, every project check passes; the pad edge check of ``ac86ad8`` passes (0 markers judged); ``--release`` SIGNOFF PASS; release 1.4
     - +0.401
     - 0
     - +0.075
     - 0
     - 0 router violations; signoff ``drc`` passes with the extra rules; the kit's main deck and extra rules along the pad ring's inner edge: 0 markers judged
     - 903,945 (signoff ``cell_area_um2``)
     - ``route_22.rst``
