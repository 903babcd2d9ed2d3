r13 Spine RTL for the top's setup misses, lane clocks by measurement, port gates by word
======================================================================================

The top was rebuilt from synthesis on the lane of r12, after three changes to the spine's RTL past its
freeze, each with a report of r11 or r12 as its reason, and a change to how the clock-tree stage hangs
the lanes' clock pins. Commits ``22504a3`` (RTL), ``7ec3a37`` (output slice), ``f402f18`` (clock tree).

Changes
-------

- ``fac_out_slice``: the main register's select between the skid and the input beat was a function of
  ``m_axis_tready`` (r11: -170.9 ps at SS over 1,180 endpoints). Whenever the main register loads while
  the skid holds a beat it loads from the skid, so the select is now the registered skid state alone and
  the port reaches only the valid and ready flops and the gate enables.
- ``fac_staging``: the staging pair select drove 512 data loads through a chain of six buffers (r12:
  -173.0 ps into ``m_axis_tdata[422]``). It is kept as sixteen copies, one per output word with its 32
  loads. Each copy toggles on its own output, so synthesis keeps all sixteen, and an assertion holds
  them equal to the control copy. No pipeline stage is added, so the latency stays at 31 of 34 cycles.
- ``fac_out_slice`` again: its two clock gates drove all 529 bits of each register, and on r12's clock
  tree the gated tree spread the port registers from 391 to 477 ps against a register mean of 489 ps at
  SS. The registers are now gated by word, sixteen gate pairs of 33 flops each.
- Clock tree: a lane's clock is measured again after all macros hang on the tree, and each lane is then
  brought within 4 ps of its target by an earlier tap when late or by a delay buffer in front of its pin
  when early (r12: lanes 135 to 170 ps ahead of the register mean against 160.5 ps; ``u_lane0``, 25 ps
  late, missed hold on its inputs). The lanes weigh distance at a quarter of the SRAMs' cost. A first
  trial that placed each lane's buffer at its tap, driving the long wire itself, left the outer lanes
  134 and 106 ps late and was dropped.

Two other trials on the same placement were dropped. Moving every clock gate and every leaf buffer of
the ungated tree to a tap that brings its registers to the mean closed a loop in the clock network,
which the stage's gate check stopped (``gates: loops``), and raised the mean by 18 ps in three rounds.

The bench passes on the changed RTL (``signoff --only design,bench``), with the same throughput and
latency figures as before. Top synthesis gives 49,008 cells (r12: 49,105).

Placement and clock tree
------------------------

.. code-block:: none

   scan_stitch: 10655 flops in 43 chains of 247 to 248, 158 lockup latches
   func     setup worst slack -0.4 ps, total negative slack -0.4 ps (slow corner)
   cells 52866, cell area 7930.8 um2, SLVT 0.0%
   u_lane0 clock 166.5 ps, 160.5 ps ahead of the registers (fast corner)
   u_lane1 clock 168.8 ps, 158.2 ps ahead of the registers (fast corner)
   u_lane2 clock 162.9 ps, 164.2 ps ahead of the registers (fast corner)
   u_lane3 clock 182.4 ps, 144.7 ps ahead of the registers (fast corner)
   hold buffers 9193, 670.2 um2, 7.32% of 9158.0 um2 standard cell area
   slow corner: 1545 port registers from 504.6 ps (m_axis_tdata[3]_reg/CLK) to 584.9 ps, register mean 556.6 ps, worst offset 52.0 ps
   fast corner: 1545 port registers from 296.8 ps (m_axis_tdata[3]_reg/CLK) to 346.6 ps, register mean 327.6 ps, worst offset 30.8 ps
   func     slow setup worst slack   -16.5 ps, hold worst slack     0.9 ps
   func     fast setup worst slack   200.2 ps, hold worst slack    -2.2 ps

The lanes sit within 16 ps of their target (r12: 25 ps). ``u_lane3`` is the one left at 16 ps, after
the eight rounds that the stage allows. Hold on the placement's estimate is -2.2 ps at FF (r12: -15.4
ps). The port registers come within 52.0 ps of the register mean at SS, against 50 (r12's tree, measured
the same way: 98.3 ps). The tree builder still hangs the clock gates on a tree of its own, and what is
left is the spread between the word gates, from ``m_axis_tdata[3]`` early to ``m_axis_tdata[375]`` late.

