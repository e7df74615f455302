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

The picture is the routed layout of release 1.1, the functional ECO of
record r27 on release 1.0's layout, drawn by flow/picture.tcl and scaled by
`make doc/layout.png`.

The design is **not signed off**. Release 1.0 (commit 7cbc534, doc/release.rst)
is the RTL frozen at 084436e with the flow of 086bee9; its whole sign-off
(record r21) passes 27 checks and leaves one item open, the throughput goal
(8.03 cycles per bridged snoop against 4.0 at 32 tracker entries), so its
verdict is SIGNOFF OPEN. Release 1.1 (doc/release.rst) changes the directory's
error correction after that freeze, as a functional ECO on release 1.0's
routed database: every corrected word is written back, and `ERR_INJECT` can
flip any bit. Its RTL and tests are the patch eco/release_1_1.patch, which
make applies to a copy, so make still rebuilds release 1.0 unchanged and the
ECO from it. The whole sign-off of release 1.1's configuration
(signoff/cbr_slice_eco1.toml, record r27, recorded, commit ebb790d) gives
SIGNOFF OPEN: 27 checks pass, the goal `bench_snoop_interval` is open as in release 1.0, and the sign-off's `equiv` leaves four counter bits undecided that the own proof decides (a `tool:` row). The two runs before it (records r25 and r26) failed `clocks` and then `electrical` on the ECO's own cells; the ECO script now avoids and checks both.
Figures below come from the records and commits named in the last column;
runs/ has the records and runs/signoff.csv the recorded sign-off figures of
both configurations.

| target (specification) | measured | state | run, release |
|---|---|---|---|
| core clock 1.25 GHz (0.8 ns) at SS 0.63 V 100 C, 24 ps setup uncertainty, 5% OCV | worst setup slack +20.8 ps (sign-off, SS); release 1.0 +30.3 ps | met | r27, 1.1 |
| register clock 100 MHz, asynchronous; crossings | setup and hold met, crossings check passes | met | r27, 1.1 |
| hold at FF, 8 ps uncertainty, no less margin than release 1.0's +4.1 ps | +10.9 ps (sign-off, func and shift) | met | r27, 1.1 |
| slew, capacitance, fanout | sign-off `electrical` passes (r26 failed it on one pin, fixed in r27) | met | r27, 1.1 |
| clock slew at most 60 ps (sign-off `clocks`) | 26.3 ps at TT (73.9 ps in r25, before the ECO took near leaves) | met | r27, 1.1 |
| skew 60 ps, insertion 380 ps at SS | 53.2 ps, 371.7 ps (`make measure-eco1`, routed); release 1.0 53.6 ps, 369.5 ps | met | r27, 1.1 |
| hold buffers under 7% of cell area | 5.14% (release 1.0 4.09%) | met | r27, 1.1 |
| outline 1.3:1 at 62% starting utilization | die 226.80 x 293.76 um (66,625 um2, the frozen outline), 68.3% final in release 1.0, 69.9% in release 1.1 | met | r27, 1.1 |
| frozen outline, pins and placement of release 1.0 | sign-off `frozen` passes: 0 cells of release 1.0 moved or resized, 9,526 added, 26,662 nets rerouted | met | r27, 1.1 |
| PLL notch 30 x 25 um: no cells or signal wires | no cell or signal wire inside (own check) | met | r27, 1.1 |
| signals M1 to M7, power M8 and M9 | router, sign-off drc and lvs clean, layer rule met, M8 and M9 unchanged by the ECO | met | r27, 1.1 |
| static IR within 3% per rail | 2.65% VDD, 2.68% VSS (sign-off `ir`) | met | r27, 1.1 |
| SLVT at most 28% of cells | 27.32% of 142,635 cells (release 1.0 27.36%) | met | r27, 1.1 |
| snoop with no copy on B answered within 8 cycles | 7 cycles (`snoop_miss_latency`) | met | r27, 1.1 |
| one bridged snoop every 4 cycles | 8.03 cycles at 32 entries (257 / N; 3.95 measured at 65 entries) | missed, listed | r27, 1.1 |
| about 80,000 cells | 106,275 synthesized cells in release 1.1 and 103,947 in release 1.0, at 32 tracker entries (planned size now 105,000, records r17 and r19) | missed, listed | r27, 1.1 |
| mutants (sign-off bars 85% and 70%) | 29 of 30, 19 of 20 in control (survivors 25 and 101 in the tracker, see doc/release.rst; 105 caught since r26) | met | r27, 1.1 |
| RTL coverage 90% of lines and branches | 99.8% and 99.2% | met | r27, 1.1 |
| every corrected directory word written back, each error counted once | tests of the errors run, which release 1.0 fails (record r23) | met | r23, 1.1 |
| error injection at any of the 64 bit positions | every position injected as a single and a double error (record r23) | met | r23, 1.1 |
| scan shift, four-state reset (own checks) | all 16 chains shift, no unknown control output, on the ECO's netlist | met | r27, 1.1 |
| equivalence (own check in CI) | release 1.1's synthesis EQUIVALENT to its RTL (36 s), the ECO's netlist EQUIVALENT to that synthesis register by register (24 s) | met | r27, 1.1 |
| hand-off views (own read-back) | release 1.1's views (`make views-eco1`) agree with the ECO's layout | met | r27, 1.1 |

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

