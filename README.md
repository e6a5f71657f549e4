# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_06_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design (run `route_06`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

The figures are from run `route_06` (`make signoff` on commit `a93cbdf`,
recorded in `runs/route_06.rst`) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 31,734 standard cells after synthesis (signoff `size` passes) | `route_06` |
| Core and die | 52% starting utilization | core 1819.2 x 1818.2 um, die 2520 x 2520 um; 71.6% of the core after routing, macros included | `route_06` |
| Routed setup slack, slow corner | at least 0 | -1.109 ns (61 endpoints, -23.84 ns in all), signoff `slack` | `route_06` |
| Routed hold slack, every corner and mode | at least 0 | met at every corner and mode (+0.040 ns) | `route_06` |
| Slew and capacitance limits | none over | 39 slew and 5 capacitance pins over at slow, on the history window nets | `route_06` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.528 slow, 1.697 typ, 1.174 fast | `route_06` |
| Clock skew | at most 0.7 ns | 0.669 slow, 0.474 typ, 0.344 fast | `route_06` |
| SRAM clock pins against their flops | at most 0.1 ns early | history SRAM 0 0.125 ns early at slow, every other pin within | `route_06` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | met (+3.43 ns on `host_out_data[0]`, signoff timing report at slow) | `route_06` |
| AFE pins against their figures | every pin within | all pass at each corner | `route_06` |
| Static IR drop | 3% per core rail | 1.20% VDD, 1.13% VSS (`scripts/power_report.tcl`, stand-in) | `route_06` |
| Power | reported | 194.4 mW at typical, 0.2 activity (stand-in) | `route_06` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_06` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | signoff `coverage` |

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

`make signoff` rebuilds everything from a clean build folder: synthesis, the
flow to a routed database, the repair after routing (`make eco`), the finished
GDS with seal ring and fill (`make finish`), the hand-off views (`make views`),
then the whole `signoff run` and the project's own checks: the clock tree and
AFE pin reports at every corner, the power and IR-drop stand-in
(`make power-check`), the four-state and scan shift simulations of the final
netlist, the floorplan and scan-chain check and the AFE supply
electromigration check. It fails when any of them fails. It took about two and a half hours on
eight threads (`runs/route_06.rst`).

## Status

Not signed off, and the RTL is not frozen. The last whole `make signoff` is
run `route_06` (`runs/route_06.rst`): `SIGNOFF FAIL` with 22 groups passed,
LVS clean, hold met everywhere, and the misses listed in `signoff/pending`
with their figures. Every project script ran on its routed GDS.

Since `route_06` the RTL has changed again, on what that run showed. Each lane
multiplies each half of its coefficient word beside its own bits and adds the
halves in the stage that carries the product to the tree, and each lane masks
its own bank word for a host read, so that no lane select crosses the column.
The bench, coverage and mutants pass on it (91 cycles a symbol, a loop of 10).
Each macro halo is now drawn as a ring of blockages, because the macro placer's
fit check counted a blockage over a macro a second time and refused the larger
design. `make signoff` on this RTL had not finished when these figures were
recorded.

Open:

- Setup at the slow corner, -1.109 ns on `route_06`: lane 4's multiply, the
  host read gather's lane select and the history address.
- Slew and capacitance misses on the history window nets. The repair after
  routing buffered few of them.
- The history SRAM 0 clock pin is 0.125 ns early against its flops at the slow
  corner.
- The scan shift simulation of the final netlist fails on one link of chain 3.
  The kit's cell models have zero delays, and that link's capturing clock leaf
  is three buffers deeper than its launching one. Hold in the `scan_shift`
  mode is met in the sign-off timing. The simulation needs annotated delays.
- The floorplan check's utilization window (47 to 60%) was written for the
  placed design, and the final database reads 60.9%.
- Metal1, Metal2 and Metal3 density in 800 um windows that hold an AFE
  outline, which has no layout in this GDS (KLayout DRC).
- Power, IR drop and the gate-level simulation of the final netlist are
  blocked by a fault of the sign-off command's bench builder with the kit's
  analog pad (`tool:` rows); `scripts/power_report.tcl` stands in for power
  and IR drop.
- The routing limit counts the bond pads, which are ports on TopMetal2;
  the specification's requirement is about signal routing, which stays on
  Metal2 to Metal5.

## Documents

- `doc/specification.rst`: the plan, with the pass, the units, clocks,
  floorplan and power.
- `doc/interface.rst`: pins, packets, registers and resets.
- `doc/integration.rst`: the AFE views and what chip integration needs.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of flow runs and their records.
