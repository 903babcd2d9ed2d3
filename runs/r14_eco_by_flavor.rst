r14 Lane on the new shift constraints, clock leaves, the ECO by threshold flavor
================================================================================

The lane was rebuilt from its floorplan on the shift-mode constraints of ``4061e71``, and the top from
synthesis on that lane, with the clock-tree and route-repair changes of ``9816074``. The timing ECO was
rewritten after two trials on r13's routed top (``0501e39``). Trials on r13's databases ran from
checkouts outside the build, each named below.

Trials on r13's routed top
--------------------------

**Slew after routing.** The extracted wires of r13 against the global routes' estimate, net by net over
the 21,333 nets that both name (capacitance, extracted over estimated):

.. code-block:: none

   percentile   10%    25%    50%    75%    90%    99%
   ratio        0.81   0.97   1.10   1.23   1.36   1.80

The nets over the slew limit are mostly weak drivers on 50 to 440 um of wire (``BUFx2`` on the repair
buffers' 420 um nets across an inner lane, ``SDFHx1`` outputs on 60 to 110 um). The repair on the global
routes now keeps 20% in hand on slew and load (``route_repair_design_args``).

**Clock slew.** The worst clock pin of r13's sign-off, ``u_bist.check_low[29]``, hangs on
``clkbuf_4_10_0`` of the BIST's seed clock, which stood 163 um from its eleven registers: the tree
builder left a buffer of a small gated tree at its branch point. The clock-tree stage now moves a buffer
to the median of its registers wherever one of them lies over 50 um away
(``top_clock_leaves.tcl``); on r13's tree that moves 13 buffers, among them the window words' gates'
leaf buffers that set r13's port-register skew.

**Port registers.** With every port timed in ``clk``, the scan ports and every startpoint of a path to an
output included, the project's set holds 1,643 registers on r13's routed top, against sign-off's 1,636
(1,545 with the stream ports alone), and sign-off's worst window word is among them.

**Levels.** A sign-off run of ``levels`` alone on r13's final databases, from a checkout whose
``build/signoff/fac_lane`` holds the lane's passing run, passes; only the pending row fails, since
nothing fails under it. The row is removed; the full run's failure in r13 was not reproduced.

**The ECO.** Two trials of the stage on r13's routed database, each from a separate build folder:

.. code-block:: none

   wires off the changed cells' nets only, no slew margin:  1193 cells changed, 2381 nets rerouted
   the same with 20% slew and load margin:                   1800 cells changed, 3547 nets rerouted
     detailed routing, first attempt: DRT-1231 u_bist.g_stage[0].u_slice.mismatch_q[9]_reg/SE after 40%
     of the first iteration (9,110 violations by then)
     second attempt, the cell's row neighbourhood rerouted too: 41,851 violations after the first iteration

The pin without an access point belongs to a cell that the ECO neither moved nor resized, on nets whose
wires were all left in place; the router stopped on it again when started from the saved, repaired
database (pin access 244 s, stopped after 976 s). Its first iteration with 3,547 rerouted nets left as
many violations as the whole top's first routing iteration (r13: 29,419), so rerouting that many nets
costs about a second route. The ECO now repairs setup first by threshold flavor, which changes no wire:

.. code-block:: none

   eco: threshold round 1, 668 paths missing setup at SS, 2016 cells swapped, worst slack now -38.0 ps
   eco: threshold round 2, 8 paths missing setup at SS, 35 cells swapped, worst slack now -21.5 ps
   eco: threshold round 3, 1 paths missing setup at SS, 1 cells swapped, worst slack now -13.4 ps
   after: setup -13.4 ps at SS, hold -21.8 ps at FF and -25.8 ps at SS (unchanged), 2052 swaps, 9 s

The resizer then repairs what is left and only its changes are rerouted. ``repair_timing -sequence
vt_swap`` crashed (signal 11) on the same database, so the swaps are the project's own script
(``eco_vt.tcl``).

Lane
----

The lane's floorplan, placement and clock tree were rebuilt on the new shift constraints and came out as
before (1,544 hold buffers, 2.85% of cell area). Its first routing was lost: ``5_route.tcl`` was edited
while the stage ran, OpenROAD read the changed file mid-run and stopped on a garbled line
(``extract_parasitics -ext_model_fib``), and make deleted the database. The second routing ran at 8
threads and took as long as at 4 (3,167 s against 3,157 s), so the lane stays at 4.

Its sign-off failed on hold, at -11.8 ps at FF from ``rst_n`` into ``lane_rst_n_reg`` (72 endpoints),
and on six pins up to 335.5 ps of slew at SS. The global routes had shown the hold miss already
(-16.6 ps at FF), and the lane had no repair after its clock tree. DRC and LVS failed on a stale GDS,
since ``make lane-views`` does not stream it (``make lane-final`` and ``make signoff`` do).

.. code-block:: none

   func slow setup worst slack 67.5 ps, hold worst slack 4.7 ps (global routes)
   func fast setup worst slack 267.2 ps, hold worst slack -16.6 ps (global routes)
   FAIL  slack        fail hold/func/FF: -0.011842 ns (at least 0), rst_n to lane_rst_n_reg/D; 72 of 10750 endpoints miss
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst _33944_/A2 0.3355 ns (at most 0.32)

The lane now repairs on its global routes as the top does, with the same 20% in hand on slew and load.
Built from a checkout of ``9816074`` with that setting, in a build folder of its own:

.. code-block:: none

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0032] Inserted 132 hold buffers.
   violations by iteration: 10559 2309 1983 154 29 1 1 0
   route 3419.09 s 12241344 kB
   func     slow setup worst slack    65.1 ps, hold worst slack    29.9 ps
   func     fast setup worst slack   230.2 ps, hold worst slack     8.1 ps
   shift    fast setup worst slack  4867.9 ps, hold worst slack     8.1 ps

