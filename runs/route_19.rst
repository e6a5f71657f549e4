route_19: release 1.2 sources, stopped on lane 7's setup
=========================================================

The first layout of release 1.2's sources: the canceler reset, tick and
``STATUS.PASS`` mends with the DC offset capture taken into ``rtl/``. The run
was a ``make signoff FLOW_BUILD=build/flow_r19 NUM_CORES=8`` of commit
``dd4593d`` in a fresh worktree with an empty build folder, on eight threads.
Constraints and flow were those of release 1.0.

Global routing aborted
----------------------

Synthesis, floorplan, placement and the clock tree ran through. The antenna
repair after global routing (``flow/route.tcl``) stopped in its second
iteration::

   [INFO GRT-0012] Found 139 antenna violations.
   [INFO GRT-0302] Inserted 50 jumpers for 48 nets.
   [INFO GRT-0012] Found 91 antenna violations.
   [INFO GRT-0015] Inserted 146 diodes.
   [ERROR GRT-0183] Net _25147_/net18570: heap underflow during 3D maze routing.

The installed global router can abort this way in the incremental reroute
after diode insertion on nets that carry jumpers, a known fault of this
router build on the same kit. ``flow/route.tcl`` now repairs with diodes
alone (commit ``b768127``). The stage ran again in the same build from the
clock tree's database, with the worktree moved to ``b768127``; only the
repair script and comments of later stages differ from ``dd4593d``::

   [INFO GRT-0012] Found 139 antenna violations.
   [INFO GRT-0015] Inserted 240 diodes.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO GRT-0015] Inserted 25 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

Global routing then had no overflow (Metal2 25.6%, Metal3 23.3% used).

Lane 7 round its bank
---------------------

The global routes' estimate read setup WNS -1.84 ns at
``u_core.g_lane[7].u_lane.product_high[17]``, and the repair after routing
could not recover it (ECO log)::

   Routed, extracted: setup WNS -1.216 ns, TNS -3.45 ns; hold WNS 0.071 ns
   Sized on the extracted wires: setup WNS -0.503 ns, TNS -0.99 ns; hold WNS 0.071 ns
   Global routing, estimated: setup WNS -2.012 ns, TNS -13.44 ns; hold WNS 0.087 ns
   Repaired, estimated: setup WNS -0.692 ns, TNS -1.35 ns; hold WNS 0.087 ns

Release 1.0's run route_17 read -1.181 ns at the same kind of endpoint
(``g_lane[7].u_lane.product_high[13]``) before its repair, and recovered.
Here the path ran from ``multiplier_high[5]`` through an XOR driving 0.15 pF
(1.93 ns slew) and cells 155 um apart in y and up to 360 um apart in x. The
placement showed why. Bank 7 (MX) has its data pins on its top edge, facing the
lane channel, but lane 7's multiplier and product registers and about 1,000
cells of its multiplier sat in the 80 um strip between the bank's bottom and
AFE 1's halo (y 736 to 816 um):

.. list-table::
   :header-rows: 1

   * - Placement, lane 7
     - route_19
     - Trial with the strip blocked
   * - ``multiplier_high`` (12 flops)
     - x 1836-1921, y 786-805 um
     - x 1905-2020, y 968-994 um
   * - ``product_high`` (44 flops)
     - x 1757-1818, y 756-998 um
     - x 1901-2118, y 978-1054 um
   * - ``product_low`` (44 flops)
     - x 1481-1622, y 741-805 um
     - x 1533-1862, y 964-1037 um
   * - Cells in the strip under bank 7
     - 1,154 (15,214 um2)
     - 392 (5,002 um2), AFE 1's interface and the residual unit

Every wire between the multiplier and the bank's pins or the channel went
round the bank's 700 um length. The channel above bank 7 also held 482 cells of
``host_tx`` (the output stream's pads are on the east edge), which left lane 7
less room there than lane 3 has on the west.

Fix
---

``flow/macros.tcl`` places hard placement blockages over the strip between
each south bank and its AFE, but for a window from 60 um left of the AFE's
first digital pin to 60 um right of its last, where the AFE interface
registers go (commit ``47e9bfa``). The trial placement above, from the same
synthesis on four threads, put lane 7 in the channel above its bank; its
estimated setup slack after detailed placement was +0.086 ns (route_19
+0.389 ns, which the detour then cost). The run with the fix is route_20.

Not done
--------

route_19 was not taken through its sign-off as a release: its setup misses
by 0.5 ns or more.
