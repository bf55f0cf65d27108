#!/usr/bin/env python3
"""Verdicts of the race benches, against the list of known misses or for the mutants."""

import re
import sys

STATUS_LINE = re.compile(r"^simulator exit status (\d+)$")


def read_log(path):
    try:
        with open(path) as log:
            return log.read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]


def race_result(path, race):
    """PASS, FAIL or NONE for one race in a bench log, with the text to print."""
    lines = read_log(path)
    statuses = [STATUS_LINE.match(line) for line in lines]
    statuses = [int(match.group(1)) for match in statuses if match]
    verdicts = [line for line in lines if re.match(rf"^RACE {re.escape(race)} (PASS$|FAIL: )", line)]

    if len(statuses) != 1:
        return "NONE", f"no exit status in {path}"
    if statuses[0] != 0:
        return "NONE", f"the simulation ended with status {statuses[0]} (see {path})"
    if len(verdicts) != 1:
        return "NONE", f"{len(verdicts)} verdict lines in {path}"
    if verdicts[0].endswith(" PASS"):
        return "PASS", ""
    return "FAIL", verdicts[0].split(" FAIL: ", 1)[1]


def read_misses(path, races):
    misses = {}
    problems = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                problems.append(f"{path}:{number}: a race name and its reason are needed")
            elif fields[0] not in races:
                problems.append(f"{path}:{number}: no bench has a race {fields[0]}")
            elif fields[0] in misses:
                problems.append(f"{path}:{number}: {fields[0]} is listed twice")
            else:
                misses[fields[0]] = fields[1]
    return misses, problems


def pairs(arguments):
    result = []
    for argument in arguments:
        name, separator, path = argument.partition("=")
        if not separator or not name or not path:
            sys.exit(f"expected NAME=LOG, got {argument}")
        result.append((name, path))
    return result


def run_tests(misses_path, arguments):
    races = pairs(arguments)
    misses, problems = read_misses(misses_path, {race for race, _ in races})
    for problem in problems:
        print(problem)
    failed = len(problems)

    for race, path in races:
        result, text = race_result(path, race)
        listed = race in misses
        if result == "PASS" and not listed:
            print(f"RACE {race} PASS")
        elif result == "PASS":
            print(f"RACE {race} FAIL: passes, but is listed as a known miss")
            failed += 1
        elif result == "FAIL" and listed:
            print(f"RACE {race} MISS (listed): {text}")
        else:
            print(f"RACE {race} FAIL: {text}")
            failed += 1

    print(f"race tests: {'FAIL' if failed else 'PASS'} ({len(races)} races, {len(misses)} listed as known misses)")
    return 1 if failed else 0


def run_mutants(arguments):
    survivors = 0
    mutants = pairs(arguments)
    for name, path in mutants:
        mutant, separator, race = name.partition(":")
        if not separator:
            sys.exit(f"expected MUTANT:RACE=LOG, got {name}={path}")
        result, text = race_result(path, race)
        if result == "FAIL":
            print(f"MUTANT {mutant} killed: RACE {race} FAIL: {text}")
        elif result == "PASS":
            print(f"MUTANT {mutant} SURVIVED: RACE {race} passes")
            survivors += 1
        else:
            print(f"MUTANT {mutant} FAIL: {text}")
            survivors += 1

    print(f"race mutants: {'FAIL' if survivors else 'PASS'} ({len(mutants) - survivors} of {len(mutants)} killed)")
    return 1 if survivors else 0


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "tests":
        sys.exit(run_tests(sys.argv[2], sys.argv[3:]))
    if len(sys.argv) >= 3 and sys.argv[1] == "mutants":
        sys.exit(run_mutants(sys.argv[2:]))
    sys.exit("usage: verdicts.py tests MISSES RACE=LOG ... | verdicts.py mutants MUTANT:RACE=LOG ...")
