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
further 15 minutes when the run was stopped so that this run could be recorded. The ECO was run again
to its end later, with the final stage, the own checks and the layout checks of sign-off (next section).

Timing ECO completed, final stage, own checks and sign-off
----------------------------------------------------------

The ECO was run again on r15's routed database with the script of ``4c14af4``, which strips only the
net of a pin without an access point. It made the same swaps and hold buffers, stopped on the same scan
enable pin, stripped its net (28 pins) alone and routed:

.. code-block:: none

   eco: u_compactor.u_window.g_row\[3\].g_word\[5\].word_q\[14\]_reg/SE has no access point, its net net14621 (28 pins) is rerouted
   violations by iteration: 738 208 173 85 47 47 5 5 5 3 3 3 3 2 ... 2
   func slow setup worst slack -31.8 ps, hold worst slack 4.9 ps (extracted, after)
   func fast setup worst slack 192.2 ps, hold worst slack 5.4 ps (extracted, after)
   detailed route violations 2
   eco 7840.09 s 33961032 kB

The first iteration left 738 violations with one net stripped, about as many as r15's first attempt with
all of the cell's nets (750): they do not come from the stripped nets. Two stood after 30 iterations,
both of kinds that the route stage left: ``lane_bist_done[0]`` against VSS on M6 over ``u_lane1`` and
one M3 spacing marker against VSS in the spine at (261.7, 13.5) um. The ECO took 2 h 11 min, with its
first attempt, and 34.0 GB.

The final stage and the own checks ran on its database (``make top-final``, then ``top-targets``,
``top-scan-flush``, ``top-capture`` and ``flat-timing`` with their bad inputs):

.. code-block:: none

   antenna violations 0
   stream: build/urtica_fac/6_final.gds, 216 cells, 0 errors
   PASS  slvt                   4519 of 64892 cells, 6.96%, at most 28
   PASS  hold_buffers           9516 buffers, 693.7 um2, 7.44% of 9327.7 um2 cell area, under 10
   PASS  scan:balance           43 chains of 247 to 248 flops, (max-min)/max 0.40%, at most 2
   PASS  scan:lockups           158 crossings between clock branches, 158 lockup latches
   PASS scan flush: 43 chains
   PASS capture: 3 clocks
   func     slow setup worst slack   -31.8 ps, hold worst slack     4.9 ps, 0 drivers unannotated
   func     fast setup worst slack   194.9 ps, hold worst slack     4.1 ps, 0 drivers unannotated
   flat timing: 2 results negative or with unannotated drivers

Every target check passed and failed on its bad input; the scan flush and the capture simulation passed
and failed on theirs. Flat timing, with the lanes' netlists and parasitics, gives the same setup miss as
the top's own timing and hold of +4.9 ps at SS and +4.1 ps at FF in all four modes: the lane boundary adds
no miss.

The full sign-off beside r16's route stage was stopped by the kernel's out-of-memory killer after nine
checks had passed (size, design, structure, crossings, bench, placement, coverage, equiv, grid) and
antenna had been found not applicable, since the kit has no antenna rules. The checks that judge the layout were then run alone, two at a time
(``signoff run --only parasitics,corners,slack,clocks,electrical,routing,lvs,ir,power,macros,sdc,
constrained,exceptions,levels,goals -j 2``):

.. code-block:: none

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to lane_bist_done[0]
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   12 of 25 items passed
           fail slew/func/SS: 387 pins over; worst _48788_/B 0.7645 ns (at most 0.32), place13694/A 0.6385 ns
           fail slew/func/TT: 109 pins over; fail slew/func/FF: 111 pins over (the same in each mode)
   OPEN  slack        94 of 96 items passed
           fail setup/func/SS: -0.031835 ns (at least 0), u_compactor.u_pack.bitmap_valid_q[2]_reg/QN to
                u_compactor.pack_data[544]_reg/D; 19 of 23669 endpoints miss, by 0.1676 ns in all
           fail setup/bist/SS: the same
   PASS  corners      17 of 17 items passed
   PASS  macros       15 of 15 items passed
   OPEN  routing      4 of 7 items passed
           fail rules/Metal_Spacing/M3: VSS and net9281 at 261.712 13.500 um
           fail rules/Short/M6: VSS and lane_bist_done[0] at 192.816 9.168 um
   OPEN  clocks       38 of 44 items passed
           fail port_skew/func/SS/clk: 0.063324 ns (at most 0.05), m_axis_tdata[198]_reg/CLK at 0.6353,
                mean 0.572; 33 of 1635 port registers over (the same in bist)
           fail slew/func/TT: 191.01 ps (at most 60), stage_bist_rdata[908]_reg/CLK; 16 of 10814 pins over
                (the same in each mode)
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          44 of 44 items passed
   FAIL  levels       0 of 1 items passed
           fail fac_lane: no run of its own has judged this GDS
   ERROR goals        0 of 4 items passed (the bench and the die area were not measured in this run)

Port-register skew is 63.3 ps at SS against 50, on 33 of 1,635 registers (r13: 162.6 ps), and within
the limit at TT and FF. Clock slew is 191.0 ps at TT on 16 clock pins against 60 (r13: 218.7 ps), at the
BIST's capture registers of the staging SRAMs, whose upper tree nets run past the macros (see r16).
``levels`` failed because the lane's GDS had been streamed again by the final stage in the worktree of
this run, whose ``stream.py`` was newer than the GDS by date: the lane's sign-off of r14 judged the
earlier file. Since then the GDS is streamed again only when the content of its inputs changes.
``goals`` read figures that this partial run did not measure.

Static drop was 9.53 mV on VDD (1.36%) and 9.66 mV on VSS (1.38%) against 1.8%, an estimate on the
typical-only SRAM views. Hold passes in every mode at every corner, the first time on the top. The
setup miss of 31.8 ps is the pack stage's, as on the routes, and r16 moves its adders ahead of the
capture stage. Slew is over the limit on 387 pins at SS (r13: 1,147), since the ECO no longer repairs
it. ``drc``, ``gatesim``, ``mutants``, ``lock``, ``rtl``, ``frozen``, ``rebuilt``, ``faults`` and
``record`` were not run on r15.

Where the route stage's violations sit
--------------------------------------

Of the 10,915 violations after the route stage's second iteration (``route_drc.rpt-1.rpt``), 10,776
lie in the spine, 8,467 in the 32.9 um band between the die's south edge and the staging SRAMs, and
5,446 within about 10 um of the two 10.8 um channels between the SRAM pairs (x = 253 to 264 and 354 to
365 um), where the pins of ``g_macro[1]`` and ``g_macro[3]``, on their west edges, face the channels
and their read data leave southwards to the output slice. That band and those channel mouths are what
the router's iterations spend their time on; the floorplan has not yet been changed for it.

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
   * - sign-off on the final database: setup at SS, hold
     - not run
     - -31.8 ps (19 endpoints), hold passes
   * - sign-off: port-register skew at SS, clock slew at TT
     - not run
     - 63.3 ps, 191.0 ps
   * - sign-off: pins over the slew limit at SS, static drop
     - not run
     - 387, 1.38%
