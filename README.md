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

The picture is the routed layout of release 1.4 (commit d5662d3), drawn by
flow/picture.tcl and scaled by `make doc/layout.png`.

The design is **not signed off**: the whole sign-off of release 1.4's
layout gives SIGNOFF OPEN, with every check passed except the throughput
goal, which is missed as in every release: 8.03 cycles per bridged snoop
against 4.0 at 32 tracker entries (record r33, recorded, commit d5662d3).
Release 1.4 (doc/release.rst) is a new layout of the source at the frozen
outline: release 1.3's RTL with the snoops of one line kept in order. A
snoop waits for every entry of its line that blocks it, so the replies of a
line leave port A in the order of their snoops, and a request holds A's
completion until every snoop of its line that arrived before it, including
one still in the SNP receive queue, has replied. Its own checks pass: route
check, layout, notch and GDS rules, both equivalence proofs, scan shift,
the four-state run and every view's read-back. The phase `passed_request`
(commit c9285a0) came after the sign-off run; the sign-off's bench,
coverage and mutant checks pass on that commit as well (record r33).
Releases 1.0 (record r21), 1.1 (record r27) and 1.3 (record r32) gave
SIGNOFF OPEN on the same goal alone, and release 1.2 (records r28 and r29)
was not signed off as a whole. Release 1.1's ECO scripts stay in eco/ and
flow/eco_functional.tcl, outside the build and CI, and run at commit
88cf242.
Figures below come from the records and commits named in the last column;
runs/ has the records and runs/signoff.csv the recorded figures of the
whole sign-off of record r33.

| target (specification) | measured | state | run, release |
|---|---|---|---|
| core clock 1.25 GHz (0.8 ns) at SS 0.63 V 100 C, 24 ps setup uncertainty, 5% OCV | worst setup slack +4.3 ps (sign-off, SS, an input of port B) | met | r33, 1.4 |
| register clock 100 MHz, asynchronous; crossings | setup and hold met, crossings check passes | met | r33, 1.4 |
| hold at FF, 8 ps uncertainty | +9.4 ps (sign-off, func and shift) | met | r33, 1.4 |
| slew, capacitance, fanout | sign-off `electrical` passes | met | r33, 1.4 |
| clock slew at most 60 ps, port skew at most 40 ps (sign-off `clocks`) | 23.6 ps at TT; port skew 14.6 ps at SS | met | r33, 1.4 |
| skew 60 ps, insertion 380 ps at SS | 40.3 ps and 344.0 ps (`make measure`, routed); sign-off clock skew 45.5 ps | met | r33, 1.4 |
| hold buffers under 7% of cell area | 4.61% | met | r33, 1.4 |
| outline 1.3:1 at 62% starting utilization, frozen | die 226.80 x 293.76 um (66,625 um2), the outline frozen with release 1.0; 73% final; the die-area goal passes | met | r33, 1.4 |
| PLL notch 30 x 25 um: no cells or signal wires | no cell or signal wire inside or within 0.1 um of it (own check); the route stage blocks it 0.1 um wider | met | r33, 1.4 |
| signals M1 to M7, power M8 and M9 | router clean, sign-off drc, lvs and routing pass | met | r33, 1.4 |
| static IR within 3% per rail | 1.94% VDD, 2.21% VSS (sign-off `ir`) | met | r33, 1.4 |
| SLVT at most 28% of cells | 26.63% of 155,714 cells, after the ECO stage's threshold recovery | met | r33, 1.4 |
| snoop with no copy on B answered within 8 cycles | 7 cycles (`snoop_miss_latency`) | met | r33, 1.4 |
| one bridged snoop every 4 cycles | 8.03 cycles at 32 entries (257 / N; 65 entries needed) | missed, listed | r33, 1.4 |
| about 80,000 cells | 118,114 synthesized cells at 32 tracker entries (sign-off count 118,074; planned size 105,000, records r17 and r19) | missed, listed | r33, 1.4 |
| mutants (sign-off bars 85% and 70%) | 28 of 30, 16 of 20 in control on d5662d3; 29 of 30 on c9285a0, whose phase `passed_request` catches survivor 14; survivors 26, 92, 102, 107 and 109 are equivalent by reasoning (see doc/release.rst) | met | r33, 1.4 |
| RTL coverage 90% of lines and branches | 99.75% and 99.14% | met | r33, 1.4 |
| orders and liveness of the interface (same-line table, timeouts, registers) | seventeen phases: ten fail on release 1.1, three on release 1.2 and three on release 1.3, and one catches a mutant of release 1.4; all pass on release 1.4 | met | r33, 1.4 |
| every corrected directory word written back, each error counted once | tests of the errors run, which release 1.0 fails (record r23) | met | r33, 1.4 |
| error injection at any of the 64 bit positions | every position injected as a single and a double error (record r23) | met | r33, 1.4 |
| scan shift, four-state reset (own checks) | all 16 chains shift, no unknown control output, on the routed netlist | met | r33, 1.4 |
| equivalence (own check in CI; sign-off `equiv` and `rtl`) | synthesis EQUIVALENT to the RTL, routed netlist EQUIVALENT to the synthesis with clock gates read as enables (tools/README.rst); sign-off `equiv` and `rtl` pass | met | r33, 1.4 |
| hand-off views and macro clock report (own read-back) | every view of `make views` agrees with the layout; `make clock-report` at SS and FF (figures in doc/integration.rst) | met | r33, 1.4 |

