# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![routed top with its four lanes (r12)](runs/pictures/top_r12_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

The lane partition is signed off; the top is not. Lane figures come from a clean clone of commit `6594106`
(run r12), top sign-off figures from commit `f4fdac1` (run r11), the top's r12 build figures from commit
`6594106` and the flow commits before it, bench figures from the RTL at both.

- Lane: `SIGNOFF PASS fac_lane`, all 28 checks, on a build from a clean clone (r12): slack in all four
  modes at SS and FF, static drop 0.56% against 0.6%, DRC, LVS, equivalence, crossings, gatesim, coverage
  and mutants among them. Its netlist, chains and abstract are identical to the build that the top is
  built on (r09); its parasitics differ by a few femtoseconds an arc. Its abstract and its three timing
  views, one corner a session, are what the top is built on.
- Top: the last full sign-off is r11's (`SIGNOFF FAIL urtica_fac`): 21 checks pass, among them DRC,
  equivalence, gatesim (the bench's runs, `bist` and `tap` among them, on the final netlist), macros, grid,
  power, mutants and levels; eight fail and stand in `signoff/pending` with their figures and causes:
  slack, clocks, electrical, routing, LVS, IR drop, crossings and constrained. The r12 build carries the
  fixes for five of them (see the open items); it has been placed, given its clock tree and routed,
  with no detailed-route violation left (r11: 23), and the sign-off's early run on its clock-tree
  database passes `constrained`. On its extracted routes it misses setup by 173.0 ps at SS and hold by
  15.6 ps at FF. Its timing ECO, final stage and sign-off have not run yet.
  On r11's final database the top's own checks pass (targets, scan flush through all 43 chains), each
  failing on its bad input; flat timing runs and fails on the same two paths as sign-off.

**RTL freeze.** The RTL is frozen at commit `45f34fa`: no run since called for a change. The lane's outline
is 97.038 x 145.530 um, the top's die 617.544 x 149.850 um. Line and branch coverage run in CI at both
levels (lane 100% and 100%, top 99.6% and 98.5%). A later RTL change needs a reason from a report, a review
finding or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| incompressible throughput | at least 15.5 words a cycle | 15.515 | bench run `workload` (RTL) |
| compressible throughput | 16.0 words a cycle | 16.000 | bench run `compressible` (RTL) |
| latency, group's last input word to last output word | at most 34 cycles | 31 | bench runs `compressible`, `chunks` (RTL) |
| lane setup and hold, four modes, SS and FF | 0 ps or more | +46.5 ps setup (SS), +3.7 ps hold (FF) | sign-off, r12 (clean clone) |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.56% | sign-off, r12 (clean clone; estimate, typical-only SRAM views) |
| lane DRC, LVS, routing | no violation | none | sign-off, r12 (clean clone) |
| lane cells | planned 23,000 | 21,418 synthesis, 24,823 final | sign-off and own target check, r09 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup, four modes, SS and FF | 0 ps or more | -170.9 ps at SS in `func` and `bist` (1,180 endpoints), -30.3 ps at TT | sign-off, r11 |
| top hold, four modes, SS and FF | 0 ps or more | -25.3 ps at FF (8 endpoints, `u_lane0` inputs), -3.8 ps at SS | sign-off, r11 |
| top routing | no violation | 23 detailed-route violations, all on one net (`lane_bist_done[0]`) over `u_lane1` (r11); none after detailed routing (r12, route report) | sign-off r11, route report r12 |
| top static IR drop | at most 1.8% | 4.41% VDD, 3.26% VSS | sign-off, r11 (estimate, typical-only SRAM views) |
| top slew | at most 320 ps | 802 pins over at SS, worst 548 ps | sign-off, r11 |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | -188.6 ps setup at SS, -23.7 ps hold at FF | `make flat-timing`, r11 |
| top cells at synthesis (lanes as blocks) | planned 16,000, size bar 48,000 logic cells | 49,105 | r08 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 617.5 x 149.9 um, 11.7 um channels | r10 |
| SLVT share | at most 28% of instances | lane 0.69%, top 0.82% | own target check, r09 and r11 |
| hold buffers | under 10% of cell area | lane 3.62%, top 6.15% | own target check, r09 and r11 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 247 to 248 (0.40%), all shifted on the final netlists | own target check and scan flush, r09 and r11 |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.6% and 98.5% | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 17 (r12); top 26 and 19 (r13 RTL) | `signoff --only mutants` in CI |
| top DRC, LVS | no violation | DRC none; LVS one short, VDD and VSS to `lane_bist_done[0]` | sign-off, r11 |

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
| `handoff` | GDS, netlists, SPEF, LEF, Liberty, constraints, chain definitions and test protocol of both levels |
| `signoff` | every level from a clean checkout to GDS, the own checks below with their bad inputs, the hand-off and `signoff run` at both levels |

Own checks of what sign-off does not measure, each with a `-fault` twin that must fail on a planted
defect: `lane-check` (floorplan), `lane-targets` and `top-targets` (SLVT share, hold-buffer area, clock
arrivals, chain balance, lockups, pin edges, channels, layers), `lane-scan-flush` and `top-scan-flush`
(shift through every chain in Icarus; in CI on the placed lane, in `make signoff` on each level's final
netlist), `reset-check` and `flat-timing`. On the lane, the target checks and the scan flush on the final
netlist pass with their bad inputs failing (r09); on the top, the target checks and the scan flush pass
and flat timing fails on the top's timing misses, each twin failing on its bad input (r11).

The top's route stage runs at 14 threads and takes up to 32 GB and over 2 h (r12), and the timing ECO about
30 GB: nothing else large may run beside them on a 47 GB machine. Every other stage runs at 4 threads.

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

The top's last full sign-off (r11) fails on the following; each stands in `signoff/pending` with its
figure and cause, and the fixes in the r12 build are named where there are any. None of those fixes has
yet been measured by a full sign-off.

- Routing, LVS (r11): one net, `lane_bist_done[0]`, crossed `u_lane1` through the M6 slits that the lane's
  abstract leaves between its supply pins and its obstructions, and shorted to VDD and VSS there (23
  violations). r12 blocks those slits at the top (352 routing obstructions), and its detailed routing
  ends with no violation.
- Crossings, constrained (r11): chain 107 ended in a `cfg_clk` register before its `clk`-timed scan output,
  a lockup latch followed the first stage of the TAP's status synchronizer, and three scan ports had their
  hold checks cut. In r12 every chain starts and ends in `clk` and a first stage is followed by a scan
  flop of its own branch; the early run on the clock-tree database passes `constrained`, and `crossings`
  runs only in a full sign-off.
- Static IR drop (r11): 4.41% on VDD and 3.26% on VSS against 1.8%. r12 has three rows of 16 um bump pads
  over the M9 straps, a 6.4 um M8 and M9 mesh and M7 at 2.7 um over the lanes; a probe of sign-off's
  solver on the floorplan alone (spine cells not drawing) read 1.32%. The solver draws each lane's current
  from the middle of its supply pins, so the worst point is always a lane's centre.
- Setup, -170.9 ps at SS (r11): `m_axis_tready` into the output data registers, 1,180 endpoints, most in
  the compactor; r12's routed database reads -173.0 ps, from the staging pair select through a chain of
  six buffers to its 512 loads. Hold, -25.3 ps at FF: the data inputs of `u_lane0`, whose clock buffer drives a long
  wire. Slew: 802 pins over 320 ps at SS after detailed routing. The timing ECO stage (`make top-eco`)
  is in the flow and has not run on a full build: a trial on r11's database repaired setup to +0.3 ps
  at SS and hold to -7.2 ps at FF on its own estimate, and its detailed routing stopped in the third
  iteration on a pin without access point, for which the stage now computes every pin's access first.
- Clocks (r11): port-register skew up to 113.7 ps against 50 at SS, and clock slew up to 175.7 ps against
  60 at TT. r12's smaller leaf clusters address the slew; the skew comes from the tree builder placing
  the clock gates on a macro tree of their own, so that ungated registers arrive about 50 ps early and
  the compactor window's gated words about 50 ps late, and is not yet addressed.
- The top's first r12 detailed route was killed by the kernel at 32.1 GB, when the lane's sign-off ran
  beside it; the second ran alone (2 h 8 min at 14 threads, 30.8 GB).
- `make signoff` has not run as one target. The lane's part of it (clean clone to GDS, views and sign-off)
  ran in r12; the top's steps ran one by one in r11.
- The top's detailed routing takes about 2 h; the global router's incremental mode did not end on the
  top's overflow, so the route stage runs a second full global route instead.
- The TDO flop is not on a chain (doc/test_protocol.rst).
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
- The top's cell count is above the plan's 16,000, see run r02. The locked limits plan 46,000 cells
  for the lane and 32,000 for the top, twice the specification's estimates.
