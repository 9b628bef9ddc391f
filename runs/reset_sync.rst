=====================================
Reset synchronizers on both edges
=====================================

Cause
=====

Each raw reset cleared its ``dsc_reset_sync`` flops asynchronously, and only
the release passed the two flops. The synchronized reset therefore asserted
at any point of the clock cycle. It reached the data input of every other
flop, and through gates such as ``po_valid = po_valid_q && rst_n`` it reached
output ports that the DMA samples on its running clock, so a core reset could
drop ``po_valid`` or ``pi_ready`` at any point of the DMA's cycle. The
crossings check can verify a reset only when the raw reset reaches nothing
but the first stage of a synchronizer, so both resets were listed as scheme
``other``, which sign-off prints as not verified.

Fix
===

The two flops of ``dsc_reset_sync`` now take the raw reset on their data
path and have no reset of their own (RTL 26f6788). The raw reset enters only
the first flop, and the internal reset asserts and releases just after a
rising edge, two or three edges after the pin changes. ``test_mode`` still
selects the raw reset for scan shift. The four synchronizer flops stay out of
the scan chains, so that no chain ends on a first stage. The interface
specification (section Resets) now states that the clock must run during
reset, that a reset spans at least two edges, and what each port does between
the pin's fall and the internal assertion.

Crossings check
===============

.. list-table::
   :header-rows: 1

   * - entry (func mode)
     - before (71afa4c)
     - after (c90336f, layout of d9651b8)
   * - ``rst_n``, ``hresetn``
     - scheme ``other``, listed and not verified
     - scheme ``reset``, 2 crossings verified
   * - ``other`` entries in func
     - 1
     - 0

From ``signoff run ... --only rtl,crossings,structure,equiv -j 4`` on the new
layout::

   PASS  crossings    8 of 8 items passed, 99 s
     note: mode shift only shifts scan chains, and was not searched
     note: listed with a reason, and not verified: other/rst_n

The note names the shift-mode entry, which keeps scheme ``other`` for the
test-mode bypass. ``crossings.tsv`` lists ``rst_n`` to ``u_core_reset.meta``
and ``hresetn`` to ``u_fabric_reset.meta`` under ``reset/rst_n``, and no other
path from either pin.

Bench
=====

The bench was changed from the specification by an engineer other than the
RTL's author. Every reset in the ``reset`` run and in the five review-case
runs falls and rises at one of eight phases of its clock, from 0.5% to 99.5%
of the period. The bench counts the edges to the internal assertion, takes
words at the edges before it as transfers, checks that the ports change only
on clock edges, and offers a stream word or an AHB-Lite access in the first
cycle after each rise. The ``reset`` run adds resets of two edges, the
shortest allowed, and ``dma_serial`` and ``release`` each take a core and a
fabric reset in mid-traffic.

All 12 runs pass on RTL 26f6788 (``tests/run_bench.sh``, 10.6 s for the twelve
runs). The runs print, among others::

   FIGURE core_resets 10          (reset run)
   FIGURE core_reset_words 19
   FIGURE core_reset_withdrawn 4
   FIGURE core_reset_assert_edge 2
   FIGURE core_reset_release_edge 3
   FIGURE fabric_resets 42        (commit_reset+config_restore)

Against seeded faults in a copy of the RTL (not committed), the bench failed
as follows.

.. list-table::
   :header-rows: 1

   * - seeded fault
     - failing runs
     - first message
   * - asynchronous assertion, both flops cleared (the old RTL)
     - ``reset`` and both combined runs
     - ports changed 0.004 ns after a clock edge, 0 edges after ``rst_n``
       fell
   * - one synchronizer flop
     - all 12
     - ``ac_ready`` 1 while the core must be in reset
   * - four flops
     - all 12
     - core reset released after the third edge
   * - three flops
     - ``reset``, ``commit_reset+config_restore``
     - AHB-Lite phases around the release dropped
   * - AHB-Lite phase in progress held in reset
     - ``reset`` and both combined runs
     - read completing at the third edge held with ``hready`` 0
   * - ``irq`` left out of the fabric reset
     - ``reset``
     - ``irq`` 1 while the fabric must be in reset

Findings
========

The bench showed two places where the AHB-Lite capture around the release
disagreed with the table of transfers at reset edges. After a fabric reset of
two edges, an address phase sampled at the first edge after the rise meets
the first edge of the internal reset and ends with OKAY and no effect. When
the first synchronizer flop resolves the release late, a phase sampled at the
second-last edge before the rise waits one edge longer and is dropped as a
stale phase. The RTL was kept, and the interface specification now gives
both outcomes and states that the table holds for resets of three edges or
more. The bench uses resets of three and four edges for ``commit_reset``.

The simulator's C++ for sign-off's bench build split one function between a
fork's sync variable and its use, and the bench did not compile there,
although it built with the bench script's options. The five fork-join pairs of
the reset tasks are now a child process with a done flag (commit 43366f5).

The four-state reset check cannot settle the synchronizer flops, which have
no reset, so its power-up reset now comes through the test-mode bypass, and
its later resets go through the synchronizers (commit 7c35785).

Not checked
===========

The late resolution of a synchronizer flop cannot occur in the zero-delay
simulation; the seeded three-flop RTL stands in for it. No stream word is
offered after the resets of two edges, and the netlist simulations of the new
runs are left to sign-off's gate-level check.
