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
figures from commit `f4fdac1` (run r11; the commit after it changes comments, the planting of one bad
input and documents only), bench figures from the RTL at both.

- Lane: `SIGNOFF PASS fac_lane`, all 27 checks (r09): slack in all four modes at SS and FF, static drop
  0.56% against 0.6% with three supply-strap pairs in each reserved M6 band, DRC, LVS, equivalence,
  crossings, gatesim, coverage and mutants among them. Its abstract and its three timing views, one corner a
  session, are what the top is built on.
- Top: built through detailed routing, GDS and hand-off views (r11), and the top's sign-off has run once
  on it. 21 checks pass, among them DRC, equivalence, gatesim (the bench's runs, `bist` and `tap`
  among them, on the final netlist), macros, grid, power, mutants and levels. Eight fail: slack, clocks,
  electrical, routing, LVS, IR drop, crossings and constrained (`SIGNOFF FAIL urtica_fac`, see the open
  items).
  The top's own checks on its final database pass (targets, scan flush through all 43 chains), each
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
| lane setup and hold, four modes, SS and FF | 0 ps or more | +46.5 ps setup (SS), +3.4 ps hold (FF) | sign-off, r09 |
| lane static IR drop | at most 0.6% (the lane's share of 3%) | 0.56% | sign-off, r09 (estimate, typical-only SRAM views) |
| lane DRC, LVS, routing | no violation | none | sign-off, r09 |
| lane cells | planned 23,000 | 21,418 synthesis, 24,823 final | sign-off and own target check, r09 |
| lane outline and utilization | 1.5:1 at 46% | 97.0 x 145.5 um, 46.06% at the floorplan | r09 |
| top setup, four modes, SS and FF | 0 ps or more | -170.9 ps at SS in `func` and `bist` (1,180 endpoints), -30.3 ps at TT | sign-off, r11 |
| top hold, four modes, SS and FF | 0 ps or more | -25.3 ps at FF (8 endpoints, `u_lane0` inputs), -3.8 ps at SS | sign-off, r11 |
| top routing | no violation | 23 detailed-route violations, all on one net (`lane_bist_done[0]`) over `u_lane1` | sign-off and route report, r11 |
| top static IR drop | at most 1.8% | 4.41% VDD, 3.26% VSS | sign-off, r11 (estimate, typical-only SRAM views) |
| top slew | at most 320 ps | 802 pins over at SS, worst 548 ps | sign-off, r11 |
| top flat timing, lanes' netlists and parasitics | 0 ps or more | -188.6 ps setup at SS, -23.7 ps hold at FF | `make flat-timing`, r11 |
| top cells at synthesis (lanes as blocks) | planned 16,000, size bar 48,000 logic cells | 49,105 | r08 |
| top die and channels | about 620 x 150 um, channels at most 12 um | 617.5 x 149.9 um, 11.7 um channels | r10 |
| SLVT share | at most 28% of instances | lane 0.69%, top 0.82% | own target check, r09 and r11 |
| hold buffers | under 10% of cell area | lane 3.62%, top 6.15% | own target check, r09 and r11 |
| scan chains | lengths within 2% | 21 lane chains of 247 to 248 flops (0.40%), 43 top chains of 247 to 248 (0.40%), all shifted on the final netlists | own target check and scan flush, r09 and r11 |
| line and branch coverage | at least 90% | lane 100% and 100%, top 99.6% and 98.5% | `signoff --only coverage` (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | lane 27 and 17; top 26 and 18 | `signoff --only mutants` in CI |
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
| `top-synth` `top-floorplan` `top-place` `top-cts` `top-route` `top-final` | top databases and GDS with the lane merged |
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

The top's route stage runs at 12 threads and takes about 29 GB and 2 h 22 min (r11); every other stage runs at 4.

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

The top's sign-off fails on the following, each recorded in run r11 with its cause where found.

- Routing, LVS: one net, `lane_bist_done[0]`, crosses `u_lane1` outside the lane's M6 bands, through the
  0.8 um gaps that the lane's abstract leaves open round its own M6 supply straps, and shorts to VDD and
  VSS there (23 violations after 30 iterations of detailed routing). Those gaps must be closed to the top,
  in the abstract or by M6 routing blockages over the lanes outside their bands.
- Setup, -170.9 ps at SS: `m_axis_tready` into the output data registers, whose gated clock branch comes
  74 ps ahead of the registers' mean arrival that the port budget counts from, through a buffer tree with
  wires of 155 ps; 1,180 endpoints miss, most in the compactor. Slew: 802 pins over 320 ps at SS after
  detailed routing.
- Hold, -25.3 ps at FF: the data inputs of `u_lane0`, whose clock buffer drives a long wire (192 ps at
  FF) and brings the lane's clock later than the tree stage planned.
- Clocks: port-register skew up to 113.7 ps against 50 at SS (27 of 1,633 port registers, the
  compactor's window words), and clock slew up to 175.7 ps against 60 at TT (105 pins), after detailed
  routing of clock nets without their non-default rules.
- Constrained: three scan ports (`scan_in[84]`, `scan_in[108]`, `scan_out[107]`) are timed for setup
  with their hold cut.
- Static IR drop: 4.41% on VDD and 3.26% on VSS against 1.8%, worst at the outer lanes, with the supplies
  fed at the top's 24 M9 pin shapes. The top's grid has not been sized for the lanes' current.
- Crossings: scan chain 107 ends in a `cfg_clk` register (`cfg_rdata[6]`) on a port timed in `clk`, and
  the first stage of the TAP's status synchronizer (`u_tap.u_status_sync.meta_q[2]`) feeds a lockup latch
  besides its second stage. Both come from the top's chain stitching.
- A timing ECO on the routed database (repair with the extracted parasitics, detailed routing of the
  changed nets) is the next stage; it has not been written into the flow.
- `make signoff` has not run as one target. In r11 its steps ran one by one on the builds of record.
- The top's route stage takes 2 h 22 min at 12 threads and 29 GB, 2 h of it in detailed routing; the global router's incremental
  mode did not end on the top's overflow, so the route stage runs a second full global route instead.
- The TDO flop is not on a chain (doc/test_protocol.rst).
- Top mutants: 26 of 30. The four survivors (a capture after a write in a line-buffer SRAM wrapper, the
  length offer's release wait, the spine's lane-BIST timeout, an inverted lane BIST done) change
  nothing at the ports.
- The top's cell count is above the plan's 16,000, see run r02. The locked limits plan 46,000 cells
  for the lane and 32,000 for the top, twice the specification's estimates.
