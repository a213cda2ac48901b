"""Event and alert comparison with timestamp tolerance"""

import sys

from .vectors import read_words

TOP_SOURCE = "top"

# (high, low) of the fields that carry a timestamp or a difference of two
EVENT_TOLERANT = {
    1: [(55, 24)],
    2: [(55, 24)],
    3: [(55, 24)],
    4: [(43, 28), (27, 0)],
}
ALERT_TOLERANT = [(39, 8), (7, 0)]


def event_key(word):
    kind = word >> 60
    if kind == 4:
        return (TOP_SOURCE, kind)
    return (word >> 58 & 3, kind)


def group_events(words):
    groups = {}
    for word in words:
        groups.setdefault(event_key(word), []).append(word)
    return groups


def near(expected, actual, fields):
    """True when the words agree exactly outside the fields and within 1 (modulo the field) inside them."""
    mask = 0
    for high, low in fields:
        width = high - low + 1
        field_mask = ((1 << width) - 1) << low
        mask |= field_mask
        difference = ((actual >> low) - (expected >> low)) % (1 << width)
        if difference not in (0, 1, (1 << width) - 1):
            return False
    return (expected & ~mask) == (actual & ~mask)


def compare_events(expected, actual):
    """Return a list of mismatch descriptions between two event word lists."""
    problems = []
    want = group_events(expected)
    have = group_events(actual)
    for key in sorted(set(want) | set(have), key=str):
        a = want.get(key, [])
        b = have.get(key, [])
        if len(a) != len(b):
            problems.append(f"source {key[0]} type {key[1]}: {len(a)} expected, {len(b)} seen")
        for index, (x, y) in enumerate(zip(a, b)):
            if not near(x, y, EVENT_TOLERANT.get(key[1], [])):
                problems.append(f"source {key[0]} type {key[1]} #{index}: expected {x:016X}, seen {y:016X}")
    return problems


def compare_alerts(expected, actual):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"alerts: {len(expected)} expected, {len(actual)} seen")
    for index, (x, y) in enumerate(zip(expected, actual)):
        if not near(x, y, ALERT_TOLERANT):
            problems.append(f"alert #{index}: expected {x:016X}, seen {y:016X}")
    return problems


def main(argv):
    if len(argv) != 3 or argv[0] not in ("evt", "dfs"):
        print("usage: python3 -m model.compare evt|dfs EXPECTED.hex SEEN.hex")
        return 2
    expected = read_words(argv[1])
    actual = read_words(argv[2])
    problems = compare_events(expected, actual) if argv[0] == "evt" else compare_alerts(expected, actual)
    for line in problems:
        print(line)
    print(f"{len(problems)} mismatches")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
