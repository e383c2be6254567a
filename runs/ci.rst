CI times
========

``.ci/run`` installs its packages and calls ``make ci``, which ends with a
line ``ci: N passed, N failed``. Its steps run side by side in lanes of
about eight cores in all. Run one at a time on three threads each, the steps
of release 1.0 took 43.6 minutes. Each run below passed, with an empty HOME
in a fresh clone.

===========  =====================================================  ==========  =========
Commit       Content                                                Steps       Time
===========  =====================================================  ==========  =========
7a46894      release 1.0, run beside the two release sign-off runs  10 passed   944 s
1e4babe      the flow of release 1.1                                10 passed   460 s
451d101      the ECO cells and the scan walk fault case             10 passed   451 s
9e2893a      release 1.1's records                                  10 passed   440 s
ac2a15f      the new clock steps, beside a top rebuild on 14        10 passed   811 s
             threads
7619a7b      the release 1.2 candidate and its records              10 passed   500 s
123e29b      release 1.2's records                                  10 passed   634 s
d2471bc      the counters ECO's copy, bench and CI steps            13 passed   655 s
77eb89b      the counters ECO in three sessions, its records        13 passed   674 s
740c3cc      interface figures and the ECO's reordered decode,      13 passed   695 s
             beside a rebuild of release 1.2 on 14 threads
64e3579      release 1.3's records                                  13 passed   703 s
===========  =====================================================  ==========  =========

From release 1.3 CI also makes the patched copy of the counters ECO, runs
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of its sign-off
configuration, and synthesizes the copy (13 steps).
