#!/usr/bin/env python3
"""Port-group tables of a flat timing run, as reStructuredText.

Reads the per-bit table written by make flat-port-table and prints, for each
port group and partition copy, the worst setup slack at SS and the worst hold
slack at FF, each with the group's largest outside share at SS or smallest
at FF in parentheses.
"""
import argparse
import csv
import sys

GROUPS = [
    ("fill in", "``fill_*`` in"),
    ("cfg in", "``cfg_*`` in"),
    ("job in", "``job_valid``, ``job_data`` in"),
    ("job out", "``job_ready`` out"),
    ("buf out", "``buf_free`` out"),
    ("stat out", "``stat_*`` out"),
    ("tile out", "``tile_*`` out"),
    ("tile in", "``tile_ready`` in"),
    ("rst in", "``rst_n`` in"),
]
CONTEXTS = [f"u_part_{index}" for index in range(8)]


def read_rows(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def worst(rows, slack_key, outside_key, largest):
    slack = min(float(row[slack_key]) for row in rows)
    shares = [float(row[outside_key]) for row in rows]
    outside = max(shares) if largest else min(shares)
    return f"{slack:.1f} ({outside:.0f})"


def table(rows, caption, slack_key, outside_key, budget_key, budget_label, largest):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    lines.append("   * - ports")
    lines.append(f"     - {budget_label}")
    lines += [f"     - ``{context}``" for context in CONTEXTS]
    for group, label in GROUPS:
        all_rows = [row for row in rows if row["group"] == group]
        group_rows = [row for row in all_rows if row["status"] == "timed"]
        if all_rows and all(row["status"] == "open" for row in all_rows):
            lines.append(f"   * - {label}")
            lines += ["     - open at the top"] + ["     -"] * len(CONTEXTS)
            continue
        if not group_rows:
            sys.exit(f"FAIL flat group tables: no timed rows of group {group}")
        budgets = sorted({row[budget_key] for row in group_rows})
        lines.append(f"   * - {label}")
        lines.append(f"     - {', '.join(budgets)}")
        for context in CONTEXTS:
            context_rows = [row for row in group_rows if row["context"] == context]
            if not context_rows:
                sys.exit(f"FAIL flat group tables: no rows of group {group} in {context}")
            lines.append(f"     - {worst(context_rows, slack_key, outside_key, largest)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="per-bit table from make flat-port-table")
    parser.add_argument("label", help="caption prefix, for example After")
    args = parser.parse_args()
    rows = read_rows(args.csv)
    print(table(rows, f"{args.label}: worst setup slack at SS, and the largest outside share used in parentheses (ps)",
                "setup_ss_ps", "outside_ss_ps", "outside_budget_ps", "budget", True))
    print()
    print(table(rows, f"{args.label}: worst hold slack at FF, and the smallest outside share in parentheses (ps)",
                "hold_ff_ps", "outside_ff_ps", "outside_min_budget_ps", "minimum", False))


if __name__ == "__main__":
    main()
