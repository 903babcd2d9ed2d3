r26 Buffers at the drivers of detoured nets
===========================================

r26 is r24's routed top again, through the timing ECO of ``1aad951``: r25's ECO (guides from a full
global route, sizing after the swaps, 12 threads) and ``eco_slew.tcl``, which puts one
``BUFx4f_ASAP7_75t_L`` at the driver of each net that repair_design leaves over its slew or load limit
on the extracted routes. Then the final stage and a full sign-off at 2 cores (the clean rebuild of
``f851cd8`` ran beside it). Build folder of its own, stage inputs up to the route equal to r24's.

Cause
-----

r25's sign-off left 10 pins over the 320 ps slew limit at SS and one driver over its load limit, on
three nets (see :doc:`r25_eco_guides`). The ECO's repair_design reported them before and after its
repair, since it buffers along the Steiner tree and these routes detour far from it. A probe on r25's
ECO database (repair_design, then the new script) left none of them on the estimates, with three
buffers.

ECO
---

.. code-block:: none

   func slow setup worst slack 3.1 ps, hold worst slack 5.1 ps (slew and load repaired, 10 pins over the slew limit)
   eco: slew on net7692 (driver place8252/Y, 5 loads), BUFx4f_ASAP7_75t_L eco_slew_0 at the driver
   eco: slew on stage_data[474] (driver _52639_/Y, 2 loads), BUFx4f_ASAP7_75t_L eco_slew_1 at the driver
   eco: slew on net747 (driver u_lane2/scan_out[8], 1 loads), BUFx4f_ASAP7_75t_L eco_slew_2 at the driver
   eco: slew at u_lane2/scan_out[8], not a cell pin, left
   eco: 10 pins over their slew or load limit at SS after repair_design, 3 buffers at drivers
   cells changed 167, nets rerouted 319, 2 of them only for a changed pin list
   eco guides: 6237 guides for 319 nets, 26 overflow markers in the full global route
   violations by iteration: 3359 277 220 13 0
   func slow setup worst slack 6.1 ps, hold worst slack 5.2 ps (extracted, after)
   func fast setup worst slack 199.3 ps, hold worst slack 2.8 ps (extracted, after)
   detailed route violations 0
   eco 2269.61 s 33451976 kB

The lane pin ``u_lane2/scan_out[8]`` was reported as not found, since the script looked it up with its
brackets escaped; its net had been buffered through its load before. Since ``1426948`` the script
tries the name as printed as well.

Sign-off
--------

.. code-block:: none

   FAIL  electrical   21 of 25 items passed, 1740 s
           fail slew/func/SS: 4 pins over; worst _75496_/A 0.3436 ns (at most 0.32), _53169_/A2 0.3434 ns (at most 0.32)
   PASS  slack        96 of 96 items passed, 1741 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  lvs          7 of 7 items passed, 343 s

The three nets pass, and so do TT, FF and every load limit. Four other pins are over at SS:

.. code-block:: none

   _75496_/A                             320.0  343.6  -23.6 (VIOLATED)   r25: 221.8 ps
   _53169_/A2                            320.0  343.4  -23.4 (VIOLATED)   r25: 221.7 ps
   u_compactor.u_pack.plane_q[413]_reg/D  320.0  326.1   -6.1 (VIOLATED)  r25: 323.6 ps
   wire19999/A                           320.0  321.4   -1.4 (VIOLATED)   r25: 201.7 ps

``_75496_/A`` and ``_53169_/A2`` are loads of ``_04482_``, driven by ``stage_bist_rdata[886]_reg/QN``
(SDFHx2) at (401.7, 46.7) to loads at (400, 29), (402, 30) and (362, 47), with 28.3 fF of wire. Three of
the four pins were well inside the limit on r25 (202 to 222 ps): the ECO's detailed router, whose
repairs rip up the nets in each region that holds a violation, gave those nets longer detours in the
spine's east side band. ``plane_q[413]`` was repaired by repair_design on its estimate, and its new
route came back at 326 ps. A tighter limit for the ECO's own repair would not have caught the first
three. The repair has to see the routes that the ECO's router makes: a second round of slew repair on
the ECO's own extraction, with its changed nets routed again, is the next step.

The full run (``signoff run signoff/urtica_fac.toml -j 2``, 1 h 31 min beside the clean rebuild, with
no pending row):

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=9021.9 wire_length_um=8.7059e+05 power_mw=227.57 ... setup_slack_ns=0.005403 hold_slack_ns=0.002834 ...

Every other check passes: setup +5.4 ps and hold +2.8 ps in all four modes at every corner, routing,
LVS, DRC, clocks (port-register skew 41.4 ps at SS, clock slew 51.3 ps at TT), drop (1.45%), power,
equivalence, crossings, gatesim, macros, constrained, exceptions, sdc, rtl, bench, coverage, mutants,
levels, goals and record. r26's final database is the best of the top so far.
