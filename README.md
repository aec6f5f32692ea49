# Aoede-MOD

Aoede-MOD is the OFDM modulator of a Band III exciter ASIC. It carries one
DAB ensemble in transmission mode I and up to four DRM+ channels in robustness
mode E, and sums them into one complex composite at 8.192 Msps for the
upconverter. The block is hardened flat in IHP SG13G2 with ten SRAM macros.
The core clock `clk` runs at 103 MHz and samples leave on the upconverter
clock `uc_clk` at 32.768 MHz, one every four cycles.

![Routed layout of runs 62 and 63, the RTL with ECO 1 and the mends F1 to F7](runs/pictures/route_run62.png)

![Clock tree of release 1.0 over the units, each logic cell in the unit of the registers that it feeds (run 34)](runs/pictures/clock_tree.png)

The RTL now holds the DRM+ frame structure of ECO 1 (specification,
section 10) and the mends of the faults in design review sections 9 and
10: the read-data select of the symbol store (F1), table packets behind a
starting TIMING packet (F2), the first step of a restart (F3), the reset of
the FIFO write side by `uc_rst_n` (F4), synchronous resets at every SRAM
macro pin (F5), hand-off constraints that read on their own (F6), and play
reads routed by the buffer roles one cycle after the take (F7). Each has a
bench test, or the reset-path check, that fails on the RTL before its mend
and passes now. F7 shows only at six or eight MAC lanes, so its test is the
bench run `back_to_back` at eight lanes (`make bench-lanes`). The outline
is the re-freeze's, taken from the freeze's cell area
(`FREEZE_CELL_AREA_UM2` in `flow/config.mk`), since the RTL with ECO 1
synthesises to 2% more cell area than that.

Run 63 built this RTL from a clean checkout in one command (`make signoff
RUN=63`, commit 39ecd31, twelve threads): `make layout`, `make
signoff-eco` on the sign-off's parasitics check alone, the views and the
whole sign-off in both modes with `--record`. The command's last step, the
own checks, did not finish before the session ended; `make own-checks` had
run by hand in the same clone on the same database while the sign-off ran.
Run 63 repeated run 62's layout of the same sources (commit 443687b): the
abstract, the compliance report and the layout picture are equal byte for
byte, and every figure is the same. Every register is a scan flop on one
of the eight chains. The whole sign-off ended **SIGNOFF PASS** with 30 checks, gatesim
among them with all twelve long runs of the DRM+ frame structure cases on
the final netlist, which took 3.3 to 3.8 hours each
(`runs/63-one-command-signoff.rst`). The design as a whole is **not signed
off**: two of the project's own checks, the rule check and the compliance
report, end open on clock trunk wire off Metal4 and Metal5
(`trunk_layers`).

