r21 and r22 Register copies, staging macro order and side bands
=================================================================

r21 and r22 are builds of the top from synthesis on the signed-off lane of r14, in a build folder of
their own. r21 takes the RTL of ``f00f0f1``, which answers r20's worst extracted paths with register
copies, and buffers ``scan_en`` at the floorplan. It was stopped in its route stage once its global
routes showed the staging write data still worst and its side bands over the channel limit. r22 adds
the staging macro order and the side-band limit of the floorplan to r21.

Causes in r20
-------------

On r20's extracted routes 1,253 endpoints missed setup at SS. Grouped by start and end:

.. code-block:: none

   end u_staging.g_macro[*].u_sram.u_mem/wd_in[*]                     537 worst -135.8
   end u_compactor.u_window.g_row[*].g_word[*].word_q[*]_reg/D        381 worst -77.5
   start u_compactor.u_window.column_copy_q[*]_reg/QN                   376 worst -94.0
   start u_compactor.u_window.head_row_q[*]_reg/QN                      359 worst -135.8
   end u_compactor.pack_data[*]_reg/D                                 258 worst -125.9
   start u_compactor.u_pack.count[*]_reg/QN                             210 worst -125.9
   start bist_busy_reg/QN                                               178 worst -72.1

The window's head row is one-hot over six rows, and each of its bits selected all 512 beat bits. Its
path into the staging write data took an inverter and two placement buffers of 89 and 125 ps before the
row multiplexer. ``bist_busy`` selects the BIST side of every staging and length-table macro port, 1,100
pins, through four placement buffers of about 100 ps each. A write column copy for each pair of columns
still drove its 44 loads through two buffers of about 150 ps. Each beat bit goes to two staging macros
(A and C take the low half, B and D the high half), and in index order those two macros stood about
100 um apart, with the middle column between them. The pack stage's worst path was launched 114 ps
after its capture, behind the leaf buffer fed round ``g_macro[3]`` (see r20).

Changes
-------

* RTL (``f00f0f1``): the window's head row is kept in eight copies, one for each pair of words, each
  rotating its own value. The write column has sixteen copies, one for each column. The spine BIST keeps
  one copy of its busy flag for each staging macro and one for the length table, each holding its own
  value. An assertion holds every copy equal to its original. Synthesis gives 50,530 cells (r20:
  49,802). The bench passes 17 of 17 items with the same figures, coverage passes, the mutants leave the
  same survivors (26 of 30, 19 of 20 in control) and the four-state reset check passes.
* Floorplan: ``scan_en`` gets its port buffer. ``buffer_ports`` skips an input held by case analysis,
  which left the port driving nine scan flops and three repair buffers directly (r15's and r20's
  sign-off, electrical ``port_buffers``).
* Floorplan (r22): the staging row runs A, C, B, D from west to east, so each write data bit and each
  read word has its two macros on either side of one pin channel. A side band, which is also the channel
  between an inner lane and its staging macro, stops at 11.664 um and the middle column takes the rest.
  r20's target check failed two of those channels (12.096 and 12.110 um against 12), and r21's side
  bands were 12.434 um.

r21: synthesis to global routes
-------------------------------

.. code-block:: none

   build/urtica_fac/1_synth.v: 50530 cells
   die_um 620.136 149.850
   spine_um 204.336 145.530 side 12.434 middle 24.868
   func     setup worst slack 73.7 ps, total negative slack 0.0 ps (slow corner)
   hold buffers 7203, 525.1 um2, 5.81% of 9030.8 um2 standard cell area
   slow corner: 1635 port registers from 495.3 ps (u_compactor.u_pack.plane_q[57]_reg/CLK) to 558.2 ps (u_compactor.u_pack.plane_q[492]_reg/CLK), register mean 526.6 ps, worst offset 31.5 ps
   func     slow setup worst slack    -1.4 ps, hold worst slack     8.2 ps
   func     fast setup worst slack   177.8 ps, hold worst slack    -1.1 ps
   global route overflow markers 944
   func slow setup worst slack -126.9 ps, hold worst slack -3.5 ps (global routes)
   func fast setup worst slack 194.7 ps, hold worst slack -40.5 ps (global routes)
   func slow setup worst slack -119.0 ps, hold worst slack 9.7 ps (global routes, repaired)
   func fast setup worst slack 200.3 ps, hold worst slack -26.4 ps (global routes, repaired)

