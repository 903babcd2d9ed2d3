Urtica-FAC specification
========================

Urtica-FAC compresses arrays of FP32 values without loss. It takes 16 words a cycle on a 512-bit
AXI4-Stream input at 1.0 GHz, predicts each word from its three neighbours in the array, transposes the
residuals of each 32-word group into bit-planes, drops the planes that are zero and sends the rest on a
512-bit AXI4-Stream output. The engine top ``urtica_fac`` holds four copies of one hardened partition
``fac_lane`` (``u_lane0`` to ``u_lane3``) and a central spine of its own logic and memories. It is built
in the ASAP7 kit.

The ports, registers and the exact output format are given in :doc:`interface`. This document gives the
algorithm, the micro-architecture with its sizes and margins, the clocking, the test structures and the
floorplan.

Algorithm
---------

The input is a two-dimensional array of ``ROW_WORDS`` columns, cut into chunks of ``CHUNK_ROWS`` rows.
Each chunk is compressed on its own, so that it can be decompressed alone.

Each word ``f`` is mapped to an unsigned integer that orders like the float:

.. code-block:: none

   u = f[31] ? ~f : f ^ 32'h8000_0000

The residual is taken against the two-dimensional Lorenzo prediction from the west (W), north (N) and
north-west (NW) neighbours, all in the mapped domain and modulo 2^32, and folded so that small negative
residuals have zero high bits:

.. code-block:: none

   r = u - (W + N - NW)
   z = (r << 1) ^ {32{r[31]}}

W and NW are zero in a row's first column, N and NW are zero in a chunk's first row. The lanes are
identical and cannot tell the row's first column, so there the distributor sends ``in_west`` as
32'hFFFF_FFFF, the pattern that maps to zero.

An input beat holds 16 consecutive words of a row, and lane ``k`` takes words ``4k`` to ``4k+3`` of every
beat (a quad). Eight consecutive quads of one lane within a chunk form a group of 32 words, group word
``4j+w`` being word ``w`` of quad ``j``. Plane ``i`` of a group holds bit ``i`` of each of its words
(plane bit ``w`` is bit ``i`` of group word ``w``). A 32-bit bitmap marks the planes that are not zero.
A chunk that ends inside a group closes that group with the missing words taken as zero residuals.

The four lanes load their groups in the same cycle, so the groups of one beat range (a group set, eight
beats) are emitted together. For lane cycle ``j`` from 0 to 7, and within it for lanes 0 to 3, the output
holds the lane's bitmap when ``j`` is 0 and then its packed planes ``4j`` to ``4j+3`` that exist, where
packed plane ``m`` is the ``m``-th nonzero plane in ascending plane order. A decoder recovers the order from
the bitmaps alone. A group of ``P`` nonzero planes gives ``P+1`` output words, so an incompressible group
(no zero plane) gives 33 words for 32.

The reference model ``model/fac_model.py`` and its decoder ``model/fac_decode.py`` implement this
algorithm. The testbench compares the engine's output with its own model word for word, checks its model
against fixed cases that the Python model generates (``tests/cases``), and decodes the output back to the
input.

Lane
----

The lane takes one quad a cycle. It is a pipeline of fixed depth in which every stage can be frozen by the
registered ``stall`` input. A frozen cycle moves no pipeline register. Input gaps travel through the lane
as bubbles, and emission continues through them.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - L0
     - input registers; line-buffer read and write; map, select W, N and NW, reduce the residual to a sum
       and a carry word
   * - L1
     - one 32-bit add, the residual
   * - L2
     - fold, bitmap update, count of set planes
   * - L3
     - rank of each plane among the set planes, group buffer or plane register load
   * - L4 to L11
     - emission cycles ``j`` = 0 to 7 from the plane register into the output registers

A quad that arrives at the lane's pins in cycle ``c-1`` reaches L0 in cycle ``c`` and, when it completes a
group, its group's emission cycle ``j`` appears at the output pins in cycle ``c+5+j``, counting unfrozen
cycles.

Line buffer
~~~~~~~~~~~

N comes from the lane's previous row, which the line buffer holds: up to 2,048 words, in four
``fakeram_256x64`` macros behind ``fac_sram_256x64``. Bank ``b`` (macros ``2b`` and ``2b+1``, 128 bits)
holds the quads whose position in the lane row is congruent to ``b`` modulo 2, at entry ``position / 2``.
The buffer is accessed only in a cycle that accepts a quad, and such a cycle reads one bank and writes the
other:

* read position ``(p + a) mod Q``,
* write position ``(p - d) mod Q`` with the mapped words of the quad accepted before,

where ``p`` is the accepted quad's position, ``Q`` the number of quads in a lane row (``ROW_WORDS / 16``),
``a`` = 6 the read-ahead and ``d`` = 1 the write delay, both counted in accepted quads. Because ``a + d`` is
odd and ``Q`` is even, the read and the write always fall in different banks, whatever the gaps between
quads. A row whose lane share is an even number of quads needs ``ROW_WORDS`` to be a multiple of 32. The
write of a quad must land before that position is read for the next row, which holds when ``Q > a + d``,
so the shortest row is 128 words (``Q`` = 8). The longest is 8,192 words (``Q`` = 512, 256 entries a
bank).

The macro's read data are valid only in the cycle after the read, so the wrapper captures them in flops
whatever the stall does. The data for a quad are read ``a`` quads early and wait in a queue of eight
entries until that quad reaches L1.

North-west forwarding
~~~~~~~~~~~~~~~~~~~~~

NW of word 0 in lane ``k`` is the previous row's word in the column to its left, which lane ``k-1`` holds.
Each read sends word 3 of the quad read (``out_north``) to the spine, which returns it to the next lane as
``in_northwest`` through two register stages. Lane 0 gets lane 3's value of the previous quad, or zero at a
row's first column, as marked by ``out_north_first``. The read-ahead ``a`` is set by this round trip: a
value read in cycle ``c`` reaches the pins at ``c+3``, the next lane's input register at ``c+6`` and its
queue output at ``c+7``, which is the earliest L1 of the quad that needs it (``c+a+1`` at full rate). The
forwarded values are queued in eight entries and taken one per quad.

Group buffer, plane register and emission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group buffer holds the first 28 residuals of a group in flops, and the eighth quad bypasses it into the
32-word plane register, which loads the transposed group in one cycle. The bitmap is accumulated while the
group fills, so it is complete at the load. Emission then runs in the eight cycles after the load while the
next group fills, and ends before the next load. The emitter selects packed planes ``4j`` to ``4j+3`` in
cycle ``j`` from the remaining set bits of the bitmap. A group of ``P`` nonzero planes takes
``ceil(P/4)`` cycles, and one cycle when ``P`` is 0.

