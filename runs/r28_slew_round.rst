r28 The ECO's slew round
========================

r28 takes r26's ECO database as the full round's result and runs the slew round of ``5c49075`` on it
(``ECO_ROUND=slew ECO_SOURCE=5_eco_full ECO_TARGET=5_eco``, started by hand at 12 threads, with r26's
``5_eco.odb`` and ``.spef`` renamed to ``5_eco_full``), then the final stage, a full sign-off at 6 cores
and the own checks. The ECO stage's stamp was written again from the inputs of ``5c49075``, so that make
ran the final stage alone. The slew round's report is kept in its log, since a make run of the full
round, started by a mistake in that rewrite and stopped after its first swaps, wrote over the report
file.

Cause
-----

r26's sign-off left 4 pins over the slew limit at SS, three of which were at 202 to 222 ps before its
ECO: the ECO's detailed router had lengthened their detours (see :doc:`r26_slew_buffers`). The slew round
repairs slew and load on the full round's own extraction and routes what it changes.

Slew round
----------

.. code-block:: none

   slew round on 5_eco_full
   func slow setup worst slack 5.5 ps, hold worst slack 5.2 ps (routed, before)
   func fast setup worst slack 199.3 ps, hold worst slack 2.8 ps (routed, before)
   func slow setup worst slack 5.5 ps, hold worst slack 5.2 ps (slew and load repaired, 2 pins over the slew limit)
   eco: slew on _04482_ (driver stage_bist_rdata[886]_reg/QN, 3 loads), BUFx4f_ASAP7_75t_L eco_slew_0 at the driver
   eco: 2 pins over their slew or load limit at SS after repair_design, 1 buffers at drivers
   cells changed 11, nets rerouted 22, 0 of them only for a changed pin list
   eco guides: 331 guides for 22 nets, 31 overflow markers in the full global route
   violations by iteration: 355 47 12 4 4 0
   func slow setup worst slack 5.5 ps, hold worst slack 5.0 ps (extracted, after)
   func fast setup worst slack 199.2 ps, hold worst slack 2.8 ps (extracted, after)
   0 pins over their slew limit and 0 over their load limit on the extracted routes
   detailed route violations 0
   eco slew round 1487.50 s 31729788 kB

The round took 25 min, most of it in the detailed router's passes over the whole die for 22 nets.

Own checks
----------

On r28's final database the targets (SLVT 1.42%, hold buffers 6.93% of the cell area), the scan flush
through the 43 chains and the capture simulation pass, each bad input fails, and flat timing passes in
all four modes at SS and FF:

.. code-block:: none

   func     slow setup worst slack     2.1 ps, hold worst slack     5.0 ps, 0 drivers unannotated
   func     fast setup worst slack   199.2 ps, hold worst slack     2.8 ps, 0 drivers unannotated
   shift    slow setup worst slack  3316.8 ps, hold worst slack     5.0 ps, 0 drivers unannotated
   capture  slow setup worst slack   916.8 ps, hold worst slack     5.0 ps, 0 drivers unannotated

Sign-off
--------

The full sign-off of r28's final database (``signoff run signoff/urtica_fac.toml -j 6``, 31 min, no
pending row):

.. code-block:: none

   SIGNOFF PASS urtica_fac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  electrical   25 of 25 items passed, 489 s
   PASS  slack        96 of 96 items passed, 490 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  drc          3 of 3 items passed, 1872 s
   figures: ... synth_cells=50521 ... cell_area_um2=9024.1 wire_length_um=8.7051e+05 power_mw=227.58 ... setup_slack_ns=0.005403 hold_slack_ns=0.002834 ...
   signoff 1879.57 s 10463504 kB

Every check passes: slew at most 317.8 ps at SS (``_52564_/A1``) and loads at most 18.9 fF, setup
+5.4 ps and hold +2.8 ps in all four modes at every corner, port-register skew 41.4 ps at SS, clock slew
51.3 ps at TT, drop 1.45% (an estimate on the typical-only SRAM views), routing, LVS, DRC, equivalence,
crossings, gatesim, power (227.6 mW), bench, coverage, mutants, levels, goals and record. ``lock`` is not
applicable because the run was made in a build folder outside the project's checkout.

This is the top's first passing sign-off. Its database is not a clean rebuild: r23's clock tree, r24's
route, r26's ECO and this slew round, each from the committed flow of its time, and the stage inputs of
the route equal to those of ``5c49075``. A clean rebuild of ``f851cd8`` (r27) did not reach r24's route,
so the top is not signed off from one clean rebuild.

Hand-off
--------

``make handoff`` on r28's final databases (30 min, in r28's build folder; both levels' views, the
netlist simulations and the checksums):

.. code-block:: none

   netlist sims: scan shift PASS in 297 s
   netlist sims: tap PASS in 65 s
   netlist sims: bist PASS in 122 s
   PASS netlist sims: 3 simulations
     127 chains of 127: 43 top chains and 4 lanes of 21, 0 with errors
   build/handoff/SHA256SUMS: 51 files
   flow urtica_fac func slow all setup 5.403, all hold 4.958, inputs setup 5.403, inputs hold 17.816, outputs setup 133.203, outputs hold 88.464
   handoff urtica_fac func slow all setup 5.402, all hold 4.958, inputs setup 5.402, inputs hold 17.816, outputs setup 133.204, outputs hold 88.463
   flow fac_lane func slow all setup 65.092, all hold 29.305, inputs setup 78.887, inputs hold 29.305, outputs setup 161.067, outputs hold 108.119
   handoff fac_lane func slow all setup 65.092, all hold 29.305, inputs setup 78.887, inputs hold 29.305, outputs setup 161.067, outputs hold 108.119

The package's standalone constraints, netlists and parasitics give the flow's worst slacks in ``func``
at SS within 0.001 ps at both levels, and the scan shift through all 127 chains, the TAP run and the
BIST run pass on the final netlists. The package is not from a clean rebuild.
