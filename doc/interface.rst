Urtica-FAC interface
====================

Urtica-FAC is specified here at its ports and registers, fully enough to verify the engine from them.
The algorithm behind the output words is given in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``s_axis_tdata[511:0]``
     - in
     - ``clk``
     - input beat, word ``n`` in bits ``32n+31:32n``
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, out, in
     - ``clk``
     - AXI4-Stream handshake, where ``tlast`` ends the chunk early
   * - ``m_axis_tdata[511:0]``
     - out
     - ``clk``
     - output beat, word ``n`` in bits ``32n+31:32n``
   * - ``m_axis_tkeep[63:0]``
     - out
     - ``clk``
     - one bit a byte, set for the valid words, contiguous from word 0
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, in, out
     - ``clk``
     - AXI4-Stream handshake, where ``tlast`` marks a chunk's last beat
   * - ``cfg_clk``
     - in
     -
     - register port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - register acknowledge and read data
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - IEEE 1149.1 TAP, TCK at most 25 MHz
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - changes on the falling edge of TCK, low while ``jtag_trst_n`` is asserted
   * - ``scan_mode``, ``scan_en``
     - in
     -
     - test mode controls, 0 in operation
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - test clock
     - scan chains (``N`` = ``SCAN_CHAINS`` in ``fac_pkg``)

Every input sees the driver ``BUFx4_ASAP7_75t_R`` and every output a load of 10 fF. The port budgets,
outside the engine and counted from the mean clock arrival at the port registers, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget in ``func`` and ``bist``
   * - input stream
     - 500 ps, inputs and outputs
   * - output stream
     - 400 ps, inputs and outputs
   * - register port
     - 4.5 ns
   * - TAP
     - 20 ns, ``jtag_tdo`` from the falling edge of ``jtag_tck``
   * - scan, and every port in ``shift`` and ``capture``
     - 30% of the test period

``jtag_tdo`` is launched on the falling edge and leaves the host 20 ns before the next rising edge, which
is where the host samples it. ``jtag_trst_n`` clears it without a running TCK.

Input stream
------------

A beat is accepted in a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tready``
is low while the engine is disabled, during BIST, in reset and while the engine holds input. Beats fill
the rows of the array in order, 16 words a beat. ``ROW_WORDS / 16`` beats make a row, and
``CHUNK_ROWS`` rows make a chunk. ``s_axis_tlast`` on a beat ends the current chunk there, and the next beat
starts a new chunk at its first row. Beat word 0 is the lowest column.

Output stream
-------------

The output words of a chunk are, for each group set in order, the lanes' slots in the order of lane cycle
``j`` from 0 to 7, and within a cycle lane 0 to 3. Each lane contributes its bitmap when ``j`` is 0, then
its packed planes ``4j`` to ``4j+3`` that exist. The words are packed into beats from word 0:

* A full beat carries 16 words.
* A partial beat carries fewer, marked by ``m_axis_tkeep``. It is sent inside a chunk when a word has
  waited 8 cycles in an unfilled beat, and at a chunk's end. The next beat starts at word 0.
* A chunk's last beat has ``m_axis_tlast`` set. It holds the chunk's last word, or no word at all
  (``m_axis_tkeep`` all zero) when the chunk was closed by a disable or a reset of ``cfg_clk`` after all its
  words had left.

``m_axis_tlast`` and ``m_axis_tkeep`` are low while ``m_axis_tvalid`` is low. The words in bytes whose
``m_axis_tkeep`` bit is low are undefined. Word order does not depend on stalls or
back-pressure, but beat boundaries within a chunk do. The chunk's output word count (bitmaps and planes)
is also given by the length table.

Register port
-------------

The register port is four-phase. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable and holds them until ``cfg_ack`` rises. It then drops ``cfg_req``, and ``cfg_ack``
falls after it. Each handshake makes a single access. ``cfg_rdata`` is valid while ``cfg_ack`` is high and 0
otherwise. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5546_4143
     - engine identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``IDLE`` (synchronized from the core), bit 1 ``REFUSED`` (write 1 to clear), bit 2
       ``LEN_VALID`` (``LEN_OUT`` holds an entry)
   * - 0x0C
     - ``ROW_WORDS``
     - RW
     - 128
     - bits 13:0, words a row, a multiple of 32 from 128 to 8,192; the whole written word is checked
   * - 0x10
     - ``CHUNK_ROWS``
     - RW
     - 1
     - bits 15:0, rows a chunk, 1 to 65,535; bits 31:16 are ignored
   * - 0x14
     - ``LEN_OUT``
     - RO
     - 0
     - bit 31 valid, bits 30:0 output words of the oldest chunk (a read with valid set frees the entry)
   * - 0x18
     - ``LEN_IN``
     - RO
     - 0
     - input words of the entry that the last ``LEN_OUT`` read freed

