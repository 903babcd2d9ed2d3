r25 ECO guides from a full global route
=======================================

r25 is r24's routed top (``5_route.odb``, r23's clock tree) taken through the timing ECO again, with
three changes to the ECO (commit ``ec7f509``), then the final stage, a full sign-off and the own
checks. Build folder of its own, stage inputs up to the route equal to r24's.

Cause
-----

r24's ECO left 399 router violations after its 15 iterations, all on 13 nets
(``lane_bist_fail[14]``, ``out_bitmap[1]``, ``out_bitmap[11]`` and ten nets that the ECO made), and they
carried every routing, LVS and DRC miss of r24's sign-off and its worst slew pin. The ECO's global route
for the 309 changed nets took every routed net's wires as obstructions (the router's own rule for a
net that has wires), and in its model those wires filled the lanes' M6 bands (5,287 overflow
markers), so it ran the new crossings straight over the lanes, where M2 to M5 belong to the lane and
M6 and M7 carry the supply straps.

A probe gave the same 13 nets guides from a full global route of r24's ECO database with every signal
wire taken off (``flow/scripts/eco_guides.tcl`` on a copy): 25 overflow markers over the whole design,
as at the route stage, and ``lane_bist_fail[14]`` crossed ``u_lane2`` on M6 at y = 34.8 um, inside the
lane's output band (lane y 29.755 to 57.563 um, the lane standing 2.16 um above the die's edge).

Two more findings of this run:

- The route stage and the ECO ran at 4 threads (ORD-0030 in their logs: 14 from the command line, then
  4 from ``set_thread_count $::env(THREADS)`` in ``load.tcl``, since make exports THREADS = 4). Each
  full pass of the detailed router took 20 min.
- r24's last setup miss after the flavor swaps (-9.5 ps on the estimates) was a scan path from the
  lockup latch ``scan_lockup_11_0`` (``DLLx1``, RVT) through three wire buffers into
  ``stage_bist_rdata[764]_reg/SI``. The swaps leave sequential cells alone, so nothing repaired it.

Changes
-------

- ``5_eco.tcl`` writes the edited database and the list of nets to reroute, starts
  ``eco_guides.tcl`` in a session of its own, which takes every signal wire off, runs the route
  stage's global route (same layers, adjustments and route setup) and writes the listed nets' guides;
  the ECO gives those nets these guides and keeps every other net's wires and route-stage guides.
- After the flavor swaps, setup is repaired by sizing alone (``repair_timing -setup`` with pin swaps,
  cloning, buffering, buffer removal and the last gasp skipped), which changes no net's pins.
- ``flow/top.mk`` passes the route and ECO thread count (now pinned at 12) through THREADS.

ECO
---

.. code-block:: none

   func slow setup worst slack -92.7 ps, hold worst slack 5.1 ps (routed, before)
   func slow setup worst slack -9.5 ps, hold worst slack -0.9 ps (554 cells swapped to a faster flavor)
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   func slow setup worst slack -0.4 ps, hold worst slack -0.9 ps (setup repaired by sizing)
   func slow setup worst slack 3.1 ps, hold worst slack 5.1 ps (6 cells swapped to RVT for hold)
   func slow setup worst slack 3.1 ps, hold worst slack 5.1 ps (slew and load repaired, 10 pins over the slew limit)
   func slow setup worst slack 3.1 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   cells changed 164, nets rerouted 313, 2 of them only for a changed pin list
   guides for 313 of 313 rerouted nets from the full global route, 0 without
   eco guides: 5889 guides for 313 nets, 25 overflow markers in the full global route
   violations by iteration: 3818 258 193 7 6 6 0
   [INFO DRT-0267] cpu time = 02:42:49, elapsed time = 00:16:00, memory = 29117.04 (MB), peak = 32746.09 (MB)
   func slow setup worst slack 6.2 ps, hold worst slack 2.8 ps (extracted, after)
   func fast setup worst slack 192.4 ps, hold worst slack 2.8 ps (extracted, after)
   detailed route violations 0
   eco 2237.06 s 33532000 kB

