Release 1.2: first release run, stopped
=======================================

``make release THREADS=8`` ran on a fresh clone of commit 6b8be68 with an empty build folder, from 09:57 UTC, while the record runs of the second base's cluster and ECO (``r25_second_base``, ``r26_eco1_second_base``) ran on another clone of the same layouts. The release target of ``signoff.mk`` builds every layout in one make, runs the slice's sign-off alone on 12 cores, then the cluster's and the ECO's side by side on 6 cores each, then the own checks and the hand-off.

An earlier attempt, on a fresh clone of e4b44f2 with ``RELEASE_RECORD=--record``, stopped at once: the ECO's plan check failed on the second seed's patterns (see ``r25_second_base``), and the sign-off command refuses ``--record`` with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so the figures of a new base are written by runs of their own before a release run.

What ran
--------

::

   release: 6b8be68, 8 threads, 6 cores a sign-off run, flags --release  -j 6, started 2026-12-27 09:57:26 UTC
   release: release-layouts passed
   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: release-cluster started
   release: release-eco started

* The layouts of both levels and the ECO were built from the committed files in about 10 minutes (slice on 8 threads, cluster on 4).
* The slice's run in the release form passed whole, with nothing open and its record check 22 of 22 against the slice's rows written by its record run (commit 6b8be68).

What did not run
----------------

The cluster's and the ECO's release runs started at 10:48 beside the cluster's record run, whose DRC was then at 320 of its 476 windows, and the ECO's record run. Memory reached 48 GB of the machine's 47 and the kernel killed the ECO's record run, the fourth ECO record run of the session to be stopped so. With the ECO's record gone, the release's ECO run could only fail its record check, and the cluster's record run was the next likely victim, so the release was stopped at 10:58, ten minutes into its cluster and ECO runs. The own checks and the hand-off of the release did not run.

Lessons kept in the flow: at most two whole runs of the cluster's size at once on this machine, a record run alone before a release run, and the ECO's plan judged on more patterns than one seed's. The release run is the first step of the next session: ``make release THREADS=8`` on a fresh clone of the commit that carries all three configurations' record rows, alone on the machine, about two and three quarter hours.
