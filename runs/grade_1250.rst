=============================
1.25 GHz grade: sign-off runs
=============================

The grade is release 1.2's RTL with ``clk`` at 800 ps, signed off by
``signoff/mangart_dsc_1250.toml`` with the locked limits
``signoff/mangart_dsc_1250.limits.toml`` and the locked bench at
``+period_ns=0.800`` (run record 1.25 GHz grade: release 1.2's paths at 800
ps). Its layout is built by ``make g1250-layout`` in ``build/g1250``.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
     - what it decided
   * - first whole run, 87 min
     - commit af60a0e, pins from the pin placer
     - every check passed but faults (4 of 13) and record (no rows yet)
     - the faults named the bench items with a space where the run writes a
       comma, and two own-check faults met a make file that named a script
       not yet committed; the abstract of this layout failed the comparison
       with release 1.2's on 256 pins, so the pins were taken from release
       1.2 (commit 51f735a)
   * - second whole run, stopped in faults
     - commit 51f735a, release 1.2's pins
     - ir failed: "drop/VDD: 3.0176 % (at most 3), 21.1 mV at
       u_map_lane0.range_line[9][3]$_DFF_P_ (170.937, 88.83)"
     - the last row under the notch is fed only from the west, so it holds
       no logic (commit 40e6312)
   * - ``--only power,ir``
     - commit 40e6312
     - pass, VDD 1.28% (9.0 mV), VSS 1.23%
     - the fix holds
   * - ``--record``, eight groups
     - commit 40e6312
     - 8 passed, 29 figures written
     - the grade's rows of runs/signoff.csv
   * - release run, new clone
     - commit 9cbe688, the same DEF
     - SIGNOFF PASS, 30 passed; own checks pass; two views' bad-input checks
       failed, make exited with an error; stopped after sign-off
     - the bad-input checks expected release 1.2's figures; corrected in
       83782f2
   * - release run, new clone
     - commit 83782f2, the same DEF
     - SIGNOFF PASS, 30 passed (faults 13 of 13, record 31 of 31); own
       checks and views' checks pass, the hand-off constraints equal sign-off's
       worst slacks to 0.00 ps; make exited with 0 after 5,063 s
     - release 2.0

Static drop at the notch
========================

With release 1.2's pins the placer put some of lane 0's registers into the
last row under the notch, east of its corner. That row's VDD rail lies on the
notch's edge, at y = 88.83 um, and no M5 strap reaches it inside the
outline, since the notch is blocked on every layer for the top. The rail is
fed along M1 and M2 from the west end of the row, and the drop along it rose
from 0.8% at x = 130 um to 3.02% at x = 170 um, flat beyond where no cell
drew current. The next row down was at 0.5% at most. ``grade_1250/floorplan.tcl``
blocks placement in that row from the notch's corner to the core's east edge,
around its taps and end cap, and the worst drop moved into the core at 1.28%.

.. code-block:: text

   before: Worstcase IR drop: 2.11e-02 V   Percentage drop  : 3.02 %
   after:  Worstcase IR drop: 8.96e-03 V   Percentage drop  : 1.28 %

Release 1.2's layout has the same rail with cells on it. Its flow is frozen,
and its sign-off gave 2.00%.

Figures
=======

The release run of commit 83782f2 ended with::

   PASS  faults       13 of 13 items passed, 1458 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and that of commit 9cbe688 with::

   PASS  faults       13 of 13 items passed, 1501 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS mangart_dsc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - grade (release run of 9cbe688)
     - release 1.2 (release run of 537583b)
   * - setup, func, SS / TT / FF
     - +24.4 / +191.7 / +243.2 ps
     - +26.1 / +182.2 / +239.1 ps
   * - hold, func, SS / TT / FF
     - +29.3 / +22.6 / +12.2 ps
     - +36.2 / +24.9 / +12.4 ps
   * - worst setup path at SS
     - ``u_map_lane0.recip_line[8][15]`` to ``u_map_lane0.ratio_high[25]``
     -
   * - port-register skew, ``clk`` at SS
     - 16.6 ps (limit 40)
     - 10.7 ps
   * - static drop, VDD / VSS
     - 1.28% / 1.23%
     - 2.00% / 1.02%
   * - power at TT, workload
     - 68.5 mW
     - 61.1 mW
   * - cells synthesized / routed layout
     - 47,217 / 54,250
     - 46,227 / 52,773
   * - SLVT share
     - 14.5%
     - 7.4%
   * - frame
     - 34,925 cycles, 27.9 µs
     - 34,925 cycles, 31.0 µs
   * - coverage, lines / branches
     - 99.2% / 98.8%
     - 99.3% / 99.0%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - faults
     - 13 of 13
     - 4 of 4 (ECO), 9 of 9 (1.1)

The layout is the same in every run from commit 40e6312 on (DEF md5
64d92ea8, rebuilt in the main checkout and in both new clones), so the
figures of the record run and of the release runs agree.

Views
=====

In the main checkout on commit 83782f2, the grade's views of this layout were
written and read back, the port timing of the models was within 5 ps of the
block's own timing (``PASS every figure within 5 ps``), the notch-top check
and every bad-input check of the views passed, the abstract equalled release
1.2's in 399 items, and both corners in one session gave the one-corner
figures to 0.1 ps. ``make g1250-views-sdc-signoff`` against the timing of the
record run held the plain and per-mode constraints to its worst slacks, for
example::

   PASS func SS setup against sign-off: hand-off 24.43 ps, sign-off 24.43 ps, +0.00 ps (limit 0.10)
   PASS func FF hold against sign-off: hand-off 12.24 ps, sign-off 12.24 ps, +0.00 ps (limit 0.10)

RTL freeze
==========

The grade's RTL is release 1.2's, frozen at commit af60a0e, where its first
pass was routed. It has not changed since, and ``make g1250-rtl-check`` holds
its two files equal to release 1.2's patched sources.
