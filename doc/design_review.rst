Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases through it. Each finding
below gives its failing case, the change made and the test or run that covers it. The state column gives
the result at the commit named in the README. Passed means that the named bench run passes on the RTL, or
for a layout item that the named check passed in the run given.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With a write delay of 3 and one idle input cycle, quad 12 is read from bank 0 in the cycle that
       writes quad 10 to bank 0.
     - high
     - Access only in cycles that accept a quad. Read-ahead and write delay are counted in accepted
       quads, and their sum is odd (6 and 1). Gaps are bubbles, and only ``stall`` freezes a lane.
     - bench runs ``gaps`` with random input gaps and back-pressure at 128, 1,024 and 8,192 words a row
     - passed
   * - R2
     - A 10-beat chunk waits for 6 padding cycles and the flush age, and the next chunk's words can join
       its last beat.
     - high
     - The lanes close a chunk's last group at once, and the window closes the chunk's last beat at once
       with ``tlast``. The flush age applies inside a chunk only.
     - bench run ``chunk_ends``, latency figure at most 34
     - passed
   * - R3
     - The staging FIFO has no room for ``tkeep`` and ``tlast``.
     - high
     - A 512-entry flag array beside the macros, and a valid-word count in word 15 of a partial beat.
     - bench runs ``gaps`` (FIFO full during flushes and chunk ends)
     - passed
   * - R4
     - 1,024-word chunks end every 64 cycles, while a read and a free take about 100.
     - medium
     - The oldest entry is prefetched into ``cfg_clk`` flops, and one read frees it. The smallest
       full-rate chunk is 2,048 words.
     - bench run ``length_table``
     - passed
   * - R5
     - Lane-local W and NW are not the array's neighbours.
     - medium
     - ``in_west`` comes from the distributor, and NW is forwarded from the line buffer of the next
       lane.
     - bench run ``cases`` (smooth ramp across lane boundaries against the Python model)
     - passed
   * - R6
     - The SRAM models of the PDK OR each write into the old word.
     - high
     - Plain-write models with the PDK pins, named as the macro models at both levels.
     - all bench runs on RTL and netlist, BIST netlist simulation
     - RTL passed, lane netlist passed (r09, and r12 from a clean clone), top final netlist passed (sign-off
       gatesim, r11 and r15), BIST netlist simulation passed on all 21 macros (r18)
   * - R7
     - Counting written entries lets four chunks pass a full length table.
     - high
     - Reserve an entry at each chunk's first beat and hold that beat while 256 are reserved.
     - bench run ``length_table``
     - passed
   * - R8
     - TAP reset needs TCK, and BIST can start mid-stream.
     - high
     - TAP state and instruction flops are reset by ``jtag_trst_n``. A start is accepted only while
       disabled and idle.
     - bench runs ``tap`` and ``bist``, TAP netlist simulation
     - RTL passed, top final netlist passed (sign-off gatesim runs ``tap`` and ``bist``, r11 and r15), TAP
       netlist simulation passed (r18)
   * - R9
     - The register port's 4.5 ns and the TAP's 20 ns budgets leave negative time at test periods.
     - medium
     - Functional budgets apply in ``func`` and ``bist``. In ``shift`` and ``capture`` each port is held
       to 30% of the test period.
     - sign-off timing in four modes at both levels
     - lane passed (r09, and r12 from a clean clone), top passed (r25 after its timing ECO: +6.2 ps setup
       at SS, hold met in all four modes; r20 had failed with -29.9 ps)
   * - R10
     - Clearing ``ENABLE`` mid-chunk and writing new geometry mixes old quads with the new geometry.
     - medium
     - A disable or a ``cfg_clk`` reset closes the open chunk. Geometry and a new enable wait for idle.
     - bench run ``config``
     - passed
   * - R11
     - A chain passing between clock-gate branches has no lockup latch.
     - medium
     - A branch is one domain at one level behind one clock gate or none. Branches stay together and
       every change has a ``DLLx1``.
     - chain script on the final netlist, shift hold at FF
     - lane passed (r09), top chain flush on the final netlist passed and shift hold at FF passed (r15,
       r20, r25); top target check ``scan:lockups`` failed in r32 on a clock gate that the tree builder
       cloned and passed in r33 with the clone merged back by the ECO
   * - R12
     - TDO launched on the falling edge against a 20 ns output delay before the next rising edge has no
       time.
     - medium
     - TDO stays on the falling edge, and its output delay is constrained against that edge.
     - sign-off timing of ``jtag_tdo`` in ``func`` and ``bist``
     - passed (r11: +19.7 ns output setup at SS, +120 ps output hold at FF)
   * - R13
     - With a bitmap cycle before emission, emission ``j`` = 7 reads the plane register after the next
       load.
     - medium
     - The bitmap is accumulated while the group fills.
     - bench runs ``workload`` and ``gaps``
     - passed
   * - R14
     - 1,138 macro inputs with 50 ps of hold need about 12% of the top's cell area in hold buffers.
     - medium
     - Macro clock pins are connected to the register tree with a planned early offset, checked at FF.
     - hold-buffer area script, sign-off hold at FF
     - lane passed (r09), top hold-buffer area passed (6.24%, r20; 6.94%, r25), top hold at FF passed
       (r15, r20, r25)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - At full rate with ``ROW_WORDS`` = 160 and ``CHUNK_ROWS`` = 1, the two-beat last group loads two
       cycles after the previous group, whose emission still needs six cycles, and 96 words are lost.
     - high
     - The distributor holds a beat that loads a plane register until eight unfrozen cycles have passed
       since the previous load.
     - bench runs ``chunk_ends`` and ``cases`` (ten-beat chunks), lane assertion on load spacing
     - passed
   * - S2
     - A disable after the chunk's words were flushed leaves no word to carry ``tlast``, and words in a
       part-filled group have no later quad to close them.
     - medium
     - A close token follows the accepted beats through the lanes. It closes a part-filled group, or the
       spine sends an empty beat with ``tlast``.
     - bench run ``config``
     - passed
   * - S3
     - The BIST start flop has no reset with TCK stopped, so BIST can start at power-up.
     - high
     - The start flop is reset by ``jtag_trst_n``, and a start is a rising edge seen after the core
       reset.
     - bench run ``tap`` from a random start state with TCK stopped
     - passed
   * - S4
     - The engine can be enabled while BIST owns the SRAMs, because idle takes several ``cfg_clk`` cycles to
       be seen.
     - high
     - Arbitration is done in the ``clk`` domain. A run holds the effective enable low and idle low, a
       start is refused once ``ENABLE`` is seen, and BIST wins a tie.
     - bench run ``bist``
     - passed
   * - S5
     - In capture the three tester clocks are taken as aligned to 8 ps, while tester and package skew is
       100 ps or more. A ``cfg_clk`` to ``clk`` crossing can therefore capture the new value.
     - medium
     - The test protocol pulses one clock port in each capture cycle and holds the other two low. The
       constraints stay as they are.
     - test protocol (:doc:`test_protocol`), capture simulation ``make top-capture`` on the top
       netlist, once for each clock, with ``make top-capture-fault`` pulsing a second clock
     - capture simulation passes on the routed netlist of r12 (10,639 chain flops, 11 first stages) and
       on the final netlist of r15, and its bad input fails. Patterns are not generated.
   * - S6
     - After a core-only reset with ``ENABLE`` set, a geometry write is accepted before idle falls in the
       ``cfg_clk`` domain.
     - medium
     - Geometry writes are accepted only while ``ENABLE`` is 0 and idle is seen.
     - bench run ``config`` (a write in each ``cfg_clk`` cycle around the end of a core reset)
     - passed
