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

STATUS_PLACEHOLDER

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

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
with its ASAP7 platform (`$FLOW_HOME`), KLayout, and the synthesis, layout,
simulation and equivalence tools that tools/README.rst names. `build/` is the
build folder; it may be a link to a larger disk.

| command | what it does |
|---|---|
| `make sim` | builds the testbench and runs every run of tb/runs.txt |
| `make model` | runs the two protocol models (outside CI, needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place` | the flow up to detailed placement; each stage keeps its database and is redone only when the content of its inputs changes |
| `make ci` | the test command: the sign-off's lock, design, bench and mutant checks, the flow through placement, the sign-off's early checks on the placed DEF, and the floorplan and scan check |
| `make signoff` | the whole sign-off, outside CI |

`.ci/run` installs what the build needs and runs `make ci`.

Open items stand in signoff/pending, each with its figure and reason.
