r10 Top global-route congestion: causes and fixes
=================================================

The top of r08 did not finish global routing. This record follows the congestion to its causes on
probe runs of the global router (three extra iterations, congestion allowed, so that the congestion
report is written), and the fixes that went into the flow.

Probes on the r08 database
--------------------------

The congestion report, binned by 20 um in x, put nearly all overflow over the inner lanes
(x = 100 to 210 um over ``u_lane1`` and 400 to 510 um over ``u_lane2``), most of it in gcells of zero
capacity, that is outside the lanes' open M6 bands, and a smaller part in the spine's middle column
(x = 300 to 320 um):

.. code-block:: none

   ('H', 120) 1286 cap0: 822    ('H', 140) 1270 cap0: 787    ('H', 160) 1283 cap0: 819
   ('H', 300) 1744 cap0: 40     ('H', 420) 639 cap0: 429     ('H', 440) 650 cap0: 433

The nets with the most overflow gcells ran from the channel between ``u_lane0`` and ``u_lane1`` to the
spine, at heights outside the bands:

.. code-block:: none

   net13017: _72658_/A(AND2x2_ASAP7_75t_R) 212,44; place13577/Y(BUFx2_ASAP7_75t_L) 105,44;
   _09206_ SIGNAL northwest[39]_reg@210,53 u_compactor.u_pack.plane_q[116]_reg@108,53 _63764_@109,41
   _02078_ SIGNAL northwest[55]_reg@104,77 u_bist.u_sequencer.element_q[2]_reg@211,71

The global placer had filled the 11.7 um channels next to the outer lanes with spine logic and scan
flops (compactor registers among them), so that their nets to the spine crossed an inner lane wherever
the cell stood. The channels were meant for the outer lanes' repeaters only.

With overflow, the router also took the non-default rule off one clock net at a time and began its
extra iterations again each time (``GRT-0273``, 26 nets in about ten minutes, 269 nets carried one),
which is why the r08 runs never ended.

Fixes in the flow
-----------------

- The floorplan puts a soft blockage over each channel between an outer and an inner lane: the global
  placer leaves it alone, repair and legalization may still put buffers there.
- The outer lanes' scan ports stand over those channels, so the place stage moves their port buffers
  beside their ports (84 buffers); otherwise they went to the spine and their nets ran along the die's
  edge over a lane.
- Legalization moved one repair buffer over 27 um off an inner lane and failed (``DPL-0036`` on
  ``wire14354``). It may now move cells up to 100 um in x and 60 um in y, and electrical repair runs once
  more after it, which took the slew misses after placement from 86 to 4.
- The top's route setup takes the non-default rules off the clock nets (266), keeps M6 at full
  capacity, and reads the clocks before global routing. Without them the router found no clock net
  (``GRT-0019 Found 0 clock nets``) and routed the tree's nets as signals: one detoured leaf net gave
  122 ps on its buffer and -75.9 ps of hold at FF on the global routes. With them it finds 1,512.
- The route stage's repair on the global routes runs ``repair_design`` before ``repair_timing``, since
  a detoured net left a ``BUFx2`` driving 57.9 fF.
- Hold misses that ``repair_timing`` leaves (``RSZ-0064`` on ``cfg_rst_n`` into ``u_rst_cfg.meta_q`` in
  ``shift`` and ``capture``, and ``rst_n`` into ``u_rst_clk.meta_q``, -1.1 ps in ``capture`` at FF) get
  delay buffers from ``flow/scripts/top_cts_fix.tcl``: 9 buffers on 2 pins.

The band capacity
-----------------

Over an inner lane the top has only M6 to run east to west, in the lane's two bands of 24.25 um. The
outer lane's nets need 233 tracks in the input band and 183 in the output band, against about 379
tracks in each. The global router, however, counts 4 M6 tracks in a band's 0.57 um gcell at no
adjustment (3 at the stock 0.25), where the track grid has 8.9, and the spine's open gcells read 8 or 9.
The cause was not found. With the lane of r09, whose bands hold three strap pairs each, and the
channels cleared, the overflow over the inner lanes fell to about 70 a 20 um bin, most of it on a few
nets.

The spine's middle column
-------------------------

On the tree database with r09's lane views the remaining overflow stood in the middle column
(x = 302 to 319 um, y = 0 to 40 um, 2,371), over the length table, which filled that column's south end.
Over a macro only M6 runs east to west, and there the south band carries the read data of both staging
pairs to the output slice. The global routes then showed the cost of the detours: -831 ps of setup at SS,
a ``BUFx5`` with 1,129 ps behind a net of 112 fF.

