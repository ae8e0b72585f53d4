# Ironstone-XPMC

Ironstone-XPMC cancels the cross-phase modulation between the eight digital
subcarriers of a 200G coherent DSP. Each subcarrier has one hardened
partition, `xpmc_subcarrier`, which measures the power of its symbols, filters
its neighbors' power with adaptive FIRs trained by LMS, and rotates its four
dual-polarization symbols a cycle by the resulting phase. The top,
`xpmc_top`, carries power between neighbors, forms the aggregate term of the
far subcarriers, decodes configuration packets and controls idle. The block
is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts
and our own Tcl hooks. Its sign-off is the machine's `signoff` command; only
its SIGNOFF PASS counts as signed off.

![Routed top of the release run after the ECO's swaps: eight partitions in two rows of four around the spine (the flow's final report picture, scaled by ImageMagick)](runs/pictures/top_release.png)

## Status

Both levels give **SIGNOFF PASS** from the release run, a clean-checkout
`make signoff SIGNOFF_FLAGS=--record` (runs/release_1_0.rst, started at
0a55fd3, the top's steps after its ECO again at 32936f8). Release 1.0 is
**not marked**: `make signoff` did not pass end to end at one commit (its
ECO step failed, and the top's steps were run again by hand after the swap
fix), and our own flat timing fails by a few picoseconds.

- Partition `xpmc_subcarrier`: SIGNOFF PASS (27 checks), and
  `signoff run --release` passes too (28 checks). Setup +5.50 ps at the slow
  corner, hold +8.00 ps at the fast corner, IR 0.23% and 0.27% against
  0.6%, port skew 32.6 ps at worst (fast corner), clock slew 57.0 ps.
- Top `xpmc_top`: `make top-final` ran end to end for the first time with
  the port registers' clock edits at the global route, and routed clean.
  Its ECO check failed on four scan hold hops (-5.6 ps worst) and one port
  at 338.5 ps against the ECO's own 320 ps, and the post-route repair that
  `make signoff` then started stopped in the port-clock balance. Twelve
  threshold-voltage swaps with no route (`make top-eco ECO_START=swap`,
  32936f8) took the fast hold to +2.1 ps. On that database the top's
  sign-off gives **SIGNOFF PASS** (28 checks, DRC included): setup
  +20.7 ps, hold +2.1 ps, port skew 33.8 ps, clock pin slew 44.1 ps at TT,
  IR 1.39% and 1.32% against 1.8%, 376.5 mW.
- Own scripts on that database: `make checks` (reset, scan shift,
  latency), `make check-slvt` (22.8%), `make clock-report` and
  `make idle-power` (3.37%) pass; flat timing **fails** by 4.4 ps of setup
  at one `err_in_data[61]` path into `u_subcarrier6` and 0.2 ps of hold at
  `scan_out[66]` (both modes), where the top's analysis on the partition's
  views passes both. `make ir-sum` and `make views` were still running at
  landing.

The RTL is frozen at commit 4f3578b.

## Targets and results

Each row names the run that gave its figure. "Release run" is
runs/release_1_0.rst; `g2` is the variant of the b71b539 top recorded in
runs/top_eco.rst. Rows that name an earlier pass were not run again.
"Estimate" marks a figure that rests on the SRAMs' typical-only timing view
or on their specified or modelled rather than simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs, release run |
| Testbench, RTL and gate level | passes | partition and top `bench` and `gatesim` pass | release run (partition; top on the swapped database) |
| Coverage | 90% of lines and branches | 100% and 100% | partition sign-off, release run; also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top passes, survivors named as equivalent in `tests/cases/README.rst` | release run |
| Partition sign-off | SIGNOFF PASS | **PASS**, 27 checks; `--release` PASS, 28 checks | release run |
| Partition setup, slow corner, extracted | 0 or better | +5.50 ps | release run |
| Partition hold, fast corner | 0 or better | +8.00 ps (estimate: SRAM pins on the typical view) | release run |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | release run |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 checks, on the ECO's swapped database (not reached by `make signoff` alone: its ECO check failed and its repair stopped) | release run |
| Top setup and hold, extracted | 0 or better | swapped release top: setup +20.7 ps, hold +2.1 ps; before the swaps **hold -5.6 ps** at 4 scan hops; `g2`: setup +14.3 ps, hold +0.3 ps | release run; `runs/top_eco.rst` |
| Flat timing across the levels | 0 or better | swapped release top: **setup -4.4 ps** (`err_in_data[61]` into `u_subcarrier6`), **hold -0.2 ps** (`scan_out[66]`); `g2`: setup +15.3 ps, hold +0.3 ps, PASS | `make flat-timing`, release run; `runs/top_eco.rst` |
| Partition utilization | 53% at the start | 53.0% at the start (second pass), 54.3% routed | release run |
| SLVT share, all cells | 35% at most | 22.8% of 389,179 | `make check-slvt`, release run (swapped top) |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency`, release run |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency`, release run |
| Scan shift, every chain | passes | 8 partition chains of 346 and 347 and 4 top chains of 547 on the routed netlists | `make check-scan`, release run (swapped top) |
| Four-state reset | no unknown control output | passes | `make check-reset`, release run |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | release run |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | release run |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.27% at 1.25 times the steady window (estimate: SRAMs at their specified power); maps in `runs/pictures/ir_sum_*_b71b539.png`; first pass 5.94% | `make ir-sum` on `eco_t4` (`runs/top_eco.rst`) and the b71b539 clean-checkout run (`runs/ir_sum_instances_b71b539.rst`) |
| Idle standard-cell power | 14% of full load at most | 3.37% | `make idle-power`, release run (swapped top) |
| Power at the workload | about 30 mW a partition, 250 mW in all | 45.23 mW a partition in its sign-off, 24.29 mW of it SRAM (estimate); 376.5 mW the whole block | release run |
| Routing, DRC, LVS | clean | partition clean; release top passes `routing`, DRC and LVS after the swaps; the ECO's own post-route route is **not** clean (`eco_t4`: 138 routing and 100 DRC markers) | release run; `runs/top_eco.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 32.6 ps skew (fast corner), 57.0 ps slew; release top 33.8 ps port skew, 44.1 ps clock pin slew; `g2` 26.4 ps, 54.2 ps | release run; `runs/top_eco.rst` |

## Open items

- The top is not signed off by `make signoff`: its ECO check failed on
  hold and one port's slew, and the post-route repair that followed stopped
  with `invalid command name "NULL"` in the port-clock balance
  (flow/scripts/port_clock_balance.tcl, not traced). The swaps that mended
  the hold (32936f8) now run first for such a top, but the port stays at
  331.9 ps over the ECO's own 320 ps, so the ECO's own check still fails on
  the swapped top and `make top-eco` would go on to the repair; the
  sign-off's `electrical` check passes that port. The ECO's own port limit
  is stricter than the sign-off's, and the two should agree.
- Flat timing fails on the swapped release top by 4.4 ps of setup and
  0.2 ps of hold, where the top's analysis on the partition's views passes;
  the margins for that difference (10 ps of hold uncertainty and a 0.92
  early derate at the partitions in the ECO) do not cover setup into a
  partition, and the swaps do not read flat timing.
- The ECO's own route is not sign-off clean (`eco_t4`: 138 routing and 100
  DRC markers between the nets it routed and the wires it held as one
  special net). The swaps avoid it for hold and port slew only.
