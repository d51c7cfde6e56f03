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

![Final block: four mirrored slices around the spine and the archive channel (Block Route and First Sign-Off Run, section 19, `make top-picture` in the make signoff of 0fc258a)](runs/block_final.png)

The design is **not signed off**. One `make signoff` ran from a clean
checkout of commit 0fc258a in one session (Stage Wall Times, section 5).
The slice's sign-off failed on one check, clocks: the port register
`u_build.raw_sensitivity1[69]`, behind the raw-data clock gate, is clocked
67.7 ps after the mean at SS (limit 44.4 ps), because the gate's branch
turned late in the global-route stage, out of reach of the final stage's
clock trim (Slice Back End of the Frozen RTL, sections 17 and 18). Every other slice check
passed, with +9.5 ps of setup at SS and +3.0 ps of hold at FF. The block's
sign-off of the same run passed 27 checks, drc, lvs and electrical among
them, and failed only levels, because the slice's run failed. The run took
378 minutes, against the 330 allowed.

The slice (220.848 x 196.56 um) and the block (483.744 x 403.12 um) were
built by that run side by side. The block was placed, clocked, routed and
repaired on the slice's global-route views and took the final views at its
final stage, which changes only threshold voltages. Its archive channel
buffers now stand as far east as their pin wires allow (Block Route and
First Sign-Off Run, section 18), and its final stage's own extraction reads
the worst slew at SS as 316.3 ps (limit 320 ps) on an archive stage-1 input
(section 19). The block final reads +54.5 ps of setup at SS and +1.8 ps of
hold at FF.

## RTL freeze

The RTL was frozen at commit 16a69f7, with the slice outline at 220.848 x
196.56 um and the block at 483.744 x 403.12 um (1.2:1). A later RTL change
names its reason in its commit. Two changes have been made since the
freeze. Commit 395008e gates `s_axis_det_tready`, `m_axis_map_tvalid` and
the slice station's `ring_out_valid` with the reset register of their own
logic, because the testbench run `reset_handshake` showed one transfer taken
and lost at the edge at which that logic first samples its reset. Every
listed testbench run now checks that rule (Vellum-MDE Testbench, section
11). Commit afe8f96 keeps the memory window's result through a core reset
and has the slice station answer error 2 whenever it sees a core reset
before the window's acknowledge falls, because a window command that the
slice refused in its build was answered OK when a core reset followed the
refusal. The run `reset_crossing` sweeps a core reset over such commands
(Vellum-MDE Testbench, section 5).

## Status against the targets

Each figure names the run and commit that produced it (records in `runs/`).
"The run of 0fc258a" is the `make signoff` of Stage Wall Times, section 5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame interval at M = 6 | at most 8,192 cycles | 8,034 cycles | bench `test=workload` in the slice sign-off of the run of 0fc258a |
| Frame cycles x M | at most 49,152 | 48,204 | same run |
| Schedule for M = 5 to 8 | within 49,152 / M | 9,666 / 8,028 / 6,820 / 5,978 | `model/schedule_sim.py` |
| Bench | every run passes, 40 s in all | 16 of 16 bench items pass (twelve runs, RTL and netlists) | slice sign-off of the run of 0fc258a; `signoff run --only bench` on f685192 |
| Coverage | 90% of lines and branches | passes at both levels | `make function` on a81b201; slice sign-off of the run of 0fc258a |
| Mutants | 85% of 30, 70% of 20 in control | slice draw 27 of 30 and 15 of 20 (survivor 104 now caught, 107 proved equivalent); block draw passes | slice sign-off of the run of 0fc258a; `make function` on a81b201 (Mutant Runs) |
| Slice cells | 26,000 planned (sign-off allows 1.5 x 52,000) | 74,009 at synthesis | slice sign-off of the run of 0fc258a (`size` passes) |
| Slice after clock tree | setup and hold met | +11.2 ps setup (SS), +5.7 ps hold (FF) | run of 0fc258a (Slice Back End of the Frozen RTL, section 17) |
| Slice global route | no overflow | 0 overflow; +9.4 ps setup (SS), -30.1 ps hold (FF) left at the raw-data clock gate's registers | same |
| Slice detailed route | no violation | 0 after 17 passes; the repair stage (695 hold buffers, 1,711 cells) routed clean in 46 minutes | same |
| Slice final (SS / FF) | setup and hold met | setup +9.5 ps, hold +3.0 ps at sign-off | slice sign-off of the run of 0fc258a |
| Slice port-register skew | 44.4 ps of the mean | **missed**: `u_build.raw_sensitivity1[69]` at +67.7 ps (SS), +72.7 (TT), +73.3 (FF); 514 of 515 within | same |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 26 checks passed, failed clocks only (drc, lvs, electrical, slack, ir, gatesim, mutants among those passed) | `signoff run signoff/mde_slice.toml --record` in the run of 0fc258a |
| Block final (SS / FF) | setup and hold met | setup +54.5 / +185.0 ps, hold +6.9 / +1.8 ps after the trims; 0 routing violations | block of Block Route and First Sign-Off Run, section 19 |
| Archive input slew | 0.32 ns, every archive wire within the 235 um of the stage-4 outputs | 316.3 ps worst at SS in the final stage's extraction; buffer wires over 215 um 264 -> 74 at global route | same (sections 18 and 19) |
| Block sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 27 checks passed (electrical with no slew miss, slack +53.6 ps setup and +0.6 ps hold, clocks, drc on 402 of 2,009 windows, lvs, ir, gatesim, mutants, goals among them), failed levels only, because the slice's run failed | `signoff run signoff/vellum_mde.toml --record` in the run of 0fc258a |
| Flat timing | no slice port path worse than its budget | every slice port path within budget (smallest margin 35.3 ps, `u_slice_nw/scan_in[2]`); functional sessions pass; shift sessions fail on hold at two block ports (-1.2 ps SS, -3.4 ps FF) | `make flat-timing` in the run of 0fc258a (First Flat Timing Run, section 9) |
| Slice utilization | 54% final | 53.84% (cells 12,067 um2, SRAMs 11,236 um2, core 43,282 um2) | `make check-targets` in the run of 0fc258a |
| Channel, outline | at most 12 um, 1.2:1 | 10 um; 483.744 x 403.12 um (1.2:1) | same |
| SLVT share | at most 28% | slice 1.46%, block 1.29%, whole design 1.44% | same |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.58% VDD and 0.57% VSS, block 0.50% VDD | same |
| Port-register skew, block | 44.4 ps at the slice ports; archive stages within 30 ps of the mean | block registers at the slice ports -25.8 to +10.6 ps; archive stages -14.1 to +25.3 ps at SS | same |
| Scan chains, reset | every chain shifts; no control output unknown | `make scan-sim` passes (slice and block chains on the final netlists); `make reset-sim` passes for each reset and both | same run |
| make signoff in one session | under 5 h 30 min | **378 minutes**: slice chain 231, slice sign-off 54, block sign-off 90 (of which drc most), one after the other | Stage Wall Times, section 5 |

