# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_12_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design (run `route_12`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

The figures are from run `route_12` (recorded in `runs/route_12.rst`): a clean
`make signoff` from synthesis to the project's checks, on commit `06e03d1`.
The commits after it change the pending list, records and documents.
`runs/signoff.csv` holds the figures that `route_11` recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 34,664 standard cells after synthesis (signoff `size` passes, ceiling 60,000) | `route_12` |
| Core and die | 52% starting utilization | core 1899.4 x 1897.6 um, die 2600 x 2600 um; 51.9% of the core at the floorplan, 55.3% after placement (window 47 to 60%), 67.3% after routing, macros included | `route_12` |
| Routed setup slack, every corner and mode | at least 0 | +0.122 ns, signoff `slack` passes | `route_12` |
| Routed hold slack, every corner and mode | at least 0 | +0.040 ns, signoff `slack` passes | `route_12` |
| Slew and capacitance limits | none over | none over, signoff `electrical` passes | `route_12` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.409 slow, 1.591 typ, 1.094 fast | `route_12` |
| Clock skew | at most 0.7 ns | 0.436 slow, 0.301 typ, 0.220 fast | `route_12` |
| Clock-pin slew | at most 150 ps | 3 of 6,159 pins over at typical, worst 217.0 ps (listed miss, signoff `clocks`) | `route_12` |
| SRAM clock pins against their flops | at most 0.1 ns early | every pin within | `route_12` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | constrained, met | signoff `slack` |
| AFE pins against their figures | every pin within | 94 of 94 at each corner | `route_12` |
| Static IR drop | 3% per core rail | 1.19% and 1.17% (`scripts/power_report.tcl`, stand-in) | `route_12` |
| Power | reported | 197.9 mW at typical, 0.2 activity (stand-in) | `route_12` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_12` |
| Metal density | 35% of the die, 25% in every 800 um window | signoff `drc` passes; Metal1 41.7% and Metal2 38.5% of the die | `route_12` |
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
in CI too. It took 2 h 11 min on eight threads, 50 min of it the sign-off
command (`runs/route_12.rst`). `make signoff-checks` runs the sign-off command and the
checks alone on a finished build, so a build can be taken on from the stage
that changed.

## Status

Not signed off. The RTL is frozen: no miss of the runs below calls for an RTL
change. The core is 1899.4 x 1897.6 um at (350.4, 351.5) um and the die
2600 x 2600 um, sized at 52% of the core from the present synthesis; the
placed design fills 55.3% of the core and the routed design 67.3%, macros
included (run `route_12`).

Run `route_12` (`runs/route_12.rst`) is a clean `make signoff` from
synthesis. It ended `SIGNOFF FAIL` on one group: three flop clock pins over
the 150 ps slew limit at the typical corner (worst 217.0 ps), which now
stand in `signoff/pending`; with that row the group reports open (`signoff
run --only clocks`). 24 groups passed, DRC and LVS among them, setup
(+0.122 ns) and hold (+0.040 ns) are met at every corner in both modes, and
every project script passed on its GDS. `route_11` (`runs/route_11.rst`),
the first clean run on the resized core, failed on three clock pins too.

Open:

- Clock-pin slew: three pins of `route_12`, on tree nets whose loads lie
  across a bank from their driver (signoff `clocks`). A tree completion that
  groups far loads met the limit on `route_14` but took the scan-shift hold
  of an output FIFO crossing 22 ps below zero and broke the scan shift
  simulation, so it was not kept (`runs/route_13.rst`).
- The scan shift simulation uses the kit's zero-delay cell models, so a link
  between clock leaves of different depth can race (it failed on `route_06`).
  Icarus Verilog could not take annotated delays for this netlist.
- Power, IR drop and the gate-level simulation of the final netlist are
  blocked by a fault of the sign-off command's bench builder with the kit's
  analog pad (`tool:` rows; tried again with signoff 1.6d on `route_11` and
  `route_12`, same error); `scripts/power_report.tcl` stands in for power
  and IR drop.
- The routing limit counts the bond pads, which are ports on TopMetal2;
  the specification's requirement is about signal routing, which stays on
  Metal2 to Metal5.
- The whole sign-off run was not repeated with the clock-pin row in the
  pending list; only the `clocks` group was.

Closed by `route_11` and `route_12`: the floorplan utilization, the Metal1 and
Metal2 density windows next to the AFEs, the slew pins of `route_10`, and the
gap between the project's timing session and the sign-off timing, which came
from a newer standard-cell Liberty in the session than in the flow and the
sign-off (`runs/route_11.rst`).

## Documents

- `doc/specification.rst`: the plan, with the pass, the units, clocks,
  floorplan and power.
- `doc/interface.rst`: pins, packets, registers and resets.
- `doc/integration.rst`: the AFE views and what chip integration needs.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of flow runs and their records.
