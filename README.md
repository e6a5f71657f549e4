# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_10_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design (run `route_10`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

The figures are from run `route_10` (recorded in `runs/route_10.rst`): the
routed database that `make signoff` built on commit `cd19b22`, taken on from
its clock tree on commit `98794fc` (`route_08`), then the repair after routing,
the finished GDS and views of commit `42d0134`, and `make signoff-checks` on
commit `51d1986`. The commits after it change only records and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 34,664 standard cells after synthesis (signoff `size` passes, ceiling 60,000) | `route_10` |
| Core and die | 52% starting utilization | core 1819.2 x 1818.2 um, die 2520 x 2520 um; 60.3% of the core after placement (listed miss, window 47 to 60%), 73.4% after routing, macros included | `route_08`, `route_10` |
| Routed setup slack, every corner and mode | at least 0 | +0.051 ns, signoff `slack` passes | `route_10` |
| Routed hold slack, every corner and mode | at least 0 | +0.059 ns, signoff `slack` passes | `route_10` |
| Slew and capacitance limits | none over | 2 slew pins over at slow (2.536 ns against 2.507 ns, one net); capacitance met | `route_10` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.517 slow, 1.716 typ, 1.200 fast | `route_10` |
| Clock skew | at most 0.7 ns | 0.485 slow, 0.369 typ, 0.286 fast | `route_10` |
| Clock-pin slew | at most 150 ps | met at every corner and mode, signoff `clocks` | `route_10` |
| SRAM clock pins against their flops | at most 0.1 ns early | every pin within | `route_10` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | constrained, met | signoff `slack` |
| AFE pins against their figures | every pin within | 94 of 94 at each corner | `route_10` |
| Static IR drop | 3% per core rail | 1.21% and 1.15% (`scripts/power_report.tcl`, stand-in) | `route_10` |
| Power | reported | 200.9 mW at typical, 0.2 activity (stand-in) | `route_10` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_10` |
| Metal density | 35% of the die, 25% in every 800 um window | Metal2 35.1% of the die; three windows holding an AFE outline under 25% | `route_10` |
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
netlist, the floorplan and scan-chain check of the placed database and the
AFE supply electromigration check. It fails when any of them fails; a
floorplan check whose row is in `signoff/pending` is reported as open instead,
in CI too. It took about two and a half hours on eight threads
(`runs/route_07.rst`). `make signoff-checks` runs the sign-off command and the
checks alone on a finished build, so a build can be taken on from the stage
that changed.

## Status

Not signed off. The RTL is frozen: no miss of the runs below calls for an RTL
change. The core is 1819.2 x 1818.2 um at (350, 350) um and the die 2520 x 2520
um, and the routed design fills 73.4% of the core, macros included (run
`route_10`).

Run `route_10` (`runs/route_10.rst`) ended `SIGNOFF OPEN`: 23 groups passed,
setup and hold are met at every corner in both modes, LVS is clean, and
everything that failed is listed in `signoff/pending` with its figure. Every
project script ran on its routed GDS; all pass but the floorplan check's
utilization, which stands as a listed miss. `route_08` (`runs/route_08.rst`)
fitted the flow's wire parasitics to the extraction, which brought the
estimate before routing from 1.8 ns to 0.04 ns of the extraction, and
`route_09` and `route_10` (`runs/route_09.rst`) made the repair after routing
work on fresh global routes instead of an extraction that the repair's own
buffers left incomplete.

The `route_10` build was taken on from the clock tree of a clean `make
signoff` after a global-routing setting changed, and its repair was run twice
on the same routed database. A clean `make signoff` of the present commit has
not been run from start to end; the changes since the clean start act only
from global routing on.

Open:

- Two pins over the slew limit at the slow corner, one net 1% over
  (`electrical`).
- Metal1 and Metal2 density is short in 800 um windows that hold an AFE
  outline (24.1% to 24.4% against 25%), which has no layout in this GDS.
- The placed design fills 60.3% of the core against the floorplan check's 47
  to 60% window around the 52% start. The design has grown since the core was
  sized; the core must be sized again from the present synthesis.
- The scan shift simulation uses the kit's zero-delay cell models, so a link
  between clock leaves of different depth can race (it failed on `route_06`).
  Icarus Verilog could not take annotated delays for this netlist.
- The project's own OpenSTA session (clock report) gives -0.107 ns setup at
  slow where the sign-off gives +0.051 ns; the cause was not found.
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
