# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![routed top with its four lanes (r15)](runs/pictures/top_r15_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

The lane partition is signed off; the top is not. Lane figures come from run r14, a build of the
lane's inputs as they stand since commit `33eb57f`, made and signed off in a build folder of its own.
The top's sign-off figures come from run r13, built at `f402f18` and signed off on its detailed route
without the timing ECO. The tops of r14 (built at `0501e39` on the lane's earlier routing) and r15
(built at `9439121` on the signed-off lane, ECO at `18f8d21`) reached detailed routing and their ECO and
were not signed off. Bench figures come from the RTL at `4061e71`.

- Lane: `SIGNOFF PASS fac_lane`, 27 checks, on the shift-mode constraints that time every gated flop's
  scan path (r14; `lock`, which had nothing to compare with in that folder, passes in CI): slack in all
  four modes at SS and FF (+65.1 ps setup at SS, +8.1 ps hold at FF), static drop, DRC, LVS,
  equivalence, crossings, gatesim, coverage and mutants among them. The lane now repairs hold,
  slew and load on its global routes, since a routing without that repair missed hold by 11.8 ps at FF
  (r14). Its abstract and its three timing views, one corner a session, are what the top is built on
  since r15.
- Top: the sign-off of r13 (`SIGNOFF FAIL urtica_fac`) passes routing, LVS, static IR drop, crossings and
  constrained, besides DRC, equivalence, gatesim (the bench's runs, `bist` and `tap` among them, on the
  final netlist), macros, grid and power. Three classes stay open in `signoff/pending`: slack (-132.4 ps
  setup at SS, -25.8 ps hold at SS), clocks (port-register skew 162.6 ps against 50 at SS, clock slew
  218.7 ps against 60 at TT) and electrical (1,147 pins over the 320 ps slew limit at SS). On the same
  database the top's own checks pass, each failing on its bad input: targets, the scan flush through all
  43 chains and the capture simulation of each clock; flat timing gives the top's own figures, so the
  lane boundary adds no miss. The top's figures in `runs/signoff.csv` are r13's.
- Top of r15 (built at `9439121`, ECO at `18f8d21`, on the signed-off lane): each lane now hangs on a
  repeated clock path of its own from the port and sits within 3.3 ps of its 161 ps lead (r14: about
  110 ps late), and the port registers lie within 47.7 ps of the register mean at SS on the clock-tree
  stage's estimate. Routing ended with 4 violations after 30 iterations (3 h 4 min for the stage), at
  -191.5 ps setup at SS and -15.8 ps hold at FF on the extracted routes. The ECO's flavor swaps took
  setup to -31.6 ps (4,021 cells to SLVT) and hold to -4.5 ps (16 cells to RVT) on its own figures; the
  routing of its 6 hold buffers had not ended when it was stopped, so r15 has no final database,
  sign-off or own check ([runs/r15_lane_clock_trunk.rst](runs/r15_lane_clock_trunk.rst)).
- Shift-mode timing was incomplete in every build up to r13: with `scan_en` held at 1 by the case
  analysis, OpenSTA drops the clock gates' rising arc, so the scan paths of the gated flops were neither
  repaired nor signed off. The constraints since `4061e71` set the case on the scan flops alone; the
  lane of r14 is signed off with them.

**RTL freeze.** The RTL was frozen at commit `45f34fa`. Three changes to the spine followed, each for a
miss in the r11 or r12 reports (run r13): the output slice's skid select is registered, the staging pair
select is kept as one copy per output word, and the output slice is gated by word. The lane's RTL is
unchanged. The lane's outline is 97.038 x 145.530 um (14,122 um2), the top's die 617.544 x 149.850 um
(92,539 um2). Line and branch coverage run in CI at both levels. A later RTL change needs a reason from a
report, a review finding or a failing test.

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
| top setup, four modes, SS and FF | 0 ps or more | -132.4 ps at SS in `func` and `bist` (668 endpoints), +95.9 ps at TT | sign-off, r13 (detailed route, no ECO) |
| top hold, four modes, SS and FF | 0 ps or more | -25.8 ps at SS, -21.8 ps at FF (`u_compactor.fill_column[3]` into the window's words) | sign-off, r13 (detailed route, no ECO) |
| top routing | no violation | none | sign-off, r13 |
| top static IR drop | at most 1.8% | 1.54% (10.7 mV) | sign-off, r13 (estimate, typical-only SRAM views) |
| top slew | at most 320 ps | 1,147 pins over at SS, worst 604 ps | sign-off, r13 (detailed route, no ECO) |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | -132.4 ps setup at SS, -25.8 ps hold at SS, -21.8 ps at FF | `make flat-timing` recipe, r13 |
| top cells at synthesis (lanes as blocks) | planned about 49,000 (first synthesis), bar 98,000 | 48,999 | sign-off, r13 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 617.5 x 149.9 um, 11.7 um channels | r10 |
| outline at RTL freeze (goal) | lane at most 14,200 um2, top at most 93,000 um2 | 14,122 um2, 92,539 um2 | sign-off goals, r12 (lane) and r13 (top) |
| SLVT share | at most 28% of instances | lane 0.69%, top 0.61% | own target check, r09 and r13 |
| hold buffers | under 10% of cell area | lane 3.62%, top 8.03% | own target check, r09 and r13 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 247 to 248 (0.40%), all shifted on the final netlists | own target check and scan flush, r09 and r13 |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.6% and 98.5% | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 17 (r12); top 26 and 19 (r13 RTL) | `signoff --only mutants` in CI |
| top DRC, LVS | no violation | none | sign-off, r13 |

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
| `signoff` | every level from a clean checkout to GDS, the own checks below with their bad inputs, the hand-off and `signoff run` at both levels |

Own checks of what sign-off does not measure, each with a `-fault` twin that must fail on a planted
defect: `lane-check` (floorplan), `lane-targets` and `top-targets` (SLVT share, hold-buffer area, clock
arrivals, chain balance, lockups, pin edges, channels, layers), `lane-scan-flush` and `top-scan-flush`
(shift through every chain in Icarus; in CI on the placed lane, in `make signoff` on each level's final
netlist), `top-capture` (one clock port pulsed in a capture, for each of the three clocks), `reset-check`
and `flat-timing`. On the lane, the target checks and the scan flush on the final
netlist pass with their bad inputs failing (r09); on the top, the target checks, the scan flush and the
capture simulation pass and flat timing fails on the top's timing misses, each twin failing on its bad
input (r13).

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

The top is not signed off. Slack, clocks and electrical stand in `signoff/pending` with their figures
and causes.

- Slack and electrical (r13 sign-off, detailed route without the ECO): -132.4 ps setup at SS, -25.8
  ps hold at SS, 1,147 pins over the 320 ps slew limit. On r15's routes: -191.5 ps setup at SS (inside
  the compactor's pack stage, launched 78 ps after its capture register's clock), -15.8 ps hold at FF.
  The ECO's flavor swaps take them to -31.6 ps and -4.5 ps without new routing; the ECO then adds hold
  buffers alone (6 in r15), and no longer repairs slew or setup with the resizer, whose routing took
  longer than a build allows (r14: 15,330 violations after the first iteration for 1,732 nets).
- ECO routing: in r13's trial, r14 and r15 the detailed router stopped on a scan enable pin (DRT-1231),
  in r13's trial and r15 of a cell whose footprint the ECO had not changed (in r14 this was not checked). With that cell's nets rerouted too, r15's routing
  of 54 nets left 750 violations after its first iteration and had not ended when it was stopped, so r15
  has no final database.
- Routing (r15): 4 violations left after 30 iterations, `lane_bist_done[0]` against a VSS strap on M6
  over `u_lane1` (the same net shorted there in r11) and three M3 markers against the supply rails in the
  spine. The output band over each inner lane is full on the global routes (443 markers, 170 of them
  `lane_bist_done[0]` through zero-capacity rows).
- Clocks (r13 sign-off): port-register skew 162.6 ps against 50 at SS on the compactor window's gated
  words, and clock slew 218.7 ps against 60 at TT on the BIST's check registers. The project's
  port-register set counts every port timed in `clk` (1,636 on r15), the clock-tree stage moves far leaf
  buffers to their registers, and since r15 each lane hangs on a repeated clock path of its own from the
  port (within 3.3 ps of its lead, r14: about 110 ps late). On r15's clock-tree estimate the port
  registers lie within 47.7 ps of the mean at SS; sign-off has not measured them on r15's routes.
- `levels` failed in r13's full sign-off; a run of `levels` alone on the same databases, with the lane's
  passing run in `build/signoff/fac_lane`, passes, and its pending row is removed.
- The lane's route stage reports its setup after the repair with `scan_en` still free, which reads
  -801.1 ps on r14's lane; the mode sessions after routing read +65.1 ps.
- Run time: the top's route stage took 3 h 4 min at 14 threads and 31.5 GB in r15 (r14: 1 h 53 min), its
  first detailed-route iteration leaving 33,703 violations (r14: 23,464); the lane's takes 57 min at 4
  threads. `make signoff` from a clean checkout has not run as one target, and at these times it does not
  fit in one session with room to land.
- The top's first r13 sign-off was stopped by the kernel's out-of-memory killer beside the ECO (30 GB):
  the route and the ECO need the machine to themselves.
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
- The locked limits set the cell bars at twice the planned sizes, 46,000 for the lane and 98,000 for the
  top (doc/spec.rst).
- The hand-off package (`make handoff`, doc/handoff.rst) has been built in a separate folder on the
  lane's final database and r12's routed top; it has not been built from the top's final database.
