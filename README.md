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

![Final block: four mirrored slices around the spine and the archive channel (Block Route and First Sign-Off Run, section 15)](runs/block_final.png)

The design is **not signed off**. The RTL, bench and model are complete,
pass, and are frozen at 16a69f7. `make signoff` runs the slice and the
block side by side, the block on the slice's tree-stage views until its
repair stage, but it has not yet run from end to end. Its stages, measured
one by one, add up to about 360 minutes against the 330 that a session
allows (Stage Wall Times, section 3).

The slice (220.848 x 196.56 um) was rebuilt from its placement with scan
chains that take each clock branch as one run, which cut the tree stage's
hold buffers from 5,239 to 1,405, and with clock-tree trunk buffers at
least every 100 um, which halved the late arrival of the raw-data clock
gate at global route (Slice Back End of the Frozen RTL, section 15, commits
2a67eb8 to a5d3d4f). Its global route ended with no negative slack
(+24.4 ps setup at SS, +1.1 ps hold at FF), its detailed route was clean
after 28 passes, and the repair stage now runs in the route's session, where
it resized 92 drivers for slew and 52 cells for setup, added 9 hold buffers
and routed the slice clean again in 32 minutes instead of a whole second
route. The final slice reads +0.8 ps of setup at SS and, after a hold trim
by threshold voltage, +1.8 ps of hold at FF; 29 pins remain over the slew
limit at SS. Its sign-off (`--record`, section 15.6) passes 26 checks,
slack among them, fails only on the port skew of 2 of 515 port registers
(56.7 ps at SS against 44.4 ps) and is open on those slew pins.

