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

![Routed top of the third clean-checkout run: eight partitions in two rows of four around the spine (the flow's final report picture of the ECO's result, scaled by ImageMagick)](runs/pictures/top_third_run.png)

## Status

**Both levels give SIGNOFF PASS and every own script passes, flat timing
included**, in the third clean-checkout
`make signoff SIGNOFF_FLAGS=--record` (runs/third_clean_run.rst). That run
is **not** one without a hand step: it started at be0bcf7, was fast-forwarded
twice before the steps that read the changes, and its top ECO step was
stopped at 13:11 and the run resumed from that step at 2251e4e with the
`signoff` target's own step recipe. So issue 8's bar, one `make signoff`
from a clean checkout with no hand step, is not yet met, and no release is
marked from this run. Release 1.0 stays at e5cb3bd
(runs/release_1_0_second_run.rst), "released, not signed off". Every figure
below comes from the third clean run unless its row names another.

- Partition `xpmc_subcarrier`: SIGNOFF PASS (27 checks), and
  `signoff run --release` passes (28 checks). The routed partition is the
  release run's to the byte: setup +3.07 ps, hold +5.53 ps, IR 0.23% and
  0.27% against 0.6%.
- Top `xpmc_top`: SIGNOFF PASS (28 checks, DRC and `levels` included):
  setup +12.7 ps, hold +1.2 ps, port skew 49.6 ps at the fast corner
  against 50 (the reset synchroniser's second stage), clock pin slew
  45.0 ps at TT, IR 1.39% and 1.32% against 1.8%, 376.3 mW. The ECO mended
  the routed top by threshold-voltage swaps alone (21 swaps, no route).
  `signoff run --release` has not run on this top.
- Flat timing passes in both modes at both corners: setup +12.7 ps, hold
  +0.8 ps. The miss of the release run (-7.2 ps into `u_subcarrier4`) had
  its cause in the partition's timing model, which gave each input pin one
  setup value at a 16 ps edge; the views now give it as a table over the
  edge at the pin, so the top's flow and sign-off see the cost of a slow
  edge (runs/flat_model_edge.rst).
- Own scripts: `checks`, `check-slvt` (22.8%), `clock-report`,
  `idle-power` (3.33%), `flat-timing` and `ir-sum` (2.13% worst against 3%,
  1.31% at the steady load) and `views` (abstract check included) pass.
  All 15 steps passed.

The RTL is frozen at commit 4f3578b.

## Targets and results

Each row names the run that gave its figure. "Third run" is the third
clean-checkout run, runs/third_clean_run.rst (started at be0bcf7, resumed
from the top's ECO at 2251e4e); "release run" is the second release run,
runs/release_1_0_second_run.rst; the first release run is
runs/release_1_0.rst. "Estimate" marks a figure that rests on the SRAMs'
typical-only timing view or on their specified or modelled rather than
simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs, release run |
| Testbench, RTL and gate level | passes | partition and top `bench` and `gatesim` pass | release run |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | both sign-off runs, release run; partition also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 93.3% and 90% (one set aside by the command's rule; survivors discussed in `tests/cases/README.rst`) | release run |
| Partition sign-off | SIGNOFF PASS | **PASS**, 27 checks; `--release` PASS, 28 checks | third run; the same in the release run |
| Partition setup, slow corner, extracted | 0 or better | +3.07 ps (first release run +5.50 ps) | third run, release run |
| Partition hold, fast corner | 0 or better | +5.53 ps (estimate: SRAM pins on the typical view) | third run, release run |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | release run |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 checks, on the ECO's swapped top; `--release` not run on it (release run's top: PASS, 29 checks) | third run |
| Top setup and hold, extracted | 0 or better | setup +12.7 ps, hold +1.2 ps | third run |
| Flat timing across the levels | 0 or better | **PASS**: setup +12.7 ps, hold +0.8 ps, both modes, both corners (release run: setup -7.2 ps) | `make flat-timing`, third run |
| Partition utilization | 53% at the start | 53.0% at the start (second pass), 54.3% routed | release run |
| SLVT share, all cells | 35% at most | 22.8% of 388,789 | `make check-slvt`, third run |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency`, release run |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency`, release run |
| Scan shift, every chain | passes | 8 partition chains of 346 and 347 and 4 top chains of 547 on the routed netlists | `make check-scan`, release run |
| Four-state reset | no unknown control output | passes | `make check-reset`, release run |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | release run |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | third run, release run |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.31% at 1.25 times the steady window (estimate: SRAMs at their specified power); table in `runs/ir_sum_instances_release.rst` and maps in `runs/pictures/ir_sum_VDD_release.png` and `ir_sum_VSS_release.png` from the release run, whose worst drops differ from the third run's by 0.13 mV at most; first pass 5.94% | `make ir-sum`, third run |
| Idle standard-cell power | 14% of full load at most | 3.33% (7.38 of 221.48 mW) | `make idle-power`, third run |
| Power at the workload | about 30 mW a partition, 250 mW in all | 45.23 mW a partition in its sign-off, 24.29 mW of it SRAM (estimate); 376.3 mW the whole block (release run 376.0) | third run |
| Routing, DRC, LVS | clean | both levels clean in their sign-off; the ECO's own post-route route is **not** clean (`eco_t4`: 138 routing and 100 DRC markers), and did not run here | third run; `runs/top_eco.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 31.9 ps skew (fast corner), 57.1 ps slew (release run); top **49.6 ps** port skew at the fast corner (the reset synchroniser's second stage; 47.5 ps slow, 47.0 ps typical), 45.0 ps clock pin slew | third run |

## Open items

- Issue 8's bar is one `make signoff` from a clean checkout with no hand
  step. The third run passes every step, but its top ECO step was stopped
  and resumed at 2251e4e, and its global-route port-clock step ran with the
  older port-register set (runs/third_clean_run.rst). The next clean run of
  the current commit has not run.
- The top's port skew reads 49.6 ps against 50 at the fast corner, at the
  reset synchroniser's second stage. The ECO's port-register check reads
  the slow corner alone (44.8 ps there after its swaps), and the sign-off's
  fast corner read 4.8 ps more. From 2251e4e the global-route step counts
  that stage and moves both stages to an earlier net, which no routed build
  has shown yet.
- The top's fast hold is +1.2 ps in its sign-off and +0.8 ps in flat
  timing; thin, and passing.
- `signoff run --release` has not run on the third run's top; it needs
  about 70 minutes after the recorded run.
- The partitions' clocks sit against the top's registers in the clock
  report: `u_subcarrier0` 34.6 ps early and `u_subcarrier5` 13.0 ps late at
  the slow corner (third run; 65.0 ps early in the release run), within the
  sign-off's limits, which do not judge a partition's registers.
- The ECO's own post-route route is not sign-off clean (`eco_t4`: 138
  routing and 100 DRC markers between the nets it routed and the wires it
  held as one special net). The ECO now reaches it only for a top that its
  swaps (setup, port registers, hold, output ports) can't mend; it did not run in
  the release run or the third run. Output ports over 320 ps are a figure of the ECO's
  check, not part of its verdict, as the sign-off gives ports no limit
  (runs/flat_reference.rst).
- Clean builds do not always repeat bit for bit: the partition read setup
  +3.07 ps in the second release run, the third run and the clean-checkout
  run of b71b539, and +5.50 ps in the first release run, with the same
  partition flow. The third run's routed partition matched the second
  release run's to the byte, and its top's ECO checks read the same as a
  trial top built on 6 threads instead of 8.
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- Clean CI trials (`.ci/run` with an empty HOME, under `nice -n 15` beside
  other runs): 2251e4e passed in 43 min 41 s beside the third run's top
  steps; 9c2afb3 passed in 19 min 49 s and eb04502 in 26 min 39 s beside
  the release runs. The commits after 2251e4e change records only.
  Earlier trials took 19 to 46 minutes, against an aim of about 20. A CI
  function check that fails only on the sign-off command's "Text file busy"
  runs once more.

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
In the second release run it ran end to end in 4 h 48 min on 15 cores
(runs/release_1_0_second_run.rst); the third run, with its ECO step run
again, took 5 h 21 min (runs/third_clean_run.rst). It lists every
step that failed at the end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
