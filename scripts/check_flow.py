#!/usr/bin/env python3
"""Fail on what the routed flow's own reports show, unless signoff/pending lists it."""
import argparse
import pathlib
import re
import shutil
import sys
import tempfile
import tomllib

STAGE = "route"
COUNTS = ["unconstrained_endpoints", "unmatched_constraints", "macro_faults", "supply_faults",
          "unrouted_nets", "wiring_faults", "router_violations", "antenna_violations"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def pending_keys(path):
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def matches(name, pattern):
    """Sign-off's names: * is the only wildcard, and brackets are bus bits."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def listed(key, keys):
    return any(matches(key, pattern) for pattern in keys)


def unread_inputs(config):
    """Input ports that the sign-off configuration allows to go unread, which are no timing endpoints. The
    files that the configuration includes, paths from the project's root, are read too."""
    if config is None or not config.exists():
        return []
    settings = tomllib.loads(config.read_text())
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        names += unread_inputs(pathlib.Path(path))
    return names


def run(report_dir, pending, top, config=None):
    failures = []
    keys = pending_keys(pending)
    allowed = unread_inputs(config)

    checks = report_dir / f"{STAGE}_checks.rpt"
    if not checks.exists():
        return [f"{checks} is missing"]
    counts = dict(line.split() for line in checks.read_text().splitlines() if line.strip())
    details = report_dir / f"{STAGE}_check_details.rpt"
    if allowed and details.exists() and counts.get("unconstrained_endpoints", "").isdigit():
        names = [line.split(None, 1)[1] for line in details.read_text().splitlines()
                 if line.startswith("unconstrained: ")]
        left = [name for name in names if not listed(name, allowed)]
        if len(names) == int(counts["unconstrained_endpoints"]):
            counts["unconstrained_endpoints"] = str(len(left))
    for name in COUNTS:
        value = counts.get(name)
        if value is None or not value.isdigit():
            failures.append(f"{name}: not counted ({value})")
        elif int(value) and not listed(f"flow_{name}", keys):
            failures.append(f"{name}: {value}")

    slack = report_dir / f"{STAGE}_slack.rpt"
    if not slack.exists():
        return failures + [f"{slack} is missing"]
    scenes = 0
    for line in slack.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or "_" not in words[0]:
            continue
        scene, kind, worst = words
        mode, corner = scene.rsplit("_", 1)
        scenes += 1
        if worst == "none":
            failures.append(f"{scene} {kind}: no path timed")
            continue
        key = f"{top}:slack:{kind}/{mode}/{CORNERS.get(corner, corner)}"
        if float(worst) < 0 and not listed(key, keys):
            failures.append(f"{key}: {worst} ps")
    if not scenes:
        failures.append(f"{slack} names no scene")
    return failures


def self_test(report_dir, pending, top, config):
    """A doctored copy of the reports, with router violations and a setup miss, must fail on exactly those."""
    baseline = run(report_dir, pending, top, config)
    with tempfile.TemporaryDirectory() as folder:
        bad = pathlib.Path(folder)
        for name in (f"{STAGE}_checks.rpt", f"{STAGE}_slack.rpt", f"{STAGE}_check_details.rpt"):
            if (report_dir / name).exists():
                shutil.copy(report_dir / name, bad / name)
        checks = (bad / f"{STAGE}_checks.rpt").read_text().replace("router_violations 0", "router_violations 7")
        (bad / f"{STAGE}_checks.rpt").write_text(checks)
        lines = (bad / f"{STAGE}_slack.rpt").read_text().splitlines()
        lines = [" ".join(line.split()[:2] + ["-12.5"]) if line.startswith("func_slow") and " setup " in line
                 else line for line in lines]
        (bad / f"{STAGE}_slack.rpt").write_text("\n".join(lines) + "\n")
        failures = run(bad, pending, top, config)
        listed_rows = bad / "pending"
        rows = pending.read_text() if pending.exists() else ""
        listed_rows.write_text(rows + f"{top}:slack:setup/func/SS  a listed miss\n")
        excused = run(bad, listed_rows, top, config)
    wanted = ["router_violations: 7", f"{top}:slack:setup/func/SS: -12.5 ps"]
    if sorted(failures) != sorted(baseline + wanted) or sorted(excused) != sorted(baseline + wanted[:1]):
        print(f"self-test: expected {baseline + wanted}, got {failures}; with the row listed {excused}")
        return 1
    print("self-test: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", type=pathlib.Path, help="sign-off configuration, for its allowed unread inputs")
    parser.add_argument("--self-test", action="store_true", help="show that a bad report fails")
    args = parser.parse_args()
    report_dir = args.flow_dir / "reports"
    if args.self_test:
        return self_test(report_dir, args.pending, args.top, args.config)
    failures = run(report_dir, args.pending, args.top, args.config)
    for failure in failures:
        print(f"flow check: {failure}")
    print("flow check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
