r17, r19 and r20 Tree taps, the input slice gated by word, window column copies
================================================================================

r17, r19 and r20 are builds of the top from synthesis on the signed-off lane of r14, in one build
folder. r17 took the RTL of ``bad8171`` and the clock-tree step of ``0fa9d6e``. It was stopped ten
minutes into its route stage, because its clock-tree report showed that the input slice's single clock
gate could not meet its enable's setup once its registers were brought to the register mean. r19 took
the RTL of ``efb9abd``, where that slice is gated by word, with the same flow. It was stopped in its
first detailed-route iteration, after its global routes had shown the window's write column and a
clock buffer beside an SRAM as the causes of its worst paths. r20 takes the RTL of ``6dc0972`` (write
column copies) and the obstruction-aware clock tree of ``178c715``.

Changes
-------

- Clock tree (``0fa9d6e``): on r16's routes the worst setup path (a gated window word clocked 156 ps
  before its launching register) and the worst hold path (a pack register behind a late, repaired
  branch) both came from the register tree's spread. A probe of r16's tree put numbers on it: at SS the
  compactor window's gated words came 75 to 95 ps before the register mean, the output slice's skid
  words 65 to 72 ps after it, and whole ungated leaves behind a repaired branch up to 58 ps after it. The
  step that moved the gates of port registers (r13) now moves every clock gate, and every buffer whose
  net drives registers alone, to the tap of the ungated tree that brings the mean of its registers to
  the register mean at SS. A leaf takes no tap on a net that drives registers. The padding of registers
  more than 30 ps before the mean, which r16 gave to port registers, covers every register.
- RTL (``efb9abd``): the input slice's main and skid registers are gated by word, one gate pair for each
  of the 16 words, as the output slice has been since r13.

Probes of the clock-tree step
-----------------------------

Each probe ran the tree builder and the balancing steps on r16's placement (the RTL of ``69a74a9``) and
read the register arrivals at SS on the placement's wire estimate:

.. list-table:: Register arrivals at SS round their mean, r16's placement
   :header-rows: 1

   * - Tree
     - Spread (ps from the mean)
     - RMS
   * - as built, gates and leaves not moved
     - -160 to +120
     - 28.2 ps
   * - first version (leaves may hang on register nets)
     - -40 to +80, 44 registers without a clock
     - 10.9 ps
   * - leaves and gates on buffer nets alone
     - -60 to +120
     - 19.9 ps
   * - gates on any net, leaves on buffer nets alone (committed)
     - -40 to +80
     - 14.0 ps

The first version hung two leaf buffers on each other's nets in one round, a loop that left 44
registers without a clock. With a check that no tap hangs below the moved instance, the same version
chained eight leaves on r17's placement, the last 313 ps late, which is why a leaf now takes no
register net. Taking register nets from the gates as well left them no tap late enough, and 195 nets
needed padding.

r17: clock tree
---------------

.. code-block:: none

   tree taps 1: register mean 464.2 ps, worst gate 80.5 ps and worst leaf 53.4 ps off, 104 gates and 7 leaves moved (slow corner)
   tree taps 6: register mean 484.0 ps, worst gate 18.0 ps and worst leaf 40.5 ps off, 34 gates and 10 leaves moved (slow corner)
   register pads 4: register mean 484.4 ps, earliest register 29.4 ps before it, 0 nets to pad (slow corner)
   u_lane0 clock 145.0 ps, 165.7 ps ahead of the registers (fast corner)
   u_lane3 clock 148.7 ps, 162.0 ps ahead of the registers (fast corner)
   hold buffers 5633, 410.6 um2, 4.57% of 8989.7 um2 standard cell area
   slow corner: 1637 port registers from 472.0 ps (slice_data[94]_reg/CLK) to 552.3 ps (slice_data[189]_reg/CLK), register mean 516.7 ps, worst offset 44.7 ps
   fast corner: 1637 port registers from 281.4 ps (slice_data[94]_reg/CLK) to 356.3 ps (slice_data[189]_reg/CLK), register mean 311.7 ps, worst offset 44.6 ps
   func     slow setup worst slack   -66.6 ps, hold worst slack    11.7 ps
   func     fast setup worst slack   140.5 ps, hold worst slack    -8.6 ps