Global routing
--------------

.. code-block:: none

   global route overflow markers 908
   func slow setup worst slack -150.6 ps, hold worst slack -42.4 ps (global routes)
   func slow setup worst slack -72.8 ps, hold worst slack -15.4 ps (global routes, repaired)
   func fast setup worst slack 200.2 ps, hold worst slack -30.0 ps (global routes, repaired)

After the repair 437 overflow markers are left (r12: 424), 379 of them one gcell row along a band over
an inner lane at a usage of 5 against 4. The nets in those rows are the outer lanes' buses
(``out_plane``, ``lane_data``), the root clock net, which reaches ``u_lane0``'s and ``u_lane2``'s clock
buffers across the inner lanes, and five nets between long-wire buffers that the placement's repair put
in the channels on each side of an inner lane. A band row holds four M6 tracks, so any net beyond the
buses' own overflows it; r12's first global route had 172 such markers, r13's 681.

Untimed shift paths
-------------------

A probe of the hand-off constraints found that in ``shift`` the flops behind a clock gate have no timed
path to their scan input. With ``scan_en`` held at 1 by the case analysis, OpenSTA disables the clock
gate's rising ``CLK`` to ``GCLK`` arc, so no rising edge reaches the gated flops. Counted with
``find_timing_paths`` to each scan flop's ``SI`` pin in ``shift``:

.. code-block:: none

   lane, r12 final database          4306 of 5202 scan inputs with no path
   top, r12 routed database          8082 of 10618
   with the case on the scan flops' SE pins alone:
   lane                              0 of 5202    shift hold +4.6 ps at FF (+13.0 before)
   top, r12 routed database          6 of 10618   shift hold -24.0 ps at FF (-15.6 before)

The constraints now set the case on the scan flops' ``SE`` pins alone (commit after this run). The
flows of r12 and r13 repaired hold in ``shift`` without these paths, and sign-off judged ``shift`` the
same way, so neither has seen them. The lane's gated scan paths meet hold on its final database. The
top's miss at -24.0 ps on r12's routes is on ``stage_bist_rdata[263]_reg`` and ``lane_data[347]_reg``
scan inputs; the clock-tree stage's hold repair in ``shift`` covers them from the next build on. Of the six
scan inputs still without a path at the top, the four looked up in the chain file each follow a lockup
latch; why these six have no timed path and the other lockups' followers have one was not traced.

Port gates on the ungated tree
------------------------------

For the next build, the clock-tree stage moves each clock gate above a port register to the tap of the
ungated tree that brings the mean of its registers to the mean of all registers, at the slow corner. Only
a gate hung on the ungated tree moves, and only onto it, so no gate can end up behind another gate. A
trial on r13's placement, run as a separate clock-tree stage outside the build (not routed):

.. code-block:: none

   port gates 1: 18 gates, register mean 513.7 ps, worst gate mean 40.5 ps off, 10 moved (slow corner)
   port gates 3: 18 gates, register mean 516.9 ps, worst gate mean 13.2 ps off, 2 moved (slow corner)
   slow corner: 1545 port registers from 525.4 ps to 587.9 ps, register mean 564.4 ps, worst offset 39.0 ps
   fast corner: 1545 port registers from 302.3 ps to 355.6 ps, register mean 331.3 ps, worst offset 29.0 ps
   u_lane0 .. u_lane3: 160.0, 159.8, 162.1, 156.3 ps ahead of the registers (fast corner)
   hold buffers 7840, 571.5 um2, 6.31% of 9058.4 um2 standard cell area

.. list-table:: Clock tree of r13 and the trial, on the placement's estimate
   :header-rows: 1

   * - Figure
     - r12
     - r13
     - trial
   * - port registers, worst offset from the mean at SS
     - 98.3 ps
     - 52.0 ps
     - 39.0 ps
   * - lanes, worst error against their target at FF
     - 25.4 ps
     - 15.8 ps
     - 4.2 ps
   * - hold buffers, share of cell area
     - 5.23%
     - 7.32%
     - 6.31%

