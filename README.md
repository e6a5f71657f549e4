# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_17_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design of release 1.0 (run `route_17`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

The table gives release 1.0. Its figures are from run `route_17` (recorded in
`runs/route_17.rst`): a clean `make signoff` from synthesis to the project's
checks, on commit `f546ae9`, in a fresh checkout with an empty build folder,
which ended `SIGNOFF PASS` with every project check passing. `signoff run
--release` on the same build ended `SIGNOFF PASS`. Later commits leave release
1.0's RTL, constraints and flow as they are and add release 1.1 beside it; run
`route_18` rebuilt release 1.0 from them with the same layout and figures.
`runs/signoff.csv` holds the figures of both releases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 34,664 standard cells after synthesis (signoff `size` passes, ceiling 60,000) | `route_17` |
| Core and die | 52% starting utilization, die at most 6,760,000 um2 | core 1899.4 x 1897.6 um, die 2600 x 2600 um (6,760,000 um2, signoff `goals` passes); 51.9% of the core at the floorplan, 55.3% after placement (window 47 to 60%), 67.2% after routing, macros included | `route_17` |
| Routed setup slack, every corner and mode | at least 0 | +0.063 ns at slow (lane 4 multiply), signoff `slack` | `route_17` |
| Routed hold slack, every corner and mode | at least 0 | +0.097 ns at fast, functional and scan shift, signoff `slack`; the worst path ends at a history SRAM data pin, so it rests on the kit's fast SRAM view, characterized at -55 C | `route_17` |
| Slew, capacitance and fanout limits | none over | none over at any corner or mode, signoff `electrical` | `route_17` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.779 slow, 1.850 typ, 1.304 fast | `route_17` |
| Clock skew | at most 0.7 ns | core_clk 0.401 slow, 0.314 typ, 0.253 fast; host_clk 0.141, 0.106, 0.086 | `route_17` |
| Clock-pin slew | at most 150 ps | 57.6 ps at typical (signoff `clocks`); 88, 58 and 39 ps at slow, typical and fast | `route_17` |
| SRAM clock pins against their flops | at most 0.1 ns early | every pin within | `route_17` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | met, 3.381 ns to spare at slow | signoff `slack`, `route_17` |
| AFE pins against their figures | every pin within | 94 of 94 at each corner | `route_17` |
| Static IR drop | 3% per core rail | 1.08% VDD, 0.91% VSS (signoff `ir`, workload activity) | `route_17` |
| Power | reported | 274.6 mW at typical on the workload run (signoff `power`), of which 149.8 mW is charged to the pad cells, most of it to the 18 analog pads through their unconnected 15 pF `padres` pin at the tool's default activity | `route_17` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_17` |
| Metal density | 35% of the die, 25% in every 800 um window | signoff `drc` passes | `route_17` |
| Signal routing layers | Metal1 to Metal5 | none above Metal5 outside the pads (`scripts/check_floorplan.py --routed`) | `route_17` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | signoff `mutants`, `route_17` |
| Coverage | 90% of lines and branches | 99.75% and 99.46% | signoff `coverage`, `route_17` |

### Release 1.1

Release 1.1 changes two register behaviours: a read of `DC0_HI` or `DC1_HI`
also captures the offset's low half, and `DC0_LO` or `DC1_LO` returns it, so
that a 32-bit offset reads as one value (`doc/interface.rst`, Reading a DC
offset). It is built as an ECO on release 1.0's routed database
(`eco/dc_read`): 86 cells and 63 diodes go into free sites, no cell of release
1.0 moves, and only the 472 nets whose pins changed or whose wires crossed a new
cell are routed again. The figures are from run `route_18` (`runs/route_18.rst`),
whose sign-off of the ECO ended `SIGNOFF PASS` with every project check passing.