Emission only ends before the next load if loads are at least eight unfrozen cycles apart. Full groups are
eight quads apart by construction. A group closed early (the chunk's last quad, or a close token) would
break this, so the distributor holds such a beat until eight unfrozen cycles have passed since the
previous load.

Spine
-----

Input slice and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input slice registers ``s_axis_*`` at the north edge with a two-beat skid buffer, so that
``s_axis_tready`` comes from a flop. The distributor samples ``ROW_WORDS`` and ``CHUNK_ROWS`` when the
engine is enabled, counts beats against them and sends each lane its quad with the row-start, first-row and
last flags, ``in_west`` and the lane row length. A chunk is ``CHUNK_ROWS`` whole rows, unless
``s_axis_tlast`` ends it earlier.

The distributor holds a beat in three cases:

* the stall decision freezes the lanes in the cycle the beat would arrive,
* the beat is a chunk's first and all 256 length entries are reserved,
* the beat would load a plane register less than eight unfrozen cycles after the previous load.

When the engine is disabled while a chunk is open, the beats already accepted by the slice are sent, and
then a close token. The lanes close the part-filled group (missing words as zero residuals), or, when the
group set is empty, emit one empty cycle that carries the chunk's end. The chunk then ends with its last
word, or with an empty beat (``tkeep`` all zero, ``tlast`` set) when all its words have already left.

Compactor and window
~~~~~~~~~~~~~~~~~~~~

The lanes' slots are captured in spine flops, packed by a prefix sum of the lane counts into one vector of
up to 20 words (lane 0 first, each lane's bitmap ahead of its planes) and written through a 16-word
crossbar into the output window, a word queue of 96 words. The counts and their prefix sums are added
from the lanes' output registers and captured with the slots, so that the shifts of the 640 packed bits
are selected from flops. At most one beat leaves the window a cycle:

* at once, with ``m_axis_tlast``, when it holds a chunk's last word,
* as a full beat when 16 words wait,
* as a partial beat of the waiting words when the oldest has waited ``F`` cycles inside a chunk.

The next beat starts at word 0 after a partial one.

The window absorbs the round trip of the stall. A stall decided in cycle ``n`` freezes the lanes in cycle
``n+2``, whose words would have entered the window at the end of cycle ``n+5``. At the decision the spine
knows the counts in its capture and packing stages, and bounds each lane cycle not yet captured by 20 words.
The window is sized so that the stall is raised only when the bound could overflow it, and so that an
incompressible stream keeps at least 16 words waiting between stalls. The output then leaves a full beat
every cycle, and the input runs at ``16 x 32/33`` = 15.52 words a cycle. A compressible stream never
stalls and runs at 16.

Staging FIFO and output slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging FIFO holds 512 beats in four ``fakeram7_256x256`` macros behind ``fac_sram_256x256``. Pair 0
(macros A and B) and pair 1 (C and D) each store one 512-bit beat an entry, and beat ``n`` goes to pair
``n mod 2``. In each cycle one pair is written while the other is read, and a one-beat holding register
resolves a collision. A flop array of 512 entries holds each beat's partial and last flags. A partial beat
carries its valid-word count in word 15, which it never uses for data. The output slice registers
``m_axis_*`` at the south edge with a two-beat skid buffer and rebuilds ``m_axis_tkeep`` from the count.

Length table
~~~~~~~~~~~~

The length table is one ``fakeram_256x64`` in the core domain. The distributor reserves an entry at each
chunk's first beat. When the chunk's last word enters the window, the chunk's input and output word counts
are written into its entry. The oldest entry is offered to the register block over a four-phase handshake
and prefetched into ``cfg_clk`` flops, and the host's read of ``LEN_OUT`` frees it, so one register access
serves one chunk.

One access and the next offer take about 10 ``cfg_clk`` cycles (100 ns), during which the engine takes
1,600 words. The smallest chunk that runs at full rate while the host drains the table is therefore 2,048
words (two rows of 1,024 words, for example).

Control
-------

The register block runs on ``cfg_clk``. The core returns a synchronized idle bit, which is set when the
engine is disabled, no BIST runs and no data are held anywhere between the input and output ports or in
the length table. Geometry writes and a new rise of ``ENABLE`` are accepted only while idle is seen in the
``cfg_clk`` domain, and geometry writes only while ``ENABLE`` is 0. A refused write has no effect and sets
``STATUS.REFUSED``.

The core takes ``ENABLE`` through a synchronizer. The enable that the distributor sees is held low while
BIST runs. A BIST start is accepted in the ``clk`` domain only while the synchronized ``ENABLE`` is 0 and the
engine is idle. When a start request and a rising ``ENABLE`` arrive in the same cycle, BIST wins and the
engine is enabled when the run ends.

Clocks, resets and modes
------------------------

.. list-table:: Clocks by mode (period in ns)
   :header-rows: 1

   * - Clock
     - Port
     - func
     - bist
     - shift
     - capture
   * - ``clk``
     - ``clk``
     - 1.0
     - 1.0
     - 10
     - 4
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10
     - 10
     - 10
     - 4
   * - ``jtag_tck``
     - ``jtag_tck``
     - 40
     - 40
     - 10
     - 4

The three clocks are asynchronous to each other in ``func`` and ``bist``. Every crossing goes through
``fac_sync`` (two flops) in the receiving domain, or is held data qualified by a synchronized level
(geometry, the length entry and the BIST status). In ``shift`` and ``capture`` the tester drives the three
clock ports at the test period, and the constraints time them as one group. ``scan_mode`` and ``scan_en``
select the mode: 0 and 0 in ``func`` and ``bist``, 1 and 1 in ``shift``, 1 and 0 in ``capture``.
The ``bist`` mode times the paths from the BIST engines through the SRAM wrappers.

Every flop outside the TAP has a synchronous reset or none. ``rst_n`` and ``cfg_rst_n`` are synchronized
in their own domains, and ``rst_n`` is also synchronized into ``cfg_clk`` for the register block's half of
the length handshake, so that the handshake follows the core reset alone. The lanes take the core reset
from a spine flop. The TAP's state, instruction and BIST start flops are reset directly by ``jtag_trst_n``,
so that the TAP is reset with TCK stopped. In ``scan_mode`` the reset synchronizers are bypassed so that
the tester controls every reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Set by
   * - ``rst_n``
     - 40 ``clk`` cycles, with ``clk`` and ``cfg_clk`` running
     - four ``cfg_clk`` cycles for the register block's synchronizer and handshake, and the lane's
       registered reset
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles, with ``cfg_clk`` running
     - the reset synchronizer (two cycles) and the register port's input flops
   * - ``jtag_trst_n``
     - 10 ns, TCK may be stopped
     - the asynchronous reset's pulse width

What a reset of one domain alone does to each port is given in :doc:`interface`.

Test
----

Scan
~~~~

Every flop is scanned. Scan flops are ``SDFH`` cells swapped in after the floorplan, and their inverted
output is allowed for in the chain. The TAP's asynchronously reset flops keep their cell and get a scan
multiplexer in front. Each lane has its own chains between its ``scan_in`` and ``scan_out`` ports, and the
top connects each lane chain straight to two top scan ports, so no chain crosses a partition boundary. The
top's own chains hold the spine's flops. A clock-tree branch is the flops of one domain at one level behind
one clock gate, or behind none. A chain keeps each branch's flops together and passes from one branch to
another only through a lockup latch (``DLLx1``). Chains are stitched in placement order after global
placement, and every chain of both levels has the same length within 2%. At the first synthesis the lane
had 5,202 flops and the spine 10,655, so the lane has 21 chains and the spine 43, each of about 248 flops,
and the top has 127 scan ports of each direction.

Memory BIST
~~~~~~~~~~~

Each lane has a BIST engine for its four macros and the spine one for its five. Each runs March C- on every
macro at 1.0 GHz with all-zero and all-one words:

.. code-block:: none

   any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)

This follows the use of March C for the storage part of a memory cell in *Fault model and test algorithms
for SRAM-based CAMs* (abstract). A connectivity pass then treats the line buffer as one 512 by 128 memory of
256 by 64 blocks and the staging FIFO as one 512 by 512 memory of 256 by 256 blocks, as in *Algorithms for
Connectivity Verification of Random Access Memories* (abstract): every word ``A`` is written with a pattern
whose bit ``i`` is the parity of ``A & m_i``, with distinct 9-bit masks ``m_i`` that include each single
address bit, then all words are read back and compared, and the same is done with the complement. A
misplaced address or data line between identical blocks gives a wrong word and sets the fail bit of the
macro that holds the bit.

BIST is started and read through the TAP. A start is accepted only while the engine is disabled and idle,
and a run leaves the staging FIFO and length table empty.

TAP
~~~

The IEEE 1149.1 TAP has a 4-bit instruction register and the instructions ``BYPASS``, ``IDCODE`` and two
private ones, ``BIST_CTRL`` to start a run and ``BIST_STATUS`` to read each macro's done and fail bits. The
engine has no pads, so no boundary register is built. The codes and registers are in :doc:`interface`.

Latency and throughput
----------------------

The latency limit is 34 cycles from a group's last word at the input port to its last packed word at the
output port, without contention.

.. list-table:: Latency budget
   :header-rows: 1

   * - Path
     - Cycles
   * - input slice and distributor to the lane's input register
     - 3
   * - map, prediction, fold, plane register load
     - 4
   * - emission, the last of up to eight cycles, to the lane's output pins
     - 8
   * - capture, packing and window
     - 3
   * - partial-beat flush ``F`` (inside a chunk only)
     - 8
   * - staging write and read, output slice
     - 5
   * - total
     - 31

``F`` is the flush age that keeps the total within the limit with three cycles of margin. A chunk's last
beat closes at once and does not wait for ``F``.

Floorplan
---------

The die holds, from west to east, ``u_lane0``, ``u_lane1``, the spine, ``u_lane2`` and ``u_lane3``, with
channels of at most 12 um. The lane master has its pins on its west edge and is placed R0 east of the spine
and MY west of it, so that every lane's pins face the spine.

The lane is a rectangle 1.5 times as tall as it is wide at 46% utilization, routed on M1 to M6. One third
of its M6 tracks are left free as routing blockage bands over its input and output pin groups, and its
abstract leaves them open, so the top can route the buses to the outer lanes over the inner lanes with
repeaters only in the channels. Each band keeps three of the lane's supply strap pairs, so that the cells
under it are fed from within a few um. The line-buffer macros sit in the half away from the pins, bank 0
along the north edge and bank 1 along the south edge, in R0 so that their M4 pins and supply stripes keep
the preferred direction, each with a pin-access channel on its pin side.

The spine carries the input slice, distributor, register block and TAP in its north band, the staging
macros in one row across its middle, and the staging read side and output slice in its south band. Pair 0
(A MY, B R0) faces one pin channel and pair 1 (C MY, D R0) another, with the compactor and crossbar between
B and C. The length table stands in that middle column at the staging row's height: over a macro only M6
runs east to west, so M2 and M4 cross the spine only in its north and south bands, and the table, at
either end of the column, would close one of them.

The lane grid has rails on M1 and M2 and straps up to M6, where its supply pins are. The top joins them
with M7 straps and carries a mesh on M8 and M9, fed from bumps at a 50 um pitch, VDD and VSS in a
checkerboard. The static drop limit is 3% at 1.25 times the power of an incompressible full-rate stream.
Drop is linear in current, so sign-off holds the drop at the workload's own power to 2.4%, shared as 0.6% in
the lane and 1.8% at the top.

Planned sizes
~~~~~~~~~~~~~

.. list-table:: Planned sizes in cells
   :header-rows: 1

   * - Level
     - Planned
     - Measured
     - Run
     - Sign-off bar
   * - ``fac_lane``
     - 23,000
     - 21,979
     - r01
     - 46,000
   * - ``urtica_fac``, lanes as blocks
     - 49,000
     - 49,209
     - r02
     - 98,000

The lane's first synthesis came in under its plan. The top was first planned at 16,000 cells, and its
first synthesis gave 61,207, most of the excess in select logic in front of wide registers, since the kit
has no multiplexer cell. With that logic reworked and every function kept, the same synthesis gave 49,209.
The rest is set by the architecture (the 512-bit skid buffers, the 96-word window, the staging flag array
and the SRAM wrappers), so the top's planned size is taken as measured there, about 49,000 cells.
Synthesis settings alone move a count by about half, so the sign-off bar at each level is twice its
planned size.

Lane outline
~~~~~~~~~~~~

The floorplan sizes the lane from what it must hold: its cells after the scan flops are swapped in and the
ports buffered, its four ``fakeram_256x64`` macros of 16.72 by 42.0 um and an estimate of its tap cells.
These fill 46% of the core inside a 1.08 um margin. The die is 1.5 times as tall as it is wide, with the
width rounded up to the 0.054 um site and the height to the 0.27 um row. In run r09 the cells took
3,388.3 um2 and the macros 2,809.0 um2, which gives 97.038 by 145.530 um (14,121.9 um2) at 46.06%.

The die-area goal of at most 14,200 um2 is that outline with 0.55% to spare. The largest outline that the
rounding allows within it is 97.254 by 145.800 um (14,179.6 um2), so the goal fails once the cells at the
floorplan grow by more than about 28 um2, under 1% of their area.

Each M6 band is open over a sixth of the lane's height, 24.255 um or 379 tracks at the 0.064 um pitch,
and is widened by a gap of 1.184 um round each kept strap pair (two 0.288 um straps 0.096 um apart, with
four track pitches of clearance on each side), to 27.807 um. The input band is centred at 70% of the
height over the input pins and the output band at 30% over the output pins. The outer lane's buses need
233 tracks in the input band and 183 in the output band (run r10).

Top die
~~~~~~~

The top's core is exactly one lane tall. Its margin of 2.16 um is a whole number of rows (8) and of M4
pitches (45), which puts the lanes' pins on track, so the die is 149.850 um tall. Across the core stand
the four lanes, two channels and the spine. Each channel between an outer and an inner lane is 11.664 um,
the widest multiple of eight sites (0.432 um) within 12 um, and holds only the outer lane's repeaters and
port buffers. The inner lanes abut the spine, whose side bands take their pins.

The spine's width is the larger of two needs, rounded up to 0.432 um:

* the staging row, which is four ``fakeram7_256x256`` of 33.25 um, two pin channels of 10.8 um, a middle
  column of 23.22 um for the length table (16.72 um with halos of 1.0 um and a 4.5 um pin channel) and two
  side bands of at least 8.64 um, 195.100 um in all,
* the area, which is the spine's cells at a density of 0.5 plus the macros with their halos and pin
  channels, over one core height. The density leaves room for the hold buffers in front of the macro
  inputs, the clock tree and timing repair. The 7,191.9 um2 of cells in run r12 need 201.649 um.

The area governs, so the spine is 201.744 um wide. What the row leaves over goes half to the middle column
(23.572 um) and a quarter to each side band (11.786 um). The die is 617.544 by 149.850 um (92,539 um2),
and the die-area goal of at most 93,000 um2 lets the spine grow by seven steps of 0.432 um, room for about
225 um2 more spine cells at the floorplan, 3% of their area.

Each functional lane port meets one spine flop over at most 230 um of wire, with repeaters in the
channels. The spine's side gets 600 ps of the 1 ns period and the lane keeps 400 ps for its own flop,
port buffer and wire to its edge. The budgets of the top's ports are given in *Urtica-FAC interface*,
section Ports. Both count from the mean clock arrival at the registers of their level.
