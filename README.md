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

![routed layout](doc/layout.png)

The picture is the routed layout of commit 086bee9 (RTL of 084436e, record
r20), drawn by flow/picture.tcl and scaled by `make doc/layout.png`.

The design is **not signed off**. The whole sign-off of commit 086bee9
(record r21, recorded) passes 27 checks and leaves one item open, the
throughput goal (8.03 cycles per bridged snoop against 4.0 at 32 tracker
entries), so its verdict is SIGNOFF OPEN. The release bars of release 1.0
(doc/release.rst, record r22, commit 7cbc534) allow no open item and give
SIGNOFF FAIL on that goal alone, with 28 checks passed. The RTL is frozen at
084436e with the outline that the table gives. Figures below come from the
commits named in the last column; runs/ has the records and runs/signoff.csv
the recorded sign-off figures.

| target (specification) | measured | state | run, commit |
|---|---|---|---|
| core clock 1.25 GHz (0.8 ns) at SS 0.63 V 100 C, 24 ps setup uncertainty, 5% OCV | worst setup slack +30.3 ps (sign-off, SS) | met | r21, 086bee9 |
| register clock 100 MHz, asynchronous; crossings | setup and hold met, crossings check passes | met | r21, 086bee9 |
| hold at FF, 8 ps uncertainty | +4.1 ps (sign-off, func and shift) | met | r21, 086bee9 |
| slew, capacitance, fanout | sign-off `electrical` passes | met | r21, 086bee9 |
| skew 60 ps, insertion 380 ps at SS | 53.6 ps, 369.5 ps (`make measure`, routed) | met | r20, 086bee9 |
| hold buffers under 7% of cell area | 4.09% | met | r21, 086bee9 |
| outline 1.3:1 at 62% starting utilization | core 222.48 x 289.44 um (1.30:1), die 226.80 x 293.76 um (66,625 um2), 60.9% at the floorplan, 68.3% final | met | r21, 086bee9 |
| PLL notch 30 x 25 um: no cells or signal wires | no cell or signal wire inside (own check) | met | r21, 086bee9 |
| signals M1 to M7, power M8 and M9 | router, sign-off drc and lvs clean, layer rule met | met | r21, 086bee9 |
| static IR within 3% per rail | 2.65% VDD, 2.68% VSS (sign-off `ir`) | met | r21, 086bee9 |
| SLVT at most 28% of cells | 27.36% | met | r21, 086bee9 |
| snoop with no copy on B answered within 8 cycles | 7 cycles (`snoop_miss_latency`) | met | r21, 086bee9 |
| one bridged snoop every 4 cycles | 8.03 cycles at 32 entries (257 / N; 3.95 measured at 65 entries) | missed, listed | r21, 086bee9 |
| about 80,000 cells | 103,947 synthesized cells at 32 tracker entries (planned size now 105,000, records r17 and r19) | missed, listed | r21, 086bee9 |
| mutants (sign-off bars 85% and 70%) | 29 of 30, 18 of 20 in control (survivors 27, 101, 110, see doc/release.rst) | met | r22, 7cbc534 |
| RTL coverage 90% of lines and branches | 99.7% and 98.9% | met | r21, 086bee9 |
| scan shift, four-state reset (own checks in CI) | all 16 chains shift, no unknown control output | met | r21 layout, 086bee9 |
| equivalence of the synthesized and routed netlists (own check in CI) | both proofs EQUIVALENT, in 40 s and 5 s | met | r21 layout, 0639c16 |

`TRACKER_ENTRIES` is 32. An entry costs about 1,250 cells, because it keeps
about 190 flip-flops, the kit's flip-flops have no enable, and its address
match, wait indices and next-state logic are needed in every entry. Three
attempts to shrink it (records r17 and r19) left 64 entries at about 143,000
cells, above the 105,000 synthesized cells that one sign-off run fits, so 32
is the largest setting that fits. The bench measured the throughput goal
met at 65 entries (3.95 cycles). Every open item stands in signoff/pending
with its figure, and the locked planned size of 160,000 cells, twice the
requirements' 80,000, is listed there as well. The design is flat, so flat
timing across a hierarchy does not apply.

Known weaknesses that no failing run shows: the snoop that meets a request
waiting for A is ordered after it only because A completes the request after
the snoop's reply, not by an interlock in the slice; a single-bit error is
not written back when its operation writes another way of the set, so a
second flip before the next read of that set is uncorrectable; the error
injection of the register port flips data bit 0 only, so the correction of
the other 63 bit positions is exercised by no run; a timer expiry in the
cycle of the last answer is masked, but the cases where a predecessor still
holds the entry or directory updates are due at that moment have no directed
test (design review T2); the lane R relink in the cycle an eviction is
released and a new victim whose writeback leaves in the same cycle were
found by random seeds and fixed, but no directed run holds them; the RSP
receive queues are never filled to their depth by the bench; the bench takes
about 89 s under the sign-off against the 40 s it asks for; mutants 27
and 101 survive the sign-off although the entries phase catches them on
copies mutated by hand. Mutant 110 of
the sign-off's draw cannot change an output (the answer row select is one-hot)
and the sign-off proves it equivalent.

Documents
---------

| document | content |
|---|---|
| doc/spec.rst | the specification: units, pipeline, directory, ordering, resets, clocks, floorplan, power grid and budgets, with their derivations |
| doc/interface.rst | ports, flits, opcodes, registers and resets, and the outcome wherever two exchanges meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/integration.rst | what chip integration needs |
| doc/release.rst | release 1.0: its sign-off, hand-off views and open items |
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
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks, the flow through routing and the GDS, the sign-off's early checks on the placed DEF, the floorplan and scan check, the route check (router violations of the route and ECO stages, unrouted nets, unlisted negative slack), both equivalence proofs, scan shift through every chain and a four-state reset run |
| `make cts route eco final`, `make measure clock-report` | the clock tree, routing, ECO and final stages (the ECO stage repairs the routed database before the GDS, record r20) and the own measurements of skew, insertion, the SRAM clock report with the slack of every macro path, hold-buffer area, SLVT share, notch keep-out, layer and GDS rules |
| `make views`, `make views-faults` | the hand-off views in build/views, each read back against the layout: the routed database, GDS, abstract LEF with the PLL notch open below M8, a Liberty timing model at SS and at FF (each written in a session of its own, without the board driver), netlist, SPEF and each mode's resolved constraints; `views-faults` shows every read-back check failing on a faulty view |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the routed netlist equal to the synthesized one |
| `make signoff` | rebuilds to the GDS, runs the own measurements and gate-level checks, writes the hand-off views, then the whole sign-off (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`.

Open items stand in signoff/pending, each with its figure and reason.
