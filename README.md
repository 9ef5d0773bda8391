# Horntail-SF

Horntail-SF is the inclusive snoop filter of a wearable SoC's coherent
interconnect. It tracks every 64-byte line held by the chip's eight coherent
agents in 32,768 entries of 16 ways, so that the interconnect snoops only the
agents that may hold a line. Four address-interleaved slices, one partition
hardened once and placed four times, sit around a spine that holds the port
logic, a crossbar to the eight set banks, an AHB-Lite register block, the
MBIST controller and a wake predictor. The design is implemented in ASAP7 at
1.05 GHz with 34 SRAM macros.

![Top level routed, run r6](runs/pictures/horntail_r6_6_final.png)

## Status

Both levels are routed to GDS and pass the whole sign-off: `signoff run`
ends in **SIGNOFF PASS** on the slice and on the top, in the modes `func`,
`scan_shift` and `mbist` at SS, TT and FF, with the power virus as the drop
workload and the bumps as sources (run r6, `runs/signoff_r6.rst`).
`signoff/pending` is empty. The RTL is frozen (see below).

The figures below come from commit `8a3f68b` and run r6. Targets are the
specification's. The sign-off figures are also in `runs/signoff.csv`.

| Target                                   | Limit           | Measured                         | Run            |
|------------------------------------------|-----------------|----------------------------------|----------------|
| Uncontended lookup latency, groups awake | at most 9       | 9 cycles                         | bench          |
| Uncontended lookup latency with a wake   | at most 13      | 13 cycles                        | bench          |
| Bank accesses per cycle in the virus     | at least 8.0    | 8.00                             | bench          |
| Slice cells, first synthesis             | estimate 66,000 | 41,019                           | r6             |
| Top cells, first synthesis               | estimate 35,000 | 41,196                           | r6             |
| Placed setup slack at SS, slice and top  | at least -48 ps | +45.6 ps, +46.7 ps               | r6, placed     |
| Setup slack, every mode and corner       | at least 0      | slice +36.2 ps, top +22.0 ps     | r6, sign-off   |
| Hold slack, every mode and corner        | at least 0      | slice +13.9 ps, top +9.2 ps      | r6, sign-off   |
| Virus drop, partition's own              | at most 0.5%    | 0.36% (VSS)                      | r6, sign-off   |
| Virus drop, top                          | at most 1.9%    | 1.74% (VDD), 1.62% (VSS)         | r6, sign-off   |
| Partition drop, both levels, 1.25 x virus | at most 3%     | at most 2.52%                    | r6, own check  |
| Clock-cell drop, both levels, 1.25 x virus | at most 2%    | 2.52% (open)                     | r6, own check  |
| SLVT share of all placed cells           | at most 28%     | 3.5%                             | r6, own check  |
| Lines and branches covered               | at least 90%    | slice 100%, 100%; top 99.0%, 98.6% | r6, sign-off |
| Mutants caught                           | 85% and 70%     | slice 100%, 100%; top 93%, 95%   | r6, sign-off   |
| Virus power at TT                        | \-              | slice 67.1 mW, top 295.3 mW      | r6, sign-off   |

Open items, none of which the sign-off command judges:

- The clock cells inside each slice see the top's drop at the slice plus the
  slice's own, 2.52% at 1.25 times the virus against 2% (review finding
  R15). The slice's worst clock cell is its clock root buffer at its own hot
  spot, and the top's drop is taken at the middle of the slice's pins.
- Three of the top's drawn mutants survive the bench (victim choice among
  ways with equal sharers, the MBIST drain time, the group of deferred entry
  6). The specification leaves the first two free at the ports, and the
  third needs a state that the bench has not been seen to reach; the reasons
  are in `doc/design_review.rst`.
- The top's clock tree is the tree builder's, bounded to 30 ps of skew. It
  forms the planned trunk along the west channel into the spine, with a tap
  beside each slice's clock pin, but no trunk was placed by hand.
