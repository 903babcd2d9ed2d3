# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![final top with its four lanes (r25)](runs/pictures/top_r25_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

The lane partition is signed off; the top is not. Lane figures come from run r14, a build of the
lane's inputs as they stand since commit `33eb57f`, made and signed off in a build folder of its own.
Top figures come from runs r25 and r26: r24's routed database (r23's clock tree, built at `00d1e95`,
whose stage inputs equal `949b9eb`'s, routed with the route setup of `219262c` at 4 threads), taken
through the timing ECO of `ec7f509` (r25) and of `1aad951` (r26), the final stage, a full sign-off
(`SIGNOFF FAIL urtica_fac`, with slew alone failing) and the own checks on r25's final database. The
hand-off package was built from r15's final databases (r18) and again from r20's, where its
constraints give the flow's slacks at both levels and the scan, TAP and BIST simulations pass on the
final netlists. The integration notes (doc/integration.rst) give r23's pins (r25 has the same
floorplan) and r25's clock arrivals, drop, power and open items. Bench figures come from the RTL at
`f00f0f1`.

- Lane: `SIGNOFF PASS fac_lane`, 27 checks (r14), and 29 checks on the same databases with the RTL of
  `7dcfd1e`, for the top's `levels`: slack in all four modes at SS and FF (+65.1 ps setup
  at SS, +8.1 ps hold at FF), static drop, DRC, LVS, equivalence, crossings, gatesim, coverage and mutants
  among them. Its abstract and its three timing views, one corner a session, are what the top is built on.
- Top, r25 (final database, [runs/r25_eco_guides.rst](runs/r25_eco_guides.rst)): setup and hold pass in
  all four modes at every corner (+6.2 ps setup at SS, +2.75 ps hold), and so do routing, LVS and DRC,
  clocks (port-register skew 41.8 ps at SS against 50, clock slew 51.3 ps at TT against 60), static drop
  (1.45%), equivalence, crossings, gatesim, power, bench, coverage, mutants, levels, goals and record.
  One class stays open: slew, 10 pins over 320 ps at SS (worst 437.7 ps), 5 at TT and FF, and one
  driver over its load limit, on three nets whose routes detour in the spine's east side band. The
  own checks pass on its final database: targets, the scan flush through all 43 chains, the capture
  simulation and flat timing (+4.5 ps setup at SS, +2.8 ps hold), each bad input failing.
- The ECO of r25 takes its guides for the rerouted nets from a full global route of the edited
  database without its wires (r24's ECO, routing them among the routed wires, found the lanes' M6
  bands full and left 399 router violations over the lanes), repairs by sizing what the flavor swaps
  leave, and runs at 12 threads (the route and the ECO had run at 4, whatever their settings said): it
  took 37 min (r24: 1 h 35 min) and its detailed route ended with no violation.
- r26 ([runs/r26_slew_buffers.rst](runs/r26_slew_buffers.rst)), r24's route through the ECO of
  `1aad951`, which puts one strong buffer at the driver of each net that repair_design leaves over its
  slew or load limit (`eco_slew.tcl`): r25's three nets pass, and 4 other pins come out at SS between
  321 and 344 ps (none at TT or FF, no load miss), three of them at 202 to 222 ps before the ECO, whose
  detailed router gave them longer detours. Its full sign-off passes every other check (28), with
  setup +5.4 ps and hold +2.8 ps; its final database is the best of the top so far.
- Since `5c49075` the ECO runs in two rounds: every repair on the routed database, then a slew round on
  the first round's extraction, which repairs slew and load alone and routes what it changed. No
  build has run both rounds yet.
- r27 ([runs/r27_clean_rebuild.rst](runs/r27_clean_rebuild.rst)), `make signoff SIGNOFF_FLAGS=--release`
  on a clean clone of `f851cd8`: the lane came out equal to r14 byte for byte and its sign-off with
  the release bars passed (`SIGNOFF PASS fac_lane`, 29 checks). The top's placement differed from
  r23's in the orientation of 2 cells and its clock tree in 136, and from there its route came out
  worse than r24's (hold -39.4 ps at FF against -3.8 ps before the ECO); after the ECO it missed setup
  by 23.8 ps and hold by 1.1 ps at FF, and the ECO's router stayed at 1,467 violations. The run was
  stopped before the top's sign-off. From its start to the top's final stage it took 3 h 3 min.
  Release 1.0 has not been made.

