# ct_slice

ct_slice is one connection-tracking lookup slice of a cloud DPU, one per packet pipeline. It keeps a
10-way set-associative table of 256 buckets in 20 SRAM macros, with a CLOCK status macro, a per-tenant
quota file, CLOCK victim selection under tenant quotas and an age-out write path. It answers lookup,
insert, update and age requests on one valid/ready stream, one every two cycles, and sends misses,
evictions and aged-out entries to the slow path. It is built flat in ASAP7 at 1.0 GHz, with 22 macros
and about 33,600 placed cells.

![Routed layout, run r02](runs/r02_routed.png)

## Targets and results

The block is signed off: `make signoff` from a clean checkout of commit 8a7be61 gave SIGNOFF PASS and
passed the project's own checks (run r04, repeated at commit 0f5ef52 with the record check passing). The
ECO has not been made yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +71.0 ps | r04 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +5.7 ps | r04 |
| scan shift mode, both clocks at 100 MHz | slack >= 0 | met (setup +787 ps) | r04 |
| throughput, sustained workload | <= 2000 cycles per 1000 operations | 2000 | r04 |
| lookup hit latency without contention | <= 7 cycles | 6 | r04 |
| ways (macros) | 6 to 10 (14 to 22) | 10 (22) | r01 |
| cells | about 50,000 planned, 100,000 at most | 25,217 synthesized, 33,558 placed | r04 |
| utilization over a 1.5:1 rectangle | 54% | 54.1% on 274.59 x 183.06 um | r04 |
| SLVT share | at most 35% of cells | 4.1% of logic cells | r04 |
| static IR drop per rail | at most 3% | 2.61% (18.2 mV) at the chip-grid feed points | r04 |
| routing layers | signals M1 to M7, grid on M8 and M9 | M2 to M7 signals | r04 |
| DRC and LVS | no marker beyond a stock block's | 0 and clean | r04 |
| RTL coverage | 90% of lines and branches | 99.1% and 98.5% | r04 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 | r04 |

Figures from runs that rest on the SRAMs' typical-only timing views (every path through a macro) are
estimates. The run table and a record of each run are in `runs/`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, compares the locked limits, runs the sign-off command's function
group (design, bench, coverage, mutants) on the RTL, synthesizes and places the block, checks the placed
floorplan and scan chains against the plan, proves the placed netlist equal to the RTL, and runs the
sign-off command's early checks on the placed layout. It ends with a line of passed and failed checks.

    make signoff

rebuilds everything from a clean checkout to GDS and the hand-off views (`build/handoff`: GDS, DEF,
LEF, Liberty per corner, netlist, SPEF, SDC by mode and the pin-order file), then runs the sign-off
command on the whole block and the project's own checks. It takes about 15 minutes on 15 cores.

Other targets: `make bench-verilator` and `make bench-sim` (every bench run in Verilator and in the
team's simulator), `make synth`, `make place`, `make gds`, `make handoff`, `make picture`,
`make equivalence`,
`make scan-shift`, `make reset-x`, `make vt-share`.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the
  block off. Its configuration is `signoff/ct_slice.toml`, which includes the locked limits.
- The team's synthesis, layout, simulation and equivalence tools, reached only through `tools/` (see
  `tools/README.rst` for versions and which tool runs each step).
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and KLayout (pictures, GDS merge), Verilator,
  GNU make, Python 3 with pytest. `.ci/run` installs the packages that a fresh machine lacks.

The project's own checks cover what the sign-off command does not measure: a scan shift simulation
through every chain of the routed netlist, a four-state simulation in which no control output is
unknown after reset, the SLVT share, and the floorplan, pin-order and scan-chain check. The design is
flat, so there is no timing across a hierarchy to check.

## Design state

- RTL freeze: commit bca3979. Later RTL changes need a reason from a report, a review or a failing test.
- The outline is frozen with it: core 274.59 x 183.06 um, die 278.91 x 187.38 um (derived in
  `doc/plan.rst`).

- Open items: none in `signoff/pending`. One mutant survives the sign-off command's mutant check (the
  initialisation value of one tenant's one-over bit); no input sequence can show it, as
  `doc/verification.rst` argues, and it is within the bars.
- Weaknesses known and left: the scan shift check runs without delays and does not simulate capture;
  metastability is not simulated; hold slack at the fast corner is the smallest margin (+5.7 ps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four macros |
| `model/` | Python reference model and the vector generator |
| `tb/` | self-checking testbench, scan shift and reset checks |
| `tests/` | model tests; `tests/cases/` holds the generated vector files |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow settings and scripts, pin-order file, feed points |
| `scripts/` | project checks and support scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout picture, sign-off figures |
