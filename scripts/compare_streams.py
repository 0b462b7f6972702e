import argparse
import sys

KINDS = ("issue", "write", "output")


def fail(text):
    print(f"compare_streams: FAIL: {text}")
    sys.exit(1)


def read_log(path):
    streams = {kind: [] for kind in KINDS}
    passed = False
    try:
        with open(path) as log:
            for line in log:
                words = line.split()
                if words[:1] == ["STREAM"] and len(words) > 2 and words[1] in streams:
                    streams[words[1]].append(" ".join(words[2:]))
                elif line.startswith("BENCH PASS"):
                    passed = True
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return streams, passed


def first_difference(reference, candidate):
    for index, (expected, seen) in enumerate(zip(reference, candidate)):
        if expected != seen:
            return index, expected, seen
    index = min(len(reference), len(candidate))
    expected = reference[index] if index < len(reference) else "(end of stream)"
    seen = candidate[index] if index < len(candidate) else "(end of stream)"
    return index, expected, seen


def main():
    parser = argparse.ArgumentParser(description="Compare the stream lines of two simulation logs cycle by cycle.")
    parser.add_argument("reference", help="log of the unchanged RTL")
    parser.add_argument("candidate", help="log of the changed RTL")
    parser.add_argument("--name", default="", help="run name for the report")
    arguments = parser.parse_args()

    reference, reference_passed = read_log(arguments.reference)
    candidate, candidate_passed = read_log(arguments.candidate)
    label = f"{arguments.name}: " if arguments.name else ""

    # The reference must have run to its pass line and printed every stream, or there is
    # nothing to compare against.
    if not reference_passed:
        fail(f"{label}the reference log {arguments.reference} has no BENCH PASS")
    for kind in KINDS:
        if not reference[kind]:
            fail(f"{label}the reference log holds no {kind} lines")

    equal = True
    counts = []
    for kind in KINDS:
        counts.append(f"{len(reference[kind])} {kind}")
        if reference[kind] != candidate[kind]:
            equal = False
            index, expected, seen = first_difference(reference[kind], candidate[kind])
            print(f"compare_streams: {label}{kind} stream differs at item {index} "
                  f"({len(reference[kind])} in the reference, {len(candidate[kind])} in the candidate)")
            print(f"  reference: {expected}")
            print(f"  candidate: {seen}")
    if not candidate_passed:
        equal = False
        print(f"compare_streams: {label}the candidate log {arguments.candidate} has no BENCH PASS")

    if not equal:
        fail(f"{label}streams differ")
    print(f"compare_streams: {label}identical, {', '.join(counts)}")


if __name__ == "__main__":
    main()
