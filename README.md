# Aoede-MOD

Aoede-MOD is the OFDM modulator of a Band III exciter ASIC. It carries one
DAB ensemble in transmission mode I and up to four DRM+ channels in robustness
mode E, and sums them into one complex composite at 8.192 Msps for the
upconverter. The block is hardened flat in IHP SG13G2 with ten SRAM macros.
The core clock `clk` runs at 103 MHz and samples leave on the upconverter
clock `uc_clk` at 32.768 MHz, one every four cycles.

![Routed layout of release 1.1 (run 48)](runs/pictures/route_release11.png)

![Clock tree of release 1.0 over the units, each logic cell in the unit of the registers that it feeds (run 34)](runs/pictures/clock_tree.png)

Release 1.1 is commit 86e016d. Its views and figures come from run 48, one
`make signoff RUN=48` in a fresh clone of that commit on eight threads with
nothing restarted (`runs/48-release11-signoff.rst`). The commits after it
change only records, documents, the ECO stage in `eco/`, which `make
signoff` does not build, and two own-check entry points that take the
ECO's files when asked and the release's by default (`PLACED_GP_ODB` of
the utilization check, `FOUR_STATE_DESIGN` of `scripts/four_state.sh`).
No layout source of the release has changed. Run 48 built the final database of run 46 again
bit for bit.

The design is **not signed off**. Run 48 gave SIGNOFF PASS in modes `func`
and `shift` at every corner with `--record`, and `signoff run --release` on
its build passed too, with the 17 recorded figures equal. Every timing, electrical, clock, routing, antenna,
DRC, LVS, IR-drop and power item passed, and each of the 12 planted faults
failed its check. Of the project's own checks, the four-state run, scan
shift, clock check, utilization and abstract pass, and the rule check and
the compliance report end open on one listed miss: 27 clock trunk segments
off Metal4 and Metal5 beyond pin access in the rule check, 32 exceptions in
the compliance report (`trunk_layers` in `signoff/pending`). The block is
signed off only when those two checks pass as well. The views, their
checksums and the open items are given in `doc/release_notes.rst`.

The RTL is frozen at commit 4f96402. From release 1.1 the floorplan
derives the outline from the netlist it is built from: a 3:2 core for 56%
before padding rounded up to sites and rows, 2887.20 x 1927.80 um, centred
at (12.96, 7.14) um in the smallest exact 3:2 die on the track grids,
2913.12 x 1942.08 um (5,657,512 um2). Clock trunks are routed first and
held while everything else routes (`make grt` and `make route`), every net
has a transition limit of 0.97 ns, and the routed repair splits buffers
with more than eight loads and sizes up the drivers of slew violations on
the extracted wires (`flow/extracted_repair.tcl`). Release 1.0 (commit
2378522, run 34) had the first freeze's outline, 2923.20 x 1948.80 um, in
which utilization was 55.39%. A later RTL change needs a reason from a
report, a review or a failing test, and a change after release is made as
an ECO on the routed database (`eco/`).

ECO 1, the DRM+ frame structure of ES 201 980 for mode E, is specified,
modelled, patched (`eco/eco1.patch`) and passes its bench, coverage and
mutants through `signoff/aoede_mod_eco1.toml`. Its layout stage
(`make eco1-layout`) copies the changed cones into the routed database of
release 1.1, keeps the release cells whose nets the patch can read, routes
the changed nets with every other net held, repairs timing on its own
extraction, and then sizes up the cells of the worst paths on the
extraction of the finished ECO. It is **not signed off**, and release 1.2
is not named:

- Run 52 (`runs/52-eco1-kept-cones-trial.rst`): 1,201 cells added, 915
  removed. Its whole sign-off passed every check that had ended when this
  was written, DRC, LVS, equivalence, frozen and clocks among them, except
  slack: setup -0.083 ns at the slow corner on 2 endpoints. Its rule check
  and compliance report fail on one new clock trunk, the net from the new
  clock gate to the buffer behind it.
- Run 53 (`runs/53-eco1-second-repair.rst`): a second `repair_timing`
  pass left -0.073 ns, because its estimate read the path 0.28 ns too
  well; 3,125 nets rerouted against the ECO's goal of 2,850 (design
  review, finding E5).
