Test protocol
=============

Scan test of Urtica-FAC uses the ``shift`` and ``capture`` modes. The tester drives ``clk``, ``cfg_clk``
and ``jtag_tck`` from three channels, holds ``jtag_trst_n`` high, and controls the resets ``rst_n`` and
``cfg_rst_n`` directly, because ``scan_mode`` bypasses their synchronizers.

.. list-table:: Control values
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock period
   * - shift
     - 1
     - 1
     - 10 ns on all three clock ports, in phase
   * - capture
     - 1
     - 0
     - 4 ns, one clock port pulsed a cycle

Shift
-----

With ``scan_en`` high, the three clock ports are pulsed together. Each chain has a lockup latch at each
change of clock-tree branch, so that tester skew between the channels does not reach a shift path.
Scan inputs change and scan outputs are strobed within 30% of the period of the rising edge.

Capture
-------

With ``scan_en`` low, each capture cycle pulses one of the three clock ports and holds the other two
low. Between the clock domains the engine has only synchronized or qualified crossings, which are timed
as one group in the constraints. Because tester and package skew between channels can reach 100 ps or more,
a launch in one domain and a capture in another in the same cycle is not relied on. A pattern that needs
two domains captures them in consecutive cycles. Pattern generation must apply this rule.

The capture simulation (``scripts/capture_sim.py``, make targets ``top-capture`` and ``top-capture-fault``)
follows this rule on the top netlist written from the routed database, with the lanes as stubs as in the
shift simulation. For each clock port in turn a random pattern is shifted into every top chain, ``scan_en``
is dropped, only that port is pulsed, and the chains are shifted out. Every flop clocked from the two held
ports must keep its loaded value. The first stage of each synchronizer in the pulsed domain (a flop named
``*meta_q*``) must take the loaded value of the flop it samples, and it is loaded with the opposite value
so that a missed capture shows. The other flops of the pulsed domain capture functional data and are not
checked.

Clock domains and sources are traced in the netlist. A clock pin is followed back through buffers,
inverters and clock gates to its port. The ``D`` input of a first stage is followed back through each gate
that passes only one of its inputs while ``scan_mode`` is 1, ``scan_en`` is 0 and the resets are inactive.
At the top these are buffers, inverters and the synchronous reset gate of each synchronizer. The first
stages of the reset synchronizers sample a constant 1 in this state and are checked against it. The fault
target also pulses ``jtag_tck`` in the capture of ``clk`` and passes only when the held ``jtag_tck`` flops
are reported changed.

Chains
------

The chain definitions are written by the place stage of each level (``scan_chains.txt`` beside its
database) and are part of the hand-off. Each chain lists its flops and lockup latches in shift order with
the polarity at each point, because ``SDFHx1`` has only an inverting output.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan ports
     - Chains
     - Flops a chain
   * - ``fac_lane``
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - 21
     - 247 or 248
   * - ``urtica_fac``
     - ``scan_in[126:84]``, ``scan_out[126:84]``
     - 43
     - 250 or 251

Ports 0 to 83 of the top pass straight to the four lanes, 21 each in lane order. The TAP flops that
``jtag_trst_n`` resets have no scan twin. Each of them sits in its chain behind a multiplexer on D. The
TDO flop (``jtag_tdo_reg``) captures on the falling edge of ``jtag_tck`` and is left off all chains,
because between rising-edge flops it would shift half a cycle ahead of its neighbours. Its value is
neither loaded nor unloaded by scan.

The scan ports of the top are timed in ``clk``, so each top chain starts and ends in a flop clocked from
``clk``. The ``cfg_clk`` and ``jtag_tck`` branches lie inside chains, each behind a lockup latch. The
first stage of a synchronizer is always followed in its chain by a scan flop of the same branch, so that
its only other load is the scan input of that flop.
