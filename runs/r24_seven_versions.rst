r24: every version with the repaired second base and derivative
===============================================================

``make signoff`` ran on a clean clone of commit 308b3f3 (the sources 81b89a6 of releases 1.3 and 1.4
with their recorded figures) with an empty build folder, without ``--record``, so the record check
compared each version with ``runs/signoff.csv``. The run built the seven versions, the seven hand-off
sets, the sign-off command on each version and the project's own checks on each final netlist. It took
106 minutes 51 seconds on 15 cores and exited with status 0. The machine was not its own: the second
base's ``--release`` run of r23 ran beside its first 11 minutes, and two CI runs (on 3d85a1c and
6b4f8e3) beside later parts.

::

    SIGNOFF OPEN ct_slice-frozen (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ct_slice-eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ct_slice_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ct_slice_1g2s-base (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ct_slice_1g2s-metal (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_1g2lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ct_slice_w8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own checks, each of the seven           4 passed, 0 failed
    spare report (release 1.2 base and metal version, second base, derivative)   passed
    macro clock report (second base, derivative)                                 passed
    hand-off: 10 of 10 views present and non-empty in build/handoff/frozen (and so for eco, 1g2,
              1g2s-base, 1g2s-metal, 1g2lp and w8)

Releases 1.0 to 1.2 are open only on the rows of ``tb/pending``: the reset run on their RTL and on both
netlists, and the coverage and mutant checks, which need every run to pass. Every other check passed on
them. The record check passed, 18 of 18 items, on each of the seven versions, and every recorded figure
of each equals this run's to the digits that ``runs/signoff.csv`` holds. The lock check is not
applicable in a clone outside the project's own checkout; ``signoff lock`` passed in the project's
checkout.

Final DEFs, compared byte for byte with the builds of run r23 in the project's checkout: equal for all
seven versions, the second base and the derivative included (their release runs' layouts). The DEFs of
releases 1.0 to 1.2 from r22 were not kept on this machine, so they were compared through their figures
only.

Mutant draws on the two versions that can run them: the second base caught 30 of 30 and 20 of 20, the
derivative 29 of 30 (mutant 2, tenant 130's one-over initial value, already listed) and 20 of 20, as
in r23.
