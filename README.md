Bangka-CBR coherence bridge slice
=================================

`cbr_slice` is the coherence bridge slice of a chassis bridge ASIC. It lets
caches on board B hold lines homed on board A: toward A's home it is one
caching agent for all of B, and toward B's agents it is the home of A's lines.
It answers A's snoops from a bridged directory of the lines that B holds, fans
each snoop out to the B agents that hold the line and merges their answers,
and forwards B's requests and writebacks to A. The block is one flat ASAP7
level clocked at 1.25 GHz, with 32 directory SRAMs (fakeram_256x64) and 8
line-buffer register files (fakeregfile_128x64).

![placed layout](doc/layout.png)

The picture is the placed layout of commit 03e0dd0, drawn by flow/picture.tcl
and scaled by `make doc/layout.png`.

The design is **not signed off**. The whole sign-off of commit f369d06
(record r12) passes 26 checks, fails the static IR drop (3.67% against 3%),
and leaves the throughput goal open. The RTL is frozen at d2f3e31. A grid
with M5 straps over the macros met the IR drop in a whole sign-off (record
r13, 2.49%), but it puts supply wires on M5, which the layer target forbids,
and it was reverted; the layout built from this commit is that of r12. Figures
below come from the commits named in the last column; runs/ has the records
and runs/signoff.csv the recorded sign-off figures.

| target (specification) | measured | state | run, commit |
|---|---|---|---|
| core clock 1.25 GHz (0.8 ns) at SS 0.63 V 100 C, 24 ps setup uncertainty, 5% OCV | worst setup slack +49.6 ps (sign-off, func, SS) | met | r12, f369d06 |
| register clock 100 MHz, asynchronous; crossings | setup and hold met, crossings check passes | met | r12, f369d06 |
| hold at FF, 8 ps uncertainty | +1.4 ps (sign-off) | met, no margin | r12, f369d06 |
| skew 60 ps, insertion 380 ps at SS | 30.4 ps, 337.7 ps (`make measure`, routed) | met | r12, f369d06 |
| hold buffers under 7% of cell area | 3.50% | met | r12, f369d06 |
| outline 1.3:1 at 62% starting utilization | core 220.32 x 287.28 um (1.30:1), die 224.64 x 291.60 um (65,505 um2), 61.2% at the floorplan, 67.0% final | met | r12, f369d06 |
| PLL notch 30 x 25 um: no cells or signal wires | no cell or signal wire inside (own check) | met | r12, f369d06 |
| signals M1 to M7, power M8 and M9 | router and sign-off drc clean, layer rule met | met | r12, f369d06 |
| static IR within 3% per rail | 3.67% VDD, 3.64% VSS at the line-buffer register files | missed, listed | r12, f369d06 |
| SLVT at most 28% of cells | 18.4% | met | r12, f369d06 |
| snoop with no copy on B answered within 8 cycles | 7 cycles (`snoop_miss_latency`) | met | r12, f369d06 |
| one bridged snoop every 4 cycles | 16.06 cycles at 16 entries (257 / N; 65 entries would be needed) | missed, listed | r12, f369d06 |
| about 80,000 cells | 103,344 synthesized cells at 16 tracker entries | missed, listed | r12, f369d06 |
| mutants (sign-off bars 26 of 30 and 14 of 20) | 29 of 30, 18 of 20 in control | met | r12, f369d06 |
| RTL coverage 90% of lines and branches | 99.4% and 98.5% | met | r12, f369d06 |
| equivalence, scan shift, four-state reset (own checks in CI) | synthesized and routed netlists equal to the RTL, all 16 chains shift, no unknown control output | met | clean-clone CI run, f369d06 |

`TRACKER_ENTRIES` is 16, the setting nearest 80,000 cells, which misses the
throughput goal (runs/, record r04). Every open item stands in
signoff/pending with its figure. The locked planned size of 160,000 cells is
twice the specification's 80,000 and is listed there as well. The design is
flat, so flat timing across a hierarchy does not apply.

Known weaknesses that no run shows yet: at 64 entries one seed in about
forty of the random run stopped with a snoop and a request open at A and a
read held at B (not seen in 60 seeds at 16 entries); the snoop that meets a request
waiting for A is ordered after it only because A completes the request after
the snoop's reply, not by an interlock in the slice; a single-bit error is
not written back when its operation writes another way of the set, so a
second flip before the next read of that set is uncorrectable; three mutants
survive, each argued to change only the victim policy or nothing (record
r08); hold at the fast corner has 1.4 ps to spare.

Documents
---------

| document | content |
|---|---|
| doc/spec.rst | the specification: units, pipeline, directory, ordering, resets, clocks, floorplan, power grid and budgets, with their derivations |
| doc/interface.rst | ports, flits, opcodes, registers and resets, and the outcome wherever two exchanges meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/integration.rst | what chip integration needs |
| model/README.rst | the two protocol models and what they found |
| tb/README.rst | the testbench and its runs |
| runs/ | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools, their versions, and which one runs each step |

Building
--------

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Verilator, OpenROAD
with its ASAP7 platform (`$FLOW_HOME`), KLayout, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names. `build/` is the
build folder; it may be a link to a larger disk.

| command | what it does |
|---|---|
| `make sim` | builds the testbench and runs every run of tb/runs.txt |
| `make model` | runs the two protocol models (outside CI, needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place` | the flow up to detailed placement; each stage keeps its database and is redone only when the content of its inputs changes |
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks, the flow through routing and the GDS, the sign-off's early checks on the placed DEF, the floorplan and scan check, the route check (router violations, unrouted nets, unlisted negative slack), equivalence of the synthesized and routed netlists to the RTL, scan shift through every chain and a four-state reset run |
| `make cts route final eco`, `make measure clock-report` | the clock tree, routing, GDS and ECO stages (the ECO stage has not been needed yet) and the own measurements of skew, insertion, the SRAM clock report, hold-buffer area, SLVT share, notch keep-out, layer and GDS rules |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, a Liberty timing model at SS and at FF (each written in a session of its own, without the board driver), netlist, SPEF and the constraints |
| `make signoff` | rebuilds to the GDS, runs the own measurements and gate-level checks, writes the hand-off views, then the whole sign-off (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`.

Open items stand in signoff/pending, each with its figure and reason.