- The partition outline is kept at 200 x 151 um (60.2% utilization), where
  62% of the measured cell and macro area would give about 192 x 151 um.

Noted from the sign-off's reports, which pass:

- Its DRC ran the kit's deck on 346 of the top's 1,728 windows, and leaves
  unjudged 760,243 markers in 15 rules that stock blocks break too. Among
  them is the deck's 2 um maximum width of M9, which the top's 4 um bump
  straps exceed.
- The slice's worst slew is 319.4 ps at a macro clock gate's test enable,
  against 320 ps.
- Macro timing and power come from the kit's typical-only macro views.
- CI took 75 minutes in a clean clone with an empty HOME (commit `6b3eece`),
  against an aim of 30. The routed checks take 51 of them, mostly in
  single-threaded timing runs of each mode and corner.

### RTL freeze

The RTL is frozen at commit `8a3f68b`. No file under `rtl/` has changed
since `156cacd`, and none of the runs, reviews or tests since then has called
for a change. A later RTL change needs a reason from a report, a review or a
failing test.

## Use

The test command, which CI runs, is

    make test

It runs these steps in order and stops at the first that fails. The two
levels are checked side by side in steps 1, 3 and 4, and each step prints its
wall time.

1. The sign-off command's lock, design, bench, coverage and mutants checks at
   both levels.
2. The layout flow through detailed routing, GDS and the hand-off views
   (`make handoff`): the slice to GDS with its abstract and a timing view per
   corner, then the top to GDS and its ECO stage, and the top's own views.
3. The early sign-off on each level's placed DEF.
4. The equivalence of each level's routed netlist with its RTL, with scan
   shift held off and the slice boxed at the top (`make equiv-layout`).
5. The floorplan and scan targets (`make check-floorplan`).
6. The sign-off command's macros, grid, routing, parasitics, sdc,
   constrained, exceptions and slack checks on each level's routed layout
   (`make routed`). An unconstrained endpoint, an SDC object that matches
   nothing, an illegal macro, an unconnected supply, an unrouted net, a
   wiring violation or negative slack fails the step unless
   `signoff/pending` lists it.

Other targets: `make synth`, `make place` (both levels to placement),
`make route` (both levels to GDS), `make handoff` (GDS, LEF, Liberty per
corner, netlist, SPEF and SDC of each level in `build/handoff/`), `make sim`
(the bench in the simulator), `make equiv` (the synthesized netlists),
`make checks` and the other project checks in `mk/checks.mk`, `make model`
(the protocol models, outside CI; needs Debian's `rumur`).

The project's own checks, for what the sign-off command does not measure,
are run by hand on the layout of `RUN` and on the last whole sign-off runs:
`make checks` (scan shift through every chain, four-state reset run, SLVT
share, clock trees), `make check-flat-timing`, `make check-ir-hier`,
`make ir-maps`, and `make check-faults`, which sees each of them fail on a
bad input. Only SIGNOFF PASS from the sign-off command signs a level off.

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys,
KLayout, `jq`, and the synthesis, layout, simulation and equivalence tools
named with their versions in [tools/README.rst](tools/README.rst).

## Layout

| Folder         | Contents                                                    |
|----------------|-------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                      |
| `tb/`, `model/`| Self-checking testbench and its reference model             |
| `formal/`      | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `scan_shift`, `mbist`)       |
| `flow/`        | Floorplan, grid, pins, scan, clock tree, ECO and view scripts by level |
| `mk/`          | Make fragments: layout, hand-off, project checks, models    |
| `scripts/`     | Project checks (scan shift, drop, flat timing, clock tree, SLVT), maps, netlist writer |
| `tests/`       | Four-state reset bench and the bad inputs of the project checks |
| `signoff/`     | Sign-off configurations, the specification's limits, pending items |
| `doc/`         | Specification, interface, review table, integration notes   |
| `runs/`        | Table of runs and a record of each                          |
| `tools/`       | Tool commands, synthesis script and versions                |
