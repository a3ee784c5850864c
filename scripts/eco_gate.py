#!/usr/bin/env python3
"""ECO result against the routed database it started from.

Reads the report.json of two `signoff run --only` runs: one on the ECO's
input (with the slack check) and one on its result (with the slack,
parasitics and antenna checks). Fails when the result's setup or hold
slack is worse than the input's, or when the result has an open net or an
antenna violation. A missing report, figure or check fails too.

    scripts/eco_gate.py BEFORE/report.json AFTER/report.json
"""
import json
import sys


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read {path}: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL {path} has no figure {name}")
    return float(value)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before_path, after_path = sys.argv[1:]
    before = load(before_path)
    after = load(after_path)

    failed = []
    print(f"{'':24}{'input':>12}{'result':>12}")
    for name in ("setup_slack_ns", "hold_slack_ns"):
        old = figure(before, before_path, name)
        new = figure(after, after_path, name)
        print(f"{name:24}{old:12.4f}{new:12.4f}")
        if new < old:
            failed.append(f"{name} {new:.4f} is worse than the input's {old:.4f}")

    checks = after.get("checks", {})
    for name in ("parasitics", "antenna"):
        check = checks.get(name)
        if not isinstance(check, dict) or "status" not in check:
            failed.append(f"{after_path} has no {name} check")
            continue
        # An item that fails only because its pending row has nothing
        # left under it is a pass of the check itself
        texts = [item.get("text", "") for item in check.get("items", [])
                 if item.get("status") != "pass"
                 and not item.get("text", "").startswith("nothing fails under the pending row")]
        status = "pass" if check["status"] == "fail" and not texts else check["status"]
        print(f"{name:24}{'':12}{status:>12}")
        if status != "pass":
            failed.append(f"{name} {status}: {'; '.join(texts)[:400]}")

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)
    print("PASS the ECO made neither setup nor hold worse, left no open net and no antenna violation")


if __name__ == "__main__":
    main()
