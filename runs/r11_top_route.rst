r11 Top repair on the global routes and detailed routing
========================================================

The build of r10 (length table at mid-height, commit ``853206b``) had global routes with 604 overflow
gcells and -153.0 ps of setup and -105.9 ps of hold at SS in ``func``. Its repair on the global routes
had run for over half an hour when it was stopped. This record follows that repair to its cause and
takes the top through detailed routing.

The repair on the global routes
-------------------------------

A stack of the running repair, 35 minutes in, was still in ``repair_design``:

.. code-block:: none

   grt::FastRouteCore::findNetsNearPosition
   grt::FastRouteCore::getCongestionNets
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

With the global routes as the parasitics' source, the resizer reroutes every net that it changes at
once, and with overflow left each reroute also gathers the nets near every overflowed gcell. So each
repeater cost a pass over the congestion.

The route stage now writes the global routes' parasitics to a file for each corner
(``estimate_parasitics -global_routing -spef_file``), switches the resizer to placement estimates and
reads the files back. The resizer then sees the global routes on every net that it leaves and estimates
only the nets that it changes:

.. code-block:: none

   [INFO RSZ-0034] Found 242 slew violations.
   [INFO RSZ-0038] Inserted 169 buffers in 216 nets.
   [INFO RSZ-0094] Found 151 endpoints with setup violations.
          0* ...  -51.443 |    -1845.7 |    -2353.6 |    151 | u_compactor.u_window.g_row\[3\].g_word\[2\].u_gate.u_icg/ENA
       final ...    0.016 |    -1592.5 |        0.0 |      0 | u_in_slice.u_main_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1369 endpoints with hold violations.
           0 |  ... | -104.417 | -13866.823 | stage_bist_rdata[815]_reg/D
       final |  ... |   15.002 |      0.000 | u_nw_forward.capture_q[87]_reg/SI
   [INFO RSZ-0032] Inserted 2170 hold buffers.
   [INFO RSZ-0032] Inserted 50 hold buffers.

Electrical, setup and hold repair in all modes took about two minutes. The incremental global route
that followed (``global_route -end_incremental``) then ran in maze routing on one thread for 23 minutes
without ending and was stopped. It too reroutes the nets near the overflow in every pass. The stage now
runs a second full global route after the repair's legalization, which takes five minutes.

Global routes after the repair
------------------------------

.. code-block:: none

   global route overflow markers 604
   func slow setup worst slack -153.0 ps, hold worst slack -105.9 ps (global routes)
   func fast setup worst slack 19.7 ps, hold worst slack -33.0 ps (global routes)
   func slow setup worst slack -103.2 ps, hold worst slack 5.5 ps (global routes, repaired)
   func fast setup worst slack 101.7 ps, hold worst slack -3.8 ps (global routes, repaired)

The second global route left 247 overflow markers against 604, most of them over ``u_lane1``
(x = 100 to 200 um, 35 a 20 um bin) and in the spine's middle column (117). The resizer measured
-51.4 ps of setup where the router's own estimate read -153.0 ps on the same routes, and the second route
reads -103.2 ps after a repair that closed the first figure. The two estimates were not reconciled. The
worst paths on the first global routes, from a probe of the same database:

.. code-block:: none

   556 endpoints under 0 ps at SS: 319 in u_compactor, 151 in u_compactor.u_window, 82 m_axis_tdata
   m_axis_tready (in) -> input47 -> _47795_ -> _47796_ -> _47798_ (INVx8, fanout 22)
     -> place12802 (BUFx6f) -> place12794 (BUFx10, fanout 57, 86.6 fF)
     -> _48353_ (NOR2x1, 253.6 ps) -> _48354_ -> m_axis_tdata[406]_reg/D      -195.6 ps
   launch reference u_in_slice main clock 541.3 ps, capture u_out_slice main clock 429.4 ps

The worst paths run through buffer trees of 40 to 70 loads whose wires the router detours round the
congestion (a ``NOR2x1`` input 253.6 ps behind its ``BUFx10``). The output slice's gated branch also
comes 112 ps ahead of the registers' mean arrival (541.3 ps, shown at ``slice_data[259]``), on which the
port budgets rest.

The band capacity
-----------------

The gcell grid that the router saves reads a capacity of 8 or 9 M6 tracks in each 0.57 um gcell of the
open bands over ``u_lane1``, with 7 to 9 of them in use. This does not bear out the 4 tracks a gcell that
r10 gives for the bands: the bands are simply nearly full on the global routes.

Detailed routing
----------------

The stage then ran detailed routing at twelve threads, bounded at 30 iterations (commit ``f4fdac1``):

.. code-block:: none

   route 8495.85 s 29465160 kB
   violations by iteration: 27068 5384 4745 410 202 160 125 125 120 111 85 85 70 70 68 68 68 130 27 27
                            23 23 23 23 34 34 25 25 23 23
   [INFO DRT-0267] cpu time = 07:52:54, elapsed time = 02:02:38, memory = 26467.14 (MB), peak = 28774.57 (MB)
   detailed route violations 23
   clock skew 336.4 ps setup, -370.2 ps hold (extracted)

