# Urtica-FAC

Urtica-FAC is a lossless FP32 array compressor engine for ASAP7 at 1.0 GHz. It takes 16 words a cycle on a
512-bit AXI4-Stream input, predicts each word from its west, north and north-west neighbours, transposes
the residuals of each 32-word group into bit-planes, drops the zero planes and sends the rest on a 512-bit
AXI4-Stream output. The top `urtica_fac` holds four copies of the hardened lane partition `fac_lane` beside
a central spine with the distributor, the output compactor, a 512-beat staging FIFO, a length table, the
register port, memory BIST and an IEEE 1149.1 TAP. There are 21 SRAM macros.

![placed top with its four lanes](runs/pictures/top_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the scan test protocol in [doc/test_protocol.rst](doc/test_protocol.rst). Runs are recorded in
[runs/](runs/runs.rst).

## State

The lane partition is signed off; the top is not. Lane figures come from commit `2cd0fea` (run r09), top
figures from commits `c75fbcf` and `853206b` (run r10), bench figures from the RTL at both.

- Lane: `SIGNOFF PASS fac_lane`, all 27 checks (r09): slack in all four modes at SS and FF, static drop
  0.56% against 0.6% with three supply-strap pairs in each reserved M6 band, DRC, LVS, equivalence,
  crossings, gatesim, coverage and mutants among them. Its abstract and its three timing views, one corner a
  session, are what the top is built on.
- Top: placed, clock tree built and globally routed with overflow left (r10), twice: with the length
  table at the north end of the spine's middle column (commit `c75fbcf`, the figures below unless named),
  and at mid-height (commit `853206b`, overflow 672 against 2,711). The second build was in its repair on
  the global routes when these figures were taken. The top's detailed routing, GDS, flat timing, hand-off
  views and sign-off have not run.

**RTL freeze.** The RTL is frozen at commit `45f34fa`: no run since called for a change. The lane's outline
is 97.038 x 145.530 um, the top's die 617.544 x 149.850 um. Line and branch coverage run in CI at both
levels (lane 100% and 100%, top 99.6% and 98.5%). A later RTL change needs a reason from a report, a review
finding or a failing test.

| Target | Limit | Measured | Source |
|---|---|---|---|
| incompressible throughput | at least 15.5 words a cycle | 15.515 | bench run `workload` (RTL) |
| compressible throughput | 16.0 words a cycle | 16.000 | bench run `compressible` (RTL) |
| latency, group's last input word to last output word | at most 34 cycles | 31 | bench runs `compressible`, `chunks` (RTL) |
| lane setup and hold, four modes, SS and FF | 0 ps or more | +46.5 ps setup (SS), +3.4 ps hold (FF) | sign-off, r09 |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.56% | sign-off, r09 (estimate, typical-only SRAM views) |
| lane DRC, LVS, routing | no violation | none | sign-off, r09 |
| lane cells | planned 23,000 | 21,418 synthesis, 24,823 final | sign-off and own target check, r09 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup after the clock tree, SS | 0 ps or more | -33.0 ps `func` | r10 |
| top hold after the clock tree, FF | 0 ps or more | -2.2 ps `func` and `capture`, +11.5 ps `shift` | r10 |
| top global routing | no overflow | 1,915 overflow gcells (2,711 in all) with the length table at the north end; 604 (672) with it at mid-height | r10 |
| top timing on the global routes, before their repair | 0 ps or more | -153.0 ps setup at SS, -105.9 ps hold at SS, -33.0 ps at FF (`func`, table at mid-height) | r10 |
| top cells at synthesis (lanes as blocks) | planned 16,000, size bar 48,000 logic cells | 49,105 | r08 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 617.5 x 149.9 um, 11.7 um channels | r10 |
| SLVT share | at most 28% of instances | lane 0.69%, top 0.1% after placement | own target check r09, place report r10 |
| hold buffers | under 10% of cell area | lane 3.62%, top 6.05% | own target check r09, tree report r10 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 247 to 248 | own target check r09, stitch r10 |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.6% and 98.5% | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 27 and 17; top 26 and 18 | `signoff --only mutants` in CI |
| top routing, IR drop, DRC, LVS, flat timing | sign-off | not run | open |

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
| `top-synth` `top-floorplan` `top-place` `top-cts` `top-route` `top-final` | top databases and GDS with the lane merged |
| `flat-timing` | both netlists with their parasitics in `sta`, four modes at SS and FF |
| `handoff` | GDS, netlists, SPEF, LEF, Liberty, constraints, chain definitions and test protocol of both levels |
| `signoff` | every level from a clean checkout to GDS, the own checks below with their bad inputs, the hand-off and `signoff run` at both levels |

Own checks of what sign-off does not measure, each with a `-fault` twin that must fail on a planted
defect: `lane-check` (floorplan), `lane-targets` and `top-targets` (SLVT share, hold-buffer area, clock
arrivals, chain balance, lockups, pin edges, channels, layers), `lane-scan-flush` and `top-scan-flush`
(shift through every chain in Icarus; in CI on the placed lane, in `make signoff` on each level's final
netlist), `reset-check` and `flat-timing`. On the lane, the target checks and the scan flush on the final
netlist pass with their bad inputs failing (r09). `flat-timing` and the top's checks on its final
database have not run, since the top is not routed.

The top's detailed routing runs at 12 threads and takes about 20 GB; every other stage runs at 4.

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

- Top routing: with the length table at the north end of the spine's middle column the global router
  left 2,711 of overflow, most of it around the table (r10). With the table at mid-height, where the
  staging macros already close M2 and M4 to east-west wires, 672 remain, most over the inner lanes'
  bands, where the router counts about half the M6 tracks that the grid has. Detailed routing is started
  with that overflow; the build had not reached it when these figures were taken.
- Nothing after routing has run at the top: GDS, flat timing, hand-off views, the top's target checks
  and scan flush on the final netlist, and the top's sign-off (with it the netlist simulations of scan,
  BIST and the TAP at the top). `make signoff` runs them all; it has not run whole yet.
- Top timing on the global routes before their repair: -153.0 ps setup and -105.9 ps hold at SS (`func`).
  After the tree, hold misses by 11.2 ps at FF from the ungated register tree into the compactor's gated
  window words, whose branch comes 120 ps later.
- The TDO flop is not on a chain (doc/test_protocol.rst).
- Top mutants: 26 of 30. The four survivors (a capture after a write in a line-buffer SRAM wrapper, the
  length offer's release wait, the spine's lane-BIST timeout, an inverted lane BIST done) change
  nothing at the ports.
- The top's cell count is above the plan's 16,000, see run r02. The locked limits plan 46,000 cells
  for the lane and 32,000 for the top, twice the specification's estimates.
