r24 Lane margins and the router's M6 capacity
=============================================

r24 routes r23's clock-tree database again with the route setup and ECO below, in a build folder of its
own. The stages before routing are r23's: their inputs are unchanged but for the top's configuration,
which gains only the ECO's settings, so their stamps were written again by hand after a check that every
other input's hash matched.

Cause
-----

r23's sign-off failed slew on 73 pins at SS, up to 541.8 ps against 320 (``wire19606/A``). Nearly all
are on nets that cross an inner lane between the spine and an outer channel or an outer lane's pin. The
lanes stand 2.16 um from the die's north and south edges, and the routers took that margin for a channel
round the inner lanes: 327 nets of r23's final database run there on M2 to M6. One of them, from a
buffer in the outer channel at y = 44.5 um to the spine's edge at y = 32.7 um, runs down to y = 1.5 um,
100 um along M2 and back up on M3 (5.43 kOhm and 38 fF extracted, 371.9 ps at its load). No buffer can
stand in the margin.

Blocking the margins alone left the global router with 10,000 overflow markers on r23's routed
database (259 nets stripped and routed again), nearly all on straight runs over the inner lanes
through rows without an M6 track. The lanes' bands looked full to the router. The gcell grid that it
writes showed why: in the open M6 bands over a lane, 5 of a gcell's 9 tracks were counted blocked with
no net routed. The router treats M6 as a transition layer, since its via up to M7 is wider than 0.8 of
its pitch, and halves its capacity in every gcell above a macro's obstruction on M5. The lane's abstract
blocks M5 over its whole area, so every band gcell kept 4 tracks. No net can drop to M5 over a lane, so
the halving takes nothing that a via needs there. The detailed router, which sees every track, used 130
of the south band's tracks at the middle of ``u_lane1`` in r23, about 2.7 a gcell row.

A region adjustment of -1 over the lanes raised the router's layer capacity but not its planar one
(``GRT-0113 Underflow in reduce: cap, reducedCap: 9, 18``), and the planar routing then found the
channels and the spine short of M6 by the same amount. A layer adjustment of -1 raises both.

The same records showed that the region adjustments of 0 on M2 to M5 in the spine's middle column,
set since r10, never gave capacity back: the router applies a region after the layer adjustment. At the
region's first and last rows and columns, at the staging macros' edges, edges without capacity wrapped
round to 65,534 tracks (r23's route log: 10,270,470 M2 resources after adjustment against 885,915
before).

.. code-block:: none

   r23, route stage:
   M2         Horizontal     885915      10270470          -1059.31%
   M6         Horizontal    1087939       1087939          0.00%
   blocked margins on r23's routed database, region of -1 over the lanes:
   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 9, 18
   probe: overflow markers 10000

Changes
-------

* Route setup: the margins between each lane and the die's edges are blocked on M1 to M6 (60
  obstructions). M6 gets a layer adjustment of -1, which doubles its capacity everywhere, and regions of
  0.5 over the two channels and the spine halve it again where the router had not halved it. Each
  region starts and ends 1 dbu inside a gcell row at the die's edges and at the lanes' edge columns, so
  that no edge in its first or last row or column wraps round. The middle column's adjustments are
  removed.
* ECO: clock edits on the extracted routes ahead of the flavor swaps (``flow/scripts/eco_clock.tcl``).
  A leaf whose sinks see more than 72 ps at SS gets the largest clock buffer if it has a smaller one,
  or a copy of its buffer beside its sinks beyond 25 um. On r23's final database the pins over 60 ps at
  TT were those over 72 ps at SS or 55 ps at FF. A leaf whose port registers arrive more than 42 ps
  after the register mean at SS hangs on the net one buffer higher up, and one whose port registers
  arrive more than 42 ps before it gets a BUFx4 ahead of its buffer, each only when the estimate keeps
  all its port registers within that bound.
* ECO: its detailed route stops after 15 iterations. r23's stayed at 204 violations from its fourth
  iteration to its thirtieth, which took an hour.

Probes
------

The global route alone on r23's clock-tree database, with this route setup (verbose resources and the
congestion report), against r23's first global route:

.. code-block:: none

   M6         Horizontal    1036331       1262342          -21.81%
   M6             1262342        406887           32.23%             1 /  0 /  7
   [INFO GRT-0018] Total wirelength: 967842 um
   probe: overflow markers 7
   probe: max slew violations 45
   worst slack max -30.45
   worst slack min -41.63