The route stage's report line after the repair reads -801.1 ps of setup at SS, because the lane's hold
repair frees ``scan_en`` and the stage does not set its case again before that report; the extracted
figures above come from the mode sessions, which read each mode's constraints.

Signed off from the same checkout and build folder, the first run failing only on ``record``, since the
figures moved from r12's beyond its 2% (wire length 210,229 um against 205,766, and two exceptions
against one: the shift case now stands on the scan flops' pins and the other modes' on the port). A
second run wrote the lane's figures to ``runs/signoff.csv`` with ``--record``:

.. code-block:: none

   FAIL  record       fail exceptions: 2, recorded as 1 (within 0.02)
                      fail wire_length_um: 2.1023e+05, recorded as 2.0577e+05 (within 4.12e+03)
   SIGNOFF PASS fac_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.065092 hold_slack_ns=0.008128 power_mw=34.583 wire_length_um=2.1023e+05

``lock`` had no locked copy to compare with in that checkout's folder; it runs in CI on every landing.
The lane that the top of this run stands on is the earlier routing without the repair (its views were
written before the sign-off showed the miss), so the top is built on a lane that fails hold by 11.8 ps
on its own.

Top: placement and clock tree
-----------------------------

The top was placed on that earlier lane (52,586 cells, 7,845.4 um2, 85.61% of the core with taps and
macros) and its first clock-tree stage stopped at once: the leaf script read the database unit, which
the stage sets only after the hook. With that fixed:

.. code-block:: none

   clock leaves: 11 buffers moved to their registers' median
   port gates 1: 45 gates, register mean 421.0 ps, worst gate mean 52.3 ps off, 31 moved (slow corner)
   port gates 5: 45 gates, register mean 433.2 ps, worst gate mean 29.8 ps off, 10 moved (slow corner)
   slow corner: 1639 port registers from 412.9 ps (u_out_slice.skid_q[509]_reg/CLK) to 525.8 ps
                (length_data[22]_reg/CLK), register mean 450.5 ps, worst offset 75.2 ps
   u_lane0 .. u_lane3: 41.8, 58.2, 39.8, 53.0 ps ahead of the registers (fast corner), target 161.0
   hold buffers 9027, 658.1 um2, 7.29% of 9029.6 um2 standard cell area
   func     slow setup worst slack   -10.2 ps, hold worst slack    14.0 ps
   func     fast setup worst slack   204.6 ps, hold worst slack    -2.6 ps

Two things went the wrong way. The port registers now include the scan chains' ends, and their spread
grew to 75.2 ps at SS (r13 on its narrower set: 52.0 ps); the gate moves oscillate after the third
round. The lanes hang about 110 ps late: this tree's register mean is 265.7 ps at FF against r13's
327.6, so a lane's pin must see the clock near 105 ps, and the earliest tap, wired straight to the lane's
buffer across up to 300 um, gave 205 to 223 ps. The stage's loop found no earlier tap and stopped with
the error standing. A lane needs a repeated clock path from the root, or the register tree a delay at
its root, for the next build.

Top: routing
------------

