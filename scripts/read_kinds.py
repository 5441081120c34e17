#!/usr/bin/env python3
# First window reads of a probed run by block kind
import argparse
import re
import sys

KINDS = ("searched", "skipped", "merge-only")
TERMS = ("write-back", "current rows", "reference column", "collocated entry")
READ = re.compile(r"^read kinds: (\S+) block (\d+) (\S+): read at cycle (\d+), (-?\d+) cycles after its start point "
                  r"\(([a-z -]+)\), (-?\d+) after the write-back$")
NO_READ = re.compile(r"^read kinds: (\S+) block (\d+) (\S+): no candidate and no read$")
PROBE = re.compile(r"first window reads of (\S+) at the probe: (\d+) checked, (\d+) no-candidate blocks without a read; "
                   r"latest start term: write-back (\d+), current rows (\d+), reference column (\d+), collocated entry (\d+)$")
LARGEST = re.compile(r"largest wait at the probe: (-?\d+) cycles from the start point")
LOAD = re.compile(r"^case (\S+): \d+ pictures, ")
FAILURE = re.compile(r"bench: block (\d+) of (\S+) \((\d+), (\d+)\) first read its window (\d+) cycles after its start "
                     r"point \(([a-z -]+) at cycle (\d+)\)(, as found from its result)? \(cycle \d+\)$")


def fail(message):
    print(f"read_kinds: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Tally the probed first window reads of a run by block kind")
    parser.add_argument("log")
    parser.add_argument("--failures", action="store_true",
                        help="the run had a lowered bound: every kind must have failed at the probe")
    args = parser.parse_args()

    # Read the monitor's lines and the bench's summaries
    reads = {}
    no_reads = {}
    summaries = []
    largest = []
    failures = []
    loaded = 0
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            text = re.sub(r"^\[[^]]*\] ", "", line)
            if LOAD.match(text):
                loaded += 1
                continue
            match = READ.match(text)
            if match:
                key = (loaded, match[1], int(match[2]))
                if key in reads:
                    fail(f"block {key[2]} of {key[1]} was reported twice")
                reads[key] = (match[3], int(match[5]), match[6])
                continue
            match = NO_READ.match(text)
            if match:
                no_reads[(loaded, match[1], int(match[2]))] = match[3]
                continue
            match = PROBE.search(text)
            if match:
                summaries.append((loaded, match[1], int(match[2]), int(match[3]), [int(match[n]) for n in range(4, 8)]))
                continue
            match = LARGEST.search(text)
            if match:
                largest.append(int(match[1]))
                continue
            match = FAILURE.search(text)
            if match:
                failures.append((loaded, match[2], int(match[1]), int(match[5]), match[8] is not None))
            elif text.startswith("read kinds:"):
                fail(f"cannot read the line: {text}")

    if not summaries:
        fail(f"{args.log} holds no summary of the reads at the probe")
    if len(largest) != len(summaries):
        fail(f"{len(summaries)} summaries of the reads at the probe, but {len(largest)} largest waits")

    # Check the monitor against the bench, case by case
    for (instance, name, checked, exempt, terms), wait in zip(summaries, largest):
        case_reads = [value for key, value in reads.items() if key[:2] == (instance, name)]
        case_terms = [sum(1 for value in case_reads if value[2] == term) for term in TERMS]
        case_exempt = sum(1 for key in no_reads if key[:2] == (instance, name))
        case_wait = max((value[1] for value in case_reads), default=-1)
        if (len(case_reads), case_exempt, case_terms) != (checked, exempt, terms) or (checked and case_wait != wait):
            fail(f"case {name}: the monitor found {len(case_reads)} reads, {case_exempt} without a read, terms {case_terms}, "
                 f"largest wait {case_wait}; the bench {checked}, {exempt}, {terms}, {wait}")
    counted = sum(summary[2] for summary in summaries)
    if counted != len(reads):
        fail(f"the monitor found {len(reads)} reads, the bench checked {counted}")
    print(f"read_kinds: {len(reads)} reads and {len(no_reads)} blocks without a read in {len(summaries)} cases, "
          "as the bench counted them")

    # Tally by kind
    print(f"{'kind':<12}{'checked':>9}{'no read':>9}{'write-back':>12}{'current rows':>14}{'reference column':>18}"
          f"{'collocated entry':>18}{'largest wait':>14}")
    status = 0
    for kind in KINDS:
        kind_reads = [value for value in reads.values() if value[0] == kind]
        terms = [sum(1 for value in kind_reads if value[2] == term) for term in TERMS]
        exempt = sum(1 for value in no_reads.values() if value == kind)
        wait = max((value[1] for value in kind_reads), default=None)
        print(f"{kind:<12}{len(kind_reads):>9}{exempt:>9}{terms[0]:>12}{terms[1]:>14}{terms[2]:>18}{terms[3]:>18}"
              f"{'-' if wait is None else wait:>14}")
        if not kind_reads:
            print(f"read_kinds: FAIL, no {kind} block was checked")
            status = 1
    unknown = {value[0] for value in reads.values()} - set(KINDS)
    if unknown:
        fail(f"unknown block kinds {sorted(unknown)}")

    # Find the failures at the probe by kind
    if args.failures:
        probe_failures = [failure[:4] for failure in failures if not failure[4]]
        port_failures = sum(1 for failure in failures if failure[4])
        for kind in KINDS:
            found = [f for f in probe_failures if reads.get(f[:3], ("",))[0] == kind]
            print(f"read_kinds: {len(found)} {kind} blocks failed at the probe"
                  + (f", the first block {found[0][2]} of {found[0][1]} at {found[0][3]} cycles" if found else ""))
            if not found:
                print(f"read_kinds: FAIL, no {kind} block failed at the probe")
                status = 1
        print(f"read_kinds: {port_failures} searched blocks failed as found from res_tvalid")
    elif failures:
        print(f"read_kinds: FAIL, {len(failures)} blocks read their window past the bound")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
