<!-- ======================================================================== -->
<!-- README.md  Vellum-MDE spectral material-decomposition engine             -->
<!-- ======================================================================== -->

# Vellum-MDE

Vellum-MDE is the spectral material-decomposition engine of a photon-counting
CT detector processor, for one 32 x 32-pixel detector module, in ASAP7 at
1.125 GHz. Each pixel's eight energy-bin counts are turned into water, calcium
and K-edge basis values by regularized weighted least squares, with eight
red-black sweeps that couple each pixel to its neighbors. The block
`vellum_mde` holds four mirrored copies of one hardened slice `mde_slice`
(16 x 16 pixels and nine SRAMs each), the stream ports, the log lanes, the map
former, a control-ring station and a four-stage pass-through of a 512-bit
archive bus.

![Placed slice in R0, SRAM row along the outer edge and the logic band below (CI run of commit 85d9d8f)](runs/slice_place.png)

The design is **not signed off**. The RTL, bench and model are complete and
pass. The physical flow has placed the slice; clock trees, routing, the block
placement on the real slice and every later stage are still open.

## Status against the targets

Each figure names the run and commit that produced it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame interval at M = 6 | at most 8,192 cycles | 8,034 cycles | `signoff run --only bench`, bench `test=workload` |
| Frame cycles x M | at most 49,152 | 48,204 | same run |
| Schedule for M = 5 to 8 | within 49,152 / M | 9,666 / 8,028 / 6,820 / 5,978 | `model/schedule_sim.py` |
| Bench | every run passes | 12 of 12 pass | `signoff run --only bench` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | `runs/mutants.rst` |
| Slice cells | 26,000 planned | 96,064 at synthesis | `runs/slice_place.rst` |
| Slice setup at placement (SS) | worst slack at least -44 ps | -3.7 ps, TNS -12.5 ps (LVT and RVT) | `make ci-flow` on a clean clone of 85d9d8f, `runs/slice_place.rst` |
| Slice utilization | 54% final | 50.1% at floorplan, 53% after placement (228 x 202.5 um) | `runs/slice_place.rst` |
| SLVT share | at most 28% | 0% (SLVT left out; 29.0% when allowed) | `make ci-flow` on 85d9d8f and the run before it |
| Block outline | 1.2:1 | 1.2:1 planned (498 x 415 um) | not placed with the real slice yet |
| Slice first global route | no overflow | not converging, stopped | `runs/slice_place.rst` |
| Clock tree, routing, GDS, IR drop, DRC, LVS, flat timing | see the specification | not run | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL: `top/` (vellum_mde), `slice/` (mde_slice), `lib/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | Top-level testbench and the SRAM simulation models |
| `model/` | Bit-exact reference model, vector generator, model self-test, schedule simulation |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | Own checks (floorplan and scan targets) |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, arithmetic, floorplan, integration notes, review table |
| `runs/` | Run records and pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Python 3 and GNU make.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model (`model-check`), that the committed vectors equal what the
model writes (`cases`), the schedule for every M (`schedule`), runs
`signoff run signoff/vellum_mde.toml --only lock,design,bench,mutants`, and
takes the slice through synthesis, floorplan, power grid, scan and global
placement, with the project's floorplan check and `signoff run --early` on
both levels (`ci-flow`). Other targets: `make slice-groute`, `make top-place`,
`make help`. `make signoff` and the stages after placement are not written yet.

Open items stand in `signoff/pending` with their figures.