Setup after placement rose from +6.1 to +73.7 ps and after the clock tree from -16.8 to -1.4 ps. On the
global routes the worst path is again a staging write data input: the bit leaves its head row copy, and
the last gate of the macro's BIST multiplexer (``AO21x1``) takes 369.7 ps to drive the wire to
``g_macro[1]``'s pin. Repair on the global routes gained only 8 ps. The route stage was stopped in its
first detailed-route iteration.

r22: floorplan to global routes
-------------------------------

.. code-block:: none

   spine_um 204.336 145.530 side 11.664 middle 26.408
   floorplan: staging A u_staging.g_macro\[0\].u_sram.u_mem at (219.564, 32.928) MY
   floorplan: staging B u_staging.g_macro\[1\].u_sram.u_mem at (323.298, 32.928) MY
   floorplan: staging C u_staging.g_macro\[2\].u_sram.u_mem at (263.628, 32.928) R0
   floorplan: staging D u_staging.g_macro\[3\].u_sram.u_mem at (367.308, 32.928) R0
   func     setup worst slack 88.4 ps, total negative slack 0.0 ps (slow corner)
   cells 52575, cell area 7824.6 um2, SLVT 0.0%
   hold buffers 6277, 457.6 um2, 5.16% of 8862.9 um2 standard cell area
   slow corner: 1636 port registers from 492.6 ps (u_distributor.chunk_last_row_q[3]_reg/CLK) to 588.9 ps (stage_bist_rdata[489]_reg/CLK), register mean 533.4 ps, worst offset 55.4 ps
   func     slow setup worst slack    -8.2 ps, hold worst slack    -5.0 ps
   func     fast setup worst slack   189.0 ps, hold worst slack   -10.0 ps
   global route overflow markers 1372
   func slow setup worst slack -57.5 ps, hold worst slack -8.0 ps (global routes)
   func fast setup worst slack 198.7 ps, hold worst slack -25.9 ps (global routes)
   func slow setup worst slack -33.2 ps, hold worst slack 9.2 ps (global routes, repaired)
   func fast setup worst slack 209.0 ps, hold worst slack -2.6 ps (global routes, repaired)

The staging order takes setup on the global routes from -119.0 to -33.2 ps after repair. The overflow
markers rose to 1,372, of which 1,197 lie in gcells of no capacity over the lanes' north bands, each
a top net routed along a blocked row (one net gives up to 170 markers). r20's detailed router cleared
its 590 markers of the same kind. The taps step again does not settle: the port registers' worst offset
at SS on the tree's estimate is 55.4 ps (r21: 31.5 ps), on a BIST capture register of the staging read
data.

r22: detailed routing
---------------------

The detailed router left 20,758 violations after its iteration 0 and 2,786 after iteration 1 (r20:
29,621 and 6,125), but then stayed between 63 and 292 and ended its thirtieth iteration with
120. Of those, 84 are shorts and 90 lie on M6 over the lanes' north bands, on two nets (``net16385``
and ``net16369``) routed through the blocked rows that the global router's overflow markers show. The
stage took 2 h 23 min at 14 threads and 33.3 GB.

.. code-block:: none

   violations by iteration: 20758 2786 2050 320 235 219 213 169 146 132 ... 230 172 156 150 142 120
   route 8581.98 s 33270468 kB
   detailed route violations 120
   func     slow setup worst slack   -34.7 ps, hold worst slack    12.5 ps   (extracted)
   func     fast setup worst slack   202.7 ps, hold worst slack   -14.6 ps

.. image:: pictures/top_r22_route.png
   :width: 900

.. list-table:: The top, r20 against r22, before any ECO
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - setup at SS after placement
     - +6.1 ps
     - +88.4 ps
   * - setup at SS after the clock tree
     - -16.8 ps
     - -8.2 ps
   * - setup at SS on the global routes, after repair
     - -76.5 ps
     - -33.2 ps
   * - overflow markers
     - 590
     - 1,372
   * - detailed-route violations after iteration 1, left
     - 6,125, 1
     - 2,786, 120
   * - route stage
     - 2 h 13 min
     - 2 h 23 min
   * - setup at SS on the extracted routes
     - -135.8 ps
     - -34.7 ps
   * - hold at FF on the extracted routes
     - -11.3 ps
     - -14.6 ps

