# shdsl_ec_chip

`shdsl_ec_chip` is a two-pair SHDSL.bis echo-canceling front end on IHP SG13G2.
For every TC-PAM32 symbol it sends one code to each of its two analog front ends
(AFEs), takes one sample from each, and subtracts an adaptive estimate of the
pair's own echo (256 taps) and the other pair's crosstalk (64 taps), updated by
sign-LMS. Residuals and configuration replies go back to the host on an 8-bit
stream. The chip has 72 pads, runs its core at 133 MHz, and holds eight two-port
256x32 coefficient banks, two 64x64 history SRAMs and the two AFE hard macros.

<img src="runs/route_20_small.png" alt="Routed shdsl_ec_chip" width="360">

The picture is the routed design of releases 1.2 and 1.3 (runs `route_20`
and `route_21`, whose GDS files are equal but for their dates): pads all
round, the two history SRAMs at the north, two columns of four coefficient
banks facing across their lane channels, and the two AFEs on the south edge
above their pads. Release 1.4 (run `route_22`) has one row of Via2 cuts fewer
in each AFE supply pad stack, too small to show, and the same netlists and
parasitics of the same size.

## Targets and results

The table gives release 1.4, the present sources. Its figures are from run
`route_22` (recorded in `runs/route_22.rst`): a clean `make signoff` of
commit `6acfb57` from synthesis to the last project check, in a fresh
worktree with an empty build folder on eight threads, with nothing taken on
from another build. Its sign-off ended `SIGNOFF PASS` with every project
check passing; the pad edge check, added in `ac86ad8`, ran on its GDS from a
checkout of that commit and passed, and `signoff run --release` on the same
build from that checkout ended `SIGNOFF PASS` with 30 groups, `record` among
them. `runs/signoff.csv` holds the recorded figures, which route_22 wrote
again unchanged. Release 1.4 differs from release 1.3 (`route_21`) only in
the AFE supply stacks' Via2 arrays, and every figure below is the same in
both runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol period (tick to ready) | at most 93 cycles | 91 cycles | bench `workload`, signoff `bench` |
| Loop (last read to sign at every lane) | at most 10 cycles | 10 cycles | bench `workload`, signoff `bench` |
| Residuals against the reference model | bit-exact | 2,000 ticks exact | bench `workload` |
| Canceler reset with the line running | starts after the pass under way, every strobe a tick, no byte lost | `resets` and `cancel` pass at strobe spacings of 93 to 150 cycles; reset start at most 98 cycles after the decode (bound 102) | bench `resets,cancel` (measured on `d09fc48`, `doc/verification.rst`), signoff `bench` |
| Logic cells (estimate) | about 30,000 | 34,792 standard cells after synthesis (signoff `size` passes: 34,756 without buffers and ties, ceiling 90,000) | `route_22` |
| Core and die | 52% starting utilization, die at most 6,760,000 um2 | core 1899.4 x 1897.6 um, die 2600 x 2600 um (6,760,000 um2, signoff `goals` passes); 55.5% of the core after placement (window 47 to 60%), 67.4% after routing, macros included | `route_22` |
| Routed setup slack, every corner and mode | at least 0 | +0.401 ns at slow (a history window register), signoff `slack` | `route_22` |
| Routed hold slack, every corner and mode | at least 0 | +0.075 ns at fast, functional and scan shift, signoff `slack`; the worst path ends at a coefficient bank data pin, so it rests on the kit's fast SRAM view, characterized at -55 C | `route_22` |
| Slew, capacitance and fanout limits | none over | none over at any corner or mode, signoff `electrical` | `route_22` |
| Insertion delay, core_clk pad to every sink | at most 3.5 ns | 2.906 slow, 1.955 typ, 1.398 fast | `route_22` |
| Clock skew | at most 0.7 ns | core_clk 0.550 slow, 0.408 typ, 0.318 fast; host_clk 0.260, 0.188, 0.142 | `route_22` |
| Clock-pin slew | at most 150 ps | 108.5 ps at typical (signoff `clocks`); 137, 109 and 90 ps at slow, typical and fast | `route_22` |
| SRAM clock pins against their flops | at most 0.1 ns early | every pin within | `route_22` |
| Host input stream | 10 ns max, 2 ns min input delay | constrained, met | `constraints/func.sdc`, signoff `slack` |
| Host output stream | valid 12 ns after host_clk into 10 pF | met, 2.624 ns to spare at slow | signoff `slack`, `route_22` |
| AFE pins against their figures | every pin within | 94 of 94 at each corner | `route_22` |
| Static IR drop | 3% per core rail | 1.10% VDD, 0.91% VSS (signoff `ir`, workload activity) | `route_22` |
| Power | reported | 275.7 mW at typical on the workload run (signoff `power`), of which 149.8 mW is charged to the pad cells, most of it to the 18 analog pads through their unconnected 15 pF `padres` pin at the tool's default activity | `route_22` |
| AFE supply electromigration | within DC limits | worst element 53.1% of its limit (a TopVia1 cut of AVDD12) | `route_22` |
| Metal density and design rules | 35% of the die, 25% in every 800 um window; the kit's deck | signoff `drc` passes: 863 rules of the main and extra decks and density, 0 markers; along the pad ring's inner edge, where the sign-off command reads no cut inside a pad, the kit's main deck and extra rules give 0 markers beyond the bands' cut edges (`scripts/pad_edge_drc.py`, 707 markers at those edges, listed) | `route_22` |
| Signal routing layers | Metal1 to Metal5 | none above Metal5 outside the pads (`scripts/check_floorplan.py --routed`) | `route_22` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | signoff `mutants`, `route_22` |
| Coverage | 90% of lines and branches | 99.76% and 99.48% | signoff `coverage`, `route_22` |