The ECO took 37 min (r24: 1 h 35 min) at 12 threads. Its detailed route started from 3,818 violations
(r24: 10,819) and ended with none after seven iterations in 16 min. On its extracted routes setup is
+6.2 ps at SS and hold +2.8 ps at SS and FF. The mode sessions on the ECO database read +5.5 ps setup
at SS in func and bist and +2.8 ps hold in all four modes.

.. code-block:: none

   func     slow setup worst slack     5.5 ps, hold worst slack     2.8 ps
   func     fast setup worst slack   192.4 ps, hold worst slack     2.8 ps
   shift    slow setup worst slack  3317.0 ps, hold worst slack     2.8 ps
   capture  slow setup worst slack   917.0 ps, hold worst slack     2.8 ps
   final 56.00 s 1108092 kB
   antenna violations 0
   fill cells 297317
   stream: build/urtica_fac/6_final.gds, 199 cells, 0 errors

r25: sign-off
-------------

The full sign-off of r25's final database (``signoff run signoff/urtica_fac.toml -j 4``, 45 min, with the
pending rows of r23 that stood in r25's build commit):

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  clocks       44 of 45 items passed, 1730 s
           fail pending/*: nothing fails under the pending row urtica_fac:clocks: remove the row
   OPEN  electrical   1 of 25 items passed, 778 s
           fail slew/func/SS: 10 pins over; worst _52641_/A1 0.4377 ns (at most 0.32), u_out_slice.skid_q[474]_reg/D 0.4377 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _52639_/Y 26.42 fF (at most 23.04)
           fail slew/func/TT: 5 pins over; worst u_out_slice.skid_q[484]_reg/D 0.387 ns (at most 0.32), _52564_/A1 0.387 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_out_slice.skid_q[484]_reg/D 0.3712 ns (at most 0.32), _52564_/A1 0.3712 ns (at most 0.32)
   PASS  slack        96 of 96 items passed, 779 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  drc          3 of 3 items passed, 2690 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=9021.6 wire_length_um=8.7074e+05 power_mw=227.57 period_ns=1 setup_slack_ns=0.006211 hold_slack_ns=0.00275 ...

Setup and hold pass in all four modes at every corner (+6.2 ps setup, +2.75 ps hold), and so do routing,
LVS and DRC (r24: the ECO's 399 violations), equivalence, crossings, gatesim, drop, power (227.6 mW),
macros, constrained, exceptions, sdc, rtl, bench, coverage, mutants, levels, goals and record. Clocks
pass but for the stale row. One class is open: slew, 10 pins over the limit at SS and 5 at TT and FF,
and one driver over its load limit, all on three nets (r24: 15 pins):

.. code-block:: none

   _52639_/Y (AOI21x1, 408.2, 62.4) -> stage_data[474]: 2 loads at (408, 30), wire 25.4 fF
   place8252/Y (BUFx2, 403.9, 68.6) -> net7692: 5 loads at y = 3 to 6 um, wire 37.9 fF
   u_lane2/scan_out[8] (lane pin, 412, 55) -> net747 -> output795/A, pin 14.0 fF, wire 25.7 fF

The ECO's repair_design reported these pins before and after its repair: it buffers along the Steiner
tree from placement, and these routes detour far from it (25 to 38 fF of wire between pins 32 to 66 um
apart, in the spine's east side band), while ``_52639_`` is already the largest AOI21.

Own checks on r25's final database: targets, the scan flush through the 43 chains and the capture
simulation pass, each bad input fails, and flat timing passes in all four modes at SS and FF:

.. code-block:: none

   func     slow setup worst slack     4.5 ps, hold worst slack     2.8 ps, 0 drivers unannotated
   func     fast setup worst slack   192.4 ps, hold worst slack     2.8 ps, 0 drivers unannotated
   shift    slow setup worst slack  3317.0 ps, hold worst slack     2.8 ps, 0 drivers unannotated
   capture  slow setup worst slack   917.0 ps, hold worst slack     2.8 ps, 0 drivers unannotated
