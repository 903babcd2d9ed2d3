r33 Clock-gate clones merged in the ECO's fix round
==================================================

r33 continues r32 in the same clean clone and build folder. r32's top target check failed on
``scan:lockups``: chain 84 passed from the flops of the clock gate ``u_out_slice.g_word[0].u_skid_gate``
to those of ``clone_1_u_out_slice.g_word[0].u_skid_gate.u_icg`` without a lockup latch. r32's record put
that clone on the place stage's repair. It is the tree builder's: ``clock_tree_synthesis`` clones a clock
gate whose sinks lie a long wire apart and moves the far sinks to the clone. The tree stage's log lists
the clone's net (``clonenet_1_...``, 2 sinks) before it builds any tree, and ``3_place.odb`` holds no
clone. The chains are stitched by clock net in the place stage, before the tree exists.

Three attempts, in this order, each started again in the same folder:

1. ``1244e98``: the place stage leaves every clock gate FIRM, since the tree builder clones no fixed
   gate, and the tree stage's balancing makes them PLACED again. The tree builder then cloned nothing
   (187 clock nets instead of 188), but the tree came out much deeper: register mean 660.1 ps at SS
   and 385.0 ps at FF against 521.9 and 316.1, skew 422.9 ps, and 11,572 hold buffers (9.10% of cell
   area) against 7,025 (5.74%). ``clock_tree_synthesis`` alone on the same placement, with the gates
   FIRM and with them PLACED, gave a register mean of 634.6 and 421.5 ps at SS. The run was stopped in
   its detailed route and the change reverted (``0af3149``). The place stage and the tree stage were
   run again and printed r32's figures (7,025 hold buffers, 512.1 um2, lanes 145.6 to 150.2 ps at FF).
   The stopped run had rewritten the route stage's stamp; it was made again from the same inputs, whose
   content was r32's, and given a date before r32's routed database by hand, so that r32's routed
   database and the ECO's first two rounds stood.
2. ``71cd9f2``: the ECO's fix round hangs the clone's tree on the gate's output and removes the clone.
   The gate then drove the wire to the clone's tree: 33.3 fF, 530.4 ps of slew and 212.4 ps of delay
   at SS, so that the gate's own 34 flops were clocked about 200 ps late. After extraction setup was
   -88.4 ps and hold -199.1 ps at SS. The placement estimate, on which the round's hold repair ran, had
   read no change. The run was stopped before the final stage.
3. ``39f6db0``: a clock buffer (``BUFx12``) beside the gate drives the clone's tree, and the fix round
   runs in two parts: the gates first, rerouted and extracted, then the sizing and the hold repair on
   that extraction.

Stage times
-----------

