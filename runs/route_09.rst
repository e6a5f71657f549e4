route_09: repair after routing on fresh global routes
=====================================================

The routed database of ``route_08`` before its repair (``5_3_fillcell.odb``)
was taken on with ``make views`` and ``make signoff-checks
SIGNOFF_ARGS="--out build/signoff_r9"`` on commit ``ca3e552``, eight threads.
Nothing before the repair changed, so a clean build of that commit gives the
same routed database.

The repair after routing of ``route_08`` ran on the extracted parasitics and
left every net that it buffered without any. ``flow/eco.tcl`` now removes the
routes, routes the design globally again, repairs slew, capacitance, setup and
hold on the global routing's estimates, which ``flow/setRC.tcl`` fits to the
extraction, and routes in detail along the same global routes. The extraction
still times the layout before and after::

   Routed, extracted: setup WNS -0.276 ns, TNS -0.49 ns; hold WNS 0.088 ns
   Global routing, estimated: setup WNS -0.349 ns, TNS -1.33 ns; hold WNS 0.082 ns
   Repaired, estimated: setup WNS 0.098 ns, TNS 0.00 ns; hold WNS 0.082 ns
   After the ECO, extracted: setup WNS -0.169 ns, TNS -0.17 ns; hold WNS 0.068 ns

The repair met its 0.1 ns margin on the estimate, and the extraction after
detailed routing came out 0.27 ns lower on the worst path. The sign-off run
gave the same figure::

   fail setup/func/slow_1p08V_125C: -0.16856 ns (at least 0),
        u_core.g_lane[4].u_lane.product[6]$_DFF_P_/Q to
        u_core.u_tree.g_level[1].node[2][35]$_DFF_P_/D; 1 of 13013 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _26798_/B1 2.517 ns (at most 2.507)

Hold, the clock groups and the capacitance limit passed. ``route_10`` raises
the repair's setup margin to 0.3 ns to cover the 0.27 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route_08
     - route_09
   * - Setup WNS after the repair and reroute, extracted (ns)
     - -0.461
     - -0.169
   * - Setup TNS after the repair and reroute, extracted (ns)
     - -2.32
     - -0.17
   * - Endpoints that miss setup, sign-off
     - 13
     - 1
   * - Slew and capacitance pins over the limit
     - 2 and 1
     - 2 and 0
