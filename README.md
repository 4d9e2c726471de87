# ct_slice

ct_slice is one connection-tracking lookup slice of a cloud DPU, one per packet pipeline. It keeps a
10-way set-associative table of 256 buckets in 20 SRAM macros, with a CLOCK status macro, a per-tenant
quota file, CLOCK victim selection under tenant quotas and an age-out write path. It answers lookup,
insert, update and age requests on one valid/ready stream, one every two cycles, and sends misses,
evictions and aged-out entries to the slow path. It is built flat in ASAP7 at 1.0 GHz, with 22 macros
and about 30,300 placed cells.

![Final frozen layout: macros, placed cells, pins on the west and south edges, power straps (run r07)](doc/ct_slice_layout.png)

## Release 1.0

Release 1.0 holds two versions of the block, built by one `make signoff` from a clean checkout.

- **Frozen**: the design as signed off first, with the clock structure of run r05. Its RTL, constraints
  and layout scripts are those of commit aaa8fd8, and they build the database that the ECO starts
  from.
- **ECO**: the frozen database with the at-limit insert policy (an insert at exactly its tenant's
  limit takes the tenant's own oldest entry), made as an ECO with outline, pins, pin order, macro
  placement and every frozen cell's place unchanged. `doc/eco.rst` is the ECO note.

`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit aaa8fd8 (run r07, 23 minutes)
gave **SIGNOFF PASS for the frozen version and SIGNOFF PASS for the ECO version**, and the project's own
checks passed on both final netlists. The release bars (`signoff run --release`) then passed on both versions as well. Both versions are signed off. Release 1.0 is the
commit tagged `release-1.0`, whose sources are those of aaa8fd8 and which adds the recorded figures and
these documents.

## Targets and results

| Target | Limit | Frozen (r07) | ECO (r07) |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +80.5 ps | +39.4 ps |
| hold at FF, 8 ps uncertainty, functional and shift modes | slack >= 0 | +7.6 ps | +7.6 ps |
| scan shift mode, both clocks at 100 MHz | setup slack >= 0 | +776.5 ps | +776.5 ps |
| throughput, sustained workload | <= 2000 cycles per 1000 operations | 2000 | 2000 |
| lookup hit latency without contention | <= 7 cycles | 6 | 6 |
| ways (macros) | 6 to 10 (14 to 22) | 10 (22) | 10 (22) |
| cells | at most 50,000 synthesized (twice the estimate of 25,000) | 25,217 synthesized, 30,321 placed | 25,275 synthesized, 30,611 placed |
| die area, fixed at RTL freeze | 52,260 to 52,264 um2 | 52,262 um2 (278.91 x 187.38 um) | 52,262 um2 |
| utilization over a 1.5:1 rectangle | 54% | 53.5% | 53.6% |
| SLVT share | at most 35% of cells | 3.2% of logic cells | 3.7% of logic cells |
| static IR drop per rail | at most 3% | 2.61% (18.2 mV) at the chip-grid feed points | 2.61% (18.2 mV) |
| routing layers | signals M1 to M7, grid on M8 and M9 | M2 to M7 signals | M2 to M7 signals |
| DRC and LVS | no marker beyond a stock block's | 0 and clean | 0 and clean |
| RTL coverage | 90% of lines and branches | 99.1% and 98.5% | 99.1% and 98.5% |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 | 30 of 30 and 20 of 20 |
| ECO size (frozen check) | goals set from the change | - | 309 cells added, 19 removed, 0 resized, 0 moved, 507 nets rerouted |

Figures from runs that rest on the SRAMs' typical-only timing views (every path through a macro) are
estimates. The run table and a record of each run are in `runs/`; `runs/signoff.csv` holds the recorded
figures of both versions.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, compares the locked limits, runs the sign-off command's function
group (design, bench, coverage, mutants) on the RTL of both versions, synthesizes and places the block,
checks the placed floorplan and scan chains against the plan, proves the placed netlist equal to the
RTL, and runs the sign-off command's early checks on the placed layout. It ends with a line of passed
and failed checks.

    make signoff

rebuilds everything from a clean checkout: the frozen layout to GDS, the ECO on it, and both sets of
hand-off views (`build/handoff/frozen` and `build/handoff/eco`: GDS, DEF, LEF, Liberty per corner,
netlist, SPEF, SDC by mode and the pin-order file, which is the same file in both). It then runs the
sign-off command on each version and the project's own checks on each final netlist. It takes about
23 minutes on 15 cores. Each layout stage is a file target on the content of its inputs, so only
what changed is built again.

Other targets: `make bench-verilator` and `make bench-sim` (every bench run in Verilator and in the
team's simulator), `make synth`, `make place`, `make gds`, `make eco-source`, `make eco-synth`,
`make eco-layout`, `make handoff`, `make picture`, `make readme-picture`, `make equivalence`,
`make scan-shift`, `make reset-x`, `make vt-share`.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the
  block off. Its configuration is `signoff/ct_slice.toml`, which includes the locked limits; the ECO
  version runs with `-D variant=eco`, against the same limits.
- The team's synthesis, layout, simulation and equivalence tools, reached only through `tools/` (see
  `tools/README.rst` for versions and which tool runs each step).
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and KLayout (pictures, GDS merge), Verilator,
  GNU make, patch, Python 3 with pytest. `.ci/run` installs the packages that a fresh machine lacks.

The project's own checks cover what the sign-off command does not measure: a scan shift simulation
through every chain of the routed netlist, a four-state simulation in which no control output is
unknown after reset, the SLVT share, and the floorplan, pin-order and scan-chain check. They run on both
final netlists. The design is flat, so there is no timing across a hierarchy to check.

## Design state

- RTL freeze: commit bca3979. The frozen release's RTL has not changed since. The ECO's RTL and test
  changes are patches in `eco/`, applied to a copy under `build/eco/src`.
- The outline is frozen with it: core 274.59 x 183.06 um, die 278.91 x 187.38 um (derived in
  `doc/plan.rst`).
- Clock structure (run r05): clock gates at the centre of their registers, scan chains stitched again
  leaf by leaf after the tree, and the macro clock pins scheduled 50 ps ahead of the register mean,
  which ten of the 23 pins reach in part. Hold buffers fell from 4,948 to 1,843.
- Open items: none in `signoff/pending`.
- Weaknesses known and left: the macro clock lead of 50 ps is reached only in part (r05); one mutant
  of the frozen RTL survives (the initial value of one tenant's one-over bit), which no input sequence
  can show, as `doc/verification.rst` argues; the scan shift check runs without delays and does not
  simulate capture; metastability is not simulated; hold slack at the fast corner (+7.6 ps) is the
  smallest margin of both versions, and the ECO's setup margin (+39.4 ps) the smallest setup margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface, design review, integration notes, verification, ECO note |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four macros |
| `model/` | Python reference model and the vector generator, with the release as a setting |
| `tb/` | self-checking testbench, scan shift and reset checks |
| `tests/` | model tests; `tests/cases/` holds the generated vector files |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow settings and scripts, pin-order file, feed points |
| `eco/` | the ECO's RTL and bench patches and its make stages |
| `scripts/` | project checks and support scripts |
| `signoff/` | sign-off configuration with a file for each version, locked limits |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