- `signoff run --release` has not run on the top; it needs the top's
  recorded run first, which ended at landing time.
- `make ir-sum` and `make views` of the release top were still running at
  landing; the IR sum row gives the last recorded figures and their runs.
- A clean build does not repeat an earlier one bit for bit: the partition
  read setup +5.50 ps in the release run against +3.07 ps in the
  clean-checkout run of b71b539, with the same partition flow.
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- Clean CI trials (`.ci/run` with an empty HOME, under `nice -n 15` beside
  other runs): 3fe04c8 passed in 26 min 43 s beside the release run; the
  later commits change the ECO and power make targets, which CI does not
  run, and records. Earlier trials took 19 to 46 minutes, against an aim of
  about 20. A CI function check that fails only on the sign-off command's
  "Text file busy" runs once more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our simulation models of the two SRAM macros |
| `model/` | cycle-exact reference model in Python |
| `tb/`, `tests/` | top testbench, generated cases and their generator, own check benches |
| `constraints/` | SDC by level and mode, and the flow SDCs |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |

## Test command

    make ci

CI runs it through `.ci/run`. It runs the sign-off command's function checks
(lock, design, bench, coverage, mutants), the partition flow through global
placement with our checks on constraints, supplies, floorplan and scan, the
early sign-off run of the placed partition, and the early run of the top on
its synthesized netlist. `make checks` runs the four-state reset check, the
scan shift simulation and the latency check.

`make signoff` rebuilds both levels from a clean checkout to GDS (the
partition, its hand-off views, then the top on them), runs `signoff run` on
each level, and then our own scripts: `checks`, `check-slvt`, `clock-report`,
`flat-timing`, `idle-power` and `ir-sum`, and writes the hand-off views
(`make views`: the partition's LEF, Liberty per corner, netlist, SPEF and
SDC per mode, the top's GDS, netlist, SPEF and SDC, and the abstract check).
Its steps run side by side where their inputs allow (three at a time: the
partition's sign-off beside the top's flow, our scripts beside the top's
sign-off), each logged in `build/signoff_full/steps/`. The top's sign-off and
our scripts read the ECO's result (`make top-eco`, after the top's flow,
which copies a routed top that passes its checks and repairs and routes
again one that does not); the top's flow itself makes the port registers'
clock edits between its global and detailed route (`make top-port-clocks`).
From a clean checkout of b71b539, before the ECO step was added, it ran end
to end in 5 h 16 min on 15 cores (runs/clean_checkout_b71b539.rst); in the
release run its partition and top flow took 4 h 7 min up to the ECO
(runs/release_1_0.rst);
it lists every step that failed at the end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