The block (483.744 x 403.12 um) was rebuilt on that slice's tree-stage
views. With a 5 ps global-route hold margin its repair added 4 hold buffers
(1,885 with the slice's 15 ps), and its detailed route was clean after five
passes in 52 minutes (Block Route and First Sign-Off Run, section 14). Its
repair stage on the final slice views added two delay stages to the clk
chain, delayed 190 archive inputs and routed the block clean again; the
final block reads +14.2 ps of setup at SS and +2.2 ps of hold at FF. A
sign-off without drc, lvs and the function checks passed slack and clocks
at every corner and mode, ir, grid and routing; six archive input pins
remain over the slew limit (up to 0.410 ns), and 80 of the 2,055 archive
stage registers lie up to 2.4 ps beyond the 30 ps balance rule at SS
(section 15). The IR-drop sums are 1.05% VDD and 1.13% VSS.

## RTL freeze

The RTL was frozen at commit 16a69f7, with the slice outline at 220.848 x
196.56 um and the block at 483.744 x 403.12 um (1.2:1). A later RTL change
names its reason (a run report, a review finding or a failing test) in its
commit.

## Status against the targets

Each figure names the run and commit that produced it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame interval at M = 6 | at most 8,192 cycles | 8,034 cycles | bench `test=workload` in `make ci` on a clean clone of 5591f5b |
| Frame cycles x M | at most 49,152 | 48,204 | same run |
| Schedule for M = 5 to 8 | within 49,152 / M | 9,666 / 8,028 / 6,820 / 5,978 | `model/schedule_sim.py` |
| Bench | every run passes, 40 s in all | 16 of 16 bench items pass (twelve runs, RTL and netlists); 35.2 s of wall time in CI under load | `signoff run --only bench` on commit b8e02dd; `make ci` on a clean clone of 0fdfbc5 |
| Coverage | 90% of lines and branches | 100% lines, 99.32% branches (block); slice passes | `signoff run --only coverage`, commits 0e27aa8 and 27ecd58 |
| Mutants | 85% of 30, 70% of 20 in control | block draw 26 of 30 and 18 of 20, slice draw 27 of 30 and 15 of 20; every survivor has a test or a written proof | `signoff run --only mutants` of both levels, commit b8e02dd (Mutant Runs) |
| Slice cells | 26,000 planned (sign-off allows 1.5 x 52,000) | 73,978 at synthesis, 80,228 placed with taps | `make ci` on a clean clone of 5591f5b, Slice Cell Count; `signoff --only size` passes |
| Block cells | 16,000 planned | 18,879 at synthesis, 20,705 placed | Block Placement on Slices, commit 94f8379 |
| Slice setup at placement (SS) | worst slack at least -44 ps | -0.9 ps (routability-driven placement) | flow of cb28dba (Slice Back End of the Frozen RTL, section 10) |
| Block setup at placement (SS) | worst slack at least -44 ps | +9.9 ps (frozen outline); -30.6 ps setup, +5.7 ps hold after the tree | block stages of ed7d97f on the slice's tree-stage views |
| Slice after clock tree | setup and hold met | +11.1 ps setup (SS), +5.7 ps hold (FF); 1,405 hold buffers with the scan chains by clock branch (5,239 before) | slice rebuilt from placement, flow of 3e48d2d (Slice Back End of the Frozen RTL, section 15.5) |
| Slice global route | no overflow | 0 overflow; after its repair +24.4 ps setup (SS), +1.1 ps hold (FF); 20 minutes on 8 threads | same slice (section 15.5) |
| Slice detailed route | no violation | 0 after 28 passes, about 85 minutes on 8 threads; extracted -21.6 ps setup (SS), +2.6 ps hold (FF); the repair stage in the route's session routed clean again in 32 minutes; final +0.8 ps setup (SS), +1.8 ps hold (FF) after the hold trim | same slice (section 15.5), flow of a5d3d4f |
| Slice utilization | 54% final | 53.69% on the rebuilt final slice (cells 12,004 um2, SRAMs 11,236 um2, core 43,282 um2), within 53.0 to 54.5%; 54.88% on the slice of section 14 | `scripts/check_targets.tcl` on the final slice of a5d3d4f (Slice Back End of the Frozen RTL, section 15.6) |
| Channel, outline | at most 12 um, 1.2:1 | 10 um; 483.744 x 403.12 um (1.2:1) fixed at RTL freeze, measured on the final block | `make check-targets` on the final block of Block Route and First Sign-Off Run, section 11 (flow of 073ecdb) |
| SLVT share | at most 28% | 1.26% of the rebuilt final slice (1,057 of 83,758 cells); 0.23% of the earlier final block | `scripts/check_targets.tcl` (Slice Back End of the Frozen RTL, section 15.6; Block Route and First Sign-Off Run, section 11) |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | rebuilt slice 0.56% VDD and 0.61% VSS, rebuilt block 0.49% and 0.52%; sums 1.05% and 1.13% | `scripts/check_ir.tcl` on the final databases (Slice Back End of the Frozen RTL, section 15.6; Block Route and First Sign-Off Run, section 15) |
| Archive input slew | 0.32 ns, every archive wire within the 235 um of the stage-4 outputs | 6 pins over at SS on the final block, worst 0.410 ns (252.8 ps at global route); windowed channel buffers, longest wire from a pin 187.1 um and from a buffer 228.8 um | Block Route and First Sign-Off Run, sections 13 and 15 |
| Scan chains | every chain shifts | 4 slice chains and 20 block chains return their patterns on the final netlists | `make scan-sim` on the final databases of a5d3d4f |
| Port-register skew, block | 44.4 ps at the block's registers at slice ports | -31.9 to +30.1 ps of the slice pins plus the final view's mean, at SS and FF | `scripts/check_targets.tcl` on the final block of Block Route and First Sign-Off Run, section 15 |
| Reset | no control output unknown | passes for each reset and both | `make reset-sim`, commit 5c36741 |
| Block after routing (SS / FF) | setup and hold met | setup -74.4 / -12.6 ps, hold -56.4 / -17.6 ps; 0 routing violations | Block Route and First Sign-Off Run, stages of 72f0303 |
| Block route, frozen outline (SS / FF) | setup and hold met | placed at density 0.3, tree and global route on the final slice views; detailed route with 0 violations after 36 passes; extracted: setup +38.1 / +152.7 ps, hold -28.6 / -20.2 ps (186 endpoints, archive stage-1 inputs, whose nets are don't-touch) | Block Route and First Sign-Off Run, section 8, flow of 218798d |
| Slice sign-off | SIGNOFF PASS | rebuilt slice: SIGNOFF FAIL with 26 checks passing, slack at every corner and mode, drc (92 of 460 windows), lvs, ir, routing, gatesim and mutants among them; clocks fail on port skew (2 of 515 port registers, 56.7 ps at SS against 44.4 ps); electrical open (21 slew pins at SS, worst 0.474 ns); runs/signoff.csv renewed | `signoff run signoff/mde_slice.toml --record` on the final slice of a5d3d4f (Slice Back End of the Frozen RTL, section 15.6) |
| Block final (SS / FF) | setup and hold met | setup +14.2 / +177.1 ps, hold +8.5 / +2.2 ps; 0 routing violations after the repair stage's route | Block Route and First Sign-Off Run, section 15, flow of a5d3d4f on the final views of the rebuilt slice |
| Block sign-off | SIGNOFF PASS | run without drc, lvs and the function checks: slack, clocks, ir, grid, routing, macros and corners pass; electrical open (6 archive input pins over 0.32 ns at SS, worst 0.410 ns); levels open on the slice; drc of the current grid not run | `signoff run signoff/vellum_mde.toml --only ...` on the final block of Block Route and First Sign-Off Run, section 15 |
| Slice detailed route, GDS, DRC, LVS | see the specification | 0 violations after pass 8 (42.9 minutes) and after the repair stage's second route; final setup +5.6 ps (SS), hold +3.8 ps (FF); DRC passes on 92 of 460 windows, LVS (metal traced to the pins, no deck in the kit) passes | flow of cb28dba (Slice Back End of the Frozen RTL, section 10), `signoff run` |
| Flat timing | no slice port path worse than its budget | SS shift, FF func and FF shift pass; SS func misses 6 slice scan ports (452.2 to 486.2 ps used of 450) | `make flat-timing` on the final databases of a5d3d4f (First Flat Timing Run, section 6) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL: `top/` (vellum_mde), `slice/` (mde_slice), `lib/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | Top-level testbench and the SRAM simulation models |
| `model/` | Bit-exact reference model, vector generator, model self-test, schedule simulation |
| `tests/cases/` | Bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | Own checks: floorplan, scan chains and shift simulation, target figures, IR-drop sum, flat timing |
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
`signoff run signoff/vellum_mde.toml --only lock,design,bench,mutants,coverage`
and the slice's coverage, and
takes the slice through synthesis, floorplan, power grid, scan and global
placement, with the project's floorplan check and `signoff run --early` on
both levels (`ci-flow`). Other targets: `make slice-cts`, `make slice-groute`,
`make slice-route`, `make top-place`, `make scan-sim`, `make reset-sim`,
`make check-targets`, `make flat-timing`, `make views` and `make help`.
`make signoff` takes both levels from a clean checkout to GDS (the slice on
8 threads, the block on 7): the block is placed, clocked, routed and
repaired on the slice's global-route views while the slice routes, and takes
the final views at its final stage, which changes only threshold voltages.
It runs `signoff run` on each level with `--record` (7 cores each), the
slice's beside the block's final stage and the hand-off views (`make views`:
GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC in
`build/views`), the block's beside the project's own checks; it fails unless
both verdicts are SIGNOFF PASS. Each stage's wall time goes to `build/stage_times.txt` (Stage Wall
Times). It takes longer than a session here and has not yet been run from
end to end. `make views` has run on the final databases of 7a9f80d and
wrote every view with its checksum to `build/views/MANIFEST` in about 9
minutes. `make power-sources` writes the supply feed points of both
levels from the block grid.

Open items stand in `signoff/pending` with their figures.
