# Aoede-MOD

Aoede-MOD is the OFDM modulator of a Band III exciter ASIC. It carries one
DAB ensemble in transmission mode I and up to four DRM+ channels in robustness
mode E, and sums them into one complex composite at 8.192 Msps for the
upconverter. The block is hardened flat in IHP SG13G2 with ten SRAM macros.
The core clock `clk` runs at 103 MHz and samples leave on the upconverter
clock `uc_clk` at 32.768 MHz, one every four cycles.

![Routed layout of run 17](runs/pictures/route.png)

The design is **not signed off**. The block has been rebuilt from a clean
checkout to GDS and judged by a whole `signoff` run in modes `func` and
`shift` (run 17); the verdict and the open items are listed below and in
`signoff/pending`.

The RTL is frozen at commit f507004. The outline was computed from 56%
utilization before padding with the measured cell and macro area and stays
as it is: core 2903.04 x 1935.36 um, die 2923.20 x 1958.04 um (5.724 mm2).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run. Run 17 is the clean rebuild from synthesis
to GDS, restarted once after the tree step; its finishing step, sign-off and
own checks ran at commit 42d5f9f (`runs/17-clean-signoff.rst`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clean rebuild to GDS | from a clean checkout | synthesis to GDS, 0 router violations, 0 antenna violations | 17 | 921cc95 to 42d5f9f |
| Whole sign-off, modes `func` and `shift` | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack (10 items), electrical (15) and clocks (2) open, every one in `signoff/pending` | 17 | 42d5f9f |
| Setup, `func`, slow corner (1.08 V, 125 C) | slack >= 0 at 103 MHz | -0.483 ns, 4 endpoints | 17 | 42d5f9f |
| Hold, `func`, fast corner | slack >= 0 | -0.063 ns, 16 endpoints | 17 | 42d5f9f |
| Removal, `shift`, slow corner | slack >= 0 | -1.154 ns, 22 endpoints (`uc_rst_n` bypass) | 17 | 42d5f9f |
| Composite throughput, core | <= 12 clk cycles per sample | 12 | 17 | 42d5f9f |
| Composite throughput, upconverter | <= 4 uc_clk cycles per sample | 4, no underflow | 17 | 42d5f9f |
| Logic cells | about 32,000 planned, 64,000 limit | 63,843 at four MAC lanes | 17 | 42d5f9f |
| Utilization before padding | 56% | 56.01% | 17 | 921cc95 |
| Outline | 3:2, frozen at RTL freeze | core 2903.04 x 1935.36 um, die 2923.20 x 1958.04 um (5.724 mm2) | 17 | 921cc95 |
| Reserved Metal5 tracks | one in four, nothing on them | 1,165 of 1,165 blockages, 0 shapes on a track | 17 | 42d5f9f |
| Clock tree, `clk`, slow | insertion <= 3.0 ns, skew <= 0.6 ns | 3.113 ns and 0.625 ns (extracted) | 17 | 42d5f9f |
| Clock tree, `clk`, fast | insertion <= 3.0 ns, skew <= 0.6 ns | 1.436 ns and 0.268 ns | 17 | 42d5f9f |
| Clock tree, `uc_clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 1.030 ns and 0.051 ns at slow | 17 | 42d5f9f |
| SRAM clock lead | no later than the read registers | 4 of 10 SRAMs late by up to 84 ps | 17 | 42d5f9f |
| Scan | eight chains, shift on the final netlist | 8 chains of 901 to 903 flops, shift passes | 17 | 42d5f9f |
| Yield rules | zero exceptions | trunk rule and width 0, trunk layers 333, padding 4, reserved tracks 0 | 17 | 42d5f9f |
| Static IR drop | <= 3% per rail | 0.133% (1.6 mV) at the chip grid's feed points | 17 | 42d5f9f |
| Power, `func` workload | | 31.96 mW, 13.6 mW of it in the clock tree | 17 | 42d5f9f |
| DRC, LVS | clean | 0 DRC markers (extra rules left out), LVS matches | 17 | 42d5f9f |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | 17 | 42d5f9f |
| Coverage | 90% of lines and branches | 99.9% and 99.9%, with written exclusions | 17 | 42d5f9f |
| Landing checks | `.ci/run` passes | 7 of 7 steps in a fresh clone with an empty HOME | CI | da5bb03 |

## Status

The sign-off verdict of run 17 is given above, with every failing item in
`signoff/pending`. Run 17 was finished without the repair on extracted
wires (`flow/eco.tcl`), whose only full run stopped at its last placement
check; its misses of slack, slew, capacitance, fanout and clock slew are the
ones that the repair addresses. The committed flow runs the repair, which has
not yet finished a run end to end.

Open, each listed in `signoff/pending`:

- Timing on the extracted wires: setup, hold, and removal of the `uc_rst_n`
  bypass in mode `shift`, which `repair_timing` does not treat.
- Slew, capacitance and clock fanout on long nets, SRAM outputs and 12 clock
  subtree roots; clock-pin slew at the typical corner.
- The `clk` tree misses 3.0 ns and 0.6 ns at the slow corner by 0.11 and
  0.03 ns, and four SRAMs are clocked after their read registers.
- Clock trunk segments off Metal4 and Metal5, and antenna diodes against
  padded cells (rule check).
- The global router sees 68.7% of Metal5 free instead of three tracks in
  four.
- The logic is twice the planned 32,000 cells; four lanes give the DAB
  interpolation only 28 dB of image rejection, and the cyclic interpolation
  leaves about -41 dB at 200 kHz from a DRM+ channel (design review C7).
- DRM+ reference cells follow a simplified pattern (design review C5), and
  the DAB phase reference table used in the tests is seeded, not the
  standard's.

The project's own checks are run by `make own-checks` (section 9 of the
specification). In run 17 the four-state run, the scan shift, the
utilization check and their planted faults passed; the clock check and the
rule check failed on the figures above, and their planted faults were
caught.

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
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups lock, design, bench and mutants, the flow through placement, the
placed-design checks in both modes, `signoff run --early` on the placed
database and the floorplan check.

| Target | What it does |
|---|---|
| `make model` | Checks the IFFT model and regenerates the test vectors |
| `make bench` | Runs the testbench through the sign-off command |
| `make synth` | Synthesis and the cell count |
| `make floorplan` | Outline, macros, pins, power grid and scan flops |
| `make place` | Global and detailed placement with timing repair |
| `make cts`, `grt`, `route`, `finish` | Each stage from the saved database of the stage before it |
| `make layout` | Placement to GDS |
| `make signoff` | Rebuilds the layout from the sources, runs the whole sign-off in both modes with `--record`, then the own checks |
| `make own-checks` | Four-state run, scan shift on the final database, clock insertion and skew, utilization before padding |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make ci` | The landing checks |

Build output goes to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.
