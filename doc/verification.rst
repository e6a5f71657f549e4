Verification
============

The chip is verified against the interface document and the specification by a
reference model, a top-level testbench that sees only the pins, unit tests of the
larger units, and the project's own checks of what the sign-off command does not
measure. The sign-off command ``signoff`` runs the testbench on the RTL and on the
netlists, draws mutants and measures coverage.

Reference model
---------------

``model/ec_model.py`` computes every ``RESIDUAL`` packet from the symbols sent and
the samples received, with integers only. It holds the 640 coefficients in pass
order, the history of both pairs, the signs and the DC offsets, and each call of
``tick`` runs one pass as the interface document's sections Residual and
Coefficient update give it. The module also encodes and decodes every packet.
``python3 -m pytest -q tests/test_model.py`` checks it against small cases worked
out by hand and against a second implementation of the formulas.

``model/gen_cases.py`` writes the vector cases in ``tests/cases`` from fixed
seeds. Each case holds its setup, the channel taps, the noise, the codes sent, the
initial coefficients and the expected fields of every residual packet. You run
the script again after any change to the model, and the model tests show when the
committed vectors no longer match.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Case
     - Ticks
     - Purpose
   * - ``workload``
     - 2000
     - Adaptation and DC tracking from zero coefficients at the full symbol rate. The mean residual falls from 1120 and 794 to 220 and 204 sample steps.
   * - ``gap93``
     - 300
     - Strobes exactly 93 core cycles apart, with a zero first residual on pair 0
   * - ``noadapt``
     - 200
     - No update, so the residual equals the sample, including clipped samples
   * - ``preload``
     - 200
     - Random preloaded coefficients without update, which checks the tap order and the estimate
   * - ``preload_adapt``
     - 300
     - Preloaded coefficients at the 32-bit limits with update on, so coefficients and residuals saturate

Testbench
---------

The testbench in ``tb/`` drives the chip only at its pins and checks every output
packet against its own model of the canceler and, in the vector runs, against the
case files. Its twelve runs and what each checks are listed in ``tb/README.rst``.
The ``workload`` run is the sustained workload: both pairs at the full symbol
rate with adaptation on, every residual checked, and the activity for power. It
prints ``FIGURE symbol_cycles`` and ``FIGURE loop_cycles`` from the chip's own
``PASS_CYCLES`` and ``LOOP_CYCLES`` registers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check (signoff 1.6d, ``make function``)
     - Bar
     - Result
   * - Bench runs passing
     - all 12
     - 12 of 12
   * - ``bench_symbol_cycles``
     - at most 93
     - 91
   * - ``bench_max_loop_cycles``
     - at most 10
     - 10
   * - Mutants caught, all modules
     - 26 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20
   * - Line and branch coverage
     - 90%
     - 99.76% and 99.48%

The figures are from ``signoff run --only lock,design,bench,mutants,coverage``
on commit ``d09fc48``. The whole sign-offs of runs route_20, route_21 and
route_22 gave the same figures, and so did ``make function`` on commit ``d0f7601``, whose
AFE model declares its settings at their reset values. One control mutant survives: the write-back-done flag of the pass sequencer stuck
at 1. Pair 1's sign always reaches the lanes six cycles after the last
write-back, so the flag never decides when the pass ends, and no run can see it.

DC offset read
~~~~~~~~~~~~~~

The ``dc_read`` run is written from the interface document's section Reading a
DC offset, and follows ``idle`` in one simulation (``+test=idle,dc_read``),
because the sign-off allows twelve bench runs. Both offsets walk across bit 16
in both directions, and every pair of ``_HI`` and ``_LO`` reads must give an
offset that the model held at the ``_HI`` read. Steps of 2^0 to 2^12 make every
captured bit read as 0 and as 1, an ``_LO`` read alone must return the last
capture, and both halves are read in the first host cycle after a chip reset
and after a canceler reset. On the release 1.0 RTL, which had no capture, the
run fails on torn reads, for example::

   FAIL 250933.300 ns: back to back, 24 cycles after a tick: DC0_HI 0x0006 and DC0_LO 0x0004 give 0x00060004, not an offset held at the DC0_HI read (0x0006c004 0x00070004, passes 31 to 32)