- Since then the second repair sizes on the extraction alone (three cells
  closed run 53's worst path in a scratch session), and a copy of the new
  clock gate replaces the buffer. `make eco1-layout` with both has not yet
  run end to end, and the count of rerouted nets is still over its goal.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run. Run 48 is one `make signoff RUN=48` in a fresh clone of commit
86e016d, the release commit of 1.1: synthesis to GDS with the routed
repair, the hand-off views, the whole sign-off with `--record` and the own
checks, with nothing restarted (`runs/48-release11-signoff.rst`). Its final
database equals run 46's bit for bit. The figures of release 1.0 (run 34)
are kept in `doc/release_notes.rst`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clean rebuild to GDS | from a clean checkout | synthesis to the routed repair and GDS in 2 h 47 min, views 5 min, sign-off 62 min, own checks 23 min, 0 router violations; the final database equals run 46's bit for bit | 48 | 86e016d |
| Whole sign-off, modes `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, rebuilt, gatesim, DRC, LVS and all 12 planted faults among them | 48 | 86e016d |
| Release bars | `signoff run --release` passes | SIGNOFF PASS: 31 checks pass, the 17 recorded figures equal among them | 48 | 86e016d |
| Setup, `func`, slow / typical / fast | slack >= 0 at 103 MHz | +0.280 / +2.501 / +3.565 ns | 48 | 86e016d |
| Setup, `shift`, slow / typical / fast | slack >= 0 | +16.799 / +17.501 / +17.904 ns | 48 | 86e016d |
| Hold, both modes, slow / typical / fast | slack >= 0 | +0.194 / +0.105 / +0.051 ns | 48 | 86e016d |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, 0.97 ns transition, a buffer at every port | 0 items over; worst data transition 0.931 ns at the slow corner | 48 | 86e016d |
| Composite throughput, core | <= 12 clk cycles per sample | 12 | 48 | 86e016d |
| Composite throughput, upconverter | <= 4 uc_clk cycles per sample | 4, no underflow | 48 | 86e016d |
| Logic cells | 64,000 planned at four MAC lanes (first synthesis, run 02) | 59,659 after synthesis at four MAC lanes | 48 | 86e016d |
| Utilization before padding | 56% +- 0.5 | 55.91% | 48 | 86e016d |
| Outline | core and die 3:2, die area <= 5,658,000 um2 | core 2887.20 x 1927.80 um at (12.96, 7.14) um; die 2913.12 x 1942.08 um, 5,657,512 um2 | 48 | 86e016d |
| Global route | no overflow | 0 overflow; setup +0.46 ns and hold +0.10 ns on the fitted estimate | 48 | 86e016d |
| Clock tree, `clk` | insertion <= 3.0 ns, skew <= 0.6 ns at every corner | 2.105 / 0.414 ns at slow, 1.383 / 0.278 ns at typical, 0.975 / 0.205 ns at fast (own check, extraction scaled as sign-off) | 48 | 86e016d |
| Clock tree, `uc_clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 0.738 / 0.223 ns at slow, 0.474 / 0.142 ns at typical, 0.327 / 0.094 ns at fast | 48 | 86e016d |
| Clock-pin slew | <= 150 ps | 103 ps at slow (own check); 64.5 ps at typical (sign-off) | 48 | 86e016d |
| SRAM clock lead | no later than the read registers | all 10 lead at every corner, least +0.060 ns (`u_symbol_drm0`, fast) | 48 | 86e016d |
| Scan | eight chains, shift on the final netlist | 8 chains of 924 to 926 flops, every port buffered, shift passes | 48 | 86e016d |
| Yield rules | zero exceptions | trunk layers 27 segments beyond the rule check's 3.78 um and 32 exceptions in the report, one over 10 um (open); trunk spacing 0, padding 0, reserved tracks 0 | 48 | 86e016d |
| Static IR drop | <= 3% per rail | 0.098% on VDD, 0.094% on VSS, on 279 VDD and 288 VSS feed points | 48 | 86e016d |
| Power, `func` workload | | 34.62 mW | 48 | 86e016d |
| DRC, LVS | clean | 0 DRC markers (extra rules left out); LVS 0 faults | 48 | 86e016d |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | 48 | 86e016d |
| Coverage | 90% of lines and branches | 99.9% and 99.8%, with written exclusions | 48 | 86e016d |
| Landing checks | `.ci/run` passes | CI PASS in 25 min | CI | 86e016d |

## Status

Release 1.1 (commit 86e016d, run 48) passes the sign-off command and its
release bars, and every own check except the rule check and the
compliance report. The layout flow holds the clock trunks, routed first on
Metal4 and Metal5, as fixed special wires while every other net routes,
the routed repair reads the flow's extraction scaled as sign-off scales it,
and the flow estimates wires with layer values fitted to the sign-off
extraction (`doc/correlation.rst`).

Open, each listed in `signoff/pending`:

- Clock trunk wire off Metal4 and Metal5: 27 segments beyond the rule
  check's pin-access bound of 3.78 um and 32 exceptions in the compliance
  report, one of them over 10 um (release 1.0: 916 and 1,028). Six
  attempts are listed in the pending row. What remains are links from pin
  to pin through the windows of neighbouring trunk pins and runs along
  wide buffer output pins, which the trunk pass routes on Metal2 and
  Metal3 inside its pin windows.
- Four lanes give the DAB interpolation only 28 dB of image rejection, and
  the cyclic interpolation leaves about -41 dB at 200 kHz from a DRM+
  channel (design review C7).
- The DRM+ reference cells of mode E and the DAB phase reference table of the
  tests follow public implementations of ETSI ES 201 980 and EN 300 401 that
  agree with each other, because the stored text of the standards could not
  be read beyond the title page (design review C5, section 6).
- FAC and SDC cells are placed by the encoder through the cell
  interleaver, a 16-QAM DRM+ channel sends its FAC cells in 16-QAM, and the
  frame position that the encoder writes into cell 8191 is not checked.
  ECO 1 corrects all three; its layout is routed but not signed off
  (setup -0.073 ns, one new clock trunk, 3,125 nets rerouted against 2,850;
  runs 52 and 53).

The project's own checks are run by `make own-checks` (section 9 of the
specification). A check ends open, not passed, when each of its misses
stands in `signoff/pending` with the figure just measured, as the sign-off
command treats its own pending rows. Any other figure, a miss without a
row, or a row left under a met target fails. In run 48 the four-state run,
the scan shift, the clock check at three corners, utilization and the
abstract check passed, with their planted faults caught, and the rule
check and the compliance report ended open on the trunk figures above.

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
groups lock, design, bench and mutants, the flow through placement, the
placed-design checks in both modes, `signoff run --early` on the placed
database and the floorplan check. A step whose misses all stand in
`signoff/pending` is open, and the run then ends CI OPEN with exit 0.

