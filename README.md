# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![final top with its four lanes (r33)](runs/pictures/top_r33_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

**Not signed off.** The design is signed off when one `make signoff` from a clean checkout, with an
empty build folder, gives SIGNOFF PASS at both levels and the own checks pass. No run of the current
flow has done that yet, and `signoff/pending` lists it under `rebuild`.

The RTL, constraints and flow of this page's commit are those of `39f6db0`. Figures name the runs that
made them (runs/). The last finished layout is r33 ([runs/r33_gate_clones.rst](runs/r33_gate_clones.rst)):
its place and tree stages, its ECO's fix round, final stage, sign-off, own checks and hand-off ran at
`39f6db0`, on the routed database and the ECO's first two rounds of r32, which was restarted in the same
build folder while its flow changed ([runs/r32_release_rebuild.rst](runs/r32_release_rebuild.rst)). On
r33's databases:

- Lane: `SIGNOFF PASS fac_lane` with the release bars (28 checks; `lock`, not applicable in a clone
  outside this checkout, passes on the same files here), with r14's database and figures: setup
  +65.1 ps at SS and hold +8.1 ps at FF in all four modes, 34.6 mW. Its target checks and scan flush on
  the final netlist pass, and their bad inputs fail.
- Top: `SIGNOFF PASS urtica_fac` with the release bars (29 checks, `record` among them; `lock` as for
  the lane): setup +12.9 ps at SS and hold +9.8 ps in all four modes, slew at most 306.4 ps at SS, no
  routing, DRC or LVS violation, static IR drop 1.51% (an estimate on the typical-only SRAM views), port
  registers within 29.5 ps of the clock mean at SS, clock slew at most 49.1 ps at TT, 226.9 mW, levels
  and mutants.
- Top own checks: the target check (SLVT share, hold buffers, clock arrivals, chain balance, lockups,
  pins, channels, layers), the scan flush (43 chains), the capture simulation, flat timing (+12.9 ps
  setup at SS, +8.0 ps hold at FF) and the reset check pass, and each bad input fails.
- Hand-off: built from r33's final databases (GDS, netlists, SPEF, LEF, Liberty and constraints by
  corner and mode, chain definitions). Its netlist simulations pass: scan shift (127 chains), TAP and
  BIST.

