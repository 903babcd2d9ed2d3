Urtica-FAC integration
======================

``urtica_fac`` is placed as one hard block of 620.136 by 149.850 um (92,927 um2, r21 and later). It
contains four instances of the hardened lane ``fac_lane`` and a central spine, placed from west to east
as ``u_lane0``, ``u_lane1``, the spine, ``u_lane2`` and ``u_lane3``. Its signal pins are on M5 along the
north and south edges and its supply pins on M9 under 36 bump pads. Signals are routed on M2 to M7 and the
supply mesh is on M8 and M9. The whole outline must therefore be treated as blocked on all metal layers.
Neither level is signed off, since no clean rebuild of the current flow has yet passed sign-off (see
`Known limits`_).

Each figure names the run that produced it, as numbered in the run table *Runs* (r12 is the twelfth
run). A figure that rests on the typical-only views of the SRAM macros is marked as an estimate.

Pins
----

The top's 1,434 signal pins are M5 shapes of 0.024 by 0.192 um that touch the die edge, with their
centres at y = 149.754 um on the north edge and 0.096 um on the south edge. The input stream, register
port, TAP, clocks, resets, test controls and scan inputs are on the north edge, and the output stream and
scan outputs on the south edge. Within each group below the pins are spread evenly, buses in ascending bit
order from west to east. On the south edge each output word's 32 data bits are followed by its four
``m_axis_tkeep`` bits. The positions below are read from the final database of r23. The pin plan has not
changed since r11; the die has been 1.296 um wider since r21, and the positions differ from those of
r15's hand-off abstract (r18) by up to that much.

.. list-table:: Signal pins, centres in um from the west edge
   :header-rows: 1

   * - Edge
     - From
     - To
     - Pins
     - Over
   * - north
     - 99.468
     - 110.556
     - ``scan_in[0]`` to ``scan_in[20]``
     - channel between ``u_lane0`` and ``u_lane1``
   * - north
     - 208.188
     - 219.276
     - ``scan_in[21]`` to ``scan_in[41]``
     - spine, west side band
   * - north
     - 219.708
     - 225.324
     - ``scan_in[84]`` to ``scan_in[104]``
     - spine
   * - north
     - 225.612
     - 248.364
     - ``cfg_*`` and ``jtag_*`` in name order, 82 pins
     - spine
   * - north
     - 248.652
     - 320.316
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``
     - spine
   * - north
     - 320.604
     - 322.284
     - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, in this order
     - spine
   * - north
     - 322.572
     - 394.236
     - ``s_axis_tdata[256]`` to ``s_axis_tdata[511]``
     - spine
   * - north
     - 394.524
     - 400.428
     - ``scan_in[105]`` to ``scan_in[126]``
     - spine
   * - north
     - 400.860
     - 411.948
     - ``scan_in[42]`` to ``scan_in[62]``
     - spine, east side band
   * - north
     - 509.532
     - 520.668
     - ``scan_in[63]`` to ``scan_in[83]``
     - channel between ``u_lane2`` and ``u_lane3``
   * - south
     - 99.468
     - 110.556
     - ``scan_out[0]`` to ``scan_out[20]``
     - channel between ``u_lane0`` and ``u_lane1``
   * - south
     - 208.188
     - 219.276
     - ``scan_out[21]`` to ``scan_out[41]``
     - spine, west side band
   * - south
     - 219.708
     - 225.516
     - ``scan_out[84]`` to ``scan_out[104]``
     - spine
   * - south
     - 225.804
     - 309.324
     - ``m_axis_tdata`` and ``m_axis_tkeep``, words 0 to 7
     - spine
   * - south
     - 309.612
     - 310.188
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, in this order
     - spine
   * - south
     - 310.476
     - 393.996
     - ``m_axis_tdata`` and ``m_axis_tkeep``, words 8 to 15
     - spine
   * - south
     - 394.284
     - 400.428
     - ``scan_out[105]`` to ``scan_out[126]``
     - spine
   * - south
     - 400.860
     - 411.948
     - ``scan_out[42]`` to ``scan_out[62]``
     - spine, east side band
   * - south
     - 509.532
     - 520.668
     - ``scan_out[63]`` to ``scan_out[83]``
     - channel between ``u_lane2`` and ``u_lane3``

