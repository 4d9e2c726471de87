# ct_slice

ct_slice is one connection-tracking lookup slice of a cloud DPU, one per packet pipeline. It keeps a
10-way set-associative table of 256 buckets in 20 SRAM macros, with a CLOCK status macro, a per-tenant
quota file, CLOCK victim selection under tenant quotas and an age-out write path. It answers lookup,
insert, update and age requests on one valid/ready stream, one every two cycles, and sends misses,
evictions and aged-out entries to the slow path. It is built flat in ASAP7 at 1.0 GHz, with 22 macros
and about 30,300 placed cells, and as a 1.2 GHz speed grade in the same outline. Release 1.2 gives the
grade a tape-out base with spare cells and makes one functional change on it in metal alone. Release
1.3 is the 1.2 GHz part's second base: that change in RTL, and the clock of every macro gated by its
own enable, which takes the workload's power from 209.2 to 160.8 mW. Release 1.4 is an 8-way
derivative of the second base (2,048 entries, 18 macros) in an outline of its own.

![Final frozen layout: macros, placed cells, pins on the west and south edges, power straps (run r07)](doc/ct_slice_layout.png)

## Releases

Each release is named by the commit of its sources and the commit of its records. Every version stays
buildable: one `make signoff` from a clean checkout builds all of them and judges each. Releases 1.3
and 1.4 carry the APB side's repair (interface note, APB reset) in new layouts; releases 1.0 to 1.2
keep their released RTL and layouts, on which the current bench's reset run fails, so they stay open
on that run (Design state).