Release 1.1 is commit 86e016d (run 48, `runs/48-release11-signoff.rst`),
and release 1.0 is commit 2378522 (run 34); their views and figures are
in `doc/release_notes.rst`. No release has been named since. The ECO 1
stage in `eco/` patches the frozen RTL of release 1.1 into its routed
database and runs at commit 5833268 (`make eco1-layout` and the targets of
`eco/eco1.mk`); `make signoff` and CI no longer read it. A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run. Run 63 is `make signoff RUN=63` of commit 39ecd31, whose
layout sources are those of commit 443687b, laid out first by run 62. The
figures of the releases are kept in `doc/release_notes.rst`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Layout from RTL | from a clean checkout | synthesis to the routed repair and GDS in 1 h 39 min on twelve threads, repair on the sign-off's parasitics 21 min (nothing changed), views 13 min, 0 router violations; equal to run 62 | 63 | 39ecd31 |
| Whole sign-off, modes `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, gatesim 24 of 24; lock not applicable in the clone and passed alone in the working checkout | 63 | 39ecd31 |
| Own checks | pass, or open on listed misses | open on `trunk_layers` (rule check and compliance report); the other six pass | 63 | 39ecd31 |
| Setup, `func`, slow / typical / fast | slack >= 0 at 103 MHz | +0.297 / +2.572 / +3.646 ns | 63 | 39ecd31 |
| Setup, `shift`, slow / typical / fast | slack >= 0 | +16.737 / +17.473 / +17.892 ns | 63 | 39ecd31 |
| Hold, both modes, slow / typical / fast | slack >= 0 | +0.252 / +0.136 / +0.066 ns | 63 | 39ecd31 |
| Slew | 0.97 ns | 0 pins over, worst 0.911 ns at the slow corner | 63 | 39ecd31 |
| Composite throughput, core / upconverter | <= 12 clk / <= 4 uc_clk cycles per sample | 12 / 4, no underflow | 63 | 39ecd31 |
| Play reads at eight MAC lanes | every sample equal to the model | `back_to_back`: 63,424 samples equal; fails at sample 42,475 on the RTL of 747771a | | c103d4f |
| Logic cells, registers | 64,000 planned at four MAC lanes | 60,349 logic cells, 7,442 registers after synthesis | 63 | 39ecd31 |
| Utilization before padding | 56% +- 0.5 | 56.03% | 63 | 39ecd31 |
| Outline | core and die 3:2, die area <= 5,658,000 um2 | core 2887.20 x 1927.80 um at (12.96, 7.14) um; die 2913.12 x 1942.08 um, 5,657,512 um2 | 63 | 39ecd31 |
| Global route | no overflow | 0 overflow; setup +0.55 ns, hold +0.10 ns on the estimate | 63 | 39ecd31 |
| Clock tree, `clk` | insertion <= 3.0 ns, skew <= 0.6 ns at every corner | 2.100 / 0.528 ns slow, 1.367 / 0.351 ns typical, 0.960 / 0.255 ns fast (own check) | 63 | 39ecd31 |
| Clock tree, `uc_clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 0.778 / 0.250 ns slow, 0.499 / 0.159 ns typical, 0.343 / 0.105 ns fast | 63 | 39ecd31 |
| SRAM clock lead | no later than the read registers | all 10 lead at every corner, least +0.062 ns at fast | 63 | 39ecd31 |
| Scan | every register on the eight chains, shift on the final netlist | 8 chains of 929 to 931 flops, 7,442 in all; shift passes | 63 | 39ecd31 |
| Reset paths | no clk flop cleared through `uc_rst_n`, one reset set a clock, no macro pin behind an asynchronous clear | 0 misses over 2,190 flops and 187 macro and gate pins; 24 and 59 on the RTL of 95913e2 | 63 | 39ecd31 |
| Yield rules | zero exceptions | trunk layers 30 segments in the rule check, 36 exceptions in the report, 3.84 to 11.52 um (open) | 63 | 39ecd31 |
| Static IR drop | <= 3% per rail | 0.086% VDD, 0.085% VSS | 63 | 39ecd31 |
| Power, `func` workload | | 34.58 mW | 63 | 39ecd31 |
| DRC, LVS | clean | 0 DRC markers (extra rules left out); LVS passes | 63 | 39ecd31 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 75.0% | 63 | 39ecd31 |
| Coverage | 90% of lines and branches | 99.9% and 99.8%, with written exclusions | 63 | 39ecd31 |
| Landing checks | `.ci/run` passes | CI PASS, 10 steps with an empty HOME, in 55 min beside a sign-off run (mutants 1,965 s) | | c103d4f |

## Status

The layout flow holds the clock trunks, routed first on Metal4 and Metal5,
as fixed special wires while every other net routes, the routed repair
reads the flow's extraction scaled as sign-off scales it, and the flow
estimates wires with layer values fitted to the sign-off extraction
(`doc/correlation.rst`). The layout and the sign-off run on twelve threads.

Open, each listed in `signoff/pending`:

- Clock trunk wire off Metal4 and Metal5: 30 segments beyond the rule
  check's pin-access bound of 3.78 um and 36 exceptions in the compliance
  report, one of them over 10 um (runs 62 and 63; run 59: 35 and 42;
  release 1.1: 27 and 32). What remains
  are links from pin to pin through the windows of neighbouring trunk pins
  and runs along wide buffer output pins.
- The DRM+ mapper does no cell interleaving of its own: the MSC cells
  arrive in the order of the encoder's clause 7.6 interleaving, which works
  within a multiplex frame (design review E2).
- Four lanes give the DAB interpolation only 28 dB of image rejection, and
  the cyclic interpolation leaves about -41 dB at 200 kHz from a DRM+
  channel (design review C7).
- The DRM+ reference cells of mode E and the DAB phase reference table of the
  tests follow public implementations of ETSI ES 201 980 and EN 300 401 that
  agree with each other, because the stored text of the standards could not
  be read beyond the title page (design review C5, section 6).

The mutants check passes its bars with seven survivors that no test
catches yet (runs 61 to 63): `u_ingress.dab_claim_symbol` and
`u_frame_timer.drm_at_build0` and `u_drm_mapper.engine_level_run` without
their reset, one case of the MAC engine's coefficient lookup stuck at 1, the
DAB mapper's reset clock inverted, `read_pending` of `u_symbol_dab1` stuck
at 1, and the reset term of the MAC engine's clock gate stuck at 1.

The mend F7 changes no read at four lanes, so the sign-off bench, its
mutants and its gate-level runs cannot tell it from the old routing. Only
`make bench-lanes` covers it, on the RTL at eight lanes; no netlist at six
to eight lanes is simulated.

