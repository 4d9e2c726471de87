r16: second base trials
=======================

Release 1.3 lays the 1.2 GHz part out afresh with the tenant guard in RTL and a clock gate on each of the
23 macro clock pins. Four layouts of the same RTL were judged before the release run, each in the
development build (``make lp-gds``, then the sign-off command on ``signoff/ct_slice_1g2lp.toml``). Setup
is at SS and hold at FF from the sign-off command; the macro clock figures are from
``make lp-macro-clocks`` (the flow's parasitics, SS).

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Setup, hold (ps)
     - Power (mW)
     - Macro lead (ps), worst enable slack (ps)
     - Farthest cell from a spare cluster
   * - a
     - 25e483e
     - macro gates at their pins, scheduled by their clock input; the release 1.2 spare plan (bins
       served at 27 um)
     - +20.8, +10.0
     - 160.52
     - -19.5 to +55.4, +88.5
     - 27.9 um, a clock leaf buffer (spare report fails above 27.5)
   * - b
     - 470c066
     - bins served at 26 um
     - +22.7, +5.4 at ``req_opcode[4]``
     - 160.82
     - -20.4 to +52.9, +80.5
     - 25.8 um
   * - c
     - 6b631e8
     - request inputs' hold repaired 10 ps beyond the margin
     - +22.5, +9.8; three scan enable pins at 327 ps of slew against 320 ps (electrical fails)
     - 160.95
     - -22.2 to +52.7, +82.7
     - 25.8 um
   * - d
     - 7aaf190
     - slews repaired 10% below their limits
     - +33.6, +8.8
     - 160.72
     - -15.1 to +57.6, +115.4
     - 26.1 um, a clock buffer

Trial d is the layout that the release run r17 rebuilt from a clean checkout. A release run of trial c
was stopped once its own sign-off run showed the slew misses.

Macro clocks
------------

The tree builder put a BUFx12 on the output of every macro gate, next to the gate, so each pin is
driven by gate and buffer within 3.1 and 3.2 um of it (trial d, measured on the final database); the
two take 58 to 64 ps at SS from the gate's clock input to the pin. The
clock-pin slew is 27 to 29 ps against the 60 ps limit. Driven by the gate alone, the pin had about 300
ps of slew on the placed layout. The 256x64 macros, the status macro and
the quota file reach 13 to 58 ps of lead. The 256x128 macros, whose clock pins sit at the north edge of
the field, farthest from the root, reach -15 to +24 ps in d (in a to c the outer ways lagged most),
because no net of the tree within 80 um of their gates arrives early enough. The grade reached -9 to
+35 ps with its own scheme, and the base of release 1.2 -12 to +49 ps. Sign-off setup met with +22.5 ps
in c, on a 256x64 read into the AGE key registers, and with +33.6 ps in d.

Every enable met at its gate with 80 ps or more to spare, so none moved into a register of its own.

Power
-----

Gating took the workload's power from 209.2 mW (metal version, r15) to 160.5 mW in trial a, all of it
from the macros' clock pins, which now take an edge only in the share of cycles in which their enable
is high (``scripts/macro_power.py`` on the two runs).

.. list-table::
   :header-rows: 1

   * - Macro class
     - Enabled share
     - Clock-pin power before, after (mW)
   * - 256x128, ten
     - 0.360
     - 32.36, 11.73
   * - 256x64, ten
     - 0.361
     - 32.36, 11.76
   * - 256x32 status
     - 0.631
     - 3.24, 2.05
   * - 128x64 quota file, read and write
     - 0.097, 0.067
     - 6.46, 0.53

Other findings
--------------

- The first tree run stopped in the macro clock report: the register mean took in the ``pclk`` flops,
  which have no ``clk`` arrival. The report now leaves them out, as the schedule does.
- Trial a's sign-off run lost its DRC and LVS checks because a make call rebuilt the layout during the
  run (a changed make include is a prerequisite of the sources); the rebuilt DEF was byte for byte the
  same, and LVS passed on it in a run of its own. Trial b passed every check but the record.
- The mutant draw in a and b left two survivors, as in the release 1.2 metal version's release run
  (r15): tenant 130's one-over initial value (all) and ``u_quota.clear`` stuck at 0 for tenant 130's
  over-quota flag (control), 29 of 30 and 19 of 20.
