# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_07_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design (run `route_07`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

The figures are from run `route_07` (`make signoff` on commit `57286a1`,
recorded in `runs/route_07.rst`) unless the row says otherwise. The commits
after it change only the scan-link exception in `constraints/func.sdc` and the
records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 34,428 standard cells after synthesis (signoff `size` passes, ceiling 60,000) | `route_07` |
| Core and die | 52% starting utilization | core 1819.2 x 1818.2 um, die 2520 x 2520 um; 72.8% of the core after routing, macros included | `route_07` |
| Routed setup slack, slow corner | at least 0 | -0.353 ns (12 endpoints, -1.62 ns in all), signoff `slack` | `route_07` |
| Routed hold slack, every corner and mode | at least 0 | -0.011 ns at fast on one endpoint, met elsewhere | `route_07` |
| Slew and capacitance limits | none over | 107 slew and 10 capacitance pins over at slow, on the history nets | `route_07` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.653 slow, 1.812 typ, 1.271 fast | `route_07` |
| Clock skew | at most 0.7 ns | 0.729 slow, 0.542 typ, 0.400 fast | `route_07` |
| SRAM clock pins against their flops | at most 0.1 ns early | every pin within | `route_07` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | met (+3.21 ns on `host_out_valid`, the first output path in the signoff slow setup report) | `route_07` |
| AFE pins against their figures | every pin within | all pass at each corner | `route_07` |
| Static IR drop | 3% per core rail | 1.17% VDD, 1.21% VSS (`scripts/power_report.tcl`, stand-in) | `route_07` |
| Power | reported | 198.6 mW at typical, 0.2 activity (stand-in) | `route_07` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_07` |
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
eight threads (`runs/route_07.rst`).

## Status

Not signed off, and the RTL is not frozen. The last whole `make signoff` is
run `route_07` (`runs/route_07.rst`): `SIGNOFF FAIL` with 20 groups passed,
LVS clean, and the misses listed in `signoff/pending` with their figures.
Every project script ran on its routed GDS. Run `route_06`
(`runs/route_06.rst`) is the whole run before it, on the RTL before the split
multiply.

Since `route_07` the scan link between the clocks is named by the lockup latch
output in `constraints/func.sdc`. The sign-off timing found no path for the
earlier form on `route_07`, so its `exceptions` group failed; the new form
passes `signoff run --early` on the placements of `route_06` and `route_07`.

Open:

- Setup at the slow corner, -0.353 ns on `route_07`: lane 4's update adder.
  Before the repair after routing the history window loads are worst, because
  the flow's estimate before routing is 1.8 ns more optimistic than the
  extraction.
- Hold, -0.011 ns at the fast corner on one bank data pin: synthesis merged the
  bank write-data register into the multiplicand register.
- Slew and capacitance misses on the history nets, and one clock pin over the
  150 ps clock slew limit at typical.
- core_clk skew 0.729 ns at the slow corner (`scripts/clock_report.tcl`).
- Metal2 covers 34.8% of the die against 35%, and Metal1, Metal2 and Metal3
  density is short in 800 um windows that hold an AFE outline, which has no
  layout in this GDS (KLayout DRC).
- The scan shift simulation uses the kit's zero-delay cell models, so a link
  between clock leaves of different depth can race. It failed on `route_06`
  and passes on `route_07`. It needs annotated delays.
- The floorplan check's utilization window (47 to 60%) was written for the
  placed design, and the final database reads 62.1%.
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
