=============================================
1.25 GHz grade: release 1.2's paths at 800 ps
=============================================

Before any RTL change for the grade, release 1.2's RTL was synthesized and
placed with ``clk`` at 800 ps: the grade's functional constraints
(``constraints/mangart_dsc_1250_func.sdc``), scan flops and clock gates in, 5%
derate and 25 ps setup uncertainty, ideal clocks. The RTL is the frozen RTL
with ``eco/rtl.patch`` applied, which ``grade_1250/rtl`` holds as files. Both
the measurement build (the patched copy in a scratch folder) and ``make
g1250-place`` on commit af60a0e gave the same placed DEF (md5 bb0d3437).
``make g1250-place-endpoints`` counts the endpoints within 80 ps (10% of the
period) of failing, by unit and by start unit.

Synthesis and placement
=======================

Synthesis estimated the clock missed by 21 ps, on the mapper's square sum
(``u_map_lane1.range_square``), with 47,223 cells. After global placement the
worst slack was -47.1 ps on 74 endpoints, the worst at an interpolator's
operand capture after the register-file read (``u_interp1.tap_00``). Placement
repair (26,267 cells resized, 190 buffers inserted, 245 removed) then met
every endpoint:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS  | Viol | Worst
      0 |       0 |       0 |        0 | ... |  -47.070 |  -697.8 |   74 | u_interp1.tap_00\[5\]$_DFFE_PP_/D
  final |     245 |   26267 |      190 | ... |   38.104 |     0.0 |    0 | u_map_lane0.tangent_high\[18\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - layout
     - period
     - worst setup (ps)
     - failing
     - within 80 ps
     - SLVT
   * - release 1.1, placed
     - 889 ps
     - +30.5
     - 0
     - 249
     - 7.0%
   * - release 1.2's RTL, placed
     - 800 ps
     - +38.1
     - 0
     - 598
     - 13.8%

No endpoint fails, so the table below counts those within 80 ps instead.

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - within 80 ps
     - start units
   * - ``u_map_lane0``
     - 220
     - own 113, ``u_ahb_regs`` 66, ``u_tile_seq`` 41
   * - ``u_map_lane1``
     - 207
     - own 108, ``u_ahb_regs`` 67, ``u_tile_seq`` 32
   * - ``u_interp1``
     - 60
     - own 37, ``u_win_ctrl`` 23
   * - ``u_persist``
     - 41
     - own 21, ``u_ahb_regs`` 20
   * - ``u_interp0``
     - 38
     - own 26, ``u_win_ctrl`` 12
   * - ``u_tile_seq``
     - 20
     - own 20
   * - ``u_win_ctrl``
     - 11
     - own 11
   * - top
     - 1
     - ``u_core_reset`` 1

The worst register groups are the paths named in the plan: the shared row
reciprocal into lane 0's tangent product, the interpolator's beam lerp, the
mapper's range ratio and square-root remainder, and the register-file read
into the interpolator's operand capture.

.. list-table::
   :header-rows: 1

   * - endpoint register
     - worst (ps)
     - bits within 80 ps
     - start
   * - ``u_map_lane0.tangent_high``
     - +38.1
     - 18
     - ``u_tile_seq.pair_recip``, ``pair_dx0``
   * - ``u_interp1.result_value``
     - +40.0
     - 13
     - ``u_interp1.far_value``, ``near_value``
   * - ``u_map_lane0.ratio_high``
     - +42.7
     - 18
     - ``u_map_lane0.recip_line[8]``, ``range_line[8]``
   * - ``u_interp1.tap_10``
     - +43.0
     - 10
     - ``u_win_ctrl.rd_entry_q`` through the register file
   * - ``u_map_lane1.remainder_line``
     - +43.6
     - 58
     - ``u_map_lane1.root_line[3]``, ``remainder_line[3]``
   * - ``u_map_lane0.beam_delta``, ``offset_*``, ``sample_low``, ``beam_high``
     - +44.6
     - 55
     - ``u_ahb_regs.shadow_set`` (static configuration)
   * - ``u_tile_seq.u_row_recip.remainder``
     - +48.3
     - 15
     - own

Decision
========

The placed slack at the slow corner is +38.1 ps, well inside the -40 ps at
which the clock tree may start, with the SLVT share at 13.8% against a limit of
28%. Extra pipeline stages in the lerp, square-root and persistence paths, or
a reciprocal register for each lane, would change latencies that the refill
bound, the stall paths and the frame count depend on, and no report asks for
them, so the grade keeps release 1.2's RTL unchanged. The first full pass of
the flow at 800 ps then reached +13.2 ps at global route with no overflow, and
+17.1 ps of setup and +15.5 ps of hold (FF) in the flow's own final report.

That pass placed the pins with the pin placer, as release 1.2's flow does,
and its abstract failed the comparison with release 1.2's on 256 of the 379
signal pins (``make check-abstract``, for example ``FAIL pin hclk: M5 RECT
87.024 148.416 87.048 148.5 only in ref, M5 RECT 87.12 148.416 87.144 148.5
only in new``). The grade's floorplan now places every signal pin where
release 1.2's committed abstract has it (commit 51f735a). With those pins the
placed slack is +46.2 ps, global route +13.8 ps with no overflow, and the
flow's final report +16.1 ps of setup and +15.2 ps of hold (FF). The abstract
then equals release 1.2's in footprint and every pin (399 items). Sign-off
figures are in the grade's sign-off record.
