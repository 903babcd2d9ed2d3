r15 Lane clocks from the port, registers out of the channels, the ECO by flavor and hold buffers
================================================================================================

The top was rebuilt from its floorplan on the signed-off lane of r14 (its views changed with the
lane's route repair), with the placement and clock-tree changes of ``9439121`` and the ECO of
``18f8d21``. The lane was not rebuilt: its clock-tree stage, rerun with the changed
``4_cts.tcl`` in a folder of its own, gave a database byte for byte equal to the signed-off one.

Changes
-------

- Clock tree: each lane hangs on a repeated path of its own from the clock port, along the core's top
  edge to the spine's edge on its side and down that edge to its pin height, with one more repeater
  there for an outer lane, whose own clock buffer in the channel takes the net across the inner lane
  (ten ``BUFx12`` in all). The stage's loop then pads each lane with delay buffers to its target. In
  r14 the earliest tap of the register tree reached a lane at 205 to 223 ps at FF against a target
  near 105.
- Placement: a register found in a channel or over an inner lane, after global placement or after
  legalization, goes to the spine's edge at its height. r14 had five spine registers in the channel
  beside ``u_lane0``; their leaf net crossed ``u_lane1``, arrived 85 ps after the spine's registers at
  FF and carried 74 of r14's 102 routing violations. In r15 none landed there, so the step moved
  nothing.
- ECO: hold by flavor swaps to RVT where setup keeps 25 ps at a cell's pins, then hold buffers alone;
  the resizer's slew and setup repair is off, since r14's routing of its 1,732 nets did not end within
  the run. A trial on r14's routed database: 6 cells to RVT, hold at FF from -45.1 to -29.7 ps over the
  three hold modes, then 51 hold buffers on 49 endpoints and 100 nets to reroute (its routing was
  stopped to free memory for this run's ECO).

Placement and clock tree
------------------------

.. code-block:: none

   place: 0 registers moved from the channels and inner lanes to the spine's edge
   func     setup worst slack 2.2 ps, total negative slack 0.0 ps (slow corner)
   cells 52874, cell area 7933.3 um2, SLVT 0.0%, utilization 85.71%
   block clocks: 10 repeaters from the clock port, spine from 207.9 to 409.6 um
   u_lane0 clock 157.4 ps, 162.5 ps ahead of the registers (fast corner)
   u_lane1 clock 157.3 ps, 162.6 ps ahead of the registers (fast corner)
   u_lane2 clock 162.2 ps, 157.7 ps ahead of the registers (fast corner)
   u_lane3 clock 161.2 ps, 158.8 ps ahead of the registers (fast corner)
   slow corner: 1636 port registers from 500.4 ps to 590.9 ps, register mean 543.2 ps, worst offset 47.7 ps
   fast corner: 1636 port registers from 301.5 ps to 364.4 ps, register mean 321.2 ps, worst offset 43.2 ps
   hold buffers 8280, 603.6 um2, 6.63% of 9110.7 um2 standard cell area
   func     slow setup worst slack    -7.3 ps, hold worst slack     8.1 ps
   func     fast setup worst slack   199.4 ps, hold worst slack     1.0 ps

The lanes now sit within 3.3 ps of their 161 ps lead, and on the placement estimate the port
registers lie within the 50 ps that sign-off allows at both corners (r14: 75.2 ps at SS). The register
tree came out deeper than r14's (mean 321.2 ps at FF against 265.7), with ten delay buffers at the
root of its ungated part.

Routing
-------

.. code-block:: none

   global route overflow markers 443
   func slow setup worst slack -163.5 ps, hold worst slack -15.7 ps (global routes)
   func fast setup worst slack 196.9 ps, hold worst slack -23.2 ps (global routes)
   [INFO RSZ-0034] Found 702 slew violations.
   [INFO RSZ-0038] Inserted 522 buffers in 476 nets.
   [INFO RSZ-0032] Inserted 1185 hold buffers.
   func slow setup worst slack -88.7 ps, hold worst slack 1.6 ps (global routes, repaired)
   func fast setup worst slack 197.5 ps, hold worst slack -20.0 ps (global routes, repaired)
   violations by iteration: 33703 10915 10044 2356 1276 887 643 530 422 281 207 171 123 92 60 27 11 ...  5 4 4 4 4
   detailed route violations 4
   route 11068.68 s 31474984 kB
   func     slow setup worst slack  -191.5 ps, hold worst slack   -13.9 ps   (extracted)
   func     fast setup worst slack   192.0 ps, hold worst slack   -15.8 ps

The overflow on the global routes is one net and one gcell row: 170 markers are
``lane_bist_done[0]`` routed through the zero-capacity rows at the bottom of ``u_lane1`` (the same net
shorted there in r11), and 170 are the row at y = 48.45 um, the edge of the output band over each inner
lane, at 5 tracks against 4. After the repair 478 markers stood (r14: 771), 180 of them at zero
capacity (r14: 522). The detailed router ended its 30 iterations with 4 violations: three M3 spacing
and short markers against the supply rails in the spine and ``lane_bist_done[0]`` against a VSS strap
on M6 over ``u_lane1``. Its first iteration left more than r14's (33,703 against 23,464) and the stage
took 3 h 4 min (r14: 1 h 53 min).

Setup on the extracted routes is worse than r14's: -191.5 ps at SS from
``u_compactor.u_pack.bitmap_valid_q[1]`` into ``u_compactor.pack_data[575]``, a path of 1,056 ps
through two repair buffers driving long wires (``place11616``, 167.5 ps), launched at 606 ps and captured
at 528 ps behind the packer's clock gate, against a register mean of 543.2 ps at SS on the tree's
estimate. The ungated register tree starts with a chain of ten delay buffers (``delaybuf_73`` to
``delaybuf_82``) and the launching register's leaf net adds 87 ps, so this pair is 78 ps apart on the
routes; why the tree stage balanced them so was not traced.

.. image:: pictures/top_r15_route.png
   :width: 900

Timing ECO
----------

.. code-block:: none

   func slow setup worst slack -191.5 ps, hold worst slack -13.9 ps (routed, before)
   func fast setup worst slack 192.0 ps, hold worst slack -15.8 ps (routed, before)
   eco: threshold round 1, 1382 paths missing setup at SS, 3872 cells swapped, worst slack now -69.5 ps
   eco: threshold round 2, 67 paths missing setup at SS, 135 cells swapped, worst slack now -31.5 ps
   eco: threshold round 3, 28 paths missing setup at SS, 14 cells swapped, worst slack now -31.6 ps
   eco: threshold round 4, 19 paths missing setup at SS, 0 cells swapped, worst slack now -31.6 ps
   eco: hold flavor round 1, 27 endpoints missing hold at FF over capture/func/shift, 16 cells to RVT, 0 of them back
   eco: hold flavor round 2, 6 endpoints missing hold at FF over capture/func/shift, 0 cells to RVT, 0 of them back
   eco: after the hold swaps, hold -4.5 ps at FF over the hold modes, setup -31.6 ps at SS in func
   [INFO RSZ-0032] Inserted 6 hold buffers.
   func slow setup worst slack -31.6 ps, hold worst slack 5.2 ps (hold buffers, placement estimate for their nets)
   func fast setup worst slack 192.2 ps, hold worst slack 5.5 ps (hold buffers, placement estimate for their nets)
   cells changed 27, nets rerouted 54, 0 of them only for a changed pin list
   [ERROR DRT-1231] Pin u_compactor.u_window.g_row\[3\].g_word\[5\].word_q\[14\]_reg/SE does not have access point
   eco: u_compactor.u_window.g_row\[3\].g_word\[5\].word_q\[14\]_reg/SE has no access point, its cell's nets are rerouted
   [INFO DRT-0199]   Number of violations = 750.

The flavor swaps recovered 160 of the 191.5 ps at SS; on the 19 paths left no cell that the script may
swap was left in a slower flavor, since registers and clock gates keep their cells. The routing of the 54 nets stopped at 10% of its first iteration on a scan
enable pin of a cell whose footprint the ECO had not changed, as in r13's trial (r14's stop was on a
scan enable pin too). The second attempt,
with that cell's nets rerouted, which include its scan enable and clock nets, left 750 violations after
its first iteration (r14: 15,330 for 1,732 nets), and its second iteration had not reported after a
further 15 minutes when the run was stopped so that this run could be recorded. No final database,
sign-off or own check was made of r15's top.

.. list-table:: The top, r14 against r15
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - lanes ahead of the register mean at FF (target 161 ps)
     - 39.8 to 58.2 ps
     - 157.7 to 162.6 ps
   * - port registers' worst offset from the mean at SS, clock-tree estimate
     - 75.2 ps
     - 47.7 ps
   * - hold buffers after the clock tree
     - 9,027 (7.29%)
     - 8,280 (6.63%)
   * - global route overflow markers, first and after repair
     - 499, 771
     - 443, 478
   * - detailed route violations left
     - 102
     - 4
   * - route stage
     - 1 h 53 min
     - 3 h 4 min
   * - setup at SS on the extracted routes
     - -83.5 ps
     - -191.5 ps
   * - the same after the flavor swaps (no new routing)
     - -4.8 ps
     - -31.6 ps
   * - hold at FF on the extracted routes
     - -45.1 ps
     - -15.8 ps
   * - the same after the hold swaps (no new routing)
     - not run
     - -4.5 ps