| Release | Version | Sign-off level | Sources | Records | Verdict |
|---|---|---|---|---|---|
| 1.0 | frozen | `ct_slice-frozen` | aaa8fd8 | b03ba00 | SIGNOFF PASS and release bars passed (r07), both repeated in r11 and r13, SIGNOFF PASS again in r15, r17, r18, r20 and r22; kept as released, without the APB side's repair: SIGNOFF OPEN in r23 and r24, on the reset run of the current bench (pending) |
| 1.0 | ECO | `ct_slice-eco` | aaa8fd8 (with the patches in `eco/`) | b03ba00 | SIGNOFF PASS and release bars passed (r07), both repeated in r11 and r13, SIGNOFF PASS again in r15, r17, r18, r20 and r22; kept as released, without the APB side's repair: SIGNOFF OPEN in r24, on the reset run of the current bench (pending) |
| 1.1 | 1.2 GHz grade | `ct_slice_1g2` | 3c22fc9 (with the patches in `eco/` and `grade/`) | 4905b97 | SIGNOFF PASS and release bars passed (r13), SIGNOFF PASS again in r15, r17, r18, r20 and r22; kept as released, without the APB side's repair: SIGNOFF OPEN in r24, on the reset run of the current bench (pending) |
| 1.2 | base with spare cells | `ct_slice_1g2s-base` | 2db5e11 (the grade's sources) | 1890d9c | SIGNOFF PASS and release bars passed (r15), SIGNOFF PASS again in r17, r18, r20 and r22; kept as released, without the APB side's repair: SIGNOFF OPEN in r24, on the reset run of the current bench (pending) |
| 1.2 | metal (tenant guard) | `ct_slice_1g2s-metal` | 2db5e11 (with the patches in `metal/`) | 1890d9c | SIGNOFF PASS and release bars passed (r15), SIGNOFF PASS again in r17, r18, r20 and r22; kept as released, without the APB side's repair: SIGNOFF OPEN in r24, on the reset run of the current bench (pending) |
| 1.3 | second base (gated macro clocks) | `ct_slice_1g2lp` | 81b89a6 (with the patches in `metal/` and `lp/`) | 308b3f3 | with the APB side's repair: SIGNOFF PASS and release bars passed (r23), SIGNOFF PASS again in r24; first released as af60a49 and 25bc756 (r17), without it |
| 1.4 | 8-way derivative | `ct_slice_w8` | 81b89a6 (with the patches in `metal/`, `lp/` and `w8/`) | 308b3f3 | with the APB side's repair: SIGNOFF PASS and release bars passed (r23), SIGNOFF PASS again in r24; first released as 277e9d4 and c8d6914 (r21), without it |

- **Frozen**: the design as signed off first, with the clock structure of run r05. Its RTL, constraints
  and layout scripts build the database that the ECO starts from.
- **ECO**: the frozen database with the at-limit insert policy (an insert at exactly its tenant's
  limit takes the tenant's own oldest entry), made as an ECO with outline, pins, pin order, macro
  placement and every frozen cell's place unchanged. `doc/eco.rst` is the ECO note.
- **1.2 GHz grade**: the ECO version's behaviour, cycle for cycle, with `clk` at 833 ps, in release
  1.0's outline, pins and pin order. Its RTL is the ECO version's with three timing changes, each
  proved equal at its module's outputs, and it is laid out afresh on the same floorplan and grid
  (implementation plan, Speed grade at 1.2 GHz).
- **1.2 base**: the grade's sources laid out afresh with 910 spare cells in 65 clusters, created after
  global placement and stitched into the scan chains, in the grade's outline, pins and pin order. It
  runs the locked bench unchanged.
- **1.2 metal**: the base with the tenant guard, made from its spares in metal alone. An UPDATE, or an
  INSERT past its quota step, whose key is held by another tenant is answered REJECT_TENANT (code 11)
  and changes nothing (interface note, Tenant guard). Every cell, fill and every untouched net is the
  base's; `doc/eco.rst` is the note of the change.
- **1.3 second base**: the metal version's function, cycle for cycle at every port, except that its
  APB side takes a transfer only while `apb_psel` is high (interface note, APB reset), from RTL (the
  metal version's copy with the gating patch and the APB side's patch in `lp/`), laid out afresh on
  the grade's floorplan, macro places and grid with the release 1.2 spare plan, in the release 1.2 base's outline, pins and
  pin order. Each of the 23 macro clock pins has a clock gate of its own, enabled by exactly that pin's
  enable and placed with its buffer at the pin (implementation plan, Second base at 1.2 GHz). It runs
  the metal version's bench and vectors unchanged.
- **1.4 8-way derivative**: the second base's function with 8 ways (2,048 entries, 18 macros), from
  the second base's RTL with the top's `WAYS` default set to 8 (the patch in `w8/`), laid out in an
  outline of its own (die 254.61 x 171.18 um) with the second base's pins and pin order, spare plan
  and macro clock gates (implementation plan, Eight-way derivative). It runs the second base's bench at
  8 ways.

Release 1.1 is the grade as run r13 built it from a clean checkout of 3c22fc9: SIGNOFF PASS, then
`signoff run --release` passed on it with the record check, and on both 1.0 versions of the same build
again. Its layout is byte for byte that of the earlier runs r11 and r12, which were open only on the
testbench's reset run: the bench as first locked for the grade ended that run on a watchdog of
150,000 `clk` cycles, while it lasts about 175,000 at 833 ps. The locked bench now allows 200,000, and
nothing else in the lock changed.

Release 1.2 is the base and the metal version as run r15 built them from a clean checkout of 2db5e11,
with releases 1.0 and 1.1 in the same run: SIGNOFF PASS on all five versions, with final DEFs of
releases 1.0 and 1.1 byte for byte those of r13 and their rows of `runs/signoff.csv` unchanged.
`signoff run --release` then passed on both release 1.2 versions of that build, one after the other,
with the record check. The base's spare plan and the metal stage were chosen by the trials of run r14.

![Release 1.2 base with its spare cells and clusters marked (run r15)](runs/r15_spares.png)

Release 1.3 is the second base as run r23 built it from commit 81b89a6, with the APB side's repair:
SIGNOFF PASS with `--record` (figures in 308b3f3), then `signoff run --release` on the same build with
the record check. Its layout is new, on the same floorplan, macro places, grid, outline, pins and pin
order, and its settings add one repair of the scan-enable tree after the clock tree (run record r23).
Run r24 rebuilt it with all seven versions from a clean checkout of 308b3f3.

![Release 1.3 second base with its spare clusters and macro clock gates marked (run r23)](runs/r23_second_base.png)

Run r18 rebuilt all six versions from a clean checkout of f5c3c22, whose bench takes its way count as
a setting and whose quota run shows every tenant's over-quota clear at the ports: SIGNOFF PASS on all
six, with final DEFs byte for byte those of r17 and `runs/signoff.csv` unchanged. The bench that judges
every version is now the one locked at ab74d65, whose reset run also sweeps `presetn` over a
back-to-back APB access.

Release 1.4 is the 8-way derivative (`ct_slice_w8`) as run r23 built it from commit 81b89a6, with the
APB side's repair: SIGNOFF PASS with `--record` (figures in 308b3f3), then `signoff run --release` on
the same build with the record check. Its layout is new, with the closure settings of r21, on the
same outline, pins, pin order, macro places and grid; its worst setup at SS is +32.5 ps, against +44.2
ps on the layout of r21 (run record r23). Run r24 rebuilt it with all seven versions from a clean
checkout of 308b3f3.

![Release 1.4 derivative as released, with its spare clusters and macro clock gates marked (run r23)](runs/r23_derivative.png)

## Targets and results

| Target | Limit (1.0; grade where it differs) | Frozen (r07) | ECO (r07) | 1.2 GHz grade (r13) | 1.2 base (r15) | 1.2 metal (r15) | 1.3 second base (r23) | 1.4 derivative (r23) |
|---|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz; 1.2 GHz (833 ps), slack >= 0 | +80.5 ps | +39.4 ps | +31.4 ps | +19.1 ps | +19.1 ps | +31.4 ps | +32.5 ps |
| hold at FF, 8 ps uncertainty, functional and shift modes | slack >= 0 | +7.6 ps | +7.6 ps | +2.0 ps | +8.7 ps | +8.4 ps | +11.2 ps | +14.0 ps |
| scan shift mode, both clocks at 100 MHz | setup slack >= 0 | +776.5 ps | +776.5 ps | +665.3 ps | +655.6 ps | +655.6 ps | +650.2 ps | +651.5 ps |
| port budgets, request, response, slow path | 450, 400, 550 ps; 375, 333, 550 ps | met | met | met | met | met | met | met |
| throughput, sustained workload | <= 2000 cycles per 1000 operations | 2000 | 2000 | 2000 | 2000 | 2000 | 2000 | 2000 |
| lookup hit latency without contention | <= 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| ways (macros) | 6 to 10 (14 to 22) | 10 (22) | 10 (22) | 10 (22) | 10 (22) | 10 (22) | 10 (22) | 8 (18) |
| cells | at most 50,000 synthesized (twice the estimate of 25,000); 45,400 planned for the derivative | 25,217 synthesized, 30,321 placed | 25,275 synthesized, 30,611 placed | 25,793 synthesized, 32,068 placed | 25,793 synthesized, 36,909 placed (910 spares and 65 tie cells among them) | 25,663 synthesized (the change's RTL), 36,909 placed (the base's) | 25,896 synthesized, 37,399 placed (952 spares and 68 tie cells among them) | 22,787 synthesized, 31,824 placed (770 spares and 55 tie cells among them) |
| die area, fixed at RTL freeze | 52,260 to 52,264 um2; derivative 43,582 to 43,586 um2 | 52,262 um2 (278.91 x 187.38 um) | 52,262 um2 | 52,262 um2 | 52,262 um2 | 52,262 um2 | 52,262 um2 | 43,584 um2 (254.61 x 171.18 um), its own outline, in the locked band |
| outline, pins, pin order | the ECO version's (grade); the grade's (base); the base's (metal); the 1.2 base's (second base); the second base's pin order (derivative) | - | - | unchanged | unchanged | unchanged | unchanged | pin order of the second base (0 changes) |
| utilization over a 1.5:1 rectangle | 54% | 53.5% | 53.6% | 53.9% | 54.7%, 54.4% without the spares | 54.7%, 54.4% without the spares | 54.8%, 54.5% without the spares | 53.8%, 53.6% without the spares |
| spare cells | about 2% of the placed logic cells, every one within about 25 um of a cluster | - | - | - | 910 in 65 clusters, 2.53% of the other 35,934 placed logic cells; farthest logic cell 27.3 um | 92 in use (91 gates, 1 flop), 818 left | 952 in 68 clusters, 2.62% of the other 36,379 placed logic cells; farthest logic cell 26.9 um | 770 in 55 clusters, 2.48% of the other 30,999 placed logic cells; farthest logic cell 25.0 um |
| metal-only change | base layers, pins, pin order and outline unchanged; M8 and M9 held | - | - | - | - | met; V7, M8, V8 and M9 held; M1 to M7 and V1 to V6 changed | - | - |
| SLVT share | at most 35% of cells | 3.2% of logic cells | 3.7% of logic cells | 9.4% of logic cells | 8.1% of logic cells | 8.1% of logic cells | 9.0% of logic cells | 10.5% of logic cells |
| static IR drop per rail | at most 3%, macro power scaled to 1.2 GHz for the grade | 2.61% (18.2 mV) at the chip-grid feed points | 2.61% (18.2 mV) | 2.17% (15.2 mV) with the chip's pad rows across the north and south edges; 3.12% on release 1.0's feed points (r09) | 2.17% (15.2 mV) on the grade's feed points | 2.17% (15.2 mV) on the grade's feed points | 1.27% (8.9 mV) on the grade's feed points | 1.17% (8.22 mV) on its own feed points, pad rows laid out from the north edge |
| power on the workload run | at most 185 mW for the second base, 140 mW for the derivative | 174.3 mW | 174.4 mW | 208.3 mW | 209.2 mW | 209.2 mW | 160.8 mW | 130.6 mW |
| power by class: macro, then internal, switching and leakage of the cells and macros, then clock, sequential and combinational logic | - | 165.2; 66.6, 5.4, 2.9; 2.1, 2.6, 4.4 mW | 165.2; 66.6, 5.4, 2.9; 2.1, 2.6, 4.5 mW | 197.5; 79.8, 6.2, 2.9; 2.6, 3.0, 5.2 mW | 197.5; 80.5, 6.4, 2.9; 3.1, 3.2, 5.4 mW | 197.5; 80.5, 6.4, 2.9; 3.1, 3.2, 5.4 mW | 149.2; 32.1, 6.4, 2.9; 2.9, 3.2, 5.5 mW | 121.0; 26.5, 5.2, 2.4; 2.4, 2.9, 4.4 mW |
| macro clock gating | each macro clock pin behind its own gate, enabled by that pin's enable | - | - | - | - | - | 23 gates; enabled share 0.360 (256x128), 0.361 (256x64), 0.631 (256x32), 0.097 and 0.067 (quota read and write); lead +2 to +59 ps; pin slew at most 28.5 ps; worst enable slack +102.8 ps (flow, SS) | 19 gates; enabled share 0.361 (256x128), 0.362 (256x64), 0.622 (256x32), 0.096 and 0.058 (quota read and write); lead -5 to +70 ps (256x64 -5 to +68 ps, 256x128 +18 to +66 ps); pin slew at most 28.5 ps; worst enable slack +143.3 ps (flow, SS) |
| routing layers | signals M1 to M7, grid on M8 and M9 | M2 to M7 signals | M2 to M7 signals | M2 to M7 signals | M2 to M7 signals | M2 to M7 signals; the change on M2 to M5 | M2 to M7 signals | M2 to M7 signals |
| DRC and LVS | no marker beyond a stock block's | 0 and clean | 0 and clean | 0 and clean | 0 and clean | 0 and clean | 0 and clean | 0 and clean |
| RTL coverage | 90% of lines and branches | 99.1% and 98.5% (r18); not measured on the current bench (pending) | 99.1% and 98.5% (r18); not measured on the current bench (pending) | 99.1% and 98.6% (r18); not measured on the current bench (pending) | 99.1% and 98.6% (r18); not measured on the current bench (pending) | 99.1% and 98.6% (r18); not measured on the current bench (pending) | 99.1% and 98.6% | 99.1% and 98.6% |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20; 30 of 30 in r18, 29 again in r20, 30 in r22; not measured on the current bench (pending) | 30 of 30 and 20 of 20; not measured on the current bench (pending) | 29 of 30 and 20 of 20; not measured on the current bench (pending) | 29 of 30 and 20 of 20; not measured on the current bench (pending) | 29 of 30 and 20 of 20; 19 of 20 in the control group in r22; not measured on the current bench (pending) | 30 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| bench and gate simulation | every run passes | pass (r18: 12 of 12 runs; 24 of 24 on the netlists); the reset run of the current bench fails (r24, pending) | pass (r18: 12 of 12; 24 of 24); the reset run of the current bench fails (r24, pending) | pass (r18: 12 of 12; 24 of 24); the reset run of the current bench fails (r24, pending) | pass (r18: 12 of 12; 24 of 24); the reset run of the current bench fails (r24, pending) | pass (r18: 12 of 12; 24 of 24); the reset run of the current bench fails (r24, pending) | pass (r23: 12 of 12 runs; 24 of 24); at 8 ways on a copy of its RTL, 12 of 12 (`make bench-w8`) | pass (r23: 12 of 12 runs at 8 ways; 24 of 24) |
| ECO size (frozen check) | goals set from the change | - | 309 cells added, 19 removed, 0 resized, 0 moved, 507 nets rerouted | - | - | 1 spare renamed (1 added, 1 removed), 0 resized, 0 moved, 183 nets rerouted | - | - |

The frozen and ECO figures come from run r07 on commit aaa8fd8 and were repeated exactly by runs r11,
r12, r13 and r15. The bench, gate simulation, coverage and mutant figures of releases 1.0 to 1.2 were
repeated by run r18 on commit f5c3c22 with the bench of that time, and only the frozen version's mutant
count moved (the sign-off command set its survivor aside in that run's draw); the current bench's
reset run fails on their RTL, so coverage and mutants are no longer measured on them (Design state). The grade's come from run r13 on commit 3c22fc9; its layout figures equal those of r11
(dbbf29b) and r12 (a612d89), whose final DEF r13 and r15 repeated byte for byte, and its IR figure on
release 1.0's feed points is from r09. The release 1.2 figures come from run r15 on commit 2db5e11, the
spare figures from `scripts/report_spares.py` on its final DEFs, and the trials that chose the spare
plan are in r14. Figures from runs that rest on the SRAMs' typical-only timing views
(every path through a macro) are estimates. The run table and a record of each run are in `runs/`;
`runs/signoff.csv` holds the recorded figures of the seven versions. The figures of the second base
and the derivative come from run r23 on commit 81b89a6 (the sign-off command's `--record` run of each,
repeated by its `--release` run, the spare report, `make lp-macro-clocks` and `make w8-macro-clocks`
on the final layouts, with the flow's parasitics at SS, and `scripts/macro_power.py` on the recorded
runs); the second base's first layout is in r16 and r17, the derivative's in r19 and r21. The power by
class of the earlier versions is from their r15 runs.
The macro class is the macros' Liberty power with the fixed macro power for IR drop (119.4 mW at 1.2
GHz); the internal, switching and leakage figures leave that fixed power out, and clock, sequential,
combinational and macro add up to the total.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, compares the locked limits and makes every version's sources.
Then, side by side in lanes of their own, it runs the sign-off command's function group (design,
bench, coverage, mutants) on the RTL of each release 1.0 version, the grade, the release 1.2 metal
version, the second base and the 8-way derivative (the release 1.2 base has the grade's RTL; on
releases 1.0 to 1.2 the reset run and the checks that need it stay open, as `tb/pending` lists); it
synthesizes and places the frozen version, the grade, the second base and the derivative, checks each
placed floorplan and its scan chains against the plan, proves each placed netlist equal to its RTL and
runs the sign-off command's early checks on each placed layout; and it proves the grade's three changed
modules equal to the ECO version's, the second base's three modules that hold a macro equal to the
metal version's under the kit's read rule, and runs the bench under that read rule (the metal
version's reset run there is a listed miss, as on the sign-off command). It also runs the
bench at 8 ways on the derivative's RTL outside the sign-off command (`make bench-w8`), the proofs of
the over-quota clear and the bench on copies with planted clear faults. The derivative's sources are made in the first lane with the others, since its bench, function and
placement lanes would otherwise each build them at once. It ends with a line per check
and the total time: 31 checks, 559 seconds in the checks and about 9 minutes 30 seconds in all, on 15
cores from a clean clone of 3826720 with an empty HOME (the grade's proofs are the longest lane, at
471 seconds); 8 minutes 49 seconds (524 seconds in the checks) from bcbf795, and 13 minutes 33
seconds (807 seconds in the checks) from 6b4f8e3 beside the full sign-off run r24, 8 minutes 24 seconds from b59f5e4, before the closure of the derivative, and 10 minutes
2 seconds from 53469ca beside the full sign-off run r20 (26 checks in 7 minutes 28 seconds from c061319
before the derivative).

    make signoff

rebuilds everything from a clean checkout: the frozen layout to GDS, the ECO on it, the grade from its
own sources, the release 1.2 base with its spares, the metal change on the base's final database, the
second base, the 8-way derivative, and the seven sets of hand-off views (`build/handoff/frozen`,
`build/handoff/eco`, `build/handoff/1g2`, `build/handoff/1g2s-base`, `build/handoff/1g2s-metal`,
`build/handoff/1g2lp` and `build/handoff/w8`: GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC by
mode and the pin-order file, which is the same file in all seven). It then runs the sign-off command on
each version and the project's own checks on each final netlist. It took 73 minutes on 15 cores for
the first six versions in run r18, 84 minutes for all seven in run r20, with CI beside it, and 82
minutes for all seven in run r22 with the machine to itself; run r24 took 107 minutes, with a
release run and two CI runs beside it. Each layout
stage after synthesis is a file target on the content of its inputs, so only what changed is built
again; synthesis follows the dates of a version's sources, so making a version's sources again, even
with unchanged content, runs its synthesis and every stage after it again. The target
fails on any failed check; a verdict of SIGNOFF OPEN, which the sign-off command gives when only rows
of the pending list fail, exits with status 0 like a pass, so only a SIGNOFF PASS line signs a
version off.

Other targets: `make bench-verilator` and `make bench-sim` (every bench run in Verilator and in the
team's simulator), `make synth`, `make place`, `make gds`, `make eco-source`, `make eco-synth`,
`make eco-layout`, `make handoff`, `make picture`, `make readme-picture`, `make equivalence`,
`make scan-shift`, `make reset-x`, `make vt-share`, and for the grade `make grade-source`,
`make grade-synth`, `make grade-place`, `make grade-gds`, `make grade-handoff`,
`make grade-equivalence`, `make grade-proofs` and `make own-checks-1g2`, and for release 1.2
`make spare-gds`, `make spare-handoff`, `make spare-picture`, `make metal-source`, `make metal-synth`,
`make metal-layout`, `make metal-handoff`, `make check-design-1g2s`, `make own-checks-1g2s-base` and
`make own-checks-1g2s-metal`, and for release 1.3 `make lp-source`, `make lp-synth`, `make lp-place`,
`make lp-gds`, `make lp-handoff`, `make lp-equivalence`, `make lp-proofs`, `make lp-kit-rule-bench`,
`make lp-macro-clocks`, `make lp-spare-picture`, `make check-design-1g2lp`, `make own-checks-1g2lp`,
`make lp-clear-proofs` and `make lp-clear-faults`, and for the 8-way derivative `make w8-source`,
`make w8-synth`, `make w8-place`, `make w8-gds`, `make w8-handoff`, `make w8-equivalence`,
`make w8-feeds` (its feed points from the placed layout), `make w8-macro-clocks`, `make w8-macro-paths`
(worst setup and hold on both sides of each kind of macro), `make w8-spare-picture`,
`make check-design-w8`, `make floorplan-check-w8`, `make early-w8`, `make own-checks-w8` and
`make bench-w8` (its bench outside the sign-off command). The bench takes its way count from the define `BENCH_WAYS` (10 when not given).
`scripts/macro_power.py` gives the macro classes' enabled shares and the power by class of one or two
sign-off runs.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the
  block off. Its configurations are `signoff/ct_slice.toml`, which includes the locked limits of
  release 1.0 and runs the ECO version with `-D variant=eco` against the same limits,
  `signoff/ct_slice_1g2.toml`, which includes the grade's locked limits, `signoff/ct_slice_1g2s.toml`,
  which includes the grade's locked limits and adds none, for the release 1.2 base and, with
  `-D variant=metal`, the metal version, and `signoff/ct_slice_1g2lp.toml`, which includes the second
  base's locked limits (the grade's, with a power goal of at most 185 mW), and `signoff/ct_slice_w8.toml`,
  which includes the derivative's locked limits (the second base's clocks and ports, 45,400 planned
  cells, a die of 43,582 to 43,586 um2 and at most 140 mW).
- The team's synthesis, layout, simulation and equivalence tools, reached only through `tools/` (see
  `tools/README.rst` for versions and which tool runs each step).
- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and KLayout (pictures, GDS merge), Verilator,
  SymbiYosys with Yosys and Yices (the module proofs), GNU make, patch, Python 3 with pytest.
  `.ci/run` installs the packages that a fresh machine lacks.

The project's own checks cover what the sign-off command does not measure: a scan shift simulation
through every chain of the routed netlist, a four-state simulation in which no control output is
unknown after reset, the SLVT share, and the floorplan, pin-order and scan-chain check, which also fails
a layout whose west pins reach a macro's lower edge. They run on the seven final netlists, and on the
two release 1.2 versions, the second base and the derivative the spare report runs too
(spares by type and in use, clusters, the farthest logic cell from a cluster, utilization with and
without spares). On the second base the floorplan check also holds the macros to the grade's places,
and on it and the derivative the macro clock report walks every macro clock pin back to its own gate
and fails on any other driver. The design is flat, so there is no timing across a hierarchy to check.

## Design state

- RTL freeze: commit bca3979. The frozen release's RTL has not changed since. The ECO's RTL and test
  changes are patches in `eco/`, the grade's timing changes a patch in `grade/`, the tenant guard's
  RTL and bench changes patches in `metal/`, the macro clock gates of the second base and its APB
  side's repair (from commit a1e68f0, on the reset run's failure) patches in `lp/`, and the
  derivative's `WAYS` default a patch in `w8/`, each applied to a copy under `build/`.
  RTL freeze of the derivative: commit 68aa30d, which added its patch; a later RTL change needs a
  reason from a report, a review or a failing test. The reference model
  has the tenant guard as a setting that is off for every earlier version.
