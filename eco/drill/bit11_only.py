#!/usr/bin/env python3
# ============================================================================
# bit11_only.py
# Bench runs that fail on m_axis_tuser[11] alone
# ============================================================================

import argparse
import pathlib
import re
import sys

BEAT = r"slot \d+ count \d+ tlast (\w) re -?\w+ im -?\w+ \(tuser (\w{4}) tdata (\w{16})\)"
MISMATCH = re.compile(r"^ERROR \S+ t=[\d.]+ns: output beat \d+ \(expected line \d+, bin \d+\): "
                      rf"expected {BEAT}, got {BEAT}$")
PARITY = 1 << 11


def hexadecimal(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def only_parity(match):
    expected_last, expected_user, expected_data, last, user, data = match.groups()
    users = hexadecimal(expected_user), hexadecimal(user)
    if None in users or hexadecimal(data) is None:
        return False
    return expected_last == last and expected_data == data and users[0] ^ users[1] == PARITY


def judge(log):
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("ERROR ", "%Error", "%Fatal"))]
    parity = [line for line in errors if (match := MISMATCH.match(line)) and only_parity(match)]
    others = [line for line in errors if line not in parity]
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    passed = any(line == "BENCH PASS" for line in lines)
    good = failed and not passed and parity and not others
    return good, len(parity), others, failed


def main():
    parser = argparse.ArgumentParser(
        description="Pass when every bench run failed, and failed only on m_axis_tuser[11].")
    parser.add_argument("folder", help="the sign-off's bench folder, holding run.*.log")
    arguments = parser.parse_args()

    logs = sorted(pathlib.Path(arguments.folder).glob("run.*.log"))
    if not logs:
        print(f"FAIL no run logs in {arguments.folder}")
        return 1

    status = 0
    print(f"{'run':<24} {'bit 11':>7} {'other':>6}  verdict")
    for log in logs:
        good, parity, others, failed = judge(log)
        name = log.name[len("run."):-len(".log")]
        if good:
            verdict = "fails on bit 11 only"
        elif not failed:
            verdict = "FAIL the run did not fail"
        elif others:
            verdict = "FAIL other errors"
        else:
            verdict = "FAIL no bit 11 mismatch"
        print(f"{name:<24} {parity:>7} {len(others):>6}  {verdict}")
        for line in others[:3]:
            print(f"    {line[:200]}")
        status |= not good
    print("bit 11 check: " + ("PASS" if status == 0 else "FAIL") + f", {len(logs)} runs")
    return status


if __name__ == "__main__":
    sys.exit(main())
