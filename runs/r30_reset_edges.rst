r30 Clean rebuild with the reset-edge RTL
=========================================

r30 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``a67f9be`` with an empty build
folder. Its RTL is that of ``26c3876`` (``cfg_rdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` follow the
reset terms of their valid signals, and ``LEN_IN`` follows only ``cfg_rst_n``), and its flow carries the
ECO's router passes of ``ffddcd8``. The lane's RTL and flow inputs are those of r14. The run started at
03:43 and was in the top's timing ECO when this record was written (09:10). What follows is read from
its reports up to that point.

r29 was a build of the same RTL and flow inputs on the same kind of machine. It was stopped during the
top's detailed route, and its build folder was lost before it was recorded. Every figure that r29's run
printed up to there (lane sign-off, top placement, clock tree and global route) is equal to r30's below.

Stage times
-----------

.. code-block:: none

   lane  synth 39.66 s, floorplan 23.73 s, place 237.78 s, cts 389.39 s, route 7925.68 s (12.4 GB), final 31.89 s
   top   synth 72.56 s, floorplan 33.34 s, place 1545 s, cts 1229.87 s (3.6 GB), route 6291.30 s (31.6 GB)

The lane's route runs at 4 threads, the top's route at 12. This machine runs the flow 1.8 to 2.4 times
slower than r27's (lane route 2 h 12 min against 56 min, top placement 26 min against 12, clock tree
20 min against 11).

Lane
----

The lane's synthesis gives 21,422 cells in the flow's count, and its final database has the sha256
``b989a58502c4...``. The lane's sign-off with the release bars ran beside the top's placement and clock
tree, in 55 min:

.. code-block:: none

   PASS  slack        72 of 72 items passed, 1730 s
   PASS  bench        15 of 15 items passed, 2326 s
   PASS  coverage     3 of 3 items passed, 2389 s
   PASS  mutants      2 of 2 items passed, 3291 s
   figures: ... synth_cells=21418 ... wire_length_um=2.1023e+05 power_mw=34.583 period_ns=1
            setup_slack_ns=0.065092 hold_slack_ns=0.008128 timed_endpoints=43928
   SIGNOFF PASS fac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are those of r14. ``lock`` compares ``signoff/`` with the locked limits, which lie outside the
clone that r30 ran in, so it was not applicable there. Run separately on the same ``signoff/`` files
(unchanged since ``a67f9be``), ``signoff run --only lock`` passes at both levels.

Top
---

Synthesis gives 50,517 cells with the lanes as blocks. The floorplan is r21's die, 620.136 x 149.850 um.
Placement:

.. code-block:: none

   func     setup worst slack 62.8 ps, total negative slack 0.0 ps (slow corner)
   func     slew, capacitance and fanout violations 0, 0, 0
   die 620.136 x 149.850 um, utilization 85.24% (cells, taps and macros over the core)
   cells 52728, cell area 7859.7 um2, SLVT 0.0%

The place stage stitches the spine's 10,771 scan flops into 43 chains, 22 of 250 flops and 21 of 251,
with 185 lockup latches (``scan_chains.txt``). The lanes' chains are those of r09: 21 a lane of 247 or 248
flops, 5,202 flops and 25 lockup latches a lane. All 127 chains load in 251 shift cycles.

Clock tree:

.. code-block:: none

   clock insertion 521.9 ps at the registers (mean, slow corner)
   clock insertion 316.1 ps at the registers (mean, fast corner)
   clock skew 377.2 ps setup, -366.2 ps hold (line buffer clocks included)
   u_lane0 clock 145.6 ps, 166.7 ps ahead of the registers (fast corner)
   u_lane2 clock 150.2 ps, 162.1 ps ahead of the registers (fast corner)
   u_length_table.u_sram.u_mem clock 249.5 ps, 62.8 ps ahead of the registers (fast corner)
   hold buffers 7025, 512.1 um2, 5.74% of 8917.2 um2 standard cell area
   slow corner: 1634 port registers ..., register mean 521.9 ps, worst offset 47.2 ps
   fast corner: 1634 port registers ..., register mean 316.1 ps, worst offset 26.3 ps

Global route, before and after the route stage's repair:

.. code-block:: none

   global route overflow markers 22
   func slow setup worst slack -19.2 ps, hold worst slack -24.6 ps (global routes)
   func fast setup worst slack 183.0 ps, hold worst slack -29.9 ps (global routes)
   func slow setup worst slack -25.4 ps, hold worst slack 9.5 ps (global routes, repaired)
   func fast setup worst slack 204.9 ps, hold worst slack -3.3 ps (global routes, repaired)

r24, the route under r28's closure, had 7 markers and -85.3 ps setup and -7.2 ps hold at SS after the
repair (RTL before ``26c3876``).

Detailed route, at 12 threads, and the ECO's first figures on its extracted routes:

.. code-block:: none

   violations by iteration: 20251 3071 2101 96 14 13 13 0
   detailed route violations 0
   clock skew 413.9 ps setup, -405.5 ps hold (extracted)
   full round on 5_route
   func slow setup worst slack -60.0 ps, hold worst slack 8.1 ps (routed, before)
   func fast setup worst slack 206.9 ps, hold worst slack 2.5 ps (routed, before)
   func slow setup worst slack 10.9 ps, hold worst slack -10.7 ps (460 cells swapped to a faster flavor)
   func fast setup worst slack 206.9 ps, hold worst slack -17.8 ps (460 cells swapped to a faster flavor)
   func slow setup worst slack 10.9 ps, hold worst slack 8.1 ps (4 cells swapped to RVT for hold)
   func fast setup worst slack 206.9 ps, hold worst slack -9.3 ps (4 cells swapped to RVT for hold)
   func slow setup worst slack 10.9 ps, hold worst slack 8.1 ps (7 buffers at the drivers of 10 pins left over their slew or load limit)

Before the ECO, r30's extracted routes are 33 ps better in setup at SS than r24's (-92.7 ps) and r27's
(-93.6 ps), and its hold at FF (+2.5 ps) is met where r24's (-3.8 ps) and r27's (-39.4 ps) were not. The
ECO's figures above are on estimates for the changed nets, before its hold buffers, its reroute and its
slew round. The layout at placement:

.. image:: pictures/top_r30_place.png
   :alt: r30, the top after placement

Not run
-------

At the time of this record the rest of the top's ECO (hold buffers, reroute of the changed nets, the
router passes of ``ffddcd8`` if violations are left, and the slew round), the final stage, the own checks,
the hand-off and the top's sign-off of r30 had not run. The top is therefore not signed off with the RTL
of ``26c3876``, and release 1.0 has not been made.

The run ended with its working period during the ECO's full round, and its build folder was not kept.
r32 rebuilt the same RTL from an empty folder (:doc:`r32_release_rebuild`).