.. code-block:: none

   global route overflow markers 499
   func slow setup worst slack -78.0 ps, hold worst slack -2.2 ps (global routes)
   func slow setup worst slack -41.6 ps, hold worst slack 25.0 ps (global routes, repaired)
   func fast setup worst slack 204.6 ps, hold worst slack 3.5 ps (global routes, repaired)
   [INFO RSZ-0034] Found 271 slew violations.
   [INFO RSZ-0038] Inserted 157 buffers in 187 nets.
   [INFO RSZ-0032] Inserted 865 hold buffers.
   violations by iteration: 23464 3769 3133 405 255 224 195 146 ... 111 173 130 113 106 106
   detailed route violations 102
   route 6781.92 s 30015388 kB

The first iterations did less work than r13's (23,464 and 3,769 against 29,419 and 6,557), but the
router stopped at its 30-iteration limit with 102 violations, all on two nets that cross an inner lane:
``clknet_3_0_0_clk_regs``, from a tree buffer at the spine's west edge to a leaf buffer in the channel
between ``u_lane0`` and ``u_lane1`` (74 of them, shorts to the lane's M6 supply straps and its
obstructions), and ``lane_data[378]`` across ``u_lane2``. The global routes kept 771 overflow markers
after the repair (r13: 437), so the M6 bands over the inner lanes had no track left for either net.

.. image:: pictures/top_r14_route.png
   :width: 900

Top: timing ECO
---------------

The stage first stopped right after the swaps, in ``repair_design`` (``EST-0104 inconsistent parasitics
state``): the swaps leave the resizer's parasitics in a state it refuses. The parasitics are now read
again after the swaps, before any net changes, and the stage was run again by hand on the same routed
database with the flow's command line (a second make would have rebuilt the lane first, whose
configuration had changed in the meantime).

.. code-block:: none

   func slow setup worst slack -83.5 ps, hold worst slack -9.6 ps (routed, before)
   func fast setup worst slack 195.2 ps, hold worst slack -45.1 ps (routed, before)
   eco: threshold round 1, 281 paths missing setup at SS, 976 cells swapped, worst slack now -4.8 ps
   [INFO RSZ-0034] Found 388 slew violations.
   [INFO RSZ-0038] Inserted 241 buffers in 321 nets.
   [INFO RSZ-0032] Inserted 575 hold buffers.
   func slow setup worst slack 0.6 ps, hold worst slack 31.7 ps (repaired, placement estimate for changed nets)
   func fast setup worst slack 204.2 ps, hold worst slack 15.0 ps (repaired, placement estimate for changed nets)
   cells changed 895, nets rerouted 1732, 0 of them only for a changed pin list

The worst hold misses on the routes are scan inputs (``u_nw_forward.capture_q[13]_reg/SI`` at -45.1 ps at
FF), which the clock-tree stage's estimate had at -2.6 ps: the extracted tree's skew is far above the
estimate's, as in r13. The slew count is the repair's own, with its 20% margin (over 256 ps).

Its detailed routing started after about ten minutes of pin access and stopped again at 30%
of its first iteration, 3,087 violations by then, on a scan enable pin (``DRT-1231``,
``lane_data[146]_reg/SE``; whether the repair had touched that cell was not checked), and began again
with that cell's nets rerouted as well.

.. code-block:: none

   [ERROR DRT-1231] Pin lane_data\[146\]_reg/SE does not have access point
   eco: lane_data\[146\]_reg/SE has no access point, its cell's nets are rerouted
   [INFO DRT-0199]   Number of violations = 15330.
   [INFO DRT-0267] cpu time = 01:21:24, elapsed time = 00:20:53, memory = 27718.27 (MB), peak = 29010.65 (MB)

The second attempt's first iteration left 15,330 violations after 21 minutes, two thirds of the full
route's first iteration (23,464) for 1,732 rerouted nets, and the stage was stopped in its second
iteration, an hour in, so that this run could be recorded. The ECO's routing therefore has not been measured to
its end, and no final database, sign-off or own check was made of the r14 top. Even without its
resizer part, the ECO would leave hold at -45.1 ps at FF: the clock tree's skew on the routes, not the
data paths, is the next cause to remove, together with the lanes' late clocks and the band congestion.

.. list-table:: The top, r13 against r14
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - setup at SS on the extracted routes
     - -132.4 ps
     - -83.5 ps
   * - the same after the flavor swaps (no new routing)
     - -13.4 ps (trial)
     - -4.8 ps
   * - hold at FF on the extracted routes
     - -21.8 ps
     - -45.1 ps
   * - global route overflow markers, first and after repair
     - 908, 437
     - 499, 771
   * - detailed route violations left
     - 0
     - 102
   * - route stage
     - 2 h 12 min
     - 1 h 53 min
   * - lanes ahead of the register mean at FF (target 161 ps)
     - 144.7 to 164.2 ps
     - 39.8 to 58.2 ps
