r32 Clean rebuild to the top's sign-off
======================================

r32 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an empty build folder, ending at
``98eeef5``. Its RTL is that of ``26c3876``. Its flow is r30's with three changes, each made while the
run went on, after which make was started again in the same clone and build folder and kept every
stage whose inputs' content had not changed:

- ``11f3004``: the lane's route stage runs at 12 threads (``LANE_ROUTE_THREADS``) instead of 4. The run
  had started from ``34afeb6`` and was stopped as that stage began.
- ``af9c015`` and ``98eeef5``: the ECO's fix round (``5_eco_fix.tcl``), which the top's final stage now
  takes. The make run on the first final database, from the slew round, was stopped while its own checks and
  the top's sign-off were starting, once the slew round's report showed the misses below. ``af9c015``'s fix round stopped on
  EST-0104 before it changed the database; ``98eeef5`` reads the parasitics again after the sizing.

The lane's final stage ran again at ``af9c015``, since ``6_final.tcl`` changed, and wrote the same
database, so the lane's views and every top stage up to the slew round stood.

Stage times
-----------

.. code-block:: none

   lane  synth 27.67 s, floorplan 22.88 s, place 178.38 s, cts 222.44 s, route 1734.36 s (15.3 GB), final 23.02 s
   top   synth 40.47 s, floorplan 20.03 s, place 1026.90 s, cts 864.14 s, route 2719.49 s (31.7 GB),
         eco full round 2868.84 s (37.2 GB), eco slew round 1789.55 s (31.5 GB),
         eco fix round 2347.16 s (32.1 GB), final 52.50 s

On this machine the lane's place stage took 0.75 times, the top's placement 0.66 times and the top's
route 0.43 times as long as on r30's. From the first start to the end of the fix round the run took
4 h 15 min, with three stops.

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

   slew round on 5_eco_full
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (routed, before)
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (slew and load repaired, 36 pins over the slew limit)
   eco: slew on net10084 (driver eco_slew_419474/Y, 49 loads), BUFx4f_ASAP7_75t_L eco_slew_1 at the driver
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (3 buffers at the drivers of 36 pins left over their slew or load limit)
   cells changed 3, nets rerouted 6, 0 of them only for a changed pin list
   violations by iteration: 68 7 1 0
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (extracted, after)
   func fast setup worst slack 204.1 ps, hold worst slack 6.8 ps (extracted, after)
   33 pins over their slew limit and 0 over their load limit on the extracted routes

The 33 pins are the scan enable pins of the output slice's skid registers and clock gates and of the
window's word registers, all on net10084 (49 loads) at up to 453.1 ps against 320. The full round had
put a BUFx4f at that net's driver (``eco_slew_4``, after ``load_slew10645``), and the slew round a
second one: ``eco_slew.tcl`` gives every such net a BUFx4f, which here was weaker than the net, so the
pins over the limit rose from 10 before the ECO to 36. That is a weakness of ``eco_slew.tcl`` that the
fix round makes up for and does not mend. The seven hold misses at SS (-0.7 to 0.0 ps in ``func``,
``bist`` and ``capture``) are staging SRAM outputs into ``stage_bist_rdata[433]`` to ``[448]``, whose
capture clock comes 218 ps after the SRAM's through the capture gate's tree; the full round had read
+10.0 ps there on its estimates.

Fix round:

.. code-block:: none

   fix round on 5_eco
   eco fix: slew at clone_1_u_out_slice.g_word[0].u_skid_gate.u_icg/SE, driver eco_slew_119539 from BUFx4f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (1 buffers sized up for 33 pins over their slew or load limit, 0 left)
   [INFO RSZ-0032] Inserted 35 hold buffers.
   func slow setup worst slack 12.9 ps, hold worst slack 10.6 ps (hold repaired over capture/func/shift, placement estimate for new nets)
   cells changed 36, nets rerouted 72
   eco guides: 635 guides for 72 nets, 30 overflow markers in the full global route
   violations by iteration: 184 8 1 0
   func slow setup worst slack 12.9 ps, hold worst slack 11.0 ps (extracted, after)
   func fast setup worst slack 204.1 ps, hold worst slack 10.2 ps (extracted, after)
   0 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0