## Closed and open

Closed in the run of 0fc258a: the reset handshake (RTL fix, every listed
run checks it), the block's archive input slew (electrical passes), the
block's drc of the current grid, and every other check of both levels but
those below.

Open after that run. Flat timing keeps its row in `signoff/pending`; the
rows for the slice's clocks and the block's levels were removed once a
slice rebuilt with the fix below passed sign-off's clocks check:

- Slice clocks: one port register behind the raw-data clock gate at
  +67.7 ps of the mean (limit 44.4 ps). The gate's registers turned late
  inside the global-route stage, whose legalisations moved clock cells
  and had their nets routed again. The stage now locks every clock cell,
  and on the same tree the gate's registers end it at +25.1 ps instead of
  +81.9 ps, and read +37.8 ps (mean) and +51.9 ps (latest) on the
  extracted route instead of +85.5 and +99.0, before the final stage's
  clock trim, after which every `clk` port register stands within 40 ps
  of the mean at SS and FF (Slice Back End of the Frozen RTL, section 18).
  `signoff run --only clocks,slack` on that slice passes both; the whole
  sign-off has not been run on it.
- Block levels: fails because the slice's sign-off failed; every other
  block check passes.
- Flat timing in shift mode: hold -1.2 ps (SS) and -3.4 ps (FF) at two
  block input ports, which the block's own sign-off passes by a few ps.
  The block's repair stage and hold trim now keep 12 ps of hold on
  input-port paths (`TOP_PORT_HOLD`). A block rerouted with it from the
  run's global route passed flat timing in all four sessions, worst hold
  +0.5 ps at an archive input in shift mode (First Flat Timing Run,
  section 10), so don't-touch archive inputs are now delayed to 35 ps
  instead of 25; that change has not been run.
- The run takes 378 minutes against 330: the slice's chain, its sign-off
  and the block's sign-off (90 minutes, most of it drc) run one after the
  other. The own checks now run beside the slice's sign-off and the
  block's sign-off alone on 14 jobs (Stage Wall Times, section 6); not yet
  measured. By that section's estimate the run still takes about 350
  minutes. The slice's repair stage after the detailed route spends 46
  minutes on its route even when it changes only 198 cells.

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
It runs `signoff run` on each level with `--record`: the slice's on 10 jobs
beside the block's final stage, the hand-off views (`make views`: GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and SDC in `build/views`) and the
project's own checks (`make final-checks`: flat timing, check-targets and
the scan shift), then the block's alone on 14 jobs; it fails unless both
verdicts are SIGNOFF PASS. Each stage's wall time goes to
`build/stage_times.txt` (Stage Wall Times). It ran from end to end once,
from a clean checkout of 0fc258a (Stage Wall Times, section 5), and its
`make views` wrote every hand-off view with its checksum to
`build/views/MANIFEST` (24 files). `make power-sources` writes the supply feed points of both
levels from the block grid.

Open items stand in `signoff/pending` with their figures.
