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

![Routed top of the release 1.1 run: eight partitions in two rows of four around the spine (the flow's final report picture of the ECO's result, scaled by ImageMagick)](runs/pictures/top_release_1_1.png)

## Status

**Release 1.1's `make signoff` did not repeat.** A clean checkout of
56092a1 (79a8d1a plus records and a test target that `make signoff` does
not use), run as a new user would on another 15-core machine with an empty
HOME, failed at `top-eco`: the routed top read -6.12 ps of setup at the slow
corner (`u_config_decoder.word[26]` to `partition_req_valid[3]`), the ECO's
check failed on it, and its setup-swap session stopped on signal 11; every
step that reads the ECO's result then failed (runs/clean_checkout_56092a1.rst).
Its partition passed, at the first release run's +5.50/+8.00 ps rather than
+3.07/+5.53 ps. Release 1.1 stands only on the one run below until release
1.2, from two clean-checkout runs that both pass, replaces it. The work
towards that is open; what has landed for it is listed under Open items.

**Signed off once: release 1.1 at 79a8d1a.** One clean-checkout
`make signoff SIGNOFF_FLAGS=--record` of 79a8d1a, with no hand step, gave
SIGNOFF PASS at both levels, and every own script passed, flat timing
included (runs/release_1_1.rst: 15:15 to 19:20 UTC on 25 December 2026,
all 15 steps passed). `signoff run --release` passes on the partition
and on the top (28 and 29 checks). Every figure below comes from that run unless its row
names another. The commits after 79a8d1a add records and a test target
in mk/subcarrier.mk that no step of `make signoff` uses.

- Partition `xpmc_subcarrier`: SIGNOFF PASS (27 checks), and
  `signoff run --release` passes (28 checks). The routed partition is the
  second release run's to the byte: setup +3.07 ps, hold +5.53 ps, IR
  0.23% and 0.27% against 0.6%.
- Top `xpmc_top`: SIGNOFF PASS (28 checks, DRC and `levels` included):
  setup +22.9 ps, hold +2.5 ps, port skew 39.6 ps at the slow corner
  against 50 (the reset synchroniser's second stage; 33.6 and 33.2 ps at
  the typical and fast corners), clock pin slew 42.7 ps at TT, IR 1.39%
  and 1.32% against 1.8%, 376.3 mW. The ECO mended the routed top's fast
  hold by 18 threshold-voltage swaps, with no route.
- Flat timing passes in both modes at both corners: setup +18.5 ps, hold
  +0.7 ps.
- Own scripts: `checks`, `check-slvt` (22.8%), `clock-report`,
  `idle-power` (3.32%), `flat-timing` and `ir-sum` (2.13% worst against 3%,
  1.32% at the steady load) and `views` (abstract check included) pass.

Release 1.0 (e5cb3bd, runs/release_1_0_second_run.rst) was "released, not
signed off": flat timing missed there by 7.2 ps. The third clean-checkout
run (runs/third_clean_run.rst) passed every step but had hand steps.

The RTL is frozen at commit 4f3578b.

## Targets and results

