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
SIGNOFF PASS (its second pass, with the M4 pad fix of its supply vias). The
top's third pass, built on that partition's views, passes every sign-off
check but one: timing in both modes at every corner, slew, IR drop (1.39%
and 1.31% against 1.8%), DRC, LVS and the levels check pass, and the
`clocks` check fails on the skew of seven port registers (98.9 ps against
50) and on five register clock pins over 60 ps at the typical corner
(runs/top_third_pass.rst). Every miss stands in `signoff/pending` with its
figure and cause. The RTL is frozen at commit 4f3578b.

![Routed partition, second pass, SRAMs along the north edge](runs/pictures/subcarrier_routed.png)

## Targets and results

Figures come from the run named in each row. The partition is the second
pass (flow 2413d26, constraints e75e0cb) with its supply vias' M4 pads
rewritten at d4207df, signed off with `signoff run --record`; its figures in
`runs/signoff.csv` did not change from d47bc37 (runs/subcarrier_m4_pads.rst).
The top is the third pass, top flow 4f6b2e0 on that partition's views, run
through `signoff run --record` at fcd33ec (runs/top_third_pass.rst). Flat
timing, the SLVT share and the clock report ran on these two builds.
"Estimate" marks a figure that rests on the SRAMs' typical-only timing view
or on their specified or modelled rather than simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs |
| Testbench, RTL and gate level | passes | 11 of 11 runs, partition RTL and netlists (second pass); top 10 of 10 (first pass) | `signoff run`, bench and gatesim |
| Coverage | 90% of lines and branches | 100% and 100% (partition, second pass) | `signoff run`, coverage; also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 28 of 30 and 18 of 20, survivors named as equivalent in `tests/cases/README.rst` | `signoff run`, mutants; top at 5472041 (`tests/cases/README.rst`) |
| Partition sign-off | SIGNOFF PASS | **PASS**, 28 checks | partition second pass |
| Partition setup, slow corner, extracted | 0 or better | +19.8 ps | partition second pass |
| Partition hold, fast corner | 0 or better | +7.1 ps (estimate: SRAM pins on the typical view) | partition sign-off, d4207df |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | partition second pass |
| Top setup and hold, extracted | 0 or better | setup +16.6 ps (slow); hold +4.1 ps (fast) in func and shift | top third pass, `runs/top_third_pass.rst` |
| Flat timing across the levels | 0 or better | func setup -2.5 ps at 2 `err_in` endpoints (slow); hold +4.1 ps (fast) in both modes; shift passes | `make flat-timing` on the partition and the third-pass top |
| Partition starting utilization | 53% | 52% (54.4% placed and routed) | partition second pass |
| SLVT share, all cells | 35% at most | 22.7% of 389,409 | `make check-slvt`, third pass |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency` at 6f4f8e1 |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency` at 6f4f8e1 |
| Scan shift, every chain | passes | 8 partition and 4 top chains on the routed netlists | `make check-scan` at 6f4f8e1 |
| Four-state reset | no unknown control output | passes | `make check-reset` at 6f4f8e1 |
| Partition IR drop at workload power | 0.6% per rail | 0.33% VDD, 0.27% VSS (estimate) | partition sign-off, d4207df |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.31% VSS (estimate) | top third pass |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.12% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load and 1.20% at 1.25 times the steady workload with the SRAMs at 3 and 4 mW, every copy and the top's cells (estimate); largest bump 46.05 mA (VSS) against a mean of 27.95 mA; first pass 5.94% | `make ir-sum` on the partition and the third-pass top, `runs/top_third_pass.rst` |
| Idle standard-cell power | 14% of full load at most | 3.29% (7.27 of 220.9 mW) | `make idle-power`, partition and third-pass top |
| Power at the workload | about 30 mW a partition, 250 mW in all | 25.6 mW of standard cells a partition at full load, 221.6 mW in all without SRAMs (301.6 mW with the specified SRAMs, estimate) | `runs/power.rst` |
| Routing, DRC, LVS | clean | both levels route with 0 violations and pass LVS and the sign-off's sampled DRC; the kit's M4, M5, V3 and V4 rules pass on the whole partition GDS | partition sign-off d4207df, top third pass |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 275 ps mean, 38.7 ps skew, passes; top port registers 98.9 ps (7 of 71 over, the reset copies), 5 clock pins up to 71.2 ps; `make clock-report`: top registers 273 to 513 ps (mean 417), partition clock pins 1.2 to 35.1 ps after it | sign-off runs; `make clock-report`, third pass |

## Open items

- The top's `clocks` check (signoff/pending). The third pass gives each
  group of register clock pins far from the tree a buffer of its own, which
  brought the pins over 60 ps at the typical corner from 20 (158.9 ps) to 5
  (71.2 ps), but put the reset copies at the partitions' `rst_n` pins about
  100 ps after the mean of the top's port registers (98.9 ps against 50).
  Those buffers must join the latency balancing, which needs another top
  pass (runs/top_third_pass.rst).
- Flat timing misses func setup by 2.5 ps at two `err_in` endpoints of
  `u_subcarrier3`, while the top's sign-off on the partition's view reads
  +16.6 ps at the same port. Flat hold now passes in both modes.
- The ECO stage (`make top-eco`) now gets through its repair on the top's
  second pass (275 cells, 488 nets), but its detailed route had not reached
  zero violations (171 after the fourth iteration) when this README was
  written, and no sign-off has read an ECO result (runs/eco.rst). Every
  third-pass fix went into the flow instead.
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- `make signoff` has not been run end to end from a clean checkout, so
  release 1.0 is not marked.
- Clean CI trials (`.ci/run` with an empty HOME) of 5528970 and 4f6b2e0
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
It takes several hours and lists every step that failed at the end.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
