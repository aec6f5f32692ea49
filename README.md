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
of that run. Run 17 is the clean rebuild of commit a515b3f from synthesis
to GDS; its sign-off used the configuration of commit @@SIGNOFF_COMMIT@@.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
@@TABLE@@

## Status

@@STATUS@@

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
