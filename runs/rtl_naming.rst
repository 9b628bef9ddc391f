==========================================
Window controller arrays and the rtl check
==========================================

Cause
=====

The configuration listed the window controller's registers
``u_win_ctrl.pc_need_*`` and ``u_win_ctrl.seq_word_q*`` under ``[[retimed]]``,
with the reason that synthesis had moved them. It had not. They were
two-dimensional unpacked arrays (``[2][2]`` by parity and need, ``[2][3]`` by
parity and word), and synthesis named their flops by element and bit
(``pc_need_first_q[0][0][3]``) where the rtl check's reader names them by
first index and a flattened bit (``pc_need_first_q[0][11]``). The check then
found no partner for them and compared the flops that read them against the
wrong next states.

The rtl check run without the exception, on the routed layout of commit
7f40b8e (RTL 7954dda), with a copy of the configuration that differs only in
the missing ``[[retimed]]`` entry (``signoff run ... --only rtl``, 294 s)::

   FAIL  rtl          4 of 6 items passed, 294 s
     fail registers: 442 of 7687 registers' next states differ from the RTL: u_win_ctrl.pc_need_two_q[0][0],
       u_win_ctrl.pc_need_two_q[0][1], u_win_ctrl.pc_need_two_q[1][0], u_win_ctrl.pc_need_two_q[1][1],
       u_win_ctrl.buffer_release_q[0] and 437 more
     fail macros: 36 of 706 macro inputs differ from the RTL: u_acoustic_odd1.u_macro/addr_in[0], ... and 31 more
     note: 188 registers of the RTL have no partner: u_win_ctrl.pc_need_first_q[0][14], u_win_ctrl.pc_need_first_q[0][13], ...
     note: 176 registers of the final netlist have no partner: u_win_ctrl.pc_need_first_q[0][0][0],
       u_win_ctrl.pc_need_first_q[0][0][1], ...

Fix
===

The eight need registers are now one-dimensional arrays of four entries,
indexed ``2*parity + need``, and the sequence words one of six, indexed
``3*parity + word`` (commit 26f6788). Every use was rewritten by the same
index rule, and nothing else in the controller changed. Synthesis and the
reader now name the flops alike (``pc_need_two_q[3]``), and ``[[retimed]]``
is gone from the configuration.

Runs on the new RTL
===================

.. list-table::
   :header-rows: 1

   * - run
     - before (RTL 7954dda, no ``[[retimed]]``)
     - after (RTL 26f6788)
   * - rtl check, registers
     - FAIL, 442 of 7687 differ, 188 and 176 unpartnered
     - PASS, 6873 of 7661 proved, the rest on random cycles, none unpartnered
   * - rtl check, macro inputs
     - FAIL, 36 of 706 differ
     - PASS, 706 of 706 proved
   * - rtl check, random cycles
     - n/a
     - PASS, 0 differences in 64 runs of 20,000 cycles
   * - window unit bench, depth 16, 9 runs
     - PASS
     - PASS (``tb/unit/run_win.sh``)

The rtl check after the fix is ``signoff run signoff/mangart_dsc.toml --only
rtl,crossings,structure,equiv -j 4`` on the layout of commit 26f6788 with the
configuration of the next commit::

   PASS  rtl          7 of 7 items passed, 377 s
     note: not a full proof: 788 of 23791 compare points rest on 20000 random cycles
       (u_interp0.far_value[0], u_interp0.far_value[10], u_interp0.far_value[11] and 785 more)

The register count fell from 7,687 to 7,661 because the reset synchronizers
changed in the same commit (``runs/reset_sync.rst``). The equivalence
checker's proof of the placed netlist against this RTL runs in CI
(``make ci``, step ci-equiv), and the whole sign-off with its bench is in
``runs/signoff_run.rst``.

Not checked: the 788 compare points that rest on random cycles are the
interpolators' far-sample registers and others of deep arithmetic, as before
the change.
