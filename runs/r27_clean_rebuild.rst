r27 Clean rebuild with the release bars
=======================================

r27 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``f851cd8`` with an empty build
folder: both levels from RTL to GDS, the lane's sign-off beside the top's flow, then the top's sign-off
beside the own checks and the hand-off. ``f851cd8`` carries the ECO of r25 (guides from a full global
route, sizing after the swaps, 12 threads), not the slew buffers of r26. The run was stopped by hand
after the top's ECO and final stage, during the own checks and the top's sign-off, to free the memory
for r28; its top had already missed setup, hold and routing in the ECO's own report.

Stage times
-----------

.. code-block:: none

   lane  synth 16.81 s, floorplan 12.41 s, place 117.88 s, cts 144.73 s, route 3388.32 s (12.4 GB), final 20.08 s
   top   synth 31.97 s, floorplan 15.74 s, place 724.82 s, cts 666.70 s, route 2313.48 s (31.9 GB),
         eco 2793.98 s (33.5 GB), final 56.30 s

From the start to the top's final stage took 3 h 3 min. The lane's route runs at 4 threads; the top's
route and ECO at 12.

Lane
----

The lane's database came out equal to r14's, byte for byte (``6_final.odb``), and its sign-off with the
release bars passed beside the top's flow:

.. code-block:: none

   SIGNOFF PASS fac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's synthesis and floorplan equal r23's, byte for byte. Its placement differs from r23's in the
orientation of 2 of 58,723 cells, and its clock tree in 136 of 67,724, although every stage input is the
same and both ran at 4 threads; the clock tree's reports are equal to r23's. Its route ran at 12
threads (r24's at 4). From there on the results part:

.. code-block:: none

   r24   global route overflow markers 7
         func slow setup worst slack -85.3 ps, hold worst slack -7.2 ps (global routes, repaired)
         func fast setup worst slack 188.8 ps, hold worst slack -1.4 ps (global routes, repaired)
   r27   global route overflow markers 16
         func slow setup worst slack -54.2 ps, hold worst slack -14.0 ps (global routes, repaired)
         func fast setup worst slack 162.0 ps, hold worst slack -34.9 ps (global routes, repaired)

   r24   func slow setup worst slack -92.7 ps, hold worst slack 5.1 ps (routed, before)
         func fast setup worst slack 185.5 ps, hold worst slack -3.8 ps (routed, before)
   r27   func slow setup worst slack -93.6 ps, hold worst slack -8.9 ps (routed, before)
         func fast setup worst slack 171.9 ps, hold worst slack -39.4 ps (routed, before)

The ECO then had more to do: 960 flavor swaps (r25: 554), 30 cells to RVT for hold (r25: 6), 158 hold
buffers (r25: 44) and 506 nets to reroute (r25: 313). Its detailed route stopped first on DRT-1231 at
``u_compactor.pack_data[619]_reg/SE`` and rerouted that pin's 54-pin scan-enable net, then stayed at
1,467 violations from its sixth iteration to its fifteenth:

.. code-block:: none

   violations by iteration: 5418 2083 1997 1567 1505 1471 1467 1467 1467 1467 1467 1467 1467 1467 1467
   func slow setup worst slack -23.8 ps, hold worst slack 2.7 ps (extracted, after)
   func fast setup worst slack 176.1 ps, hold worst slack -1.1 ps (extracted, after)
   detailed route violations 1467

Findings
--------

- The flow does not repeat itself exactly: two cell flips at placement grow into 136 changed cells at the
  clock tree, and into a route whose hold at FF is 35 ps worse than r24's. Whether the route's thread
  count adds to this was not separated.
- The top's closure of r25 and r26 rests on r24's route, and a rebuild does not reach it: the margins
  that the ECO works with (a few ps of setup, the hold buffers' 10 ps) are smaller than the spread
  between two builds of the same inputs.
- The own checks and the hand-off of this build were not run to the end, and the top's sign-off was
  stopped before its first result.
