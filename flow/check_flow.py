#!/usr/bin/env python3
import argparse
import os
import re
import sys

# check_setup's headings that the flow accepts: the resets are bounded by set_max_delay alone
ACCEPTED_SETUP_WARNINGS = {"input ports missing set_input_delay"}

# the timer's messages for a constraint that names an object that is not there, or that times nothing
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\] (.* not found\.|.* does nothing\b.*)$")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def setup_warnings(path):
    # "Warning: There are N <heading>." followed by the names, two spaces in
    warnings = {}
    heading = None
    for line in read_text(path).splitlines():
        found = re.match(r"Warning: There (?:are|is) (\d+) (.+?)\.?\s*$", line)
        if found:
            heading = found.group(2)
            warnings[heading] = {"count": int(found.group(1)), "names": []}
        elif line.startswith("  ") and heading:
            warnings[heading]["names"].append(line.strip())
        elif line.strip():
            raise Failure(f"{path}: unread line '{line.strip()[:80]}'")
    return warnings


def read_summary(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["check", "clock", "worst_ns", "total_ns", "failing"]:
        raise Failure(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{path}: unread line '{line[:80]}'")
        check, clock, worst, total, failing = fields
        rows[(check, clock)] = (float(worst) if worst else None, float(total), int(failing))
    for check in ("setup", "hold"):
        if (check, "all") not in rows:
            raise Failure(f"{path}: no {check} figures")
    return rows


def pending_figure(path, key):
    try:
        text = open(path).read()
    except FileNotFoundError:
        return None
    for line in text.splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            found = re.search(r"-?\d+(?:\.\d+)?", fields[1] if len(fields) > 1 else "")
            if not found:
                raise Failure(f"{path}: the row {key} gives no figure")
            return float(found.group(0))
    return None


def check_stage(args, report):
    warnings = setup_warnings(f"{args.report_dir}/check_setup.txt")
    unread = set(read_text(f"{args.report_dir}/unread_inputs.txt").split())
    for heading, found in warnings.items():
        names = found["names"]
        if heading == "unconstrained endpoints":
            names = [name for name in names if name not in unread]
            if len(names) < found["count"] - len(unread & set(found["names"])):
                raise Failure(f"check_setup lists {found['count']} unconstrained endpoints and names {len(found['names'])}")
            report(f"{len(names)} unconstrained endpoints, beside {len(unread)} inputs that drive nothing"
                   + (f": {', '.join(names[:5])}" if names else ""), not names)
        elif heading in ACCEPTED_SETUP_WARNINGS:
            print(f"note: {found['count']} {heading}: {', '.join(names)}")
        else:
            report(f"{found['count']} {heading}" + (f": {', '.join(names[:5])}" if names else ""), False)

    if "unconstrained endpoints" not in warnings:
        report("0 unconstrained endpoints", True)

    rows = read_summary(f"{args.report_dir}/summary.tsv")
    worst, total, failing = rows[("setup", "all")]
    hold_worst, hold_total, hold_failing = rows[("hold", "all")]
    print(f"setup worst {worst:.3f} ns, total {total:.3f} ns, {failing} endpoints; "
          f"hold worst {hold_worst:.3f} ns, {hold_failing} endpoints")
    if worst < 0:
        listed = pending_figure(args.pending, args.key)
        if listed is None:
            report(f"setup slack {worst:.3f} ns, and {args.pending} has no row {args.key}", False)
        else:
            report(f"setup slack {worst:.3f} ns against {listed:.3f} ns in {args.pending}", worst >= listed - 0.0005)
    if args.hold:
        report(f"hold slack {hold_worst:.3f} ns", hold_worst >= 0)

    for line in read_text(f"{args.report_dir}/power_grid.txt").splitlines():
        found = re.match(r"(\S+): (pass|fail)(.*)$", line)
        if not found:
            raise Failure(f"power_grid.txt: unread line '{line[:80]}'")
        report(f"supply {found.group(1)} connected{found.group(3)}", found.group(2) == "pass")


def check_constraints(args, report):
    # every constraint that the flow read names an object of the design
    for path in args.logs:
        unmatched = [line.strip() for line in read_text(path).splitlines() if UNMATCHED.search(line)]
        report(f"{path}: {len(unmatched)} constraints that match nothing"
               + (f", first: {unmatched[0][:120]}" if unmatched else ""), not unmatched)


def check_overflow(args, report):
    # after the repairs that follow global routing, no gcell edge may carry more wires than it has free tracks
    # the router's congestion report counts overflow against the platform's 20% reserve, and only its log
    # counts the free tracks, which are what detailed routing fills
    log = read_text(args.log).splitlines()
    command = f"-congestion_report_file {args.report}"
    calls = [index for index, line in enumerate(log) if line.startswith("global_route") and command in line]
    if not calls:
        raise Failure(f"{args.log}: no global route that writes {args.report}")
    if not any(line.startswith("Elapsed time: ") for line in log[calls[-1]:]):
        raise Failure(f"{args.log}: the global route step did not finish")
    short = 0
    pattern = re.compile(args.short_pattern)
    clear = re.compile(args.clear_pattern)
    for line in log[calls[-1] + 1:]:
        if not line.startswith(("[", "wrote ")):
            break
        found = pattern.search(line)
        summary = re.search(r"GRT-9012\].* and ([0-9]+) gcell edges short of free tracks", line)
        if found:
            short = int(found.group(1))
        elif summary:
            # the summary of the die repeats the count of the line before it, or gives a larger one
            short = max(short, int(summary.group(1)))
        elif clear.search(line):
            short = 0
        elif "free tracks" in line:
            raise Failure(f"{args.log}: unread line '{line[:100]}'")

    written = any(line.startswith("wrote ") and args.report in line for line in log[calls[-1] + 1:])
    if written:
        text = read_text(args.report)
        entries = re.findall(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$", text, re.M)
        markers = len(re.findall(r"^violation type:", text, re.M))
        if len(entries) != markers:
            raise Failure(f"{args.report}: {markers} violations, {len(entries)} of them read")
        reserve = sum(int(congestion) for _, _, congestion in entries)
        print(f"note: {reserve} tracks over the reserve of the platform on {len(entries)} gcell edges")
    elif os.path.exists(args.report):
        raise Failure(f"{args.report}: older than the log, which does not write it")
    report(f"global route leaves {short} gcell edges with more wires than free tracks, at most {args.short_limit}",
           short <= args.short_limit)


def check_drc(args, report):
    text = read_text(args.report)
    count = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and count == 0:
        raise Failure(f"{args.report}: no violation entries in a report that is not empty")
    listed = pending_figure(args.pending, args.key)
    if listed is None:
        report(f"detailed routing leaves {count} violations, and {args.pending} has no row {args.key}", count == 0)
    else:
        report(f"detailed routing leaves {count} violations against {listed:.0f} in {args.pending}", count <= listed)


def main():
    parser = argparse.ArgumentParser(description="the flow's own gates for CI")
    modes = parser.add_subparsers(dest="mode", required=True)
    stage = modes.add_parser("stage", help="constraint coverage, slack and supplies of a stage report")
    stage.add_argument("report_dir")
    stage.add_argument("--pending", default="signoff/pending")
    stage.add_argument("--key", required=True, help="row of the pending list that may hold negative setup slack")
    stage.add_argument("--hold", action="store_true", help="fail on negative hold slack too")
    constraints = modes.add_parser("constraints", help="constraints that match nothing, from the flow's logs")
    constraints.add_argument("logs", nargs="+")
    overflow = modes.add_parser("overflow", help="overflow after global routing")
    overflow.add_argument("report", help="the router's congestion report")
    overflow.add_argument("--log", required=True, help="the log of the global route step")
    overflow.add_argument("--short-limit", type=int, default=0, help="gcell edges short of free tracks that may stay")
    overflow.add_argument("--short-pattern", required=True,
                          help="expression for the router's count of gcell edges short of free tracks, as its first group")
    overflow.add_argument("--clear-pattern", required=True,
                          help="expression for the router's line that no gcell edge is short of free tracks")
    drc = modes.add_parser("drc", help="violations left by detailed routing")
    drc.add_argument("report", help="the router's violation report")
    drc.add_argument("--pending", default="signoff/pending")
    drc.add_argument("--key", required=True, help="row of the pending list that may hold a violation count")
    args = parser.parse_args()

    failures = []

    def report(text, ok):
        print(f"{'pass' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    try:
        {"stage": check_stage, "constraints": check_constraints, "overflow": check_overflow,
         "drc": check_drc}[args.mode](args, report)
    except (Failure, ValueError) as error:
        print(f"check_flow: {error}")
        sys.exit(2)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