Other addresses read 0 and ignore writes. A write to a read-only register has no effect. Bits outside the
named fields read 0 and are ignored by writes, except in ``ROW_WORDS``.

A write is refused (it has no effect, and ``STATUS.REFUSED`` is set) when:

* it writes ``ROW_WORDS`` or ``CHUNK_ROWS`` while ``CTRL.ENABLE`` is 1 or ``STATUS.IDLE`` is 0,
* it writes ``ROW_WORDS`` with a value that is not a multiple of 32 or lies outside 128 to 8,192, or
  ``CHUNK_ROWS`` with 0,
* it sets ``CTRL.ENABLE`` from 0 to 1 while ``STATUS.IDLE`` is 0.

Clearing ``ENABLE`` is always accepted. The core takes the geometry when it sees ``ENABLE`` rise.

Length table
------------

The engine keeps the input and output word counts of up to 256 chunks. An entry is reserved when a
chunk's first beat is taken, and the engine holds the first beat of a new chunk while all 256 are
reserved. The input slice still takes up to two beats, which wait there. The oldest completed entry is shown in ``LEN_OUT`` with its valid bit set. Reading it frees the
entry and copies its input count to ``LEN_IN``, and the next entry appears in ``LEN_OUT`` about 60 ns
later. Entries appear in chunk order.

TAP
---

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1FAC_0001 (selected after reset)
   * - ``BIST_CTRL``
     - 1000
     - 1 bit, start level, copied into the start flop at Update-DR
   * - ``BIST_STATUS``
     - 1001
     - 45 bits, read only
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The instruction register captures 0001. Data shift out least significant bit first. The manufacturer field
of the IDCODE is zero and is to be assigned at chip integration.

A BIST run starts when the start level rises (write 1 after 0 through ``BIST_CTRL``). It is accepted only
while ``CTRL.ENABLE`` as seen by the core is 0 and the engine is idle, which includes an empty length table.
Otherwise it is refused. A run takes about 3.7 us at 1.0 GHz.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - done, the last accepted run has ended
   * - 1
     - busy, a run is in progress
   * - 2
     - refused, the last start request was refused
   * - ``3+2i``, ``4+2i``
     - done and fail of macro ``i``

Macro ``4k+m`` is macro ``m`` of lane ``k`` (``m`` = 2 x bank + half, half 1 holding words 2 and 3). Macros
16 to 19 are staging macros A, B, C and D, and macro 20 the length table. The per-macro bits read 0 until
done reads 1. All bits read 0 after ``rst_n``, which also stops a run in progress.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Every data path, the staging FIFO and the length table are emptied, and data in flight are lost.
       The register block keeps its values, and the prefetched length entry is dropped. ``s_axis_tready``
       and ``m_axis_tvalid`` are low from the second cycle of the reset until the core is running again.
       When the reset ends with ``ENABLE`` set, the core takes the geometry and runs. From four
       ``cfg_clk`` cycles after the reset starts until it ends, ``IDLE`` reads 0, so geometry writes and
       a rise of ``ENABLE`` are refused.
   * - ``cfg_rst_n``
     - Every register returns to its reset value. ``ENABLE`` falls, so the open chunk is closed as a
       disable closes it. The length table is kept, and an entry not yet read is offered again.
       ``cfg_ack`` is low from the second cycle of the reset, and a request pending at its end is served
       once.
   * - ``jtag_trst_n``
     - The TAP returns to Test-Logic-Reset with ``IDCODE`` selected and the start level at 0, with or
       without TCK. A run in progress continues.

Cycles of a reset count from the first rising edge of its clock at which the reset input is low.

No port accepts a transfer while the logic behind it is in reset. An access cut by a reset of its own
domain may or may not have taken effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - geometry write and the core leaving a reset with ``ENABLE`` set
     - the write is refused, because ``ENABLE`` is 1
   * - ``ENABLE`` rise and BIST start in the same ``clk`` cycle
     - BIST runs, and the engine is enabled when the run ends
   * - ``ENABLE`` set during a run
     - accepted if idle was seen before the run, then held off until the run ends (``s_axis_tready`` low)
   * - BIST start while streaming, or with ``ENABLE`` set
     - refused, the stream is not disturbed
   * - ``LEN_OUT`` read and a chunk ending
     - independent, entries appear in chunk order
   * - disable while a chunk is open
     - beats already accepted are compressed, then the chunk is closed
   * - disable with no chunk open
     - no output