.. list-table:: First global route of the top, before repair
   :header-rows: 1

   * - Figure
     - r23
     - r24 setup (probe)
   * - overflow markers
     - 350
     - 7
   * - wire length
     - 988,167 um
     - 967,842 um
   * - setup at SS
     - -61.1 ps
     - -30.5 ps
   * - pins over the slew limit
     - not counted
     - 45

The ECO's clock edits, run alone on r23's routed database with its extracted parasitics (a probe; its
edits were not kept):

.. code-block:: none

   eco: clock slew 95.2 ps at SS on clknet_leaf_3_clk, 7 sinks beyond 25 um to clkbuf_leaf_3_clk_eco
   eco: clock slew 76.6 ps at SS on clknet_2_2__leaf_u_compactor.u_window.g_row\[2\].g_word\[12\].u_gate.gclk, 4 sinks beyond 25 um to clkbuf_2_2__f_u_compactor.u_window.g_row\[2\].g_word\[12\].u_gate.gclk_eco
   eco: clock slew 83.7 ps at SS on register_pad_buffer_54_net, BUFx4_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: port registers on clknet_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk from +54.8 to +54.8 ps, clkbuf_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk hung on clknet_0_u_staging.g_macro\[1\].u_sram.capture_clk (37.0 ps earlier on the estimate
   eco: port registers on clknet_2_0__leaf_u_in_slice.g_word\[5\].skid_clk from -53.6 to -52.6 ps, BUFx4_ASAP7_75t_L ahead of clkbuf_2_0__f_u_in_slice.g_word\[5\].skid_clk
   eco: 13 clock edits; port registers now from -42.7 to +40.2 ps of the register mean at SS (estimate for the edited nets)

Route
-----

The route stage gave the same first global route as the probe, kept 23 overflow markers after its
repair (r23: 370) and ended with no router violation after eight iterations, in 1 h 33 min at 14 threads
and 29.2 GB (r23: 2 h 4 min, six iterations).

.. code-block:: none

   route 5607.22 s 29179028 kB
   global route overflow markers 7
   func slow setup worst slack -30.4 ps, hold worst slack -34.6 ps (global routes)
   func fast setup worst slack 188.8 ps, hold worst slack -41.6 ps (global routes)
   func slow setup worst slack -85.3 ps, hold worst slack -7.2 ps (global routes, repaired)
   func fast setup worst slack 188.8 ps, hold worst slack -1.4 ps (global routes, repaired)
   violations by iteration: 3250 2448 176 17 6 1 1 0 (from the first iteration's report on)
   detailed route violations 0
   func     slow setup worst slack   -92.7 ps, hold worst slack     5.1 ps   (extracted)
   func     fast setup worst slack   185.5 ps, hold worst slack    -3.8 ps

.. image:: pictures/top_r24_route.png
   :width: 900

The repair on the global routes took setup from -30.4 to +0.5 ps on its own estimate, then put in 1,815
hold buffers for 1,433 endpoints at up to -40.2 ps of hold, after which the second global route read
-85.3 ps. On the extracted routes hold is nearly met (+5.1 ps at SS, -3.8 ps at FF; r23: -41.0 and
-18.6 ps), and setup misses by 92.7 ps (r23: -74.6 ps) on one path: from ``u_staging.word_pair_q[15]``,
whose leaf ``clkbuf_leaf_75_clk_regs`` hangs behind the tree builder's wire buffer ``wire11184`` and
launches 111 ps after the capturing register of ``u_out_slice.main_q[515]`` is clocked, through a
``NOR2x1`` of 238 ps. It is the same late leaf that launched r23's worst path. The ECO follows.

.. code-block:: none

   eco: clock slew 97.9 ps at SS on clknet_leaf_3_clk, 7 sinks beyond 25 um to clkbuf_leaf_3_clk_eco
   eco: clock slew 73.0 ps at SS on clknet_leaf_22_clk, 7 sinks beyond 25 um to clkbuf_leaf_22_clk_eco
   eco: clock slew 80.4 ps at SS on register_pad_buffer_54_net, BUFx4_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: port registers on clknet_leaf_6_u_staging.g_macro\[0\].u_sram.capture_clk from -45.2 to -45.2 ps, BUFx4_ASAP7_75t_L ahead of clkbuf_leaf_6_u_staging.g_macro\[0\].u_sram.capture_clk
   eco: port registers on clknet_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk from +46.3 to +46.3 ps, clkbuf_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk hung on clknet_0_u_staging.g_macro\[1\].u_sram.capture_clk (36.8 ps earlier on the estimate)

First ECO
---------

The ECO's edits, on extracted values for the untouched nets and placement estimates for the changed
ones:

.. code-block:: none

   eco: 11 clock edits; port registers now from -43.1 to +41.8 ps of the register mean at SS (estimate for the edited nets)
   eco: threshold round 1, 198 paths within the margin at SS, 702 cells swapped, worst slack now -9.5 ps
   eco: threshold round 2, 1 paths within the margin at SS, 0 cells swapped, worst slack now -9.5 ps
   func slow setup worst slack -9.5 ps, hold worst slack 5.1 ps (slew and load repaired, 10 pins over the slew limit)
   func slow setup worst slack -9.5 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   func fast setup worst slack 192.9 ps, hold worst slack 10.2 ps (hold buffers, placement estimate for their nets)
   cells changed 156, nets rerouted 300, 4 of them only for a changed pin list

The flavor swaps leave -9.5 ps on the path behind the late leaf, which no swap within it shortens
further, and the slew repair leaves 10 pins over the limit (r23: 57). Only 300 nets needed new routes
(r23: 1,246). The global route for them then read 5,286 overflow markers, nearly all on straight runs
over the lanes through rows without an M6 track, and the detailed router stopped before its first
iteration:

.. code-block:: none

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR DRT-0222] Pin clkbuf_leaf_22_clk/Y is not visited by any guide

The ECO's global route routed every net, with the routed nets' wires also counted as obstructions, so
the ECO was changed to route only the nets without wires (``grt::add_net_to_route``). On r24's routed
database with three nets stripped, that route read 23 markers and gave each of the three its guides.
The second ECO, with that change, read the same 5,286 markers and stopped on the same pin, so the
double count was not the cause of the stop (the change stays, since it routes what the detailed router
needs). The cause was the clock edit before it, as the third run bore out: ``clknet_leaf_22_clk``
drives seven clock gates, all
37 to 51 um from its buffer, and the slew edit moved all seven to the buffer's copy, which left the
buffer driving only the tree builder's dummy loads. The clock edits now leave a net into clock gates
alone, since sign-off reads clock slew at the registers, and leave a leaf whose sinks all lie beyond
reach. The ECO ran a third time with those changes.

Third ECO and final stage
-------------------------

.. code-block:: none

   eco: clock slew 80.4 ps at SS on register_pad_buffer_54_net, BUFx4_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   eco: port registers on clknet_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk from +44.4 to +44.4 ps, clkbuf_leaf_5_u_staging.g_macro\[1\].u_sram.capture_clk hung on clknet_0_u_staging.g_macro\[1\].u_sram.capture_clk (36.8 ps earlier on the estimate)
   eco: port registers on clknet_leaf_8_clk_regs from -46.3 to -46.3 ps, BUFx4_ASAP7_75t_L ahead of clkbuf_leaf_8_clk_regs
   eco: 7 clock edits; port registers now from -44.3 to +40.0 ps of the register mean at SS (estimate for the edited nets)
   eco: threshold round 1, 167 paths within the margin at SS, 554 cells swapped, worst slack now -9.5 ps
   func slow setup worst slack -9.5 ps, hold worst slack 5.1 ps (slew and load repaired, 10 pins over the slew limit)
   cells changed 161, nets rerouted 309, 2 of them only for a changed pin list
   violations by iteration: 3224 1771 1324 1203 1042 936 912 892 848 767 688 591 471 413 399
   eco 5700.24 s 31438656 kB
   func slow setup worst slack -1.2 ps, hold worst slack 5.0 ps (extracted, after)
   func fast setup worst slack 196.6 ps, hold worst slack 2.7 ps (extracted, after)
   detailed route violations 399
   antenna violations 0
   stream: build/urtica_fac/6_final.gds, 199 cells, 0 errors

The ECO took 1 h 35 min. On its extracted routes setup is -1.2 ps at SS and hold +5.0 ps at SS and
+2.7 ps at FF. Its global route for the 309 changed nets read 5,287 overflow markers, and the detailed
router, stopped after its 15 iterations, left 399 violations, still falling by about 50 an iteration:
246 shorts, 120 metal spacings and 33 cut and end-of-line rules, 395 of them over the inner lanes,
against VDD and VSS (200) and on nets that the ECO made (``net19400``, ``net19474``, ``net19421``,
``net19401`` and ``net19475`` the most named). The global route for the changed nets ran its crossings
straight over the lanes through rows without an M6 track: it takes every routed net's wires as
obstructions, and in its model they fill the bands.

r24: sign-off
-------------

The full sign-off of r24's final database (``signoff run signoff/urtica_fac.toml -j 4``, 46 min, with
the pending rows of r22 that stood in r24's build commit) ended ``SIGNOFF FAIL urtica_fac``:

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 22 passed; failed: clocks, record; open: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  clocks       44 of 45 items passed, 1654 s
           fail pending/*: nothing fails under the pending row urtica_fac:clocks: remove the row
   OPEN  electrical   1 of 25 items passed, 699 s
           fail slew/func/SS: 15 pins over; worst wire10685/A 0.616 ns (at most 0.32), _52641_/A1 0.4388 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _52639_/Y 26.47 fF (at most 23.04)
           fail slew/func/TT: 9 pins over; worst wire10685/A 0.6032 ns (at most 0.32), u_out_slice.skid_q[484]_reg/D 0.3918 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst wire10685/A 0.5996 ns (at most 0.32), u_out_slice.skid_q[484]_reg/D 0.3757 ns (at most 0.32)
   OPEN  slack        94 of 96 items passed, 700 s
           fail setup/func/SS: -0.001242 ns (at least 0), scan_lockup_11_0/Q to stage_bist_rdata[764]_reg/SI; 1 of 23958 endpoints miss, by 0.001242 ns in all
   OPEN  lvs          6 of 7 items passed, 384 s
           fail shorts: 1 shorts: VDD to VSS to lane_bist_fail[14] to net19400
   OPEN  routing      4 of 15 items passed, 1575 s
           fail rules/Metal_Spacing/M6: 158 in .../routing/violations.txt: inst:u_lane1 and net19473 at 137.546 25.916 um, ...
           fail rules/Short/M6: 277 in .../routing/violations.txt: VDD and lane_bist_fail[14] at 416.183 25.744 um, ...
           fail shorts: 26 shorts: VSS to out_bitmap[1] on M6 at 112.038 19.920 um, VDD to out_bitmap[11] on M6 at 112.950 20.304 um, ...
   OPEN  drc          3 of 6 items passed, 2757 s
           fail rule/M5.AUX.3: 14 of 'M5 may not bend' at (413.24, 25.19) in urtica_fac, ...
           fail rule/M6.AUX.3: 16 of 'M6 may not bend' at (413.32, 25.22) in urtica_fac, ...
           fail rule/M7.S.1: 4 of 'Min. horizontal spacing between M7 : 32nm' at (446.43, 28.28) in urtica_fac, ...
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 9021.3, recorded as 8801.3 (within 176)
           fail wire_length_um: 8.7293e+05, recorded as 1.0257e+06 (within 2.05e+04)
   figures: ... cell_area_um2=9021.3 wire_length_um=8.7293e+05 power_mw=227.56 setup_slack_ns=-0.001242 hold_slack_ns=0.002747 ...

Passing: size, structure, placement, design, crossings, equiv, power (227.6 mW), bench, grid,
parasitics, corners, ir, coverage, macros, gatesim, constrained, exceptions, sdc, rtl, mutants, levels
and goals. Clocks fail only on the stale pending row: every port register lies within 50 ps of the
mean and every clock pin under 60 ps at TT (r23: 60.5 ps and 69.7 ps). Record fails against the
figures of r22 that stood in r24's build commit; against r23's, recorded since, both lie within their
bands.

Every routing, LVS and DRC miss lies on the 13 nets that carry the ECO's 399 router violations
(``lane_bist_fail[14]``, ``out_bitmap[1]``, ``out_bitmap[11]`` and ten nets that the ECO made). The worst
slew pin is one of them: ``net19400`` runs from ``wire19961`` at the spine's east edge to ``wire10685`` in
the east channel, 100 um apart, and its detour gave it 59.6 fF of wire (read on sign-off's SS
parasitics). The setup miss is a scan path from a lockup latch of the staging BIST capture tree
(``DLLx1``, RVT, which the ECO's flavor swaps leave alone as a sequential cell) through three wire
buffers into the first flop of the next chain.

Own checks on r24's final database (``make top-targets``, ``top-scan-flush``, ``top-capture``,
``flat-timing``, each with its bad input): the targets, the scan flush through the 43 chains and the
capture simulation pass, and each bad input fails. Flat timing:

.. code-block:: none

   func     slow setup worst slack    -1.2 ps, hold worst slack     5.0 ps, 0 drivers unannotated
   func     fast setup worst slack   196.6 ps, hold worst slack     2.7 ps, 0 drivers unannotated
   shift    slow setup worst slack  3316.8 ps, hold worst slack     5.0 ps, 0 drivers unannotated
   capture  slow setup worst slack   916.8 ps, hold worst slack     5.0 ps, 0 drivers unannotated

Flat timing now reads what sign-off reads on the lanes' views (-1.2 ps setup at SS, on the same scan
endpoint; r23: -15.8 ps through the die-edge margin), and hold passes in every mode at SS and FF.