- The outline is frozen with it: core 274.59 x 183.06 um, die 278.91 x 187.38 um (derived in the
  implementation plan, Outline). The grade keeps it, and its pins and pin order, as the sign-off
  command's frozen check shows against the ECO version's final DEF; the release 1.2 base shows the same
  against the grade's, and the metal version keeps the base's cells, fill and layers from V7 up. The
  derivative's outline is its own, computed at 54% from its first clean routed pass and fixed since:
  core 250.29 x 166.86 um, die 254.61 x 171.18 um (implementation plan, Eight-way derivative). The
  locked limits hold its die area to a band of 43,582 to 43,586 um2, so a change that needs more room
  is a listed miss, not a new outline.
- Clock structure (run r05): clock gates at the centre of their registers, scan chains stitched again
  leaf by leaf after the tree, and the macro clock pins scheduled 50 ps ahead of the register mean,
  which ten of the 23 pins reach in part. The grade keeps the 50 ps lead, derived again at 833 ps. In
  the second base each macro clock pin hangs on its own gate and buffer at the pin, and the gate's
  clock input is moved to reach the lead.
- Open items: releases 1.0 to 1.2 keep their released RTL and layouts, on which the current bench's
  reset run fails. Their APB side keeps an access after `apb_psel` falls, so `presetn` falling while a
  back-to-back access waits for the last acknowledge to drop can start that access's request with
  what the bus of a master in reset shows, and a write shown there lands (interface note, APB reset;
  run r23). `tb/pending` lists that run on their RTL and both netlists, and the coverage and mutant
  checks, which need every run to pass, so their sign-off verdict is SIGNOFF OPEN, with every other
  check and their recorded figures passing (r24); the bench under the kit's read rule lists the metal
  version's reset run as a miss for the same reason. A chip that takes one of them keeps `apb_pwrite`
  low while `presetn` is asserted, or asserts `presetn` only between accesses (integration notes,
  Clocks and resets). Releases 1.3 and 1.4 carry the repair, with new layouts, and have no open item.
