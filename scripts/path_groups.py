#!/usr/bin/env python3
import argparse
import re
import sys

CORE_CLOCK = "core_clk"
PERIOD_STEP_PS = 176.0

RETURN_REGISTERS = r"^u_core\.u_wakeup\.return_(miss|refill|tag)_q"
LOOP_SOURCES = r"(alu_onehot_grant_q|load_onehot_grant_q|^u_core\.u_wakeup\.delay_|\.u_slice\.|\.u_load_select\.)"

# first match wins; each rule is (group, endpoint pattern, startpoint pattern)
GROUPS = [
    ("return capture", RETURN_REGISTERS, None),
    ("return fan-out (G+8)", None, RETURN_REGISTERS),
    ("dispatch valid and root gate enables", r"^u_clocks\..*_gate\.u_icg/ENA$", None),
    ("dispatch valid and root gate enables", None, r"^disp_valid\["),
    ("SRAM pins", r"\.u_macro/", None),
    ("SRAM pins", None, r"\.u_macro/"),
    ("issue outputs", r"^iss_", None),
    ("load select", r"(\.load_onehot_grant_q|\.u_slice\.load_issued_q)", LOOP_SOURCES),
    ("wakeup loop", r"(\.alu_onehot_grant_q|\.u_slice\.(ready_q|vector_q|occupied_q|op_issued_q))", LOOP_SOURCES),
    ("dispatch history compare", r"\.u_slice\.", r"^u_core\.u_dispatch\.(g_lane|u_history)"),
]
REST = "rest"
GROUP_ORDER = []
for name, _, _ in GROUPS:
    if name not in GROUP_ORDER:
        GROUP_ORDER.append(name)
GROUP_ORDER.append(REST)

SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst"}
MAX_CHECKS = {"setup", "output setup", "recovery"}
TRIAL_HEADER = ["endpoint", "startpoint", "capture_clock", "launch_clock", "slack_ps"]


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in GROUPS:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return REST


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def read_signoff(path):
    """Worst setup slack of each endpoint, in ps, with the capture and launch clocks that the
    registers' clock pins and the port delays give."""
    sinks = {}
    port_clocks = {}
    slacks = []
    with open(path) as report:
        for number_of_line, line in enumerate(report, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in SIGNOFF_KINDS:
                raise ReportError(f"{where}: unknown line kind '{kind}'")
            if kind == "sink":
                if len(fields) != 4:
                    raise ReportError(f"{where}: a sink line has {len(fields)} fields, not 4")
                instance = instance_of(plain(fields[2]))
                if instance is None:
                    raise ReportError(f"{where}: sink '{fields[2]}' is not a pin")
                sinks.setdefault(instance, set()).add(fields[1])
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = [word[len("clocks:"):] for word in fields if word.startswith("clocks:")]
                port = [word[len("ports:"):] for word in fields if word.startswith("ports:")]
                if len(clock) != 1 or len(port) != 1:
                    raise ReportError(f"{where}: a port delay without one clock and one port")
                port_clocks.setdefault(plain(port[0]), set()).add(clock[0])
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ReportError(f"{where}: a slack line that can't be read")
                if fields[1] == "max" and fields[2] in MAX_CHECKS:
                    slacks.append((plain(fields[5]), plain(fields[6]), number(fields[4], where) * 1000.0))
                elif fields[1] == "max" and fields[2] not in MAX_CHECKS:
                    raise ReportError(f"{where}: unknown late check '{fields[2]}'")
    if not slacks:
        raise ReportError(f"{path}: no setup slack")

    def clocks_of(pin):
        instance = instance_of(pin)
        if instance is None:
            return port_clocks.get(pin, set())
        return sinks.get(instance, set())

    endpoints = []
    for endpoint, startpoint, slack in slacks:
        endpoints.append((endpoint, startpoint, clocks_of(endpoint), clocks_of(startpoint), slack))
    return endpoints


def read_trial(path):
    endpoints = []
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header != TRIAL_HEADER:
            raise ReportError(f"{path}:1: header is not {' '.join(TRIAL_HEADER)}")
        for number_of_line, line in enumerate(report, 2):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TRIAL_HEADER):
                raise ReportError(f"{where}: {len(fields)} fields, not {len(TRIAL_HEADER)}")
            endpoint, startpoint, capture, launch, slack = fields
            clocks = [set() if clock == "-" else {clock} for clock in (capture, launch)]
            endpoints.append((plain(endpoint), plain(startpoint), clocks[0], clocks[1], number(slack, where)))
    if not endpoints:
        raise ReportError(f"{path}: no endpoint")
    return endpoints


