# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![final top with its four lanes (r28)](runs/pictures/top_r28_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

Figures name the runs that made them (runs/). r30's come from the RTL and flow of `a67f9be`; the commits
after it up to this page's change documents and run records only.

The spine's RTL changed after the top's last signed-off layout. Since `26c3876` it holds `cfg_rdata` at 0
from the cycle in which the register port reset cuts `cfg_ack`, drops `m_axis_tkeep` and `m_axis_tlast`
in the same cycle as `m_axis_tvalid` at `rst_n`, and keeps `LEN_IN` through `rst_n`, as *Urtica-FAC
interface* (Register port, Output stream, Resets) requires. The bench's `resets` run checks each case and
fails on the RTL before that commit. The lane's RTL is unchanged.

- Lane: signed off. r30, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of `a67f9be` with an
  empty build folder, gives `SIGNOFF PASS fac_lane` with the release bars (28 checks; `lock`, not
  applicable in that clone, passes on the same files here) and the figures of r14: setup +65.1 ps at SS
  and hold +8.1 ps at FF in all four modes, 34.6 mW ([runs/r30_reset_edges.rst](runs/r30_reset_edges.rst)).
- Top: not signed off with the current RTL, and not yet laid out with it to the end. The same r30 run
  routed the top with no router violation: placement +62.8 ps at SS, clock tree with 7,025 hold buffers
  (5.74% of the cell area), 22 overflow markers at the first global route, and -60.0 ps setup at SS and
  +2.5 ps hold at FF on the routed database before the ECO. Its ECO, final stage, own checks, hand-off
  and sign-off have not run to the end.
- The last signed-off top, r28, has the RTL before `26c3876`: `SIGNOFF PASS urtica_fac`, 29 checks
  (setup +5.4 ps, hold +2.8 ps, slew at most 317.8 ps), own checks and flat timing passing, hand-off
  built and simulated ([runs/r28_slew_round.rst](runs/r28_slew_round.rst)). It was not a clean rebuild,
  and a clean rebuild of the same inputs (r27) missed setup, hold and routing after its ECO.
- Release 1.0 has not been made.

This machine runs the flow 1.8 to 2.4 times slower than the one of r27 (r30: lane route 2 h 12 min, top
placement 26 min and clock tree 20 min, against 56, 12 and 11 min). At that ratio a full `make signoff`
takes about eight hours here. Every stage reruns only when its inputs' content changes, so a build
folder that is kept resumes at the first stage not yet made.

