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

It runs the sign-off command's lock, design and bench checks at both levels
and the early sign-off on the synthesized netlists. Other targets:
`make synth`, `make place` (both levels to placement), `make sim` (the bench
in the simulator), `make equiv`, `make model` (the protocol models, outside
CI; needs Debian's `rumur`), `make check-floorplan`.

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
| `scripts/`     | The project's own checks (floorplan targets, grid drop)     |
| `signoff/`     | Sign-off configurations, the specification's limits, pending items |
| `doc/`         | Specification, interface, review table, integration notes   |
| `runs/`        | Table of runs and a record of each                          |
| `tools/`       | Tool commands, synthesis script and versions                |