The capture logic was also mutated by hand on release 1.1's sources (commit
``55cec9f`` with ``eco/dc_read/rtl.patch``), each mutant built and run with
``+test=idle,dc_read``: every bit of both capture registers stuck at 0 and at 1
(64 mutants), the capture on every cycle rather than on a read, each pair's
capture on another address, a reset value of 1, and ``DC1_LO`` returning pair
0's capture. All 69 failed the run. These hand mutants are not part of
``make ci`` and were not run again on the present sources.

Resets
~~~~~~

Three runs test the resets. ``resets`` gives the canceler reset with the AFE
conversions running throughout, at strobe spacings of 93 and 94, 110, 130 and 150
core cycles, with the command at steps of 5 to 13 cycles across the symbol
period and coefficient traffic right behind it, and with strobes 92 cycles after
a tick at the reset start, which must count as gaps. It also gives the chip reset
in mid-pass, in mid-packet, together with a canceler reset and across a register
read, and test mode, with chip resets 5 to 25 ns longer than the minimum.
``cancel`` follows it in one simulation (``+test=resets,cancel``). It sweeps the
command across the period at spacings of 93 to 102 cycles with passes running,
followed by a ``REG_READ`` of ``CONTROL`` or by 64 ``STEP`` writes, and sends 16
commands back to back and then 25 ``STEP`` writes, with no ticks and with passes
running. Across every canceler reset the runs check that each strobe gives its
codes and one ``RESIDUAL`` packet, that ticks from the command to the end of the
clear have ``PASS`` clear and take their symbol, that a tick later than the
bounds of the interface document's Resets section has ``PASS``, the reset start
against its bound, and that no input byte is lost.

``reset_sweep`` holds ``rst_n`` low for the 200 ns minimum of the interface
document's Resets section, or up to 1.6 ns more where the release would meet a
clock edge. It starts from random contents, resets at random points of traffic
with strobes arriving in the reset, and sweeps the reset in steps shorter than a
core cycle across a transfer through both FIFOs (127 resets) and across a
canceler reset from its command to the reply behind it (140 resets). A
``SYMBOLS`` packet sent right behind the release must leave at a tick in the
clear, and with the FIFO empty that tick must send code 16 with ``IDLE`` and an
underrun. ``STATUS.PASS`` must read 0 around the end of the clear with a
coefficient write waiting. The input stream carries start-of-packet bytes during
every reset, and the first packet after each one reaches the pins in the first
host cycle after the release. Every reset is checked for bytes taken or sent in
reset, codes and packets from strobes in reset, the registers, the clear and the
next access.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Reset check (commit ``d09fc48``)
     - Result
   * - Minimum-length resets at power-up, in traffic, across both FIFOs and across a canceler reset
     - pass
   * - Strobes at the first three core edges after ``rst_n`` rises are ignored
     - pass
   * - A strobe at the fourth and fifth core edges is a tick in the clear, with its symbol or an underrun
     - pass
   * - Canceler reset start after the decode, with a ``REG_READ`` behind the command
     - at most 98 cycles measured (bound 102)
   * - Longest ``COEF_READ`` stall behind a command measured
     - 172 cycles (bound about 280, not reached by the sweep)
   * - Ticks in a canceler reset or clear that took their symbol
     - 144 of 144

In ``cancel`` the residual values after a burst of 64 ``STEP`` writes are not
compared with the model until the next clear, because the bench cannot place
each write against the ticks. Flags, codes and sequence numbers are still
checked there.

