r34 Clean rebuild of the current flow, not finished
===================================================

r34 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``43c0abd`` with an empty build
folder, started once and not restarted. Its RTL, constraints and flow are those of ``39f6db0``; the
commits after it change documents and run records only. No stamp, database or report was edited.

The run reached the lane's sign-off and the top's ECO. On this machine it needs about 9 h to its end,
longer than the machine runs at a stretch, so the top's sign-off, its own checks and the hand-off
had not run when this record was written (5 h 50 min after the start, in the first part of the ECO's fix
round). The
top is therefore not signed off by this run, and ``signoff/pending`` keeps the row ``rebuild``.

Stage times
-----------

.. code-block:: none

   lane  synth 49.72 s, floorplan 37.59 s, place 308.12 s, cts 353.83 s, route 3811.60 s (15.1 GB),
         final 34.56 s
   top   synth 71.52 s, floorplan 39.54 s, place 1577.80 s, cts 1326.13 s, route 4647.86 s (31.4 GB),
         eco full round 5112.17 s (36.8 GB), eco slew round 3101.63 s (31.6 GB)

This machine runs the flow 1.7 to 2.2 times as long as r32's (lane route 2.2, top placement 1.5, top
route 1.7, ECO full round 1.8). The rest, from r32's times at the same ratio: the fix round's two parts
about 1 h 55 min, the final stage 2 min, and the top's sign-off beside the own checks and the hand-off
about 1 h 15 min.

Lane
----

The lane's synthesis gives 21,422 cells in the flow's count, its place stage +127.5 ps at SS, and its
detailed router at 12 threads the violations by iteration 10559 2309 1983 154 29 1 1 0. The final
database has the sha256 ``b989a58502c4...``, that of r14, r30 and r32. The lane's views were written one
corner a session. Its sign-off with the release bars ran beside the top's flow, in 58 min:

.. code-block:: none

   PASS  slack        72 of 72 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2917 s
   PASS  mutants      2 of 2 items passed, 3475 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=21418 ... cell_area_um2=3926.5 wire_length_um=2.1023e+05 power_mw=34.583
            period_ns=1 setup_slack_ns=0.065092 hold_slack_ns=0.008128 timed_endpoints=43928
   SIGNOFF PASS fac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's checkout; ``signoff run --only lock`` on the
same ``signoff/`` files passes at both levels. The lane's own target checks and scan flush on its final
netlist run in the same make step as the top's, after the top's final stage, and had not run.

Top
---

Every top stage so far prints r32's figures: 50,517 cells at synthesis, placement +62.8 ps at SS with
52,728 cells (7,859.7 um2), a tree with a register mean of 521.9 ps at SS and 316.1 ps at FF, 7,025 hold
buffers (512.1 um2, 5.74%), 22 overflow markers, -25.4 ps setup at SS and -3.3 ps hold at FF on the
repaired global routes, the detailed router's violations by iteration 20251 3071 2101 96 14 13 13 0,
and 0 at the end. ECO, full round on the routed database:

.. code-block:: none

   func slow setup worst slack -60.0 ps, hold worst slack 8.1 ps (routed, before)
   func fast setup worst slack 206.9 ps, hold worst slack 2.5 ps (routed, before)
   func slow setup worst slack 10.9 ps, hold worst slack -10.7 ps (460 cells swapped to a faster flavor)
   func fast setup worst slack 206.9 ps, hold worst slack -9.3 ps (4 cells swapped to RVT for hold)
   func slow setup worst slack 10.9 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   cells changed 109, nets rerouted 215, 2 of them only for a changed pin list
   eco guides: 3533 guides for 215 nets, 28 overflow markers in the full global route
   violations by iteration: 1749 117 59 19 2 0
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (extracted, after)
   36 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0

Slew round:

.. code-block:: none

   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (3 buffers at the drivers of 36 pins left over their slew or load limit)
   cells changed 3, nets rerouted 6, 0 of them only for a changed pin list
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (extracted, after)
   func fast setup worst slack 204.1 ps, hold worst slack 6.8 ps (extracted, after)
   33 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0

These are r32's lines: up to the end of the ECO's slew round the clean rebuild repeats r32, whose slew
round gave the database that r33's fix round started from. Whether the fix round and the final stage give r33's database, and whether the top's sign-off passes on
it, only the end of such a run shows.
