r20: every version with the derivative
======================================

``make signoff`` ran on a clean clone of commit b5c935b with an empty build folder, without
``--record``, so the record check compared each version with ``runs/signoff.csv``. The run built the
six earlier versions and the 8-way derivative, the seven hand-off sets, the sign-off command on each
version and the project's own checks on each final netlist. It took 83 minutes 48 seconds on 15 cores,
with CI beside it for 10 minutes, and exited with status 0.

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

The lock check is not applicable in a clone outside the project's own checkout, where the locked
limits are not beside it; ``signoff lock`` passed in the project's checkout on the same commit.

The run is the first with the spare script that counts the ways, the west pin pitch as a setting, the
CLOCK column's move off the M5 tracks and the floorplan check's west pin rule. The final DEFs of the
six earlier versions are byte for byte those of r18, and the derivative's is byte for byte that of
r19's pass c. The derivative's feed points, written again from this run's placed layout, equal the
committed file. Every figure of the record check lay within its bound, and ``runs/signoff.csv`` did not
change. The frozen version's mutant check caught 29 of 30, as in r17: the draw varies between runs on
the same RTL, and its survivor is the one-over initial value that the verification notes argue.
