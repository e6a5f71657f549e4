route_18: release 1.0 rebuilt and release 1.1 as an ECO on it
=============================================================

A clean ``make signoff`` in a fresh checkout with an empty build folder, on
eight threads. It rebuilt release 1.0 from synthesis to the finished GDS and
views, signed it off, and beside that sign-off built the DC offset read change
(release 1.1) as an ECO on release 1.0's routed database, wrote its views and
signed it off with ``signoff/shdsl_ec_chip_dc_read.toml`` and every project
check.

The run started at commit ``3c5cce2``. While release 1.0's flow ran, the
checkout was moved to ``972dbd2``, ``d118c01``, ``3d3115d`` and last
``e69a73e``, each before the ECO stage read the files that the commit changed.
Those commits change only ``eco/dc_read``, ``flow/eco_route.tcl``, the ECO's
targets in the ``Makefile`` and ``signoff/shdsl_ec_chip_dc_read.toml``, which
release 1.0's flow and sign-off do not read. So every file that the run read is
that of ``e69a73e``, but the run was not started from one commit.

Release 1.0
-----------

The rebuilt release 1.0 is the same layout as route_17's: the netlists, LEF,
SDC files and AFE views are equal byte for byte, the database has the same
size, and the GDS equals route_17's once the dates in its library and structure
records are set to zero. The sign-off gave the same figures, so the recorded
``runs/signoff.csv`` rows did not change.

- ``signoff run``: ``SIGNOFF PASS shdsl_ec_chip: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record``.
- ``signoff run --release`` on the same build, from a fresh checkout of
  ``e69a73e``: ``SIGNOFF PASS shdsl_ec_chip: 30 passed``.
- Every project check passed: clock reports (insertion 2.779, 1.850 and
  1.304 ns, core_clk skew 0.401, 0.314 and 0.253 ns), AFE pins, power and IR,
  four-state, scan shift, floorplan and routed layers, AFE supply EM and
  ``VIEWS: PASS``.

The ECO
-------

The ECO ran three rounds, each in a session of its own on a fresh copy of
release 1.0's database. Each round places the new cells, routes the changed
nets and checks antennas. The first two rounds left pins over the antenna rule
after the detailed route, and the next round started again with a diode at
each:

.. code-block:: text

   round 1: Error: eco.tcl, 640 ECO route: antenna violations after the detailed route at _27954_/B1 _27985_/B1
   round 2: Error: eco.tcl, 640 ECO route: antenna violations after the detailed route at scan_out_gate_2/B
   round 3: ECO route: 472 changed nets routed again, and 0 unlisted nets that had no wire, 0 violations
            ECO route: 0 of the 50541 other wires changed
            ECO route: done in 276 s
            ECO: done in 449 s

Round 3 added 86 cells and 63 diodes, took out 352 fillers and added 184 to
close the gaps. It routed 472 nets: 140 whose pins changed and 332 whose
release 1.0 wires crossed a new cell on Metal1 to Metal3. Every other wire kept
its shapes. The three rounds took 20 min 20 s, of which the detailed routes of
the changed nets took about 5 min each. Release 1.0's own detailed route took
14 min 24 s in this run (``5_2_route``), and its repair stage routed all
50,880 nets again.

.. image:: route_18_dc_read_cells.png
   :width: 600

The picture shows the ECO's area: release 1.0's cells grey, fillers pale, the
added cells red and the diodes blue. Most of the new cells stand beside the DC
offset registers and the read multiplexer that reads them, at the bottom left. The
address decode stands by the address register at the top left, and one diode
stands at the east scan output gate.

Incremental routing
-------------------

An earlier repair (route_04) routed only the changed nets and stopped in the
detailed router on its own wires (DRT-1010, "non-orthogonal wire", on 48 nets
whose path ends in a point with an extension), and then on nets without
guides (DRT-0206). Both came from the session, not from the database. That
repair extracted the layout before routing, and the extraction orders every
wire into paths from pin to pin. On release 1.0's database it joined 680,348
paths into 50,927, dropped all 75,178 patches of the router and left 2,135
turns into an extended point, on 2,111 nets. The router's reader ends a
segment at a turn only when the next point has no extension, so it read each of
those turns as one diagonal segment:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(401.76, 953.32) end=(400.32, 955.5), layer Metal2 on net net1869

Read from disk, with no extraction in the session, every wire of release 1.0
reads correctly, and this version of the router takes the guides from the
database, so DRT-0206 did not come back. ``flow/eco_route.tcl`` therefore
refuses a session that has extracted, locks every other wire as ``FIXED`` for
the detailed route and compares every other net's shapes before and after.

