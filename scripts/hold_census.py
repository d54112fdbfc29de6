#!/usr/bin/env python3
"""Tables of the hold buffer census of one level from the records of scripts/hold_census.tcl."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

STAGES = {"cts": "clock tree (4_1_cts)", "grt": "global route (5_1_grt)"}
VIEWS = ("flow", "func", "shift")
CORNERS = ("slow", "fast")
SIGNOFF = [(view, corner) for view in ("func", "shift") for corner in CORNERS]
FIELDS = {
    "database": 5,
    "held": 4,
    "view": 5,
    "serves": 5,
    "endpoint": 4,
    "slack": 10,
    "short": 3,
    "parasitics": 2,
    "end": 3,
}
CLASSES = (
    "SRAM inputs",
    "tile inputs",
    "scan shift paths",
    "gated clock branches",
    "ports",
    "SRAM read data",
    "tile outputs",
    "register to register",
    "clock gate enables",
)


class CensusError(Exception):
    pass


def read_records(path):
    if not path.is_file():
        raise CensusError(f"missing census output {path}")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise CensusError(f"{path}:{number}: unparsed line: {line!r}")
        records.append(fields)
    if not records or records[-1][0] not in ("end", "database"):
        raise CensusError(f"{path}: ends before its last record")
    return records


def number(text):
    return None if text in ("-", "untimed") else float(text)


class Session:
    def __init__(self, path):
        self.path = path
        self.held = {}
        self.serves = []
        self.endpoints = {}
        self.slack = {}
        self.short = {}
        self.view = None
        self.margin = None
        self.count = None
        self.database = None
        finished = False
        for record in read_records(path):
            kind = record[0]
            if kind == "database":
                self.level, self.database, self.count, new = record[1], record[2], int(record[3]), int(record[4])
            elif kind == "held":
                self.held[record[1]] = (record[2], record[3])
            elif kind == "view":
                self.level, self.view, self.corner, self.margin = record[1], record[2], record[3], float(record[4])
            elif kind == "serves":
                self.serves.append((record[1], record[2], record[3], record[4]))
            elif kind == "endpoint":
                self.endpoints[record[1]] = (record[2], record[3])
            elif kind == "slack":
                name = record[1]
                self.slack[name] = {
                    "slack": number(record[2]),
                    "arrival": number(record[3]),
                    "required": number(record[4]),
                    "launch": number(record[5]),
                    "capture": number(record[6]),
                    "start_kind": record[7],
                    "start": record[8],
                    "start_branch": record[9],
                }
            elif kind == "parasitics":
                self.parasitics = record[1]
            elif kind == "short":
                self.short[record[1]] = float(record[2])
            elif kind == "end":
                finished = True
                if int(record[1]) != new or int(record[2]) != len(self.endpoints):
                    raise CensusError(f"{path}: end record disagrees with the records before it")
        if self.database is None:
            raise CensusError(f"{path}: no database record")
        if self.count != len(self.held):
            raise CensusError(f"{path}: {self.count} hold buffers counted, {len(self.held)} listed")
        if self.view is not None:
            if not finished:
                raise CensusError(f"{path}: no end record")
            missing = set(self.endpoints) - set(self.slack)
            if missing:
                raise CensusError(f"{path}: no slack for {sorted(missing)[:3]}")


def endpoint_class(kind, capture_branch, timing):
    start_kind = timing["start_kind"] if timing else "-"
    start_branch = timing["start_branch"] if timing else "-"
    if kind == "sram":
        return "SRAM inputs"
    if kind == "block":
        return "tile inputs"
    if kind == "scan_in":
        return "scan shift paths"
    if kind in ("port", "scan_enable") or start_kind == "input":
        return "ports"
    if kind in ("gate_enable", "gate_test"):
        return "clock gate enables"
    if capture_branch.startswith("gate:") or start_branch.startswith("gate:"):
        return "gated clock branches"
    if start_kind == "sram":
        return "SRAM read data"
    if start_kind == "block":
        return "tile outputs"
    return "register to register"


def load_stage(census, level, stage, earlier):
    sessions = {}
    for view in VIEWS:
        for corner in CORNERS:
            session = Session(census / f"{level}_{stage}_{view}_{corner}.txt")
            if (session.view, session.corner, session.level) != (view, corner, level):
                raise CensusError(f"{session.path}: records of {session.level} {session.view} {session.corner}")
            sessions[view, corner] = session
    first = sessions["flow", "slow"]
    for session in sessions.values():
        if session.held != first.held or sorted(session.serves) != sorted(first.serves) \
                or session.endpoints != first.endpoints:
            raise CensusError(f"{session.path}: trace differs from {first.path}")
    listed_earlier = {name for name, (_, origin) in first.held.items() if origin == "earlier"}
    if listed_earlier != set(earlier):
        raise CensusError(f"{first.path}: earlier buffers differ from the stage before")
    return sessions


def worst_view(slacks):
    timed = [(value, view) for view, value in slacks.items() if value is not None]
    return min(timed) if timed else (None, None)


def census_stage(sessions, stage):
    first = sessions["flow", "slow"]
    margin = first.margin
    endpoints = {}
    for name, (kind, capture_branch) in first.endpoints.items():
        signoff = {view: sessions[view].slack[name]["slack"] for view in SIGNOFF}
        flow = {("flow", corner): sessions["flow", corner].slack[name]["slack"] for corner in CORNERS}
        slack, view = worst_view(signoff)
        if view is None:
            slack, view = worst_view(flow)
        timing = sessions[view].slack[name] if view else None
        gated = capture_branch.startswith("gate:") or bool(timing and timing["start_branch"].startswith("gate:"))
        endpoints[name] = {
            "gated": gated,
            "kind": kind,
            "class": endpoint_class(kind, capture_branch, timing),
            "slack": slack,
            "view": view,
            "timing": timing,
            "signoff": signoff,
            "flow": flow,
            "called": [v for v, value in signoff.items() if value is not None and value < margin],
            "flow_called": [v for v, value in flow.items() if value is not None and value < margin],
        }
    served = {}
    through_logic = set()
    for buffer, kind, name, route in first.serves:
        served.setdefault(buffer, []).append(name)
        if route == "logic":
            through_logic.add(buffer)
    buffers = {}
    for buffer, (cell, origin) in first.held.items():
        if origin != "new":
            continue
        names = served[buffer]
        ranked = sorted(names, key=lambda name: (endpoints[name]["slack"] is None, endpoints[name]["slack"] or 0.0))
        worst = ranked[0]
        buffers[buffer] = {
            "cell": cell,
            "stage": stage,
            "endpoint": worst,
            "class": endpoints[worst]["class"],
            "classes": sorted({endpoints[name]["class"] for name in names}),
            "endpoints": len(names),
            "logic": buffer in through_logic,
            "called": sorted({view for name in names for view in endpoints[name]["called"]}),
            "flow_called": sorted({view for name in names for view in endpoints[name]["flow_called"]}),
        }
    short = {}
    for key, session in sessions.items():
        short[key] = session.short
    return endpoints, buffers, short, margin


def view_name(view):
    return f"{view[0]} {view[1]}"


def fmt(value):
    return "none" if value is None else f"{value:+.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--census", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--buffers", required=True, type=Path)
    args = parser.parse_args()

    counted = sorted(path for path in args.census.glob(f"{args.level}_*.txt")
                     if not any(path.stem.startswith(f"{args.level}_{stage}") for stage in STAGES))
    if not counted:
        raise CensusError(f"no counted databases of {args.level} in {args.census}")
    tree = Session(args.census / f"{args.level}_cts.txt")
    stages = {"cts": load_stage(args.census, args.level, "cts", [])}
    if set(stages["cts"]["flow", "slow"].held) != set(tree.held):
        raise CensusError("the clock tree stage's sessions list other buffers than its count")
    stages["grt"] = load_stage(args.census, args.level, "grt", list(tree.held))

    endpoints = {}
    buffers = {}
    shorts = {}
    margin = None
    for stage, sessions in stages.items():
        stage_endpoints, stage_buffers, short, margin = census_stage(sessions, stage)
        endpoints[stage] = stage_endpoints
        buffers.update(stage_buffers)
        shorts[stage] = short

    # Hold buffers per database
    databases = [Session(path) for path in counted]
    databases.append(tree)
    databases.append(stages["grt"]["flow", "slow"])
    last = set(stages["grt"]["flow", "slow"].held)
    rows = []
    for session in sorted(databases, key=lambda session: session.database.split("/")[-2:]):
        kept = len(last & set(session.held))
        place = session.database.split("/build/")[-1].replace(f"results/ihp-sg13g2/{args.level}/", "")
        rows.append([place, session.count, kept])
    out = [f"Hold buffers of {args.level} per stage database", "", table(
        ["database", "hold buffers", "of those left after global route"], rows)]

    # Classes
    # Slack figures are taken over the endpoints that decide a buffer's class
    # (each buffer's worst endpoint), so that a reset tree behind one buffer
    # counts once.
    rows = []
    makeup_rows = []
    for name in CLASSES:
        members = [buffer for buffer in buffers.values() if buffer["class"] == name]
        if not members:
            continue
        by_stage = {stage: sum(1 for buffer in members if buffer["stage"] == stage) for stage in STAGES}
        served = sum(1 for stage in STAGES for endpoint in endpoints[stage].values() if endpoint["class"] == name)
        deciding = {(buffer["stage"], buffer["endpoint"]) for buffer in members}
        called = []
        for view in SIGNOFF:
            count = sum(1 for buffer in members if view in buffer["called"])
            if count:
                called.append((count, view))
        flow_only = sum(1 for buffer in members if not buffer["called"] and buffer["flow_called"])
        uncalled = sum(1 for buffer in members if not buffer["called"] and not buffer["flow_called"])
        called_text = ", ".join(f"{view_name(view)} {count}" for count, view in sorted(called, reverse=True))
        if flow_only:
            called_text += f", flow view only {flow_only}"
        if uncalled:
            called_text += f", none {uncalled}"
        slacks = [endpoints[stage][endpoint]["slack"] for stage, endpoint in deciding]
        bands = [0, 0, 0]
        for buffer in members:
            slack = endpoints[buffer["stage"]][buffer["endpoint"]]["slack"]
            bands[0 if slack is not None and slack < 0 else 1 if slack is not None and slack < margin else 2] += 1
        gated = sum(1 for buffer in members if endpoints[buffer["stage"]][buffer["endpoint"]]["gated"])
        rows.append([name, f"{by_stage['cts']} + {by_stage['grt']} = {len(members)}", served, gated,
                     called_text.lstrip(", "), " / ".join(str(band) for band in bands),
                     fmt(min(s for s in slacks if s is not None)), fmt(median(slacks))])

        # Path make-up per sign-off view, over the deciding endpoints under the margin there
        for view in SIGNOFF:
            skew, data, hold = [], [], []
            for stage, endpoint in deciding:
                if view not in endpoints[stage][endpoint]["called"]:
                    continue
                timing = stages[stage][view].slack[endpoint]
                if timing["launch"] is not None and timing["capture"] is not None:
                    skew.append(timing["capture"] - timing["launch"])
                    data.append(timing["arrival"] - timing["launch"])
                if timing["capture"] is not None:
                    hold.append(timing["required"] - timing["capture"])
            count = sum(1 for stage, endpoint in deciding if view in endpoints[stage][endpoint]["called"])
            if count:
                makeup_rows.append([name, view_name(view), count, fmt(median(skew)), fmt(median(data)),
                                    fmt(median(hold))])

    out += ["", f"Classes of {args.level} (slack in ns before repair, margin {margin} ns)", "", table(
        ["class", "buffers (tree + route = all)", "endpoints served", "buffers behind a clock gate",
         "buffers called for by (slack under margin)", "buffers under 0 / in margin / over",
         "worst", "typical"], rows)]
    out += ["", "Median make-up of the paths under the margin (ns)", "", table(
        ["class", "view", "endpoints", "capture - launch clock", "launch clock to data",
         "required - capture clock"], makeup_rows)]

    # Reconciliation with the repairs
    rows = []
    for stage in STAGES:
        served = set(endpoints[stage])
        for view in VIEWS:
            for corner in CORNERS:
                short = shorts[stage][view, corner]
                worst = min(short.values()) if short else None
                rows.append([STAGES[stage], f"{view} {corner}", len(short), len(set(short) - served), fmt(worst)])
        either = {**shorts[stage]["flow", "fast"], **shorts[stage]["flow", "slow"]}
        rows.append([STAGES[stage], "flow either corner", len(either), len(set(either) - served),
                     fmt(min(either.values()) if either else None)])
    out += ["", "Endpoints under the margin without the stage's buffers", "", table(
        ["stage", "view", "endpoints", "served by no buffer", "worst"], rows)]

    mixed = sum(1 for buffer in buffers.values() if len(buffer["classes"]) > 1)
    logic = sum(1 for buffer in buffers.values() if buffer["logic"])
    out += ["", f"{len(buffers)} buffers, {mixed} serving endpoints of more than one class, "
                f"{logic} traced through logic gates."]
    args.output.write_text("\n".join(out) + "\n")

    with args.buffers.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["buffer", "cell", "stage", "class", "worst endpoint", "endpoints", "through logic",
                         "slack func slow", "slack func fast", "slack shift slow", "slack shift fast",
                         "slack flow slow", "slack flow fast"])
        for name, buffer in sorted(buffers.items()):
            endpoint = endpoints[buffer["stage"]][buffer["endpoint"]]
            values = [endpoint["signoff"][view] for view in SIGNOFF] + \
                     [endpoint["flow"]["flow", corner] for corner in CORNERS]
            writer.writerow([name, buffer["cell"], buffer["stage"], buffer["class"], buffer["endpoint"],
                             buffer["endpoints"], int(buffer["logic"])] +
                            ["" if value is None else f"{value:.4f}" for value in values])
    print(args.output.read_text(), end="")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"hold census: {error}", file=sys.stderr)
        sys.exit(1)
