#!/usr/bin/env python3
# Frozen table of an ECO revision

import argparse
import sys

KEEP = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table and the cell goal of an ECO revision")
    parser.add_argument("--changes", required=True, help="the round's list of new, renamed, moved and removed cells")
    parser.add_argument("--start", required=True, help="start database, relative to the project's root")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Name each change as sign-off prints it
    # placement fails on a removed or moved cell, and clock_tree on a new sink, so those are listed. A renamed
    # flip-flop counts as both. A clock change is a useful-skew cell that the round put on a leaf, or a flip-flop
    # behind it, which clock_tree names as added or moved.
    names = set()
    counts = {}
    with open(arguments.changes) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            counts[kind] = counts.get(kind, 0) + 1
            if kind in ("removed", "moved", "flop", "clock"):
                names.add(fields[1])
            elif kind == "renamed":
                names.update(fields[1:3])
            else:
                sys.exit(f"eco-frozen: cannot read the change '{line.strip()}'")

    # Write the table
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "no cell changes"
    lines = [
        f"# Frozen layout against the start database ({summary})",
        "[frozen]",
        f'start = "{arguments.start}"',
        "keep = [" + ", ".join(f'"{kind}"' for kind in KEEP) + "]",
    ]
    if names:
        lines.append("except = [")
        lines += [f'    "{name}",' for name in sorted(names)]
        lines.append("]")
        lines.append(
            f'reason = "{arguments.revision} is a script on the routed database: the gates of the replaced logic '
            'are removed, cells that the repairs resized are legalized in place, the new flip-flops join '
            'existing clock leaves, and a capture flip-flop still short of setup on the round\'s extraction may '
            'move behind a delay cell of its own on its leaf"')
    lines += [
        "",
        "# Cells added plus cells moved",
        "[[goal]]",
        'figure = "eco_cells"',
        'value = "cells_added + cells_moved"',
        "max = 400",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco-frozen: wrote {arguments.output} with {len(names)} exceptions ({summary})")


if __name__ == "__main__":
    main()
