# Horntail-SF

Horntail-SF is the inclusive snoop filter of a wearable SoC's coherent
interconnect. It tracks every 64-byte line held by the chip's eight coherent
agents in 32,768 entries of 16 ways, so that the interconnect snoops only the
agents that may hold a line. Four address-interleaved slices, one partition
hardened once and placed four times, sit around a spine that holds the port
logic, a crossbar to the eight set banks, an AHB-Lite register block, the
MBIST controller and a wake predictor. The design is implemented in ASAP7 at
1.05 GHz with 34 SRAM macros.

![Top level routed after the interrupt ECO, release 1.4, run r16](runs/pictures/horntail_irq_r16_6_final.png)

## Status

Release 1.4 mends the AHB-Lite slave's answer to transfers that meet its
own reset, in every configuration the project ships: the release's `rtl/`,
the interrupt release built from it by `eco/irq/rtl.patch`, and the 1150
MHz grade. A transfer now ends OKAY only if it is performed. In the slave's
reset a configuration read or write is performed as before, an access due
an ERROR gets its two-cycle ERROR, a core-domain access gets ERROR, and a
configuration write taken while both resets are asserted waits one cycle
and then gets ERROR unless a reset has ended. `ahb_hreadyout` is low only in
a data phase of this slave, so it stays high through a reset of the whole
bus that cuts off no core-domain data phase (`doc/interface.rst`, section
5.3; `bus_own_reset`, run by `resets`).

