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

![Final block: four mirrored slices around the spine and the archive channel (Block Route and First Sign-Off Run, section 21, `make top-picture` in the rebuild of f40adad)](runs/block_final.png)

The design is **not signed off**. The RTL changed after the last whole `make
signoff` (commit afe8f96, see RTL freeze), and both levels were then rebuilt
from a clean checkout of f40adad in one session, in the order of `make
signoff` but from separate make calls ("the rebuild of f40adad", Stage Wall
Times, section 7). The slice's sign-off passed 26 checks, with +6.1 ps of
setup at SS and +5.5 ps of hold at FF, and failed two that the RTL change
does not touch: clocks, with one port register 45.3 ps after the mean at FF
(limit 44.4 ps), and electrical, with seven pins at 410 ps on the
`scan_mode` port buffer's net (limit 320 ps) (Slice Back End of the Frozen
RTL, section 19). The block's sign-off passed 28 checks, electrical, drc and
lvs among them, and failed only levels, because the slice's failed. Flat
timing of the two rebuilt levels passed in all four sessions, every slice
port path within its budget.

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
"The rebuild of f40adad" is the run of Stage Wall Times, section 7, and "the
run of 0fc258a" the whole `make signoff` of section 5 there, on the RTL
before afe8f96.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame interval at M = 6 | at most 8,192 cycles | 8,034 cycles | bench `test=workload` in the slice sign-off of the rebuild of f40adad |
| Frame cycles x M | at most 49,152 | 48,204 | same run |
| Schedule for M = 5 to 8 | within 49,152 / M | 9,666 / 8,028 / 6,820 / 5,978 | `model/schedule_sim.py` |
| Bench | every run passes, 40 s in all | 16 of 16 bench items pass, and gatesim 24 of 24 (twelve runs on both netlists); 35.1 s of simulation at a load of 4 to 5, 39.3 s at a load of 10 | slice sign-off of the rebuild of f40adad; `signoff run --only bench` and `make function` on f40adad |
| Coverage | 90% of lines and branches | slice 100% of lines, 99.08% of branches; passes at both levels | slice sign-off of the rebuild of f40adad; `make function` on f40adad |
| Mutants | 85% of 30, 70% of 20 in control | slice draw 27 of 30 and 15 of 20; block draw 26 of 30 and 18 of 20 | slice sign-off of the rebuild of f40adad; `make function` on f40adad |
| Slice cells | 26,000 planned (sign-off allows 1.5 x 52,000) | 74,049 at synthesis, 69,721 counted by sign-off | slice sign-off of the rebuild of f40adad (`size` passes) |
| Slice after clock tree | setup and hold met | +10.8 ps setup (SS), +4.1 ps hold (FF) | rebuild of f40adad (Slice Back End of the Frozen RTL, section 19) |
| Slice global route | no overflow | 0 overflow; +23.3 ps setup (SS), +6.2 ps hold (FF) | same |
| Slice detailed route | no violation | 0 after 22 passes; the repair stage (346 cells) routed clean in 36 minutes | same |
| Slice final (SS / FF) | setup and hold met | setup +6.1 ps, hold +5.5 ps at sign-off | slice sign-off of the rebuild of f40adad |
| Slice port-register skew | 44.4 ps of the mean | **missed**: `u_build.g_operand[4].operand_b[8]` at +45.3 ps (FF); 514 of 515 within | same |
| Slice slew | 320 ps | **missed**: 7 pins on the `scan_mode` port buffer's net, worst 410 ps | same |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 26 checks passed (drc, lvs, slack, ir, gatesim, mutants, crossings among them), failed clocks and electrical | `signoff run signoff/mde_slice.toml --record` in the rebuild of f40adad |
| Block final (SS / FF) | setup and hold met | setup +56.7 ps, hold +2.1 ps after the trims; 0 routing violations | block of Block Route and First Sign-Off Run, section 21 |
| Archive input slew | 0.32 ns | no slew miss in the block's electrical check | block sign-off of the rebuild of f40adad |
| Block sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 28 checks passed (electrical, slack +57.5 ps setup and +2.1 ps hold, clocks, drc, lvs, ir, gatesim, mutants, goals among them), failed levels only, because the slice's run failed | `signoff run signoff/vellum_mde.toml --record` in the rebuild of f40adad |
| Flat timing | no slice port path worse than its budget | all four sessions pass; smallest margin 27.6 ps (`u_slice_nw/scan_in[0]`, SS); worst hold +2.1 ps (FF, func), +3.2 ps (FF, shift) | `make flat-timing` in the rebuild of f40adad (Slice Back End of the Frozen RTL, section 19.4) |
| Slice utilization | 54% final | 53.93% (cells 12,106 um2, SRAMs 11,236 um2, core 43,282 um2) | `make check-targets` in the rebuild of f40adad |
| Channel, outline | at most 12 um, 1.2:1 | 10 um; 483.744 x 403.12 um (1.2:1) | same |
| SLVT share | at most 28% | slice 1.38%, block 1.29%, whole design 1.37% | same |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 0.56% VDD and 0.61% VSS, block 0.50% VDD and 0.53% VSS, sums 1.06% and 1.14% | same |
| Port-register skew, block | 44.4 ps at the slice ports; archive stages within 30 ps of the mean | archive stages -21.2 to +26.7 ps at SS; sign-off's clocks check passes | same; block sign-off of the rebuild of f40adad |
| Scan chains, reset | every chain shifts; no control output unknown | `make scan-sim` passes (20 chains, 16,204 shift cycles, slice and block chains on the final netlists); `make reset-sim` passes for each reset and both | rebuild of f40adad |
| make signoff in one session | under 5 h 30 min | **378 minutes** in the run of 0fc258a; in the rebuild of f40adad the slice's chain, its sign-off and the block's sign-off took 190, 45 and 56 minutes one after the other | Stage Wall Times, sections 5 and 7 |

## Closed and open

Closed in the rebuild of f40adad: the window's answer to a core reset (RTL
fix and bench sweep), flat timing in both modes (the shift-mode hold misses
of the run of 0fc258a pass with the input-port hold target and the 35 ps
delay of the don't-touch archive inputs), and every check of both levels
but those below.

Open, each with its row in `signoff/pending`:

- Slice clocks: `u_build.g_operand[4].operand_b[8]` is clocked 45.3 ps
  after the mean at FF (limit 44.4 ps), the only one of 515 port registers
  outside. The final stage's clock trim had already moved every buffer on
  its branch to SLVT. Why the branch is late has not been traced.
- Slice electrical: seven pins at up to 410 ps (limit 320 ps) on the net of
  the `scan_mode` port buffer, a BUFx12 driving ten loads across the slice
  through 44.8 fF of wire. The repair stage read no slew miss left before
  its own route. A stronger driver or a buffer needs a route, so it was not
  mended by a threshold-voltage change.
- Block levels: fails because the slice's sign-off failed.
- `make signoff` has not run end to end on the mended RTL. The run of
  0fc258a took 378 minutes against 330. In the rebuild of f40adad the
  slice's chain, its sign-off and the block's sign-off took 190, 45 and
  56 minutes, about 290 in all (Stage Wall Times, section 7).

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
