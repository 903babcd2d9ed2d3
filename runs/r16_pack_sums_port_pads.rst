r16 Pack sums ahead of the capture stage, port repeaters for late trunks, pads for early port registers
=====================================================================================================

The top was rebuilt from synthesis on the signed-off lane of r14, with the RTL of ``69a74a9`` and the
clock-tree changes of ``a9b1b72`` and ``1acfdb3``. The lane was not rebuilt: its clock-tree stage, rerun
with the changed ``4_cts.tcl`` in a folder of its own, gave a database byte for byte equal to the
signed-off one. After this build the pack stage's counts were written as packed arrays (``bad8171``),
since Icarus, which runs the four-state reset check, rejects the unpacked ones' assignments; that
netlist keeps the same 10,659 registers (49,170 cells against this build's 49,117) and has not been
placed.

Changes
-------

- RTL, pack stage of the compactor: the lanes' word counts and their two prefix sums are added from the
  lanes' output registers and held in the capture stage, in place of the plane counts. The shifts of the
  640 packed bits are then selected from flops. The worst setup path of r13 (``plane_count_q[8]`` into
  ``pack_data[521]``, -132.4 ps) and of r15 (``bitmap_valid_q[1]`` into ``pack_data[575]``, -191.5 ps
  on the extracted routes) both began with these adders, two XOR stages of 175 ps at SS ahead of the
  select buffer trees. The outputs are the same cycle for cycle by construction, since the capture
  registers load in every cycle out of reset and the adders only move across them; the bench passes
  17 of 17 items with the same figures, coverage passes, and the mutants leave the same survivors (26 of 30, 19 of 20 in
  control).
- Clock tree: where a lane on its trunk comes later than its lead allows, repeaters between the clock
  port and the rest of the tree delay the registers instead. On the first tree of this run the register
  mean at FF was 283.7 ps (r15: 321.2), ``u_lane0`` came 32 ps and ``u_lane3`` 24 ps late on their
  trunks, and the trunk cannot bring a lane earlier.
- Clock tree: a port register more than 30 ps before the register mean at SS gets a delay buffer in
  front of its clock pin, one per clock net and round. On the first tree ``stage_bist_rdata[535]`` and
  others hung on a wire buffer below the second level of a capture gate's tree, 97.7 ps before the mean.
- ECO: on a pin without an access point (DRT-1231) only that pin's net loses its wires before the
  router starts again (this change was also used to finish r15's ECO).

Synthesis, placement and clock tree
-----------------------------------

.. code-block:: none

   build/urtica_fac/1_synth.v: 49117 cells
   place: 1 registers moved from the channels and inner lanes to the spine's edge
   func     setup worst slack 14.4 ps, total negative slack 0.0 ps (slow corner)
   cells 53140, cell area 7952.8 um2, SLVT 0.0%, utilization 85.73%, 733 s
   port pads 1: register mean 472.4 ps, earliest port register 97.7 ps before it, 4 nets to pad (slow corner)
   port pads 2: register mean 472.4 ps, earliest port register 49.7 ps before it, 4 nets to pad (slow corner)
   port pads 3: register mean 472.4 ps, earliest port register 30.1 ps before it, 1 nets to pad (slow corner)
   port pads 4: register mean 472.5 ps, earliest port register 30.0 ps before it, 0 nets to pad (slow corner)
   block clocks: 10 repeaters from the clock port, spine from 207.9 to 409.6 um
   block clocks: a block 40.4 ps late on its trunk, repeater 1 between the port and the tree
   block clocks: a block 20.6 ps late on its trunk, repeater 2 between the port and the tree
   block clocks: a block 7.1 ps late on its trunk, repeater 3 between the port and the tree
   u_lane0 clock 159.5 ps, 158.8 ps ahead of the registers (fast corner)
   u_lane1 clock 159.0 ps, 159.3 ps ahead of the registers (fast corner)
   u_lane2 clock 149.7 ps, 168.5 ps ahead of the registers (fast corner)
   u_lane3 clock 148.7 ps, 169.5 ps ahead of the registers (fast corner)
   slow corner: 1636 port registers from 480.0 ps to 577.1 ps, register mean 522.5 ps, worst offset 54.6 ps
   fast corner: 1636 port registers from 289.3 ps to 363.5 ps, register mean 316.7 ps, worst offset 46.8 ps
   hold buffers 8255, 601.8 um2, 6.60% of 9123.0 um2 standard cell area
   func     slow setup worst slack    -8.1 ps, hold worst slack     9.7 ps
   func     fast setup worst slack   187.2 ps, hold worst slack   -10.4 ps
   cts 731.52 s 3559896 kB

The same stage without the two clock-tree changes (first tree of this run, same placement):

.. code-block:: none

   u_lane0 clock 158.6 ps, 126.5 ps ahead of the registers (fast corner)
   u_lane1 clock 116.1 ps, 169.0 ps ahead of the registers (fast corner)
   u_lane2 clock 121.2 ps, 163.9 ps ahead of the registers (fast corner)
   u_lane3 clock 147.9 ps, 137.2 ps ahead of the registers (fast corner)
   slow corner: 1636 port registers from 365.4 ps to 535.3 ps, register mean 478.8 ps, worst offset 113.4 ps
   fast corner: 1636 port registers from 219.9 ps to 331.5 ps, register mean 283.7 ps, worst offset 63.8 ps
   func     slow setup worst slack   -18.1 ps, hold worst slack     9.7 ps

With the repeaters ``u_lane0`` and ``u_lane1`` sit within 2.2 ps of their 161 ps lead; ``u_lane2`` and
``u_lane3`` stay 7.5 and 8.5 ps early, since the padding loop reads them within its 4 ps on its own estimate and the final report
reads them after the constraints are loaded again. The latest port register, ``plane_q[313]`` of the pack
stage, sits 54.6 ps after the mean at SS on this estimate: its level-3 branch carries a wire repeater
that the tree builder's net repair added, and no step moves a late register to an earlier tap.

The leaf buffers of the SRAMs' capture trees read up to 160 ps at FF on this estimate: the level-1 net
of ``u_staging.g_macro[2]``'s capture clock runs from its driver between ``g_macro[1]`` and the length
table's SRAM, at x = 301 um, to leaf buffers from 349 to 403 um, past the macro.

Routing
-------

.. code-block:: none

   global route overflow markers 425
   func slow setup worst slack -113.8 ps, hold worst slack -9.4 ps (global routes)
   func fast setup worst slack 194.1 ps, hold worst slack -27.7 ps (global routes)
   [INFO RSZ-0034] Found 591 slew violations.
   [INFO RSZ-0038] Inserted 411 buffers in 386 nets.
   [INFO RSZ-0032] Inserted 1098 hold buffers.
   func slow setup worst slack -151.0 ps, hold worst slack 23.0 ps (global routes, repaired)
   func fast setup worst slack 176.0 ps, hold worst slack -10.5 ps (global routes, repaired)
   violations by iteration: 28397 6301 5334 670 290 244 210 195 177 166 77 69 69 49 49 49 42 149 39 39
                            39 31 31 31 31 45 45 30 30 28 28
   detailed route violations 28
   route 8907.46 s 30897984 kB
   func     slow setup worst slack  -184.6 ps, hold worst slack   -15.9 ps   (extracted)
   func     fast setup worst slack   178.6 ps, hold worst slack   -27.0 ps
   shift    fast setup worst slack  3714.6 ps, hold worst slack   -27.0 ps

On the first global routes setup reads -113.8 ps at SS against r15's -163.5, the pack stage's 50 ps.
The figure after the repair is not a measure: the estimate after the second global route warns of
missing routes to pins (EST-0026, over 1,000 warnings, the same in r15's log), so neither r15's -88.7 ps
nor this -151.0 ps says what the repair achieved. The detailed router started from 28,397 violations
(r15: 33,703), was at 670 after its fourth iteration (r15: 2,356) and took 2 h 28 min for the stage (r15:
3 h 4 min). 27 of the 28 violations left are one net, ``net23934``, between two wire repeaters that the repair on
the global routes placed in the channel west of ``u_lane1`` (x = 108.5 um) and at the spine's edge
(x = 209.1 um); it crosses ``u_lane1`` at y = 14 to 25 um, shorted on M6 to the lane's supply straps
and on M2 to M6 to the lane itself at both its edges. The other is an M2 spacing marker at the pins of
``g_macro[3]``. ``lane_bist_done[0]`` again holds 170 of the global routes' overflow markers.

On the extracted routes the pack stage no longer limits setup. The worst path now runs from
``u_compactor.fill_column[3]`` through five repair buffers on long wires (215 ps for a ``BUFx2``) into
``u_compactor.u_window.g_row[2].g_word[0].word_q[7]``, and its launch at 573 ps on the ungated register
tree meets a capture at 417 ps behind that word's gate: 156 ps of skew against the path. Hold at FF is
-27.0 ps from ``u_lane3`` (its clock pin at 144 ps) into ``u_compactor.u_pack.plane_q[436]``, whose leaf
sits behind the same wire repeater of the tree builder's net repair as the late port register above,
at 406 ps against a register mean of about 317 ps. Both misses come from the register tree's own
spread between its gated and ungated branches and its repaired branches, which the lanes' trunks and
the port pads do not reach. No ECO, final stage or sign-off was run on r16.

.. image:: pictures/top_r16_route.png
   :width: 900

.. list-table:: The top, r15 against r16
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - port registers' worst offset from the mean at SS, clock-tree estimate
     - 47.7 ps
     - 54.6 ps (113.4 ps without the new steps)
   * - setup at SS on the first global routes
     - -163.5 ps
     - -113.8 ps
   * - detailed-route violations after the first iteration, left
     - 33,703, 4
     - 28,397, 28
   * - route stage
     - 3 h 4 min
     - 2 h 28 min
   * - setup at SS on the extracted routes
     - -191.5 ps (pack stage)
     - -184.6 ps (window fill into a gated word)
   * - hold at FF on the extracted routes
     - -15.8 ps
     - -27.0 ps
