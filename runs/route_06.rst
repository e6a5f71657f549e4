route_06: history pointer reset, registered tick, product transport register
============================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record FLOW_BUILD=build/flow_r6``
from a clean build folder, on commit ``a93cbdf``. It is the first whole run
since ``signoff_02``: the flow to GDS, the whole ``signoff run`` and every
project script. The changes against ``route_05``:

- The history read pointers have a reset. The four-state simulation of the
  ``route_05`` netlists saw ``host_out_data`` unknown in every ``RESIDUAL``
  packet. A trace of the first unknown flop led to ``history.addr[1][3]``,
  loaded from ``read_ptr[1][3]``, which had no reset. Synthesis had merged the
  pointer's load and decrement into gates where the old pointer bit reaches
  the output along two paths that cancel, so in gate simulation the unknown
  survived the first load. The logic is correct for either value of the bit.
  With the reset the synthesized netlist passes.
- The tick is the AND of two flops. The spacing test ``since_tick == 93`` is
  kept in a register of its own, which removes about 1.4 ns from the path from
  the transmit unit to the history address.
- Each lane product passes through a second register on its way to the tree.
  The loop grows from 9 to 10 cycles and the pass from 90 to 91, within the
  specification's 10 and 93 (bench ``workload``).
- Every ``repair_design`` step, the one after routing included, repairs slew
  and capacitance with a 20% margin.

Synthesis gives 31,734 standard cells (signoff ``size``).

Results
-------

``signoff run`` ended ``SIGNOFF FAIL`` with 22 groups passed::

   PASS  lock, design, size, bench, structure, antenna, placement, crossings,
         equiv, coverage, grid, macros, lvs, parasitics, corners, constrained,
         clocks, exceptions, sdc, mutants, rtl, goals
   OPEN  power, ir, gatesim (11 of 12): the tool rows, unchanged
   OPEN  routing (5 of 6): top_layer, the bond pads
   OPEN  electrical (13 of 19), slack (41 of 42)
   FAIL  drc (3 of 6): M1Fil.h, M2Fil.h, M3Fil.h

   fail setup/func/slow_1p08V_125C: -1.1087 ns (at least 0),
        u_core.g_lane[4].u_lane.multiplicand[3]$_DFF_P_/Q to
        u_core.g_lane[4].u_lane.lane_product[20]$_DFF_P_/D; 61 of 12295 endpoints miss,
        by 23.84 ns in all
   fail slew/func/slow_1p08V_125C: 39 pins over; worst
        u_core.u_history.window[21]$_DFF_P_/D 2.971 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout23965/X 341.3 fF (at most 300)
   fail rule/M2Fil.h: 1 of 'Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 800.00)

Hold is met at every corner and mode (+0.040 ns). LVS passes every item.
The three density misses are all in 800 um windows (centres given above) that
hold an AFE outline,
which has no layout in this GDS and no fill. In the window from (1200, 400) to
(2000, 1200), which holds AFE 1 and parts of banks 6 and 7, Metal1 covers
22.3%, Metal2 24.4% and Metal3 24.7% against 25%.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_05
     - route_06
   * - Setup WNS after global routing, flow estimate (ns)
     - -0.444
     - -0.116
   * - Setup WNS after routing, extracted (ns)
     - -1.295
     - -1.840
   * - Setup WNS after the repair and reroute, extracted (ns)
     - -0.670
     - -1.109
   * - Setup TNS after the repair and reroute, extracted (ns)
     - -6.30
     - -23.85
   * - Hold WNS after the repair and reroute, extracted (ns)
     - +0.026
     - +0.040

The transport register did not settle lane 4. The paths left, from
``scripts/open_corner.tcl`` on the repaired layout (``5_route.odb`` with the
repair step's slow SPEF)::

   u_core.g_lane[4].u_lane.lane_product[20]$_DFF_P_/D        -1.28 (VIOLATED)
   u_core.u_sequencer.gather_data[1][25]$_SDFFCE_PN0P_/D     -1.11 (VIOLATED)
   u_core.u_history.addr[1][3]$_DFFE_PP_/D                   -0.73 (VIOLATED)

Lane 4's 32 x 6 multiply still spans its whole word: its last XNOR drives
0.178 pF to a buffer beside ``lane_product``, with a 2.27 ns slew. The host
read gather is new in the list. Its lane select ``read_lanes[6]`` drives 32
mux bits of the east column through ``buf_1`` fanout buffers, with slews up to
1.7 ns. The 20% slew margin did not clear the window nets. The repair after
routing found 59 slew violations and inserted only 14 buffers, and the reroute
left 39 over the limit.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_report.tcl``, slow
     - FAIL: insertion 2.528 ns, skew 0.669 ns (pass); history SRAM 0 clock
       pin 0.125 ns early against its 48 capture flops (at most 0.1 ns)
   * - ``scripts/clock_report.tcl``, typical and fast
     - PASS: skew 0.474 and 0.344 ns, insertion 1.697 and 1.174 ns
   * - ``scripts/afe_pin_report.tcl``, every corner
     - PASS, 94 of 94 checks at each
   * - ``scripts/power_report.tcl`` (stand-in)
     - PASS: 194.4 mW at typical, IR drop 1.20% VDD and 1.13% VSS
   * - ``tests/fourstate/run.sh`` on the final netlist
     - PASS
   * - ``tests/scan/run.sh`` on the final netlist
     - FAIL: chains 0 to 2 pass; chain 3 has 749 mismatches
   * - ``scripts/check_floorplan.py`` on the final database
     - FAIL: "utilization near the 52% start" reads 60.9% (window 47 to 60%)
   * - ``scripts/check_afe_em.py``
     - PASS, worst element 51.8% of its limit

The scan failure was traced by dumping chain 3. Every flop follows the one
before it except ``u_host_tx.u_out_fifo.rd_data[0]``. Its scan input comes
from ``rd_data[7]``, whose clock leaf is 10 buffers from the ``host_clk`` pad,
while its own leaf is 13 buffers from the pad. The kit's cell models have zero
delays, so in this simulation the launching flop changes before the capturing
clock edge arrives. This is a race of the zero-delay simulation. Hold in the
``scan_shift`` mode is met at every corner in the sign-off timing. The
simulation needs annotated delays to judge such links, and it stays a listed
miss until it has them.

The floorplan check's utilization window was written for the placed design.
The final database holds the tree, hold and repair buffers, and reads 60.9%.
The miss is listed.

Next: multiply each half word beside its own bits and add the halves in the
transport stage, mask the host read word at each lane, balance the history
SRAM clock pins again, annotate delays in the scan shift simulation, and find
out why the repair after routing buffers so few of the window nets.
