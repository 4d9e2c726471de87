r22: every version with the released derivative
===============================================

``make signoff`` ran on a clean clone of commit c8d6914 (the derivative's release sources 277e9d4 with
its recorded figures) with an empty build folder, without ``--record``, so the record check compared
each version with ``runs/signoff.csv``. The run built the six earlier versions and the 8-way
derivative, the seven hand-off sets, the sign-off command on each version and the project's own checks
on each final netlist. It took 81 minutes 42 seconds on 15 cores, with the machine to itself, and
exited with status 0.

::

    SIGNOFF PASS ct_slice-frozen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_1g2s-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_1g2s-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_1g2lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_w8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own checks, frozen version              4 passed, 0 failed
    own checks, ECO version                 4 passed, 0 failed
    own checks, 1.2 GHz grade               4 passed, 0 failed
    own checks, release 1.2 base            4 passed, 0 failed, spare report passed
    own checks, release 1.2 metal version   4 passed, 0 failed, spare report passed
    own checks, release 1.3 second base     4 passed, 0 failed, spare report and macro clock report passed
    own checks, release 1.4 derivative      4 passed, 0 failed, spare report and macro clock report passed
    hand-off: 10 of 10 views present and non-empty in build/handoff/frozen (and so for eco, 1g2,
              1g2s-base, 1g2s-metal, 1g2lp and w8)

The record check passed, 18 of 18 items, on each version. The lock check is not applicable in a clone
outside the project's own checkout, where the locked limits are not beside it; ``signoff lock``
passed in the project's checkout on the same commit.

Final DEFs, compared byte for byte:

.. list-table::
   :header-rows: 1

   * - Version
     - Compared with
     - Result
   * - frozen, ECO, 1.2 GHz grade, release 1.2 base and metal version, second base
     - r20's final DEFs
     - equal, all six
   * - 8-way derivative
     - the release run's build (r21, pass e)
     - equal

The derivative's feed points, written again from this run's placed layout, equal the committed file.
``runs/signoff.csv`` did not change.

The run is the first with the hand-off view check in every hand-off target, the macro clock report's
enable rule and the settings-driven macro clock schedule; the earlier versions leave the new settings
unset, and their layouts did not move.

Mutant draws, which vary between runs on the same RTL: the frozen version caught 30 of 30 (29 in r20),
the ECO version 30 of 30 as in r20;
the grade and the release 1.2 base 29 of 30 and 20 of 20, as in r20; the release 1.2 metal version and
the second base 29 of 30 and 19 of 20 (20 of 20 in r20), the derivative 30 of 30 and 20 of 20. The
survivors are the two already listed: mutant 2, the one-over initial value of tenant 130, and mutant
107, ``u_quota.clear`` stuck at 0 for tenant 130's over-quota flag, which the control group drew this
time on the metal version and the second base and which the verification notes treat (Over-quota
clear). Every check stayed above its bar.