Iterations 0 to 2 took about half an hour each, the rest one to three minutes. From iteration 18 on the
count stayed between 23 and 34. All 23 stand over ``u_lane1`` at y = 14.8, 20.2 and 25.3 um, mostly M6
shorts and spacing. These heights are the 0.8 um gaps that the lane's abstract leaves open between its
M6 obstructions, round the lane's own M6 supply straps, which are pins and not obstructions. A few
nets cross the inner lane there, outside its bands, and the router cannot finish them without touching
the straps. The same nets make the row of overflow over ``u_lane1`` (35 a 20 um bin) on the global
routes. The fix for the next build is to close those gaps to the top, either in the abstract or with
M6 routing blockages over the lanes outside their bands.

Each mode in a session of its own on the extracted routes:

.. code-block:: none

   func     slow setup worst slack  -170.6 ps, hold worst slack    -3.8 ps
   func     fast setup worst slack    38.9 ps, hold worst slack   -25.3 ps
   shift    slow setup worst slack  3417.7 ps, hold worst slack     5.8 ps
   shift    fast setup worst slack  3678.0 ps, hold worst slack   -25.3 ps
   capture  slow setup worst slack  1017.7 ps, hold worst slack    -3.8 ps
   capture  fast setup worst slack  1278.0 ps, hold worst slack   -25.3 ps

The worst setup path is the one of the global routes, ``m_axis_tready`` into ``m_axis_tdata[440]``:
400 ps of port budget counted from the registers' mean arrival (506.9 ps), capture at the output
slice's gated branch (432.8 ps), and two wires of 157 and 155 ps in the ``tready`` buffer tree. The worst
hold is at ``u_lane0``'s inputs: the lane's clock buffer (``u_lane0_clock_buffer``, a ``BUFx4`` hung on
the tree's root net) drives a long wire and takes 192.4 ps at FF, so the lane's clock comes later than
the tree stage planned, against the lane view's 87.7 ps of hold at its data pins.

Neither is closed by this build. The output slice needs its clock branch at the registers' mean, or
``tready`` a shallower tree, and the lanes' clock buffers a placement near the tap that feeds them or a
repair on the extracted routes. A timing ECO on the routed database is the planned stage for the last
part.

.. image:: pictures/top_r11_route.png
   :width: 900

Sign-off of the top
-------------------

Final, GDS (``stream: build/urtica_fac/6_final.gds, 178 cells, 0 errors``) and the hand-off views were
made from this database, and the top's sign-off ran once on them:

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 21 passed; failed: crossings, routing, ir, lvs, slack,
   clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.17094 ns (at least 0), m_axis_tready to m_axis_tdata[440]_reg/D; 1180 of 23573
        endpoints miss, by 68.07 ns in all
   fail hold/func/FF: -0.02534 ns (at least 0), lane_data[102]_reg/QN to u_lane0/in_data[102]; 8 of 23559
        endpoints miss
   fail drop/VSS: 3.2594 % (at most 1.8), 22.8 mV at u_lane3 (566.865, 72.48)
   fail drop/VDD: 4.414 % (at most 1.8), 30.9 mV at u_lane0 (50.679, 72.864)
   fail shorts: 1 shorts: VDD to VSS to lane_bist_done[0]
   fail rules/Short/M6: 25 in .../routing/violations.txt: VDD and lane_bist_done[0] at 113.016 20.368 um ...
   fail slew/func/SS: 802 pins over; worst place14148/A 0.5484 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.11371 ns (at most 0.05), u_compactor.u_window.g_row[5].g_word[2].word_q[8]_reg/CLK
   fail slew/func/TT: 175.69 ps (at most 60), u_bist.check_high[52]_reg/CLK; 105 of 10764 pins over
   fail port_hold: 3 ports are timed against a clock for setup, with hold cut: scan_in[108], scan_in[84],
        scan_out[107]
   fail unlisted/func: cfg_rdata[6]_reg (cfg_clk) to scan_out[107] (clk)
   fail synchroniser/bist_busy_reg: ... stage 1 of 2 (u_tap.u_status_sync.meta_q[2]_reg) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_tap.refused_sync_reg

DRC, equivalence, gatesim (every bench run on the final netlist, ``bist`` and ``tap`` among them), grid,
power, macros, mutants (26 of 30) and levels pass. Every routing and LVS failure is on the one net that
crosses ``u_lane1`` through its strap gaps. The two crossing failures come from the chain stitch: chain
107 ends in a ``cfg_clk`` register, and a lockup latch follows the first stage of the TAP's status
synchronizer.

The project's own checks on the final database:

.. code-block:: none

   PASS  slvt                   520 of 63312 cells, 0.82%, at most 28
   PASS  hold_buffers           7723 buffers, 563.0 um2, 6.15% of 9158.6 um2 cell area, under 10
   PASS  scan:balance           43 chains of 247 to 248 flops, (max-min)/max 0.40%, at most 2
   PASS  scan:lockups           124 crossings between clock branches, 124 lockup latches
   target check: all passed
   top target checks failed on every bad input, as they must
   PASS scan flush: 43 chains                       (top scan flush 107.88 s)
   scan flush failed on the broken top chain, as it must
   func     slow setup worst slack  -188.6 ps, hold worst slack    -3.8 ps, 0 drivers unannotated
   func     fast setup worst slack    19.5 ps, hold worst slack   -23.7 ps, 0 drivers unannotated
   flat timing failed on the bad input, as it must

The bad input of the target checks could not be planted on a routed database at first: the planting
script created a second wire on ``s_axis_tlast``, which already had one, and crashed
(``odb::dbWireEncoder::begin``). It now rewrites the existing wire on M8.
