#!/usr/bin/env python3
"""Written setup margins of placement, clock tree and global route, and no endpoint that met its clock tree
target failing at sign-off."""

import argparse
import re
from pathlib import Path

from own_common import CannotRun, endpoint_slack, extraction, need, read_slacks, run_check

STAGES = {"placement": "place.tcl", "clock tree": "cts.tcl", "global route": "route.tcl"}


def margins(flow_dir):
    """{stage: ps} from each stage script's 'set setup_margin N'."""
    found, absent = {}, []
    for stage, script in STAGES.items():
        path = Path(flow_dir) / script
        values = re.findall(r"^\s*set\s+setup_margin\s+(\S+)\s*$", path.read_text(), re.M) if path.is_file() else []
        if len(values) != 1:
            absent.append(f"{path} {'is missing' if not path.is_file() else 'sets setup_margin %d times' % len(values)}")
            continue
        try:
            found[stage] = float(values[0])
        except ValueError:
            absent.append(f"{path} sets setup_margin to '{values[0]}'")
    return found, absent


def signoff_tables(folder, final):
    """Sign-off's setup facts at SS for every mode, if they are at least as new as the final database."""
    tables = sorted(Path(folder).glob("timing/*/SS/sta.tsv"))
    if tables and Path(final).is_file() and all(table.stat().st_mtime >= Path(final).stat().st_mtime for table in tables):
        return tables
    return []


def check(arguments):
    found, absent = margins(arguments.flow)
    written = ", ".join(f"{stage} {value:g} ps" for stage, value in found.items())
    if absent:
        return False, f"setup margin not written: {'; '.join(absent)}", [f"written: {written or 'none'}"]

    if arguments.cts_table:
        after_tree = read_slacks(arguments.cts_table)
        tree_source = arguments.cts_table
    else:
        after_tree = endpoint_slack(arguments.cts, "placement", f"{arguments.out}/cts.tsv", arguments.sdc)
        tree_source = f"{arguments.cts} (placement parasitics)"
    if arguments.final_table:
        final, final_source = read_slacks(arguments.final_table), arguments.final_table
    elif tables := signoff_tables(arguments.signoff, arguments.final):
        final = {}
        for table in tables:
            for pin, slack in read_slacks(table).items():
                final[pin] = min(slack, final.get(pin, slack))
        final_source = f"{arguments.signoff}/timing ({', '.join(table.parts[-3] for table in tables)} at SS, the worst of each endpoint)"
    else:
        spef, _ = extraction(arguments.final, arguments.work)
        final = endpoint_slack(arguments.final, spef, f"{arguments.out}/extracted.tsv", arguments.sdc)
        final_source = f"{arguments.final} (own extraction, {arguments.sdc} at SS)"

    # Endpoints that met the clock tree's margin
    margin = found["clock tree"] / 1000.0
    # Sign-off holds the test enables constant in every mode, so their endpoints are not timed there and
    # cannot fail. Names that do not match would look the same, so the endpoints that sign-off times must
    # be found after the tree.
    met = [pin for pin, slack in after_tree.items() if slack >= margin]
    judged = [pin for pin in met if pin in final]
    unseen = len(met) - len(judged)
    strangers = [pin for pin in final if pin not in after_tree]
    if len(strangers) > 0.01 * len(final):
        raise CannotRun(f"{len(strangers)} of {len(final)} endpoints timed at sign-off are not timed after the tree, "
                        f"such as {strangers[0]}")
    failing = sorted((pin for pin in judged if final[pin] < 0), key=lambda pin: final[pin])

    passed = not failing
    line = (f"margins {written}; {len(failing)} of {len(judged)} endpoints at or above the clock tree margin fail "
            f"at sign-off" + (f", worst {1000 * final[failing[0]]:+.1f} ps" if failing else ""))
    under = len(after_tree) - len(met)
    details = [f"{under} endpoints under the clock tree margin, worst {1000 * min(after_tree.values()):+.1f} ps; "
               f"worst final slack {1000 * min(final.values()):+.1f} ps; {unseen} not timed at sign-off"]
    details += [f"{1000 * final[pin]:+7.1f} ps at sign-off, {1000 * after_tree[pin]:+.1f} ps after the tree: {pin}"
                for pin in failing[:5]]
    details.append(f"after the tree: {tree_source}")
    details.append(f"sign-off: {final_source}")
    return passed, line, details


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="flow", help="folder of place.tcl, cts.tcl and route.tcl")
    parser.add_argument("--cts", default="build/pnr/cts.odb")
    parser.add_argument("--final", default="build/pnr/final.odb")
    parser.add_argument("--signoff", default="build/signoff", help="a sign-off run's output folder")
    parser.add_argument("--sdc", default="constraints/flow.sdc")
    parser.add_argument("--work", default="build/own/extract")
    parser.add_argument("--out", default="build/own/slack")
    parser.add_argument("--cts-table", help="slack rows in place of the clock tree session")
    parser.add_argument("--final-table", help="slack rows in place of sign-off's")
    run_check("stage_margins", lambda: check(parser.parse_args()))
