r22: release bars of release 1.0
================================

``signoff run signoff/cbr_slice.toml --release -j 4`` ran on a clean clone
of commit 7cbc534 (release 1.0), with the synthesized netlist and routed
layout of record r21 (flow of 086bee9, unchanged since), and took 2 hours 6
minutes. The release bars allow no open item, so the throughput goal fails
them, and every other check passed. The record check compared the run with
``runs/signoff.csv`` of r21 and passed::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_snoop_interval: 8.03 (at most 4) [open: 8.03 cycles per bridged snoop against 4.0, ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cbr_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The bench of the release holds the tests added for the mutant survivors of
record r21. The sign-off caught 29 of 30 mutants and 18 of 20 in control
logic (r21: 27 and 18). Mutants 14, 29 and 103 are now caught. Three
survive:

* 27 (``wb_seen`` of entry 9 set the wrong way at a lane B hit) and 101
  (``way_valid`` of entry 24 stuck at 0 at allocation) were caught by the
  entries phase on copies of the RTL mutated by hand at those entries, but
  survive the sign-off's mutation. The difference was not found.
* 110 (a quarantined entry's answer row forced to 0) cannot change an
  output, because the answer row select is one-hot and the running value
  from the entries before the selected one is always 0. The sign-off proved
  it equivalent in r21, and its proof was undecided within the time limit
  here.

The bench's runs took 88.6 s against the 40 s that the sign-off asks for.
Setup (+30.3 ps), hold (+4.1 ps), the static drop (2.68%) and the power
(321.9 mW) equal those of r21.
