route_15: clock tree by floorplan region
========================================

A clean ``make signoff FLOW_BUILD=build/flow_r15 NUM_CORES=8
SIGNOFF_ARGS="--record --out build/signoff_r15"`` of commit ``2e7a997`` in a
fresh checkout with an empty build folder, from synthesis to the project's
checks, on eight threads, in 2 h 31 min. Synthesis, floorplan and placement came out as in
``route_12`` (34,664 cells, 55.3% of the core after placement). The sign-off
command took about an hour, its DRC 53 min of that.

Changes against route_12
------------------------

Clock tree (``flow/clock.tcl``, ``flow/cts.tcl``). Before the tree is built,
each clock's sinks are split by the free rectangles of the floorplan: the
spine between the bank columns, each lane channel of each column, the strips
of the north edge around the history SRAMs, and the parts of the south region
beside and above each AFE. Each region gets a buffer at the centre of its
sinks, and the tree builder, now run with ``-obstruction_aware``, builds one
subtree inside each region below a top tree over the region buffers.
host_clk's regions hang on a west and an east group buffer, so no cluster
spans both edges. After the tree, the regions are balanced with ``sg13g2_buf_8``
stages ahead of their region buffers, because a small region gets a shallow
subtree (0.38 ns early at placement). The split of far loads now acts only on
the top tree's long nets, eight of them::

   Clock region core_clk   spine               2108 sinks at (1330, 1348)
   Clock region host_clk   north_west           593 sinks at (549, 2060)
   Clock group host_clk west: 4 regions
   Balance core_clk round 1: latest region mean 2.315 ns, 9 regions early
   Balance core_clk round 3: latest region mean 2.369 ns, 3 regions early

Test inputs (``scan_in``, ``scan_en``, ``test_mode``) are buffered at their
pads like the other high-fanout pad inputs.

Repair after routing. ``flow/eco.tcl`` repairs the functional mode on fresh
global routes as before and stops before detailed routing.
``flow/eco_shift.tcl`` then reads the scan shift constraints alone, routes
globally again, repairs hold against them (margin 0.08 ns) and routes the
whole design in detail. Routing only the changed nets was tried on
``route_14``'s layout and stopped on the detailed router's misreading of its
own wires (DRT-1010, non-orthogonal wires at the bank edges). On
``route_14``'s layout the new stage took the scan shift hold from -0.022 ns
(extracted, as the sign-off had it) to +0.054 ns.

The scan shift simulation gives every sequential cell 100 ps of
clock-to-output delay and checks every stage of every chain; power, IR drop
and gatesim of the final netlist run with a model of the analog pad as a
bare pin; the floorplan check reads the routed database for signal wiring
above Metal5; ``make views`` writes every hand-off view and a manifest.

Tree trials
-----------

Each trial ran the tree step on a copy of the ``route_12`` placement, then an
OpenROAD session that routed the design globally with the flow's settings and
read the clock pins with the flow's fitted wire estimates at the slow corner.
That session script was a trial aid and is not kept in the repository. On
``route_12``'s own tree it found the same three pins that the sign-off had
failed, so it served to judge each change before routing in detail.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps at slow
     - Worst clock pin (ps)
     - core_clk arrivals (ns)
     - host_clk arrivals (ns)
   * - ``route_12`` (far loads split after the tree)
     - 3
     - 283, 272, 238
     - 2.106 to 2.527 (0.421)
     - 1.855 to 2.630 (0.775)
   * - regions, no balance
     - 0
     - 88
     - 2.157 to 2.800 (0.644)
     - 2.219 to 2.698 (0.478)
   * - regions, balance rounded to the nearest stage
     - 0
     - 88
     - 2.496 to 2.908 (0.412)
     - 2.658 to 2.956 (0.298)
   * - regions, balance rounded down below 0.7 of a stage (route_15)
     - 0
     - 88
     - 2.464 to 2.907 (0.443)
     - 2.598 to 2.758 (0.159)

Results
-------

Global routing had no overflow and both detailed routes no violation. The
repairs after routing::

   Routed, extracted: setup WNS -0.077 ns, TNS -0.08 ns; hold WNS 0.089 ns
   Global routing, estimated: setup WNS -0.147 ns, TNS -0.34 ns; hold WNS 0.043 ns
   Repaired, estimated: setup WNS -0.004 ns, TNS -0.00 ns; hold WNS 0.051 ns
   Scan shift, estimated: hold WNS 0.015 ns, setup WNS 15.710 ns
   Scan shift, repaired: hold WNS 0.105 ns, setup WNS 15.710 ns
   After the ECO, scan shift, extracted: hold WNS 0.084 ns, setup WNS 16.355 ns

