r32 Clean rebuild to the top's sign-off
======================================

r32 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``11f3004`` with an empty build
folder. Its RTL is that of ``26c3876`` and its flow that of r30, but for the lane's route stage, which
runs at 12 threads (``LANE_ROUTE_THREADS``) instead of 4. The run was first started from ``34afeb6``; it
was stopped as the lane's route stage began, and make, started again from ``11f3004`` in the same build
folder, kept the stages before it, whose inputs had not changed.

Stage times
-----------

.. code-block:: none

   lane  synth 27.67 s, floorplan 22.88 s, place 178.38 s, cts 222.44 s, route 1734.36 s (15.3 GB), final 23.02 s
   top   synth 40.47 s, floorplan 20.03 s, place 1026.90 s, cts 864.14 s, route 2719.49 s (31.7 GB),
         eco full round 2868.84 s (37.2 GB), eco slew round @SLEW@, final @FINAL@

On this machine the lane's place stage takes 0.75 times and the top's route 0.43 times as long as on
r30's.

Lane
----

At 12 threads the lane's detailed router gives the same violations by iteration as at 4 (10559 2309 1983
154 29 1 1 0) and the same final database (sha256 ``b989a58502c4...``, as r14 and r30). The global route's
report line after the repair reads -801.1 ps of setup at SS, as in r14, where the cause is given. The
lane's sign-off with the release bars ran beside the top's placement:

.. code-block:: none

   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=21418 ... wire_length_um=2.1023e+05 power_mw=34.583 period_ns=1
            setup_slack_ns=0.065092 hold_slack_ns=0.008128 timed_endpoints=43928 exceptions=2
   SIGNOFF PASS fac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's checkout; ``signoff run --only lock`` on the
same ``signoff/`` files passes at both levels.

Top
---

Synthesis, floorplan, placement, clock tree and route give r30's figures: 50,517 cells at synthesis,
placement +62.8 ps at SS with 52,728 cells (7,859.7 um2), 7,025 hold buffers (5.74%), 22 overflow
markers, -25.4 ps setup at SS and -3.3 ps hold at FF on the repaired global routes, the detailed router's
violations by iteration 20251 3071 2101 96 14 13 13 0, and 0 at the end.

ECO, full round on the routed database:

.. code-block:: none

   func slow setup worst slack -60.0 ps, hold worst slack 8.1 ps (routed, before)
   func fast setup worst slack 206.9 ps, hold worst slack 2.5 ps (routed, before)
   func slow setup worst slack 10.9 ps, hold worst slack -10.7 ps (460 cells swapped to a faster flavor)
   func fast setup worst slack 206.9 ps, hold worst slack -9.3 ps (4 cells swapped to RVT for hold)
   func slow setup worst slack 10.9 ps, hold worst slack 8.1 ps (7 buffers at the drivers of 10 pins left over their slew or load limit)
   func slow setup worst slack 10.9 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   cells changed 109, nets rerouted 215, 2 of them only for a changed pin list
   eco guides: 3533 guides for 215 nets, 28 overflow markers in the full global route
   violations by iteration: 1749 117 59 19 2 0
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (extracted, after)
   func fast setup worst slack 204.4 ps, hold worst slack 6.8 ps (extracted, after)
   36 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0

The detailed router ended with no violation, so the router passes of ``ffddcd8`` did not run. The hold
repair inserted 61 buffers (RSZ-0064 in its first pass). On the extracted routes hold at SS is 0.7 ps
short in ``func``, where the placement estimate had +10.0 ps.

Slew round:

.. code-block:: none

@SLEWROUND@