Each row names the run that gave its figure. "Release 1.1 run" is the
fourth clean-checkout run, runs/release_1_1.rst (79a8d1a, no hand step);
"third run" is runs/third_clean_run.rst (started at be0bcf7, resumed from
the top's ECO at 2251e4e); "release run" is the second release run,
runs/release_1_0_second_run.rst (release 1.0); the first release run is
runs/release_1_0.rst. "Estimate" marks a figure that rests on the SRAMs'
typical-only timing view or on their specified or modelled rather than
simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs, release run |
| Testbench, RTL and gate level | passes | partition and top `bench` and `gatesim` pass | release run |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | both sign-off runs, release run; partition also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 93.3% and 90% (one set aside by the command's rule; survivors discussed in `tests/cases/README.rst`) | release run |
| Partition sign-off | SIGNOFF PASS | **PASS**, 27 checks; `--release` PASS, 28 checks | release 1.1 run; the same in the third and release runs |
| Partition setup, slow corner, extracted | 0 or better | +3.07 ps (first release run +5.50 ps) | release 1.1 run, third run, release run |
| Partition hold, fast corner | 0 or better | +5.53 ps (estimate: SRAM pins on the typical view) | release 1.1 run, third run, release run |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | release run |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 checks, on the ECO's swapped top; `--release` PASS, 29 checks (record included) | release 1.1 run |
| Top setup and hold, extracted | 0 or better | setup +22.9 ps, hold +2.5 ps (third run +12.7 and +1.2 ps) | release 1.1 run |
| Flat timing across the levels | 0 or better | **PASS**: setup +18.5 ps, hold +0.7 ps, both modes, both corners (release run: setup -7.2 ps) | `make flat-timing`, release 1.1 run |
| Partition utilization | 53% at the start | 53.0% at the start (second pass), 54.3% routed | release run |
| SLVT share, all cells | 35% at most | 22.8% of 388,739 | `make check-slvt`, release 1.1 run |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency`, release run |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency`, release run |
| Scan shift, every chain | passes | 8 partition chains of 346 and 347 and 4 top chains of 547 on the routed netlists | `make check-scan`, release run |
| Four-state reset | no unknown control output | passes | `make check-reset`, release run |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | release run |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | release 1.1 run, third run, release run |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.32% at 1.25 times the steady window (estimate: SRAMs at their specified power); table in `runs/ir_sum_instances_release_1_1.rst`; maps in `runs/pictures/ir_sum_VDD_release.png` and `ir_sum_VSS_release.png` from the release run, whose per-instance worst drops differ from the release 1.1 run's by 0.02 points at most; first pass 5.94% | `make ir-sum`, release 1.1 run |
| Idle standard-cell power | 14% of full load at most | 3.32% (7.34 of 221.44 mW) | `make idle-power`, release 1.1 run |
| Power at the workload | about 30 mW a partition, 250 mW in all | 45.23 mW a partition in its sign-off, 24.29 mW of it SRAM (estimate); 376.3 mW the whole block (release run 376.0) | release 1.1 run |
| Routing, DRC, LVS | clean | both levels clean in their sign-off; the ECO's own post-route route is **not** clean (`eco_t4`: 138 routing and 100 DRC markers), and did not run here | release 1.1 run; `runs/top_eco.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 31.9 ps skew (fast corner), 57.1 ps slew (release run); top 39.6 ps port skew at the slow corner (the reset synchroniser's second stage; 33.6 ps typical, 33.2 ps fast; third run 49.6 ps), 42.7 ps clock pin slew | release 1.1 run |

## Open items

Release 1.2 (the tracker's issue 21) is open. What has landed for it, and
what stands:

- The ECO's setup-swap branch crashed (signal 11) on its first use in a
  full run. The cause was a slack query between finding a path and reading
  it; 6129564 reads each path at once, and the branch has worked on
  release 1.1's routed top with endpoints under a raised target
  (runs/top_eco.rst, "Setup swaps"). In r13c it ran on a routed top that
  failed on setup (-11.9 to +10.7 ps at `u_subcarrier4/scan_in[7]`).
- Each ECO branch and the routed tops it has worked on are listed in
  runs/top_eco.rst. The post-route round's own route of the changed nets
  has never been sign-off clean (`eco_t4`: 138 routing and 100 DRC
  markers; r12a: 72 routing violations). Since 01b862d the round routes
  with the flow's own detailed route instead (`ECO_ROUTE = full`: every
  wire off, the whole top routed from its guides, 0 violations required),
  and a round whose result fails on setup, hold, slew or port registers
  alone gets the swaps on that result. On r12a's repaired top (trial frt)
  that route left only the flow's own M6 short, and its -2.2 ps of fast
  hold went to no endpoint under 0 by 22 swaps. Trial frt3 ran the whole
  round at f94c71a's scripts on r12a's repaired top with the M7 bands
  below: 0 route violations, then 23 swaps, and the top's sign-off of the
  result passed every design check, routing and DRC included (setup
  +14.8 ps, hold +5.0 ps, port skew 25.3 ps; only `record` failed, on
  2.9% less cell area than recorded). This is the first sign-off-clean
  result of the round. It has not yet run inside a clean-checkout
  `make signoff`.
- The top's own detailed route left one M6 short at `u_subcarrier5`'s
  west edge in r12a and on the fourth pass (an M7 wire just inside the
  partition's outline, dropping into its M6 blockage), and `top-final`
  went on. `top-final` now fails on any violation the route leaves
  (01b862d), and the top blocks M7 in a 0.5 um band inside each
  partition's edges from the floorplan on (f94c71a): r12a's database then
  routed to 0 violations by the router's 4th optimization iteration where it had kept the short
  for 64 (runs/top_eco.rst, "The M6 short at u_subcarrier5").
- The ECO's port-register check now reads every corner, the fast and
  typical ones in sessions of their own (6129564); seen failing at the
  typical corner on a lowered limit.
- Builds of one commit differ. OpenROAD writes bytes into its databases
  that follow its memory layout, which the environment's strings move (the
  length of HOME, USER, TMPDIR or SHELL, and the clone's path), and the
  global route reads them: the first run towards release 1.2 (r12a, empty
  HOME) gave a third partition on this machine, +4.41/+6.50 ps, SIGNOFF
  PASS (runs/build_differences.rst). Every flow step now starts from a
  fixed environment (`XPMC_FLOW_ENV`), which gave one floorplan database
  from three outer environments; the clone's path can't be fixed, so
  builds repeat to the byte only from folders whose paths give the same
  bytes, and the flow has to close from each partition.
- Stage targets from the measured spread (doc/specification.rst, "Stage
  targets"): the top's global-route step fails under 17 ps of slow-corner
  setup, and its port-register edit fails if it leaves a port register
  beyond 45 ps (the 56092a1 run left +91.2 ps). Both seen failing.
- Clock structure: the top's registers spread over 212 ps in release 1.1
  (clock gates' branches early, far groups late), which is where the hold
  buffers came from (runs/top_clock.rst). Every top register group is now
  brought near the mean after the tree; on release 1.1's placement this
  took the tree step's hold repair from TNS -17.5 to -6.6 ns, the top's
  hold buffers at the tree from 4,049 to 2,692, and the global route's
  setup from 10.0 to 20.3 ps (trial exp2, run up to the global route, not
  signed off). The trunk to the partitions (about 450 ps) and the register
  tree's delay chain were not changed, so the insertion delay stays about
  720 ps.
- The first clean-checkout run towards release 1.2 (r12a, 6129564,
  runs/clean_checkout_6129564.rst) passed the partition (a third outcome,
  +4.41/+6.50 ps) and the top's new global-route target (20.0 ps; routed
  18.7 ps), but its routed top read -14.1 ps of fast hold on a scan hop
  between two top registers and a port register 50.3 ps early at the fast
  corner; the swaps took hold to -2.1 ps and can't move the fast corner's
  port registers, so the ECO went on to its post-route round. That round
  routed with 0 violations and passed the ECO's checks (setup 13.3 ps, fast
  hold 4.0 ps, port registers within 27.3 ps at every corner); whether the
  sign-off finds its route clean was not known at this landing, since the
  top's sign-off had not ended. Flat timing of that top passed in both
  modes (setup +12.1 ps, hold +4.0 ps), as did `checks`, `check-slvt` and
  `clock-report`. The partitions' clocks now sit up to 51.4 ps before the
  top registers' mean (release 1.1: 34.8 ps). On
  release 1.1's partition the same flow's routed top passed the ECO's
  checks unchanged, and every design check of its sign-off (trial exp2:
  setup +34.3 ps, hold +0.1 ps, port skew 29.3 ps, cell area 2371.5 um2
  against 2464.4; only `record` failed, on that area), but flat timing
  missed fast hold there by 0.04 ps (`err_in_data[36]` into
  `u_subcarrier3`). The top ECO's check now fails under 3 ps of hold, and
  its swaps then took flat timing's fast hold to +3.3 ps on exp2, where
  flat timing then passed in both modes at both corners (sign-off not run
  again on the swapped top). Fast-corner port skew after the route is open.
  Run again in the next session, the top's sign-off of r12a's post-route
  round failed `routing`: 72 rule violations (corner spacing and end of
  line on M2 to M4, one short on M6 against `u_subcarrier5`) that the
  round's own router had not reported. So r12a's `make signoff` would have
  failed. The short was the flow's own (below); the other 71 were the
  round's route of the changed nets alone, which is no longer used.
- The ECO's port-register swaps read every corner's arrivals (7af6bcb):
  on r12a's routed top they saw the fast corner's -50.3 ps, which the slow
  corner's reading had hidden, and took it to -44.5 ps by two clock-buffer
  swaps (runs/top_eco.rst, "Port-register swaps at every corner").
- Hold from the global route to the routed top (runs/top_clock.rst, "Fast
  hold from the global route to the routed top"): r12a's worst hop lost
  31.0 ps, as the two registers' clock branches and its data nets all came
  out faster than the global route's estimate, each by its own amount.
  The global-route step now takes scan hops between clock-gate branches to
  35 ps of fast hold with delay cells (1520ab6; the target is derived in
  doc/specification.rst, "Stage targets"): on r12a's global route 215 hops
  took 317 cells, with setup unchanged at 20.0 ps. Not yet routed.
- Two clean-checkout `make signoff` runs of one commit that both pass have
  not been made yet; release 1.2 is not marked. A clean-checkout run of
  1520ab6 (r13b) made the partition that r12a made, to the byte (its
  `6_final.def`), from a clone path of the same length, and was stopped in
  the top's placement to start one of f94c71a, which carries the fixes
  above (r13c, started 06:58 UTC on 26 December,
  runs/clean_checkout_f94c71a.rst). At this landing r13c had passed the
  partition's sign-off (r12a's partition again) and routed the top with 0
  violations; its routed top read -11.9 ps of setup on one endpoint
  (`u_subcarrier4/scan_in[7]`, 31.9 ps under the global route's figure,
  beyond the spread that the stage targets rest on), which the ECO's
  setup swaps took to +10.7 ps, the first use of that branch on a top that
  failed on setup in a full run. The ECO's check after the swaps passed
  (setup 10.7 ps, fast hold 4.9 ps, port registers within 36.1 ps at every
  corner) and `top-eco` exited 0 with no route. By 10:29 `checks`,
  `check-slvt` (22.8%) and `clock-report` had passed, flat timing had
  passed three of its four sessions (setup +11.0 ps, fast hold +3.8 ps),
  and the top's sign-off had passed every check that had ended, `routing`
  among them; its `drc`, flat timing's last session, the idle power, the
  IR sum and the views had not ended at this landing. They are to be
  recorded from /var/cache/xpmc/r13c.

Weaknesses and figures worth knowing:

- The top's fast hold is +2.5 ps in its sign-off and +0.7 ps in flat
  timing (the same path, `req_addr[3]` into `u_subcarrier7`): thin, and
  passing.
- The top's cell area grew 5% (2352 to 2464 um2) from the second release
  run, in hold buffers (2,558 to 4,171 in the third run; those driving
  partition `sym_in_data` pins 243 to 917). The views' check tables are
  not their direct cause (runs/release_1_1.rst); the top registers' clock
  spread is (runs/top_clock.rst).
- The partitions' clocks sit against the top's registers in the clock
  report: `u_subcarrier0` 34.8 ps early and `u_subcarrier5` 12.6 ps late at
  the slow corner (release 1.1 run; 65.0 ps early in the release run),
  within the sign-off's limits, which do not judge a partition's registers.
- The ECO's post-route round routed the changed nets alone until
  01b862d, and that route was never sign-off clean (`eco_t4`: 138 routing
  and 100 DRC markers; r12a: 72 routing violations). It now routes the
  whole top with the flow's detailed route, whose result passed the
  sign-off's design checks once (trial frt3); the ECO reaches that round
  only for a top that its swaps (setup, port registers, hold, output
  ports) can't mend, and no clean-checkout run has taken it yet. Output ports over 320 ps are a figure of the ECO's
  check, not part of its verdict, as the sign-off gives ports no limit
  (runs/flat_reference.rst).
- Clean builds do not always repeat: the partition read setup +3.07 ps in
  the second release run, the third run, the release 1.1 run and the
  clean-checkout run of b71b539, +5.50 ps in the first release run and in
  the run of 56092a1 on another machine, and +4.41 ps in r12a, with the
  same partition flow (runs/build_differences.rst).
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- Clean CI trials (`.ci/run` with an empty HOME): 832a6f8 passed in
  16 min 18 s beside r12a's ECO (at nice 19); 6926d2d (the flow's fixed
  environment) passed in 23 min 9 s and a47721e in 39 min 21 s, both under
  `nice -n 15` beside r12a and two top trials; 8ad9520 passed in
  18 min 10 s with nothing beside it; under `nice -n 15` beside other runs,
  c8628a5 passed in 19 min 21 s beside the release 1.1 run's partition
  flow, 2251e4e in 43 min 41 s beside the third run's top steps, and
  9c2afb3 in 19 min 49 s and eb04502 in 26 min 39 s beside the release
  runs. The commits after 832a6f8 change records only.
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
