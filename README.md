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

![Routed top of the second release run: eight partitions in two rows of four around the spine (the flow's final report picture, scaled by ImageMagick)](runs/pictures/top_release.png)

## Status

**Release 1.0 is marked at e5cb3bd.** It rests on the second release run,
a clean-checkout `make signoff SIGNOFF_FLAGS=--record` that ran end to end
without a hand step in 4 h 48 min (runs/release_1_0_second_run.rst; started
at e27b965, fast-forwarded to e5cb3bd before any step read what changed).
The design is **not signed off**: both levels give SIGNOFF PASS and every
own script passes except flat timing, which misses by 7.2 ps of setup at
one functional-mode path. Every figure below comes from that run unless its
row names another.

- Partition `xpmc_subcarrier`: SIGNOFF PASS (27 checks), and
  `signoff run --release` passes (28 checks). Setup +3.07 ps at the slow
  corner, hold +5.53 ps at the fast corner, IR 0.23% and 0.27% against
  0.6%, port skew 31.9 ps at worst, clock pin slew 57.1 ps.
- Top `xpmc_top`: the routed top passed the ECO's checks, so `make top-eco`
  took it unchanged. SIGNOFF PASS (28 checks, DRC and `levels` included):
  setup +13.7 ps, hold +0.3 ps, port skew 26.3 ps, clock pin slew 54.2 ps
  at TT, IR 1.39% and 1.32% against 1.8%, 376.0 mW. `signoff run --release`
  on the top passes too (29 checks, `record` included).
- Own scripts: `checks` (reset, scan shift, latency), `check-slvt` (22.9%),
  `clock-report`, `idle-power` (3.39%), `ir-sum` (2.13% worst against 3%)
  and `views` (abstract check included) pass. `flat-timing` **fails** in
  functional mode at the slow corner: -7.2 ps from `scan_in[39]` into the
  SI pin of `u_subcarrier4/u_phase/aggregate[0][12]`, a path that the top's
  sign-off on the partition's timing model reads at +13.7 ps. The model's
  arcs are taken at a fixed 16 ps input edge, and the top's long wire gives
  that pin a 73.8 ps edge. A diagnostic flat session showed that two
  same-footprint flavor swaps at the top would clear it (+16.5 ps). They
  were not applied.

The RTL is frozen at commit 4f3578b.

## Targets and results

Each row names the run that gave its figure. "Release run" is the second
release run, runs/release_1_0_second_run.rst; the first release run is
runs/release_1_0.rst. "Estimate" marks a figure that rests on the SRAMs'
typical-only timing view or on their specified or modelled rather than
simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs, release run |
| Testbench, RTL and gate level | passes | partition and top `bench` and `gatesim` pass | release run |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | both sign-off runs, release run; partition also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 93.3% and 90%; top 93.3% and 90% (one set aside by the command's rule; survivors discussed in `tests/cases/README.rst`) | release run |
| Partition sign-off | SIGNOFF PASS | **PASS**, 27 checks; `--release` PASS, 28 checks | release run |
| Partition setup, slow corner, extracted | 0 or better | +3.07 ps (first release run +5.50 ps) | release run |
| Partition hold, fast corner | 0 or better | +5.53 ps (estimate: SRAM pins on the typical view) | release run |
| Partition cells | about 28,000 | 43,956 synthesized, 46,445 placed | release run |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 checks, on the flow's routed top as `make top-eco` passed it; `--release` PASS, 29 checks | release run |
| Top setup and hold, extracted | 0 or better | setup +13.7 ps, hold +0.3 ps | release run |
| Flat timing across the levels | 0 or better | **setup -7.2 ps** (func, slow corner, `scan_in[39]` into `u_subcarrier4`); hold +0.3 ps; shift mode passes | `make flat-timing`, release run |
| Partition utilization | 53% at the start | 53.0% at the start (second pass), 54.3% routed | release run |
| SLVT share, all cells | 35% at most | 22.9% of 387,128 | `make check-slvt`, release run |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency`, release run |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency`, release run |
| Scan shift, every chain | passes | 8 partition chains of 346 and 347 and 4 top chains of 547 on the routed netlists | `make check-scan`, release run |
| Four-state reset | no unknown control output | passes | `make check-reset`, release run |
| Partition IR drop at workload power | 0.6% per rail | 0.23% VDD, 0.27% VSS (estimate) | release run |
| Top IR drop at workload power | 1.8% per rail | 1.39% VDD, 1.32% VSS (estimate) | release run |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 2.13% worst (VDD, `u_subcarrier3`) at 1.25 times the sign-off's load, 1.28% at 1.25 times the steady window (estimate: SRAMs at their specified power); table in `runs/ir_sum_instances_release.rst`, maps in `runs/pictures/ir_sum_VDD_release.png` and `ir_sum_VSS_release.png`; first pass 5.94% | `make ir-sum`, release run |
| Idle standard-cell power | 14% of full load at most | 3.39% (7.49 of 221.08 mW) | `make idle-power`, release run |
| Power at the workload | about 30 mW a partition, 250 mW in all | 45.23 mW a partition in its sign-off, 24.29 mW of it SRAM (estimate); 376.0 mW the whole block | release run |
| Routing, DRC, LVS | clean | both levels clean in their sign-off; the ECO's own post-route route is **not** clean (`eco_t4`: 138 routing and 100 DRC markers), and did not run here | release run; `runs/top_eco.rst` |
| Clock skew and slew | port registers within 50 ps, clock pins 60 ps at TT | partition 31.9 ps skew (fast corner), 57.1 ps slew; top 26.3 ps port skew, 54.2 ps clock pin slew | release run |

## Open items

- Flat timing misses by 7.2 ps of setup in functional mode at the slow
  corner (above; `signoff/pending`). The top's analysis on the partition's
  timing model can't see the delay that a slow edge at a partition pin adds
  inside the partition. The fixes in view: swaps at the top driven by flat
  timing inside the ECO stage, a limit on the edge at partition pins in the
  top's flow, or a timing model with slew-dependent arcs. None has run.
- The partition's clocks sit early against the top's registers in flat
  timing: `u_subcarrier0` and `u_subcarrier4` by 65.0 and 58.9 ps at the
  slow corner (`make clock-report`), within the sign-off's limits, which do
  not judge a partition's registers.
- The ECO's own post-route route is not sign-off clean (`eco_t4`: 138
  routing and 100 DRC markers between the nets it routed and the wires it
  held as one special net). The ECO now reaches it only for a top that its
  swaps (port registers, hold, output ports) can't mend; it did not run in
  the release run. Output ports over 320 ps are a figure of the ECO's
  check, not part of its verdict, as the sign-off gives ports no limit
  (runs/flat_reference.rst).
- The top's fast hold of +0.3 ps is thin; the ECO's swaps take hold to
  5 ps only where its check fails.
- A clean build does not repeat an earlier one bit for bit: the partition
  read setup +3.07 ps here, +5.50 ps in the first release run and +3.07 ps
  in the clean-checkout run of b71b539, with the same partition flow. Up to
  the global route the two release runs matched; their detailed routes
  differ.
- The sign-off's power check adds the specified SRAM power to the SRAM
  Liberty model's own, so each SRAM counts 7.8 to 8.8 mW in its `power` and
  `ir` figures, and it averages the whole bench run (design review R18).
- Dense M7 over the partitions is nearly invisible to global routing (R19).
  See doc/design_review.rst.
- Partition size: 43,956 cells against the plan's 28,000, at the smallest
  accepted tap count, with no function cut or padded. The die is
  615.67 x 207.12 um against the plan's 530 x 180.
- Clean CI trials (`.ci/run` with an empty HOME, under `nice -n 15` beside
  other runs): 9c2afb3 passed in 19 min 49 s and eb04502 in 26 min 39 s,
  beside the release runs; the later commits change records only.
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
(runs/release_1_0_second_run.rst); it lists every step that failed at the
end.
`make signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to
`runs/signoff.csv`. Every flow runs on 8 threads, as every recorded build
did, since a run repeats exactly only at the same thread count.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
