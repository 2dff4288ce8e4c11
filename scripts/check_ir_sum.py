#!/usr/bin/env python3
"""Static IR drop of the unit: the partition's drop and the top's, added per rail."""
import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+) %")


def rail_drops(report_path):
    report = json.loads(Path(report_path).read_text())
    checks = report["checks"]
    if isinstance(checks, list):
        checks = {check["name"]: check for check in checks}
    if "ir" not in checks:
        raise ValueError(f"{report_path}: no ir check in the report")
    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: unparsed ir item {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{report_path}: no drop figure for {', '.join(missing)}")
    return drops


def check(part_report, top_report, limit=LIMIT_PCT):
    part = rail_drops(part_report)
    top = rail_drops(top_report)
    ok = True
    print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        total = part[rail] + top[rail]
        verdict = "pass" if total <= limit else "FAIL"
        ok = ok and total <= limit
        print(f"{rail:6} {part[rail]:12.3f} {top[rail]:8.3f} {total:8.3f} {limit:8.1f}  {verdict}")
    return ok


def self_test():
    def fake(folder, name, vdd, vss):
        items = [{"name": "drop/VDD", "text": f"{vdd} % (at most 1), 1 mV at x"}]
        if vss is not None:
            items.append({"name": "drop/VSS", "text": f"{vss} % (at most 1), 1 mV at x"})
        path = Path(folder) / f"{name}.json"
        path.write_text(json.dumps({"checks": {"ir": {"items": items}}}))
        return path

    with tempfile.TemporaryDirectory() as folder:
        good = check(fake(folder, "part_ok", 0.8, 0.8), fake(folder, "top_ok", 1.9, 1.9))
        bad = check(fake(folder, "part_bad", 0.9, 0.8), fake(folder, "top_bad", 2.2, 1.0))
        try:
            check(fake(folder, "part_short", 0.8, None), fake(folder, "top_short", 1.0, 1.0))
            short = True
        except ValueError as error:
            print(f"expected error: {error}")
            short = False
    if good and not bad and not short:
        print("PASS self-test: a good pair passes, a sum over the limit and a missing rail fail")
        return True
    print("FAIL self-test")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", default="build/signoff/evc_part/report.json")
    parser.add_argument("--top", default="build/signoff/evc_inter/report.json")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if self_test() else 1
    try:
        ok = check(args.part, args.top)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL ir sum: cannot judge: {error}")
        return 1
    print("PASS ir sum of both levels within 3% per rail" if ok else "FAIL ir sum of both levels over 3% on a rail")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
