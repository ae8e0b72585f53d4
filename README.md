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
b71b539 (+3.07 ps, +5.53 ps). The top from that run routes clean and fails
only `clocks`: the reset synchroniser sits 58.0 ps after the registers' mean
(limit 50) behind a long wire (runs/clean_checkout_b71b539.rst). The RTL is
frozen at commit 4f3578b.

On that same top (a copy of the clean build, runs/top_eco.rst):

- `make top-eco` in two rounds (variant `eco_t4`: the first round on the
  flow's route, the second on the first's extraction) passes every item of
  its own check, flat timing passes (setup +18.5 ps, hold +5.5 ps), and its
  sign-off passes `slack`, `clocks` (every port-skew item), `electrical`,
  `lvs` and `ir`, but fails `routing` (138 markers) and `drc` (100, corner
  spacing on M2 and M3): the ECO's route holds the other nets' wires as one
  special net, against which the router does not apply corner spacing or
  end-of-line rules. A round also takes about two hours, so two rounds put
  `make signoff` near 7.5 hours.
- The port registers' edits now run before the flow's one detailed route,
  on the global route's parasitics (`make top-port-clocks`, part of
  `make top-final`). Its first try (variant `g1`) routed clean in the flow
  and put the port registers at -29.8/+20.0 ps, inside the limit; its
  sign-off passes `clocks`, `routing`, `drc`, `lvs`, `electrical` and `ir`
  and fails `slack` on one scan-input hold path alone (-1.9 ps, fast
  corner), and ten output ports read over our own 320 ps check. With the
  step's margins raised (15 ps hold, 65% of the slew limit; variant `g2`)
  the routed top passes every ECO check in both modes (setup +13.8 ps,
  hold +0.3 ps, port registers -31.5/+20.4 ps, no slew miss), and
  `make top-eco` copied it without a route of its own. `g2` has no
  sign-off yet.

Release 1.0 is not marked: `make signoff` has not run from a clean checkout
since b71b539.

![Routed partition, second pass, SRAMs along the north edge](runs/pictures/subcarrier_routed.png)

## Targets and results