The spine spans x = 207.900 to 412.236 um (r23), and its side bands run from its edges to the staging
macros, 11.664 um on the west and 11.678 um on the east (own target check, r23). The channels run from
99.198 to 110.862 um and from 509.274 to 520.938 um (r23). The scan ports of each lane are placed over
the space that its pins face, and the scan port buffers of the outer lanes are placed beside them in the
channels (r10).

Lane
~~~~

Inside the block all lane pins are on the west edge of the master, as M4 shapes of 0.192 by 0.024 um.
The 233 inputs lie between y = 90.732 and 113.004 um and the 225 outputs between 32.892 and 54.396 um,
each group in order of name and bit. ``clk`` is placed alone at 72.780 um. These are lane coordinates
from the r09 abstract, which the clean rebuild of r12 reproduced. The supply pins of the lane are its
22 VDD and 22 VSS straps on M6, which the top joins with M7.

The lane leaves M6 open to the top in two bands over its pin groups, a third of its height in all. The
top routes the buses of the outer lanes over the inner lanes in these bands only, with repeaters in the
channels. Each band is cut around three supply strap pairs that the lane keeps to feed the cells under it
(r09). The lane abstract blocks M6 everywhere else, and the route setup of the top also blocks the slits
beside the M6 supply pins of the lane (r12).

.. list-table:: M6 left to the top in each lane, lane coordinates (r09 abstract)
   :header-rows: 1

   * - Band
     - y (um)
     - Open M6
     - Tracks
     - Tracks used by the outer lane (r10)
   * - output
     - 29.755 to 57.563
     - 24.25 um
     - 379
     - 183
   * - input
     - 87.968 to 115.775
     - 24.25 um
     - 379
     - 233

Clocks
------

The engine has three clock ports: ``clk`` at 1.0 GHz, ``cfg_clk`` at 100 MHz and ``jtag_tck`` at up to 25
MHz. Their periods in each mode are given in *Urtica-FAC specification*, section Clocks, resets and modes.
In ``func`` and ``bist`` the three clocks are asynchronous to each other, and the chip does not need to
relate their phases. Each crossing inside the engine passes through a two-flop synchronizer or is
qualified by a synchronized level. The constraints bound each crossing to one core period, with no hold
check. In ``shift`` and ``capture`` the sign-off configuration treats the three clocks as one related
group (``related_clocks``), driven from three tester channels, pulsed together in shift and one at a
time in capture (see `Scan`_).

The constraints assume a 50% duty cycle and, on each clock, 30 ps of setup and 8 ps of hold uncertainty.
The jitter of the chip at each clock port must fit within that uncertainty. The duty cycle matters
because ``jtag_tdo`` is launched on the falling edge and the lockup latches of the scan chains are open
while their clock is low.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Acts on
     - Synchronized in
     - Minimum assertion
     - Clocks while asserted
   * - ``rst_n``
     - core, lanes, staging FIFO, length table
     - ``clk``, and ``cfg_clk`` for the length handshake
     - 40 ``clk`` cycles
     - ``clk`` and ``cfg_clk`` running
   * - ``cfg_rst_n``
     - register block
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
     - ``cfg_clk`` running
   * - ``jtag_trst_n``
     - TAP state, instruction, BIST start level and TDO flop
     - none, it clears them at once
     - 10 ns
     - ``jtag_tck`` may be stopped

The minimum lengths are set in *Urtica-FAC specification*, section Clocks, resets and modes. All flops
outside the TAP have a synchronous reset or none. ``rst_n`` and ``cfg_rst_n`` therefore act only at clock
edges, and their clocks must run while they are asserted. In ``func`` and ``bist`` either pin may change
at any time. It reaches only the first stages of its synchronizers, with a 1 ns bound from the pin and no
hold check. The lanes take the core reset from a spine flop one ``clk`` cycle after the synchronizer.
``jtag_trst_n`` is timed like ``jtag_tms`` against ``jtag_tck``. It must therefore be released either with
TCK stopped or in step with TCK.

