# Aoede-MOD

Aoede-MOD is the OFDM modulator of a Band III exciter ASIC. It carries one
DAB ensemble in transmission mode I and up to four DRM+ channels in robustness
mode E, and sums them into one complex composite at 8.192 Msps for the
upconverter. The block is hardened flat in IHP SG13G2 with ten SRAM macros.
The core clock `clk` runs at 103 MHz and samples leave on the upconverter
clock `uc_clk` at 32.768 MHz, one every four cycles.

![Placed layout](runs/pictures/place.png)

The design is **not signed off**. The RTL, the testbench and the placement
are complete at full size, a clock tree has been built and the block has been
routed once. Fill, GDS and sign-off of the layout have not been run yet.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 103 MHz, setup slack >= 0 | +0.03 ns after placement, ideal clocks | 05 | 8598f08 |
| Core clock, landing-check placement | 103 MHz, setup slack >= 0 | -0.07 ns after placement with stitched chains, ideal clocks | 13 | 309ff66 |
| Hold, fast corner | slack >= 0 | -0.47 ns with ideal clocks, repaired after the clock tree | 05 | 8598f08 |
| Composite throughput, core | <= 12 clk cycles per sample | 12 | bench | 8598f08 |
| Composite throughput, upconverter | <= 4 uc_clk cycles per sample | 4, no underflow | bench | 8598f08 |
| Logic cells | about 32,000 planned, 64,000 limit | 63,865 at four MAC lanes | 05 | 8598f08 |
| Utilization before padding | 56% | 56.00% | 05 | 8598f08 |
| Outline | 3:2 | 2903.04 x 1935.36 um core | 05 | 8598f08 |
| Reserved Metal5 tracks | one in four | 1,165 of 1,165 blockages in place | 05 | 8598f08 |
| Port budgets and exceptions | as locked | `signoff --early`: constrained, sdc, exceptions pass | 05 | 8598f08 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | bench | a70dfc3 |
| Clock tree, `clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 3.647 ns and 0.801 ns at slow, 1.580 ns and 0.415 ns at fast | 07 | 663d984 |
| Clock tree, `uc_clk` | insertion <= 3.0 ns, skew <= 0.6 ns | 0.971 ns and 0.047 ns at slow | 07 | 663d984 |
| Scan | eight chains | 8 chains of 901 to 903 flops, shift simulation passes | 09 | 663d984 |
| Coverage | 90% of lines and branches | 99.9% and 99.9%, with written exclusions | coverage | 0073436 |
| Landing checks | `.ci/run` passes | 7 of 7 steps in a fresh clone | 13 | 309ff66 |
| Static IR drop | <= 3% per rail | not run | | |
| Routing | no overflow, clean | 0 overflow at global route; 0 router violations before antenna repair, then 87 antenna nets and a re-route not finished | 12 | 6be42de |
| DRC, LVS, antennas | clean | not run | | |

## Status

Closed: the specification and interface documents, the bit-accurate model,
the full RTL of every unit at four MAC lanes, the self-checking testbench
(nine runs, all passing through `signoff run --only lock,design,bench`), the
mutant and coverage bars, the constraints of both modes, the flow through
placement on the designed floorplan with setup met at the slow corner, and
eight stitched scan chains.

Open, each listed in `signoff/pending` where `signoff` judges it:

- The clock tree of `clk` misses 3.0 ns of insertion and 0.6 ns of skew at
  the slow corner, behind the unit clock gates (run 07).
- Detailed routing has not finished after antenna repair, so there is no
  GDS yet and no layout check of `signoff` has run (run 12).
- The logic is twice the planned 32,000 cells. The lane count cannot bring
  it down; the peak reducer and the IFFT are each as large as four MAC
  lanes (run 02).
- Four lanes give the DAB interpolation filter only 28 dB of image
  rejection, and the cyclic interpolation leaves out-of-band emission of
  about -41 dB at 200 kHz from a DRM+ channel (design review C7).
- DRM+ reference cells follow a simplified pattern (design review C5), and
  the DAB phase reference table used in the tests is seeded, not the
  standard's.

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