def group_endpoints(endpoints):
    """Paths bound by the core period (captured by the core clock, or launched by it into
    another clock under a crossing's delay limit), worst per endpoint, by group. Paths with no
    clock at either end (the fabric and test resets' delay limits) are left out."""
    worst = {}
    for endpoint, startpoint, capture, launch, slack in endpoints:
        if CORE_CLOCK not in capture and CORE_CLOCK not in launch:
            continue
        if endpoint not in worst or slack < worst[endpoint][1]:
            worst[endpoint] = (startpoint, slack)
    groups = {name: [] for name in GROUP_ORDER}
    for endpoint, (startpoint, slack) in worst.items():
        groups[classify(endpoint, startpoint)].append((slack, endpoint, startpoint))
    for members in groups.values():
        members.sort()
    return groups


def clock_summary(endpoints):
    worst = {}
    for endpoint, _, capture, _, slack in endpoints:
        clock = next(iter(capture)) if capture else "unclocked"
        key = (clock, endpoint)
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    summary = {}
    for (clock, _), slack in worst.items():
        least, total, count = summary.get(clock, (slack, 0.0, 0))
        summary[clock] = (min(least, slack), total + min(slack, 0.0), count + 1)
    return summary


def figure(value):
    return f"{value:+.1f}"


def table(signoff, trial, margin):
    rows = [["Path group", "Endpoints", "Sign-off worst", "Under 0", f"Under {margin:.0f}",
             "Trial worst", "Trial under 0"]]
    for name in GROUP_ORDER:
        released = signoff.get(name, []) if signoff else []
        trialled = trial.get(name, []) if trial else []
        rows.append([
            name,
            str(len(trialled if trial else released)),
            figure(released[0][0]) if released else "",
            str(sum(1 for slack, _, _ in released if slack < 0)) if signoff else "",
            str(sum(1 for slack, _, _ in released if slack < margin)) if signoff else "",
            figure(trialled[0][0]) if trialled else "",
            str(sum(1 for slack, _, _ in trialled if slack < 0)) if trial else "",
        ])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="setup slack per endpoint by path group, from sign-off's timing facts of one mode and "
                    "corner and from a trial layout's endpoint report")
    parser.add_argument("--signoff", help="sign-off's sta.tsv of func at SS")
    parser.add_argument("--trial", help="endpoint_slack.tsv of a trial layout")
    parser.add_argument("--margin", type=float, default=PERIOD_STEP_PS,
                        help="margin in ps that the endpoints under it are counted for (default 176)")
    parser.add_argument("--worst", help="file for the worst endpoint of each group, of the trial if given")
    parser.add_argument("--list", type=int, default=0, help="list so many worst endpoints of each group")
    parser.add_argument("--strict", action="store_true", help="fail on any endpoint left in the rest")
    arguments = parser.parse_args()
    if not arguments.signoff and not arguments.trial:
        parser.error("give --signoff, --trial or both")

    try:
        signoff = group_endpoints(read_signoff(arguments.signoff)) if arguments.signoff else None
        trial_endpoints = read_trial(arguments.trial) if arguments.trial else None
        trial = group_endpoints(trial_endpoints) if arguments.trial else None
    except (ReportError, OSError) as error:
        print(f"path_groups: {error}", file=sys.stderr)
        return 2

    print(table(signoff, trial, arguments.margin))
    if arguments.trial:
        print(f"\nworst slack and total negative slack by capture clock, {arguments.trial}")
        for clock, (worst, total, count) in sorted(clock_summary(trial_endpoints).items()):
            print(f"  {clock}: worst {worst:+.1f} ps, total {total:.1f} ps over {count} endpoints")
    for label, groups in (("sign-off", signoff), ("trial", trial)):
        if groups is None or arguments.list == 0:
            continue
        print(f"\nworst endpoints, {label}")
        for name in GROUP_ORDER:
            for slack, endpoint, startpoint in groups[name][:arguments.list]:
                print(f"  {name}: {slack:+.1f} ps, {startpoint} to {endpoint}")

    if arguments.worst:
        chosen = trial if trial is not None else signoff
        with open(arguments.worst, "w") as out:
            for name in GROUP_ORDER:
                if chosen[name]:
                    slack, endpoint, startpoint = chosen[name][0]
                    out.write(f"{name}\t{endpoint}\t{startpoint}\t{slack:.1f}\n")

    if arguments.strict:
        left = sum(len(groups[REST]) for groups in (signoff, trial) if groups is not None)
        if left:
            print(f"path_groups: {left} endpoints fall in no group but the rest", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
