route_05: lane register copies, own multiplicand, two-step read gather
======================================================================

The RTL changes that ``route_04`` called for, run with ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record FLOW_BUILD=build/flow_r5`` from a clean build
folder, on the commit that adds this record's RTL:

- Every lane keeps its own copies of the broadcast address, sign, step and
  window registers (``keep`` on their ``always_ff`` blocks). Yosys had merged
  them, so one register and its buffers drove the address pins of all eight
  banks.
- The multiplier reads a ``multiplicand`` register of its own, no longer the
  bank's write data, whose flops the bank's 680 um row of data pins pulls apart.
- The host coefficient read is gathered per column of four banks, then for the
  chip, one cycle later. The specification allows any read latency of at least
  one cycle.
- The input FIFO's read index has a copy for each half of its storage mux.
- Each scan chain ends in an AND gate with ``test_mode``
  (``flow/scan_stitch.tcl``), so ``scan_out`` is low in functional mode.

Synthesis gives 31,367 standard cells (30,752 without buffers and inverters),
against 30,803 for ``route_04``, with 5,490 flops against 4,926.

Results
-------

``make signoff`` was stopped inside the whole ``signoff run``, before DRC and
LVS reported, after these groups had::

   PASS  lock, design, size, bench, structure, antenna, placement, crossings,
         coverage, equiv, grid, macros
   PASS  parasitics, corners
   OPEN  power, ir, gatesim (11 of 12), routing (5 of 6): the pending rows
         (tool: assign n = n on the AFE supply pads, and top_layer)
   OPEN  electrical (9 of 19): 59 slew and 1 capacitance pins over at slow
   FAIL  slack (41 of 43): setup, and the hold row, which no longer fails

   fail setup/func/slow_1p08V_125C: -0.6697 ns (at least 0),
        u_core.g_lane[4].u_lane.symbol_multiply[1]$_SDFF_PN0_/Q to
        u_core.g_lane[4].u_lane.product[10]$_DFF_P_/D; 23 of 11677 endpoints miss,
        by 6.298 ns in all

Hold passes at every corner and mode, so its pending row is removed. The slew
misses moved from the SRAM address pins to the history window mux nets
(3.13 ns against 2.51 ns), and the one capacitance miss is the history
``window[27]`` register output (382 fF against 300 fF).

A separate ``signoff run --only equiv,gatesim,rtl`` on the same layout passed
``rtl`` (7 of 7, with the shorter ``[[retimed]]`` list) and ``equiv``. The
table below is the repair step's own extraction (``flow/eco.tcl``). Its final
setup figures equal signoff's on both layouts (-1.121 ns on ``route_04``,
-0.670 ns on ``route_05``).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_04
     - route_05
   * - Setup WNS after global routing, flow estimate (ns)
     - -0.094
     - -0.444
   * - Setup WNS after routing, extracted (ns)
     - -1.830
     - -1.295
   * - Setup TNS after routing, extracted (ns)
     - -41.35
     - -20.69
   * - Setup WNS after the repair and reroute, extracted (ns)
     - -1.121
     - -0.670
   * - Setup TNS after the repair and reroute, extracted (ns)
     - -20.48
     - -6.30
   * - Hold WNS after the repair and reroute, extracted (ns)
     - -0.021
     - +0.026

The repair closed hold and halved the setup gap. The paths left, from
``scripts/open_corner.tcl`` on the views' slow SPEF (this session reads more
pessimistically than the repair step, by 0.18 ns here and 0.27 ns on
``route_04``)::

   u_core.g_lane[4].u_lane.product[10]$_DFF_P_/D   -0.85 (VIOLATED)
   u_core.u_history.addr[0][3]$_DFFE_PP_/D         -0.74 (VIOLATED)
   u_core.g_lane[4].u_lane.product[15]$_DFF_P_/D   -0.71 (VIOLATED)
   u_core.u_history.window[23]$_DFF_P_/D           -0.40 (VIOLATED)

Lane 4's multiply is still the worst. Its product flops are spread over
1447 to 1850 um in x and 1591 to 1935 um in y, and its multiplicand flops over
1498 to 1939 um in x, because the update adder that feeds them follows the
bank's data pins. The six ``symbol_multiply`` flops sit at one end, so each
Booth digit crosses the whole word before the final carry chain. Lanes 0 to 3
keep the same logic within about 300 um. The history address (from the
transmit tick) and the window load come next. The slow-corner slew misses
are on the window mux nets (up to 3.1 ns against 2.51 ns).

``scripts/clock_report.tcl`` at the slow corner (``route_05_clock_slow_1p08V_125C.rpt``)
passes: core_clk insertion 2.564 ns and skew 0.593 ns (0.864 ns on
``route_04``), host_clk skew 0.666 ns, utilization 70.9% of the core. The
typical and fast corners were not run on this layout.

The four-state simulation (``tests/fourstate/run.sh``) of the final netlist no
longer sees ``scan_out`` unknown, but it now fails on ``host_out_data``, which
is unknown in the data bytes of each ``RESIDUAL`` packet (first byte 0x81, 29
failures). The synthesized netlist fails in the same way and the RTL passes.
Synthesis of the new RTL with each changed file put back in turn showed that
with the earlier ``pass_sequencer.sv`` the synthesized netlist passes. The
bench makes no coefficient read (the sequencer's ``read_track`` stays 0 and
``read_lanes`` unknown throughout), so the read gather's own registers are not
on the failing path, and how the change reaches the residual is not traced.
``equiv``, ``rtl`` and the eleven two-state bench runs on the synthesized
netlist pass. The failure stays open.

Next
----

- Give each lane's multiply a copy of ``symbol_multiply`` per quarter of the
  word, or split the multiply over two cycles, which the loop budget allows
  (9 of 10 cycles used).
- Register the history address and window controls nearer the history unit.
- Trace the unknown in the ``RESIDUAL`` packets of the four-state netlist
  simulation.
- Run the whole ``make signoff`` on this RTL (about two hours on eight threads).

Not run on this layout: the sign-off command's DRC, LVS, clocks, sdc,
constrained, exceptions and goals groups, ``record``, the clock report at
typical and fast, the AFE pin reports, the power stand-in and the AFE supply
electromigration check.