Not covered by any test or check: the two weaknesses of the mends F4 and
F5 in design review section 9 (a late resolving synchronizer stage, and
metastability of a synchronously reset macro control at the edge at which
the reset arrives). The reference pins of the hand-off constraints are
chosen on the flow's extraction scaled as sign-off scales its own. In run
60 all twelve (two clocks, two modes, three corners) equal the ones in
sign-off's timing reports (`timing/MODE/CORNER/sta.tsv`), compared by
hand; no check compares them.

The project's own checks are run by `make own-checks` (section 9 of the
specification). A check ends open, not passed, when each of its misses
stands in `signoff/pending` with the figure just measured, as the sign-off
command treats its own pending rows. Any other figure, a miss without a
row, or a row left under a met target fails. In run 63 the four-state run,
the reset-path check, the scan shift, the clock check at three corners,
utilization and the abstract check passed, with their planted faults
caught. The rule check and the compliance report end open on the figures
of run 62, which run 63 measured again.

Landing checks: `.ci/run` passed on commit c103d4f from a fresh clone
with an empty HOME (CI PASS, 10 steps, `make bench-lanes` among them). It
ran at low priority beside a sign-off and the own checks, and took 55 min,
of which the mutants took 1,965 s. The bench runs of the DRM+ frame
structure cases, about three minutes each, keep it well above its aim of
20 minutes. The placed-design check passes
the first stage of the `uc_rst_n` synchronizer of `clk`, which STA times
under the resets' `set_max_delay` although `check_setup` lists it as
unconstrained, only when every path to it is such a path delay. Its
planted copy of the constraints without that bound fails on that pin.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-accurate Python model and the vector generator |
| `tests/` | Generated vectors (`tests/cases/`), unit testbenches, check tests |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | CI and the project's own checks |
| `doc/` | Specification, interface, integration and release notes, design review |
| `runs/` | Run table and run records |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups lock, design, bench and mutants, the bench run at eight MAC lanes,
the reset-path check and its
planted copy, the flow through placement, the
placed-design checks in both modes, `signoff run --early` on the placed
database and the floorplan check. A step whose misses all stand in
`signoff/pending` is open, and the run then ends CI OPEN with exit 0.

| Target | What it does |
|---|---|
| `make model` | Checks the IFFT model and regenerates the test vectors |
| `make bench` | Runs the testbench through the sign-off command |
| `make bench-lanes` | Builds the testbench with Verilator at eight MAC lanes and runs `back_to_back`; `BENCH_RTL=DIR` runs it on another copy of the RTL |
| `make synth` | Synthesis and the cell count |
| `make floorplan` | Outline, macros, pins, power grid and scan flops |
| `make place` | Global and detailed placement with timing repair |
| `make cts`, `grt`, `route`, `finish`, `route-eco` | Each stage from the saved database of the stage before it; `route-eco` repairs the finished block on its own extraction scaled as sign-off scales it, routes the touched nets and the clock trunks again and makes 6_final again |
| `make layout` | Placement to GDS, with the routed repair |
| `make signoff RUN=N` | Rebuilds the layout from the sources, repairs it on the sign-off's extraction (`make signoff-eco`), writes the hand-off views, runs the whole sign-off in both modes with `--record`, then the own checks; N is the run number that the compliance report names |
| `make signoff-run` | The whole sign-off alone, on the layout in `build/` |
| `make own-checks` | Four-state run, reset paths of the RTL, scan shift on the final database, clock insertion, skew, clock-pin slew and SRAM lead at three corners, utilization and outline, yield rules, rule-compliance report, abstract against the database |
| `make clock-picture RUN=N` | The clock tree over the units and SRAM macros of the final database, in `build/pictures/clock_tree.png` |
| `make unit-picture RUN=N` | The placed cells by unit over the SRAM macros, without the clock tree, in `build/pictures/place_units.png` (run 34's placement in `runs/pictures/place_units.png`) |
| `make compliance`, `make abstract` | The rule-compliance report and the abstract LEF of the final database, each with its planted faults |
| `make handoff RUN=N` | GDS, abstract LEF, rule-compliance report, Liberty per corner (one corner a session), netlist, SPEF, one SDC a mode and corner with the reference pins written out (checked by `make handoff-sdc-check`), and their SHA-256 sums in `build/handoff` |
| `make reset-paths`, `make reset-paths-negative` | The reset-path check of the RTL, and the same on a planted copy that must fail |
| `make signoff-eco` | Runs the sign-off's parasitics check alone (`make signoff-parasitics`, into `build/signoff-parasitics`), then repairs the finished block on that extraction, routing only the nets that it touches, and makes the report and GDS steps again (run 60) |
| `make eco` | The finishing step again with the repair on extracted wires (`flow/eco.tcl`); not part of `make signoff`, and no run of it has yet ended |
| `make ci` | The landing checks |

Build output goes to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.
No check of the command is open under a row that starts with 'tool:'.