The four modes on the fix round's extraction (``5_eco_fix_slack.txt``): setup +12.9 ps at SS in
``func`` and ``bist``, +920.1 ps in ``capture`` and +3,320.1 ps in ``shift``; hold +11.0 ps at SS and
+10.2 ps at FF in every mode. The final stage found no antenna violation and placed 300,949 fill cells;
the GDS holds 198 cells with the lane merged.

.. image:: pictures/top_r32_final.png
   :alt: r32, the final top with its four lanes

Sign-off
--------

The top's sign-off with the release bars (``-j 6``, about 40 min), beside the own checks and the hand-off:

.. code-block:: none

   PASS  slack        96 of 96 items passed, 513 s
   PASS  electrical   25 of 25 items passed, 503 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  routing      6 of 6 items passed, 1249 s
   PASS  clocks       44 of 44 items passed, 1866 s
   PASS  mutants, drc, levels, goals (and 20 more)
   FAIL  record       19 of 22 items passed, 0 s
           fail cell_area_um2: 8885.5, recorded as 9090.8 (within 182)
           fail excepted_endpoints: 1159, recorded as 1223 (within 0.02)
           fail wire_length_um: 8.1801e+05, recorded as 8.8691e+05 (within 1.77e+04)
   figures: ... synth_cells=50508 ... cell_area_um2=8885.5 wire_length_um=8.1801e+05 power_mw=226.86
            setup_slack_ns=0.012934 hold_slack_ns=0.009423 timed_endpoints=99064 exceptions=18 excepted_endpoints=1159
   SIGNOFF FAIL urtica_fac (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Its details: slew at most 306.4 ps at SS (``_70713_/A``) and 296 ps at TT (the sized-up scan enable
net), static IR drop 1.51% on VDD and 1.40% on VSS (estimates on the typical-only SRAM views), port
registers within 29.5 ps of the clock mean at SS in ``func``, clock slew at most 49.1 ps at TT. The
recorded figures were r28's; r32's layout differs from it in cell area (-2.3%), wire length (-7.8%)
and the endpoints that exceptions cover. The same sign-off without the release bars and with ``--record``
(the command refuses the two together; ``-j 8``, run beside the hand-off):

.. code-block:: none

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urtica_fac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures equal the release run's and are now the recorded ones. A release run that compares with
them has not been made.

Own checks
----------

.. code-block:: none

   target check: all passed                                  (lane, final database)
   PASS scan flush: 21 chains                                (lane, final netlist)
   FAIL  scan:lockups  186 crossings between clock branches, 185 lockup latches, 1 crossings without one
                       (chain 84 at u_out_slice.skid_q\[512\]_reg), 0 latches off a crossing or its branch
   target check: 1 failed                                    (top, final database)
   PASS slvt 1.18%, hold_buffers 6.98%, scan:balance 0.40%, pins, channels (widest 11.678 um), layers
   PASS scan flush: 43 chains                                (top, final netlist)
   PASS capture: 3 clocks
   PASS urtica_fac reset check, PASS fac_lane reset check
   flat timing: func slow +12.9 ps setup, fast +8.0 ps hold (every mode and corner positive)

Each bad input failed, as it must. The top's one failed target item comes from the place stage: its
repair cloned the clock gate ``u_out_slice.g_word[0].u_skid_gate`` (``clone_1_...``, whose clock net
``clonenet_1_...`` the clock tree stage found with 2 sinks) after the chains were stitched, so a chain
passes from the gate's branch to the clone's without a lockup latch. Sign-off times shift hold across
that link and finds it met. The same placement was made by r29 and r30, which never reached this check.

Hand-off
--------

The hand-off was built from r32's final databases: timing views and constraints for each corner in a
session of their own, and chain definitions (21 lane chains of 5,227 elements; 127 top chains, 43 of
them the spine's, 10,956 elements). Of its netlist simulations:

.. code-block:: none

   netlist sims: scan shift PASS in 548 s
   netlist sims: bench built on the netlists in 2104 s
   netlist sims: tap PASS in 91 s
   netlist sims: bist PASS in 156 s
   PASS netlist sims: 3 simulations

Note from r33: the clone was made by the tree builder (``clock_tree_synthesis``), not by the place
stage's repair as said above; ``3_place.odb`` holds no clone (see :doc:`r33_gate_clones`).
