route_08: wire parasitics fitted to the extraction
=================================================

``make signoff NUM_CORES=8 FLOW_BUILD=build/flow_r8`` from a clean build folder
on commit ``cd19b22``. It stopped in global routing, and the build was taken on
from the clock tree with ``make views`` and ``make signoff-checks`` on commit
``98794fc``, whose changes act only from global routing on (see below). The
changes against ``route_07`` follow what that run showed:

- The flow's estimate before routing was 1.8 ns more optimistic than the
  extraction on ``route_07``. Fitting the capacitance of every routed net of
  ``route_07`` against its length on each layer
  (``scripts/fit_wire_rc.py``) gives 0.142, 0.155, 0.164 and 0.182 fF/um on
  Metal2 to Metal5 at nominal. The platform's values, which the flow used with
  15% added, had 0.099 fF/um on Metal5, half the extracted figure, and global
  routing takes the long nets up to Metal5. ``flow/setRC.tcl`` now holds the
  fitted values, scaled by 1.12 at slow and 0.88 at fast as the sign-off
  scales the extraction, and the kit's sheet resistance. Global routing of the
  ``route_07`` placement estimated again with them gives -1.53 ns against
  -1.88 ns extracted after routing (-0.63 ns with the old values).
- The bank write-data register has its own ``keep`` (the hold miss of
  ``route_07``), which adds 256 flops: 34,664 cells after synthesis.
- Metal1 to Metal4 fill comes to 1 um of the pad, AFE and SRAM outlines
  instead of 2 um (``M2.j``).
- The floorplan check runs on the placed database, where the starting
  utilization is defined.

Global routing failed with one overflow::

   Metal5          898392         76246            8.49%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow stayed in the gcell column at x = 1040 um between the top of bank 0
(y = 1823 um) and history SRAM 1 (y = 1882 um) through all 30 extra
iterations. Metal5 is the only horizontal layer over the SRAMs there.
Commit ``98794fc`` keeps 10% of Metal5 instead of 15% during global routing
and the reroute after the repair (``flow/grt_layers.tcl``); global placement's
congestion estimate keeps the 15%, so the placement and tree of the clean run
stand as they are. Global routing then ended without overflow.

Results
-------

The estimate after global routing and its repair was -0.319 ns, and the
extraction after detailed routing -0.276 ns (TNS -0.49 ns), 0.04 ns apart
where ``route_07`` was 1.8 ns apart. The repair after routing then made it
worse::

   Routed, extracted: setup WNS -0.276 ns, TNS -0.49 ns; hold WNS 0.088 ns
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |  0 |  6 |  0 |  0 |  1 |  +0.0% |  0.109 | ...
   After the ECO, extracted: setup WNS -0.461 ns, TNS -2.32 ns; hold WNS 0.068 ns

The repair worked on the extracted parasitics, and the 21 buffers that its
slew repair inserted left their nets with no parasitics at all. The timing
repair met its own figures on nets that it did not see, and the reroute of the
whole design undid them. ``route_09`` changes the repair.

``signoff run`` ended ``SIGNOFF FAIL`` with 21 groups passed::

   fail setup/func/slow_1p08V_125C: -0.46064 ns (at least 0),
        u_core.u_host_rx.u_in_fifo.rd_index[13]$_DFF_PN0_/Q to
        u_core.u_host_rx.u_in_fifo.rd_data[7]$_DFFE_PP_/D; 13 of 13013 endpoints
        miss, by 2.32 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_core.u_history.window[52]$_DFF_P_/D 2.77 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_core.g_lane[2].u_lane.bank_read_addr[1]$_DFF_P_/Q 314.4 fF (at most 300)
   fail rule/M1Fil.h: 2 of '5.18. M1Fil.h ...' at (800.00, 800.00), (1600.00, 800.00)
   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h ...' at (1600.00, 800.00)

Hold was met at every corner and mode, the clock pins met the slew limit at
every corner, and ``M2.j`` and ``M3Fil.h`` passed, so the sign-off reported
their pending rows as having nothing under them. Metal2 covers 35.1% of the
die. The two Metal1 windows hold 24.4% and 24.1% and the Metal2 window 24.7%
(read with KLayout from the final GDS).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_07
     - route_08
   * - Standard cells after synthesis
     - 34,428
     - 34,664
   * - Setup WNS after global routing, flow estimate (ns)
     - +0.003
     - -0.319
   * - Setup WNS after routing, extracted (ns)
     - -1.791
     - -0.276
   * - Setup WNS after the repair and reroute, extracted (ns)
     - -0.353
     - -0.461
   * - Hold WNS, sign-off (ns)
     - -0.011 (fast)
     - met
   * - core_clk skew, slow (ns)
     - 0.729
     - 0.496
   * - Slew and capacitance pins over the limit, slow
     - 107 and 10
     - 2 and 1

Project scripts
---------------

The clock report passes at every corner: core_clk skew 0.496, 0.352 and
0.252 ns and insertion 2.519, 1.691 and 1.169 ns at slow, typical and fast.
The AFE pin reports, the four-state and scan shift simulations of the final
netlist (four chains of 1,539 and 1,540 flops, no mismatch), the AFE supply
electromigration check and the power stand-in (IR drop 1.22% and 1.15%) pass.
The floorplan check fails on the placed database: 60.3% of the core against
its 47 to 60% window (59.8% on ``route_07``). The core was sized at 52% from
the first synthesis, the flow reports 57% at the floorplan of this netlist, and
placement repair adds about three points.