The length table now stands at the north end of the middle column. On the placed database the
column's overflow moved north (1,084, y = 100 to 147 um) and fell in total (1,781 over the die, without
the clock tree), since the compactor in that column connects both ways at every height.

The build of record
-------------------

Commit ``c75fbcf``, lane views of r09, all stages at four threads but detailed routing at twelve:

.. code-block:: none

   floorplan 18.59 s, place 820.91 s, cts 607.63 s
   place: 84 port buffers moved into the channels beside their ports
   scan_stitch: 10639 flops in 43 chains of 247 to 248, 124 lockup latches
   func     setup worst slack 3.1 ps, total negative slack 0.0 ps (slow corner)
   func     slew, capacitance and fanout violations 24, 0, 0
   hold fix: 7 buffers on 2 pins
   hold buffers 7567, 551.6 um2, 6.05% of 9114.8 um2 standard cell area

After the tree, each mode in a session of its own:

.. code-block:: none

   func     slow setup worst slack   -33.0 ps, hold worst slack    15.5 ps
   func     fast setup worst slack   176.2 ps, hold worst slack    -2.2 ps
   shift    fast setup worst slack  3692.4 ps, hold worst slack    11.5 ps
   capture  fast setup worst slack  1292.4 ps, hold worst slack    -2.2 ps

Global routing, with the clocks read and M2 to M5 at full capacity in the middle column:

.. code-block:: none

   [INFO GRT-0019] Found 1706 clock nets.
   global route overflow markers 1915
   func slow setup worst slack -136.5 ps, hold worst slack -7.5 ps (global routes)
   func fast setup worst slack 126.5 ps, hold worst slack -45.8 ps (global routes)

The overflow (2,711 in all) stands in the middle column's north end, around the length table (1,800), and
over ``u_lane1``'s bands (about 450); none is left over ``u_lane2``. The repair on the global routes ran
for over half an hour on one thread and was stopped, since the next probe showed a better floorplan.

Length table at mid-height
--------------------------

Over a macro only M6 runs east to west, so M2 and M4 cross the spine only in its north and south bands,
above and below the staging row. At either end of the middle column the table closes one of those two
ways. At mid-height (y = 54 to 96 um), beside B and C, it closes nothing that the staging row leaves
open. A probe with the same scripts otherwise (floorplan, place and tree at three threads in a separate
work tree, then global routing as above):

.. code-block:: none

   table at the north end (build of record):  1915 overflow gcells, 2711 in all, 1800 around the table
   table at mid-height (probe):                604 overflow gcells,  672 in all, 119 in the middle column
   worst setup -195.6 ps at SS (m_axis_tready into m_axis_tdata[406]), worst hold +25.5 ps at FF

The floorplan now places the table at mid-height (commit ``853206b``), and the build of record was
started again from the floorplan with it:

.. code-block:: none

   place 715.46 s
   func     setup worst slack 5.9 ps, total negative slack 0.0 ps (slow corner)
   func     slew, capacitance and fanout violations 35, 0, 0
   hold fix: 4 buffers on 1 pins
   hold buffers 5507, 401.5 um2, 4.49% of 8950.6 um2 standard cell area
   func     slow setup worst slack   -14.3 ps, hold worst slack   -50.7 ps
   func     fast setup worst slack   197.8 ps, hold worst slack   -11.2 ps
   shift    fast setup worst slack  3672.3 ps, hold worst slack     4.9 ps
   capture  fast setup worst slack  1272.3 ps, hold worst slack   -11.2 ps
   global route overflow markers 604
   func slow setup worst slack -153.0 ps, hold worst slack -105.9 ps (global routes)
   func fast setup worst slack 19.7 ps, hold worst slack -33.0 ps (global routes)

Its global routes left the same 604 overflow gcells as the probe (672 in all): 374 over ``u_lane1``'s
bands, 170 over ``u_lane2``'s, 119 in the middle column. The worst hold after the tree is from the
ungated register tree into a window word behind its clock gate, whose branch comes 120 ps later
(``u_compactor.fill_column[2]`` to ``u_window.g_row[2].g_word[2].word_q[25]``), which the tree stage's
last setup repair left at -11.2 ps at FF. The repair on the global routes, detailed routing and all
after them were running when this record was written.

.. image:: pictures/top_r10_cts.png
   :width: 900
