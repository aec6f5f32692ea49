# Aoede-MOD

Aoede-MOD is the OFDM modulator of a Band III exciter ASIC. It carries one
DAB ensemble in transmission mode I and up to four DRM+ channels in robustness
mode E, and sums them into one complex composite at 8.192 Msps for the
upconverter. The block is hardened flat in IHP SG13G2 with ten SRAM macros.
The core clock `clk` runs at 103 MHz and samples leave on the upconverter
clock `uc_clk` at 32.768 MHz, one every four cycles.

![Routed layout of release 1.0 (the database of runs 30, 33 and 34)](runs/pictures/route.png)

![Routed layout of run 40, the flow of release 1.1 (outline of the re-freeze, trunks routed first and held); not signed off](runs/pictures/route_run40.png)

![Clock tree of release 1.0 over the units, each logic cell in the unit of the registers that it feeds (run 34)](runs/pictures/clock_tree.png)

Release 1.0 is commit 2378522, and the commits after it up to 6d4534c change
only records and documents. The name was first given to b74bc59 (run 33)
before either commit landed. 2378522 differs from it only in how the own
checks and the landing checks judge a listed miss, and in the pending list,
and it builds the same database bit for bit.

The design is **not signed off**. The release run, one `make signoff`
from a clean checkout of 2378522 to GDS with the whole `signoff` run in
modes `func` and `shift` (run 34), gave SIGNOFF PASS, and `signoff run
--release` on its build passed too. Every timing, electrical, clock,
routing, antenna, DRC, LVS, IR-drop and power item passed at every corner,
and each of the 12 planted faults failed its check. Three of the project's
own checks end open on the two misses listed below and in
`signoff/pending`: utilization of 55.39% in the frozen core, and clock
trunk wire that leaves Metal4 and Metal5 beyond pin access. The block is
signed off only when those checks pass as well. The views, their checksums
and the open items of 1.0 are given in `doc/release_notes.rst`.

The RTL is frozen at commit 4f96402, after the DRM+ reference cells of
design review C5 and the per-lane operation registers of the MAC engine
landed on the freeze of f507004. Release 1.0 kept the first freeze's core
of 2903.04 x 1935.36 um in a die of 2923.20 x 1948.80 um (5,696,732 um2),
which gives the re-frozen netlist 55.39%. From release 1.1 the floorplan
derives the outline from the netlist it is built from: a 3:2 core for 56%
before padding rounded up to sites and rows, 2887.20 x 1927.80 um, centred
at (12.96, 7.14) um in the smallest exact 3:2 die on the track grids,
2913.12 x 1942.08 um (5,657,512 um2, run 36). A later RTL change needs a
reason from a report, a review or a failing test, and a change after
release is made as an ECO on the routed database (`eco/`).