Release 1.3 repaired three defects found at the ports. A port launched the
lowest filled result slot first, so at full rate a result in a high slot
could wait without bound. The result merge now launches round-robin, and a
result leaves within 16 edges of reaching its slot (`slots`). A
back-invalidation could reach its channel before the result of an earlier
lookup of its line had left its port. Each bank now keeps the lines of its
last 15 merges, and a message whose line matches waits until those results
must have left (`message_order`, `inclusion`, `hold_order` and
`hold_timing`, and the message model's fault switch `SEND_AFTER_RESULT`).
The AHB-Lite slave dropped a write whose address phase the bus took while
the slave was in reset. It now decodes address phases in reset, performs a
transfer taken at the last edge of the reset, and keeps a configuration
write that ends in the AHB reset until the reset ends (`bus_reset`).

Release 1.1 added an error interrupt (`irq`, with IRQ_ENABLE at 0x028;
`doc/interface.rst`, section 5.4) to the routed top as a functional ECO: its
RTL, bench and constraint changes are patches in `eco/irq/`, and the layout
change is a script on the routed top (`flow/scripts/eco_irq.tcl`). Release
1.2 added the 1150 MHz grade of both levels.

Release 1.4 changes the top's RTL alone, so the top of both grades was laid
out again by the flow rather than patched, and the slices were rebuilt by
it from unchanged inputs, byte for byte. The layouts of release 1.4 are
those of `make` at the commit given in the release table. No earlier ECO or
metal script became unneeded, since the error interrupt ECO and the grade's
stages stay steps of the flow. Release 1.4 is signed off: `make signoff` in a clean checkout (run r16)
ended in SIGNOFF PASS at every level of both grades and of the top after
the interrupt ECO, with every project check passing ("Release 1.4
sign-off" below).

The releases are listed below. The layout inputs are the RTL, patches,
constraints, layout scripts and sign-off configuration that the runs
rebuilt from; the documents commit carries the runs' figures.

| Release | Layout inputs | Documents | Sign-off run | Changes from the previous release |
|---------|---------------|-----------|--------------|-----------------------------------|
| 1.0     | `58c07c8`     | `d1c3a44` | r8, 86 min (top at 8 cores) | First release at the 62% outline, with the designed grid and clock trunk |
| 1.0.1   | `fac3170`     | `8ecc078` | r9, 79 min (defaults: 6 and 8 cores) | Port paths held to flat timing's margins in the top's ECO stage; bump current check fixed and run by `make signoff`; scan shift constraints hold the reset pins without a budget; CI lanes; documents brought up to date |
| 1.1     | `56392a7`     | `e8f69ea` | r9 and r10, 79 and 64 min, two commands (the release half at `fac3170`) | Error interrupt `irq` and IRQ_ENABLE as a functional ECO on the routed top: 330 cells added, no release cell moved, removed or resized; the hand-off's top is the top after the ECO |
| 1.1.1   | `7ec1a44`     | `14c06f7` | r11, 111 min, one command | The release top's clock tree check runs in `make signoff` again; CI runs the layout checks of both tops; seven interrupt faults kept; `runs/signoff.csv` holds the ECO's rows. No layout change |
| 1.2     | `e2e70da`, g8: `1899298` (slice) and `0f80c15` (top) | the commit that adds r12's figures | r12, 149 min, one command: the grade's part (66 min) SIGNOFF PASS on both levels, every check passing; its release part failed on a stale build file (see below) | The 1150 MHz grade of both levels beside the 1.05 GHz grade, which is unchanged; CI and `make signoff` run it |
| 1.3     | `72d7bff`     | the commit that adds r15's figures | r15, 219 min, one command: SIGNOFF PASS on all five levels, every project check passing | Round-robin result launch, back-invalidation held behind earlier results of its line, AHB-Lite slave performs transfers that meet its reset; slice scan enable drive and port buffers, release top's early reset synchronizer clock, grade top's late clock for one port register; four new bench tests chained into existing runs |
| 1.4     | `bb9a0bf`     | the commit that adds r16's figures | r16, 249 min, one command: SIGNOFF PASS on all five levels, every project check passing | AHB-Lite slave in its own reset: a transfer ends OKAY only if performed, ERROR in reset for what it cannot perform, `ahb_hreadyout` low only in its own data phases; both tops laid out again; bench test `bus_own_reset` chained into `resets` (`bus_last_edge_write` added after r16 at `9c4e72f`) |

The figures below are release 1.4's at 1.05 GHz, from run r16, the top's
from its run after the interrupt ECO; the 1150 MHz grade's are in its own
section. Targets are the specification's; the drop limits of the levels are
their shares of the 3% and 2% targets at the virus power. The sign-off
figures of all five runs are also in `runs/signoff.csv`.

| Target                                     | Limit             | Measured                               | Source         |
|--------------------------------------------|-------------------|----------------------------------------|----------------|
| Uncontended lookup latency, groups awake   | at most 9         | 9 cycles                               | r16, bench     |
| Uncontended lookup latency with a wake     | at most 13        | 13 cycles                              | r16, bench     |
| Bank accesses per cycle in the virus       | at least 8.0      | 8.00                                   | r16, bench     |
| Slice die area                             | at most 29,400 um2 | 29,197 um2 (193.104 x 151.2 um)       | r16, sign-off  |
| Top die area                               | at most 161,500 um2 | 160,616 um2 (456.192 x 352.08 um)    | r16, sign-off  |
| Setup slack, every mode and corner         | at least 0        | slice +38.9 ps, top +10.4 ps           | r16, sign-off  |
| Hold slack, every mode and corner          | at least 0        | slice +7.6 ps, top +1.2 ps             | r16, sign-off  |
| Flat timing across both levels             | at least 0        | setup +18.2 ps, hold +1.5 ps           | r16, own check |
| Virus drop, partition's own                | at most 0.5%      | 0.12%                                  | r16, sign-off  |
| Virus drop, top                            | at most 1.9%      | 1.39%                                  | r16, sign-off  |
| Partition drop, both levels, 1.25 x virus  | at most 3%        | 1.88% (1.50% at the virus)             | r16, own check |
| Clock-cell drop, both levels, 1.25 x virus | at most 2%        | 1.88% (1.50% at the virus)             | r16, own check |
| Current through each bump                  | \-                | 1.39 to 41.78 mA, 436.7 mA a rail      | r16, own check |
| SLVT share of all placed cells             | at most 28%       | 6.3%                                   | r16, own check |
| Lines and branches covered                 | at least 90%      | slice 100%, 100%; top 98.8%, 98.7%     | r16, sign-off  |
| Mutants caught                             | 85% and 70%       | slice 100%, 100%; top 97%, 95%         | r16, sign-off  |
| Release cells moved, removed, resized      | none              | none (351 cells added)                 | r16, sign-off  |
| Bump straps within the deck's width        | at most 2 um      | 2 um, no deck marker                   | r9, own check  |
| Virus power at TT                          | \-                | slice 69.5 mW, top 305.7 mW            | r16, sign-off  |
| Cells, first synthesis                     | estimate 66,000 and 35,000 | slice 44,631, top 41,518      | r16, synthesis |

Open items:

- A core-domain write whose data phase the AHB reset meets before the core
  domain has answered ends in ERROR, but its command may already have
  crossed and taken effect (`doc/interface.rst`, section 5.3). Software
  reads such a register back. Where a reset of the whole bus cuts off such
  a data phase, the slave holds `ahb_hreadyout` low in the cycle after F3,
  and the bench's check of `ahb_hreadyout` in reset counts that phase as
  the block's own until the block ends it (`bus_cut_read` checks that it
  ends by F4).
- Two of the top's drawn mutants survive the bench: 5 (victim choice among
  ways with equal sharers) and the group of deferred entry 6 (107 in the
  draws before release 1.3, 108 in release 1.3's, the same change). Each has
  a kept proof that no port-level test can catch it (`make proof-victim`,
  `make proof-deferred`), and the reasons are in `doc/design_review.rst`.
  Neither CI nor `make signoff` runs the proofs; both passed at `44e4d2d`.
- The sign-off's mutant draw follows each expression's text and drew none
  in the new interrupt logic. Seven faults of that logic are kept in
  `tests/faults/irq/` instead, and `make check-irq-faults` sees each of them
  fail the interrupt test (two ERRORS bits swapped, a synchronizer stage
  less or more, the PARITY enable ignored, the synchronizers on the AHB
  reset, IRQ_ENABLE without reset, the reset mask of `irq` left out). It
  runs in CI, not in `make signoff`.
- Flat timing's reports (`check-flat-timing`, r15 and r16, func at FF) say
  "Found 2021 unannotated drivers" after both levels' parasitics are read:
  those drivers' nets are timed without wire parasitics. Which nets they
  are (slice output pins whose nets the two parasitics files split, tie
  cells, or others) was not examined, and the check does not fail on the
  count.
- The ECO leaves the 83 release cells of the 40 replaced cones in place,
  driving nothing, since it removes no release cell.
- CI on the CI machine took 60 minutes (3,595 s, PASS) at commit
  `47df797`, which holds release 1.3's layout inputs; its release top adds the trim's
  three passes to its layout. In a clean clone with an empty HOME here,
  `.ci/run` at `81a220e` (the same layout inputs) took 51 minutes (3,061 s,
  PASS) with the machine otherwise idle: grade layout 999 s, grade routed
  checks 1,214 s, slice routed checks 1,113 s, top routed checks 907 s.
  Before, CI took 43 minutes (2,581 s, PASS) in a clean clone at commit `68f7d12`,
  g8's final scripts, with the machine otherwise idle. Its grade layout took
  974 s, its grade routed checks 1,065 s and its grade equivalence 46 s, and
  it rebuilt g8's final slice and top DEFs byte for byte; the routed top's
  slack check read +4.5 ps and +7.9 ps, as r12. Before, CI took 52 minutes
  (3,093 s, PASS) in a clean clone with an empty HOME
  at commit `5b41bef`, g6's final scripts, with the machine otherwise idle
  but for the grade's view checks in its first four minutes. Its grade
  layout, with the slice's hold repair stage and the trim's three passes,
  took 1,202 s, its grade function checks 161 s, its grade routed checks
  1,234 s and its grade equivalence 57 s, and it rebuilt g6's final slice
  and top DEFs byte for byte. An earlier run at `26eb87f`, before the
  early clock buffer, took 57 minutes (3,397 s, PASS) beside a whole
  sign-off run of the grade's top. Before, CI took 48
  minutes (2,865 s, PASS) at commit `9366b8b`, the first with the 1150 MHz
  grade's lane, on an otherwise idle machine. The grade's layout took 1,065 s, its function
  checks 175 s, its routed checks of both levels 1,168 s and its
  equivalence 50 s, and its routed layouts were the same as g5's. Before
  the grade's lane, CI took 25 minutes (1,506 s, PASS) at commit
  `b33f2a2`, with the machine otherwise idle but for a one-minute map
  drawing. An earlier clean-clone run at `e4983c9` took 27 minutes
  beside trial jobs of the 1150 MHz grade. The layout checks of both tops
  took 36 and 34 s and the interrupt faults 8 s. The slice's routed checks,
  which now start when the slice's layout ends (141 s), took 20 minutes and
  remain the longest lane, most of it the constraint audits, which run two
  modes at a time. The last CI of
  release 1.1 on the CI machine took 31 minutes (1,842 s).

Noted from the sign-off's reports, which pass:

- The sign-off's timer counts a port budget's reference register at its
  late clock arrival with no common-path credit, where the flow's timer,
  which flat timing uses, counts its early arrival with that credit. On
  r8's `lookup_ready[0]` this made 25 ps of the 55 ps between the top's
  own sign-off and flat timing (`runs/ports_r9.rst`).
- Its DRC ran the kit's deck on 332 of the top's 1,656 windows, and leaves
  unjudged 817,676 markers in 14 rules that stock blocks break too.
- The kit deck's rule for the 2 um maximum width of M8 and M9 shrinks twice
  by 1 um, so it flags only shapes wider than 4 um. `make check-wide-metal`
  measures the straps as well (`runs/closure_r7.rst`).
- Macro timing and power come from the kit's typical-only macro views, and
  the sign-off adds the specification's macro power to that of the view, so
  the drop figures are estimates on the high side (`doc/ir_analysis.rst`).
- With `--only ir` and no passing whole run of the slice, the top's drop
  analysis takes each slice at zero power and says nothing of it.
- Neither the kit nor the specification states a current limit for a bump
  or for M9, so the bump currents are reported and not judged.

### Release 1.4 sign-off

Run r16, `make signoff SIGNOFF_RECORD=1` in a clean clone of `2a6a6c4`
(layout inputs of `bb9a0bf`) with an empty HOME at the default cores,
signed release 1.4 off in 249 minutes (14,910 s): SIGNOFF PASS on the
release slice (28 checks) and top (29), on the top after the interrupt ECO
(30; 351 cells added, no release cell moved, removed or resized) and on the
1150 MHz grade's slice (28) and top (29), in `func`,
`scan_shift` and `mbist` at SS, TT and FF, and every project check of the
three parts passing. Its last line was `make signoff: PASS, the 1.05 GHz
release, its interrupt ECO and the 1150 MHz grade signed off`. It ran the
bench tests of inputs 1 to 6 of `bus_own_reset`. `bus_last_edge_write` (input 7) was
added after it at `9c4e72f` and has run only in the simulator, where the
release, interrupt and 1150 MHz lists pass. Its figures are in
`runs/signoff.csv` and `runs/repair_r16.rst`, and both grades' are below.

| Figure (r16)                            | 1.05 GHz                  | After interrupt ECO       | 1150 MHz                  |
|-----------------------------------------|---------------------------|---------------------------|---------------------------|
| Core period                             | 952 ps                    | 952 ps                    | 869 ps                    |
| Slice setup, hold                       | +38.9 ps, +7.6 ps         | (1.05 GHz slice)          | +20.7 ps, +9.8 ps             |
| Top setup, hold                         | +9.9 ps, +1.4 ps          | +10.4 ps, +1.2 ps         | +11.7 ps, +6.1 ps               |
| Flat timing, setup and hold             | +18.2 ps, +1.5 ps         | +18.2 ps, +1.5 ps         | +12.4 ps, +3.0 ps                    |
| Virus power (TT), slice and top         | 69.5 mW, 305.7 mW         | 69.5 mW, 305.7 mW         | 75.5 mW, 332.1 mW                   |
| Virus drop, slice's own and top         | 0.12%, 1.39%              | 0.12%, 1.39%              | 0.09%, 1.51%                    |
| Clock-cell drop, both levels, virus     | 1.50% against 1.6%        | 1.50% against 1.6%        | 1.60% (1.599%) against 1.6%               |
| SLVT share of all placed cells          | 6.3%                      | 6.3%                      | 7.1%                    |
| Top clock skew, core_clk (own check)    | 50.1 ps                   | 50.1 ps                   | 60.8 ps                    |
| Bump current per rail                   | 436.7 mA                  | 436.7 mA                  | 474.4 mA                    |
| Top lines and branches covered          | 98.8%, 98.7%              | 98.8%, 98.7%              | 98.8%, 98.7%                     |
| Top mutants caught                      | 29/30, 19/20              | 29/30, 19/20              | 29/30, 18/20                     |
| Lookup latency, with a wake, throughput | 9, 13 cycles, 8.00        | 9, 13 cycles, 8.00        | 9, 13 cycles, 8.00        |

Two margins are thin, and both pass: hold at FF of the 1.05 GHz top (+1.2
ps after the ECO, and +1.4 ps before it on `lookup_valid[7]` into
`g_port[7]`'s `ready_q`, with flat timing at +1.5 ps), and the 1150 MHz
grade's clock-cell drop (1.599% against 1.6%, as in r15). The earlier runs
of release 1.3, r13 to r15, are in `runs/repair_r13.rst`.

### Release 1.2, the 1150 MHz grade

The figures in this section are those of release 1.2 (trial g8), before
release 1.3 laid the grade out again.

The 1150 MHz grade implements release 1.1's function afresh at both levels
for a core period of 869 ps at SS, in the same outline and with the same
pins (specification, section 14). Its constraints are generated from the
released ones with the core period as the only parameter (`make
check-grade-sdc`), its pins are placed from release 1.1's views (`make
check-grade-pins`), and `make layout-1150` builds it as the variant
`g1150`. After the slice's route a hold repair stage (`make
eco-slice-1150`) writes `g1150_eco`; after the top's ECO stage a stage of
the grade's own trims the port input paths (`make trim-1150`, three
passes), and its result `g1150_trim` is the grade's final top. The trim
clocks one register early and two slices' clock pins late through their
own tap buffers (useful skew, each listed in the specification, section
14). `make signoff-1150` signs off the grade alone, and `make signoff` runs
it after release 1.1 and its ECO. Its starting point, plan, review and
trials g1 to g8 are in `runs/grade_1150.rst`.

The grade is signed off. Run r12, `make signoff SIGNOFF_RECORD=1` at
`0f80c15` (trial g8), ended its grade part with SIGNOFF PASS on the slice
(28 checks) and on the top (29 checks) in `func`, `scan_shift` and `mbist`
at SS, TT and FF, with the virus as the drop workload and the bumps as
sources, and with every project check passing (scan, reset X, SLVT share,
clock trees, floorplan, flat timing across both levels, drop of both levels
added, bump currents). The grade's part took 66 minutes: the slice's run
25 and the top's 39. `signoff/pending` is empty. g8 closed the last two
misses of g6: flat hold, with a hold floor at SS in the trim (g7), and the
port input setup on `scan_in[8]` into `g_slice[2]`, with that slice's clock
tap swapped to a slower buffer, 9.4 ps later at SS (from -3.3 ps to +4.5
ps). `make handoff-1150` writes the grade's views to `build/handoff_1150`,
and `make check-views VIEWS_HANDOFF=build/handoff_1150` passed on g8's
(Liberty at three corners, eight SDC files).

What is open: r12 as a whole ended in FAIL, because its release part failed
DRC and LVS on both levels and its run of the top after the ECO ran out of
memory, all on release GDS files that the stock flow had merged again
through KLayout technology files left with LEF paths for another depth of
the build folder (`runs/grade_1150.rst`, section 3.13). The release's
layouts did not change, a clean checkout is not affected, and release
1.1.1's sign-off stands on r11; but `make signoff` over both grades did not
end with one pass at release 1.2. r15, at release 1.3, is the first that did.

The two grades' figures are given side by side below. The 1.05 GHz figures
come from run r11, the 1150 MHz figures from the grade part of run r12 (trial
g8) and the project's checks in it (`runs/grade_1150.rst`, section 3.13);
the pins from `make check-grade-pins` on g5, whose pins g8 keeps.

| Figure                                  | 1.05 GHz (r11)            | 1150 MHz (r12, g8)                  |
|-----------------------------------------|---------------------------|-------------------------------------|
| Core period                             | 952 ps                    | 869 ps                              |
| Slice, whole sign-off                   | PASS, 28 checks           | PASS, 28 checks                     |
| Slice setup, hold                       | +29.5 ps, +10.8 ps        | +34.5 ps, +8.9 ps                   |
| Top, whole sign-off                     | PASS, 30 checks           | PASS, 29 checks (record N/A when recording) |
| Top setup, hold                         | +14.0 ps, +11.6 ps        | +4.5 ps, +7.9 ps                    |
| Flat timing, setup and hold             | +16.4 ps, +10.8 ps        | +7.1 ps, +5.1 ps                    |
| Virus power (TT), slice and top         | 67.1 mW, 295.5 mW         | 73.6 mW, 324.4 mW                   |
| Virus drop, top                         | 1.34%                     | 1.47%                               |
| Clock-cell drop, both levels, virus     | 1.47% against 1.6%        | 1.57% against 1.6%                  |
| SLVT share, slice, top and all          | 1.9%, 7.5%, 3.1%          | 9.5%, 10.1%, 9.6%                   |
| Top clock skew, core_clk (own check)    | 29.3 ps                   | 47.1 ps (one register early, two slice taps late) |
| Lookup latency, with a wake, throughput | 9, 13 cycles, 8.00        | 9, 13 cycles, 8.00                  |
| Bump current per rail                   | 422.1 mA                  | 463.4 mA                            |
| Pins against release 1.1                | \-                        | 238 and 938 equal                   |

### RTL changes

The RTL of release 1.0.1 was frozen at `8a3f68b` until release 1.3, which
changes `hts_result_merge.sv`, `hts_bank.sv`, `hts_invalidate_queue.sv`,
`hts_pkg.sv`, `horntail_slice.sv` and `hts_register_fabric.sv` for its three
defects. Release 1.4 changes `hts_register_fabric.sv` again for the slave
in its own reset. Each change came with a test that fails before it.
Release 1.1's interrupt is still applied by `eco/irq/rtl.patch` to a copy of
`rtl/`.

## Use

The test command, which CI runs, is

    make test

It runs the steps below in four lanes. They ask for 15 cores, and more for
some minutes while the top's layout and the slice's routed checks run
beside the function checks, and while the 1150 MHz grade's layout runs
beside the release's checks. Each step
prints its output and its wall time when it ends. After a failure no new
step starts, and the command fails once the steps still running have ended.

| Step            | Starts after    | Cores | Content                                                      |
|-----------------|-----------------|-------|--------------------------------------------------------------|
| slice layout    | start           | 8     | The slice through GDS, its abstract and a timing view per corner (`make abstract-slice`) |
| layout          | slice layout    | 8     | The top through GDS with its ECO stage, the error interrupt ECO on the routed top and the hand-off views (`make handoff`), without writing the slice's views again |
| function slice  | start           | 2     | The sign-off command's lock, design, bench, coverage and mutants checks on the slice |
| function top    | start           | 5     | The same checks on the top with the patched RTL and bench (`make bench-horntail_irq`) |
| routed top      | layout, function top | 7 | The sign-off command's macros, grid, routing, parasitics, sdc, constrained, exceptions and slack checks on the top after the ECO (`make routed-horntail_irq`) |
| routed slice    | slice layout    | 6     | The same checks on the slice (`make routed-horntail_slice`) |
| early           | layout, function slice | 2 | The early sign-off on each level's placed DEF, one level after the other |
| equivalence     | early           | 2     | The slice's routed netlist against its RTL and the top's after the ECO against the patched RTL, with scan shift held off and the slice boxed at the top (`make equiv-layout-irq`) |
| layout checks   | equivalence     | 2     | Scan shift, reset X, SLVT share, clock trees and floorplan, once on the release's top and once on the top after the ECO, as in `make signoff` |
| irq faults      | layout checks   | 2     | The seven interrupt faults, each planted in the patched copy, must fail the interrupt test (`make check-irq-faults`) |
| grade layout    | layout          | 8     | The 1150 MHz grade's synthesis and layout of both levels, with the top's ECO stage and port input trim (`make layout-1150`) |
| grade function  | function top    | 2, 5  | The sign-off command's lock, design and bench checks on both levels of the grade, the locked bench at 0.869 ns (`make bench-horntail_slice_1150 bench-horntail_1150`) |
| grade routed    | grade layout, grade function, irq faults | 6, 7 | The routed checks on both levels of the grade, side by side (`make routed-horntail_slice_1150 routed-horntail_1150`) |
| grade equivalence | grade routed  | 2     | The grade's routed slice and final top against its RTL (`make equiv-layout-1150`) |

The top's routed checks read the slice's views from the flow, not the
slice's routed checks, so the two levels are checked side by side. An
unconstrained endpoint, an SDC object that matches nothing, an illegal
macro, an unconnected supply, an unrouted net, a wiring violation or
negative slack fails a routed step unless `signoff/pending` lists it.

The whole sign-off of both levels is

    make signoff

It rebuilds both levels to GDS with the top's ECO stage (`make route`), runs
`signoff run` whole on the slice with the project checks that read only the
layouts beside it, then whole on the top, whose `levels` check reads the
slice's report, and last the checks that read both runs (`make
signoff-release`). It then applies the error interrupt ECO to the routed top
and runs the top's whole sign-off after it (`signoff/horntail_irq.toml`)
and every project check on that top, with a summary of its own in
`build/signoff/summary_irq.txt` (`make signoff-irq`). Every part runs
even when another has failed, with its log in `build/signoff/logs/` (the
ECO's in `build/signoff/logs_irq/`). Last it builds and signs off the
1150 MHz grade in the same way (`make signoff-1150`, logs in
`build/signoff/logs_1150/`, summary in `build/signoff/summary_1150.txt`).
Each summary has one line for each level with its verdict and one for
each project check with its main figure. The command joins the three in
`build/signoff/summary_all.txt` with one verdict line, prints it, and fails
unless every level of the release, of the top after the ECO and of the
grade ends in SIGNOFF PASS and every project check passes. SIGNOFF OPEN is
not signed off. A failed layout stops its part before the runs, which would
otherwise judge an older layout.

The runs compare their main figures with `runs/signoff.csv`. After a change
that moves them, `make signoff SIGNOFF_RECORD=1` runs with `--record`, which
writes the file instead, and the file is committed. The slice's whole run
uses 6 cores and the top's 8 (`SIGNOFF_JOBS_horntail_slice`,
`SIGNOFF_JOBS_horntail`), and the ECO's top run 8 (`SIGNOFF_JOBS_irq`).
One `make signoff` over both grades took 249 minutes (14,910 s) in a clean
clone with an empty HOME at the default cores (r16, release 1.4), layouts
included: the release's layouts 637 s, its slice's whole run 1,509 s and
its top's 3,204 s; the interrupt ECO 108 s and its top's run 3,335 s; the
grade's layouts 1,015 s, its slice's run 1,662 s and its top's 3,095 s;
the project checks about 1 to 2 minutes a part. r15 took 219 minutes
before the `resets` run grew from 4,951 to 15,708 cycles. Earlier, one `make
signoff` took 111 minutes in a clean clone (r11), before it ran the grade,
and the grade's part took 66 minutes in r12. `make signoff-1150-top` runs the grade's top again
with every project check, beside the slice's last run.

The project checks, for what the sign-off command does not measure, are
listed below. `make signoff-checks` runs them alone on the layout of `RUN`
and the last whole runs. `make check-faults` sees each of them but the
floorplan check fail on a bad input, and sees the summary refuse a level
that ends in SIGNOFF OPEN.

| Check                      | Target              | Input                                        |
|----------------------------|---------------------|----------------------------------------------|
| Scan shift, every chain    | `check-scan`        | Netlists of the routed layouts               |
| Four-state reset run       | `check-reset-x`     | RTL and routed netlists                      |
| SLVT share                 | `check-vt`          | Routed DEFs                                  |
| Clock trees                | `check-clock-tree`  | Routed databases                             |
| Floorplan and scan targets | `check-floorplan`   | Placed DEFs                                  |
| Flat timing                | `check-flat-timing` | Both whole runs, each mode at SS, TT and FF  |
| Drop of both levels added  | `check-ir-hier`     | Drop results of both whole runs              |
| Current through each bump  | `check-bump-currents` | The top's drop results and its bump feed points |

Other targets: `make synth`, `make place` (both levels to placement),
`make route` (both levels to GDS), `make eco-irq` (the error interrupt ECO
on the routed top), `make handoff` (GDS, LEF, Liberty per corner, netlist,
SPEF and SDC of the slice and of the top after the ECO in
`build/handoff/`), `make sim` and `make sim-irq`
(the bench in the simulator), `make equiv` (the synthesized netlists),
`make routed` (both levels' routed checks side by side), `make checks`
(the scan, reset, SLVT and clock tree checks), `make ir-maps`,
`make check-wide-metal` (the kit deck's M8 and M9 rules and the strap
width on the top's GDS), `make check-views` (the slice's Liberty against its
layout at each corner, and every hand-off SDC read without the sign-off's
helper), `make proofs` (the victim rule and deferred entry 6, which the
mutants 5 and 107 rest on; `make proof-faults` sees each fail on its bad
input), `make check-mbist-duration`, `make check-irq-faults` (the seven
interrupt faults), `make timing-classes` (worst slack, failing endpoints and
TNS per path class, and every port endpoint, on two whole or `--only slack`
runs), and `make model` (the protocol models, outside CI; needs Debian's
`rumur`). The 1150 MHz grade has `make grade-1150-sdc` and `make
check-grade-sdc` (its constraints from the released ones), `make
grade-1150-pins` and `make check-grade-pins` (its pins from release 1.1's),
`make layout-1150`, `make signoff-1150` and `make handoff-1150`.

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA (`sta`),
Verilator, Yosys, SymbiYosys with Yices for the proofs, KLayout with its
Python module, `jq`, and the synthesis, layout, simulation and equivalence
tools named with their versions in [tools/README.rst](tools/README.rst).

## Layout

| Folder         | Contents                                                    |
|----------------|-------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                      |
| `tb/`, `model/`| Self-checking testbench and its reference model             |
| `formal/`      | Murphi models of the message protocol and the bank pipeline, and the proofs of the victim rule and deferred entry 6 |
| `constraints/` | SDC by level and mode (`func`, `scan_shift`, `mbist`)       |
| `flow/`        | Floorplan, grid, pins, scan, clock tree, ECO and view scripts by level |
| `mk/`          | Make fragments: layout, hand-off, project checks, models    |
| `scripts/`     | Project checks (scan shift, drop, flat timing, clock tree, SLVT, bump currents), maps, netlist writer, the ECO's cone comparison |
| `tests/`       | Four-state reset bench and the bad inputs of the project checks |
| `eco/`         | Patches of the error interrupt ECO to the released RTL, bench and constraints |
| `designs/`     | Design descriptions of each level for the sign-off, the ECO's top among them |
| `signoff/`     | Sign-off configurations, the specification's limits, pending items |
| `doc/`         | Specification, interface, review table, integration notes   |
| `runs/`        | Table of runs and a record of each                          |
| `tools/`       | Tool commands, synthesis script and versions                |
