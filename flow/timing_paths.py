#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import os
import re
import sys
from collections import deque

from report_pnr import clock_name

ASYNC = "async"
TOLERANCE_NS = 0.005                 # SDF and report.json round differently
ASSUMED_SKEW_NS = 0.2               # clock skew within one primary clock network, assumed

# Input pins and the PLL lock start asynchronous paths. nextpnr 0.11 times
# the pins but not the lock, so paths from the lock are checked against the
# crossing list and left out of the comparison with report.json.
ASYNC_SOURCES = {"TRELLIS_IO", "EHXPLLL"}
NEXTPNR_SOURCES = {"TRELLIS_IO"}

NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
TRIPLE = rf"\({NUMBER}:{NUMBER}:{NUMBER}\)"
HEADER_LINE = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')
DIVIDER_LINE = re.compile(r"\(DIVIDER (\S)\)$")
TIMESCALE_LINE = re.compile(r"\(TIMESCALE (\S+)\)$")
CELLTYPE_LINE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
INSTANCE_LINE = re.compile(r"\(INSTANCE ?(\S*)\)$")
ARC_LINE = re.compile(rf"\((INTERCONNECT|IOPATH) (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
CHECK_LINE = re.compile(rf"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
OPEN_LINE = re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")

# An item may only open inside the one named here.
PARENT = {"DELAYFILE": None, "CELL": "DELAYFILE", "DELAY": "CELL", "ABSOLUTE": "DELAY", "TIMINGCHECK": "CELL"}

CROSSING_FIELDS = ["crossing", "from", "to", "start", "end", "bound_ns"]
LOWER_FIELD = "min_ns"               # optional last column, a lower bound
INPUTS = {"sdf": "design.sdf", "clocks": "clocks.csv", "report": "report.json", "crossings": "crossings.csv"}


class TimingError(Exception):
    pass


# SDF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token, where):
    # The cell name is escaped and may hold a divider, a port name never does.
    slash = token.rfind("/")
    if slash <= 0 or slash == len(token) - 1:
        raise TimingError(f"{where}: pin '{token}' is not cell/port")
    return unescape(token[:slash]), unescape(token[slash + 1:])


def delay_range(rise, fall):
    # (min, max) in ns over both edges, from picoseconds
    values = [float(text) for text in rise + fall]
    return min(values[0], values[3]) / 1000.0, max(values[2], values[5]) / 1000.0


class Sdf:
    def __init__(self):
        self.cell_type = {}
        self.driver = {}             # sink pin -> (driver pin, min, max)
        self.iopaths = []            # (cell, from port, to port, min, max)
        self.checks = {}             # data pin -> (clock port, setup, hold)


def read_sdf(path):
    sdf = Sdf()
    stack = []
    cell = None
    cell_type = None
    closed = False
    try:
        handle = open(path)
    except OSError as error:
        raise TimingError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line:
                continue
            if closed:
                raise TimingError(f"{where}: text after the end of the DELAYFILE")

            if line == ")":
                if not stack:
                    raise TimingError(f"{where}: unbalanced ')'")
                if stack.pop() == "CELL":
                    if cell is None:
                        raise TimingError(f"{where}: CELL without INSTANCE")
                    cell = None
                closed = not stack
                continue

            match = OPEN_LINE.match(line)
            if match:
                item = match.group(1)
                parent = stack[-1] if stack else None
                if PARENT[item] != parent:
                    raise TimingError(f"{where}: ({item} inside {parent or 'nothing'}")
                stack.append(item)
                continue

            parent = stack[-1] if stack else None
            if parent == "DELAYFILE":
                if HEADER_LINE.match(line):
                    continue
                match = DIVIDER_LINE.match(line)
                if match:
                    if match.group(1) != "/":
                        raise TimingError(f"{where}: divider '{match.group(1)}', expected '/'")
                    continue
                match = TIMESCALE_LINE.match(line)
                if match:
                    if match.group(1) != "1ps":
                        raise TimingError(f"{where}: time scale {match.group(1)}, expected 1ps")
                    continue

            elif parent == "CELL":
                match = CELLTYPE_LINE.match(line)
                if match:
                    cell_type = match.group(1)
                    continue
                match = INSTANCE_LINE.match(line)
                if match:
                    cell = unescape(match.group(1))
                    sdf.cell_type[cell] = cell_type
                    continue

            elif parent == "ABSOLUTE":
                match = ARC_LINE.match(line)
                if match:
                    kind, first, second = match.group(1, 2, 3)
                    low, high = delay_range(match.group(4, 5, 6), match.group(7, 8, 9))
                    if kind == "INTERCONNECT":
                        sink = split_pin(second, where)
                        if sink in sdf.driver:
                            raise TimingError(f"{where}: pin {sink[0]}.{sink[1]} has two drivers")
                        sdf.driver[sink] = (split_pin(first, where), low, high)
                    elif not cell:
                        raise TimingError(f"{where}: IOPATH outside a named CELL")
                    else:
                        sdf.iopaths.append((cell, unescape(first), unescape(second), low, high))
                    continue

            elif parent == "TIMINGCHECK":
                match = CHECK_LINE.match(line)
                if match:
                    if match.group(3) != "posedge":
                        raise TimingError(f"{where}: falling-edge register, which this check does not handle")
                    setup = float(match.group(7)) / 1000.0
                    hold = float(match.group(10)) / 1000.0
                    pin = (cell, unescape(match.group(2)))
                    check = (unescape(match.group(4)), setup, hold)
                    if sdf.checks.setdefault(pin, check) != check:
                        raise TimingError(f"{where}: two different checks on {pin[0]}.{pin[1]}")
                    continue

            raise TimingError(f"{where}: cannot parse '{line[:80]}'")

    if not closed:
        raise TimingError(f"{path}: ends inside ({' ('.join(stack)}, the file is truncated")
    if not sdf.driver or not sdf.checks:
        raise TimingError(f"{path}: no interconnect or no timing check")
    return sdf


# CLOCK PINS
def read_clocks(path):
    clocks = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise TimingError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["clock", "cell", "port"]:
        raise TimingError(f"{path}: header must be clock,cell,port")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not all(row):
            raise TimingError(f"{path}:{number}: expected clock,cell,port")
        clocks[(row[1], row[2])] = clock_name(row[0])
    if not clocks:
        raise TimingError(f"{path}: no clock pin")
    return clocks


# CROSSING LIST
class Crossing:
    def __init__(self, fields, line):
        self.name, self.source, self.sink, self.start, self.end = fields[:5]
        self.bound = float(fields[5])
        self.minimum = float(fields[6]) if len(fields) > 6 else None
        self.line = line
        self.paths = 0
        self.worst = None            # (delay, pins of the path)
        self.fastest = None          # (delay, pins of the path)

    def matches(self, source, sink, start, end):
        # A pattern field holds alternatives separated by spaces.
        return (self.source == source and self.sink == sink
                and any(fnmatch.fnmatchcase(start, pattern) for pattern in self.start.split())
                and any(fnmatch.fnmatchcase(end, pattern) for pattern in self.end.split()))


def read_crossings(path, clock_names):
    try:
        with open(path, newline="") as handle:
            lines = list(enumerate(handle, 1))
    except OSError as error:
        raise TimingError(f"cannot read {path}: {error.strerror}")
    rows = [(number, next(csv.reader([text]))) for number, text in lines
            if text.strip() and not text.startswith("#")]
    if not rows or rows[0][1] not in (CROSSING_FIELDS, CROSSING_FIELDS + [LOWER_FIELD]):
        raise TimingError(f"{path}: header must be {','.join(CROSSING_FIELDS)}, optionally with {LOWER_FIELD}")
    lengths = {len(CROSSING_FIELDS), len(rows[0][1])}

    crossings = []
    for number, fields in rows[1:]:
        where = f"{path}:{number}"
        if len(fields) not in lengths or not all(field.strip() for field in fields):
            raise TimingError(f"{where}: expected {' or '.join(map(str, sorted(lengths)))} filled fields")
        try:
            bound = float(fields[5])
        except ValueError:
            raise TimingError(f"{where}: bound '{fields[5]}' is not a number")
        if not bound > 0:
            raise TimingError(f"{where}: bound must be positive")
        if len(fields) > len(CROSSING_FIELDS):
            try:
                minimum = float(fields[6])
            except ValueError:
                raise TimingError(f"{where}: lower bound '{fields[6]}' is not a number")
            if not 0 < minimum < bound:
                raise TimingError(f"{where}: lower bound must be positive and below the bound")
        for clock in fields[1:3]:
            if clock not in clock_names:
                raise TimingError(f"{where}: '{clock}' is no clock of the design")
        if fields[1] == fields[2]:
            raise TimingError(f"{where}: {fields[1]} to itself is not a crossing")
        crossings.append(Crossing(fields, number))
    if not crossings:
        raise TimingError(f"{path}: no crossing")
    return crossings


# NEXTPNR REPORT
def event_clock(text):
    if text == "<async>":
        return ASYNC
    edge, _, net = text.partition(" ")
    if edge != "posedge" or not net:
        raise TimingError(f"clock event '{text}' is not a rising edge")
    return clock_name(net)


def read_report(path):
    # The worst path of each clock pair, and the arrival times at every
    # register input that --detailed-timing-report adds.
    try:
        with open(path) as handle:
            report = json.load(handle)
        pairs = {}
        for entry in report["critical_paths"]:
            source, sink = event_clock(entry["from"]), event_clock(entry["to"])
            pairs[(source, sink)] = sum(float(step["delay"]) for step in entry["path"])
        if "detailed_net_timings" not in report:
            raise TimingError(f"{path}: no detailed_net_timings, nextpnr must run with --detailed-timing-report")
        arrivals = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                earliest, latest = (float(value) for value in endpoint["delay"])
                arrivals.setdefault((endpoint["cell"], endpoint["port"]), []).append(
                    (event_clock(endpoint["event"]), earliest, latest))
    except OSError as error:
        raise TimingError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError, IndexError) as error:
        raise TimingError(f"{path}: {type(error).__name__}: {error}")
    if not pairs or not arrivals:
        raise TimingError(f"{path}: no critical path or no register arrival")
    return pairs, arrivals


# TIMING GRAPH
class Graph:
    def __init__(self, sdf, clocks):
        self.names = []
        self.index = {}
        self.successors = []
        self.predecessors = []
        self.launch = {}             # node -> (clock, min, max)
        self.capture = {}            # node -> (clock, setup, hold)
        self.cell_type = sdf.cell_type
        self.untimed = {}

        drivers = set()
        for sink, (driver, low, high) in sdf.driver.items():
            self.edge(driver, sink, low, high, True)
            drivers.add(self.index[driver])

        for cell, first, second, low, high in sdf.iopaths:
            source, target = (cell, first), (cell, second)
            if source in clocks:
                previous = self.launch.get(self.node(target))
                if previous and previous[0] != clocks[source]:
                    raise TimingError(f"{cell}.{second} is launched by two clocks")
                self.launch[self.node(target)] = (clocks[source], low, high)
            else:
                self.edge(source, target, low, high, False)

        for pin, (clock_port, setup, hold) in sdf.checks.items():
            if (pin[0], clock_port) not in clocks:
                raise TimingError(f"clock pin {pin[0]}.{clock_port} is not in the clock pin list")
            self.capture[self.node(pin)] = (clocks[(pin[0], clock_port)], setup, hold)

        # Clock arrival is taken as zero, as nextpnr 0.11 routes ECP5 clocks on
        # global nets of no delay. A delayed clock pin would make that wrong.
        for pin in clocks:
            if pin in sdf.driver and sdf.driver[pin][2] > 0:
                raise TimingError(f"clock pin {pin[0]}.{pin[1]} has a routed delay of {sdf.driver[pin][2]:.3f} ns, "
                                  f"which this check does not add to the clock arrival")

        # Other driving pins with no arc into them are constants, tied LUT RAM
        # write ports and I/O register outputs to the pads, timed by neither tool.
        for number in drivers:
            if self.predecessors[number] or number in self.launch:
                continue
            cell, port = self.names[number]
            if sdf.cell_type.get(cell) in ASYNC_SOURCES:
                self.launch[number] = (ASYNC, 0.0, 0.0)
            else:
                kind = f"{sdf.cell_type.get(cell)}.{port}"
                self.untimed[kind] = self.untimed.get(kind, 0) + 1

    def node(self, pin):
        number = self.index.get(pin)
        if number is None:
            number = len(self.names)
            self.index[pin] = number
            self.names.append(pin)
            self.successors.append([])
            self.predecessors.append([])
        return number

    def edge(self, source, target, low, high, routing):
        first, second = self.node(source), self.node(target)
        self.successors[first].append((second, low, high, routing))
        self.predecessors[second].append((first, low, high, routing))

    def pin(self, number):
        cell, port = self.names[number]
        return f"{cell}.{port}"

    def order(self):
        waiting = [len(entries) for entries in self.predecessors]
        ready = deque(number for number, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            number = ready.popleft()
            order.append(number)
            for successor, _, _, _ in self.successors[number]:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    ready.append(successor)
        if len(order) != len(self.names):
            stuck = next(number for number, count in enumerate(waiting) if count)
            raise TimingError(f"combinational loop through {self.pin(stuck)}")
        return order


def arrivals(graph, order, nextpnr_view=False):
    # Per node and launching clock: latest, its predecessor, earliest, its
    # predecessor. nextpnr's own view adds the longest routing delay to its
    # earliest arrivals as well, and starts nothing at the PLL lock.
    arrival = [None] * len(graph.names)
    for number in order:
        times = arrival[number]
        if number in graph.launch:
            clock, low, high = graph.launch[number]
            cell = graph.names[number][0]
            if nextpnr_view and clock == ASYNC and graph.cell_type.get(cell) not in NEXTPNR_SOURCES:
                continue
            times = arrival[number] = {clock: [high, None, low, None]}
        if not times:
            continue
        for successor, low, high, routing in graph.successors[number]:
            if nextpnr_view and routing:
                low = high
            table = arrival[successor]
            if table is None:
                table = arrival[successor] = {}
            for clock, (latest, _, earliest, _) in times.items():
                entry = table.get(clock)
                if entry is None:
                    table[clock] = [latest + high, number, earliest + low, number]
                    continue
                if latest + high > entry[0]:
                    entry[0], entry[1] = latest + high, number
                if earliest + low < entry[2]:
                    entry[2], entry[3] = earliest + low, number
    return arrival


def cone_paths(graph, arrival, order_index, end, clock):
    # The longest and the shortest path from every start of one clock to one
    # register input
    cone = {end}
    queue = [end]
    while queue:
        number = queue.pop()
        for previous, _, _, _ in graph.predecessors[number]:
            if previous not in cone and arrival[previous] and clock in arrival[previous]:
                cone.add(previous)
                queue.append(previous)

    remaining = {end: (0.0, None, 0.0, None)}
    for number in sorted(cone, key=order_index.__getitem__, reverse=True):
        best = None
        for successor, low, high, _ in graph.successors[number]:
            if successor not in remaining:
                continue
            longest, _, shortest, _ = remaining[successor]
            if best is None:
                best = [high + longest, successor, low + shortest, successor]
                continue
            if high + longest > best[0]:
                best[0], best[1] = high + longest, successor
            if low + shortest < best[2]:
                best[2], best[3] = low + shortest, successor
        if best and number != end:
            remaining[number] = best

    for number in cone:
        launch = graph.launch.get(number)
        if launch and launch[0] == clock and number in remaining:
            yield (number, launch[2] + remaining[number][0], follow(remaining, number, 1),
                   launch[1] + remaining[number][2], follow(remaining, number, 3))


def follow(remaining, number, field):
    path = [number]
    while remaining[path[-1]][field] is not None:
        path.append(remaining[path[-1]][field])
    return path


# ANALYSIS
class Analysis:
    def __init__(self, sdf, clocks, crossings, pairs, report_arrivals, skew):
        self.skew = skew
        self.graph = Graph(sdf, clocks)
        self.crossings = crossings
        self.pairs = pairs
        self.failures = []
        self.unlisted = []
        self.worst_pair = {}
        self.hold = {}

        self.order = self.graph.order()
        self.order_index = [0] * len(self.order)
        for position, number in enumerate(self.order):
            self.order_index[number] = position
        self.arrival = arrivals(self.graph, self.order)

        self.compare_arrivals(report_arrivals)
        self.check_endpoints()
        self.compare_pairs()

    def compare_arrivals(self, report_arrivals):
        # Every register input against nextpnr's own arrival times
        graph = self.graph
        failures = []
        arrival = arrivals(graph, self.order, nextpnr_view=True)
        self.compared = 0
        for end, (clock, _, _) in graph.capture.items():
            table = arrival[end] or {}
            entries = report_arrivals.pop(graph.names[end], [])
            if len(entries) != len(table):
                failures.append(f"{graph.pin(end)}: {len(table)} launching clocks here, "
                                f"{len(entries)} in report.json")
                continue
            for sink_clock, earliest, latest in entries:
                self.compared += 1
                if sink_clock != clock:
                    failures.append(f"{graph.pin(end)}: captured by {clock} here, by {sink_clock} in report.json")
                elif not any(abs(times[0] - latest) <= TOLERANCE_NS and abs(times[2] - earliest) <= TOLERANCE_NS
                             for times in table.values()):
                    failures.append(f"{graph.pin(end)}: arrival {earliest:.3f} to {latest:.3f} ns in "
                                    f"report.json, none here")
        for cell, port in report_arrivals:
            failures.append(f"{cell}.{port} has an arrival in report.json and is no register input here")
        if len(failures) > 20:
            failures = failures[:20] + [f"and {len(failures) - 20} more arrival differences"]
        self.failures += failures

    def check_endpoints(self):
        graph = self.graph
        for end, (clock, setup, hold_time) in graph.capture.items():
            for source, (latest, _, earliest, _) in (self.arrival[end] or {}).items():
                if source == clock:
                    self.same_clock(end, clock, latest + setup, earliest - hold_time, hold_time)
                    continue
                for start, delay, path, shortest, short_path in cone_paths(graph, self.arrival, self.order_index,
                                                                          end, source):
                    self.cross_clock(start, end, source, clock, delay + setup, path, shortest, short_path)

        for crossing in self.crossings:
            if crossing.paths == 0:
                self.failures.append(f"crossing '{crossing.name}' ({crossing.source} to {crossing.sink}, line "
                                     f"{crossing.line}) has no path in the routed design")
        if self.unlisted:
            self.failures.append(f"{len(self.unlisted)} cross-clock paths match no listed crossing")
        for clock in sorted({clock for clock, _, _ in graph.capture.values()}):
            if clock not in self.hold:
                self.failures.append(f"clock {clock} has no same-clock path for the hold check")
            elif self.hold[clock][0] < 0:
                self.failures.append(f"hold violated on {clock}: {self.hold[clock][0]:.3f} ns at "
                                     f"{graph.pin(self.hold[clock][1])}")
            elif self.hold[clock][0] < self.skew:
                self.failures.append(f"hold slack on {clock} {self.hold[clock][0]:.3f} ns is below the assumed "
                                     f"clock skew of {self.skew} ns at {graph.pin(self.hold[clock][1])}")

    def same_clock(self, end, clock, delay, slack, hold_time):
        key = (clock, clock)
        if key not in self.worst_pair or delay > self.worst_pair[key]:
            self.worst_pair[key] = delay
        if clock not in self.hold or slack < self.hold[clock][0]:
            self.hold[clock] = (slack, end, hold_time)

    def cross_clock(self, start, end, source, clock, delay, path, shortest, short_path):
        graph = self.graph
        start_cell, end_cell = graph.names[start][0], graph.names[end][0]
        key = (source, clock)
        if source != ASYNC or graph.cell_type.get(start_cell) in NEXTPNR_SOURCES:
            if key not in self.worst_pair or delay > self.worst_pair[key]:
                self.worst_pair[key] = delay

        found = [crossing for crossing in self.crossings if crossing.matches(source, clock, start_cell, end_cell)]
        if not found:
            self.unlisted.append((delay, source, clock, graph.pin(start), graph.pin(end)))
            return
        if len(found) > 1:
            lines = ", ".join(str(crossing.line) for crossing in found)
            self.failures.append(f"{graph.pin(start)} -> {graph.pin(end)} matches the crossings of lines {lines}")
        crossing = found[0]
        crossing.paths += 1
        if crossing.worst is None or delay > crossing.worst[0]:
            crossing.worst = (delay, [graph.pin(pin) for pin in path])
        if delay > crossing.bound:
            self.failures.append(f"{crossing.name} ({source} to {clock}): {graph.pin(start)} -> {graph.pin(end)} "
                                 f"takes {delay:.3f} ns, over its bound of {crossing.bound:.3f} ns")

        # The lower bound is held against the shortest delay, with no hold time.
        if crossing.minimum is None:
            return
        if crossing.fastest is None or shortest < crossing.fastest[0]:
            crossing.fastest = (shortest, [graph.pin(pin) for pin in short_path])
        if shortest < crossing.minimum:
            self.failures.append(f"{crossing.name} ({source} to {clock}): {graph.pin(start)} -> {graph.pin(end)} "
                                 f"takes {shortest:.3f} ns, under its lower bound of {crossing.minimum:.3f} ns")

    def compare_pairs(self):
        for key in sorted(set(self.pairs) | set(self.worst_pair)):
            if key not in self.pairs:
                self.failures.append(f"{key[0]} to {key[1]} has paths here and none in report.json")
            elif key not in self.worst_pair:
                self.failures.append(f"{key[0]} to {key[1]} is in report.json and has no path here")
            elif abs(self.pairs[key] - self.worst_pair[key]) > TOLERANCE_NS:
                self.failures.append(f"{key[0]} to {key[1]}: worst path {self.worst_pair[key]:.3f} ns here, "
                                     f"{self.pairs[key]:.3f} ns in report.json")

    def min_path(self, end, clock):
        pins = [end]
        while self.arrival[pins[-1]][clock][3] is not None:
            pins.append(self.arrival[pins[-1]][clock][3])
        return [self.graph.pin(pin) for pin in reversed(pins)]


# REPORT
def report_lines(title, analysis):
    lines = [title] if title else []
    lines += ["CROSSINGS",
              f"  {'line':>4}  {'crossing':<35}{'from':<12}{'to':<12}{'paths':>6}{'worst ns':>10}"
              f"{'bound ns':>10}{'margin':>9}  result"]
    for crossing in analysis.crossings:
        start = f"  {crossing.line:>4}  {crossing.name:<35}{crossing.source:<12}{crossing.sink:<12}{crossing.paths:>6}"
        if crossing.worst is None:
            lines.append(f"{start}{'-':>10}{crossing.bound:>10.3f}{'-':>9}  NO PATH")
            continue
        delay = crossing.worst[0]
        result = "PASS" if delay <= crossing.bound else "FAIL"
        lines.append(f"{start}{delay:>10.3f}{crossing.bound:>10.3f}{crossing.bound - delay:>9.3f}  {result}")

    lines += ["", "WORST PATH OF EACH CROSSING"]
    for crossing in analysis.crossings:
        if crossing.worst:
            lines.append(f"  {crossing.line:>4}  {crossing.worst[0]:.3f} ns  " + " -> ".join(crossing.worst[1]))

    bounded = [crossing for crossing in analysis.crossings if crossing.minimum is not None]
    if bounded:
        lines += ["", "LOWER BOUNDS",
                  "  Shortest delay of each crossing with a lower bound, minimum corner, no hold time.",
                  f"  {'line':>4}  {'crossing':<35}{'from':<12}{'to':<12}{'paths':>6}{'fastest ns':>12}"
                  f"{'min ns':>9}{'margin':>9}  result"]
        for crossing in bounded:
            start = f"  {crossing.line:>4}  {crossing.name:<35}{crossing.source:<12}{crossing.sink:<12}{crossing.paths:>6}"
            if crossing.fastest is None:
                lines.append(f"{start}{'-':>12}{crossing.minimum:>9.3f}{'-':>9}  NO PATH")
                continue
            delay = crossing.fastest[0]
            result = "PASS" if delay >= crossing.minimum else "FAIL"
            lines.append(f"{start}{delay:>12.3f}{crossing.minimum:>9.3f}{delay - crossing.minimum:>9.3f}  {result}")
        lines += ["", "FASTEST PATH OF EACH LOWER BOUND"]
        for crossing in bounded:
            if crossing.fastest:
                lines.append(f"  {crossing.line:>4}  {crossing.fastest[0]:.3f} ns  " + " -> ".join(crossing.fastest[1]))

    if analysis.unlisted:
        lines += ["", "UNLISTED CROSS-CLOCK PATHS"]
        for delay, source, sink, start, end in sorted(analysis.unlisted, reverse=True)[:40]:
            lines.append(f"  {delay:>7.3f}  {source:<12}{sink:<12}{start} -> {end}")
        if len(analysis.unlisted) > 40:
            lines.append(f"  and {len(analysis.unlisted) - 40} more")

    lines += ["", "CLOCK PAIRS AGAINST REPORT.JSON",
              f"  {'from':<12}{'to':<12}{'worst ns':>10}{'nextpnr ns':>12}{'difference':>12}"]
    for key in sorted(set(analysis.pairs) | set(analysis.worst_pair)):
        here, there = analysis.worst_pair.get(key), analysis.pairs.get(key)
        difference = f"{1000 * abs(here - there):>9.1f} ps" if here is not None and there is not None else "-"
        lines.append(f"  {key[0]:<12}{key[1]:<12}{'-' if here is None else f'{here:.3f}':>10}"
                     f"{'-' if there is None else f'{there:.3f}':>12}{difference:>12}")
    lines.append(f"  Arrival times of {analysis.compared} register inputs compared with report.json.")

    lines += ["", "UNTIMED DRIVERS"]
    lines += [f"  {count:>5}  {kind}" for kind, count in sorted(analysis.graph.untimed.items())] or ["  none"]

    lines += ["", "HOLD",
              "  Same-clock paths at their shortest delays. A capturing clock later than the",
              "  launching one by the slack breaks the path. The check asks for the",
              f"  assumed skew within one primary clock network, {analysis.skew} ns.",
              f"  {'clock':<12}{'slack ns':>9}{'hold ns':>9}{'breaking skew ns':>18}  path"]
    for clock in sorted(analysis.hold):
        slack, end, hold_time = analysis.hold[clock]
        lines.append(f"  {clock:<12}{slack:>9.3f}{hold_time:>9.3f}{slack:>18.3f}  "
                     + " -> ".join(analysis.min_path(end, clock)))
    return lines


def run(paths, title="", skew=ASSUMED_SKEW_NS):
    clocks = read_clocks(paths["clocks"])
    crossings = read_crossings(paths["crossings"], set(clocks.values()) | {ASYNC})
    pairs, report_arrivals = read_report(paths["report"])
    sdf = read_sdf(paths["sdf"])
    analysis = Analysis(sdf, clocks, crossings, pairs, report_arrivals, skew)
    return report_lines(title, analysis), analysis.failures


# SELF-TEST
# base/ holds a small routed design that passes. Every other folder replaces
# some of its inputs and names in expected.txt a part of the failure it must give.
# The base design has a shorter hold path than the device ever routes, so its
# skew.txt lowers the assumed skew to 0.1 ns.
def case_skew(folder, default):
    # skew.txt replaces the assumed clock skew of a case
    path = os.path.join(folder, "skew.txt")
    if not os.path.exists(path):
        return default
    with open(path) as handle:
        return float(handle.read().split()[0])


def selftest(folder):
    base = {name: os.path.join(folder, "base", file) for name, file in INPUTS.items()}
    base_skew = case_skew(os.path.join(folder, "base"), ASSUMED_SKEW_NS)
    try:
        _, failures = run(base, skew=base_skew)
    except TimingError as error:
        failures = [str(error)]
    if failures:
        print(f"FAIL: the base case fails: {failures[0]}")
        return 1

    cases = sorted(entry for entry in os.listdir(folder)
                   if entry != "base" and os.path.isdir(os.path.join(folder, entry)))
    failed = 0
    for case in cases:
        paths = dict(base)
        for name, file in INPUTS.items():
            if os.path.exists(os.path.join(folder, case, file)):
                paths[name] = os.path.join(folder, case, file)
        try:
            with open(os.path.join(folder, case, "expected.txt")) as handle:
                expected = handle.read().strip()
        except OSError:
            expected = ""
        if not expected:
            print(f"FAIL: {case}: no expected.txt")
            failed += 1
            continue
        try:
            _, failures = run(paths, skew=case_skew(os.path.join(folder, case), base_skew))
        except TimingError as error:
            failures = [str(error)]
        caught = [failure for failure in failures if expected in failure]
        if caught:
            print(f"ok    {case}: {caught[0]}")
        else:
            print(f"FAIL: {case}: expected '{expected}', got '{failures[0] if failures else 'a pass'}'")
            failed += 1
    print(f"{len(cases) - failed} of {len(cases)} bad inputs caught")
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--clocks", help="clock pins written by flow/placement_dump.py")
    parser.add_argument("--report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--crossings", default="constraints/crossings.csv")
    parser.add_argument("--title", default="")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the bad-input cases in FOLDER")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest)
    if not (args.sdf and args.clocks and args.report):
        parser.error("--sdf, --clocks and --report are needed")
    try:
        lines, failures = run(vars(args), args.title)
    except TimingError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
