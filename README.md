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

![Routed top of run r16b, a clean checkout of 605aee6: eight partitions in two rows of four around the spine (the flow's final report picture, scaled by ImageMagick)](runs/pictures/top_r16b.png)

## Status

The RTL is frozen at f7d88b8, which puts each partition's filter branch
(neighbor filters, phase unit, power history and LMS pipeline) on the
ungated clock.

**Both levels SIGNOFF PASS from clean checkouts of 605aee6 at two clone-path
lengths (r16a, r16b; below).** `make signoff` of 814af24 failed from a clean
checkout on two other machines, on the top's port skew (50.9 ps at TT and
83.5 ps at FF, against 50, on the configuration decoder's 32 word
registers) and on its recorded cell area (2622.8 um2 where 2331.2 is
recorded, within 46.6). Both causes are traced and mended in the flow
(runs/port_skew_corners.rst). Commits after 605aee6 change records,
documents and a picture only.

- Port skew, mended by 8e1fc54 and bc9ddfc. The top's global-route clock
  step judged its moves at the slow corner alone. It moved the word
  registers' clock gate behind 17 small buffers, which sped up far more
  than the tree path they replaced: -11.7 ps at the slow corner, -90.2 ps
  at the fast one. Each move there is now judged at the slow, fast and
  typical corners, each against its own mean; a gate's candidate nets
  include those up its own branch; and the step fails if any port
  register lies beyond 45 ps at any of the three corners.
- Area, mended in the flow by 605aee6. The extra area is hold buffers of
  the tree step's hold repair, most of them on 639 paths from the `sym_in`
  and `err_in` ports to partition pins. The port budgets count from the
  top registers' mean clock arrival; on r15b's tree the partitions'
  registers sat 11.6 ps after it (29.5 ps before it on r15a's tree, which
  met the recorded area). The tree step now keeps the top registers' mean
  at least 20 ps after the partitions' registers with delay buffers at the
  roots of the top registers' branches, and its register edit moves late
  clock gates and judges every move at WC and BC. On r15b's placed top the
  tree step then gave 1,888 hold buffers (5,099 before) and 2306.0 um2 of
  top cells after the tree (2534.8 before; by the same scratch count
  r15a's tree has 2277.6 um2 and its routed top 2330.1), setup +11.8 ps
  after the tree (-41.7 before). Taken on to the top's sign-off (r16t, a
  trial clone that holds r15b's partition build but not its sign-off),
  that top has 2361.0 um2 of cells, within the record, and port skew 25.9,
  31.9 and 38.2 ps (SS, TT, FF); it passed 27 checks and failed `levels`
  and `record`'s power only, because the clone has no partition sign-off
  for them to read.

Runs made for this, on this build machine (runs/port_skew_corners.rst):

- r16a and r16b, clean checkouts of 605aee6 (`make signoff` in fresh
  clones with an empty HOME, no hand step), in paths of r15a's and r15b's
  lengths, from 19:31 UTC on 27 December 2026. Both partitions gave
  SIGNOFF PASS (28 checks; r16b's is r15b's, r16a's is a third partition
  layout, +7.7 ps setup and +10.3 ps hold). Both tops routed with 0
  violations and passed the ECO's checks with no swap and no route. Flat
  timing passed in both modes at both corners (r16a +18.4 ps setup and
  +8.8 ps hold, r16b +5.5 and +5.0), and so did `checks`, SLVT (20.8%)
  and the clock report. By a scratch count the routed tops have 2309.9
  and 2359.8 um2 of cells.
  - r16a's top: **SIGNOFF PASS**, 29 checks, `record` included: cell area
    2311.1 um2, 383.11 mW, setup +19.5 ps, hold +8.8 ps, port skew 36.8,
    32.5 and 28.8 ps (SS, TT, FF), IR 1.42% and 1.34%; idle power 11.43%
    and the IR sum (2.14%, steady 1.69%) pass.
  - r16b's top: **SIGNOFF PASS**, 29 checks, `record` included: cell area
    2361.0 um2, 383.36 mW, setup +6.2 ps (`err_in_data[48]` into
    `u_subcarrier4`), hold +5.0 ps, port skew 28.8, 32.0 and 38.3 ps (SS,
    TT, FF), IR 1.42% and 1.34%; idle power 11.43% and the IR sum (2.14%,
    steady 1.67%) pass.
  - Every step of both runs passed, the views step (abstract check
    included) last: `make signoff` ended at 01:09 and 01:11 UTC on
    28 December 2026.

- r15b, a clean checkout of 814af24 in a clone path of another length than
  r14c's, made the fault of the other machines at its global route. It
  was stopped in the top's detailed route, so its sign-off was not
  reached.
- r15c, bc9ddfc's flow from the top's global route on, over r15b's partition
  and r15b's top up to that step, with hand steps (the run record lists
  them). The partition gave SIGNOFF PASS (28 checks, r15b's run). The top
  gave SIGNOFF FAIL with 28 checks passed and only `record` failed:
  cell area 2583.8 um2 against 2331.2. Port skew 29.2, 30.9 and 30.3 ps
  (SS, TT, FF), setup +14.7 ps, hold +5.4 ps, IR 1.42% and 1.34%,
  384.1 mW; DRC, LVS, routing and `levels` pass. The ECO needed no swap
  and no route. Flat timing passes in both modes at both corners (+14.1
  ps setup, +5.4 ps hold); `checks`, SLVT (20.7%), the clock report,
  idle power (11.33%), the IR sum (2.14%, steady 1.55%) and `views`
  (abstract check included) pass.
- r15a, a clean checkout of 814af24 in a path of r14c's length, built
  r14c's partition to the same figures. bc9ddfc's global-route step on its
  top gave r14c's figures (port registers -29.9 to +41.1 ps at WC, -35.2
  to +38.3 at BC, -32.1 to +39.6 at TC), though not its bytes. Routed
  with 0 violations, its top read +45.7 ps on a port register at WC (the
  ECO's check allows 45), and the swap step, whose limit for a database
  without new wire is 46 ps, made no swap and passed it, as in r14c
  (+45.1 ps). Its top sign-off stopped when the session that ran it ended,
  with 25 checks passed (clocks, slack, routing, LVS, IR and mutants
  among them) and DRC, `levels` and `record` not ended.

The figures in the table below are still run r14c's
(runs/filter_branch_layout.rst), a layout with hand steps at 814af24's
flow; those of the clean runs r16a and r16b of 605aee6 are in the list
above and in runs/port_skew_corners.rst.

How r14c ran: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone at
f45716f with an empty HOME, from 17:23 UTC on 26 December 2026, with
fast-forwards to 50f01ce, a8f4c7b and f6ae507 (`flow/scripts/port_clock_balance.tcl`
alone, a script that the partition's flow does not read), and the top's
steps started again by hand from its saved global route. So r14c is not a
clean `make signoff` of one commit either.

Release 1.1 (79a8d1a, runs/release_1_1.rst) was signed off on the RTL before
f7d88b8. Its `make signoff` did not repeat on another machine
(runs/clean_checkout_56092a1.rst), and two clean-checkout runs of one
commit that both pass have not been made since.

## Targets and results

"r14c" is runs/filter_branch_layout.rst. "Estimate" marks a figure that
rests on the SRAMs' typical-only timing view or on their specified or
modelled rather than simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off, r14c |
| Testbench, RTL and gate level | passes | partition and top `bench` and `gatesim` pass, twelve runs | r14c |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | r14c |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 90% and 90%; top 93.3% and 90% (one set aside by the command's rule) (survivors in `tests/cases/README.rst`) | r14c |
| Partition sign-off | SIGNOFF PASS | **PASS**, 27 checks; `--release` PASS, 28 checks | r14c |
| Partition setup, slow corner, extracted | 0 or better | +12.2 ps | r14c |
| Partition hold | 0 or better | +9.9 ps (estimate: SRAM pins on the typical view) | r14c |
| Partition cells | about 28,000 | 44,464 synthesized; 40,572 in the routed netlist, buffers and ties aside | r14c |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 checks, on the ECO's result (no swap, no route); `--release` PASS, 29 checks (record included) | r14c |
| Top setup and hold, extracted | 0 or better | setup +25.4 ps, hold +7.8 ps | r14c |
| Flat timing across the levels | 0 or better | **PASS**: setup +24.0 ps, hold +7.8 ps, both modes, both corners | `make flat-timing`, r14c |
| SLVT share, all cells | 35% at most | 20.8% of 388,598 | `make check-slvt`, r14c |
| Exchange latency beyond the fine delay; error port to tap in use | 5 cycles at most | 2 and 4 | `make check-latency`, r14c |
| Scan shift, every chain | passes | 8 partition chains of 346 and 347 and 4 top chains of 547 on the routed netlists | `make check-scan`, r14c |
| Four-state reset | no unknown control output | passes | `make check-reset`, r14c |
| Partition IR drop at workload power | 0.6% per rail | 0.28% VDD, 0.28% VSS (estimate) | r14c |
| Top IR drop at workload power | 1.8% per rail | 1.42% VDD, 1.34% VSS (estimate) | r14c |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.14% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.57% at 1.25 times the steady window (estimate: SRAMs at their specified power); table in `runs/ir_sum_instances_r14c.rst`, maps in `runs/pictures/ir_sum_VDD_r14c.png` and `ir_sum_VSS_r14c.png` | `make ir-sum`, r14c |
| Idle standard-cell power | 14% of full load at most | 11.26% (24.73 of 219.52 mW; 13.57 mW of it clock). The power history SRAMs, now written at every edge while idle, are outside this figure and were not measured | `make idle-power`, r14c |
| Power at the workload | about 30 mW a partition, 250 mW in all | 46.12 mW a partition in its sign-off, SRAMs counted twice (estimate); 383.0 mW the whole block | r14c |
| Routing, DRC, LVS | clean | partition clean; top clean, 0 route violations after the flow's route | r14c |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 19.3 ps port skew (fast corner), 26.8 ps slew; top 41.3 ps port skew at the slow corner (40.3 typical, 39.2 fast), 43.2 ps clock pin slew | r14c |
| Partitions' clocks against the top registers | not a limit | from 49.1 ps before (`u_subcarrier3`) to 3.1 ps after (`u_subcarrier4`) the top registers' mean at the slow corner, 32.3 ps before to 2.5 ps after at the fast one, each with the partition's mean register latency of that corner added | `make clock-report`, r14c |

## Open items

- Top cell area (`record`): met in both clean runs of 605aee6, with
  little room. r16b's 2361.0 um2 lies 16.8 um2 under the record's upper
  bound and r16a's 2311.1 um2 26.5 um2 over its lower bound (2331.2,
  within 46.6); the two builds of one commit differ by 2.2%, with the
  lead step's buffers and the hold buffers that each tree needs. The
  other machines' build of 814af24 had 2622.8 um2.
- The lead of the top registers over the partitions' registers costs
  setup on the paths from input ports to partition pins, as much as it
  gains hold there. On r15b's tree the step's rounds of about 25 ps gave
  40.0 ps where 20 was asked for. Its guard FLW-0968 was seen failing
  (r16v); FLW-0966 was not.
- Repeatability. r16a and r16b are two clean-checkout `make signoff`
  runs of one commit (605aee6) that both pass, every step of them, the
  first such pair since release 1.1. Builds of one commit still differ
  with the clone's path (runs/build_differences.rst): r16a's partition is
  neither r15a's nor r15b's, though its clone path has r15a's length and
  nothing that the partition's flow reads changed. Why was not traced. A
  third machine or path may give a third layout, and the top's area sits
  16.8 um2 inside the record in one of the two.
- Idle power rose from 3.32% (release 1.1) to 11.26% of full load, since
  the filter branches now run while idle, on zero inputs (13.57 of the
  24.73 mW idle are clock). Each partition's power history SRAM is written
  at every edge while idle. SRAM power is outside the 14% target and its
  idle share was not measured.
- The global-route port-clock step undoes a tried move by reconnecting the
  pins, and in a session that read SPEF the net then has no parasitics. At
  the global route a late group within the step's limit now stays as it is,
  but a group beyond it can still be misread after an undo, and the ECO's
  post-route round uses the same code. In r15c the word registers' gate
  was tried on three nets and undone each time before its move was made
  again, so the step read it on a net without its extracted wire (+30.6 ps
  at its furthest corner there; the routed top's worst port register was
  +21.2 ps at WC).
- The every-corner judgment of clock moves has run in the global-route
  step (r15c, and r15a's global route) and in the tree step (r16t, r16u,
  at WC and BC, the corners that the flow loads; not TC). The ECO's
  post-route repair session uses the same code and has not run with it.
  The tree step's moves use RVT BUFx2 buffers.
- The top's own M6 VDD strap at y 201.38 um crosses each upper-row
  partition 0.6 um inside its top edge, where the partition's abstract
  leaves M6 free. The top's routing, DRC and LVS pass on it, and the IR sum
  now leaves its vias out of the partition's connection points. Why the
  abstract leaves that band free on this partition was not traced.
- The scan shift simulation gives flops 10 ps from clock to output, since
  it raced at zero delay on r14c's top. Hold in shift mode rests on the
  sign-off's timing alone (top +7.8 ps, the same as in function mode).
- Fast hold is +7.8 ps at the top in its sign-off and in flat timing in
  r14c, and +5.4 ps in r15c; +9.9 ps inside the partition (r14c) and +8.3
  ps (r15b). Port skew is 41.3 ps against 50 in r14c and 30.9 ps in r15c.
- The clock insertion delay at the top is about 715 ps at the slow corner
  (the trunk and the register tree's delay chain were not changed).
- The partition's worst IR drop is now at the lower symbol-delay SRAM's
  clock buffer (0.28% against 0.6%).
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts twice in its `power` and `ir`
  figures (design review R18). Dense M7 over the partitions is nearly
  invisible to global routing (R19).
- Partition size: 44,464 cells at synthesis against the plan's 28,000, at
  the smallest accepted tap count. The die is 615.67 x 207.12 um against
  the plan's 530 x 180.
- CI trials (`.ci/run` with an empty HOME): ebdc764 passed in 17 min
  41 s with nothing beside it, and 0f29d77 (605aee6's flow and the
  records up to then) in 24 min 59 s under `nice -n 15` beside the clean
  runs r16a and r16b and the trial r16t; bc9ddfc in 50
  min 55 s beside three flows, and 4184367 in 24 min 53 s beside two.
  Later commits change records, documents and a picture only. Earlier: f979b81 in 11 min
  14 s with nothing beside it.

## Kept for earlier layouts

These are in the tree but not used by `make signoff` or CI:

- `make subcarrier-m4-pads` (`flow/scripts/m4_pads_eco.tcl`) rewrites the
  supply vias' M4 pads of a partition routed before d4207df, at which it
  runs (runs/subcarrier_m4_pads.rst).
- `make top-clock-trial` (`flow/scripts/clock_edit_trial.tcl`) times clock
  edits on a routed top's sign-off parasitics, from 4f890c0. It gives
  `RUN_SCRIPT` to `make top-orfs` as a variable of make's own command
  line, which the fixed `env -i` environment of every ORFS step (6926d2d)
  drops, so ORFS starts OpenROAD with no script: seen with `make top-orfs
  ORFS_TARGET=run RUN_SCRIPT=...`, not with this target itself. Not
  mended; `ORFS_TARGET="run RUN_SCRIPT=..."` passes it.

No RTL ECO patch exists: r14c is a full layout of the RTL.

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
In the release 1.1 run it ran end to end in 4 h 05 min on 15 cores
(runs/release_1_1.rst); the second release run took 4 h 48 min and the
third run, with its ECO step run again, 5 h 21 min. It lists every
step that failed at the end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