## Running

The tools are the installed IHP SG13G2 kit, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog and KLayout, and the sign-off command `signoff`, which
the project needs: only its `SIGNOFF PASS` counts as signed off.

The test command, which continuous integration runs, is

```sh
make ci
```

It runs the reference-model tests, the AFE view checks, the unit tests, the
four-state reset check, the AFE model test, the test of the pad edge check on
two small layouts, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement, the floorplan and scan-chain check, the pad edge
check on the placed chip, the scan shift simulation of the placed netlist,
the AFE supply electromigration check and `signoff run --early` on the placed
database.

`make signoff` rebuilds everything from a clean build folder: synthesis, the
flow to a routed database, the repair after routing (`make eco`: the
functional repair, the scan shift hold repair and the detailed route, then
the last repair of setup, slew and capacitance on the routed layout's own
extraction, which buffers the drivers it finds and routes only their nets),
the finished GDS with seal ring and fill (`make finish`), the hand-off views
and their manifest (`make views`), then the whole `signoff run` and the
project's own checks: the clock tree and AFE pin reports at every corner, the
power and IR-drop report (`make power-check`), the four-state and scan shift
simulations of the final netlist, the floorplan and scan-chain check of the
placed database with the layer check of the routed one, the AFE supply
electromigration check, the pad edge check of the final GDS (`make
pad-edge-drc`: the kit's main deck and extra rules along the pad ring's inner
edge) and the check of the views (`make check-views`). It
fails when any of them fails; a floorplan check whose row is in
`signoff/pending` is reported as open instead, in CI too. `make
signoff-checks` runs the sign-off command and the checks alone on a finished
build, so a build can be taken on from the stage that changed. In `route_22`
the flow stages and views took 1 h 20 min and the sign-off with the project
checks 54 min on eight threads (`runs/route_22.rst`); the pad edge check,
which that commit's `make signoff` did not yet run, took 2 min 31 s on four
threads.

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

Release 1.4, the present sources, is signed off in run `route_22`
(`runs/route_22.rst`), a clean `make signoff` of commit `6acfb57`:
`SIGNOFF PASS` with 29 groups passed, and every project check passed on it:
the clock report, the AFE pin report at every corner, power and IR drop,
four-state, scan shift, floorplan and routed layers, AFE supply
electromigration and the view check. The pad edge check of `ac86ad8`
passed on its GDS, and `signoff run --release` on the same build, from a
fresh checkout of `ac86ad8`, ended `SIGNOFF PASS` with 30 groups passed.
`make signoff-checks` of `a48dbab` on the same build, the pad edge check
among its checks, passed too (`SIGNOFF PASS`, 30 groups, every project
check). Commits after `ac86ad8` change only documents and records. `signoff/pending` is
empty, and no `tool:` row stands. Releases 1.0 to 1.3 stay as they were
signed off. Their flow draws the AFE supply stacks as release 1.3's does,
0.10 um from the analog pads' own Via2 row, which breaks the kit's V2.b and
V2.b1 at the seven AFE supply pads; the sign-off command does not show it,
and the pad edge check shows it on release 1.3's floorplan
(`doc/integration.rst`, Changes from earlier releases).

| Release | Commit | Run | Sign-off | `--release` | Views |
|---|---|---|---|---|---|
| 1.0 | `f546ae9` | `route_17`, rebuilt unchanged in `route_18` | `SIGNOFF PASS`, every project check passes | `SIGNOFF PASS` (route_17 and route_18) | `runs/route_17_manifest.tsv` |
| 1.1 | `e69a73e` with the ECO's views | `route_18` | `SIGNOFF PASS` with the ECO's configuration, every project check passes | `SIGNOFF PASS` (route_18) | `runs/route_18_dc_read_manifest.tsv` |
| 1.2 | `bec40a6` with route_20's views (figures recorded at `8e8a630`) | `route_20` | `SIGNOFF PASS`, every project check passes | `SIGNOFF PASS`, 30 groups with `record` (checkout of `8e8a630`) | `runs/route_20_manifest.tsv` |
| 1.3 | `a300899` with route_21's views (figures of `runs/signoff.csv` as recorded at `8e8a630`, written again unchanged by route_21) | `route_21` | `SIGNOFF PASS`, every project check passes | `SIGNOFF PASS`, 30 groups with `record` (checkout of `d0f7601`) | `runs/route_21_manifest.tsv` |
| 1.4 | `ac86ad8` with route_22's views (built from `6acfb57`, whose flow it keeps; `runs/signoff.csv` written again unchanged by route_22) | `route_22` | `SIGNOFF PASS`, every project check passes, the pad edge check of `ac86ad8` too | `SIGNOFF PASS`, 30 groups with `record` (checkout of `ac86ad8`) | `runs/route_22_manifest.tsv` |

