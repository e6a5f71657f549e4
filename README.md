# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_05_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design (run `route_05`): pads all round, the two
history SRAMs at the north, two columns of four coefficient banks facing across
their lane channels, and the two AFEs on the south edge above their pads.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 90 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 9 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Logic cells (estimate) | about 30,000 | 31,367 standard cells after synthesis, 30,752 without buffers and inverters (`scripts/count_cells.py`); signoff `size` passes | `route_05` |
| Core and die | 52% starting utilization | core 1819.2 x 1818.2 um, die 2520 x 2520 um; 70.9% of the core after routing | `route_05` |
| Routed setup slack, slow corner | at least 0 | -0.670 ns (23 endpoints, -6.30 ns in all) after the repair after routing (signoff `slack`) | `route_05` |
| Routed hold slack, every corner and mode | at least 0 | met at every corner and mode (signoff `slack`; +0.026 ns from the repair step's extraction) | `route_05` |
| Slew and capacitance limits | none over | 59 and 1 pins over at slow, on the history window nets | `route_05` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.564 ns slow (`route_05`); 1.879 typ, 1.304 fast (`route_04`) | `route_05`, `route_04` |
| Clock skew | at most 0.7 ns | 0.593 ns slow (`route_05`); 0.638 typ, 0.457 fast (`route_04`) | `route_05`, `route_04` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, `route_04` |
| Host output stream | valid 12 ns after host_clk into 10 pF | met (+3.68 ns on `host_out_data[0]`, the worst host_clk path) | `route_04` |
| AFE pins against their figures | every pin within | all pass at each corner | `route_04` |
| Static IR drop | 3% per core rail | 1.22% VDD, 1.13% VSS (`scripts/power_report.tcl`, stand-in) | `route_04` |
| Power | reported | 187.8 mW at typical, 0.2 activity (stand-in) | `route_04` |
| AFE supply electromigration | within DC limits | worst element 51.8% of its limit | `route_04` |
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
electromigration check. It fails when any of them fails. It took two hours on
eight threads (`runs/signoff_02.rst`).

## Status

Not signed off, and the RTL is not frozen. The last whole sign-off run is
`runs/signoff_02.rst` (`make signoff` on the `route_04` design): `SIGNOFF OPEN`
with 22 checks passed and the rest pending. `signoff/pending` lists every open
item with its figure.

The RTL has changed since, on what `route_04` called for (`runs/route_05.rst`).
Each lane keeps its own copies of the broadcast address, sign, step and window
registers (Yosys merged them, so one register drove all eight banks), the
multiplier reads a multiplicand register of its own, the host coefficient read
is gathered in two register steps, and the input FIFO's read index has a copy
for each half of its storage. Each scan chain ends in an AND gate with
`test_mode`. On the new RTL the bench, coverage (99.2% of lines and branches)
and mutants pass. `make signoff` on it (run `route_05`) was stopped inside the
sign-off run: lock, design, size, bench, structure, antenna, placement,
crossings, coverage, equiv, grid and macros passed, and a separate run passed
`rtl`; parasitics and corners passed, slack and electrical reported the
misses below, and DRC and LVS did not report. Setup slack at the slow corner is
-0.670 ns (from -1.121 ns), hold is met at every corner and mode, and the clock
report passes at the slow corner (0.593 ns of skew, from 0.864 ns).

Open:

- Setup at the slow corner: lane 4's multiply (its Booth digits cross the whole
  440 um word), then the history address and window load. Slew and capacitance
  misses on the history window nets.
- The four-state simulation of the final netlist no longer sees `scan_out`
  unknown, but now sees `host_out_data` unknown in the data bytes of each
  `RESIDUAL` packet. The synthesized netlist fails the same way and the RTL
  passes. With the earlier `pass_sequencer.sv` the synthesized netlist passes;
  the path from that change to the residual is not traced.
- Clock skew at typical and fast, the AFE pin reports, the power stand-in,
  DRC and LVS have not been run on `route_05`.
- Power, IR drop and the gate-level simulation of the final netlist are
  blocked by a fault of the sign-off command's bench builder with the kit's
  analog pad (`tool:` rows); `scripts/power_report.tcl` stands in for power
  and IR drop.
- The routing limit counts the bond pads, which are ports on TopMetal2;
  the specification's requirement is about signal routing, which stays on
  Metal2 to Metal5.
- Metal1 density in four 800 um windows over the AFE outlines (KLayout DRC,
  `route_04`).

## Documents

- `doc/specification.rst`: the plan, with the pass, the units, clocks,
  floorplan and power.
- `doc/interface.rst`: pins, packets, registers and resets.
- `doc/integration.rst`: the AFE views and what chip integration needs.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of flow runs and their records.
