r23 Channel rows, port buffers and slew limits
==============================================

r23 is a build of the top from its floorplan on the signed-off lane of r14 and the RTL of ``f00f0f1``,
with the flow changes below, in a build folder of its own. Each change answers a cause that r22's
sign-off or its reports named.

Changes
-------

* Floorplan: the two channels between an outer and an inner lane keep rows only level with the lanes'
  M6 bands and four rows at each end, under a soft blockage. Above, below and between the bands their
  rows, tap and end cells (654 row pieces, 1,308 cells) are taken out and a hard blockage stands. In
  r22 four inverters that feed an outer lane's pins sat in a channel at the height of their drivers in
  the spine, outside the bands. Each net's bounding box then missed the band, and the global router ran
  it straight over the inner lane through rows without an M6 track (1,059 overflow markers after
  repair, 137 router violations, the LVS short and the DRC markers of r22's sign-off).
* Placement: the buffers of all 127 scan inputs and outputs stand beside their ports once the chains
  are stitched. Stitching puts a top chain's port buffer at the chain's end, and with the slew limit
  below on the ports, r23's first placement read 980 ps at ``scan_out[100]``, whose buffer stood 220 um
  from its port.
* Constraints: ``set_max_transition 320 [current_design]``, the cells' own limit, now covers every pin,
  the lanes' pins and the ports among them. The lane's timing view gives its pins no limit, so r22 had
  unchecked slews of up to 993 ps at ``u_lane0/in_northwest[24]`` and 585 ps at ``u_lane0/in_data[124]``
  (153 lane pins over 320 ps at SS on its final database, read with the limit added).
* ECO: slew and load are repaired on the extracted routes after the flavor swaps, with 10% in hand. The
  flavor swaps take every path within 5 ps of failing at SS (r22: +1.0 ps after the swaps, -2.8 ps once
  extracted), and the hold buffers keep 10 ps in hand (r22: a lane output 4.5 ps worse in flat timing
  than on the lane's view).
* Clock tree: a leaf buffer whose registers or lockup latches lie more than 50 um away gets a copy
  beside them on the same input net (r22: ``u_out_slice.skid_q[512]`` and its lockup latch 148 um from
  the rest of their gated leaf, 108.7 ps of clock slew at TT). Six leaves were split.

Floorplan to global routes
--------------------------

.. code-block:: none

   floorplan: channel u_lane0 to u_lane1, 11.664 um, soft blockage over the bands 29.755-57.563 87.968-115.775 and the ends, closed elsewhere
   floorplan: 654 row pieces and 1308 tap and end cells taken out of the closed channel parts
   place: 84 port buffers moved into the channels beside their ports
   place: 254 scan port buffers moved beside their ports
   func     setup worst slack 42.4 ps, total negative slack 0.0 ps (slow corner)
   func     slew, capacitance and fanout violations 0, 0, 0
   cells 53012, cell area 7957.7 um2, SLVT 0.0%
   clock leaves: 6 buffers copied beside their far sinks
   hold buffers 6887, 502.1 um2, 5.57% of 9017.6 um2 standard cell area
   slow corner: 1632 port registers from 483.1 ps (stage_bist_rdata[131]_reg/CLK) to 553.5 ps (u_compactor.u_window.g_row[5].g_word[10].word_q[28]_reg/CLK), register mean 524.0 ps, worst offset 40.9 ps
   func     slow setup worst slack    -2.2 ps, hold worst slack     7.3 ps
   func     fast setup worst slack   186.9 ps, hold worst slack    -2.1 ps
   global route overflow markers 350
   func slow setup worst slack -61.1 ps, hold worst slack -6.5 ps (global routes)
   func fast setup worst slack 130.8 ps, hold worst slack -20.1 ps (global routes)
   func slow setup worst slack -19.9 ps, hold worst slack -38.4 ps (global routes, repaired)
   func fast setup worst slack 204.1 ps, hold worst slack -19.6 ps (global routes, repaired)

Placement gives +42.4 ps (r22: +88.4 ps) with no slew miss, for 133 um2 more cells (7,957.7 against
7,824.6 um2): the repair now buffers the lanes' inputs and the scan ports. After the repair on the
global routes 370 overflow markers remain (r22: 1,059), 366 of them at a usage of 5 against 4 in band
rows and 3 in gcells of no capacity (r22: 853). Setup on the repaired global routes is -19.9 ps (r22:
-33.2 ps).

Detailed routing
----------------

The detailed router ended with no violation, after six iterations (r22: 120 after thirty), in 2 h 4 min
for the whole stage at 14 threads and 29.4 GB.

.. code-block:: none

   violations by iteration: 22053 3317 2319 137 61 0
   route 7418.22 s 29439548 kB
   detailed route violations 0
   func     slow setup worst slack   -74.6 ps, hold worst slack   -41.0 ps   (extracted)
   func     fast setup worst slack   201.8 ps, hold worst slack   -18.6 ps

.. image:: pictures/top_r23_route.png
   :width: 900

On the extracted routes 176 endpoints miss setup at SS, and 256 miss hold at SS. Grouped by start and
end:

.. code-block:: none

   start u_compactor.u_pack.bitmap_valid_q[*]_reg/QN                              140 worst -74.6
   start scan_in[*]                                                                 3 worst -47.5
   start s_axis_tvalid                                                             17 worst -31.3
   start u_staging.take_pair_q_reg/QN                                               3 worst -22.6
   end u_compactor.pack_data[*]_reg/D                                           140 worst -74.6
   end u_lane0/scan_in[*]                                                         2 worst -47.5
   end u_in_slice.g_word[*].u_main_gate.u_icg/ENA                                10 worst -31.3
   hold u_staging.g_macro[1].u_sram.u_mem/rd_out[212] -> stage_bist_rdata[468]_reg/D -41.0

The pack stage's worst path is launched 130 ps after its capture. Its launching register hangs on a
leaf buffer 89.6 ps behind a wire buffer that the tree builder put on a 90 um clock net
(``wire11184``, ``clkbuf_leaf_77_clk_regs``), while the capturing register's gated tree arrives early.
The hold misses at SS are the staging BIST capture registers of ``g_macro[1]``: the SRAM's read data
(196 ps after its clock, typical view with 10% derate) reaches them before their gated tree does. The
repair on the global routes had already left -38.4 ps there after its second global route. The ECO
follows.

ECO, before its detailed route
------------------------------

The ECO's edits on the extracted routes, each figure on extracted values for the untouched nets and
placement estimates for the changed ones:

.. code-block:: none

   eco: threshold round 1, 191 paths within the margin at SS, 656 cells swapped, worst slack now 8.7 ps
   eco: hold flavor round 1, 126 endpoints missing hold at FF over capture/func/shift, 47 cells to RVT, 0 of them back
   func slow setup worst slack 8.7 ps, hold worst slack -41.0 ps (slew and load repaired, 57 pins over the slew limit)
   func slow setup worst slack 8.7 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   func fast setup worst slack 208.9 ps, hold worst slack 10.0 ps (hold buffers, placement estimate for their nets)
   cells changed 669, nets rerouted 1246, 0 of them only for a changed pin list

The flavor swaps take setup from -74.6 to +8.7 ps, and the hold buffers bring hold to the 10 ps margin
at both corners. The slew repair leaves 57 pins over the limit, which it could not buffer. The detailed
route of the 1,246 changed nets was still in its first iteration after 30 min, and the ECO's result,
the final stage and the sign-off of r23 are not recorded here.
