"""Clock insertion and skew in every mode and corner, with recovery and removal.

Runs flow/clock_checks.tcl once for each mode and corner, reads the reports
and holds them to the limits. Exits 1 on a miss, and on anything missing or
unread.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "ss_100C_1v60": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt_025C_1v80": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "ff_n40C_1v95": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
MODES = {
    "func": "constraints/ctf_func.sdc",
    "shift": "constraints/ctf_shift.sdc",
}
TREES = ["core", "fe0", "fe1", "mrg"]
EXPECTED_CLOCKS = {
    "func": ["clk_core:core", "clk_fe0:fe0", "clk_fe1:fe1", "clk_mrg:mrg"],
    "shift": [f"clk_scan:{tree}" for tree in TREES],
}

CLOCK_LINE = re.compile(
    r"^clock (\S+) pins (\d+) insertion_ns (\S+) earliest_ns (\S+) skew_ns (\S+) "
    r"latest_pin (\S+) earliest_pin (\S+)$"
)
CHECK_LINE = re.compile(r"^(recovery|removal) (\S+) (?:slack_ns (\S+) endpoint (\S+)|none)$")


def parse_limits(pairs):
    limits = {}
    for pair in pairs:
        name, value = pair.split("=")
        limits[name] = float(value)
    return limits


def run_session(args, mode, corner, report):
    env = dict(os.environ)
    env.update(
        CHECK_MODE=mode,
        CHECK_CORNER=corner,
        CHECK_REPORT=str(report),
        CHECK_LIB=str(Path(args.lib_dir) / CORNERS[corner]),
        CHECK_SDC=MODES[mode],
        CHECK_STAGE=args.stage,
        CHECK_SPEF=args.spef or "",
    )
    log = report.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(
            args.command + ["flow/clock_checks.tcl"], env=env, stdout=handle, stderr=subprocess.STDOUT
        )
    if result.returncode != 0:
        return f"session failed with exit {result.returncode} (see {log})"
    return None


def read_report(report, mode):
    clocks = {}
    checks = {}
    problems = []
    if not report.exists():
        return clocks, checks, [f"no report {report}"]
    lines = report.read_text().splitlines()
    if not lines or not lines[0].startswith("mode "):
        problems.append(f"{report}: no header")
    for line in lines[1:]:
        match = CLOCK_LINE.match(line)
        if match:
            name = match.group(1)
            if name not in EXPECTED_CLOCKS[mode]:
                problems.append(f"{report}: pins on an unknown tree: {line}")
            clocks[name] = {
                "pins": int(match.group(2)),
                "insertion": float(match.group(3)),
                "skew": float(match.group(5)),
                "latest": match.group(6),
            }
            continue
        match = CHECK_LINE.match(line)
        if match:
            checks[(match.group(1), match.group(2))] = (
                None if match.group(3) is None else float(match.group(3)),
                match.group(4),
            )
            continue
        if line.startswith("clock ") and " pins 0" in line:
            problems.append(f"{report}: {line}: no clock pins")
            continue
        if line.startswith("unclocked ") or line.startswith("several_clocks "):
            problems.append(f"{report}: {line}")
            continue
        problems.append(f"{report}: unread line: {line}")
    for name in EXPECTED_CLOCKS[mode]:
        if name not in clocks:
            problems.append(f"{report}: clock {name} missing")
    return clocks, checks, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="saved stage, such as 11_finish")
    parser.add_argument("--spef", default="", help="parasitics; placement estimates without")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--insertion", nargs="+", default=["default=3.5", "core=4.0"],
                        help="insertion limits by tree (core, fe0, fe1, mrg, default)")
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--reports-only", action="store_true", help="judge existing reports")
    parser.add_argument("command", nargs="+", help="layout tool command line")
    args = parser.parse_args()

    limits = parse_limits(args.insertion)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    recovery = []
    for mode in MODES:
        for corner in CORNERS:
            report = out / f"clocks_{mode}_{corner}.rpt"
            if not args.reports_only:
                error = run_session(args, mode, corner, report)
                if error:
                    failures.append(f"{mode} {corner}: {error}")
                    continue
            clocks, checks, problems = read_report(report, mode)
            failures.extend(problems)
            for name, figures in sorted(clocks.items()):
                tree = name.split(":")[1]
                limit = limits.get(tree, limits["default"])
                verdict = "ok"
                if figures["insertion"] > limit:
                    verdict = "FAIL insertion"
                    failures.append(f"{mode} {corner} {name}: insertion {figures['insertion']:.3f} ns over {limit}")
                if figures["skew"] > args.skew:
                    verdict = "FAIL skew" if verdict == "ok" else verdict + ", skew"
                    failures.append(f"{mode} {corner} {name}: skew {figures['skew']:.3f} ns over {args.skew}")
                rows.append(
                    f"{mode:6s} {corner:13s} {name:14s} {figures['pins']:6d} "
                    f"{figures['insertion']:9.3f} {limit:6.2f} {figures['skew']:7.3f} {args.skew:5.2f}  {verdict}"
                )
            for (check, name), (slack, endpoint) in sorted(checks.items()):
                if slack is None:
                    recovery.append(f"{mode:6s} {corner:13s} {name:9s} {check:9s} {'none':>9s}")
                    continue
                verdict = "ok" if slack >= 0 else "FAIL"
                if slack < 0:
                    failures.append(f"{mode} {corner} {name}: {check} slack {slack:.3f} ns")
                recovery.append(f"{mode:6s} {corner:13s} {name:9s} {check:9s} {slack:9.3f}  {verdict}  {endpoint}")

    summary = [
        f"stage {args.stage}, parasitics {args.spef or 'placement estimate'}",
        "",
        "mode   corner        clock:tree       pins insertion  limit    skew limit",
    ] + rows + [
        "",
        "mode   corner        clock     check         slack",
    ] + recovery + [""]
    if failures:
        summary += ["FAIL"] + [f"  {line}" for line in failures]
    else:
        summary += ["PASS"]
    text = "\n".join(summary) + "\n"
    # A judgement of the saved reports against other limits leaves the
    # check's own summary as it was
    if not args.reports_only:
        (out / "summary.rpt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