Release 1.1 is in preparation and not yet named: the outline above, clock
trunks routed first and held while everything else routes (`make grt` and
`make route`), and a transition limit of 0.97 ns on every net. Run 40 took
this flow from synthesis to sign-off for the first time
(`runs/40-refreeze-signoff.rst`). Two faults of the flow were fixed on the
way and the run went on from the stage that each fix changed, so it is not
one clean `make signoff`. Trunk runs beyond pin access fell from 1,028 to
32 in the compliance report and from 916 to 27 in the rule check, with no
trunk spacing exception, and utilization is 55.91%. The sign-off failed on
37 slew pins of scan-enable nets (up to 1.17 ns at the slow corner) and on
eight buffers with 13 loads against the kit's 8, which the routed repair
did not see. The routed repair now splits such loads between copies of the
buffer and sizes up the drivers of slew violations on the extracted wires
(`flow/extracted_repair.tcl`). Its first form put the copies on the
buffer's input net, and run 44 failed the same check on four pins behind
two copies 1.1 mm from their inverter (`runs/44-routed-repair-views.rst`).
The copies now hang on the buffer's own output. Run 46 made the routed
repair and the views so on run 40's route, which is the route that a clean
checkout builds (run 45 rebuilt run 44's views and netlist byte for byte
from a clean checkout). On run 46's database the sign-off gave SIGNOFF
PASS with 31 checks, setup +0.280 ns at the slow corner, hold +0.051 ns at
the fast one and a worst data transition of 0.931 ns, and every own check
passed except rules and compliance, which are open on the `trunk_layers`
row alone (`runs/46-routed-repair-output-copies.rst`). Run 46 is a
restart from run 40's route and ran without `--record` and `--release`,
so the release still needs one clean `make signoff` of a commit that holds
its views, and `signoff run --release` on that build.
ECO 1, the DRM+ frame structure of ES 201 980 for mode E, is specified,
modelled, patched (`eco/eco1.patch`) and passes its bench, coverage and
mutants through `signoff/aoede_mod_eco1.toml`. Its layout stage
(`make eco1-layout`) was tried on release 1.0's database (run 42): the
equivalence, frozen, structure and routing checks passed, and setup
(-0.066 ns), one antenna net and the count of rerouted nets (4,041 against
2,050) failed. The stage now routes the changed nets with every other net
held (run 47): about 2,001 nets were rerouted and no trunk changed, but
the rounds end with five router violations, so its repair, fill and
sign-off have not run. The ECO is made on release 1.1's database once 1.1
is named.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run. Run 34 is one `make signoff RUN=34` in a fresh clone of commit
2378522, the release commit: synthesis to GDS with the routed repair, the
hand-off views, the whole sign-off with `--record` and the own checks, with
nothing restarted (`runs/34-release-signoff.rst`). It built the database of
runs 30 and 33 again bit for bit, and every figure below equals theirs.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clean rebuild to GDS | from a clean checkout | synthesis to the routed repair and GDS in 2 h 11 min, views 5 min, sign-off 57 min, own checks 16 min, 0 router violations; the final database equals run 30's bit for bit | 34 | 2378522 |
| Whole sign-off, modes `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, rebuilt and all 12 planted faults among them | 34 | 2378522 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS: 31 checks pass, the 17 recorded figures equal among them | 34 | 2378522 |
| Setup, `func`, slow / typical / fast | slack >= 0 at 103 MHz | +0.094 / +2.561 / +3.635 ns | 34 | 2378522 |
| Setup, `shift`, every corner | slack >= 0 | +16.724 ns or more | 34 | 2378522 |
| Hold, both modes, slow / typical / fast | slack >= 0 | +0.222 / +0.114 / +0.054 ns | 34 | 2378522 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at every port | 0 items over; worst SRAM output load 49.58 fF (limit 64 fF) | 34 | 2378522 |
| Composite throughput, core | <= 12 clk cycles per sample | 12 | 34 | 2378522 |
| Composite throughput, upconverter | <= 4 uc_clk cycles per sample | 4, no underflow | 34 | 2378522 |
| Logic cells | 64,000 planned at four MAC lanes (first synthesis, run 02) | 59,659 after synthesis at four MAC lanes | 34 | 2378522 |
| Utilization before padding | 56% +- 0.5 | 55.39% at the frozen core (open) | 34 | 2378522 |
| Outline | core and die 3:2, die area <= 5,697,000 um2 | core 2903.04 x 1935.36 um at (10.08, 6.72) um; die 2923.20 x 1948.80 um, 5,696,732 um2 | 34 | 2378522 |
| Global route | no overflow | 0 overflow; setup +0.58 ns and hold +0.08 ns on the fitted estimate | 34 | 2378522 |
| Clock tree, `clk` | insertion <= 3.0 ns, skew <= 0.6 ns at every corner | 2.116 / 0.540 ns at slow, 1.383 / 0.362 ns at typical, 0.969 / 0.259 ns at fast (own check, extraction scaled as sign-off) | 34 | 2378522 |
| Clock tree, `uc_clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 0.723 / 0.218 ns at slow | 34 | 2378522 |
| Clock-pin slew | <= 150 ps | 106 ps at slow (own check); 66.5 ps at typical (sign-off) | 34 | 2378522 |
| SRAM clock lead | no later than the read registers | all 10 lead at every corner, least +0.044 ns (`u_twiddle`, fast) | 34 | 2378522 |
| Scan | eight chains, shift on the final netlist | 8 chains of 924 to 926 flops, every port buffered, shift passes | 34 | 2378522 |
| Yield rules | zero exceptions | trunk layers 67 segments over 10 um and 1,028 beyond the report's 3.78 um bound (open); padding 0, reserved tracks 0 | 34 | 2378522 |
| Static IR drop | <= 3% per rail | 0.097% on VDD, 0.102% on VSS, on the 288 feed points per net of the 3:2 die | 34 | 2378522 |
| Power, `func` workload | | 34.29 mW | 34 | 2378522 |
| DRC, LVS | clean | 0 DRC markers (extra rules left out); LVS 0 faults | 34 | 2378522 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | 34 | 2378522 |
| Coverage | 90% of lines and branches | 99.9% and 99.8%, with written exclusions | 34 | 2378522 |
| Landing checks | `.ci/run` passes | CI OPEN, exit 0: 6 of 7 steps pass in a fresh clone with an empty HOME in 20 min, and the floorplan step is open on utilization 55.39%, a listed miss | CI | 9f7ec44 |

