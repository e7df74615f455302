#!/usr/bin/env python3
"""python3 scripts/route_check.py FLOW_DIR [PENDING]: overflow, router violations of the route and ECO stages, antennas, unrouted nets and slack, of the flow or of a functional ECO."""
import collections
import os
import re
import sys

failures = []


def fail(text):
    print("FAIL: " + text)
    failures.append(text)


def read(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
        return None
    with open(path) as handle:
        return handle.read()


def global_route(log):
    # Each global route ends on one summary line. Edges over the capacity that the layer
    # adjustments leave are counted apart from edges with no free track at all.
    summaries = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)", log)
    clean = re.findall(r"GRT-90\d\d\] No gcell edge exceeds", log)
    if not summaries and not clean:
        fail("route.log holds no global route summary")
        return
    for edges, tracks, rest in summaries:
        if rest.strip() != "all have free tracks.":
            fail("global route left %s edges short of tracks (%s)" % (edges, rest.strip()))
    if summaries:
        edges, tracks, _ = summaries[-1]
        print("global route: 0 edges short of tracks; %s edges over the adjusted capacity by %s tracks" % (edges, tracks))
    else:
        print("global route: no edge over the adjusted capacity")


def violations(report, name):
    counts = collections.Counter()
    kind = None
    for number, line in enumerate(report.splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"violation type: (.+)$", text)
        if match:
            kind = match.group(1)
            continue
        if text.startswith("srcs:"):
            continue
        match = re.match(r"bbox = \(.*\) - \(.*\) on Layer (\S+)$", text)
        if match and kind is not None:
            counts[(kind, match.group(1))] += 1
            kind = None
            continue
        fail("%s line %d is not understood: %s" % (name, number, text))
    total = sum(counts.values())
    for (kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
        print("router violations, %s: %d %s on %s" % (name, count, kind, layer))
    print("router violations, %s: %d in all" % (name, total))
    if total:
        fail("%d router violations in %s" % (total, name))


def antennas(log):
    found = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
    if not found:
        fail("route.log holds no antenna check")
        return
    print("antenna checks: %s net violations in the last" % found[-1])
    if int(found[-1]):
        fail("%s nets break the antenna rules" % found[-1])


def unrouted(log):
    found = re.findall(r"^unrouted nets: (\d+)$", log, re.M)
    if not found:
        fail("final.log holds no count of unrouted nets")
        return
    print("unrouted nets: %s" % found[-1])
    if int(found[-1]):
        fail("%s signal nets have no wire" % found[-1])


def slack(log, pending_file):
    # Negative slack passes only while the open items list the slack check.
    listed = False
    if pending_file is not None:
        text = read(pending_file)
        listed = text is not None and re.search(r"^cbr_slice:slack\s", text, re.M) is not None
    for kind in ("max", "min"):
        found = re.findall(r"^worst slack %s (-?[0-9.]+)$" % kind, log, re.M)
        if not found:
            fail("final.log holds no worst %s slack" % kind)
            continue
        value = float(found[-1])
        print("worst %s slack: %.1f ps%s" % ("setup" if kind == "max" else "hold", value,
                                             ", listed as open" if value < 0 and listed else ""))
        if value < 0 and not listed:
            fail("worst %s slack %.1f ps is negative and not listed as open" % (kind, value))


def main(flow_dir, pending_file=None):
    if os.path.isfile(os.path.join(flow_dir, "functional_eco.log")):
        # A functional ECO's folder holds one log for its routes and its final reports.
        log = read(os.path.join(flow_dir, "functional_eco.log"))
        final_log = log
        reports = {"eco_drc.rpt": read(os.path.join(flow_dir, "eco_drc.rpt"))}
    else:
        log = read(os.path.join(flow_dir, "route.log"))
        # the ECO stage routes its nets again after the route stage
        reports = {name: read(os.path.join(flow_dir, name)) for name in ("route_drc.rpt", "eco_drc.rpt")}
        final_log = read(os.path.join(flow_dir, "final.log"))
    if log is not None:
        global_route(log)
        antennas(log)
    for name, report in reports.items():
        if report is not None:
            violations(report, name)
    if final_log is not None:
        unrouted(final_log)
        slack(final_log, pending_file)
    if failures:
        print("route_check: %d failures" % len(failures))
        return 1
    print("route_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
