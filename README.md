# Horntail-SF

Horntail-SF is the inclusive snoop filter of a wearable SoC's coherent
interconnect. It tracks every 64-byte line held by the chip's eight coherent
agents in 32,768 entries of 16 ways, so that the interconnect snoops only the
agents that may hold a line. Four address-interleaved slices, one partition
hardened once and placed four times, sit around a spine that holds the port
logic, a crossbar to the eight set banks, an AHB-Lite register block, the
MBIST controller and a wake predictor. The design is implemented in ASAP7 at
1.05 GHz with 34 SRAM macros.

![Top level after placement, run r3](runs/pictures/horntail_r3_placed.png)

## Status

The design is **not signed off**. Both levels are placed at full size with
positive setup slack at the slow corner, and the bench passes at both levels.
Clock trees, routing, GDS and the whole sign-off run are open, and every
check that has not passed stands in `signoff/pending` with its reason.

The figures below come from commit `420d3d7` (runs r3 and syn1, bench from
`signoff run --only lock,design,bench`). Targets are the specification's.

| Target                                   | Limit           | Measured                         | Run          |
|------------------------------------------|-----------------|----------------------------------|--------------|
| Uncontended lookup latency, groups awake | at most 9       | 9 cycles                         | bench        |
| Uncontended lookup latency with a wake   | at most 13      | 13 cycles                        | bench        |
| Bank accesses per cycle in the virus     | at least 8.0    | 8.00                             | bench        |
| Slice cells, synthesized                 | estimate 66,000 | 41,027                           | syn1         |
| Top cells, synthesized                   | estimate 35,000 | 40,480                           | syn1         |
| Worst setup slack at SS, placed, slice   | 0 at sign-off   | +47.3 ps (ideal clocks)          | r3           |
| Worst setup slack at SS, placed, top     | 0 at sign-off   | +27.8 ps (ideal clocks)          | r3           |
| SLVT share of placed cells               | at most 28%     | 3.3% slice, 4.8% top             | r3           |
| Static IR drop, partition's own share    | 0.5%            | not measured on a routed layout  | open         |
| Static IR drop, top                      | 1.9%            | not measured on a routed layout  | open         |
| Clock cells, both levels added           | 1.6%            | not measured                     | open         |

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
| `flow/`        | Floorplan, grid, pins, scan and placement scripts by level  |
| `scripts/`     | Floorplan targets, grid drop and the layout netlist writer  |
| `signoff/`     | Sign-off configurations, the specification's limits, pending items |
| `doc/`         | Specification, interface, review table, integration notes   |
| `runs/`        | Table of runs and a record of each                          |
| `tools/`       | Tool commands, synthesis script and versions                |
