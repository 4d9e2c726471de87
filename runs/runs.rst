Runs
====

One row per run that decided something, failed ones too. Setup is at the slow corner and hold at the
fast corner, in the functional mode, from the sign-off command where a run reached it and from the
flow's own estimate (marked) where it did not. Overflow is the share of the die above the global
router's capacity. Cell area is the standard cells' area without macros, fill and taps, and cells are
the placed cells (synthesized cells for r01). ``signoff.csv`` holds the figures of the last recorded
sign-off run, written by ``make signoff SIGNOFF_FLAGS=--record``. Runs r08 to r10 are of the 1.2 GHz
grade alone; where a row gives the flow's figure, it says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (share of die)
     - DRC markers
     - Standard-cell area (um2)
     - Cells
     - Record
   * - r01
     - 7c23937
     - synthesis
     - met (synthesis estimate)
     - 0
     - -
     - -
     - -
     - 3,053
     - 28,640
     - ``r01_first_synthesis.rst``
   * - r02
     - 3c00b5b
     - GDS, full sign-off (mutants and record failed)
     - +71.0
     - 0
     - +5.7
     - 0.4%
     - 0
     - 5,142
     - 33,558
     - ``r02_first_full_pass.rst``
   * - r03
     - bca3979
     - placement at 6, 8 and 10 ways
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_floorplan_ways.rst``
   * - r04
     - 8a7be61
     - GDS, SIGNOFF PASS
     - +71.0
     - 0
     - +5.7
     - 0.4%
     - 0
     - 5,142
     - 33,558
     - ``r04_signoff_pass.rst``
   * - r05a
     - 78dd834 (trial)
     - clock tree, macro pins on own buffers anywhere in the tree
     - +63.0 (estimate)
     - 0
     - -2.6 (estimate)
     - -
     - -
     - -
     - 30,143
     - ``r05_clock_structure.rst``
   * - r05b
     - 78dd834 (trial)
     - clock tree, macro pins moved up their branch
     - +43.1 (estimate)
     - 0
     - +6.7 (estimate)
     - -
     - -
     - -
     - 30,133
     - ``r05_clock_structure.rst``
   * - r05c
     - 78dd834 (trial)
     - clock tree, macro latency built as skew (failed)
     - +63.3 (estimate)
     - 0
     - +9.0 (estimate)
     - -
     - -
     - -
     - 30,138
     - ``r05_clock_structure.rst``
   * - r05d
     - 78dd834 (trial)
     - clock tree, macro branch from the channel mouths (failed)
     - +3.2 (estimate)
     - 0
     - +10.1 (estimate)
     - -
     - -
     - -
     - 33,734
     - ``r05_clock_structure.rst``
   * - r05e
     - 78dd834 (trial)
     - clock tree, trunk repeaters every 50 um (failed)
     - +21.8 (estimate)
     - 0
     - +9.0 (estimate)
     - -
     - -
     - -
     - 30,443
     - ``r05_clock_structure.rst``
   * - r05f
     - 78dd834 (trial)
     - clock tree, macro pins straight on early nets (failed)
     - +5.9 (estimate)
     - 0
     - +8.9 (estimate)
     - -
     - -
     - -
     - 33,140
     - ``r05_clock_structure.rst``
   * - r05g
     - 78dd834 (trial)
     - clock tree, own buffer per macro pin from a near early net
     - +56.0 (estimate)
     - 0
     - +10.1 (estimate)
     - -
     - -
     - -
     - 29,486
     - ``r05_clock_structure.rst``
   * - r05h
     - 78dd834 (trial)
     - clock tree, macro trunk per 20 um of x (failed)
     - +15.2 (estimate)
     - 0
     - -6.4 (estimate)
     - -
     - -
     - -
     - 30,372
     - ``r05_clock_structure.rst``
   * - r05i
     - 78dd834 (trial)
     - clock tree, macro trunk per pin channel (failed)
     - +13.6 (estimate)
     - 0
     - +10.1 (estimate)
     - -
     - -
     - -
     - 30,073
     - ``r05_clock_structure.rst``
   * - r05
     - 78dd834
     - GDS, full sign-off with r05g (record failed, as the figures moved)
     - +80.5
     - 0
     - +7.6
     - 0.5%
     - 0
     - 4,844
     - 30,321
     - ``r05_clock_structure.rst``
   * - r06
     - b12ac16
     - ECO to GDS, full sign-off of the ECO version (record failed, no row yet)
     - +39.4
     - 0
     - +7.6
     - -
     - 0
     - 4,870
     - 30,611
     - ``r06_eco.rst``
   * - r07
     - 3b4ff6d, repeated at aaa8fd8
     - both versions from a clean checkout, SIGNOFF PASS on each, then release bars passed on each
     - +80.5 frozen, +39.4 ECO
     - 0
     - +7.6 both
     - 0.5%
     - 0
     - 4,844 frozen, 4,870 ECO
     - 30,321 frozen, 30,611 ECO
     - ``r07_release.rst``
   * - r08
     - 72c8e53, the ECO RTL without the grade patch (trial)
     - GDS, timing group only: the ECO version's RTL at 833 ps
     - -22.6 (flow -31.9)
     - -206.2 (flow)
     - -5.5
     - -
     - -
     - -
     - 32,230
     - ``r08_grade_first_run.rst``
   * - r09
     - 35f29ef (trial)
     - GDS, timing, power and IR groups: the grade's timing changes
     - +33.9
     - 0
     - +6.3
     - -
     - -
     - -
     - 32,373
     - ``r09_grade_timing_changes.rst``
   * - r10
     - 35f29ef with a trial hook (failed)
     - GDS: capture registers held in their pin channels
     - -10.4 (estimate)
     - -20.5 (estimate)
     - -8.7 (estimate)
     - 1.0%
     - 0
     - -
     - 35,414
     - ``r10_capture_channels.rst``
   * - r11
     - dbbf29b
     - three versions from a clean checkout: SIGNOFF PASS frozen and ECO, SIGNOFF OPEN grade (reset run)
     - +80.5 frozen, +39.4 ECO, +31.4 grade
     - 0
     - +7.6 frozen and ECO, +2.0 grade
     - 0.5% frozen, 0.4% grade
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade
     - 30,321 frozen, 30,611 ECO, 32,068 grade
     - ``r11_grade_signoff.rst``
   * - r12
     - a612d89
     - r11 repeated from a clean checkout, record check passed on all three versions
     - +80.5 frozen, +39.4 ECO, +31.4 grade
     - 0
     - +7.6 frozen and ECO, +2.0 grade
     - 0.5% frozen, 0.4% grade
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade
     - 30,321 frozen, 30,611 ECO, 32,068 grade
     - ``r11_grade_signoff.rst``
   * - r13
     - 3c22fc9
     - three versions from a clean checkout with the locked bench's longer reset watchdog: SIGNOFF PASS on all three, release bars passed on all three
     - +80.5 frozen, +39.4 ECO, +31.4 grade
     - 0
     - +7.6 frozen and ECO, +2.0 grade
     - 0.5% frozen, 0.4% grade
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade
     - 30,321 frozen, 30,611 ECO, 32,068 grade
     - ``r13_release_1_1.rst``
   * - r14
     - 25f5152
     - release 1.2 trials: six spare plans laid out to GDS and the tenant guard routed on them (flow timing)
     - +15.6 base h, +4.6 metal h (flow); -452.2 to -35.9 in the earlier trials
     - 0 on h
     - +11.1 base h, +11.2 metal h (flow)
     - -
     - 0
     - -
     - 35,934 logic and 910 spares on h
     - ``r14_spare_plan.rst``
   * - r15
     - 2db5e11
     - five versions from a clean checkout: SIGNOFF PASS on all five, release bars on both release 1.2 versions
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal
     - -
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade, 5,426 base and metal (spares included)
     - 30,321 frozen, 30,611 ECO, 32,068 grade, 36,909 base and metal
     - ``r15_release_1_2.rst``
   * - r16
     - 25e483e to 7aaf190
     - second base trials a to d, each to GDS and the sign-off command: gate placement, spare reach, request-input hold, slew margin
     - +20.8 a, +22.7 b, +22.5 c, +33.6 d
     - 0
     - +10.0 a, +5.4 b, +9.8 c, +8.8 d
     - -
     - 0
     - 5,413 a to 5,481 d
     - -
     - ``r16_second_base.rst``
   * - r17
     - af60a49
     - six versions from a clean checkout: SIGNOFF PASS on all six, release bars on the second base
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal, +33.6 second base
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal, +8.8 second base
     - -
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade, 5,426 base and metal, 5,481 second base (spares included)
     - 30,321 frozen, 30,611 ECO, 32,068 grade, 36,909 base and metal, 37,869 second base
     - ``r17_release_1_3.rst``
   * - r18
     - f5c3c22
     - six versions from a clean checkout with the new bench: SIGNOFF PASS on all six, final DEFs as r17
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal, +33.6 second base
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal, +8.8 second base
     - -
     - 0
     - 4,844 frozen, 4,870 ECO, 5,008 grade, 5,426 base and metal, 5,481 second base (spares included)
     - 30,321 frozen, 30,611 ECO, 32,068 grade, 36,909 base and metal, 37,869 second base
     - ``r18_bench_way_count.rst``
   * - r19
     - 68aa30d to 3c062f0
     - 8-way derivative, passes a to c: a on the plan's outline stops in detailed routing at the quota file's pins; b routes clean; c on the outline computed from b, to GDS and the sign-off command: SIGNOFF PASS
     - +3.1 a (flow, placed), +17.7 b (flow, final), +11.9 c
     - 0
     - +13.3 b (flow, final), +13.6 c
     - no gcell edge short of tracks in a, b or c
     - 319 router violations a, 0 b, 0 c
     - 4,752 c (spares included)
     - 32,288 c
     - ``r19_derivative_first_pass.rst``
   * - r20
     - b5c935b
     - seven versions from a clean checkout: SIGNOFF PASS on all seven, final DEFs as r18 and r19
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal, +33.6 second base, +11.9 derivative
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal, +8.8 second base, +13.6 derivative
     - -
     - 0
     - as r18 and r19
     - as r18 and r19
     - ``r20_seven_versions.rst``
   * - r21
     - 277e9d4, records c8d6914
     - derivative closure: trials a to c on copies of the build, passes c to e in it (c and d failed the spare report, d also the macro clock report), pass e to GDS and the sign-off command with ``--record`` and ``--release``: SIGNOFF PASS
     - +37.8 a, +17.4 b, +36.7 c, +27.1 d (flow, final); +43.1 c (sign-off, partial); +44.2 e
     - 0
     - +9.6 a, +11.7 b, +13.0 c, +14.2 d (flow, final); +10.4 c (sign-off, partial); +14.1 e
     - no gcell edge short of tracks (e: 516 tracks over the adjusted capacity on 514 edges)
     - 0 e
     - 4,687 e (spares included)
     - 31,824 e
     - ``r21_derivative_closure.rst``
   * - r22
     - c8d6914
     - seven versions from a clean checkout: SIGNOFF PASS on all seven, final DEFs as r20 and the derivative's as r21's release run
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal, +33.6 second base, +44.2 derivative
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal, +8.8 second base, +14.1 derivative
     - -
     - 0
     - as r18 and r21
     - as r18 and r21
     - ``r22_seven_versions.rst``
   * - r23
     - 81b89a6, records 308b3f3
     - the APB side's repair: second base and derivative laid out afresh (pass a: the second base failed sign-off's electrical check on 23 scan enable pins, 338 ps against 320 ps; pass b: the scan-enable tree repaired with ``scan_en`` free), both to GDS and the sign-off command with ``--record`` and ``--release``: SIGNOFF PASS; the frozen version with the pending rows: SIGNOFF OPEN
     - +31.4 second base, +32.5 derivative; +80.5 frozen
     - 0
     - +11.2 second base, +14.0 derivative; +7.6 frozen
     - -
     - 0
     - 5,491 second base, 4,702 derivative (spares included)
     - 37,399 second base, 31,824 derivative
     - ``r23_apb_reset_repair.rst``
   * - r24
     - 308b3f3
     - seven versions from a clean checkout: SIGNOFF PASS on the second base and the derivative, SIGNOFF OPEN on releases 1.0 to 1.2 (the reset run and the checks that need it, as ``tb/pending`` lists), record check 18 of 18 on all seven, final DEFs as r23's builds
     - +80.5 frozen, +39.4 ECO, +31.4 grade, +19.1 base and metal, +31.4 second base, +32.5 derivative
     - 0
     - +7.6 frozen and ECO, +2.0 grade, +8.7 base, +8.4 metal, +11.2 second base, +14.0 derivative
     - -
     - 0
     - as r18 and r23
     - as r18 and r23
     - ``r24_seven_versions.rst``
