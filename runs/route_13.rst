route_13 and route_14: tree completion by load groups (not kept)
===============================================================

Two trials of a new tree completion in ``flow/cts.tcl``, each taken on from
the placed database of ``route_12`` (synthesis to placement come out the same
in every clean run at eight threads: ``route_11`` and ``route_12`` both
began the tree at 0.653 ns setup, 0.062 ns hold) and run to the project's
checks with ``make views`` and ``make signoff-checks``: ``route_13`` at eight
threads, ``route_14`` at seven. Neither is kept; ``flow/cts.tcl`` stays as in
``route_12``, and the change is described here in full.

The change
----------

- ``route_13``: the far loads of a tree net are grouped by place (seeded by
  the farthest, each group within the reach of its seed), and each group
  gets its own buffer at its centre, with repeaters every 400 um at most on
  the way. The reach of host_clk nets is 300 um, of core_clk nets 450 um.
- ``route_14``: as ``route_13``, and a load also counts as far when an SRAM
  or AFE lies across both L-shaped paths from the driver, nor may a macro
  lie between a load and the seed of its group. The tree completion split
  off 60 groups (42 on ``route_13``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12
     - route_13
     - route_14
   * - Setup WNS, sign-off (ns)
     - +0.122
     - +0.131
     - +0.249
   * - Hold WNS, sign-off (ns)
     - +0.040
     - -0.026
     - -0.022
   * - Flop clock pins over 150 ps at typical
     - 3 (217.0 ps)
     - 1 (185.4 ps)
     - 0
   * - core_clk insertion, slow (ns)
     - 2.409
     - 2.643
     - 2.600
   * - core_clk skew, slow (ns)
     - 0.436
     - 0.547
     - 0.544
   * - Scan shift simulation of the final netlist
     - PASS
     - FAIL
     - FAIL

``route_14``'s ``signoff run`` (``--out build/signoff_r14``)::

   FAIL  slack       hold/scan_shift/fast_1p32V_m40C -0.021517 ns (at least 0),
                     u_core.u_host_tx.u_out_fifo.storage[25][7]$_DFFE_PP_/Q to
                     u_core.u_host_tx.u_out_fifo.rd_data[7]$_DFFE_PP_/D
   FAIL  electrical  slew/func/slow_1p08V_125C and slew/scan_shift/slow_1p08V_125C:
                     u_pad_scan_in_3/p2c 1.253 ns (at most 1.2)
   PASS  clocks      13 of 13
   FAIL  record      (the trial's build kept an older runs/signoff.csv)

``route_13`` failed the same hold path (-0.02642 ns, from ``storage[22][7]``)
and, on the one core_clk net below bank 7 that only ``route_14`` treats,
the clock-pin slew (185.42 ps). DRC and LVS pass on both.

Diagnosis
---------

The groups put the clock pins within the limit, but they add up to four
repeaters and a buffer on the host_clk branches that reach the east edge,
where the output stream registers and the read side of the output FIFO
sit. The FIFO's storage flops are written on core_clk and read into
``rd_data`` on host_clk; in the scan-shift mode both clocks are timed
together, and the later host_clk arrival at ``rd_data`` takes the hold
margin of that path below zero at the fast corner. The same depth
difference makes a scan link race in the zero-delay scan shift simulation:
chain 3 drops a bit from cycle 1,541 on (791 mismatches) on both trials. The
repair after routing repairs hold with a 0.05 ns margin on the flow
constraints, in which scan_en and test_mode are free; its own extraction gave
+0.054 ns (route_13) and +0.065 ns (route_14), and the sign-off's scan-shift
mode at the fast corner -0.026 and -0.022 ns. Why the two differ on this path
was not looked into.

The scan-in pad's core-side output ``u_pad_scan_in_3/p2c`` drives its net at
1.253 ns of slew at the slow corner on ``route_14``, against 1.2 ns; the pad
output is not repaired (``DONT_BUFFER_PORTS``), and the net's routing
changed with the tree.

Next: keep the host_clk branches to the depth of the core_clk tree they
cross into (the groups without the repeater chains, or a tree of its own for
the east host_clk flops), and time the repair's hold in the scan-shift mode.
