=====================
Locked limits renewed
=====================

What changed
============

The locked limits now give ``cells = 52000``, the size that the
specification plans (the size check allows 1.5 times it), and a goal
``die_area_um2`` of at most 30,745 um2, the outline frozen at commit 6c7cdde
(207.036 x 148.500 um = 30,744.8 um2). The project's copy was renewed from
the lock. The configuration no longer tightens ``size_ratio``, and the row
``cells_limit_locked`` that stood in ``signoff/pending`` for the earlier
figure of 104,000 is gone, so the pending list is empty.

Run
===

``signoff run signoff/mangart_dsc.toml --only lock,size -v`` on the
synthesized netlist of commit 7f40b8e (RTL 7954dda, depth 16)::

   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 1 locked files are missing or changed
           pass limits: 0 locked limits files of this name are not included
   PASS  size         2 of 2 items passed, 21 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 45737 cells (at most 78000), buffers and ties aside; 52000 planned
   figures: synth_cells=45950 logic_cells=45737 registers=7661

The bar is 78,000 cells, as before, now from the locked figure alone.
The goal ``die_area_um2`` is judged by the whole run on the routed layout
(``runs/signoff_run.rst``).

Not checked here: every other check; this run only shows that the project
holds the lock and that the size bar follows from it.