**RTL freeze.** The RTL was frozen at commit `45f34fa`. Seven changes to the spine followed, each for a
miss in the reports: the output slice's skid select is registered, the staging pair select is kept as
one copy per output word, and the output slice is gated by word (r11 and r12 reports, run r13); the pack
stage's count adders sit ahead of its capture registers (r13 and r15, run r16); the input slice is gated
by word (r17's clock-tree report); the window's write column has copies (r19's global routes); the head
row, the write column and the BIST busy flag are copied (r20's extracted routes, run r21). The lane's
RTL is unchanged. The lane's outline is 97.038 x 145.530 um (14,122 um2), the top's die 618.840 x
149.850 um (92,733 um2) in r20 and 620.136 x 149.850 um (92,927 um2) since r21, since the spine grows
with its cell area. A later RTL change needs a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| incompressible throughput | at least 15.5 words a cycle | 15.515 | bench run `workload` (RTL) |
| compressible throughput | 16.0 words a cycle | 16.000 | bench run `compressible` (RTL) |
| latency, group's last input word to last output word | at most 34 cycles | 31 | bench runs `compressible`, `chunks` (RTL) |
| lane setup and hold, four modes, SS and FF | 0 ps or more | +65.1 ps setup (SS), +8.1 ps hold (FF) | sign-off, r14 |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.52% | sign-off, r14 (estimate, typical-only SRAM views) |
| lane DRC, LVS, routing | no violation | none | sign-off, r14 |
| lane cells | planned 23,000 | 21,418 synthesis, 24,995 placed | sign-off, r14 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup, four modes, SS and FF | 0 ps or more | +5.4 ps at SS (r25: +6.2 ps) | sign-off, r26 (final, after the ECO) |
| top hold, four modes, SS and FF | 0 ps or more | met in all four modes, +2.8 ps | sign-off, r26 |
| top routing | no violation | none; the ECO's detailed router ended with none | sign-off, r25 and r26 |
| top static IR drop | at most 1.8% | 1.45% (10.1 mV) | sign-off, r26 (estimate, typical-only SRAM views) |
| top slew | at most 320 ps | 4 pins over at SS, worst 343.6 ps, none at TT and FF (r25: 10, worst 437.7 ps) | sign-off, r26 |
| top clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | 41.4 ps at SS, 51.3 ps | sign-off, r26 |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | +4.5 ps setup at SS, +2.8 ps hold | `make flat-timing`, r25 |
| top cells at synthesis (lanes as blocks) | planned about 49,000 (first synthesis), bar 98,000 | 50,521 | sign-off, r23 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 620.1 x 149.9 um, widest channel 11.678 um | own target check, r25 |
| outline at RTL freeze (goal) | lane at most 14,200 um2, top at most 93,000 um2 | 14,122 um2, 92,927 um2 | sign-off goals, r14 (lane) and r23 (top) |
| SLVT share | at most 28% of instances | lane 0.69%, top 1.42% | own target check, r09 and r25 |
| hold buffers | under 10% of cell area | lane 3.62%, top 6.94% | own target check, r09 and r25 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 250 to 251 (0.40%), all shifted on the final netlists | own target check and scan flush, r09 and r25 |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.7% and 98.6% (RTL of `f00f0f1`) | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 17 (r12); top 26 and 19 (RTL of `f00f0f1`) | `signoff --only mutants` in CI |
| top DRC, LVS | no violation | none | sign-off, r25 and r26 |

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
netlist pass with their bad inputs failing (r09). On r25's final top the target check, the scan flush,
the capture simulation and flat timing pass, and each twin fails on its bad input.

The top's route stage and timing ECO run at 12 threads (`TOP_ROUTE_THREADS`); the ECO took 37 min and
33.5 GB there (r25). Until r25 both ran at 4 threads, whatever their setting said: the route took 1 h
33 min and 29 GB (r24). Nothing else large may run beside them on a 47 GB machine. Every other stage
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

The top is not signed off. Its misses stand in `signoff/pending` with their figures and causes.

- Slew (r26): 4 pins over 320 ps at SS (worst 343.6 ps at `_75496_/A`), none at TT and FF. r25 had 10
  at SS on three nets whose routes detour in the spine's east side band far from their Steiner trees,
  along which repair_design buffers; r26's buffers at their drivers (`eco_slew.tcl`) closed them, and
  the ECO's detailed router lengthened the detours of other nets there (three pins from 202 to 222 ps
  before the ECO). The slew round of `5c49075` repairs on the ECO's own extraction; no sign-off has
  measured it. (r23: 73 pins through the die-edge margins, closed in r24 by blocking them; r24: 15.)
- Clocks: pass since r24 (r25: 41.8 ps port-register skew at SS, 51.3 ps clock slew at TT); the
  pending row of r23 stood in r25's build commit, so r25's run failed the check on that row alone.
- Router violations: none since r25, whose ECO takes its guides from a full global route without the
  routed wires (r24: 399 over the inner lanes; r23: 204 in the spine).
- `levels`: the lane's sign-off records the spine's RTL too, so it must run again after any spine
  change. It passed again with the RTL of `7dcfd1e`. r23's full sign-off failed it because r23's build
  folder held no lane run; with the lane's run copied there, it passes.
- Repeatability (r27): the flow does not repeat itself exactly. A clean rebuild of the same inputs
  flipped 2 cells at placement, changed 136 at the clock tree and routed to a hold 35 ps worse at FF,
  and its ECO did not close. The top's closure of r25 and r26 rests on r24's route; the margins the ECO
  works with are smaller than the spread between two builds.
- Run time: `make signoff` from a clean checkout reached the top's final stage in 3 h 3 min (r27), with
  the route and the ECO at 12 threads; with the sign-off runs beside the own checks, a full run is
  estimated at four hours. It has not ended as one target, so release 1.0 has not been made.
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
