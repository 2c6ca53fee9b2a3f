#!/usr/bin/env python3
"""Setup slack estimated at global route against extracted slack on the worst endpoints (15 ps for 95%)."""

import argparse
import statistics

from own_common import CannotRun, endpoint_slack, extraction, read_slacks, run_check

WINDOW_PS = 15.0
LEAST_SHARE_PCT = 95.0
ENDPOINTS = 1000


def tables(arguments):
    if arguments.estimated_table or arguments.extracted_table:
        if not (arguments.estimated_table and arguments.extracted_table):
            raise CannotRun("--estimated-table and --extracted-table go together")
        return (read_slacks(arguments.estimated_table), read_slacks(arguments.extracted_table),
                f"{arguments.estimated_table} against {arguments.extracted_table}")
    spef, _ = extraction(arguments.final, arguments.work)
    estimated = endpoint_slack(arguments.estimated, "global_routing", f"{arguments.out}/estimated.tsv", arguments.sdc)
    extracted = endpoint_slack(arguments.final, spef, f"{arguments.out}/extracted.tsv", arguments.sdc)
    return estimated, extracted, f"{arguments.estimated} against {arguments.final}"


def check(arguments):
    estimated, extracted, source = tables(arguments)

    # Worst endpoints by sign-off's view
    # An endpoint that the estimate does not time counts as a miss.
    worst = sorted(extracted, key=lambda pin: extracted[pin])[:ENDPOINTS]
    differences = {pin: 1000.0 * (estimated[pin] - extracted[pin]) for pin in worst if pin in estimated}
    missing = [pin for pin in worst if pin not in estimated]
    inside = sum(1 for value in differences.values() if abs(value) <= WINDOW_PS)
    share = 100.0 * inside / len(worst)
    offset = statistics.fmean(differences.values()) if differences else float("nan")
    spread = statistics.pstdev(differences.values()) if len(differences) > 1 else 0.0

    passed = share >= LEAST_SHARE_PCT
    line = (f"{share:.1f}% of the {len(worst)} worst endpoints within {WINDOW_PS:.0f} ps "
            f"(at least {LEAST_SHARE_PCT:.0f}%), mean offset {offset:+.1f} ps (estimated minus extracted)")
    details = [f"spread {spread:.1f} ps, {len(missing)} not timed in the estimate, "
               f"worst extracted slack {1000 * extracted[worst[0]]:+.1f} ps, "
               f"worst estimated slack {1000 * min(estimated.values()):+.1f} ps"]
    details += [f"{value:+7.1f} ps  {pin} (extracted {1000 * extracted[pin]:+.1f}, estimated {1000 * estimated[pin]:+.1f})"
                for pin, value in sorted(differences.items(), key=lambda item: -abs(item[1]))[:5]]
    details += [f"not in the estimate: {pin}" for pin in missing[:3]]
    details.append(f"from {source}")
    return passed, line, details


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", default="build/pnr/grt.odb")
    parser.add_argument("--final", default="build/pnr/final.odb")
    parser.add_argument("--sdc", default="constraints/flow.sdc")
    parser.add_argument("--work", default="build/own/extract")
    parser.add_argument("--out", default="build/own/slack")
    parser.add_argument("--estimated-table", help="slack rows in place of the global-route session")
    parser.add_argument("--extracted-table", help="slack rows in place of the extracted session")
    run_check("slack_correlation", lambda: check(parser.parse_args()))