- Weaknesses known and left: the macro clock lead of 50 ps is reached only in part (r05, r11); one
  mutant of the frozen RTL, of the grade and of both release 1.2 versions survives (the initial value
  of one tenant's one-over bit), which no input sequence can show, as the verification notes argue; the
  scan shift check runs without delays and does not simulate capture; metastability is not simulated;
  hold slack at the fast corner is the smallest margin of every version (+7.6 ps in release 1.0, +2.0
  ps in the grade, +8.7 ps in release 1.2, each at a request input); the tenant guard's patch reads
  registers that start the select stage, which the flow's own timing showed 11 ps lower after the
  patch, while the sign-off command finds the metal version's setup equal to the base's (r14, r15); the
  spare clusters cover the cells of the global placement within 25 um, buffers that the tree and
  repairs add later lie up to 27.3 um from one, and the 910 spares are 2.53% of the other placed logic
  cells, above the 2% aimed at, since each way's match and owner registers have a cluster of their own;
  a spare cluster placed over a macro is spread by legalization to the channels beside it; the grade's
  capture registers of ways 0 to 3, 8 and 9 sit in the band, not in their pin channels, because a trial
  with them in the channels lost 30 ps in the select stage (r10); the grade's IR figure needs the
  chip's pad rows across the block's north and south edges (integration notes, Power grid).
- Weaknesses of the second base: the quota unit's `quota_count` and `quota_limit` equal the metal
  version's only after an operation that read the quota file, and that no port depends on them
  otherwise is argued from the RTL and shown by the bench under the kit's read rule, not proved; the
  module proofs assume both copies start equal and hold `scan_en` low, and the wiring of the capture
  rule in `ct_slice` was read, not proved; the 256x128 macros, whose clock pins sit at the field's
  north edge, reach a lead of +2 to +54 ps against the 50 ps aimed at (r23); hold at FF is +11.2 ps at
  a scan input; the buffer at each macro pin is the tree builder's BUFx12, larger than the pin needs;
  the scan-enable tree is repaired for the transitions of `scan_en` only once, after the clock tree, so
  buffers that later repairs add to it are sized with `scan_en` held (worst SE transition 242 ps in the
  flow against the 320 ps limit, r23).
- A second survivor that no test reaches: `u_quota.clear` stuck at 0 for one tenant's over-quota flag,
  drawn in the control group and surviving in the release run of the release 1.2 metal version (r15)
  and in the trials r16, set aside by the sign-off command's rule from r17 to r20, and drawn again and
  surviving on the metal version and the second base in r22 (19 of 20, above the bar). The credit's recompute
  writes the same value one edge later. Module proofs show for tenants 130, 71 and 255 that the planted
  clear changes the over-quota vector only in that cycle, or after a reset before initialisation; that
  no insert reads the vector in that cycle is argued from the RTL and the quota unit's own assertion, not
  proved (verification notes, Over-quota clear). The quota run now shows every tenant's return to its
  limit at the ports, and it catches a clear that is lost altogether, which the bench before this
  missed for tenant 130.
- Weaknesses of the derivative (r23): way 7's 256x64 pin runs 4.9 ps behind the register mean, where
  the layout of r21 gave every 256x64 pin 43 to 63 ps of lead, and the 256x64 reads keep +40.8 ps (flow)
  against +71.7 ps in r21; its worst setup is +32.5 ps at SS, against +44.2 ps in r21, on a port path;
  the closure keeps 25 ps of setup in hand in every repair, which the hold repair can no longer spend,
  and the worst hold at FF is +14.0 ps at `req_valid`; the scan-enable tree is repaired with `scan_en`
  free only after the clock tree, as in the second base (worst SE transition 240 ps in the flow); the CLOCK
  column is moved off the M5 track phase because the quota file's pins failed detailed routing under a
  track, a cause read from the router's markers and confirmed by one pass, not by a study of pin access;
  tree buffers beyond 24 um of every spare cluster are moved towards one after the tree is built, and
  buffers that the repairs add later can lie farther (25.0 um at worst in r23); the IR figure needs the chip's
  pad rows laid out from the derivative's north edge (integration notes, Power grid).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface, design review, integration notes, verification, ECO note |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four macros |
| `model/` | Python reference model and the vector generator, with the release as a setting |
| `tb/` | self-checking testbench, scan shift and reset checks |
| `tests/` | model tests; `tests/cases/` holds the generated vector files, at 10 ways and at 8 (`*_w8.vec`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout flow settings and scripts, pin-order file, feed points |
| `eco/` | the ECO's RTL and bench patches and its make stages |
| `grade/` | the 1.2 GHz grade's RTL patch, make stages and module proofs |
| `metal/` | the tenant guard's RTL and bench patches, its source script and the release 1.2 make stages |
| `lp/` | the second base's gating patch and APB side's patch, source script, make stages, module proofs and kit-rule macro models |
| `w8/` | the 8-way derivative's `WAYS` patch, source script and make stages |
| `scripts/` | project checks and support scripts |
| `signoff/` | sign-off configurations, a file for each version of a configuration, locked limits |
| `tools/` | everything that names the team's tools |
| `runs/` | run table, run records, layout pictures, sign-off figures |
