=======================
Releases and their runs
=======================

A release is one commit, signed off by the sign-off command with the release
bars in a new clone with an empty build folder. Only SIGNOFF PASS signs a
release off.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 30 16

   * - release
     - commit
     - part and configuration
     - run that signs it off
     - result
   * - 1.2
     - 537583b
     - ``clk`` at 889 ps, the ECO layout of the fabric reset
       (``signoff/mangart_dsc_eco.toml``) on the layout of release 1.1
       (``signoff/mangart_dsc.toml``)
     - release run of 537583b (run record Release 1.2), signed off again on
       commit c2aa0c3 (same record, section Signed off again on the grade's
       commit)
     - SIGNOFF PASS on both configurations, twice
   * - 2.0
     - 83782f2
     - the 1.25 GHz grade, ``clk`` at 800 ps
       (``signoff/mangart_dsc_1250.toml``)
     - release run of 83782f2 (run record 1.25 GHz grade: sign-off runs)
     - SIGNOFF PASS
   * - 2.1
     - R21-PENDING
     - the grade with the ECO of the COMMIT handshake at a core reset
       (``eco_1250/``)
     - R21-PENDING
     - not signed off

Release 2.0
===========

Release 2.0, the grade, is commit 83782f2. In a new clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12`` gave "SIGNOFF PASS mangart_dsc_1250: 30 passed; not
applicable: frozen, antenna, rebuilt, levels", with faults (13 of 13) and
record (31 of 31) judged. Every own check and every check of the views
passed, and make exited with 0 after 5,063 s.

The earlier release run of commit 9cbe688, in a new clone with the same
command and on the same layout, gave the same SIGNOFF PASS with faults and
record judged, and every own check passed. Two of the views' bad-input checks
expected release 1.2's figures and failed, however, so make exited with an
error. Commit 83782f2 corrected them (run record 1.25 GHz grade: sign-off
runs).

Commits after 83782f2 leave the RTL, the bench, the constraints, the flow and
the ECO as they are. They add run records and documents, the pointer proof
among the own checks (commit 9e2f11e, review finding 38) and CI's four lanes
(commit 32ffdcd). The release run of 83782f2 did not include the pointer
proof, which passes on its own in CI.

Release 1.2
===========

Release 1.2 is commit 537583b, and its RTL, sign-off bench, constraints and
ECO are unchanged since. Make still rebuilds both of its layouts. On commit
83782f2, ``make eco-layout`` in an empty build folder rebuilt the layout of
release 1.1 and the ECO layout byte for byte (DEF md5 afaf0720 and 0ddaa481,
as in the release run of 537583b). Its two configurations were signed off
again on commit c2aa0c3, which adds only the grade's release record to
83782f2, by ``make signoff-release-1.2 SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_THREADS=12`` in a new clone (run record Release 1.2, section Signed
off again on the grade's commit).

The two runs that the release of both parts names are therefore that of
83782f2 for the grade and that of c2aa0c3 for release 1.2.

The ECO layout of release 1.2, with the 62 cells that its ECO added marked, is
shown in ``doc/images/eco_routed.png`` and ``doc/images/eco_detail.png``.

Release 2.1
===========

Release 2.1 is the grade with a functional ECO of its register slave, which
refuses a COMMIT while the core is in reset or settling, to fix review finding
36 (integration notes, section COMMIT at a core reset in release 2.1). It has
not been signed off, and no figure of it has been measured. Its commit, its
release run and its figures are R21-PENDING.

CI
==

On commit 32ffdcd, ``.ci/run`` passed in 939 s in a clean clone with an empty
HOME, while the ECO views of a release run used one or two threads of the
machine. The lanes took:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - lane
     - threads
     - time (s)
   * - the grade's function checks
     - 11
     - 938, of which 829 in the bench
   * - synthesis, placement, the checks of the placed layout, the pointer
       proof
     - 4
     - 467
   * - bench of release 1.1's layout
     - 2
     - 710
   * - bench of the ECO (release 1.2)
     - 2
     - 827

CI was not timed on an idle machine.