The port registers lie within 44.7 ps of the mean at SS (r16: 54.6 ps), and the tree needs 5,633 hold
buffers against r16's 8,255. Setup at SS is limited by the enables of the input slice's two gates:

.. code-block:: none

   u_in_slice.u_main_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1162.69 1222.48  -59.79 (VIOLATED)
   u_in_slice.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1188.71 1219.44  -30.73 (VIOLATED)
   u_compactor.pack_data[485]_reg/D (SDFHx1_ASAP7_75t_L) 1412.69 1439.89  -27.20 (VIOLATED)

The main gate clocks 513 flops; with them at the register mean its clock pin sits at 267 ps against
a mean of 517 ps, and its enable comes from ``s_axis_tvalid``, whose budget counts from the mean. On
r15's final database the same enable had +29.2 ps, its registers being late. One gate for each word
keeps each gated tree to 32 or 33 flops, which is the RTL change of r19.

r19: synthesis, placement and clock tree
----------------------------------------

.. code-block:: none

   build/urtica_fac/1_synth.v: 48852 cells
   func     setup worst slack 12.7 ps, total negative slack 0.0 ps (slow corner)
   cells 52856, cell area 7939.3 um2, SLVT 0.0%
   tree taps 1: register mean 491.0 ps, worst gate 102.2 ps and worst leaf 54.6 ps off, 94 gates and 10 leaves moved (slow corner)
   tree taps 6: register mean 515.1 ps, worst gate 36.7 ps and worst leaf 53.0 ps off, 38 gates and 9 leaves moved (slow corner)
   register pads 5: register mean 517.2 ps, earliest register 29.7 ps before it, 0 nets to pad (slow corner)
   block clocks: a block 13.5 ps late on its trunk, repeater 1 between the port and the tree
   u_lane0 clock 159.3 ps, 159.7 ps ahead of the registers (fast corner)
   u_lane1 clock 158.9 ps, 160.1 ps ahead of the registers (fast corner)
   u_lane2 clock 149.6 ps, 169.4 ps ahead of the registers (fast corner)
   u_lane3 clock 148.6 ps, 170.4 ps ahead of the registers (fast corner)
   hold buffers 7243, 528.0 um2, 5.82% of 9078.0 um2 standard cell area
   slow corner: 1636 port registers from 483.8 ps (stage_bist_wdata[768]_reg/CLK) to 580.4 ps (m_axis_tdata[349]_reg/CLK), register mean 525.1 ps, worst offset 55.4 ps
   fast corner: 1636 port registers from 285.7 ps (u_compactor.u_window.g_row[2].g_word[2].word_q[29]_reg/CLK) to 355.9 ps (m_axis_tdata[349]_reg/CLK), register mean 317.2 ps, worst offset 38.6 ps
   func     slow setup worst slack   -15.7 ps, hold worst slack    -4.4 ps
   func     fast setup worst slack   168.2 ps, hold worst slack   -13.4 ps

The input slice's enables no longer limit setup; the worst endpoints on the estimate are window gate
enables at -6.4 ps. The step does not settle: after six rounds 38 gates and 9 leaves still moved, and
the port registers' worst offset at SS is 55.4 ps, a late output register (``m_axis_tdata[349]``),
against r17's 44.7 ps on the same step. The tree needs 7,243 hold buffers (5.82% of the cell area)
against r17's 5,633 and r16's 8,255. ``u_lane2`` and ``u_lane3`` end 8 to 9 ps earlier than their
161 ps lead, as in r16.

r19: global routes
------------------

.. code-block:: none

   global route overflow markers 266
   func slow setup worst slack -149.1 ps, hold worst slack -31.0 ps (global routes)
   func fast setup worst slack 176.1 ps, hold worst slack -61.0 ps (global routes)

Read on the clock-tree database with the global routes' parasitics, the worst setup path runs from the
window's write column register (``u_compactor.fill_column[0]``) through three placement buffers of
130.8, 77.6 and 179.9 ps, the register's fan-out to the crossbar selects and word enables, into a window
word (-135.4 ps; the clock skew against it is 38.7 ps). The worst hold path runs from ``u_lane3`` into
``u_compactor.u_pack.plane_q[416]`` (-59.8 ps at FF), whose clock passes ``wire15332``, a wire buffer
at the east edge of ``g_macro[3]`` that drives 13 leaf buffers placed round the macro, from y = 6 to 95
um, with 103.9 ps at FF. The tree builder had placed it over the macro, and legalization moved it to
the edge. The route stage was stopped in its first detailed-route iteration.

