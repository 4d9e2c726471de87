r17: release 1.3, the 1.2 GHz part's second base
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit af60a49 with an empty build
folder. The run built the frozen version to GDS, the ECO on it, the grade, the release 1.2 base and its
metal change, and the second base from its own copy of the sources, then the six hand-off sets, the
sign-off command on each version and the project's own checks on each final netlist. It took
78 minutes 28 seconds on 15 cores, with CI beside it for 7 minutes, and exited with status 0.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2s-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2s-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_slice_1g2lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks, frozen version                4 passed, 0 failed
    own checks, ECO version                   4 passed, 0 failed
    own checks, 1.2 GHz grade                 4 passed, 0 failed
    own checks, release 1.2 base              4 passed, 0 failed, spare report passed
    own checks, release 1.2 metal version     4 passed, 0 failed, spare report passed
    own checks, release 1.3 second base       4 passed, 0 failed, spare report and macro clock report passed

The scan shift check on the second base shifted all eight chains (5,902 flops, the 132 spare flops
among them) and compared every flop. The run added the rows of the second base to ``runs/signoff.csv`` and left the rows of the five
earlier versions as they were.

Release bars
------------

``signoff run --release`` then ran on the same build for the second base, with the record check
against the figures just written. It took 8 minutes 53 seconds.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ct_slice_1g2lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of 7a2aa27 with an empty HOME, beside this run) passed its 23 checks
in 7 minutes 13 seconds, with the checks in lanes side by side. The second base's function group,
placement, floorplan check, equivalence, early check, module proofs and the bench under the kit's read
rule are among them.

Releases 1.0 to 1.2 unchanged
-----------------------------

The final DEFs of the frozen version, the ECO version, the grade, the release 1.2 base and its metal
version are byte for byte those of r15, and their rows of ``runs/signoff.csv`` did not change.