.. code-block:: none

   top   place 1181.86 s, cts 1206.48 s (gates FIRM, stopped in the route)
         place 1119.61 s, cts 960.33 s (r32's stages again)
         eco fix round 2281.34 s (attempt 2)
         eco fix round, gates 1983.40 s (attempt 3)

Fix round, first part (gates), on the slew round's database and extraction:

.. code-block:: none

   fix round on 5_eco: gates
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (routed, before)
   func fast setup worst slack 204.1 ps, hold worst slack 6.8 ps (routed, before)
   eco fix: clock gate clone clone_1_u_out_slice.g_word\[0\].u_skid_gate.u_icg removed;
            u_out_slice.g_word\[0\].u_skid_gate.u_icg_far_buffer beside the gate drives its 1 loads
            on u_out_slice.g_word\[0\].skid_clk_far
   cells changed 1, nets rerouted 5
   eco guides: 274 guides for 5 nets, 29 overflow markers in the full global route
   violations by iteration: 143 6 0
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (extracted, after)
   func fast setup worst slack 204.1 ps, hold worst slack 3.4 ps (extracted, after)
   0 pins over their slew limit and 0 over their load limit on the extracted routes

The five nets are the gate's and the buffer's new nets and the clone's three input nets. One of those
is the scan enable net whose 33 pins were over the slew limit after the slew round; rerouted from the
full global route, none of them is over.

Fix round, second part (sizing and hold), on the first part's database and extraction:

.. code-block:: none

   fix round on 5_eco_gates: sizing hold
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (routed, before)
   func fast setup worst slack 204.1 ps, hold worst slack 3.4 ps (routed, before)
   func slow setup worst slack 12.9 ps, hold worst slack -0.7 ps (0 buffers sized up for 0 pins over their slew or load limit, 0 left)
   [INFO RSZ-0032] Inserted 36 hold buffers.
   func slow setup worst slack 12.9 ps, hold worst slack 10.6 ps (hold repaired over capture/func/shift, placement estimate for new nets)
   func fast setup worst slack 204.1 ps, hold worst slack 10.2 ps (hold repaired over capture/func/shift, placement estimate for new nets)
   cells changed 36, nets rerouted 72
   eco guides: 530 guides for 72 nets, 27 overflow markers in the full global route
   violations by iteration: 90 0
   func slow setup worst slack 12.9 ps, hold worst slack 10.9 ps (extracted, after)
   func fast setup worst slack 204.1 ps, hold worst slack 10.2 ps (extracted, after)
   0 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0

   eco fix round, sizing and hold 1883.58 s

The four modes on the fix round's extraction (``5_eco_fix_slack.txt``): setup +12.9 ps at SS in
``func`` and ``bist``, +920.1 ps in ``capture`` and +3,320.1 ps in ``shift``; hold +10.9 ps at SS and
+10.2 ps at FF in every mode.

The final stage found no antenna violation and placed 300,955 fill cells; the GDS holds 197 cells with
the lane merged.

.. image:: pictures/top_r33_final.png
   :alt: r33, the final top with its four lanes

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran both levels' sign-off with the release bars, the lane's
beside the fix round and the top's (``-j 6``, about 40 min) beside the own checks and the hand-off:

.. code-block:: none

   SIGNOFF PASS fac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  slack        96 of 96 items passed, 584 s
   PASS  electrical   25 of 25 items passed, 581 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  drc          3 of 3 items passed, 2263 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=50508 die_area_um2=92927 core_area_um2=89620 cell_area_um2=8885.3
            wire_length_um=8.1794e+05 power_mw=226.86 period_ns=1 setup_slack_ns=0.012934
            hold_slack_ns=0.009842 timed_endpoints=99059 exceptions=18 excepted_endpoints=1159
   SIGNOFF PASS urtica_fac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its details: slew at most 306.4 ps at SS (``_70713_/A``), static IR drop 1.51% on VDD and 1.40% on VSS
(estimates on the typical-only SRAM views), port registers within 29.5 ps of the clock mean at SS in
``func``, clock slew at most 49.1 ps at TT. ``record`` compares with r32's figures, which the clone's
merge moved by less than its tolerance (cell area 8,885.3 against 8,885.5 um2, 5 fewer timed
endpoints). ``lock`` is not applicable in a clone outside the project's checkout; ``signoff run --only
lock`` on the same ``signoff/`` files passes at both levels.

Own checks
----------

.. code-block:: none

   target check: all passed                                  (lane, final database)
   PASS scan flush: 21 chains                                (lane, final netlist)
   PASS  scan:lockups  185 crossings between clock branches, 185 lockup latches, 0 crossings without one,
                       0 latches off a crossing or its branch, 0 members without a clock
   PASS  slvt 1.18%, hold_buffers 6.98% (8,663 buffers, 631.5 um2), scan:balance 0.40%,
         channels (widest 11.678 um), pins, layers
   target check: all passed                                  (top, final database)
   PASS scan flush: 43 chains                                (top, final netlist)
   PASS capture: 3 clocks
   PASS urtica_fac reset check, PASS fac_lane reset check
   flat timing: func slow +12.9 ps setup, fast +8.0 ps hold (every mode and corner positive)

Each bad input failed, as it must.

Hand-off
--------

The hand-off was built again from r33's final databases, and its netlist simulations pass:

.. code-block:: none

   netlist sims: scan shift PASS in 450 s
   netlist sims: bench built on the netlists in 1818 s
   netlist sims: tap PASS in 69 s
   netlist sims: bist PASS in 181 s
   PASS netlist sims: 3 simulations

``make signoff`` ended with both levels' verdicts, ``SIGNOFF PASS fac_lane`` and ``SIGNOFF PASS
urtica_fac``, and printed no error of its own.