Test build for r20
------------------

The two fixes were tried together on a build of their own at three threads: eight copies of the write
column, one for each pair of columns, each adding the count to its own value and placed among the
selects it drives (RTL, ``6dc0972``), and the tree builder's ``-obstruction_aware`` option (``178c715``).
Synthesis gives 49,802 cells and 10,691 registers (+32). The bench passes 17 of 17 items with the same
figures, coverage passes, the mutants leave the same survivors and the four-state reset check passes.

.. code-block:: none

   func     setup worst slack 6.1 ps, total negative slack 0.0 ps (slow corner)
   hold buffers 6870, 500.8 um2, 5.49% of 9118.5 um2 standard cell area
   slow corner: 1632 port registers from 499.6 ps (stage_bist_rdata[155]_reg/CLK) to 581.7 ps (u_compactor.u_pack.plane_q[511]_reg/CLK), register mean 534.0 ps, worst offset 47.8 ps
   func     slow setup worst slack   -16.8 ps, hold worst slack    21.9 ps
   func     fast setup worst slack   176.5 ps, hold worst slack   -12.3 ps
   global route overflow markers 590
   func slow setup worst slack -103.8 ps, hold worst slack -2.1 ps (global routes)
   func fast setup worst slack 175.9 ps, hold worst slack -8.8 ps (global routes)

All four lanes end within 3.5 ps of their lead. On the global routes the window words fall to -75.3 ps,
and the worst path is now the pack stage (``bitmap_valid_q[3]`` into ``pack_data[639]``, -103.8 ps),
whose launch clock arrives 128 ps after its capture: its leaf buffer ``clkbuf_leaf_84_clk_regs`` takes
108.1 ps at SS on the global routes. The clock-tree stage balances the tree on the placement's wire
estimate, and the global routes still spread the leaves. The overflow markers rose from 266 to 590.

.. list-table:: r19 against the test build, global routes before their repair
   :header-rows: 1

   * - Figure
     - r19
     - test build
   * - setup at SS
     - -149.1 ps (window word)
     - -103.8 ps (pack stage)
   * - hold at FF
     - -61.0 ps
     - -8.8 ps
   * - overflow markers
     - 266
     - 590
   * - port registers' worst offset at SS, clock-tree estimate
     - 55.4 ps
     - 47.8 ps

r20: synthesis to detailed routing
----------------------------------

r20 reproduces the test build's figures up to its global routes (placement at four threads against
the test build's three):

.. code-block:: none

   build/urtica_fac/1_synth.v: 49802 cells
   die 618.840 x 149.850 um, utilization 85.62% (cells, taps and macros over the core)
   func     setup worst slack 6.1 ps, total negative slack 0.0 ps (slow corner)
   tree taps 1: register mean 415.3 ps, worst gate 46.2 ps and worst leaf 48.2 ps off, 80 gates and 8 leaves moved (slow corner)
   tree taps 6: register mean 431.2 ps, worst gate 39.0 ps and worst leaf 73.7 ps off, 35 gates and 3 leaves moved (slow corner)
   block clocks: a block 65.4 ps late on its trunk, repeater 1 between the port and the tree
   block clocks: a block 5.2 ps late on its trunk, repeater 5 between the port and the tree
   hold buffers 6870, 500.8 um2, 5.49% of 9118.5 um2 standard cell area
   slow corner: 1632 port registers from 499.6 ps (stage_bist_rdata[155]_reg/CLK) to 581.7 ps (u_compactor.u_pack.plane_q[511]_reg/CLK), register mean 534.0 ps, worst offset 47.8 ps
   func     slow setup worst slack   -16.8 ps, hold worst slack    21.9 ps
   func     fast setup worst slack   176.5 ps, hold worst slack   -12.3 ps
   global route overflow markers 590
   func slow setup worst slack -103.8 ps, hold worst slack -2.1 ps (global routes)
   func fast setup worst slack 175.9 ps, hold worst slack -8.8 ps (global routes)

