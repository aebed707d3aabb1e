#!/usr/bin/env python3
"""Close a CI run: the result of each step, the misses that signoff/pending lists, and the counts."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import own_rows  # noqa: E402


def read_result(path):
    """Result, seconds and start time (epoch seconds, None if not written) of one step."""
    if not path.is_file():
        return "did not run", "-", None
    fields = path.read_text().split()
    start = int(fields[2]) if len(fields) > 2 else None
    return fields[0], fields[1], start


def main():
    folder = Path(sys.argv[1])
    steps = sys.argv[2:]
    rows = own_rows()
    results = {step: read_result(folder / f"{step}.result") for step in steps}
    starts = [start for _, _, start in results.values() if start is not None]
    first = min(starts) if starts else None
    passed = failed = 0
    listed = []
    print(f"{'step':24s} {'result':14s} {'start s':>8s} {'seconds':>8s}")
    for step in steps:
        result, seconds, start = results[step]
        offset = "-" if start is None or first is None else str(start - first)
        note = ""
        if result == "passed" and step in rows:
            result = "failed"
            note = "passes, but signoff/pending still lists it: remove the row"
        elif result != "passed" and step in rows:
            result = "listed miss"
            note = rows[step]
        elif result == "did not run":
            result = "failed"
            note = "did not run"
        elif result != "passed":
            result = "failed"
            note = f"see {folder / step}.log"
        print(f"{step:24s} {result:14s} {offset:>8s} {seconds:>8s}  {note}".rstrip())
        if result == "passed":
            passed += 1
        elif result == "listed miss":
            listed.append(step)
        else:
            failed += 1
    ends = [start + int(seconds) for _, seconds, start in results.values() if start is not None]
    if starts:
        print(f"steps ran for {max(ends) - first} s from the first start to the last end")
    if listed:
        print(f"misses listed in signoff/pending, not counted below: {', '.join(listed)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
