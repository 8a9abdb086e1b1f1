#!/usr/bin/env python3
"""Hold a level's flow reports to its slack, constraints and routing, less what tb/pending lists."""

import argparse
import pathlib
import re
import sys
import tomllib

STAGES = ("6_final", "5_3_hold", "5_2_setup", "5_2_eco", "5_route", "5_1_grt", "4_cts", "3_place", "2_pdn", "1_floorplan")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")


def pending_rows(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            # The bare '*' row is the lock's leave to list any item, and lists none itself
            if words and not words[0].startswith("#") and words[0] != "*":
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def listed(key, rows):
    return [row for row in rows if re.fullmatch(".*".join(map(re.escape, row.split("*"))), key)]


def unread_inputs(config):
    """Names of the inputs that the design does not read, from the [[allow]] entries of a sign-off configuration."""
    names, files = [], [config]
    while files:
        data = tomllib.loads(files.pop(0).read_text())
        include = data.get("include", [])
        files += [pathlib.Path(path) for path in ([include] if isinstance(include, str) else include)]
        names += [name for allow in data.get("allow", []) if allow.get("what") == "unread_input" for name in allow["names"]]
    return names


def constraint_warnings(text, unread):
    """Each warning of the constraint check, less the endpoints that are unread inputs."""
    warnings, lines = [], text.splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("Warning: "):
            continue
        names = []
        for name in lines[number + 1:]:
            if not name.startswith(" "):
                break
            names.append(name.strip())
        count = re.fullmatch(r"Warning: There (?:are|is) (\d+) (.*?)\.", line)
        if not count or int(count.group(1)) != len(names):
            warnings.append(f"{line[9:]} (names not listed)")
            continue
        if count.group(2).startswith("unconstrained endpoint"):
            names = [name for name in names if not listed(name, unread)]
        if names:
            warnings.append(f"{count.group(2)}: {', '.join(names)}")
    return warnings


def last_report(reports):
    for stage in STAGES:
        if (reports / f"{stage}.txt").is_file():
            return stage
    return None


def misses(level, build, stage, unread_names):
    """{key: figure} of every miss, the keys that were judged, and the reports that could not be read."""
    reports = build / "reports"
    found, judged, unread = {}, [], []

    # Slack at every corner
    # The final stage's slack is judged as sign-off reads it (reports/6_final.corners.txt, make corners).
    slack_file = reports / (f"{stage}.corners.txt" if stage == "6_final" else f"{stage}.txt")
    text = slack_file.read_text() if slack_file.is_file() else ""
    corners = re.findall(r"^corner (\S+) (setup|hold) (\S+)$", text, re.M)
    if not corners:
        unread.append(f"{slack_file} has no corner slack lines")
    for side in ("setup", "hold") if corners else ():
        key = f"flow_slack/{level}/{side}"
        judged.append(key)
        slacks = [(float(slack), corner) for corner, kind, slack in corners if kind == side and slack != "none"]
        worst = min(slacks, default=None)
        if worst and worst[0] < 0:
            found[key] = f"{worst[0]:.1f} ps at {worst[1]} after {stage}"

    # Unconstrained endpoints and ports
    # An input that the design does not read ends no path, so it shows as an unconstrained endpoint.
    setup_file = reports / f"{stage}.setup.txt"
    if setup_file.is_file():
        key = f"flow_constrained/{level}"
        judged.append(key)
        warnings = constraint_warnings(setup_file.read_text(), unread_names)
        if warnings:
            found[key] = "; ".join(warnings)
    else:
        unread.append(f"no constraint check {setup_file}")

    # Constraints that match nothing, in any stage so far
    key = f"flow_sdc/{level}"
    judged.append(key)
    unmatched = set()
    for log in sorted((build / "logs").glob("*.log")):
        unmatched |= {match.group(0) for match in map(UNMATCHED.search, log.read_text(errors="replace").splitlines()) if match}
    if unmatched:
        found[key] = f"{len(unmatched)} unmatched: " + "; ".join(sorted(unmatched)[:5])

    # Router violations, once detailed routing has run
    # An ECO stage reroutes and writes its own report, which then counts (a functional ECO writes
    # the final stage's)
    drc_file = reports / "5_route_drc.rpt"
    for eco in ("5_2_eco", "5_2_setup", "5_3_hold", "6_final"):
        if STAGES.index(stage) <= STAGES.index(eco) and (reports / f"{eco}_drc.rpt").is_file():
            drc_file = reports / f"{eco}_drc.rpt"
    if STAGES.index(stage) <= STAGES.index("5_route"):
        if drc_file.is_file():
            key = f"flow_drc/{level}"
            judged.append(key)
            count = len(re.findall(r"^violation type", drc_file.read_text(), re.M))
            if count:
                found[key] = f"{count} router violations"
        else:
            unread.append(f"no router violation report {drc_file}")
    return found, judged, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path, help="the level's build folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", help="default: the last stage with a report")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--config", type=pathlib.Path, help="sign-off configuration; default: signoff/LEVEL.toml")
    args = parser.parse_args()
    config = args.config or pathlib.Path(f"signoff/{args.level}.toml")
    if not config.is_file():
        print(f"FAIL {args.level}: no sign-off configuration {config}")
        return 1

    stage = args.stage or last_report(args.build / "reports")
    if not stage or not (args.build / "reports" / f"{stage}.txt").is_file():
        print(f"FAIL {args.level}: no stage report in {args.build / 'reports'}")
        return 1
    unread_names = unread_inputs(config)
    found, judged, unread = misses(args.level, args.build, stage, unread_names)
    rows = pending_rows(args.pending)

    # A report that is missing fails, whatever the pending list says
    failures = len(unread)
    for reason in unread:
        print(f"FAIL {args.level}: {reason}")
    for key in judged:
        if key in found and listed(key, rows):
            print(f"open {key}: {found[key]}")
        elif key in found:
            print(f"FAIL {key}: {found[key]}")
            failures += 1
        else:
            print(f"pass {key}")
    if unread_names:
        print(f"note: unread inputs from {config}: {', '.join(unread_names)}")

    # A row of this check under which nothing fails must go
    for row in rows:
        if any(listed(key, [row]) for key in judged) and not any(listed(key, [row]) for key in found):
            print(f"FAIL {row}: listed in {args.pending}, but nothing fails under it")
            failures += 1

    print(f"check_timing: {args.level} after {stage} {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