The obstruction-aware tree is faster (register mean 415 ps at SS after the first taps round, against
491 ps in r19), so the lanes' trunks come late for their lead, and five repeaters between the clock
port and the register tree delay it by about 130 ps at SS. The die grows to 618.840 um with the cell area (92,733 um2, within the 93,000
um2 outline goal). The late leaf behind the pack stage's worst path (``clkbuf_leaf_84_clk_regs``) is fed
by a wire buffer in the channel west of ``g_macro[3]`` that drives 12 leaves along the macro's east side,
from y = 9 to 102 um; the placement's wire estimate, on which the clock-tree stage balances, does not
see the route round the macro.

The detailed router started from 6,125 violations after its first iteration (r16: 6,301), was at 86
after its fourth and at one after its sixth, and kept that one to its thirtieth: an M2 spacing marker
at a pin of ``u_staging.g_macro[2]``. The stage took 2 h 13 min at 14 threads and 30.9 GB.

.. code-block:: none

   violations by iteration: 6125 4452 261 86 86 1 1 1 ... 1
   detailed route violations 1
   route 7972.47 s 30863188 kB
   func     slow setup worst slack  -135.8 ps, hold worst slack   -14.3 ps   (extracted)
   func     fast setup worst slack   152.5 ps, hold worst slack   -11.3 ps
   shift    fast setup worst slack  3665.5 ps, hold worst slack   -11.3 ps

.. code-block:: none

   u_staging.g_macro[3].u_sram.u_mem/wd_in[67] (fakeram7_256x256) 1388.07 1523.88 -135.81 (VIOLATED)
   u_staging.g_macro[3].u_sram.u_mem/wd_in[79] (fakeram7_256x256) 1388.07 1517.93 -129.86 (VIOLATED)
   u_compactor.pack_data[273]_reg/D (SDFHx1_ASAP7_75t_L) 1492.50 1618.37 -125.88 (VIOLATED)
   u_staging.g_macro[1].u_sram.u_mem/wd_in[69] (fakeram7_256x256) 1388.07 1494.37 -125.63 (VIOLATED)

On the extracted routes the window no longer limits setup. The worst endpoints are the staging SRAMs'
write data inputs, whose clock pins are hung early on the register tree to cover their input hold, and
the pack stage. The ECO, final stage and sign-off of r20 follow below.

.. image:: pictures/top_r20_route.png
   :width: 900

.. list-table:: The top, r16 against r20, before any ECO
   :header-rows: 1

   * - Figure
     - r16
     - r20
   * - setup at SS on the first global routes
     - -113.8 ps
     - -103.8 ps
   * - hold at FF on the first global routes
     - -27.7 ps
     - -8.8 ps
   * - detailed-route violations after the first iteration, left
     - 6,301, 28
     - 6,125, 1
   * - route stage
     - 2 h 28 min
     - 2 h 13 min
   * - setup at SS on the extracted routes
     - -184.6 ps (window word)
     - -135.8 ps (staging SRAM write data)
   * - hold at FF on the extracted routes
     - -27.0 ps
     - -11.3 ps

r20: ECO, final stage and sign-off
----------------------------------

The ECO swapped 3,831 cells on failing paths to SLVT, then added hold buffers. It changed 33 cells and
rerouted 62 nets, and took 1 h 25 min. The final stage and the stream took 2 min.

.. code-block:: none

   func slow setup worst slack -135.8 ps, hold worst slack -14.3 ps (routed, before)
   func slow setup worst slack -30.6 ps, hold worst slack -14.3 ps (3831 cells swapped to a faster flavor)
   func slow setup worst slack -30.6 ps, hold worst slack 19.7 ps (extracted, after)
   func fast setup worst slack 152.5 ps, hold worst slack 5.2 ps (extracted, after)
   detailed route violations 1

The full sign-off of the final database ran at two cores for 1 h 57 min beside r22's route stage:

