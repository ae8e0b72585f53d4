# Ironstone-XPMC

Ironstone-XPMC cancels the cross-phase modulation between the eight digital
subcarriers of a 200G coherent DSP. Each subcarrier has one hardened
partition, `xpmc_subcarrier`, which measures the power of its symbols, filters
its neighbors' power with adaptive FIRs trained by LMS, and rotates its four
dual-polarization symbols a cycle by the resulting phase. The top,
`xpmc_top`, carries power between neighbors, forms the aggregate term of the
far subcarriers, decodes configuration packets and controls idle. The block
is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with OpenROAD-flow-scripts
and our own Tcl hooks.

The design is **not signed off**. The partition `xpmc_subcarrier` gives
SIGNOFF PASS from a clean checkout of 627e5ab (setup +3.1 ps, hold +5.8 ps,
IR 0.23% and 0.27% against 0.6%), and again in the clean-checkout run of
b71b539 (+3.07 ps, +5.53 ps). The top's fourth pass (flow 5c2d4a3) failed
`clocks`, `slack` and `routing` at three causes: the reset synchroniser
clocked late behind a long wire, two `partition_rst_n` copies early, and
one M6 short into a partition's obstruction (runs/top_fourth_pass.rst).
`make top-eco` now fixes those on the routed database (runs/top_eco.rst):
clock edits of the port registers, hold and output-slew repair, and a
detailed route of the changed nets alone with every other wire held. The
first ECO's sign-off passed `slack` (its setup and hold pending rows now
cover nothing) and `clocks` (port registers within 50 ps at every corner),
but its route left shorts against wires that the route script had not
given the router (89 LVS shorts, 1,121 routing markers). The route script
was corrected since (held wires as one special net, and a rip-up of held
M1 and M2 wires over the ECO's cells, with which that route finished clean);
no sign-off has read a corrected ECO yet. Every miss stands in `signoff/pending` with its
figure and cause. The RTL is frozen at commit 4f3578b.

The first end-to-end `make signoff` from a clean checkout (b71b539, 5 h 16
min, runs/clean_checkout_b71b539.rst; every step but top-signoff,
check-slvt and flat-timing passed, with the IR sum at 2.13% and 1.24% for its
two loads and the views written) built a top that differs from
the fourth pass: it routes clean and meets setup (+2.1 ps) and hold
(+1.8 ps), and fails only `clocks`, with the reset synchroniser 58.0 ps
after the mean. Release 1.0 is not marked: that run is at a commit before
the ECO stage, and a clean build does not repeat the fourth pass on which
the ECO's clock edits were written.

![Routed partition, second pass, SRAMs along the north edge](runs/pictures/subcarrier_routed.png)

## Targets and results

Figures come from the run named in each row. The partition was built from a
clean checkout of 627e5ab, its views written at 5c2d4a3, and signed off with
`signoff run --record` (runs/top_fourth_pass.rst). The top is the fourth
pass, top flow 5c2d4a3 on those views, run through `signoff run --record`
at 5e7bada, and the ECO on it (`make top-eco`, runs/top_eco.rst); the
clean-checkout run of b71b539 built both levels again
(runs/clean_checkout_b71b539.rst). runs/signoff.csv still holds the fourth
pass's figures: neither ECO sign-off reached its record step. Rows that name an earlier pass were
not run again. "Estimate" marks a figure that rests on the SRAMs'
typical-only timing view or on their specified or modelled rather than
simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs |
| Testbench, RTL and gate level | passes | 11 of 11 runs, partition RTL and netlists (second pass); top 10 of 10 (first pass) | `signoff run`, bench and gatesim |
| Coverage | 90% of lines and branches | 100% and 100% (partition, second pass) | `signoff run`, coverage; also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 28 of 30 and 18 of 20, survivors named as equivalent in `tests/cases/README.rst` | `signoff run`, mutants; top at 5472041 (`tests/cases/README.rst`) |
| Partition sign-off | SIGNOFF PASS | **PASS**, 28 checks | partition from a clean checkout of 627e5ab |
| Partition setup, slow corner, extracted | 0 or better | +3.1 ps | partition, clean checkout |
| Partition hold, fast corner | 0 or better | +5.8 ps (estimate: SRAM pins on the typical view) | partition, clean checkout |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | partition second pass |
| Top setup and hold, extracted | 0 or better | fourth pass **setup -16.6 ps** (1 endpoint, slow), **hold -11.2 ps** (15, fast); after `make top-eco`, the first ECO's sign-off passes `slack` (the ECO's own check after its corrected route: setup +9.2 ps, hold +0.6 ps); clean-checkout build of b71b539: setup +2.1 ps, hold +1.8 ps | fourth pass; `runs/top_eco.rst` (ECO at 4f890c0 to ffb27f3); `runs/clean_checkout_b71b539.rst` |
| Flat timing across the levels | 0 or better | **hold -6.0 ps** at 3 top registers fed from a partition, fast corner, func and shift, on the ECO's database before its route was corrected (slow corner passes); **hold -1.1 ps** at 2 in the clean-checkout build of b71b539; fourth pass -16.6 ps setup and -11.2 ps hold | `make flat-timing`, `runs/top_eco.rst`, `runs/clean_checkout_b71b539.rst` |
| Partition starting utilization | 53% | 52% (54.4% placed and routed) | partition second pass |
| SLVT share, all cells | 35% at most | 22.9% of 386,831 | `make check-slvt` on the ECO's database (before its route was corrected) |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency` at 6f4f8e1 |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency` at 6f4f8e1 |
| Scan shift, every chain | passes | 8 partition and 4 top chains on the routed netlists | `make check-scan` at 6f4f8e1 |
| Four-state reset | no unknown control output | passes | `make check-reset` at 6f4f8e1 |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | partition, clean checkout |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | top fourth pass |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, every copy 1.56 to 2.13% and the top's cells 1.47% and 1.55% on the two rails (estimate: SRAMs at their specified power); largest bump 46.09 mA (VSS) against a mean of 27.97 mA; maps of both rails in `runs/pictures/ir_sum_*_b71b539.png`; first pass 5.94% | `make ir-sum` in the clean-checkout run of b71b539, `runs/clean_checkout_b71b539.rst`, `runs/ir_sum_instances_b71b539.rst` |
| Idle standard-cell power | 14% of full load at most | 3.37% in the clean-checkout build of b71b539; 3.33% (7.35 of 220.75 mW) on the fourth pass | `make idle-power` |
| Power at the workload | about 30 mW a partition, 250 mW in all | 25.6 mW of standard cells a partition at full load, 221.6 mW in all without SRAMs (301.6 mW with the specified SRAMs, estimate) | `runs/power.rst` |
| Routing, DRC, LVS | clean | partition routes with 0 violations; top fourth pass: **one M6 short**; the first ECO: **89 LVS shorts and 1,121 routing markers** from its route script, since corrected and not yet signed off; clean-checkout build of b71b539: routing, LVS and sampled DRC pass | partition clean checkout; `runs/top_eco.rst`; `runs/clean_checkout_b71b539.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 32.0 ps skew, 53.5 ps slew, passes; top: fourth pass **63.4 ps** (3 of 71 over, slow); after `make top-eco`, the first ECO's sign-off passes every port-skew item; clean-checkout build of b71b539 **58.0 ps** (1 over, the reset synchroniser); top clock pins 44.9 ps at TT, passes | sign-off runs; `runs/top_eco.rst`; `runs/clean_checkout_b71b539.rst` |

## Open items

- The top is not signed off. `make top-eco` (runs/top_eco.rst) fixes the
  fourth pass's three causes on its routed database; its first sign-off
  passed `slack` and `clocks` but failed `routing` and `lvs` on the route
  script's held wires. The script was corrected (the held wires' copies
  now sit on one special net, which the router does read, and an own check
  fails on any ECO segment over a held one); the corrected ECO's route stood
  at 10 M2 shorts after four iterations at landing, and no sign-off has read
  it.
- The ECO now finds its clock edits by script instead of reading a list
  named for the fourth pass (`flow/scripts/port_clock_balance.tcl`), and its
  route rips up held M1 and M2 wires over the cells that it placed. On the
  clean build of b71b539 it took the port registers from -45.4/+57.2 ps to
  -26.9/+18.8 ps and routed clean, but left hold -12.6 ps at one scan input
  fed from the moved reset synchroniser and three output ports at up to
  337 ps of slew (runs/top_eco.rst, 36bd075). A second ECO round on routed
  parasitics is the next step; no sign-off has read this ECO yet.
- Flat timing: hold -6.0 ps at three top registers fed from a partition
  (fast corner) on the ECO's database, -1.1 ps on the clean-checkout build;
  the ECO repairs hold on the partition's view with a 5 ps margin, which
  does not cover the 6.6 ps by which the flat netlist reads worse.
- `make ir-sum` on the fourth pass: the sign-off load gave 2.13% worst
  against 3% (PASS; largest bump 46.07 mA VSS against a mean of 27.95 mA).
  It has not run on the ECO's database. It now draws the maps of both rails;
  that change has not run in full. `make views` has not run on the ECO's
  database.
- A clean build does not repeat an earlier one bit for bit: the partition of
  the b71b539 run read setup +3.07 ps against +3.11 ps at 627e5ab with the
  same flow (runs/clean_checkout_b71b539.rst).
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- Release 1.0 is not marked: the one clean-checkout `make signoff` ran at
  b71b539, before the ECO stage, and its top failed `clocks`
  (runs/clean_checkout_b71b539.rst). `make signoff` now runs the IR sum
  beside the top's sign-off (its two loads side by side, the top's power
  table from `make top-power`), which took the sum from 40 to 20.5 minutes
  with the same figures on the b71b539 data (cda396f).
- A clean CI trial (`.ci/run` with an empty HOME, under `nice -n 15`
  beside the ECO route and the clean-checkout run) of 89185e7 passed in
  25 min 55 s against an aim of about 20; of 5c2d4a3, in 23 min 47 s.
- Clean CI trials of 5528970 and 4f6b2e0
  passed in 22 min 39 s and 26 min 28 s with an ECO route and other runs on
  the machine, against an aim of 20; the later commits change records only.
  The clean trials of 44144b9 and 821e767 took 19 min 13 s and 21 min 19 s.
  A CI function check that fails only on the sign-off command's "Text file
  busy" runs once more.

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
our scripts read the ECO's result (`make top-eco`, after the top's flow).
From a clean checkout of b71b539, before the ECO step was added, it ran end
to end in 5 h 16 min on 15 cores (runs/clean_checkout_b71b539.rst);
it lists every step that failed at the end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