Detailed routing
----------------

.. code-block:: none

   route 7938.24 s 30694724 kB
   violations by iteration: 29419 6557 5784 553 253 168 112 112 57 16 12 7 7 0
   detailed route violations 0

The detailed router ends clean in its fourteenth iteration (r12: tenth) and the stage takes 2 h 12 min
at 14 threads (r12: 2 h 8 min), most of it in the first three iterations as before. On the extracted
routes, each mode in a session of its own:

.. code-block:: none

   func     slow setup worst slack  -132.4 ps, hold worst slack   -25.8 ps
   func     fast setup worst slack   207.7 ps, hold worst slack   -21.8 ps
   shift    slow setup worst slack  3390.2 ps, hold worst slack    -2.7 ps
   shift    fast setup worst slack  3671.4 ps, hold worst slack   -10.6 ps
   capture  slow setup worst slack   990.2 ps, hold worst slack   -25.8 ps
   capture  fast setup worst slack  1271.4 ps, hold worst slack   -21.8 ps

Neither of the two paths that set r11's and r12's setup misses is among the worst now. The worst runs
from ``u_compactor.u_pack.plane_count_q[8]`` into ``u_compactor.pack_data[521]``: the launching register
is clocked 103 ps after the capturing one (662 against 560 ps at SS), through a leaf buffer that drives a
long wire (114 ps in one stage), while the capture sits behind the pack gate, and the data path spends
289 ps in one ``NAND2x1`` driving the plane-count select across the pack register.

.. image:: pictures/top_r13_route.png
   :width: 900

Timing ECO
----------

The ECO stage repaired the routed database on its own estimate, then took the wires off every net that
the changes touch, and off the nets of each changed cell's row neighbourhood, and routed them again:

.. code-block:: none

   func slow setup worst slack -132.4 ps, hold worst slack -25.8 ps (routed, before)
   func slow setup worst slack 0.1 ps, hold worst slack 15.2 ps (repaired, placement estimate for changed nets)
   func fast setup worst slack 207.7 ps, hold worst slack 15.0 ps (repaired, placement estimate for changed nets)
   cells changed 1206, nets rerouted 5839, 0 of them for a violation left by routing
   [INFO DRT-0199]   Number of violations = 40099.
   [INFO DRT-0267] cpu time = 01:50:01, elapsed time = 00:28:07, memory = 28443.09 (MB), peak = 29893.91 (MB)

The first iteration of its detailed routing left 40,099 violations, more than the full route's first
iteration (29,419), after two pin-access passes of 6 min each. A sign-off started beside it, on the
database without the ECO, was stopped by the kernel's out-of-memory killer during its equivalence
check, at 8.4 GB for the sign-off's own process beside the ECO's 30 GB. The ECO was then stopped, after
66 min, since at its rate it would not have ended in time for its final stage and a sign-off. Taking the wires off whole row neighbourhoods makes the ECO a second full route of the spine's
dense areas; the next ECO takes the wires off only the nets whose pins
changed or moved, and leaves the rest to the router's own repair.

The final stage and the sign-off below were therefore run on the detailed route without the ECO: the
final stage script on r13's ``5_route.odb`` in a separate build folder, with the configuration's
``final_source`` set to ``5_route``, then the GDS stream and the sign-off from a checkout of the same
commit whose ``build/`` holds that final database beside the lane's build.

.. code-block:: none

   final 61.08 s 1190800 kB
   antenna violations 0
   fill cells 340621
   stream: 6_final.gds, 196 cells, 0 errors

Sign-off and own checks
-----------------------

