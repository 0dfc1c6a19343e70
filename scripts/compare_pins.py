import csv
import fnmatch
import sys

HEADER = ["edge", "pin", "layer", "position_um"]
MOVED = "smp_*"
MOVED_COUNT = 24


class Failure(Exception):
    pass


def pin_order(path):
    pins = {}
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != HEADER:
        raise Failure(f"{path} does not start with the header {','.join(HEADER)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
        edge, pin, layer, position = row
        if pin in pins:
            raise Failure(f"{path}: {pin} is listed twice")
        try:
            pins[pin] = (edge, layer, float(position))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed position {position}")
    if not pins:
        raise Failure(f"{path} lists no pin")
    return pins


def describe(place):
    edge, layer, position = place
    return f"{edge} {layer} {position:.3f}"


def same_places(pattern, reference_path, other_path):
    # the pins that match stand at the same edge, layer and position in both
    try:
        reference = pin_order(reference_path)
        other = pin_order(other_path)
    except (Failure, OSError) as error:
        print(f"FAIL pins: {error}")
        sys.exit(1)
    pins = sorted(pin for pin in reference if fnmatch.fnmatchcase(pin, pattern))
    failed = 0
    if not pins:
        print(f"FAIL pins: no pin of {reference_path} matches {pattern}")
        sys.exit(1)
    for pin in pins:
        if pin not in other:
            print(f"FAIL pins: {pin} is not in {other_path}")
            failed += 1
        elif other[pin] != reference[pin]:
            print(f"FAIL pins: {pin} stands at {describe(other[pin])}, not at {describe(reference[pin])}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"pass pins: the {len(pins)} pins {pattern} stand as in {reference_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--same":
        same_places(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py BASE_PINS ECO_PINS, or compare_pins.py --same PATTERN REFERENCE_PINS PINS")
    try:
        base = pin_order(sys.argv[1])
        eco = pin_order(sys.argv[2])
    except (Failure, OSError) as error:
        print(f"FAIL pins: {error}")
        sys.exit(1)

    failed = 0
    for pin in sorted(set(base) ^ set(eco)):
        print(f"FAIL pins: {pin} is in only one of the two pin orders")
        failed += 1
    sample = {pin for pin in base if fnmatch.fnmatchcase(pin, MOVED)}
    changed = {pin for pin in set(base) & set(eco) if base[pin] != eco[pin]}
    for pin in sorted(changed - sample):
        print(f"FAIL pins: {pin} moved from {describe(base[pin])} to {describe(eco[pin])}")
        failed += 1
    for pin in sorted(sample - changed):
        print(f"FAIL pins: sample-in pin {pin} stayed at {describe(base[pin])}")
        failed += 1
    if len(sample) != MOVED_COUNT:
        print(f"FAIL pins: {len(sample)} sample-in pins, expected {MOVED_COUNT}")
        failed += 1

    edges = sorted({(base[pin][0], base[pin][1], eco[pin][0], eco[pin][1]) for pin in changed & sample})
    for before_edge, before_layer, after_edge, after_layer in edges:
        count = sum(1 for pin in changed & sample
                    if base[pin][:2] == (before_edge, before_layer) and eco[pin][:2] == (after_edge, after_layer))
        print(f"     {count} sample-in pins from the {before_edge} edge on {before_layer} to the {after_edge} edge on {after_layer}")
    unchanged = len(set(base) & set(eco)) - len(changed)
    if failed:
        print(f"FAIL pins: {failed} differences beyond the {MOVED_COUNT} sample-in pins")
        sys.exit(1)
    print(f"pass pins: {len(changed)} sample-in pins moved, the other {unchanged} pins kept edge, layer and position")


if __name__ == "__main__":
    main()