Release 1.0 and release 1.1 carried six faults of the canceler reset, the
ticks in the clear, `STATUS.PASS` and the AFE behavioural model, which release
1.2 mends (`doc/integration.rst`, Changes from earlier releases, and
`doc/design_review.rst`, Release 1.2 review). Release 1.1 was built as an ECO on
release 1.0's routed database. Its patches, ECO script and sign-off
configuration stay in `eco/dc_read`, outside the build and CI; they run at
commit `55cec9f`, where `make signoff` builds both releases
(`eco/dc_read/README.rst`). Release 1.2 holds the change in `rtl/` and `tb/`
and is a new layout. Release 1.2's AFE behavioural model gives no strobe in a
simulation that does not call `afe_channel_pkg::reset()`; release 1.3 mends
the model (every package setting declared at its reset value, with the test
`tests/afe_model/run.sh`), and its layout is release 1.2's. Release 1.4
starts each AFE supply stack's Via2 array 0.3 um above its analog pad's edge,
clear of the pad's own Via2 row; its netlists are release 1.3's.

Known weaknesses, none of them a failing check:

- The power figure of the sign-off charges most of its 149.8 mW of pad power
  to the analog pads, through their unconnected `padres` pin at the tool's
  default activity; the logic, clock tree and macros draw the rest.
- The Liberty model of the chip has no OCV derate on its input checks, so at
  the host input ports it reads up to 0.208 ns optimistic at the slow corner
  (`route_22`, within the view check's 0.25 ns allowance).
- The abstract LEF and the GDS label each analog signal port on a Metal3
  square at the inner edge of its pad, where the AFE wiring meets it, not on
  its bond pad.
- LVS and DRC take the AFE, SRAMs and pad cells as black boxes, and the
  sign-off command reads no cut inside a pad. The pad edge check runs the
  kit's decks with the pads' cuts only along the pad ring's inner edge, from
  20 um inside the pads to the core; markers within 2 um of a band's cut
  edge are listed, not judged. The pads' outer edge, where the bond pads
  meet them, is checked with the pads' cuts by no check here. One trial run
  of the kit's decks on a band there (the floorplan of `6acfb57`, south and
  west sides, not committed) gave markers of recommended rules only: Pad.fR
  (metal exit length) on Metal2 to TopMetal2, Pad.d1R, and Pad.kR (TopVia2
  under the bond pads). A `--release` run
  leaves out the kit's extra DRC rules, which it does above 10,000 cells; the
  plain sign-off of `route_22` ran them and passed.
- One control mutant survives, the pass sequencer's write-back-done flag stuck
  at 1, which no run can observe (`doc/verification.rst`).
- Lane 4's multiplier is placed on both sides of its bank, in the channel
  below it and in the strip between the bank and history SRAM 1, so its nets
  go round the bank. The repairs buffer the detour (the global routes read
  -4.467 ns there before repair, the extraction +0.49 ns after), but the
  strips above the north banks, unlike those under the south banks, are not
  kept from lane logic (`runs/route_20.rst`).
- The last repair after routing (`flow/eco_last.tcl`) buffers drivers with
  every other cell locked and routes only the changed nets and those whose
  wires cross its buffers. It runs no antenna repair of its own: an antenna
  miss after its route stops the stage. In `route_22`, as in `route_21`, it added 5 buffers and
  routed 31 nets again, one of them a trunk net of the `host_clk` tree.
- The hand mutants of the DC offset capture logic (69, all caught) ran on
  release 1.1's sources, outside `make ci`, and not on the present sources.
- The longest `COEF_READ` stall behind a canceler reset that the bench
  measured is 172 cycles; the interface's bound of about 280 cycles is not
  reached by any run. In `cancel` the residual values after a burst of
  `STEP` writes are not compared with the model until the next clear.

## Documents

- `doc/specification.rst`: the plan, with the pass, the units, clocks,
  floorplan and power.
- `doc/interface.rst`: pins, packets, registers and resets.
- `doc/integration.rst`: the AFE views and what chip integration needs.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `doc/verification.rst`: the reference model, the testbench and the own
  checks, with their figures.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of flow runs and their records.