.. code-block:: none

   SIGNOFF FAIL urtica_fac (not signed off): 23 passed; failed: lvs, levels, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.029928 ns (at least 0), s_axis_tvalid to u_in_slice.g_word[11].u_skid_gate.u_icg/ENA; 20 of 23797 endpoints miss, by 0.3067 ns in all
   fail output_setup/func/SS: -0.002671 ns (at least 0), u_rst_clk.sync_q_reg/QN to s_axis_tready; 1 of 740 endpoints miss, by 0.002671 ns in all
   fail slew/func/TT: 74.772 ps (at most 60), stage_bist_rdata[809]_reg/CLK; 25 of 10877 pins over
   fail slew/func/SS: 286 pins over; worst place12413/A 0.5645 ns (at most 0.32), place12631/A 0.5604 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail rules/Metal_Spacing/M2: 1 in violations.txt: _16606_ and inst:u_staging.g_macro[2].u_sram.u_mem at 321.510 37.377 um
   fail pending/*: nothing fails under the pending row urtica_fac:lvs: remove the row
   fail fac_lane: build/signoff/fac_lane/report.json says PASS, but changed since: rtl/fac_in_slice.sv, rtl/fac_pack.sv, rtl/fac_window.sv

Hold passes in every mode and corner (+4.6 ps at FF), and port-register skew at every corner. DRC
(186 windows), gatesim (24 of 24), IR drop (1.43%, 10.0 mV), power (230.8 mW with the lanes' own
runs), equivalence, crossings, bench, coverage and mutants pass. LVS fails only because its pending row
(the short of ``lane_bist_done[0]``, which r20 no longer has) was still listed. ``levels`` fails because
the lane's sign-off of r14 recorded the spine's RTL too, which has changed since r16. ``record`` fails on
``runs/signoff.csv``, which still held r13's figures; it was then recorded from r20 with ``--only
slack,exceptions,power --record``.

The project's own checks on the final database: the scan flush passes through all 43 top chains and
the capture simulation for each of the three clocks, each failing on its bad input. The target check
fails two channels, 12.096 um from ``u_lane1`` to ``g_macro[0]`` and 12.110 um from ``g_macro[3]`` to
``u_lane2``, since the side bands grow with the spine (fixed for r22). Flat timing with the lanes'
netlists and parasitics gives -69.4 ps setup at SS and -1.5 ps hold at FF:

.. code-block:: none

   func     slow setup worst slack   -69.4 ps, hold worst slack     9.2 ps, 0 drivers unannotated
   func     fast setup worst slack   167.2 ps, hold worst slack    -1.5 ps, 0 drivers unannotated

The setup path runs from ``lane_west[5]_reg`` in the spine through a ``BUFx2`` placement buffer to
``u_lane0``, the outer lane, where the first cell behind the pin takes 530.9 ps: the slow edge at the
lane's pin is not in the lane's timing view, which the top's sign-off reads. The hold path is an input
port (``s_axis_tdata[186]``) whose budget counts from the mean clock arrival, which flat timing takes
over every register, lanes included, about 15 ps earlier than the top's own mean.

``make handoff`` then built the package again from r20's final databases and the signed-off lane: 51
files with their checksums. The ``func`` constraints at SS give the same worst slacks from the
package's SDC in OpenSTA as from the flow's on the database, at both levels, and on the final netlists
the scan shift through all 127 chains, the TAP test and the BIST test pass:

.. code-block:: none

   flow urtica_fac func slow all setup -29.928, all hold 19.680, inputs setup -29.928, inputs hold 31.085, outputs setup -2.671, outputs hold 90.407
   handoff urtica_fac func slow all setup -29.927, all hold 19.680, inputs setup -29.927, inputs hold 31.085, outputs setup -2.671, outputs hold 90.407
   127 chains of 127: 43 top chains and 4 lanes of 21, 0 with errors
   tap         PASS  177 s (+test=tap +verilator+rand+reset+2 +verilator+seed+3)
   bist        PASS  398 s (+test=bist)

``doc/integration.rst`` still gives r15's pin positions, arrivals, drop and power.

.. list-table:: r15 against r20, final databases
   :header-rows: 1

   * - Figure
     - r15
     - r20
   * - setup at SS (sign-off)
     - -31.8 ps, 19 endpoints
     - -29.9 ps, 20 endpoints
   * - hold (sign-off)
     - met, +4.1 ps at FF
     - met, +4.6 ps at FF
   * - port-register skew at SS
     - 63.3 ps against 50
     - met
   * - clock slew at TT
     - 191.0 ps on 16 pins
     - 74.8 ps on 25 pins
   * - slew over 320 ps at SS
     - 387 pins
     - 286 pins
   * - routing violations, LVS
     - 2, one short
     - 1, none
   * - flat timing
     - -31.8 ps setup, +4.1 ps hold
     - -69.4 ps setup, -1.5 ps hold