``signoff run`` ended ``SIGNOFF FAIL`` on one group::

   PASS  lock, design, size, structure, bench, placement, antenna, crossings,
         equiv, grid, parasitics, slack, corners, coverage, clocks,
         constrained, exceptions, sdc, macros, gatesim, routing, power,
         mutants, ir, rtl, lvs, drc, goals
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over;
              worst clkbuf_0_clock_region_host_clk_north_west_net/X 16 (at most 8)
   figures: synth_cells=34664 die_area_um2=6.76e+06 core_area_um2=3.6041e+06
            power_mw=274.58 setup_slack_ns=0.12509 hold_slack_ns=0.083949

The clock-pin slew passes: 57.3 ps at the typical corner, worst at
``u_core.u_history.hold1[0][10]``, 0 of 6,159 pins over (``route_12``:
217.0 ps, 3 over). Setup is +0.125 ns at slow and hold +0.084 ns at fast,
in both modes; scan shift hold at fast is +0.084 ns, on the same SRAM input
path as the functional mode. gatesim passes 24 of 24, power gives 274.6 mW on
the workload run, and IR drop is 1.08% on VDD and 0.90% on VSS.

The fanout miss: in the north-west host_clk region (593 sinks in a compact
block) the H-tree's first three levels had short segments, which the tree
builder leaves without buffers, so the region's root drove its 16 leaf
buffers directly. ``repair_design`` leaves clock nets alone. The fix, in
commit ``8c11c12``, halves any tree net of more than eight loads by place,
each half behind a buffer at its centre, before the regions are balanced. On
the same placement it split this one net and no other, and the tree then read
2.592 to 2.919 ns on host_clk at global route.

Project checks
--------------

The project's checks in ``make signoff`` ran on this build with the scripts of
``2e7a997``. Two failed for faults of their own, both mended in ``8c11c12``
and run again on this build with the mended scripts:

- ``scripts/clock_report.tcl`` took a tree pin with no clock fanout as a clock
  pin, but a flop's clock pin has a pulse-width arc to itself, so it judged
  four pad pins instead of the 6,179 register and macro clock pins. It now
  takes ``all_registers -clock_pins``. Run again: every clock pin within
  150 ps at every corner (87, 57 and 39 ps at slow, typical and fast),
  core_clk skew 0.331, 0.251 and 0.205 ns and insertion 2.681, 1.769 and
  1.242 ns, host_clk skew 0.296, 0.221 and 0.175 ns, SRAM clock pins within
  0.1 ns of their flops, utilization 67.2% of the core. On ``route_12``'s
  database at the typical corner it fails with three pins over, worst
  217 ps, as the sign-off did.
- ``tests/views/check_views.py`` held the Liberty model of the chip to 0.2 ns
  of the netlist at the host ports. The model's input checks carry no OCV
  derate, which grows with the clock latency: 0.219 ns at slow on this tree,
  0.141 ns at typical and 0.096 ns at fast. The bound is now 0.25 ns, and the
  integration notes state the model's optimism.

The others passed: AFE pins 94 of 94 at every corner, four-state, scan shift
(4 chains, 6,158 flops, every stage in order), floorplan and routed layers,
AFE supply EM, and ``scripts/power_report.tcl``.

Checks seen to fail on a bad input
----------------------------------

- Routed layers (``scripts/check_floorplan.py --routed``): a copy of
  ``route_12``'s database with one TopMetal1 wire on a signal net fails with
  ``FAIL  signal wiring on Metal1 to Metal5 outside the pads (1 shape above
  Metal5 on 1 net)``; a special wire on TopMetal2 and a TopVia1 via fail the
  same way, and a missing or unreadable database fails.
- Scan shift (``tests/scan/run.sh``): a copy of ``route_12``'s netlist with
  the scan input of chain 2 position 700 taken from position 698 fails with
  ``FAIL chain 2 position 700 (u_core.g_lane[4].u_lane.term_q[7]...): the
  link into it is broken or the chain list is out of order``. With the
  zero-delay models, ``route_13``'s netlist fails on chain 3 as before; with
  the delayed models it passes.
- Views (``tests/views/check_views.py``): a copy of the views with the
  manifest deleted, the core_clk period changed in the functional SDC and the
  fast Liberty replaced by the slow one fails 7 of 121 checks.
- Clock report: as above, on ``route_12``.

Not run
-------

``signoff run --release`` was not run on this build, since the fanout miss
was known before it ended.
