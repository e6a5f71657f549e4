route_16: fanout split of the tree, release candidate
=====================================================

A clean ``make signoff FLOW_BUILD=build/flow_r16 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r16"`` of commit ``8c11c12`` in a
fresh checkout with an empty build folder, from synthesis to the project's
checks, on eight threads, followed by ``signoff run
signoff/shdsl_ec_chip.toml -D flow=build/flow_r16 --release`` on the same
build. Synthesis, floorplan and placement came out as in ``route_15``.

Change against route_15
-----------------------

``flow/cts.tcl`` halves any tree net of more than eight loads by place. It
split the one net that ``route_15`` failed on, and the balance then took up
the extra stage::

   Split clknet_0_clock_region_host_clk_north_west_net by fanout: 2 buffers
   Balance host_clk round 2: latest region mean 2.462 ns, 1 regions early

The clock report judges every register and macro clock pin, and the view
check allows the model's missing input derate (both mended after
``route_15``).

Results
-------

Global routing had no overflow and both detailed routes no violation. The
repairs after routing::

   Routed, extracted: setup WNS -0.007 ns, TNS -0.01 ns; hold WNS 0.083 ns
   Global routing, estimated: setup WNS -0.153 ns, TNS -0.54 ns; hold WNS 0.105 ns
   Repaired, estimated: setup WNS 0.075 ns, TNS 0.00 ns; hold WNS 0.061 ns
   Scan shift, estimated: hold WNS 0.038 ns, setup WNS 15.719 ns
   Scan shift, repaired: hold WNS 0.083 ns, setup WNS 15.719 ns
   After the ECO, scan shift, extracted: hold WNS 0.079 ns, setup WNS 16.351 ns

``signoff run`` ended ``SIGNOFF FAIL`` on two groups::

   PASS  lock, design, size, structure, bench, antenna, placement,
         parasitics, equiv, corners, crossings, coverage, grid, clocks,
         constrained, exceptions, sdc, macros, gatesim, routing, power,
         mutants, ir, rtl, lvs, drc, goals
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
              u_core.g_lane[6].u_lane.u_bank.u_macro/A_REN 0.6593 ns (at most 0.5952),
              u_core.g_lane[6].u_lane.u_bank.u_macro/A_MEN 0.6593 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.073197 ns (at least 0),
              u_core.u_history.offset[0]$_DFFE_PP_/Q to u_core.u_history.window[33]$_DFF_P_/D;
              1 of 13013 endpoints miss, by 0.0732 ns in all
   figures: synth_cells=34664 die_area_um2=6.76e+06 power_mw=274.62
            setup_slack_ns=-0.073197 hold_slack_ns=0.079386
   SIGNOFF FAIL shdsl_ec_chip (not signed off): 27 passed; failed: slack, electrical

The clock-pin slew is 58.4 ps at the typical corner (0 of 6,159 pins over),
hold is +0.079 ns at fast in both modes, and IR drop is 1.08% on VDD and
0.91% on VSS. The whole ``make signoff`` took 2 h 27 min.

The fanout miss of ``route_15`` is gone and the clocks group passes again.
Two new misses came from the repair after routing, which judges the layout on
the global routes' estimate of its wires:

- Slew at the read enables of bank 6 (``A_REN`` and ``A_MEN`` of
  ``u_core.g_lane[6].u_lane.u_bank.u_macro``): 0.659 ns at the slow corner,
  against the SRAM pins' 0.595 ns. Both pins hang on one ``sg13g2_buf_2`` that
  placement added, 430 um away (0.15 pF of wire), which the repair did not
  resize.
- Setup at the slow corner: -0.073 ns on one endpoint,
  ``u_core.u_history.offset[0]`` to ``u_core.u_history.window[33]``. The
  offset fans out through a chain of five ``sg13g2_buf_1``, and the last gate,
  an ``sg13g2_nand2_1``, drives 0.211 pF to the window flop with a 1.95 ns
  slew (1.60 ns of delay). The repair's own estimate read +0.075 ns for the
  whole design; the extraction is 0.15 ns worse on this path. Before the
  repair the same layout read -0.007 ns extracted.

Both rows stand in ``signoff/pending``; ``signoff run --only
electrical,slack`` on this build reports them open. Each is a weak driver on
a long routed net, which the estimate sees as shorter than the extraction
does. The next change is a sizing pass on the extracted parasitics of the
routed layout, ahead of the reroute, where no new net lacks parasitics.

A first trial of that pass, outside the committed flow, ran on a copy of
this run's routed layout before its repair: ``repair_design`` and
``repair_timing -setup -sequence "sizeup,swap"`` on the extracted wires::

   Routed, extracted: setup WNS -0.007 ns, TNS -0.01 ns; hold WNS 0.083 ns
   Sized on the extracted wires: setup WNS 0.117 ns, TNS 0.00 ns; hold WNS 0.083 ns

The repair then stopped at pin access (``DRT-0073 No access point for
fanout24199/A``), because ``repair_design`` had added buffers that were not
legalized before the global route. A second trial with a
``detailed_placement`` after the pass stopped on ``DPL-0036``, because the
routed layout still held its filler cells at that point. The pass therefore
needs ``remove_fillers`` ahead of it and a ``detailed_placement`` after it;
whether the two misses clear was not seen.

Project checks
--------------

Every project check passed on this build: the clock report at every corner
(core_clk skew 0.361, 0.282 and 0.228 ns, insertion 2.746, 1.823 and 1.282 ns;
host_clk skew 0.149, 0.113 and 0.093 ns; clock pins at most 89, 58 and 40 ps;
SRAM clock pins within 0.1 ns of their flops; utilization 67.2%), the AFE pin
report (94 of 94 at every corner), ``scripts/power_report.tcl`` (197.0 mW at
0.2 activity, drop 1.20% and 1.17%), four-state, scan shift (4 chains, 6,158
flops, every stage in order), the floorplan check with the routed layers, the
AFE supply EM check and the view check (126 of 126). ``make signoff`` failed
only on the sign-off command's verdict.

Release
-------

``signoff run signoff/shdsl_ec_chip.toml -D flow=build/flow_r16 --release
-j 6 --out build/signoff_r16_release`` on the same build, in the same
checkout (so with the pending list and ``runs/signoff.csv`` of ``8c11c12``),
ended::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
              u_core.g_lane[6].u_lane.u_bank.u_macro/A_REN 0.6593 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.073197 ns (at least 0),
              u_core.u_history.offset[0]$_DFFE_PP_/Q to u_core.u_history.window[33]$_DFF_P_/D
   FAIL  record       14 of 16 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
         fail setup_slack_ns: -0.073197, recorded as 0.12505 (within 0.15)
   SIGNOFF FAIL shdsl_ec_chip (not signed off): 27 passed; failed: slack,
         electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other group passed, DRC and LVS among them. The record failure compares
the run with the figures that the commit carries, which ``route_11`` had
recorded (``route_15``'s were committed after ``8c11c12``). No ``tool:`` row
stands any more. Release 1.0 is therefore not cut: the design is not signed
off, and the two misses above have had one attempt each.