| Target | Specification | Release 1.1 | Run |
|---|---|---|---|
| Torn DC offset reads | none | `dc_read` passes (it fails on release 1.0) | bench `idle,dc_read`, signoff `bench` |
| Symbol period and loop | 93 and 10 cycles | 91 and 10 cycles | signoff `bench` |
| Routed setup and hold slack | at least 0 | +0.063 ns at slow, +0.097 ns at fast | `route_18` |
| Insertion delay, core_clk | at most 3.5 ns | 2.727 slow, 1.806 typ, 1.271 fast | `route_18` |
| Clock skew, core_clk | at most 0.7 ns | 0.348 slow, 0.271 typ, 0.220 fast | `route_18` |
| Slew, capacitance, fanout | none over | none over, signoff `electrical` | `route_18` |
| AFE pins | every pin within | every pin within at each corner | `route_18` |
| Static IR drop | 3% per core rail | 1.08% (signoff `ir`) | `route_18` |
| Cells added, moved, removed | ECO bounds: 172, 0, 0 | 86, 0, 0 (signoff `frozen`, `goals`) | `route_18` |
| Nets rerouted | ECO bound: 472 | 411 of release 1.0's nets | `route_18` |
| Mutants and coverage | 26 of 30, 14 of 20, 90% | 30 of 30, 19 of 20, 99.75% and 99.47% | signoff on the patched copy |

## Running

The tools are the installed IHP SG13G2 kit, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog and KLayout, and the sign-off command `signoff`, which
the project needs: only its `SIGNOFF PASS` counts as signed off.

The test command, which continuous integration runs, is

```sh
make ci
```

It runs the reference-model tests, the AFE view checks, the unit tests, the
four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement, the floorplan and scan-chain check, the scan shift
simulation of the placed netlist, the AFE supply electromigration check and
`signoff run --early` on the placed database.

`make ci` also runs the release 1.1 copy's `lock`, `design`, `bench`,
`mutants` and `coverage` (`make eco-function`).

`make signoff` rebuilds everything from a clean build folder: synthesis, the
flow to a routed database, the repair after routing (`make eco`: the
functional repair, then the scan shift hold repair and the detailed route),
the finished GDS with seal ring and fill (`make finish`), the hand-off views
and their manifest (`make views`), then the whole `signoff run` and the
project's own checks: the clock tree and AFE pin reports at every corner, the
power and IR-drop report (`make power-check`), the four-state and scan shift
simulations of the final netlist, the floorplan and scan-chain check of the
placed database with the layer check of the routed one, the AFE supply
electromigration check and the check of the views (`make check-views`). It
fails when any of them fails; a floorplan check whose row is in
`signoff/pending` is reported as open instead, in CI too. Beside release
1.0's sign-off it builds release 1.1 (`make eco-dc-read`: the patched copy's
synthesis, the ECO script, the final report, GDS and fill), writes its views
and runs the same sign-off and checks on it with
`signoff/shdsl_ec_chip_dc_read.toml`. In `route_18` the whole took 2 h 29 min
on eight threads (`runs/route_18.rst`). `make signoff-checks` runs the sign-off command and the
checks alone on a finished build, so a build can be taken on from the stage
that changed.

## Hand-off views

`make views` writes every view into `views/` of the build folder from the
routed database: the GDS with seal ring and fill, the final netlist and one
with supply pins, the abstract LEF, Liberty models at the slow, typical and
fast corners (each written in a session with only its corner loaded), SPEF at
each corner (one set for the routed database and one for the netlist), the
SDC of each mode as read against the final netlist, the AFE views that the
layout was signed off with, the AFE pin report at each corner, and
`MANIFEST.tsv` with each file's size and checksum, the run and the commit.
`doc/integration.rst` says what each view is for and what `make check-views`
checks.

## Status

Release 1.0 and release 1.1 are both signed off.