Two more faults were met on the way, each in a trial on route_17's database:

- Antenna repair on the global routes placed diodes beside locked cells and
  took the last access point of a neighbour's pin
  (``[ERROR DRT-1231] Pin _27966_/A1 does not have access point``). A diode
  added after the detailed route was left unjoined on a net that the router had
  already read in the session (``[WARNING ODB-0232] Net
  u_core.u_residual.g_dc\[1\].raised\\ALU_17_1_32_1_33_unused_CO_X_HAN_CARLSON/_158_
  is not routed.``). The ECO now places its own diodes at the inputs of new
  cells on nets over 150 um and starts a new round for any pin left over.
- The ECO's timing extraction, after the route, dropped the router's patches
  from the database in memory, and the first trial wrote that database: the
  sign-off's routing check counted 8,462 Metal2 minimum-area misses and
  30,984 nets as rerouted. The database is now written before the extraction.

Sign-off of release 1.1
-----------------------

``signoff run signoff/shdsl_ec_chip_dc_read.toml`` on the ECO's build:
``SIGNOFF PASS shdsl_ec_chip_dc_read: 30 passed; not applicable: rebuilt,
levels, faults, record`` (``record`` is written, not compared, with
``--record``). ``frozen`` passed with the 36 listed clock tree additions, and
every project check passed on the ECO's database: clock reports, AFE pins at
each corner (``AFE pins: PASS``), power and IR, four-state, scan shift through
the four chains (``SCAN PASS: 6190 scan flops in 4 chains shift in the order of
the chain list``; chain 1 has 1,572), floorplan and routed layers, AFE supply EM
and the view check (``VIEWS: PASS``).

.. list-table::
   :header-rows: 1

   * - Figure (signoff, or the clock report)
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow corner
     - +0.063 ns
     - +0.063 ns
   * - Hold slack, fast corner, functional and scan shift
     - +0.097 ns
     - +0.097 ns
   * - core_clk insertion, slow / typ / fast (clock report)
     - 2.779 / 1.850 / 1.304 ns
     - 2.727 / 1.806 / 1.271 ns
   * - core_clk skew, slow / typ / fast (clock report)
     - 0.401 / 0.314 / 0.253 ns
     - 0.348 / 0.271 / 0.220 ns
   * - Clock skew and clock-pin slew (signoff ``clocks``)
     - 0.382 ns, 57.6 ps
     - 0.332 ns, 57.6 ps
   * - Registers, logic cells
     - 6,158, 34,628
     - 6,190, 34,732
   * - Power (workload), IR drop
     - 274.6 mW, 1.08%
     - 274.9 mW, 1.08%
   * - ``cells_added``, ``cells_moved``, ``cells_removed``
     -
     - 86, 0, 0 (bounds 172, 0, 0)
   * - ``nets_rerouted``
     -
     - 411 (bound 472)

The worst setup and hold paths are release 1.0's own. In the ECO's own
extraction the worst late path into the capture registers (the reset's
recovery) has 2.27 ns to spare and the worst out of them 3.94 ns, and the worst
early path into them, a scan link, 0.18 ns. The
insertion and skew fell because one trunk net of the tree,
``clknet_1_0_0_core_clk_core_far``, had a release 1.0 wire across the new cells
and was routed again: its wire now has 268 shapes where it had 97, and the
history registers behind it, release 1.0's latest sinks at 2.779 ns, arrive
earlier. The latest sink is now in lane 4 at 2.727 ns. The new registers hang
on four new leaf buffers on two branch nets of the south region.

``signoff run --release`` on the ECO's build, from a fresh checkout of
``b4080cd`` (``e69a73e`` with these figures in ``runs/signoff.csv``):
``SIGNOFF PASS shdsl_ec_chip_dc_read: 31 passed; not applicable: rebuilt,
levels, faults``, with ``record`` comparing 17 figures. Release 1.1 is
``e69a73e`` with the views of this build, listed in
``route_18_dc_read_manifest.tsv``.

Files: ``route_18_dc_read_manifest.tsv`` (the release 1.1 views with size and
checksum), the release 1.1 clock reports, AFE pin reports and power report
(``route_18_dc_read_*.rpt``) and ``route_18_dc_read_cells.png``.

Not run or not checked
----------------------

- The ECO's timing in the flow's own extraction (setup +0.063 ns, hold
  +0.097 ns) is an estimate; the sign-off's figures above count.
- The capture logic's hand mutants (``doc/verification.rst``) were run
  outside ``make ci`` and outside this run.
- The run was not started from one commit, as said above.