Figures come from the run named in each row. The partition was built from a
clean checkout of 627e5ab and again in the clean-checkout run of b71b539
(runs/clean_checkout_b71b539.rst). The top figures come from that run's top
and from variants built on a copy of it at 16229e4 to this commit
(`eco_t4`: the ECO's two rounds; `g1`: port-register edits at the global
route), as runs/top_eco.rst records. runs/signoff.csv still holds the
fourth pass's figures: no later top sign-off ran with `--record`. Rows that
name an earlier pass were not run again. "Estimate" marks a figure that
rests on the SRAMs' typical-only timing view or on their specified or
modelled rather than simulated power.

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
| Top setup and hold, extracted | 0 or better | b71b539 clean build: setup +2.1 ps, hold +1.8 ps; `eco_t4` sign-off: setup +15.7 ps, hold +5.9 ps, `slack` PASS; `g1` (ECO's check): setup +17.2 ps, **hold -1.9 ps** at one scan input | `runs/clean_checkout_b71b539.rst`; `runs/top_eco.rst` |
| Flat timing across the levels | 0 or better | `eco_t4`: setup +18.5 ps, hold +5.5 ps, PASS in both modes at both corners; b71b539 clean build: **hold -1.1 ps** at 2 endpoints | `make flat-timing`, `runs/top_eco.rst`, `runs/clean_checkout_b71b539.rst` |
| Partition starting utilization | 53% | 52% (54.4% placed and routed) | partition second pass |
| SLVT share, all cells | 35% at most | 22.9% of 387,125 | `make check-slvt` on `eco_t4` |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency` at 6f4f8e1 |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency` at 6f4f8e1 |
| Scan shift, every chain | passes | 8 partition and 4 top chains on the routed netlists | `make check-scan` at 6f4f8e1 |
| Four-state reset | no unknown control output | passes | `make check-reset` at 6f4f8e1 |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | partition, clean checkout |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | top fourth pass |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.27% at 1.25 times the steady window (estimate: SRAMs at their specified power); largest bump 46.10 mA (VSS) against a mean of 27.98 mA; maps of both rails of the b71b539 build in `runs/pictures/ir_sum_*_b71b539.png`; first pass 5.94% | `make ir-sum` on `eco_t4`; b71b539 clean-checkout run (same 2.13%), `runs/ir_sum_instances_b71b539.rst` |
| Idle standard-cell power | 14% of full load at most | 3.39% on `eco_t4`; 3.37% in the clean-checkout build of b71b539 | `make idle-power` |
| Power at the workload | about 30 mW a partition, 250 mW in all | 25.6 mW of standard cells a partition at full load, 221.6 mW in all without SRAMs (301.6 mW with the specified SRAMs, estimate) | `runs/power.rst` |
| Routing, DRC, LVS | clean | partition routes with 0 violations; b71b539 clean build and `g1` pass `routing`, LVS and sampled DRC; `eco_t4` (ECO route): **`routing` 138 markers, `drc` 100** (corner spacing between rerouted and held nets), LVS passes | partition clean checkout; `runs/clean_checkout_b71b539.rst`; `runs/top_eco.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 32.0 ps skew, 53.5 ps slew, passes; top: b71b539 clean build **58.0 ps** (1 over, the reset synchroniser); `eco_t4` sign-off passes every port-skew item (ECO's check -26.9/+18.8 ps, slow corner); `g1` -29.8/+20.0 ps in the ECO's check; top clock pins 55.0 ps at TT on `eco_t4` | sign-off runs; `runs/top_eco.rst`; `runs/clean_checkout_b71b539.rst` |

## Open items

- The top is not signed off. `make top-final` now makes the port
  registers' clock edits on the global route (`make top-port-clocks`). On
  the b71b539 top, `g1` failed sign-off only on one hold path (-1.9 ps)
  and the stale clocks row; `g2`, with the step's raised margins, passes
  the ECO's checks with hold at +0.3 ps and has had no sign-off or flat
  timing. `g2` ran the steps one by one; the `make top-final` recipe has
  not run end to end (runs/top_eco.rst).
- The ECO's own route is not sign-off clean: on `eco_t4` it left 138
  routing and 100 DRC markers (corner spacing and end-of-line between the
  nets it routed and the wires it held as one special net), which neither
  the router nor the script's overlap check sees. `make top-eco` reaches
  that route only when the routed top fails the ECO's checks; a top that
  passes them is copied unchanged. A round also costs about two hours.
- `make signoff` with the new steps has not run from a clean checkout; at
  the last step times it needs about 5 hours if the ECO finds nothing to
  repair, and about 7.5 with two ECO rounds, more than a session allows
  before it lands.
- The ECO's output-port check holds every port to 320 ps; the sign-off's
  `electrical` passed with three ports at 328 to 337 ps on `eco_t2`, so this
  check is ours and stricter.
- `make views` has not run on `eco_t4` or `g1`.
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
- Release 1.0 is not marked (see above). `make signoff` runs the IR sum
  beside the top's sign-off, which took the sum from 40 to 20.5 minutes
  with the same figures on the b71b539 data (cda396f).
- A clean CI trial of de70efc (`.ci/run` with an empty HOME, under
  `nice -n 15` beside a top route and two sign-off runs) passed in
  46 min 29 s, all four steps.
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
our scripts read the ECO's result (`make top-eco`, after the top's flow,
which copies a routed top that passes its checks and repairs and routes
again one that does not); the top's flow itself makes the port registers'
clock edits between its global and detailed route (`make top-port-clocks`).
From a clean checkout of b71b539, before the ECO step was added, it ran end
to end in 5 h 16 min on 15 cores (runs/clean_checkout_b71b539.rst);
it lists every step that failed at the end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