Each test added for the canceler reset, the ticks in the clear, ``STATUS.PASS``
and the AFE model's ``sample_clk`` failed on the sources before their mend
(commit ``92d74b2``), for example ``RESIDUAL 5 has PASS, its tick came 80 core
cycles after the canceler reset command`` at 93-cycle spacing, ``no ticks: STEP
after the burst read 0x1215, expected 0x1218``, ``strobe at core edge 4:
TX_UNDERRUNS read 0x0, expected 0x1``, ``chip reset 12: STATUS.PASS read 1 in 1
of 8 reads around the end of the clear, no pass ran`` and ``only 0 of 24
residuals came``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it holds
   * - ``tests/check_afe_views.py``
     - The AFE LEF and Liberty agree with the stub, the pins lie on their edges and tracks, and OpenSTA sees 2.4 ns latest and 0 ns earliest outputs, 1.5 ns setup and 0.2 ns hold at every corner
   * - ``tests/unit/host_run.sh``
     - Both asynchronous FIFOs across unrelated clocks, the packet engine's parsing and drop rules, the register file, the output stream and the reset control
   * - ``tests/unit/run_canceler.sh``
     - A few passes of the canceler core against a small model, with the pass timing counts
   * - ``tests/fourstate/run.sh``
     - In Icarus, from all-X state, no control output is unknown from the middle of the 200 ns reset on, and an ID read returns known bytes; also on a netlist with ``--netlist``
   * - ``tests/afe_model/run.sh``
     - The chip on the RTL with the AFE behavioural model, driven only at its pins and calling nothing in ``afe_channel_pkg``: after the reset and the clear, ten ``SYMBOLS`` packets and 20 periods of ``sample_clk`` at 702.2 ns must give, at each AFE, 20 strobes 0.2 ns after the third rising ``clk`` edge later than each ``sample_clk`` edge, one cycle long with ``rx_sample`` 0, and 20 ``RESIDUAL`` packets in sequence (ten with symbols, ten idle), ``STATUS`` empty and ten underruns; once from zeroed and once from random variables. ``--model DIR`` runs it on another copy of the model, such as the ``afe/`` folder of the hand-off views
   * - ``scripts/check_floorplan.py``
     - Outline, utilization of the placed design, pad order and sides, macro orientation, AFE halo and blockages, core ring, supply connections, routing layers and scan flops. With ``--pending signoff/pending`` a failing check whose row is listed there is reported as open, and a listed check that passes fails
   * - ``scripts/clock_report.tcl``
     - Insertion from the ``core_clk`` pad to every sink, skew, SRAM clock pins against their capture flops, utilization and clock-pin slew, one corner a run
   * - ``scripts/afe_pin_report.tcl``
     - Every AFE digital pin against its figures at one corner: clock arrival, output valid, setup and hold
   * - ``scripts/check_floorplan.py --routed``
     - No wire or via of a signal or clock net above Metal5 outside the pad and bond-pad cells of the routed database
   * - ``tests/scan/run.sh``
     - In Icarus, with 100 ps of clock-to-output on every sequential cell, every chain shifts from ``scan_in`` to ``scan_out`` and every stage holds its bit in the order of the chain list
   * - ``tests/views/check_views.py``
     - The hand-off views against the manifest, one another and the sign-off's constraints, the Liberty models timed against the netlist with its parasitics, and the GDS top cell and labels against the ports
   * - ``scripts/power_report.tcl``
     - Power at 0.2 activity and static IR drop from the core supply pads at the typical corner, beside the sign-off's own power and IR checks
   * - ``scripts/check_afe_em.py``
     - DC electromigration of every wire and cut of the AFE supply nets at the stated currents
   * - ``scripts/pad_edge_drc.py``
     - The kit's main deck and extra rules (its ``run_drc.py``, density left out) on a band along the pad ring's inner edge on each side, cut out of the GDS from 20 um inside the pads to 30 um beyond them, where the sign-off command reads no cut inside a pad. A marker within 2 um of its band's cut edge in every placement is listed and not judged; any other fails. ``make signoff`` runs it on the final GDS and ``make ci`` on the placed chip (``make pad-edge-drc-placed``)
   * - ``tests/pad_edge_drc/run.sh``
     - The pad edge check on a small layout of four analog pads: a Via2 array that starts at the pad's edge, 0.10 um from the pad's own cuts, must fail with V2.b and V2.b1 markers, and the array 0.3 um above the edge, as the flow draws it, must pass

Each of these was seen to fail on a deliberately broken input, as its record or
commit message says.
