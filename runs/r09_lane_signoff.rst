r09 Lane sign-off with three strap pairs in each band
=====================================================

The lane was rebuilt from synthesis with ``band_straps`` 3 in ``flow/config/fac_lane.tcl`` and the
stitch's scan-input buffers (commit ``2cd0fea``), all stages at four threads:

.. code-block:: none

   synth 19.13 s, floorplan 14.87 s, place 129.74 s, cts 120.02 s
   route 3749.19 s 12014600 kB
   final 19.25 s

The floorplan check passed with the wider bands (``m6:share 2 bands in 8 pieces over 33.3% of the
height``). After the tree 1,979 hold buffers took 3.62% of the cell area. Global routing left no overflow
and detailed routing no violation:

.. code-block:: none

   func slow setup worst slack 74.4 ps, hold worst slack 10.3 ps (global routes)
   func fast setup worst slack 237.0 ps, hold worst slack 6.4 ps (global routes)
   detailed route violations 0

The whole sign-off run, with ``--record``, passed:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 648 s
           drop/VSS: 0.55743 % (at most 0.6), 3.9 mV at clkbuf_3_4__f_clk_regs (8.802, 99.9)
           drop/VDD: 0.49571 % (at most 0.6), 3.47 mV at clkbuf_leaf_23_clk_regs (5.022, 99.09)
   PASS  slack        72 of 72 items passed, 413 s
   SIGNOFF PASS fac_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Worst setup slack +46.5 ps (SS), worst hold slack +3.4 ps (FF). The third pair in each band took the
drop from 0.64% (r07) to 0.56%. The scan-input hold miss and the unbuffered scan port of r07 are gone.
The drop rests on the typical-only view of ``fakeram_256x64`` and the power that the specification
gives each macro, so it is an estimate. The abstract and the three timing views for the top were
written from this build, one corner a session.

.. image:: pictures/lane_r09.png
   :width: 300
