Runs
====

Each row is one run of the flow at one level. Slack is the worst setup slack at the slow corner (SS,
0.63 V, 100 C) in ``func``, with 5% derates, 10% on the SRAM views and 30 ps of uncertainty, and with
ideal clocks before the clock tree, propagated clocks after it. Hold, overflow and DRC are measured only
from the clock tree and global routing on, so those columns are empty until then. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - r01
     - lane
     - placement
     - +131.6
     - 0
     -
     -
     -
     - 21,898
     - 3,240 (synthesis)
     - :doc:`r01_lane_first_placement`
   * - r02
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 61,207
     - 7,570 (synthesis)
     - :doc:`r02_top_size`
   * - r03
     - top
     - placement
     - +5.1
     - 0
     -
     -
     -
     - 63,298
     - 8,731
     - :doc:`r03_top_first_placement`
   * - r04
     - lane
     - placement
     - +130.0
     - 0
     -
     -
     -
     - 21,666
     - 3,080 (synthesis)
     - :doc:`r04_placement_gates`
   * - r04
     - top
     - placement
     - +58.3
     - 0
     -
     -
     -
     - 51,914
     - 7,733
     - :doc:`r04_placement_gates`
   * - r05
     - lane
     - global route
     - +74.3
     - 0
     - +2.6 (FF)
     - 0
     -
     - 24,759
     - 3,976
     - :doc:`r05_lane_clock_tree`
   * - r06
     - lane
     - GDS
     - +46.1
     - 0
     - +3.0 (FF)
     - 0
     - 0 (router)
     - 24,759
     - 3,976
     - :doc:`r06_lane_route`
   * - r07
     - lane
     - GDS
     - +36.6 (sign-off)
     - 0
     - -1.9 (FF, sign-off)
     - 0
     - 0 (router)
     - 24,900
     - 3,918
     - :doc:`r07_lane_band_straps`
   * - r08
     - top
     - clock tree
     - -9.8
     - -9.8
     - +7.1 (FF)
     - not converged
     -
     - 63,125
     - 9,028
     - :doc:`r08_top_clock_tree`
   * - r09
     - lane
     - sign-off
     - +46.5 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - 0
     - 0 (router and sign-off)
     - 24,823
     - 3,913
     - :doc:`r09_lane_signoff`
   * - r10
     - top
     - global route (length table north)
     - -136.5 (global routes)
     -
     - -45.8 (FF, global routes)
     - 1,915 gcells
     -
     - 52,917 (placed)
     - 9,115 (after the tree)
     - :doc:`r10_top_congestion`
   * - r10
     - top
     - global route (length table mid-height)
     - -153.0 (global routes)
     -
     - -105.9 (SS, global routes)
     - 604 gcells
     -
     - 52,945 (placed)
     - 8,951 (after the tree)
     - :doc:`r10_top_congestion`
   * - r11
     - top
     - global route, repaired
     - -103.2 (global routes)
     -
     - +5.5 (SS), -3.8 (FF)
     - 247 markers
     -
     -
     -
     - :doc:`r11_top_route`
   * - r11
     - top
     - detailed route, final, sign-off
     - -170.6
     - -68,070 (sign-off, 1,180 endpoints)
     - -25.3 (FF)
     -
     - 23
     - 63,312
     - 9,159
     - :doc:`r11_top_route`
   * - r12
     - lane
     - final, sign-off (clean clone)
     - +46.5 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     -
     - 0
     -
     - 3,913
     - :doc:`r12_top_fixes`
   * - r12
     - top
     - global route, repaired
     - -60.5 (global routes)
     -
     - +6.8 (SS), -18.9 (FF)
     - 424 markers
     -
     - 53,106 (placed)
     - 8,981 (after the tree)
     - :doc:`r12_top_fixes`
   * - r12
     - top
     - detailed route
     - -173.0
     -
     - +6.0 (SS), -15.6 (FF)
     -
     - 0
     -
     -
     - :doc:`r12_top_fixes`
   * - r13
     - top
     - clock tree
     - -16.5
     -
     - +0.9 (SS), -2.2 (FF)
     -
     -
     - 52,866 (placed)
     - 9,158 (after the tree)
     - :doc:`r13_top_spine_rtl`
   * - r13
     - top
     - global route, repaired
     - -72.8 (global routes)
     -
     - -15.4 (SS), -30.0 (FF)
     - 437 markers
     -
     -
     -
     - :doc:`r13_top_spine_rtl`
   * - r13
     - top
     - detailed route
     - -132.4
     -
     - -25.8 (SS), -21.8 (FF)
     -
     - 0
     -
     -
     - :doc:`r13_top_spine_rtl`
   * - r13
     - top
     - final (no ECO), sign-off
     - -132.4
     - -26,720
     - -25.8 (SS), -21.8 (FF)
     -
     - 0
     - 65,189 (placed)
     - 9,087
     - :doc:`r13_top_spine_rtl`
   * - r14
     - lane
     - final, sign-off (repair on the global routes)
     - +65.1
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 24,995 (placed)
     - 3,926
     - :doc:`r14_eco_by_flavor`
   * - r14
     - top
     - clock tree
     - -10.2
     -
     - -2.6 (FF)
     -
     -
     - 52,586 (placed)
     - 9,030
     - :doc:`r14_eco_by_flavor`
   * - r14
     - top
     - detailed route
     - -83.5
     -
     - -9.6 (SS), -45.1 (FF)
     - 499 markers
     - 102
     -
     -
     - :doc:`r14_eco_by_flavor`
   * - r14
     - top
     - timing ECO (estimate; its routing stopped)
     - +0.6
     -
     - +15.0 (FF)
     -
     -
     -
     -
     - :doc:`r14_eco_by_flavor`
   * - r15
     - top
     - clock tree
     - -7.3
     -
     - +1.0 (FF)
     -
     -
     - 52,874 (placed)
     - 9,111
     - :doc:`r15_lane_clock_trunk`
   * - r15
     - top
     - detailed route
     - -191.5
     -
     - -13.9 (SS), -15.8 (FF)
     - 443 markers
     - 4
     -
     -
     - :doc:`r15_lane_clock_trunk`
   * - r15
     - top
     - timing ECO (estimate; its routing stopped)
     - -31.6
     -
     - +5.5 (FF)
     -
     -
     -
     -
     - :doc:`r15_lane_clock_trunk`
   * - r15
     - top
     - timing ECO routed, final, layout sign-off
     - -31.8
     -
     - +4.9 (SS), +4.1 (FF)
     -
     - 2
     - 64,892 (final)
     - 9,328
     - :doc:`r15_lane_clock_trunk`
   * - r16
     - top
     - clock tree
     - -8.1
     -
     - -10.4 (FF)
     -
     -
     - 53,140 (placed)
     - 9,123
     - :doc:`r16_pack_sums_port_pads`
   * - r16
     - top
     - detailed route
     - -184.6
     -
     - -15.9 (SS), -27.0 (FF)
     - 425 markers
     - 28
     -
     -
     - :doc:`r16_pack_sums_port_pads`
   * - r17
     - top
     - clock tree
     - -66.6
     -
     - -8.6 (FF)
     -
     -
     - 53,294 (placed)
     - 8,990
     - :doc:`r17_tree_taps`
   * - r18
     - both
     - hand-off package
     - -31.8
     -
     - +4.9 (SS), +4.1 (FF)
     -
     - 2
     -
     -
     - :doc:`r18_handoff_r15`
   * - r19
     - top
     - clock tree
     - -15.7
     -
     - -4.4 (SS), -13.4 (FF)
     -
     -
     - 52,856 (placed)
     - 9,078
     - :doc:`r17_tree_taps`
   * - r19
     - top
     - global route (stopped in detailed routing)
     - -149.1
     -
     - -31.0 (SS), -61.0 (FF)
     - 266 markers
     -
     -
     -
     - :doc:`r17_tree_taps`
   * - r20
     - top
     - global route
     - -103.8
     -
     - -2.1 (SS), -8.8 (FF)
     - 590 markers
     -
     - 53,678 (placed)
     - 9,119
     - :doc:`r17_tree_taps`
   * - r20
     - top
     - detailed route
     - -135.8
     -
     - -14.3 (SS), -11.3 (FF)
     - 590 markers
     - 1
     -
     -
     - :doc:`r17_tree_taps`
   * - r20
     - top
     - timing ECO, final, full sign-off
     - -29.9
     - -306.7
     - +4.6 (FF)
     -
     - 1
     - 64,174 (final)
     - 9,096
     - :doc:`r17_tree_taps`
   * - r21
     - top
     - clock tree
     - -1.4
     -
     - -1.1 (FF)
     -
     -
     -
     - 9,031
     - :doc:`r21_staging_order`
   * - r21
     - top
     - global route (stopped)
     - -126.9
     -
     - -3.5 (SS), -40.5 (FF)
     - 944 markers
     -
     -
     -
     - :doc:`r21_staging_order`
   * - r22
     - top
     - clock tree
     - -8.2
     -
     - -10.0 (FF)
     -
     -
     - 52,575 (placed)
     - 8,863
     - :doc:`r21_staging_order`
   * - r22
     - top
     - global route
     - -57.5
     -
     - -8.0 (SS), -25.9 (FF)
     - 1,372 markers
     -
     -
     -
     - :doc:`r21_staging_order`
   * - r22
     - top
     - detailed route
     - -34.7
     -
     - +12.5 (SS), -14.6 (FF)
     - 1,372 markers
     - 120
     -
     -
     - :doc:`r21_staging_order`
   * - r22
     - top
     - timing ECO, final, full sign-off
     - -2.8
     - -2.8
     - +2.7 (FF)
     -
     - 137
     - 62,500 (final)
     - 8,801
     - :doc:`r21_staging_order`
   * - r23
     - top
     - placement
     - +42.4
     - 0
     -
     -
     -
     - 53,012 (placed)
     - 7,958
     - :doc:`r23_channel_rows`
   * - r23
     - top
     - clock tree
     - -2.2
     -
     - +7.3 (SS), -2.1 (FF)
     -
     -
     -
     -
     - :doc:`r23_channel_rows`
   * - r23
     - top
     - global route
     - -61.1
     -
     - -6.5 (SS), -20.1 (FF)
     - 350 markers
     -
     -
     -
     - :doc:`r23_channel_rows`
   * - r23
     - top
     - detailed route
     - -74.6
     -
     - -41.0 (SS), -18.6 (FF)
     - 350 markers
     - 0
     -
     -
     - :doc:`r23_channel_rows`
   * - r23
     - top
     - timing ECO, final, full sign-off
     - +3.6
     - 0
     - +3.9 (SS)
     -
     - 204 (router)
     - 64,130 (final)
     - 9,091
     - :doc:`r23_channel_rows`
   * - r24
     - top
     - global route (r23's clock tree)
     - -30.4
     -
     - -34.6 (SS), -41.6 (FF)
     - 7 markers
     -
     -
     -
     - :doc:`r24_lane_margins`
   * - r24
     - top
     - detailed route
     - -92.7
     -
     - +5.1 (SS), -3.8 (FF)
     - 23 markers
     - 0
     -
     -
     - :doc:`r24_lane_margins`
   * - r24
     - top
     - timing ECO (third run), final, full sign-off
     - -1.2
     - -1.2
     - +5.0 (SS), +2.7 (FF)
     -
     - 399 (router)
     - 64,035 (final)
     - 9,021
     - :doc:`r24_lane_margins`
   * - r25
     - top
     - timing ECO on r24's route, final, full sign-off
     - +6.2
     - 0
     - +2.8 (SS), +2.8 (FF)
     - 25 markers (ECO guides)
     - 0
     - 64,035 (final)
     - 9,022
     - :doc:`r25_eco_guides`
   * - r26
     - top
     - timing ECO on r24's route with slew buffers, final, full sign-off
     - +5.4
     - 0
     - +5.2 (SS), +2.8 (FF)
     - 26 markers (ECO guides)
     - 0
     -
     -
     - :doc:`r26_slew_buffers`
   * - r27
     - lane
     - clean rebuild (``make signoff``, release bars), final, sign-off
     - +65.1
     - 0
     - +8.1 (FF)
     -
     - 0
     - 24,995 (placed)
     - 3,927
     - :doc:`r27_clean_rebuild`
   * - r27
     - top
     - clean rebuild, timing ECO, final (stopped before its sign-off)
     - -23.8
     -
     - +2.7 (SS), -1.1 (FF)
     - 16 markers
     - 1,467 (router)
     -
     -
     - :doc:`r27_clean_rebuild`
   * - r28
     - top
     - ECO slew round on r26's ECO database, final, full sign-off (SIGNOFF PASS)
     - +5.4
     - 0
     - +5.0 (SS), +2.8 (FF)
     - 31 markers (ECO guides)
     - 0
     - 64,049 (final)
     - 9,024
     - :doc:`r28_slew_round`
   * - r30
     - lane
     - clean rebuild (``make signoff``, release bars), final, sign-off (SIGNOFF PASS)
     - +65.1
     - 0
     - +8.1 (FF)
     -
     - 0
     - 21,418 (synthesis)
     - 3,927
     - :doc:`r30_reset_edges`
   * - r30
     - top
     - clean rebuild with the RTL of ``26c3876``, detailed route (ECO running)
     - -60.0
     -
     - +8.1 (SS), +2.5 (FF)
     - 22 markers
     - 0
     - 52,728 (placed)
     - 7,860 (placed)
     - :doc:`r30_reset_edges`
   * - r32
     - lane
     - clean rebuild (``make signoff``, release bars), route at 12 threads, final, sign-off (SIGNOFF PASS)
     - +65.1
     - 0
     - +8.1 (FF)
     -
     - 0
     - 21,418 (synthesis)
     - 3,927
     - :doc:`r32_release_rebuild`
   * - r32
     - top
     - clean rebuild with the RTL of ``26c3876``, ECO in three rounds, final, sign-off (every check but ``record``)
     - +12.9
     - 0
     - +9.4 (sign-off)
     - 22 markers
     - 0
     - 50,508 (synthesis)
     - 8,886
     - :doc:`r32_release_rebuild`
   * - r33
     - lane
     - sign-off again in r32's folder (SIGNOFF PASS, release bars)
     - +65.1
     - 0
     - +8.1 (FF)
     -
     - 0
     - 21,418 (synthesis)
     - 3,927
     - :doc:`r33_gate_clones`
   * - r33
     - top
     - ECO fix round in two parts on r32's database (clock gate clone merged), final, sign-off (SIGNOFF PASS, release bars)
     - +12.9
     - 0
     - +9.8 (sign-off)
     - 27 markers (ECO guides)
     - 0
     - 50,508 (synthesis)
     - 8,885
     - :doc:`r33_gate_clones`
   * - r34
     - lane
     - clean rebuild from an empty folder, sign-off (SIGNOFF PASS, release bars)
     - +65.1
     - 0
     - +8.1 (FF)
     -
     - 0
     - 21,418 (synthesis)
     - 3,927
     - :doc:`r34_clean_rebuild`
   * - r34
     - top
     - clean rebuild from an empty folder, ECO full round (slew round running, not finished)
     - +12.9
     - 0
     - -0.7 (extracted, SS)
     - 28 markers (ECO guides)
     - 0
     - 50,517 (flow synthesis)
     - 7,860 (placement)
     - :doc:`r34_clean_rebuild`
