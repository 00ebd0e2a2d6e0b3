===============================
Release 2.1 of Kaleidoscope-TCF
===============================

Release 2.1 is release 2.0 with the repair of the register-port reset
(specification, section 22), made as a functional ECO on the routed 2.0
database (run 18). The release run was made by ``make signoff`` on a clean
clone of commit 7d54264, with an empty build folder and an empty HOME, for
configuration tcf_compact_eco1 alone and with ``--release``. It built 2.0
and the 2.1 ECO, checked the 2.0 database against its release record and the
2.1 database against ``runs/release_2.1_database.sha256`` (both with their
self-tests), wrote the 2.1 hand-off views and ran the own scripts on 2.1.
The commits after 7d54264 change documents and records only.

1. Runs
=======

The runs of release 2.1, their verdicts and their times are given below.

============================================ ============== ================================= =========
Run                                          Flags          Verdict                           Time
============================================ ============== ================================= =========
tcf_compact_eco1 on run 18, working folder   ``--record``   SIGNOFF PASS, 31 passed; record   93 min
at commit 904e0d6                                           not applicable (it wrote 17
                                                            figures)
``make signoff`` of tcf_compact_eco1 on a     tcf_compact\_  SIGNOFF PASS, 31 passed; record   128 min
clean clone of                               eco1:          19 of 19; report.json: release
commit 7d54264, empty build folder and HOME  ``--release``  true, no check left out; own
                                                            scripts passed; make exits 0
============================================ ============== ================================= =========

The build steps took 37 min (2.0 and the 2.1 ECO to GDS 1,099 s, hand-off
669 s, own scripts 472 s) and the sign-off run 5,417 s. The lock check is
not applicable in a clone without the lock folder beside it. The last lines:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcf_compact_eco1: 31 passed; not applicable: lock, antenna, levels
   signoff: own steps failed: none
   make rc 0

The 2.1 database rebuilt to dc8f0f05...8e97 and the 2.0 database to
00f0d8e0...a1e9. ``.ci/run`` on a clean clone of commit a947b34 rebuilt the
1.0 and 1.1 databases to the sums of their release records as well (26 of 26
steps in 76 min). The whole sign-off runs of tcf, tcf_eco1 and tcf_compact
were not run again for this release.

2. Figures
==========

The figures of the release run equal those of run 18 within the record
check's 2% (specification, section 22.3): setup +23.9 ps at SS in mode func,
hold +8.8 ps at FF, 124.6 mW, IR drop 1.78% and 1.76%, DRC 0 on 90 of 450
windows, LVS passing.
