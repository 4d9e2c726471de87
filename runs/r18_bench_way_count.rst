r18: every version again with the bench's way count and the over-quota clear pass
==================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit f5c3c22 with an empty build
folder. That commit holds the bench that takes its way count from ``BENCH_WAYS``, the 8-way vector
files, and the quota run's new pass over every tenant's over-quota clear. No RTL, constraint or layout
file changed since r17. The run took 73 minutes 3 seconds on 15 cores and exited with status 0.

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

The final DEFs of all six versions are byte for byte those of r17, and the record left
``runs/signoff.csv`` as it was, since no recorded figure moved.

Function figures
----------------

.. list-table::
   :header-rows: 1

   * - Version
     - Bench runs, gate simulation
     - Lines, branches
     - Mutants (all, control), r17
     - Mutants (all, control), r18
     - Bench simulation (s)
   * - frozen
     - 12 of 12, 24 of 24
     - 637 of 643, 266 of 270
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 2.3
   * - ECO
     - 12 of 12, 24 of 24
     - 640 of 646, 269 of 273
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 3.1
   * - grade and release 1.2 base
     - 12 of 12, 24 of 24
     - 647 of 653, 277 of 281
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 4.3 and 3.7
   * - release 1.2 metal and second base
     - 12 of 12, 24 of 24
     - 649 of 655, 279 of 283
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 3.1 and 3.7

Coverage did not move, and the lines and branches left uncovered are those of r17. The bench figures are unchanged: 2000 cycles per 1000 operations, a hit latency of 6 and a
fairness deviation of 12 points on every version. The bench simulation times stay far inside the
40-second budget; they vary by about a second between runs with the load of the machine.

Every figure of the six reports other than run times equals r17's, except the frozen version's mutant
count, from 29 to 30 of 30. Mutant 2, the
initial value of tenant 130's one-over bit, survived in r17; in this run the sign-off command set it
aside by its rule for changes that no output uses, and drew mutant 33, which the phase run caught. The
RTL is the one that r17 judged, so this is the draw's own variation between runs, as r17 saw for mutant
107; it is not a result of the new bench. The argument in the verification notes for that survivor
stands. The other versions keep their survivor (the same one-over initial value) and their set-aside
mutants, among them mutant 107 (``u_quota.clear`` stuck at 0 for tenant 130), set aside as in r17.

Checks beside the run
---------------------

These ran before the release run on the same sources and are in CI (26 checks in 7 minutes 27 seconds
on a clean clone of 38bef1f):

- ``make bench-w8``: the second base's twelve runs at 8 ways pass; 2000 cycles per 1000 operations,
  hit latency 6, fairness deviation 3.
- ``make lp-clear-proofs``: the clear stuck at 0 proved confined to its recompute cycle for tenants 130,
  71 and 255 (k-induction, depth 6, about 19 s each); the lost clear of tenant 130 fails at step 3, as
  expected.
- ``make lp-clear-faults``: the clear stuck at 0 passes the quota run for all three tenants; the lost
  clear fails it for all three. The same script on the bench of af60a49 passes the lost clear of tenant
  130, which is the case that the new pass adds.

Not run here: ``signoff run --release`` on any version, since no layout or recorded figure changed;
release bars stand from r07, r13, r15 and r17.