**RTL freeze.** The RTL was frozen at commit `45f34fa`. Eight changes to the spine followed, seven for a
miss in the reports and one for failing tests: the output slice's skid select is registered, the staging
pair select is kept as one copy per output word, and the output slice is gated by word (r11 and r12
reports, run r13); the pack stage's count adders sit ahead of its capture registers (r13 and r15, run
r16); the input slice is gated by word (r17's clock-tree report); the window's write column has copies
(r19's global routes); the head row, the write column and the BIST busy flag are copied (r20's extracted
routes, run r21); `cfg_rdata`, `m_axis_tkeep` and `m_axis_tlast` follow the reset terms of their valid
signals and `LEN_IN` follows only `cfg_rst_n` (the bench's reset-edge cases, `26c3876`). The lane's RTL
is unchanged. The lane's outline is 97.038 x 145.530 um (14,122 um2), the top's die 618.840 x 149.850 um
(92,733 um2) in r20 and 620.136 x 149.850 um (92,927 um2) since r21, since the spine grows with its cell
area. A later RTL change needs a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| incompressible throughput | at least 15.5 words a cycle | 15.515 | bench run `workload` (RTL) |
| compressible throughput | 16.0 words a cycle | 16.000 | bench run `compressible` (RTL) |
| latency, group's last input word to last output word | at most 34 cycles | 31 | bench runs `compressible`, `chunks` (RTL) |
| lane setup and hold, four modes, SS and FF | 0 ps or more | +65.1 ps setup (SS), +8.1 ps hold (FF) | sign-off, r14 and r30 |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.52% | sign-off, r14 (estimate, typical-only SRAM views); passed in r30 |
| lane DRC, LVS, routing | no violation | none | sign-off, r14 and r30 |
| lane cells | planned 23,000 | 21,418 synthesis, 24,995 placed | sign-off, r14; synthesis 21,418 in r30 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup, four modes, SS and FF | 0 ps or more | +5.4 ps at SS | sign-off, r28 (final, after the ECO), RTL before `26c3876` |
| top hold, four modes, SS and FF | 0 ps or more | met in all four modes, +2.8 ps | sign-off, r28, RTL before `26c3876` |
| top routing | no violation | none; the ECO's detailed router ended with none | sign-off, r28, RTL before `26c3876` |
| top static IR drop | at most 1.8% | 1.45% (10.1 mV) | sign-off, r28 (estimate, typical-only SRAM views), RTL before `26c3876` |
| top slew | at most 320 ps | none over, worst 317.8 ps at SS | sign-off, r28, RTL before `26c3876` |
| top clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | 41.4 ps at SS, 51.3 ps | sign-off, r28, RTL before `26c3876` |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | +2.1 ps setup at SS, +2.8 ps hold | `make flat-timing`, r28, RTL before `26c3876` |
| top cells at synthesis (lanes as blocks) | planned about 49,000 (first synthesis), bar 98,000 | 50,521; 50,517 in the flow's count with the RTL of `26c3876` | sign-off, r28; flow synthesis, r30 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 620.1 x 149.9 um, widest channel 11.678 um | own target check, r28 |
| outline at RTL freeze (goal) | lane at most 14,200 um2, top at most 93,000 um2 | 14,122 um2, 92,927 um2 | sign-off goals, r14 (lane) and r28 (top) |
| SLVT share | at most 28% of instances | lane 0.69%, top 1.42% | own target check, r09 and r28 |
| hold buffers | under 10% of cell area | lane 3.62%, top 6.93% | own target check, r09 and r28 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 250 to 251 (0.40%), all shifted on the final netlists | own target check and scan flush, r09 and r28; r30's chain definitions (spine 10,771 flops, 185 lockup latches) |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.7% and 98.6% (RTL of `26c3876`) | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 17 (r12); top 26 and 19 (RTL of `26c3876`) | `signoff --only mutants` in CI |
| top DRC, LVS | no violation | none | sign-off, r28, RTL before `26c3876` |

## Build and test

The project needs the installed tools `signoff` (the project's sign-off command), `yosys` (with
`read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, GNU make and Python 3.11 with pytest, and
Python's `klayout` module for the GDS. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
four-state reset check in Icarus (no control output unknown after reset) and its bad-input case, the
lane flow through placement with its gates (unconstrained endpoints, constraints that match nothing,
unconnected supplies, illegal placement), the floorplan check, the lane's scan flush simulation, each of the
last two also on a bad input that must fail, and `signoff run --early` on the placed lane and on the
synthesized top.

Stages, each saving its database under `build/` and rerunning when the content of its inputs changes:

| Target | Result |
|---|---|
| `lane-synth` `lane-floorplan` `lane-place` `lane-cts` `lane-route` `lane-final` | lane netlist, databases, GDS |
| `lane-views` | lane abstract and timing views for the top, from the finished lane, one corner a session |
| `top-synth` `top-floorplan` `top-place` `top-cts` `top-route` `top-eco` `top-final` | top databases, the timing ECO on the routed top, and the GDS with the lane merged |
| `flat-timing` | both netlists with their parasitics in `sta`, four modes at SS and FF |
| `handoff` | GDS, netlists, SPEF, LEF and Liberty by corner, standalone constraints by mode and corner, chain definitions in JSON, the test protocol and the netlist simulations' logs, for both levels (doc/handoff.rst) |
| `signoff` | every level from a clean checkout to GDS, the own checks below with their bad inputs, the hand-off and `signoff run` at both levels (`SIGNOFF_FLAGS=--release` for the release bars; each run's output in `build/signoff/NAME.txt`) |

Own checks of what sign-off does not measure, each with a `-fault` twin that must fail on a planted
defect: `lane-check` (floorplan), `lane-targets` and `top-targets` (SLVT share, hold-buffer area, clock
arrivals, chain balance, lockups, pin edges, channels, layers), `lane-scan-flush` and `top-scan-flush`
(shift through every chain in Icarus; in CI on the placed lane, in `make signoff` on each level's final
netlist), `top-capture` (one clock port pulsed in a capture, for each of the three clocks), `reset-check`
and `flat-timing`. On the lane, the target checks and the scan flush on the final
netlist pass with their bad inputs failing (r09). On r28's final top the target check, the scan flush,
the capture simulation and flat timing pass, and each twin fails on its bad input.

The top's route stage and timing ECO run at 12 threads (`TOP_ROUTE_THREADS`), and so does the lane's
route stage (`LANE_ROUTE_THREADS`, from r32); each count is kept in its stage's stamp, since the router's
result depends on it. The top's ECO took 37 min and 33.5 GB at 12 threads (r25, on a machine 1.8 to 2.4
times faster than r30's). Nothing else large may run beside them on a 47 GB machine. Every other stage
runs at 4 threads.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fac_pkg.sv` holds the parameters |
| `tb/` | top testbench `urtica_fac_tb`, its model package, plain-write SRAM models, unit benches |
| `model/` | Python reference model, decoder and case generator |
| `tests/` | model tests and the generated bench cases in `tests/cases/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by level, constraints by mode |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, test protocol |
| `runs/` | run table, run records, pictures and report excerpts |

## Open items

The top is not signed off with the current RTL (`26c3876` and later) nor from one clean rebuild, and
release 1.0 has not been made. `signoff/pending` is empty: on r28's final database, with the RTL
before `26c3876`, every check passes.

- The top with the current RTL: r30 has routed it with no violation. Its ECO, final stage, own checks,
  hand-off and sign-off are still to run; the hand-off package was last built from r28.
- Repeatability (r27): the flow does not repeat itself exactly. A clean rebuild of the same inputs
  flipped 2 cells at placement, changed 136 at the clock tree and routed to a hold 35 ps worse at FF
  than r24's, and its ECO did not close (setup -23.8 ps, hold -1.1 ps at FF, 1,467 router violations).
  r28's closure rests on r24's route; the margins the ECO works with are smaller than the spread
  between two builds. Whether the route's thread count (4 in r24, 12 in r27) adds to the spread was not
  separated. The ECO's router stopped after its 15 iterations with 1,467 violations in r27; since
  `ffddcd8` the nets named in the router's report are routed once more, at most twice, which has not
  yet run on a routed database. Two builds of the RTL of `26c3876` on this machine (r29, whose build
  folder was lost before it was recorded, and r30) printed the same figures at every stage up to the
  top's global route.
- The ECO's two rounds have run together only by hand (r26's ECO at `1aad951`, then r28's slew round);
  no make run of both has ended.
- Slew history: r23 had 73 pins over through the die-edge margins (closed in r24 by blocking them), r24
  15, r25 10 on three nets that detour in the spine's east side band, r26 4 after buffers at their
  drivers, r28 none after the slew round.
- `levels`: the lane's sign-off records the spine's RTL too, so it must run again after any spine
  change. The lane's sign-off of r30 holds the RTL of `26c3876`; the top's `levels` reads it when the
  top's sign-off runs. r23's full sign-off failed it because r23's build folder held no lane run; with
  the lane's run copied there, it passes.
- Run time: `make signoff` from a clean checkout reached the top's final stage in 3 h 3 min (r27), with
  the route and the ECO at 12 threads. On the machine of r30 the same stages take 1.8 to 2.4 times as
  long, about eight hours for a full run. It has not ended as one target, so release 1.0 has not been
  made.
- Top mutants: 26 of 30, and 19 of 20 in control. The five survivors change nothing that the
  specification defines at the ports:
  - A line-buffer SRAM wrapper also captures after a write, but its queue and BIST take the data two
    cycles after the read, before that capture.
  - The length offer leaves its release state without waiting for `len_free` to fall. The next offer
    still waits for it, so only `STATUS.IDLE` rises sooner after the last `LEN_OUT` read, by the time
    that `len_free` takes to fall.
  - The spine's lane-BIST timeout never runs, and it only acts when a lane fails to report done.
  - Lane 1's BIST done is inverted and toggles, which can delay the end of a run by one cycle.
  - The lanes' row length is reloaded from `ROW_WORDS` in every cycle. Only a register port reset
    changes that register under an open chunk. A lane then takes seven more quads at full rate (seen at
    24 points of a row), and the new length reaches its line buffer after the third, so it misplaces
    only reads and writes for quads six or more places later, which the closed chunk never has.
- The lane's route stage reports its setup after the repair with `scan_en` still free, which reads
  -801.1 ps on r14's lane; the mode sessions after routing read +65.1 ps.
- The TDO flop is not on a chain (doc/test_protocol.rst).
- The locked limits set the cell bars at twice the planned sizes, 46,000 for the lane and 98,000 for the
  top (doc/spec.rst).