`TRACKER_ENTRIES` is 32. An entry costs about 1,430 cells, because it keeps
about 230 flip-flops, the kit's flip-flops have no enable, and its address
match, wait vector and next-state logic are needed in every entry. Three
attempts to shrink it (records r17 and r19) left 64 entries at about 143,000
cells, well above the size that one sign-off run fits, so 32 is the largest
setting that fits. An entry lives 257 cycles for a single-agent snoop, so the
goal needs 65 entries. Every open item stands in signoff/pending with its
figure, and the locked planned size of 160,000 cells, twice the
requirements' 80,000, is listed there as well. The design is flat, so flat
timing across a hierarchy does not apply.

Known weaknesses that no failing run shows: write-backs of two directory
banks in the same cycle count once in `CE_COUNT` (design review E1); a way
that stays faulty while another way of its set waits is written back once
only, which no run can show, since the bench cannot make a bit stick; a
snoop from A that arrives on the pins after A's completion of a request
that it should precede (A's SNP and RSP VCs are not ordered) meets the
request as completed, so the interface's partner rule that A sends no snoop
between its completion and the CompAck is what keeps the order; a
completion also waits for snoops of other lines that are in the SNP receive
queue when it arrives, which delays the grant by their drain time; a settling RdOwn or Upgrade removes the agents that it invalidated from the
directory only with its grant's update, so a snoop of the line that it
releases is sent to those agents again and is answered I by them (legal,
but extra traffic); the phase `snoop_pair` steers tracker entries by relying
on the lowest free entry being taken first, which the interface does not
state, and fails on its entry check if that changes; the bench's fan-out
precision checks keep one snoop of a line at a time and are off in the
phases with several snoops of a line open, and the check that no I reply
leaves while an agent holds the line is on only in those phases, since
timeouts let a late agent keep a line; a request does not leave its wait while any snoop
reply is queued for port A, whatever its line, which delays it by the
queue's drain time; the phase `writeback_lookup` cannot tell from the pins
that it hit the same-cycle case on the fixed RTL (on release 1.2 it hangs at
three of its eleven offsets); quarantined snoops of an
agent that never answers still hold their entries, which count against no
limit, until `AGENT_MASK` removes the agent; the directory updates that a
timed-out SnpShared issues after its reply have no phase that sweeps a late
answer across their end; the lane R relink in the cycle an eviction is
released and a new victim whose writeback leaves in the same cycle were
found by random seeds and fixed, but no directed run holds them; the RSP
receive queues are never filled to their depth by the bench; the protocol
models (`make model`) were not updated for releases 1.2 to 1.4 and were not run;
the bench takes 90 s under the sign-off (record r33) against the 40 s it asks for; the RTL bench starts only four runs from a random power-up state.

Documents
---------

| document | content |
|---|---|
| doc/spec.rst | the specification: units, pipeline, directory, ordering, resets, clocks, floorplan, power grid and budgets, with their derivations |
| doc/interface.rst | ports, flits, opcodes, registers and resets, and the outcome wherever two exchanges meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/integration.rst | what chip integration needs |
| doc/release.rst | releases 1.0 to 1.4: their sign-off, hand-off views, equivalence and open items |
| model/README.rst | the two protocol models and what they found |
| tb/README.rst | the testbench and its runs |
| runs/ | the table of runs and a record of each run that decided something |
| eco/ | release 1.1's RTL and test patch, the logic and make fragment of its functional ECO (outside the build, runs at 88cf242) |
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
| `make cts route eco final`, `make measure clock-report` | the clock tree, routing, ECO and final stages (the ECO stage returns SLVT cells with ample slack to LVT and repairs the routed database before the GDS, records r20 and r28) and the own measurements of skew, insertion, the SRAM clock report with the slack of every macro path, hold-buffer area, SLVT share, notch keep-out, layer and GDS rules |
| `make views`, `make views-faults` | the hand-off views in build/views, each read back against the layout: the routed database, GDS, abstract LEF with the PLL notch open below M8, a Liberty timing model at SS and at FF (each written in a session of its own, without the board driver), netlist, SPEF and each mode's resolved constraints; `views-faults` shows every read-back check failing on a faulty view |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the routed netlist equal to the synthesized one |
| `make signoff` | rebuilds the layout to the GDS, runs the route check, the own measurements, the macro clock report at SS and FF, the equivalence proofs and gate-level checks, writes and reads back the hand-off views, then runs the whole sign-off (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`.

Open items stand in signoff/pending, each with its figure and reason.