| Target | What it does |
|---|---|
| `make model` | Checks the IFFT model and regenerates the test vectors |
| `make bench` | Runs the testbench through the sign-off command |
| `make synth` | Synthesis and the cell count |
| `make floorplan` | Outline, macros, pins, power grid and scan flops |
| `make place` | Global and detailed placement with timing repair |
| `make cts`, `grt`, `route`, `finish`, `route-eco` | Each stage from the saved database of the stage before it; `route-eco` repairs the finished block on its own extraction scaled as sign-off scales it, routes the touched nets and the clock trunks again and makes 6_final again |
| `make layout` | Placement to GDS, with the routed repair |
| `make signoff RUN=N` | Rebuilds the layout from the sources, writes the hand-off views, runs the whole sign-off in both modes with `--record`, then the own checks; N is the run number that the compliance report names |
| `make signoff-run` | The whole sign-off alone, on the layout in `build/` |
| `make own-checks` | Four-state run, scan shift on the final database, clock insertion, skew, clock-pin slew and SRAM lead at three corners, utilization and outline, yield rules, rule-compliance report, abstract against the database |
| `make clock-picture RUN=N` | The clock tree over the units and SRAM macros of the final database, in `build/pictures/clock_tree.png` |
| `make unit-picture RUN=N` | The placed cells by unit over the SRAM macros, without the clock tree, in `build/pictures/place_units.png` (run 34's placement in `runs/pictures/place_units.png`) |
| `make compliance`, `make abstract` | The rule-compliance report and the abstract LEF of the final database, each with its planted faults |
| `make handoff RUN=N` | GDS, abstract LEF, rule-compliance report, Liberty per corner (one corner a session), netlist, SPEF, SDC and their SHA-256 sums in `build/handoff` |
| `make signoff-eco` | Repair of the finished block on the parasitics of the last whole sign-off run, routing only the nets that it touches, then the report and GDS steps; not part of `make signoff` |
| `make eco` | The finishing step again with the repair on extracted wires (`flow/eco.tcl`); not part of `make signoff`, and no run of it has yet ended |
| `make ci` | The landing checks |

Build output goes to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.