The clean rebuild r34 ([runs/r34_clean_rebuild.rst](runs/r34_clean_rebuild.rst)), `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of `43c0abd` with an empty build folder, gave `SIGNOFF PASS
fac_lane` with the release bars on r14's lane database, and at the top the same figures as r32 at every
stage through the ECO's slew round. Its fix round, final stage, the top's sign-off, the own
checks and the hand-off had not run when this page was written. On this machine the whole run takes
about 9 h: lane 1 h 15 min to its final stage, top placement 26 min, clock tree 22 min, route 1 h 17 min,
the ECO's full round 1 h 25 min, its slew round 52 min, and, from r32's times, about 1 h 55 min for
the fix round's two parts and 1 h 15 min for the top's sign-off beside the own checks and the hand-off.
Every stage reruns only when its inputs' content changes, so a build folder that is kept resumes at the
first stage not yet made.

Release 1.0 has not been made.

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
| lane setup and hold, four modes, SS and FF | 0 ps or more | +65.1 ps setup (SS), +8.1 ps hold (FF) | sign-off, r14, r30, r32, r33 and r34 |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.52% | sign-off, r14 (estimate, typical-only SRAM views); passed in r30, r32, r33 and r34 |
| lane DRC, LVS, routing | no violation | none | sign-off, r14, r30, r32, r33 and r34 |
| lane cells | planned 23,000 | 21,418 synthesis, 24,995 placed | sign-off, r14; synthesis 21,418 in r32 and r34 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup, four modes, SS and FF | 0 ps or more | +12.9 ps at SS | sign-off, r33 (final, after the ECO) |
| top hold, four modes, SS and FF | 0 ps or more | met in all four modes, +9.8 ps | sign-off, r33 |
| top routing | no violation | none; each ECO round's detailed router ended with none | sign-off, r33 |
| top static IR drop | at most 1.8% | 1.51% (10.5 mV) | sign-off, r33 (estimate, typical-only SRAM views) |
| top slew | at most 320 ps | none over, worst 306.4 ps at SS | sign-off, r33 |
| top clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | 29.5 ps at SS in `func`, 49.1 ps | sign-off, r33 |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | +12.9 ps setup at SS, +8.0 ps hold at FF | `make flat-timing`, r33 |
| top cells at synthesis (lanes as blocks) | planned about 49,000 (first synthesis), bar 98,000 | 50,508; 50,517 in the flow's count | sign-off, r33; flow synthesis, r32 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 620.1 x 149.9 um, widest channel 11.678 um | own target check, r33 |
| outline at RTL freeze (goal) | lane at most 14,200 um2, top at most 93,000 um2 | 14,122 um2, 92,927 um2 | sign-off goals, r33 |
| SLVT share | at most 28% of instances | lane 0.69%, top 1.18% | own target check, r33 |
| hold buffers | under 10% of cell area | lane 3.91%, top 6.98% | own target check, r33 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 250 to 251 (0.40%), all shifted on the final netlists | own target check and scan flush, r33 (spine 10,771 flops, 185 lockup latches) |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.7% and 98.6% (RTL of `26c3876`) | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 28 and 17 (r12); top 26 and 19 (RTL of `26c3876`) | `signoff --only mutants` in CI |
| top DRC, LVS | no violation | none | sign-off, r33 |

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
| `top-synth` `top-floorplan` `top-place` `top-cts` `top-route` `top-eco` `top-final` | top databases, the timing ECO on the routed top in three rounds (full, slew, fix), and the GDS with the lane merged |
| `flat-timing` | both netlists with their parasitics in `sta`, four modes at SS and FF |
| `handoff` | GDS, netlists, SPEF, LEF and Liberty by corner, standalone constraints by mode and corner, chain definitions in JSON, the test protocol and the netlist simulations' logs, for both levels (doc/handoff.rst) |
| `signoff` | every level from a clean checkout to GDS, the own checks below with their bad inputs, the hand-off and `signoff run` at both levels (`SIGNOFF_FLAGS=--release` for the release bars; each run's output in `build/signoff/NAME.txt`) |

Own checks of what sign-off does not measure, each with a `-fault` twin that must fail on a planted
defect: `lane-check` (floorplan), `lane-targets` and `top-targets` (SLVT share, hold-buffer area, clock
arrivals, chain balance, lockups, pin edges, channels, layers), `lane-scan-flush` and `top-scan-flush`
(shift through every chain in Icarus; in CI on the placed lane, in `make signoff` on each level's final
netlist), `top-capture` (one clock port pulsed in a capture, for each of the three clocks), `reset-check`
and `flat-timing`. On r33's final lane the target checks and the scan flush pass. On r33's final top
the target check, the scan flush, the capture simulation, the reset check and flat timing pass. Each
twin fails on its bad input.

The top's route stage and timing ECO run at 12 threads (`TOP_ROUTE_THREADS`), and so does the lane's
route stage (`LANE_ROUTE_THREADS`, from r32); each count is kept in its stage's stamp, since the router's
result depends on it. The ECO's full round took 1 h 25 min and 36.8 GB at 12 threads (r34). Nothing else large may run beside them on a 47 GB machine. Every other stage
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

Release 1.0 has not been made. `signoff/pending` holds one row, `rebuild`: no clean rebuild of the
current flow has yet ended in sign-off.

- Clock gate clones: the tree builder clones a clock gate whose sinks lie far apart (r32: one gate,
  two sinks), after the chains were stitched by clock net. The ECO's fix round undoes it on the routed
  database, with a clock buffer beside the gate driving the clone's tree, and the top's target check
  then finds every branch crossing behind a lockup latch. The tree stage itself still makes the clone;
  holding the gates fixed through the tree builder stops it but made the tree 213 ps deeper (r33). A
  merge in the tree stage, before the tree is balanced, reruns the top from the tree on, and has not
  been tried.
- `eco_slew.tcl` gives every net left over its slew or load limit a BUFx4f at its driver. On a scan
  enable net of 49 loads that buffer was weaker than the net's driver, and r32's first two ECO rounds
  raised the pins over the limit from 10 to 36. The fix round (`5_eco_fix.tcl`) sizes such buffers up;
  `eco_slew.tcl` itself is unchanged, since a change to it reruns the ECO's full round.
- The fix round prints "drives its 1 loads" for the clone's single load; the wording is left, since a
  change to the script reruns the round.
- `5_eco_fix.tcl` repeats the reroute and extraction steps of `5_eco.tcl` (guides from `eco_guides.tcl`,
  detailed route, extraction) as a second copy, with smaller shared pieces of `5_route.tcl` (the
  legalization around locked cells), `eco_guides.tcl` (the routing setup) and `eco_slew.tcl` (reading
  the timer's violators), as `duplicates` reports them; and the top's configuration still names `5_eco` as
  `final_source`, which make overrides with `FINAL_SOURCE=5_eco_fix`. Merging them changes the ECO
  stage's inputs and reruns it.
- Repeatability: r29, r30, r32 and r34 printed the same figures at every stage up to the top's detailed
  route and its ECO's first round (r32 and r34 through the slew round too), and the lane's detailed
  router at 12 threads gave the same database as at 4. r27, on another machine, did not repeat r24 (2
  cells placed differently, hold 35 ps worse at FF after routing). The ECO's passes of `ffddcd8` over
  violations left by the router have not run on a routed database, since no ECO round since has left
  one.
- `levels`: the lane's sign-off records the spine's RTL too, so it must run again after any spine
  change. The lane's sign-off of r33 holds the RTL of `26c3876`; the top's `levels` reads it when the
  top's sign-off runs.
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
