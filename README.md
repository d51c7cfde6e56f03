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
pass, and are frozen at 16a69f7. `make signoff` has not yet run from end to
end in one session; its stages were run one by one under make on the flow of
commits c833f18 to 29aa3ad (Stage Wall Times, section 4).

The slice (220.848 x 196.56 um) was routed again from its global route with
three changes (Slice Back End of the Frozen RTL, section 16). Design repair
runs once more after the global route's last setup recovery, so the repair
stage after the detailed route found 12 slew drivers instead of 81 and
buffered one net. The repair stage runs in the route's session and changed
79 cells. The final stage trims by threshold voltage only: 6 clock buffers
on the paths of late port registers, 30 data cells on the setup paths that
this made fail, and one cell for hold. The final slice reads +3.9 ps of
setup at SS and +1.9 ps of hold at FF at sign-off, with its port registers
within -23.3 to +38.8 ps of the mean (limit 44.4 ps). Its sign-off
(`--record`) passed every check and failed only on the two pending rows
that no longer had a miss under them. Those rows are removed, and the run
without them gave SIGNOFF PASS for `mde_slice` (28 checks passed).

The block (483.744 x 403.12 um) was placed, clocked, routed and repaired on
the slice's global-route views, with archive port wires held under 140 um
(Block Route and First Sign-Off Run, section 16) and a repeater on each
core-clock scan input, repaired against the slice's 450 ps scan budget
(First Flat Timing Run, section 7). Its final stage trimmed the delay chains
to the final slice views and 12 archive-stage clock buffers, with no
rerouting, and reads +38.9 ps of setup at SS and +2.2 ps of hold at FF.
Flat timing across both levels passes at SS and FF in both modes. The
block's sign-off passes slack, clocks, corners, grid, lvs, ir and routing;
11 pins remain over the slew limit at SS (archive stage-1 inputs up to
0.360 ns and three detector-port cells up to 0.326 ns), and its drc had not
finished when this was written. Scan shift and the four-state reset
simulation pass on the final netlists, and the own target checks pass.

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
| Slice global route | no overflow | 0 overflow; after its repair +24.4 ps setup (SS), +1.1 ps hold (FF); design repair after the setup recovery buffered 113 nets; 26.7 minutes on 8 threads beside other runs | slice of Slice Back End of the Frozen RTL, section 16, flow of c833f18 |
| Slice detailed route | no violation | 0 after 22 passes (about 120 minutes on 8 threads beside other runs); extracted -13.5 ps setup (SS), +2.5 ps hold (FF); the repair stage in the route's session changed 79 cells (12 slew drivers, 1 net buffered) and routed clean again in 31.5 minutes; final +3.9 ps setup (SS), +2.2 ps hold (FF) after the threshold-voltage trims | same slice (section 16), flow of c833f18 |
| Slice utilization | 54% final | 53.72% on the final slice (cells 12,014 um2, SRAMs 11,236 um2, core 43,282 um2), within 53.0 to 54.5% | `make check-targets` on the final slice of section 16 (flow of c833f18) |
| Channel, outline | at most 12 um, 1.2:1 | 10 um; 483.744 x 403.12 um (1.2:1) fixed at RTL freeze, measured on the final block | `make check-targets` on the final block of Block Route and First Sign-Off Run, section 17 |
| SLVT share | at most 28% | 1.29% of the final slice (1,081 of 83,840 cells); 1.20% of the earlier whole design | `make check-targets` (Slice Back End of the Frozen RTL, section 16; Block Route and First Sign-Off Run, section 15) |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.56% VDD and 0.61% VSS, block 0.50% and 0.53%; sums 1.06% and 1.14% | `make check-targets` on the final databases of section 17 (flow of 29aa3ad) |
| Archive input slew | 0.32 ns, every archive wire within the 235 um of the stage-4 outputs | 8 archive pins over at SS on the final block (stage-1 data inputs and two hold delay chain inputs on the wires from the channel buffers, worst 0.360 ns), which run beside other archive wires; the channel buffer inputs now pass (191.5 ps estimated at global route, port wires under 140 um) | Block Route and First Sign-Off Run, sections 16 and 17 |
| Scan chains | every chain shifts | 4 slice chains and 20 block chains return their patterns on the final netlists | `make scan-sim` on the final databases of Block Route and First Sign-Off Run, section 17 (flow of 29aa3ad) |
| Port-register skew, block | 44.4 ps at the block's registers at slice ports; archive stages within 30 ps of the mean | -25.0 to +43.9 ps of the slice pins plus the final view's mean at SS and FF; archive stages -11.7 to +25.7 ps at SS | `make check-targets` on the final block of Block Route and First Sign-Off Run, section 17 |
| Reset | no control output unknown | passes for each reset and both | `make reset-sim` beside the same run, commit 7a22e33 |
| Block after routing (SS / FF) | setup and hold met | setup -74.4 / -12.6 ps, hold -56.4 / -17.6 ps; 0 routing violations | Block Route and First Sign-Off Run, stages of 72f0303 |
| Block route, frozen outline (SS / FF) | setup and hold met | placed at density 0.3, tree and global route on the final slice views; detailed route with 0 violations after 36 passes; extracted: setup +38.1 / +152.7 ps, hold -28.6 / -20.2 ps (186 endpoints, archive stage-1 inputs, whose nets are don't-touch) | Block Route and First Sign-Off Run, section 8, flow of 218798d |
| Slice sign-off | SIGNOFF PASS | final slice of section 16: every check passes, slack (+3.9 ps setup SS, +1.9 ps hold FF), clocks (port registers -23.3 to +38.8 ps of the mean against 44.4 ps), electrical (no slew miss), drc (92 of 460 windows), lvs, ir, gatesim and mutants among them; the first run failed only on its two stale pending rows; the run without them gave **SIGNOFF PASS** (28 checks passed, runs/signoff.csv slice rows from the same figures) | `signoff run signoff/mde_slice.toml --record` on the final slice of section 16 (flow of 29aa3ad) |
| Block final (SS / FF) | setup and hold met | setup +38.9 / +160.8 ps, hold +8.3 / +2.2 ps after the final stage's trims (delay chains to the final views, 12 archive-stage clock buffers); 0 routing violations | block of Block Route and First Sign-Off Run, section 17, flow of 29aa3ad |
| Block sign-off | SIGNOFF PASS | run with `--record` beside the slice's: slack (30 of 30), clocks, corners, crossings, equiv, grid, macros, placement, ir, power, routing, lvs, gatesim, mutants, bench and coverage pass; electrical open (11 slew pins at SS, worst 0.360 ns); drc and levels not seen, since the run had not finished when this was written | `signoff run signoff/vellum_mde.toml --record` on the final block of section 17 |
| Slice detailed route, GDS, DRC, LVS | see the specification | 0 violations after pass 8 (42.9 minutes) and after the repair stage's second route; final setup +5.6 ps (SS), hold +3.8 ps (FF); DRC passes on 92 of 460 windows, LVS (metal traced to the pins, no deck in the kit) passes | flow of cb28dba (Slice Back End of the Frozen RTL, section 10), `signoff run` |
| Flat timing | no slice port path worse than its budget | passes at SS and FF in both modes | `make flat-timing` on the final databases of section 17 (flow of 29aa3ad; First Flat Timing Run, section 8) |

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