| Release | Commit | Run | Sign-off | `--release` | Views |
|---|---|---|---|---|---|
| 1.0 | `f546ae9` (tag `v1.0`) | `route_17`, rebuilt unchanged in `route_18` | `SIGNOFF PASS`, every project check passes | `SIGNOFF PASS` (route_17 and route_18) | `runs/route_17_manifest.tsv` |
| 1.1 | `e69a73e` (tag `v1.1`) with the ECO's views | `route_18` | `SIGNOFF PASS` with `signoff/shdsl_ec_chip_dc_read.toml`, every project check passes | `SIGNOFF PASS`, 31 groups with `record` (route_18) | `runs/route_18_dc_read_manifest.tsv` |

Run `route_17` (`runs/route_17.rst`), a clean `make signoff` of commit
`f546ae9`, ended `SIGNOFF PASS` with 29 groups passed, and every project check
passed on it: the clock report, the AFE pin report at every corner, power and
IR drop, four-state, scan shift, floorplan and routed layers, AFE supply
electromigration and the view check. `signoff run --release` on the same build
ended `SIGNOFF PASS` with 30 groups passed, `record` among them.
`signoff/pending` is empty, and no `tool:` row stands.

Run `route_18` rebuilt release 1.0 from a clean checkout with the same layout
(equal netlists, LEF and SDC; GDS equal but for its dates) and the same
sign-off figures, then built release 1.1 as an ECO on it and signed it off. The
run was not started from one commit: the checkout moved from `3c5cce2` to
`e69a73e` while release 1.0's flow ran, before the ECO stage read the files
that changed, so every file it read is that of `e69a73e`
(`runs/route_18.rst`).

The sizing on the extracted wires in `flow/eco.tcl` cleared the two misses of
`route_16`: setup went from -0.073 to +0.063 ns, and the SRAM read-enable slew
of bank 6 (0.659 ns against 0.595) is gone.

Known weaknesses, none of them a failing check:

- The power figure of the sign-off charges most of its 149.8 mW of pad power
  to the analog pads, through their unconnected `padres` pin at the tool's
  default activity; the logic, clock tree and macros draw the rest.
- The Liberty model of the chip has no OCV derate on its input checks, so at
  the host input ports it reads up to 0.213 ns optimistic at the slow corner
  (`route_17`, within the view check's 0.25 ns allowance).
- The abstract LEF and the GDS label each analog signal port on a Metal3
  square at the inner edge of its pad, where the AFE wiring meets it, not on
  its bond pad.
- The sign-off's DRC did not run the kit's extra rules, which it leaves out
  above 10,000 cells; LVS and DRC take the AFE, SRAMs and pad cells as black
  boxes.
- One control mutant survives, the pass sequencer's write-back-done flag stuck
  at 1, which no run can observe (`doc/verification.rst`).
- The release 1.1 ECO routes no antenna repair of its own: it places diodes at
  the inputs of its new cells on long nets, and a pin left over the antenna
  rule starts the whole ECO again with a diode there. `route_18` needed three
  rounds (20 min); after five the ECO falls back to routing every net.
- The ECO routed again one trunk net of the `core_clk` tree whose wire crossed
  the new cells, so release 1.1's insertion and skew differ from release
  1.0's (both within their limits).
- The hand mutants of the capture logic (69, all caught) ran outside `make ci`.
- The comments of `flow/eco.tcl` and `flow/eco_shift.tcl`, release 1.0's
  repair scripts, say that the detailed router cannot read back its own wires.
  It can; the misreading came from an extraction earlier in the same session
  (`runs/route_18.rst`). The scripts are kept as release 1.0 built them.

The RTL is frozen. The core is 1899.4 x 1897.6 um at (350.4, 351.5) um and
the die 2600 x 2600 um; the placed design fills 55.3% of the core and the
routed design 67.2%, macros included (run `route_17`).

## Documents

- `doc/specification.rst`: the plan, with the pass, the units, clocks,
  floorplan and power.
- `doc/interface.rst`: pins, packets, registers and resets.
- `doc/integration.rst`: the AFE views and what chip integration needs.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of flow runs and their records.