At power-up the engine is brought up in this order:

1. Start ``clk`` and ``cfg_clk``, and hold ``jtag_trst_n`` low so that the TAP starts in Test-Logic-Reset
   with the BIST start level at 0.
2. Hold ``rst_n`` and ``cfg_rst_n`` low for at least their minimum lengths. They may be released in either
   order.
3. Read ``STATUS`` until ``IDLE`` reads 1.
4. Write ``ROW_WORDS`` and ``CHUNK_ROWS``, then set ``CTRL.ENABLE``.

A geometry write or a rise of ``ENABLE`` made before ``IDLE`` reads 1 is refused and sets
``STATUS.REFUSED``. Each domain can later be reset alone, with the effects given in *Urtica-FAC
interface*, section Resets.

Port budgets
------------

The budgets, the driving cell and the output load are given in *Urtica-FAC interface*, section Ports. Each
budget is the time outside the engine, counted from the clock edge at the registers of the engine, not at
its clock port. For each clock, the constraints take as the reference of all input and output delays the
register clock pin nearest to the mean arrival over all registers of that clock. Before the clock tree is
built, the mean is zero.

On the final database of r25, with extracted parasitics, the clocks reach their port registers at the
mean times below after their ports, as r25's sign-off gives them. The hand-off constraints write these times
into each file (r18 and r20 checked that they give the flow's slacks).

.. list-table:: Mean clock arrival at the port registers (r25, final database)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 564.8 ps
     - 423.4 ps
     - 344.1 ps
   * - ``cfg_clk``
     - 104.3 ps
     - 76.2 ps
     - 60.6 ps
   * - ``jtag_tck``
     - 114.5 ps
     - 82.8 ps
     - 66.1 ps

Sign-off requires the clock of each port register to be within 50 ps of the mean. On r25 all 1,631
port registers of ``clk`` lie within 41.8 ps of it at SS, 37.9 ps at TT and 35.3 ps at FF.

The chip registers that connect to the engine ports must therefore be clocked in step with the engine
registers, that is, by the mean arrival after the engine clock port. The path in the chip from its
launching register to a port, or from a port to its capturing register, must then fit in the budget.
``jtag_tdo`` is launched on the falling edge of ``jtag_tck`` and its budget counts from that edge.
``rst_n`` and ``cfg_rst_n`` carry the 1 ns bound from the pin in place of a budget in ``func`` and
``bist``. In ``shift`` and ``capture`` each port, including the resets, gets 30% of the test period.

Supply and IR drop
------------------

The engine has one supply, VDD and VSS, and no power domains. The lane has rails on M1 and M2 and straps on
M5 and M6. The grid of the top repeats them and adds M7 straps at a 5.4 um pitch (2.7 um over the lanes)
and a mesh of 1.6 um straps at a 6.4 um pitch on M8 and M9.

There are 36 bumps at a 50 um pitch, in three rows at y = 24.925, 74.925 and 124.925 um and twelve columns
at x = 33.772 + 50 k um (k = 0 to 11). VDD and VSS alternate in a checkerboard, 18 of each, with VDD at
the south-west corner bump. The supply pin of a bump consists of all M9 straps of its net under a 16 um pad.
These are pieces 1.6 um wide and up to 16 um long, 46 for VDD and 43 for VSS (r12). The bumps are the
feed points of sign-off, and the chip must feed the engine at them. Any drop ahead of the bumps belongs
to the chip.

The split of the specified 3% drop between the levels is derived in *Urtica-FAC specification*,
section Floorplan. The limits hold at the power of the bench run ``workload``.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Measured from
     - Limit
     - Measured
     - Run
   * - lane
     - its M6 supply pins
     - 0.6%
     - 0.52%, estimate
     - r14, sign-off
   * - top
     - the bumps
     - 1.8%
     - 1.45% (10.1 mV), estimate
     - r25, sign-off of the final database

The sign-off solver draws the current of each lane from the middle of its supply pins. The worst point
of the top therefore always lies at the centre of a lane (r12).

Power
-----

.. list-table:: Power at TT on the bench run ``workload``
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - lane
     - 34.6 mW, estimate
     - r14, sign-off
   * - top, its own cells and macros
     - 89.3 mW, estimate
     - r25, sign-off of the final database, less four lanes
   * - engine, the top and four lanes
     - 227.6 mW, estimate
     - r25, sign-off of the final database, each lane counted with the 34.6 mW of its own run
   * - engine at 1.25 times the incompressible stream
     - 284.5 mW, estimate
     - 1.25 times the row above

The run ``workload`` streams incompressible data at full rate. Sign-off adds 3 mW for each
``fakeram_256x64`` and 9 mW for each ``fakeram7_256x256``, as set by its limits. The macros have typical
views only, and both figures are therefore estimates. Each is the mean over the whole run of 5.2 us,
which includes start-up and drain around the full-rate stream. The power while streaming is higher than
the figure.

The sign-off of the top counts each lane with the power of the lane's own sign-off run (34.58 mW), since
the lanes' timing views carry no power, so its figure is that of the engine. The top's own figure is that
less four lanes. The lane figure comes from the bench run ``workload`` of the lane. The supply is specified at 1.25 times the power of the incompressible
stream, which is given in the last row.

Scan
----

The engine has 127 scan chains, each between ``scan_in[n]`` and ``scan_out[n]``, and the controls
``scan_mode`` and ``scan_en``, which must both be 0 in operation. Ports 0 to 83 connect directly to the
chains of the lanes, and ports 84 to 126 carry the chains of the spine.

.. list-table:: Scan chains
   :header-rows: 1

   * - Ports
     - Chains of
     - Chains
     - Flops
     - Lockup latches
     - Run
   * - 0 to 20
     - ``u_lane0``
     - 21
     - 5,202
     - 25
     - r09
   * - 21 to 41
     - ``u_lane1``
     - 21
     - 5,202
     - 25
     - r09
   * - 42 to 62
     - ``u_lane2``
     - 21
     - 5,202
     - 25
     - r09
   * - 63 to 83
     - ``u_lane3``
     - 21
     - 5,202
     - 25
     - r09
   * - 84 to 126
     - spine
     - 43
     - 10,771
     - 185
     - r32

In r32, each lane chain holds 247 or 248 flops and each spine chain 250 or 251 (22 of 250 and 21 of
251). All chains are loaded together in 251 shift cycles, which take 2.51 us at the 10 ns shift period.
A lockup latch adds no shift cycle. The chain definitions, with the polarity at each point, are written
by the place stage of each level and are part of the hand-off. The TDO flop is not on any chain.

The tester's clocking rules are given in *Test protocol*, sections Shift and Capture. To meet them, the
chip must give the tester:

* each of ``clk``, ``cfg_clk`` and ``jtag_tck`` from a channel of its own, so that the three can be
  pulsed in phase at 10 ns while shifting and one at a time at 4 ns in capture,
* direct control of ``rst_n`` and ``cfg_rst_n``, whose synchronizers ``scan_mode`` bypasses,
* ``jtag_trst_n`` held high,
* ``scan_mode``, ``scan_en`` and all 254 scan ports, within the test-mode budget.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its instructions, codes and data registers
are given in *Urtica-FAC interface*, section TAP. The engine has no pads and no boundary register. For
integration:

* The manufacturer field of the IDCODE (0x1FAC_0001) is zero and is to be assigned at chip integration.
  It is the constant ``IDCODE`` in ``fac_pkg``. Assigning it changes the RTL and requires a new build of
  the top.
* ``jtag_tdo`` is always driven. It holds 0 outside Shift-IR and Shift-DR. The engine has no TDO enable,
  and a chip that chains several TAPs must provide its own.

Memory BIST tests all 21 SRAM macros on ``clk``, and is started and read through the TAP.

.. list-table:: BIST procedure
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - 1
     - Clear ``CTRL.ENABLE``, read ``LEN_OUT`` until ``STATUS.LEN_VALID`` is 0 and wait until
       ``STATUS.IDLE`` reads 1.
     - The engine is disabled, holds no data and has an empty length table.
   * - 2
     - Reset the TAP with ``jtag_trst_n`` or with five TCK cycles with TMS high.
     - ``IDCODE`` is selected and the start level is 0.
   * - 3
     - Shift ``BIST_CTRL`` (1000) into the instruction register, then shift 1 into its data register and
       pass Update-DR.
     - The start level rises and the core starts the run.
   * - 4
     - Wait about 3.7 us with ``clk`` running at 1.0 GHz.
     - Each macro is tested with March C- and a connectivity pass.
   * - 5
     - Shift ``BIST_STATUS`` (1001) into the instruction register and shift its 45 bits out, least
       significant first. Repeat until done (bit 0) reads 1.
     - Busy (bit 1) reads 1 while the run lasts, and refused (bit 2) means the start was not accepted.
   * - 6
     - Check the per-macro bits.
     - The memories pass when the done bit of each macro is 1 and all fail bits are 0.

A further run needs the start level written 0 and then 1 through ``BIST_CTRL``. A run leaves the staging
FIFO and the length table empty, and the engine is enabled again through ``CTRL.ENABLE``. This procedure
is the bench run ``bist``. It passes on the RTL and on the final netlists of r15 with the lane netlists
(r18, the netlist simulations of the hand-off), with the done and fail bits of each macro read through
the TAP.

Known limits
------------

The SRAM macros have typical views only. In place of slow and fast views, the constraints give
them twice the cell derate (10%). Timing figures that rest on a path through a macro are therefore
estimates at both levels. Power and drop rest on the fixed power per macro and are estimates too.

Neither level is signed off. Sign-off needs one ``make signoff`` from a clean checkout, with an empty
build folder, to pass at both levels with the own checks, and no run of the current flow has done that
yet. The layouts described here are those of r33, the last finished one: its RTL, constraints and flow
are the current ones (``39f6db0``), and its top's route and the ECO's first two rounds come from r32, a
run restarted in the same build folder while its flow changed. The clean rebuild r34 passed the lane's
sign-off and, through the top's ECO slew round, gave r32's figures; the rest of it had not run when this
was written. On r33's databases the release sign-off passes every check at both levels, ``record`` among
them: at the top, setup +12.9 ps at SS and hold +9.8 ps in all four modes, slew (at most 306.4 ps at SS)
and load, routing, LVS, DRC, clocks (port registers within 29.5 ps of the mean at SS, clock slew at most
49.1 ps at TT), static IR drop (1.51% against 1.8%, an estimate on the typical-only SRAM views), gatesim,
equivalence, crossings, parasitics, corners, macros, sdc, constrained, exceptions, levels and mutants;
the lane has r14's database and figures. Flat timing of r33 gives +12.9 ps setup at SS and +8.0 ps hold
at FF. The pins, clock arrivals and drop given here come from r28, whose RTL is that before ``26c3876``;
the pin plan and the floorplan did not change with it.

Every scan chain of the top passes from one clock branch to another only through a lockup latch (the
top's target check on r33's final database). The clock gate ``u_out_slice.g_word[0].u_skid_gate`` drives
two of its sinks through a clock buffer beside it (``u_out_slice.g_word[0].u_skid_gate.u_icg_far_buffer``),
which the ECO put where the tree builder had cloned the gate.

The top's constraints set the cells' slew limit of 320 ps on every pin of the design, so that it also
holds at the lanes' pins, which the lane's timing view gives no limit, and at the ports.

The hand-off of each level holds its GDS, final netlist, parasitics, LEF abstract, Liberty at three
corners, constraints by mode and corner, chain definitions and the test protocol (see *Urtica-FAC hand-off
package*). The package has been built from the final databases of r15 (r18), of r20, of r28, of r32 and
of r33.

The power at 1.25 times the incompressible stream is the sum of the sign-off figures of the two levels.
No run has measured the power of the engine in one piece (see `Power`_).
