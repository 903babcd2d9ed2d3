r12 Fixes from the top's first sign-off, and a clean rebuild of the lane
========================================================================

The top's first sign-off (r11) failed eight checks. This run takes the fixes for five of them into the
flow, rebuilds the lane from a clean checkout on the changed shared scripts, and rebuilds the top from its
floorplan through detailed routing. Commits ``d22da56`` to ``6594106``.

Changes
-------

- Routing and LVS (r11: one net over ``u_lane1`` shorted to the lane's M6 straps). The route setup blocks
  the M6 slits between each lane's supply pins and its abstract's obstructions, one track pitch on each
  side of every pin (352 obstructions over the four lanes), so that neither router counts those tracks.
- Crossings and constrained (r11: chain 107 ended in a ``cfg_clk`` register; a lockup latch followed the
  first stage of the TAP's status synchronizer; three scan ports had their hold checks cut). Each of the
  top's chains is cut from its ring of flops between two ``clk`` flops, so that it starts and ends in
  ``clk``, in which the scan ports are timed. A synchronizer's first stage keeps a flop of its own branch
  on each side in the placement order, and one that still lacks a scan flop of its branch behind it gets
  the nearest one moved in.
- Static drop (r11: 4.41% against 1.8%). The bumps stand in three rows of twelve at 50 um, and each
  bump's supply pin is the piece of every M9 strap of its net under a 16 um pad, in place of one 1.6 um
  square a strap in two rows. The M8 and M9 mesh is at 6.4 um in place of 8 um, and the M7 straps over the
  lanes at 2.7 um in place of 5.4 um.
- Clock slew (r11: 175.7 ps against 60 at TT, on leaf nets of the BIST's gated clocks in the spine's
  middle). The top's leaf clusters are at most 25 um across.
- Timing (r11: -170.9 ps setup, -25.3 ps hold). A timing ECO stage (``make top-eco``) on the routed
  database: repair against the extracted parasitics, legalization of new and resized cells alone, and
  detailed routing of the nets that these touch and of the nets that routing left with a violation. The
  final stage takes its database.

The shared scripts (scan stitch, clock tree, final) change only behind settings that the lane's
configuration does not make.

Static drop on the floorplan
----------------------------

Before the build, the drop was estimated on the floorplan's database alone, with the lanes and SRAMs
drawing their power and the spine's cells not yet placed (a probe with sign-off's own solver script, fed
over the floorplan's supply pins; not a sign-off run):

.. code-block:: none

   r11's final database, three rows of 16 um pads, 8 um mesh     1.98 %  (sign-off on r11: 4.41 %)
   r12 floorplan, 6.4 um mesh                                   1.54 %
   r12 floorplan, 6.4 um mesh, M7 at 2.7 um over the lanes      1.32 %

In every case the worst point is a lane. The solver draws each lane's current from the middle of its M6
supply pins, so most of the drop lies between the M7 straps next to the lane's centre and that point;
the spine reads 2 to 3 mV.

The lane from a clean checkout
------------------------------

The lane was built from a clean clone of commit ``6594106`` through its views, and signed off there:

.. code-block:: none

   route 3372.43 s 11813284 kB
   detailed route violations 0
   SIGNOFF PASS fac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.046512 hold_slack_ns=0.003658 ir_drop_pct=0.557 power_mw=34.505
   mutants all 93.333 % (at least 85), 28 of 30 caught

Its netlist, scan chains and abstract are identical to those of the lane build that the top was built on;
its extracted parasitics differ slightly, and so its timing views, by a few femtoseconds an arc (133.07440
against 133.07228 ps in one arc of the slow view).

The top up to the clock tree
----------------------------

.. code-block:: none

   place: 84 port buffers moved into the channels beside their ports
   scan_stitch: 10639 flops in 43 chains of 247 to 248, 127 lockup latches
   func     setup worst slack 3.1 ps, total negative slack 0.0 ps (slow corner)
   cells 53106, cell area 7964.4 um2, SLVT 0.0%
   clock insertion 489.3 ps at the registers (mean, slow corner)
   hold buffers 6439, 469.4 um2, 5.23% of 8981.1 um2 standard cell area
   func     slow setup worst slack    -6.1 ps, hold worst slack    22.1 ps
   func     fast setup worst slack   169.9 ps, hold worst slack   -15.4 ps

A probe of the placed database traced every one of the top's 43 chains from its scan input to its first
flop and from its scan output back to its last: all 86 ends are flops clocked from ``clk``, and no first
stage of a synchronizer drives a lockup latch, a scan multiplexer or a port buffer. The sign-off's early
run on the clock-tree database passes ``constrained``, whose ``port_hold`` item failed in r11:

.. code-block:: none

   PASS  constrained  33 of 33 items passed, 50 s
   SIGNOFF PARTIAL urtica_fac (not signed off): 5 passed

The tree's arrivals at the registers still spread round their mean by about 50 ps each way on the
placement's estimate (ungated registers early, the compactor window's gated words late), which is what
the port-register skew of r11 came from. The tree builder takes the clock gates as macro sinks (``Clock
net "clk" for macros has 123 sinks``), and its ``-balance_levels`` is obsolete in this version; a probe
with it gave the same tree.

.. image:: pictures/top_r12_cts.png
   :width: 900

Global routing
--------------

.. code-block:: none

   global route overflow markers 590
   func slow setup worst slack -211.7 ps, hold worst slack -38.6 ps (global routes)
   func slow setup worst slack -60.5 ps, hold worst slack 6.8 ps (global routes, repaired)
   func fast setup worst slack 144.6 ps, hold worst slack -18.9 ps (global routes, repaired)

After the repair 424 overflow markers are left (r11: 247), 180 over ``u_lane1`` and 171 over ``u_lane2``,
each one gcell row along a band with a usage of 5 against a capacity of 4, and 73 in the spine.

The first detailed route was stopped by the kernel's out-of-memory killer in its sixth iteration, after
1 h 56 min (81 violations after the fifth), when the lane's sign-off was started beside it: the route
stage reached 32.1 GB. Nothing of it was saved. The route ran again alone, at 14 threads.

Detailed routing
----------------

.. code-block:: none

   route 7671.47 s 30762760 kB
   violations by iteration: 28881 6270 5102 334 81 48 42 22 22 0
   [INFO DRT-0267] cpu time = 06:42:05, elapsed time = 01:48:25, memory = 26878.34 (MB), peak = 30041.76 (MB)
   detailed route violations 0

The detailed router ends clean in its tenth iteration (r11: 23 violations left after 30, all on the one
net through the strap slits). Each mode in a session of its own on the extracted routes:

.. code-block:: none

   func     slow setup worst slack  -173.0 ps, hold worst slack     6.0 ps
   func     fast setup worst slack    49.7 ps, hold worst slack   -15.6 ps
   shift    slow setup worst slack  3435.8 ps, hold worst slack     6.0 ps
   shift    fast setup worst slack  3688.5 ps, hold worst slack   -15.6 ps
   capture  slow setup worst slack  1035.8 ps, hold worst slack     6.0 ps
   capture  fast setup worst slack  1288.5 ps, hold worst slack   -15.6 ps

The worst setup path now runs from ``u_staging.take_pair_q_reg``, the staging pair select, into
``m_axis_tdata[422]``: a chain of six buffers to its 512 loads, with stages of 150, 131 and 263 ps where
the wires detour; launch and capture clocks arrive together (497.9 and 498.5 ps). Hold at FF
improves from -25.3 to -15.6 ps.

The timing ECO stage started on this database. Its repair, read with the extracted parasitics and with
placement estimates for the nets it changes:

.. code-block:: none

   func slow setup worst slack -10.9 ps, hold worst slack 15.0 ps (repaired, placement estimate for changed nets)
   func fast setup worst slack 174.8 ps, hold worst slack 15.0 ps (repaired, placement estimate for changed nets)
   cells changed 1737, nets rerouted 8429, 0 of them for a violation left by routing

Its detailed routing was running when this record was written; its result, the final stage and the
sign-off follow in the next record.

.. image:: pictures/top_r12_route.png
   :width: 900
