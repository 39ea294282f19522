#!/usr/bin/env python3
# ============================================================================
# mutant_patch_map.py : drawn mutants against an ECO's patched lines
# ============================================================================
"""Tells, for each mutant of a sign-off mutants.csv, whether it lies in the
logic that the ECO's RTL patches added or changed in the patched copy.
Patches are given in the order make applies them, so the lines of an earlier
patch are carried through the later ones."""

import argparse
import csv
import os
import re
import sys

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
PLACE = re.compile(r"^(?P<path>[^:\s]+\.s?vh?):(?P<line>\d+): ")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\b"
                         r"(?:\s*\[[^\]]*\])*\s*(?P<name>[A-Za-z_]\w*)")
HIERARCHY = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?(?:\.[A-Za-z_]\w*(?:\[\d+\])?)+")
LOGIC_OF = re.compile(r"in the logic of (?P<name>[\w.\[\]]+)")


def fail(errors):
    for error in errors:
        print(f"mutant_patch_map: {error}", file=sys.stderr)
    print(f"mutant_patch_map: FAIL, {len(errors)} error(s)", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Patch reading
# ----------------------------------------------------------------------------
def read_patch(path):
    """Files of a -p1 patch, each a list of hunks (old start, new start, lines)."""
    files = {}
    hunks = None
    remaining = 0
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().split("\n")
    for number, text in enumerate(lines, 1):
        if remaining > 0:
            if text.startswith("\\"):
                continue
            kind = text[:1] or " "
            if kind not in " +-":
                raise ValueError(f"{path}:{number}: unexpected line inside a hunk")
            hunks[-1][2].append((kind, text[1:]))
            if kind != "+":
                remaining -= 1
            if kind != "-":
                remaining -= 1
            continue
        if text.startswith("+++ "):
            target = text[4:].split("\t")[0]
            if target == "/dev/null":
                hunks = None
                continue
            target = target.split("/", 1)[1]
            hunks = files.setdefault(target, [])
        elif text.startswith("@@"):
            match = HUNK.match(text)
            if not match or hunks is None:
                raise ValueError(f"{path}:{number}: hunk header not understood")
            old_start, old_count, new_start, new_count = match.groups()
            old_count = 1 if old_count is None else int(old_count)
            new_count = 1 if new_count is None else int(new_count)
            hunks.append((int(old_start), int(new_start), []))
            remaining = old_count + new_count
    if remaining > 0:
        raise ValueError(f"{path}: last hunk is cut short")
    if not files:
        raise ValueError(f"{path}: no patched file found")
    return files


def new_line_of(hunks, old):
    """Line number after the patch of an old line, or None if it was removed."""
    offset = 0
    for old_start, new_start, body in hunks:
        if old < old_start:
            break
        old_line, new_line = old_start, new_start
        for kind, _ in body:
            if kind == " ":
                if old_line == old:
                    return new_line
                old_line += 1
                new_line += 1
            elif kind == "-":
                if old_line == old:
                    return None
                old_line += 1
            else:
                new_line += 1
        offset = new_line - old_line
    return old + offset


def declared(texts):
    names = set()
    for text in texts:
        match = DECLARATION.match(text)
        if match:
            names.add(match["name"])
    return names


def patched_lines(patches):
    """Per file: patched line numbers of the final copy (patch, text), and the
    signals that the patches declare and the released file does not."""
    marks = {}
    signals = {}
    deletions = []
    for path in patches:
        label = os.path.basename(os.path.dirname(os.path.abspath(path))) or path
        for target, hunks in read_patch(path).items():
            carried = {}
            for line, mark in marks.get(target, {}).items():
                moved = new_line_of(hunks, line)
                if moved is not None:
                    carried[moved] = mark
            for _, new_start, body in hunks:
                new_line = new_start
                for index, (kind, text) in enumerate(body):
                    if kind == "+":
                        carried[new_line] = (label, text)
                        new_line += 1
                    elif kind == " ":
                        new_line += 1
                    else:
                        following = next((k for k, _ in body[index:] if k != "-"), " ")
                        previous = body[index - 1][0] if index else " "
                        if following != "+" and previous != "-":
                            deletions.append((label, target, new_line))
            marks[target] = carried

            # A declaration that only moved or was widened is not new
            added = declared(text for hunk in hunks for kind, text in hunk[2] if kind == "+")
            removed = declared(text for hunk in hunks for kind, text in hunk[2] if kind == "-")
            for name in added - removed:
                signals.setdefault(target, {})[name] = label
    return marks, signals, deletions


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def base_name(hierarchical):
    return re.sub(r"\[\d+\]$", "", hierarchical.split(".")[-1])


# ----------------------------------------------------------------------------
# Mutant places
# ----------------------------------------------------------------------------
def read_mutants(path, run, places, root, copy, marks, signals, errors):
    rows = []
    lengths = {}
    with open(path, newline="", encoding="utf-8") as stream:
        reader = csv.DictReader(stream)
        missing = {"number", "draw", "verdict", "change"} - set(reader.fieldnames or [])
        if missing:
            fail([f"{path}: columns {sorted(missing)} missing"])
        for row in reader:
            where = f"{path}: mutant {row['number']}"
            change = row["change"] or ""
            given = places.pop(f"{run}:{row['number']}", None)
            if given and not PLACE.match(change):
                change = f"{given}: {change}"
            elif given:
                errors.append(f"{where}: has a place of its own, so --place is not taken")
            match = PLACE.match(change)
            if not match:
                errors.append(f"{where}: place not understood, give it with --place: "
                              f"{change[:80]!r}")
                continue
            source = os.path.realpath(os.path.join(root, match["path"]))
            line = int(match["line"])
            if source not in lengths:
                if not os.path.isfile(source):
                    errors.append(f"{where}: {match['path']} does not exist")
                    continue
                with open(source, encoding="utf-8", errors="replace") as text:
                    lengths[source] = len(text.read().splitlines())
            if not 1 <= line <= lengths[source]:
                errors.append(f"{where}: line {line} lies outside {match['path']} "
                              f"({lengths[source]} lines)")
                continue

            # On a patched line, else on a signal that the patch declared in
            # the same file: the mutated signal or the one whose logic it is
            relative = os.path.relpath(source, copy)
            patch, by = None, "-"
            if relative.startswith(".."):
                place = os.path.relpath(source, root)
            else:
                place = relative
                patch = marks.get(relative, {}).get(line, (None,))[0]
                by = "line" if patch else "-"
                description = change[match.end():]
                named = HIERARCHY.findall(description.split("'")[0])[:1]
                named += LOGIC_OF.findall(description)
                for name in named:
                    label = signals.get(relative, {}).get(base_name(name))
                    if label and not patch:
                        patch, by = label, f"signal {base_name(name)}"
                        break
            rows.append((row, f"{place}:{line}" + (" (given)" if given else ""), patch, by))
    if not rows and not errors:
        errors.append(f"{path}: no mutant rows")
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("mutants", nargs="+", help="mutants.csv of one or more runs")
    parser.add_argument("--patch", action="append", required=True,
                        help="RTL patch, in the order they are applied (repeat)")
    parser.add_argument("--copy", required=True, help="root of the patched copy")
    parser.add_argument("--root", default=".", help="folder the mutant places are relative to")
    parser.add_argument("--place", action="append", default=[], metavar="RUN:NUMBER=FILE:LINE",
                        help="place of a mutant whose change names none (a memory port)")
    parser.add_argument("--ranges", action="store_true",
                        help="print the patched lines and new signals too")
    parser.add_argument("--inside", action="store_true", help="list only the mutants inside")
    args = parser.parse_args()

    # Places given by hand
    places = {}
    for text in args.place:
        key, _, place = text.partition("=")
        if not re.fullmatch(r"[^:]+:\d+", key) or not PLACE.match(place + ": "):
            fail([f"--place {text}: not RUN:NUMBER=FILE:LINE"])
        places[key] = place

    errors = []
    copy = os.path.realpath(args.copy)
    try:
        marks, signals, deletions = patched_lines(args.patch)
    except (OSError, ValueError) as error:
        fail([str(error)])

    # Patched copy against the patches
    for target, lines in sorted(marks.items()):
        source = os.path.join(copy, target)
        if not os.path.isfile(source):
            errors.append(f"{target}: missing from the patched copy {args.copy}")
            continue
        with open(source, encoding="utf-8", errors="replace") as stream:
            text = stream.read().split("\n")
        for line, (label, expected) in sorted(lines.items()):
            if line > len(text) or text[line - 1] != expected:
                errors.append(f"{target}:{line}: the copy differs from the line that "
                              f"{label} added, so the copy is not the patched one")
                break
    if errors:
        fail(errors)

    if args.ranges:
        print("Patched lines and new signals of the copy")
        for target, lines in sorted(marks.items()):
            for label in sorted({mark[0] for mark in lines.values()}):
                numbers = [line for line, mark in lines.items() if mark[0] == label]
                names = sorted(name for name, owner in signals.get(target, {}).items()
                               if owner == label)
                print(f"  {target:<28} {label:<18} {ranges(numbers)}")
                if names:
                    print(f"  {'':<28} {'':<18} {' '.join(names)}")
        for label, target, line in deletions:
            print(f"  {target:<28} {label:<18} lines removed before {line}, not counted")
        print()

    # Mutants
    table = []
    changes = []
    for path in args.mutants:
        folder = os.path.dirname(os.path.abspath(path))
        if os.path.basename(folder) == "mutants":
            run = os.path.basename(os.path.dirname(folder))
        else:
            run = os.path.splitext(os.path.basename(path))[0]
        for row, place, patch, by in read_mutants(path, run, places, args.root, copy, marks,
                                                  signals, errors):
            table.append((run, row["number"], row["draw"], row["verdict"], place,
                          patch or "-", by))
            changes.append(PLACE.sub("", row["change"]) + place)
    for key in places:
        errors.append(f"--place {key}: no such mutant")
    if errors:
        fail(errors)

    shown = [entry for entry in table if entry[5] != "-" or not args.inside]
    widths = [max(len(str(entry[column])) for entry in shown + [HEADER])
              for column in range(len(HEADER))]
    for entry in [HEADER] + shown:
        print("  ".join(f"{str(value):<{width}}" for value, width in zip(entry, widths)).rstrip())

    # Totals; a mutant drawn again under another seed counts once
    print()
    print(f"mutants {len(table)}")
    tests = [("on patched lines", lambda entry: entry[6] == "line"),
             ("on new signals elsewhere", lambda entry: entry[6].startswith("signal")),
             ("in patched logic", lambda entry: entry[5] != "-")]
    labels = sorted({entry[5] for entry in table} - {"-"})
    if len(args.patch) > 1:
        tests += [(f"in {label}", lambda entry, label=label: entry[5] == label) for label in labels]
    for title, test in tests:
        inside = [(entry, change) for entry, change in zip(table, changes) if test(entry)]
        distinct = {change for _, change in inside}
        verdicts = ", ".join(f"{verdict} {sum(1 for e, _ in inside if e[3] == verdict)}"
                             for verdict in sorted({e[3] for e, _ in inside}))
        print(f"  {title:<26} {len(inside):>4}, distinct {len(distinct):>3}  ({verdicts or 'none'})")


HEADER = ("run", "mutant", "draw", "verdict", "place", "patch", "by")

if __name__ == "__main__":
    main()