On the extracted routes 69 endpoints miss setup at SS (r20: 1,253), grouped by start and end:

.. code-block:: none

   start u_compactor.u_window.column_copy_q[*]_reg/QN                    52 worst -34.7
   end u_compactor.u_window.g_row[*].g_word[*].word_q[*]_reg/D         49 worst -34.7
   end u_compactor.u_window.g_row[*].g_word[*].u_gate.u_icg/ENA         6 worst -19.8
   start s_axis_tvalid                                                   13 worst -11.7
   end u_staging.g_macro[*].u_sram.u_mem/ce_in                          1 worst -2.1

Setup on the extracted routes improves by 101 ps, which leaves the ECO a residue of tens of
picoseconds. The router's violations rose from 1 to 120, nearly all on two nets across the lanes'
north bands. The ECO, the final stage and the sign-off of r22 have not run, and the lane's sign-off
must run again first, since the spine's RTL has changed since it (``levels``).

The lane signed off again
-------------------------

The lane's sign-off records the spine's RTL as well, so the changes since r16 had left it out of date
for the top (``levels`` in r20's sign-off). It was run again on the lane's databases of r14 with the
RTL of ``7dcfd1e``, at two cores for 33 min:

.. code-block:: none

   SIGNOFF PASS fac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of r14: +65.1 ps setup at SS, +8.1 ps hold at FF, 0.52% static drop.


r22: ECO and final stage
------------------------

The ECO swapped 136 cells on the 63 paths that missed setup at SS to SLVT, then 8 cells to RVT for hold
at FF, and added 10 hold buffers. Only the 20 nets of the changed cells were rerouted, but the detailed
router again spent its iterations on the two nets over the north bands: it started from 292
violations, stayed between 164 and 328 and ended with 167 after 1 h 54 min (30.8 GB). The final stage
streamed the GDS with 0 errors and 360,740 fill cells.

.. code-block:: none

   func slow setup worst slack -34.7 ps, hold worst slack 12.5 ps (routed, before)
   func fast setup worst slack 202.7 ps, hold worst slack -14.6 ps (routed, before)
   func slow setup worst slack 1.0 ps, hold worst slack 12.5 ps (136 cells swapped to a faster flavor)
   hold worst slack 0.2 ps at FF over capture/func/shift
   func fast setup worst slack 206.5 ps, hold worst slack 5.1 ps (hold buffers, placement estimate for their nets)
   cells changed 10, nets rerouted 20, 0 of them only for a changed pin list
   func slow setup worst slack -2.8 ps, hold worst slack 12.5 ps (extracted, after)
   func fast setup worst slack 206.5 ps, hold worst slack 2.7 ps (extracted, after)
   detailed route violations 167
   eco 6849.60 s 30833688 kB
   stream: build/urtica_fac/6_final.gds, 193 cells, 0 errors

r22: sign-off
-------------

``signoff run signoff/urtica_fac.toml -j 2`` on r22's final database took 2 h 0 min (13.3 GB):

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 23 passed; failed: drc, lvs, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.002821 ns (at least 0), u_compactor.u_pack.count[6]_reg/QN to u_compactor.pack_data[350]_reg/D; 2 of 23958 endpoints miss, by 0.002836 ns in all
   fail port_skew/func/SS/clk: 0.050022 ns (at most 0.05), stage_bist_rdata[489]_reg/CLK at 0.5985, mean 0.5485; 1 of 1635 port registers over
   fail slew/func/TT: 108.73 ps (at most 60), u_out_slice.skid_q[512]_reg/CLK; 8 of 10957 pins over
   fail slew/func/SS: 100 pins over; worst place9992/A 0.5882 ns (at most 0.32), u_compactor.u_pack.plane_q[507]_reg/D 0.4854 ns (at most 0.32)
   fail shorts: 1 shorts: VDD to VSS to net16369 to net16385
   fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (206.82, 128.32) in urtica_fac, (206.82, 128.35) in urtica_fac; stock blocks have none
   fail record: cell_area_um2 8801.3, recorded as 9087.2; power_mw 226.07, recorded as 230.84; setup_slack_ns -0.002821, recorded as -0.029928; synth_cells 50521, recorded as 48999

.. list-table:: The top's sign-off, r20 against r22
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - setup at SS (func, bist)
     - -29.9 ps, 20 endpoints
     - -2.8 ps, 2 endpoints
   * - hold at FF
     - +4.6 ps
     - +2.7 ps
   * - port-register skew at SS
     - met
     - 50.02 ps against 50, one register
   * - clock slew at TT
     - 74.8 ps, 25 pins
     - 108.7 ps, 8 pins
   * - pins over the slew limit at SS
     - 286
     - 100
   * - router violations (sign-off's count)
     - 1
     - 137
   * - DRC beyond a stock block's
     - 0
     - 2
   * - static IR drop
     - 1.43%
     - 1.45%
   * - power
     - 230.8 mW
     - 226.1 mW

Setup is nearly closed: the two endpoints that miss by 2.8 ps are the pack stage's data registers. The
router's shorts on the two nets over the north bands fail routing, LVS (a short of VDD to VSS through
them) and DRC (an M6 bend at the spine's edge). The worst clock slew is on a gated leaf of the output
slice: ``u_out_slice.skid_q[512]`` and its lockup latch stand 148 um from the five other registers of
their leaf. The port-register skew misses by 0.02 ps on one BIST capture register of the staging read
data. The slew misses are of two kinds: nets from the spine into the lanes' pins, which cross an inner
lane with no repeater (up to 585 ps at ``u_lane0/in_data[124]``, a pin that no limit covered, since the
lane's timing view gives none), and the window's wide nets in the compactor. The flow's own extraction
gives 109 pins with the same worst slews, so the repair on the global routes had met the limit on
estimates that the hold buffers and the detailed routes then took back.

Bench, coverage, mutants (same survivors), equivalence, crossings, gatesim, the grid, IR drop, power,
placement and the constraint checks pass.

r22: own checks
---------------

On r22's final database:

.. code-block:: none

   PASS  channel                11.678 um from u_staging.g_macro\[3\].u_sram.u_mem to u_lane2 (east), over 84.000 um, at most 12
   PASS  slvt                   435 of 62500 cells, 0.70%, at most 28 (macros, partitions, taps and fill not counted)
   PASS  hold_buffers           7729 buffers, 563.4 um2, 6.26% of 9005.7 um2 cell area (macros, partitions and fill not counted), under 10
   PASS  scan:balance           43 chains of 250 to 251 flops, (max-min)/max 0.40%, at most 2
   top target checks failed on every bad input, as they must
   PASS scan flush: 43 chains
   FAIL scan flush: 1 of 43 chains            (bad input: a chain that skips one flop)
   PASS capture: 3 clocks
   FAIL capture: capture of clk (35 errors)   (bad input)

The target checks pass, among them every channel within 12 um (r20: two over). Flat timing first
failed hold by 17.6 ps at SS on ``scan_in[97]``: it took the port budgets from the mean clock arrival
of all registers, the lanes' included, which in the flat netlist is 67 ps earlier than that of the top's
own registers (481 against 548 ps at SS). Sign-off times the top with the lanes as blocks and takes the
mean over the top's registers alone. Flat timing now does the same (``flow/scripts/flat_reference.tcl``,
sourced right after the SDC helper) and gives:

.. code-block:: none

   func     slow setup worst slack    -2.8 ps, hold worst slack    12.7 ps, 0 drivers unannotated
   func     fast setup worst slack   204.8 ps, hold worst slack    -1.8 ps, 0 drivers unannotated
   flat timing: 6 results negative or with unannotated drivers
   flat timing failed on the bad input, as it must

Setup is sign-off's (-2.8 ps); r20's -69.4 ps at a lane input is gone. Hold misses by 1.8 ps at FF on
``u_lane3/out_north[10]`` into ``u_nw_forward.capture_q[106]``, a lane output that the lane's timing view
gives 4.5 ps more hold slack than the flat netlist does (+2.7 ps at sign-off).