## Status

Release 1.0 (commit 2378522, run 34) is the layout of run 30 built again
from a clean checkout. Run 30 closed the open diode nets of run 25 and ran the routed repair as a
stage of `make signoff`: the padding hook routes the nets of moved diodes
again, and the repair stage reads the flow's extraction scaled as sign-off
scales it, repairs setup, hold, slew and capacitance, routes the touched
nets and the clock trunks again and guards against open nets. The flow
estimates wires with layer values fitted to the sign-off extraction
(`doc/correlation.rst`), the clock tree is built on compact register
clusters with their own copies of the clock gates, every scan port has a
buffer, and each MAC lane holds its own copy of the operation registers.

Open, each listed in `signoff/pending`:

- Utilization is 55.39% in the frozen core, since the RTL changes of
  4f96402 left fewer cells after synthesis than the first freeze that fixed
  the outline. A core computed from 56% at the re-freeze would be about
  2887 x 1925 um, which the locked outline does not allow, and no logic is
  added to reach a size. The floorplan check reports it open, so `.ci/run`
  ends CI OPEN.
- Clock trunk wire off Metal4 and Metal5: 67 segments over 10 um and 1,028
  beyond the compliance report's pin-access bound of 3.78 um. Three
  attempts missed (runs 21, 25 and 31). The detailed router merges the
  touching pin guides of neighbouring sinks and joins them on Metal3, and
  it has no layer range per net; routing the trunks first on Metal4 and
  Metal5 works alone, but the route that must follow in a new session
  leaves trunk nets open (`runs/31-trunk-first-route.rst`). A fourth
  trial cut the trunk pin guides down to a 3.6 um gcell grid and left 589
  runs beyond the bound and 20 over 10 um, most of them links from a clock
  gate to the gate beside it, joined on Metal3 outside their guides
  (`runs/35-trunk-fine-guides.rst`). It is not part of the flow yet.
- Four lanes give the DAB interpolation only 28 dB of image rejection, and
  the cyclic interpolation leaves about -41 dB at 200 kHz from a DRM+
  channel (design review C7).
- The DRM+ reference cells of mode E and the DAB phase reference table of the
  tests follow public implementations of ETSI ES 201 980 and EN 300 401 that
  agree with each other, because the stored text of the standards could not
  be read beyond the title page (design review C5, section 6). FAC and SDC
  cells are placed by the encoder through the cell interleaver, a 16-QAM
  DRM+ channel sends its FAC cells in 16-QAM, and the frame position that
  the encoder writes into cell 8191 is not checked.

The project's own checks are run by `make own-checks` (section 9 of the
specification). A check ends open, not passed, when each of its misses
stands in `signoff/pending` with the figure just measured, as the sign-off
command treats its own pending rows. Any other figure, a miss without a
row, or a row left under a met target fails. In run 34 the four-state run,
the scan shift, the clock check at three corners and the abstract check
passed, with their planted faults caught, and the utilization check, the
rule check and the compliance report ended open on the figures above.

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