A fault of the tracker found while reproducing the sign-off's mutant 27
(record r23): a request that waits behind a writeback of its line, and behind
another agent's request for it, is sent to A before that agent's second
writeback of the line, and A answers from stale memory. The testbench phase
`+test=second_writeback` fails on releases 1.0 and 1.1, and stays in the
testbench as a listed miss outside the twelve runs until the tracker is
changed; the surviving mutant 27 is the fix at one entry.

Known weaknesses that no failing run shows: the snoop that meets a request
waiting for A is ordered after it only because A completes the request after
the snoop's reply, not by an interlock in the slice; write-backs of two
directory banks in the same cycle count once in `CE_COUNT` (design review
E1); a way that stays faulty while another way of its set waits is written
back once only, which no run can show, since the bench cannot make a bit
stick; the 716 flip-flops that the ECO added join no scan chain; a timer
expiry in the cycle of the last answer is masked, but the cases where a
predecessor still holds the entry or directory updates are due at that
moment have no directed test (design review T2); the lane R relink in the
cycle an eviction is released and a new victim whose writeback leaves in the
same cycle were found by random seeds and fixed, but no directed run holds
them; the RSP receive queues are never filled to their depth by the bench;
the bench takes about 89 s under the sign-off against the 40 s it asks for,
and release 1.1's bench 90 s there (record r26). Mutant 110 of the
sign-off's draw cannot change an output (the answer row select is one-hot).

Documents
---------

| document | content |
|---|---|
| doc/spec.rst | the specification: units, pipeline, directory, ordering, resets, clocks, floorplan, power grid and budgets, with their derivations |
| doc/interface.rst | ports, flits, opcodes, registers and resets, and the outcome wherever two exchanges meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/integration.rst | what chip integration needs |
| doc/release.rst | releases 1.0 and 1.1: their sign-off, hand-off views, equivalence and open items |
| model/README.rst | the two protocol models and what they found |
| tb/README.rst | the testbench and its runs |
| runs/ | the table of runs and a record of each run that decided something |
| eco/ | release 1.1's RTL and test patch and the logic of its functional ECO |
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
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutant checks, the flow through routing and the GDS, the sign-off's early checks on the placed DEF, the floorplan and scan check, the route check (router violations of the route and ECO stages, unrouted nets, unlisted negative slack), both equivalence proofs, scan shift through every chain and a four-state reset run; then release 1.1's bench, its functional ECO, the ECO's route check and its two equivalence proofs |
| `make cts route eco final`, `make measure clock-report` | the clock tree, routing, ECO and final stages (the ECO stage repairs the routed database before the GDS, record r20) and the own measurements of skew, insertion, the SRAM clock report with the slack of every macro path, hold-buffer area, SLVT share, notch keep-out, layer and GDS rules |
| `make views`, `make views-faults` | the hand-off views in build/views, each read back against the layout: the routed database, GDS, abstract LEF with the PLL notch open below M8, a Liberty timing model at SS and at FF (each written in a session of its own, without the board driver), netlist, SPEF and each mode's resolved constraints; `views-faults` shows every read-back check failing on a faulty view |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the routed netlist equal to the synthesized one |
| `make eco1`, `make check-route-eco1 measure-eco1 equivalence-eco1 scan-shift-eco1 gate-four-state-eco1 views-eco1` | release 1.1: the patched source in build/eco1/src, its synthesis, the ECO logic synthesized alone, and the functional ECO on release 1.0's routed database (flow/eco_functional.tcl, with the clock-leaf slew check of flow/clock_slew.tcl) into build/eco1; then the same own checks on the ECO's layout, and release 1.1's hand-off views in build/eco1/views |
| `make signoff` | rebuilds release 1.0 and the ECO of release 1.1 to the GDS, runs the own measurements and gate-level checks of both, writes the hand-off views of both, then the whole sign-off of both configurations (outside CI) |

`.ci/run` installs what the build needs and runs `make ci`.

Open items stand in signoff/pending, each with its figure and reason.