.. code-block:: none

   PASS  routing      (r11: 23 detailed-route violations)
   PASS  lvs          (r11: one short of VDD and VSS to lane_bist_done[0])
   PASS  ir           ir_drop_pct=1.535 ir_drop_mv=10.746 (r11: 4.41%)
   PASS  crossings    (r11: chain 107 ended in cfg_clk)
   PASS  constrained  (r11: three scan ports had their hold checks cut)
   PASS  drc          3 of 3 items passed, 1964 s
   OPEN  slack        fail setup/func/SS: -0.13241 ns, u_compactor.u_pack.plane_count_q[8]_reg/QN to
                      u_compactor.pack_data[521]_reg/D; 668 of 23669 endpoints miss
                      fail hold/func/SS: -0.025763 ns, u_compactor.fill_column[3]_reg/QN to
                      u_compactor.u_window.g_row[4].g_word[2].word_q[29]_reg/D; 129 of 23655 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.16258 ns (at most 0.05),
                      u_compactor.u_window.g_row[4].g_word[2].word_q[3]_reg/CLK at 0.7631, mean 0.6005;
                      16 of 1636 port registers over
                      fail slew/func/TT: 218.66 ps (at most 60), u_bist.check_low[29]_reg/CLK; 57 of 10814 pins over
   OPEN  electrical   fail slew/func/SS: 1147 pins over; worst place13690/A 0.6041 ns (at most 0.32)
   FAIL  levels       fail fac_lane: no run of its own has judged this GDS
   FAIL  record       fail setup_slack_ns: -0.13241, recorded as -0.17094 (within 0.02)
   SIGNOFF FAIL urtica_fac (not signed off): 20 passed; failed: crossings, routing, ir, lvs, constrained,
   levels, record; open: slack, clocks, electrical

Routing, LVS, IR drop, crossings and constrained fail only on their pending rows, which nothing fails
under any more; the rows are removed. ``levels`` needs a lane sign-off in the same build folder, which the
separate checkout lacked, and ``record`` compares with the top's r11 figures in ``runs/signoff.csv``. The
port-register skew is now set by the compactor window's gated words, which sign-off counts among the
port registers (1,636) and the project's own report does not (1,545).

The own checks on the same final database, from the same checkout, with the final database given to each
target by path:

.. code-block:: none

   top target checks: every check passes, hold buffers 10217, 744.8 um2, 8.03% of 9278.8 um2 cell area
   top target checks failed on every bad input, as they must
   PASS scan flush: 43 chains                 (fault: chain 107 length 248, 253 errors, as it must)
   PASS capture: 3 clocks                     (fault: capture of clk, 11 errors, as it must)
   flat timing, func slow   setup -132.4 ps, hold -25.8 ps, 0 drivers unannotated
   flat timing, func fast   setup  218.6 ps, hold -21.8 ps, 0 drivers unannotated
   flat timing: 8 results negative or with unannotated drivers

Flat timing gives the top's own figures in every mode, so the lanes' timing views hide no miss at their
boundary; the worst hold path lies inside the spine.

.. list-table:: The top's sign-off, r11 against r13
   :header-rows: 1

   * - Check
     - r11
     - r13
   * - setup at SS
     - -170.9 ps
     - -132.4 ps
   * - hold
     - -25.3 ps at FF
     - -25.8 ps at SS, -21.8 ps at FF
   * - port-register skew at SS
     - 113.7 ps
     - 162.6 ps
   * - clock slew at TT
     - 175.7 ps
     - 218.7 ps
   * - pins over the slew limit at SS
     - 802
     - 1,147
   * - static IR drop
     - 4.41%
     - 1.54%
   * - routing, LVS, crossings, constrained
     - fail
     - pass

The lane was signed off again in the same checkout and build folder, on the lane build the top stands on,
with the outline goal that the limits now carry:

.. code-block:: none

   SIGNOFF PASS fac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   die_area_um2=14122 setup_slack_ns=0.046512 hold_slack_ns=0.003378 power_mw=34.506

A second sign-off of the top, after the lane's, wrote r13's figures to ``runs/signoff.csv`` with
``--record`` and gave the same verdict, ``levels`` failing again with the same line although the lane's
run now sat in the same build folder. The lane's build is reached there through a link; whether that is
the cause was not traced.

.. code-block:: none

   FAIL  levels       fail fac_lane: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL urtica_fac (not signed off): 20 passed; failed: crossings, routing, ir, lvs, constrained,
   levels; open: slack, clocks, electrical
