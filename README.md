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

The design is **not signed off**. Both levels are routed to GDS at full size
and have had a full `signoff run` in both modes (the first full pass). Every
miss stands in `signoff/pending` with its figure, and the largest are static
IR drop at both levels and fast-corner hold at the top. The RTL is frozen at
commit 4f3578b.

![Routed partition, SRAMs along the north edge](runs/pictures/subcarrier_routed.png)

## Targets and results

Figures come from the run named in each row. The first full pass used the
partition flow of commit 453d698 and the top flow of commit f0d11f0, on the
frozen RTL. "Estimate" marks a figure that rests on the SRAMs' typical-only
timing view or their specified rather than simulated power.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 symbols a cycle | 32 | bench workload in both levels' sign-off runs, first full pass |
| Testbench, RTL and gate level | passes | 10 of 10 runs, both levels | `signoff run`, bench and gatesim, first full pass |
| Coverage | 90% of lines and branches | passes | `signoff run`, coverage, first full pass; also in CI |
| Mutants | 85% of 30, 70% of 20 in control logic | passes | `signoff run`, mutants, first full pass |
| Partition cells | about 28,000 | 44,846 synthesized, 46,415 logic cells routed | partition sign-off run, `make check-slvt` |
| Partition setup, slow corner, extracted | 0 or better | +7.6 ps | partition sign-off run |
| Partition hold, fast corner | 0 or better | -1.05 ps at one SRAM data pin (estimate) | partition sign-off run |
| Top setup and hold, extracted | 0 or better | setup +2.1 ps; hold -4.1 ps (func) and -16.9 ps (shift) at the fast corner | top sign-off run |
| Flat timing across the levels | 0 or better | func setup -68.4 ps (slow), hold -24.5 ps func and -13.9 ps shift (fast) | `make flat-timing` on the routed netlists and SPEF, first full pass |
| Partition starting utilization | 53% | 53.0% (52.1% with the synthesis of e434f4c) | first full pass; CI at f312e3d |
| SLVT share, all cells | 35% at most | 21.8% of 389,280 | `make check-slvt`, first full pass |
| Exchange latency beyond the fine delay | 5 cycles at most | 2 | `make check-latency` at 6f4f8e1 |
| Error port to tap in use | 5 cycles at most | 4 | `make check-latency` at 6f4f8e1 |
| Scan shift, every chain | passes | 8 partition and 4 top chains on the routed netlists | `make check-scan` at 6f4f8e1 |
| Four-state reset | no unknown control output | passes | `make check-reset` at 6f4f8e1 |
| Partition IR drop at workload power | 0.6% per rail | 0.91% VDD, 0.71% VSS (estimate) | partition sign-off run |
| Top IR drop at workload power | 1.8% per rail | 3.52% VDD, 3.72% VSS (estimate) | top sign-off run |
| Summed IR drop per instance at 1.25 times virus power | 3% per rail | 5.94% VDD, 5.18% VSS; current matched within 0.002% (estimate) | `make ir-sum`, first full pass |
| Idle standard-cell power | 14% of full load at most | 3.19% (6.94 of 217.7 mW) | `make idle-power`, first full pass |
| Power at the workload | about 30 mW a partition, 250 mW in all | 45.1 mW a partition, 375 mW in all (estimate) | both sign-off runs |
| Routing, DRC, LVS | clean | both levels route with 0 violations; LVS (traced metal) and DRC (sampled windows) pass at both | sign-off runs |
| Clock insertion and skew, slow corner | reported | partition 285 to 333 ps, 48 ps skew; top registers 593 to 895 ps, partition pins with their view 13 to 35 ps before the top's mean | `make clock-report`, first full pass |

## Open items

- The misses of the first full pass are in `signoff/pending` with their
  figures and causes. Three partition fixes (register names after
  synthesis, scan enable slew, hold margin) are committed in the flow and
  not yet taken through layout.
- Static IR drop is well over its shares at both levels, and the summed drop
  over 3%. These are the maps before the hot-spot fix. The partition draws
  45 mW against the plan's 30, and the top feeds each partition only where
  its M7 straps cross the partition's M6 pins.
- Flat timing misses on the reset path into the partitions, because
  synthesis merges the eight `partition_rst_n` copies into one flop (see the
  specification, section RTL freeze), and on fast-corner hold at the top's
  ports.
- At the top, the scan clock input of the clock mux (and its clone from the
  tree builder) is unbuffered, with up to 2.4 ns of slew, and 32 register
  clock pins are over the 60 ps typical-corner clock slew.
- No ECO stage has been run yet. The hold and slew misses are meant for one
  on the routed databases.
- Partition size: 44,846 cells against the plan's 28,000, at the smallest
  accepted tap count. The breakdown by unit is in the specification, section
  Sizes. No function was cut or padded. The die is 615.67 x 207.12 um
  against the plan's 530 x 180.
- `scripts/ir_early.tcl` reads Liberty and sets instance powers, and PSM then
  counts the power twice, so the bare-grid figures of
  `runs/ir_early_bare_grid.rst` are high. The sign-off command's M9
  resistance (0.401 ohm a square) differs from the extraction rules' value
  that our IR scripts use.
- The idle power check simulates 500 workload cycles at gate level and
  takes the top's pin loads from the partition's typical view. Its workload
  standard-cell power (218 mW) is well below what the sign-off runs give
  (about 296 mW without SRAMs), which is not explained yet.
- The top's `levels` check fails because the partition's own sign-off run
  fails. The top's row in `runs/signoff.csv` was recorded with
  `--only lock,size,design,bench,power,slack,parasitics` on the same routed
  top, so it holds nine figures and not those of a full run.
- Six mutants survive at the top, each judged out of reach of a functional
  test with scan held at 0.
- `make ci` took 19 min 41 s on a clean checkout of f79a770 (20 min 24 s at
  f312e3d), against an aim of 20.
- `runs/signoff.csv` is written by `signoff run --record`, from the first full
  pass of each level.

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
`flat-timing`, `idle-power` and `ir-sum`. It takes several hours and lists
every step that failed at the end.

The project needs the machine's `signoff` command, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog 13,
ImageMagick for the IR maps, and the ASAP7 kit as installed.