Second base
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless marked)
     - Second base
     - Release 1.2 metal version (r15)
   * - setup at SS, functional mode
     - +33.6 ps (a 256x64 read into a way's AGE key registers)
     - +19.1 ps
   * - hold at FF
     - +8.8 ps (``scan_in[0]`` into ``u_request_in.in_key[5]``); the request inputs therefore at least
       +8.8 ps against the release 1.2 base's +8.7 ps
     - +8.4 ps
   * - scan shift setup at SS
     - +644.2 ps
     - +655.6 ps
   * - cells, synthesized and placed
     - 25,879 and 37,869 (924 spares and 66 tie cells among them)
     - 25,663 and 36,909
   * - utilization (spare report)
     - 54.8%, 54.5% without the spares
     - 54.7%, 54.4% without the spares
   * - spares (spare report)
     - 924 in 66 clusters, 2.51% of the 36,879 other placed logic cells; farthest logic cell 26.1 um
       (a clock buffer)
     - 910 in 65 clusters (the base's)
   * - frozen check against the release 1.2 base's final DEF
     - outline, pins and pin order unchanged
     - -
   * - macro places (own floorplan check)
     - 22 of 22 as in the grade's final DEF
     - as the grade's
   * - IR drop, power
     - 1.27% (8.9 mV), 160.7 mW
     - 2.17% (15.2 mV), 209.2 mW
   * - coverage, mutants
     - 99.1% (649 of 655) and 98.6% (279 of 283); 29 of 30 and 20 of 20
     - 99.1% (649 of 655) and 98.6% (279 of 283); 29 of 30 and 20 of 20
   * - bench, gate simulation, DRC, LVS
     - 16 of 16, 24 of 24, 0, clean
     - 16 of 16, 24 of 24, 0, clean
   * - SLVT share (own check)
     - 13.1% of logic cells
     - 8.1% of logic cells

Macro clocks
------------

``make lp-macro-clocks`` on the final layout (the flow's parasitics, SS); lead is the register mean less
the pin's arrival.

::

    macro clock pin                            pin driver              arrival    lead   slew  enable
    g_way[0].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        238.4    46.9   27.8   195.1
    g_way[0].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        272.6    12.7   27.5   220.1
    g_way[1].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        234.7    50.6   27.7   132.8
    g_way[1].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        300.4   -15.1   27.2   213.2
    g_way[2].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        235.8    49.5   27.7   269.7
    g_way[2].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        261.2    24.1   27.6   187.8
    g_way[3].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        236.6    48.8   28.2   234.7
    g_way[3].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        262.6    22.7   27.5   214.1
    g_way[4].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        227.7    57.6   28.5   242.7
    g_way[4].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        298.7   -13.4   27.8   253.7
    g_way[5].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        231.0    54.3   28.1   235.3
    g_way[5].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        297.6   -12.3   27.5   252.8
    g_way[6].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        230.2    55.1   28.6   162.5
    g_way[6].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        296.4   -11.1   27.8   189.0
    g_way[7].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        232.2    53.1   28.1   162.1
    g_way[7].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        294.3    -9.0   27.6   188.3
    g_way[8].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        244.5    40.8   27.7   180.1
    g_way[8].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        297.9   -12.6   27.7   186.3
    g_way[9].u_way.u_info_ram.u_macro/clk      BUFx12_ASAP7_75t_L        246.4    38.9   27.3   133.2
    g_way[9].u_way.u_key_ram.u_macro/clk       BUFx12_ASAP7_75t_L        282.6     2.7   27.2   177.8
    u_bucket_state.u_status_ram.u_macro/clk    BUFx12_ASAP7_75t_L        236.6    48.7   27.5   136.1
    u_quota.u_quota_ram.u_macro/rclk           BUFx12_ASAP7_75t_L        272.4    12.9   27.6   130.8
    u_quota.u_quota_ram.u_macro/wclk           BUFx12_ASAP7_75t_L        272.2    13.1   27.2   115.4
    macro clock pins: 23, each behind its own gate; register mean 285.3 ps; lead -15.1 to 57.6 ps; worst pin slew 28.6 ps; worst enable slack at the gates 115.4 ps

Every macro clock pin is driven by the tree builder's BUFx12 on its own gate's output. Gate and buffer
stand within 3.1 and 3.2 um of the pin and take 58 to 64 ps from the gate's clock input to the pin. The
pin slew is 27 to 29 ps against the 60 ps limit. The 256x64 macros, the status macro and the quota file
reach 13 to 58 ps of lead; the 256x128 macros, whose clock pins sit at the field's north edge, reach -15
to +24 ps. Every enable meets at its gate with at least 115 ps at SS, so none was moved into a register
of its own.

Power
-----

``scripts/macro_power.py`` on the metal version's power run of r15 and the second base's of this run.
The macro class holds the fixed macro power for IR drop (119.4 mW); internal, switching and leakage
leave it out.

::

    macro class            pin   macros   enabled  edges      mW   enabled  edges      mW
    fakeram_256x128        clk       10     0.360  1.000   32.36     0.360  0.360   11.73
    fakeram_256x64         clk       10     0.361  1.000   32.36     0.361  0.361   11.76
    fakeram7_256x32        clk        1     0.631  1.000    3.24     0.631  0.631    2.05
    fakeregfile_128x64     rclk       1     0.097  1.000    6.46     0.097  0.097    0.53
    fakeregfile_128x64     wclk       1     0.067  1.000             0.067  0.067
    
    figure                    ct_slice_1g2s-metal        ct_slice_1g2lp  difference
    power_mw                               209.24                160.72      -48.53
    macro_power_mw                         197.51                149.17      -48.34
    internal_power_mw                       80.53                 31.99      -48.53
    switching_power_mw                       6.40                  6.38       -0.01
    leakage_power_mw                         2.92                  2.94        0.02
    clock_power_mw                           3.09                  2.64       -0.45
    sequential_power_mw                      3.22                  3.26        0.04
    combinational_power_mw                   5.42                  5.64        0.23

The gates took 48.5 mW, all from the macros' clock pins, which now take an edge in exactly the share
of cycles in which their enable is high: 36% for the way macros, 63% for the status macro and 10% and
7% for the quota file's read and write ports. The plan expected 172 to 177 mW from a way share of 50 to
55%; the workload run spends fewer of its cycles on reads (implementation plan, Second base at 1.2 GHz,
Power budget). The trials' other steps moved little: the tighter spare reach, the request inputs' hold
repair (190 more hold buffers) and the slew margin together changed the power by +0.2 mW (r16). The
logic beside the macros is about 11.5 mW (clock 2.6, sequential 3.3, combinational 5.6), so register
gating, Vt or leakage work could save a few milliwatts at most against a goal already met by 24 mW, and
none was done.

What was not run
----------------

Gate-level simulation with delays, scan capture and metastability are not simulated, as for the earlier
versions. The quota unit's two outputs that differ under the kit's read rule are covered at the ports by
the bench under that rule, not by a proof.

The layout picture ``r17_second_base.png`` shows the second base with its spare clusters and macro clock
gates marked.
