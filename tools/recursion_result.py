#!/usr/bin/env python3
"""Write the recursion equivalence result of one revision from the RTL proofs
and the report of eqcheck on the routed netlist."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

SEQUENTIAL_REFERENCE = r"\\\$(?:dff|adff|sdff|dffe|adffe|sdffe|sdffce|aldff|aldffe|dffsr|dffsre|dlatch|adlatch)"
COUNTS = ("open", "broken", "agreed_open", "one_sided")


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference_registers(path):
    """Register words of the reference: cell name, output name and width."""
    with open(path) as source:
        text = source.read()
    words = []
    for found in re.finditer(SEQUENTIAL_REFERENCE + r"\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", text, re.S):
        parameters, cell, connections = found.groups()
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
        output = re.search(r"\.Q\((.*?)\)\s*$", connections.strip(), re.S)
        if not width or not output:
            continue
        words.append((plain(cell), plain(output.group(1)), int(width.group(1))))
    return words


def netlist_flops(path):
    """Flop names of a gate netlist, without the bit index and the cell suffix."""
    names = []
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*sky130_fd_sc_hd__s?df\w*\s+(\S+)\s*\(", line)
            if found:
                name = plain(found.group(1))
                name = re.sub(r"\$_\w+_$", "", name)
                names.append(re.sub(r"\[\d+\]$", "", name))
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--rtl-proofs", required=True, help="output of the RTL proofs")
    parser.add_argument("--rtl-status", type=int, required=True)
    parser.add_argument("--netlist", required=True, help="the delivered netlist")
    parser.add_argument("--reference", required=True, help="reference of the check")
    parser.add_argument("--reference-files", required=True, help="RTL files of the reference")
    parser.add_argument("--candidate", required=True, help="netlist copy of the check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exit", type=int, required=True, help="exit code of the checker")
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    failures = []
    lines = [f"Recursion equivalence of {args.revision}", ""]
    # the frozen copies against the files of the freeze commit
    lines.append(f"Frozen copies in {args.frozen}, against rtl/ at commit {args.commit} (RTL freeze)")
    for path in sorted(glob.glob(os.path.join(args.frozen, "*.sv"))):
        name = os.path.basename(path)
        frozen = subprocess.run(["git", "show", f"{args.commit}:rtl/{name}"], capture_output=True)
        with open(path, "rb") as source:
            copy = source.read()
        if frozen.returncode != 0:
            lines.append(f"{name}: not compared, git show failed")
            failures.append(f"{name}: the file at commit {args.commit} could not be read")
        elif frozen.stdout == copy:
            lines.append(f"{name}: identical")
        else:
            lines.append(f"{name}: DIFFERS from commit {args.commit}")
            failures.append(f"{name}: the frozen copy differs from commit {args.commit}")
    lines.append("")

    # RTL proofs
    lines.append("RTL proofs, the revision's RTL against the frozen copy")
    proofs = []
    if os.path.exists(args.rtl_proofs):
        with open(args.rtl_proofs) as source:
            proofs = [line.rstrip() for line in source if line.strip()]
    lines.extend(proofs or ["(no proof ran)"])
    verdicts = [line.split()[2] for line in proofs if len(line.split()) > 2]
    if args.rtl_status != 0 or not proofs or any(verdict != "EQUAL" for verdict in verdicts):
        failures.append(f"RTL proofs: not all EQUAL (exit {args.rtl_status})")
    lines.append("")

    # netlist proof
    lines.append("Netlist proof, routed netlist against the RTL with the frozen recursions")
    files = args.reference_files.split()
    frozen = [name for name in files if os.path.dirname(os.path.normpath(name)) == os.path.normpath(args.frozen)]
    lines.append(f"reference: the revision's {len(files)} RTL files, with {' and '.join(frozen) or 'no frozen copy'}")
    if not frozen or sorted(os.path.basename(name) for name in frozen) != sorted(
            os.path.basename(name) for name in glob.glob(os.path.join(args.frozen, "*.sv"))):
        failures.append("reference: not every frozen copy is in the reference")
    lines.append(f"netlist: {args.netlist}")
    lines.append(f"sha256: {sha256(args.netlist) if os.path.exists(args.netlist) else 'missing'}")
    report = None
    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        failures.append(f"checker report unreadable: {error}")
    if report is not None:
        verdict = report.get("verdict")
        seconds = (report.get("resources") or {}).get("wall_s")
        lines.append(f"checker verdict: {verdict} (exit {args.exit})"
                     + (f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""))
        if args.exit != 0 or verdict != "EQUIVALENT" or report.get("end") != "pass" or report.get("exit_code") != 0:
            failures.append(f"checker: {verdict}, exit {args.exit}: {report.get('why') or ''}".rstrip(": "))
        for assumption in report.get("assumes") or []:
            lines.append(f"assumed: {assumption}")
        for reason in report.get("reasons") or []:
            lines.append(f"reason: {reason.get('code')}: {reason.get('detail')}")

        comparison = report.get("comparison") or {}
        golden = next((design for design in report.get("designs", []) if design.get("role") == "golden"), None)
        points = (golden or {}).get("compare_points") or {}
        skipped = sum((points.get("skipped") or {}).values()) if isinstance(points.get("skipped"), dict) else None
        counts = {key: points.get(key) for key in COUNTS}
        lines.append(f"compare points: {points.get('collected')} in the reference, "
                     f"{comparison.get('compare_points_compared')} compared, "
                     + ", ".join(f"{value} {key.replace('_', ' ')}" for key, value in counts.items())
                     + f", {skipped} skipped")
        complete = (golden is not None
                    and points.get("collected") == comparison.get("compare_points_comparable") == comparison.get("compare_points_compared")
                    and all(value == 0 for value in counts.values()) and skipped == 0)
        if not complete:
            failures.append("compare points: not every point of the reference was compared and decided")
        if "random" in json.dumps(report).lower():
            failures.append("the report names random simulation, so some point may rest on it alone")
        differences = comparison.get("differences") or []
    else:
        differences = []
    lines.append("")

    # recursion registers by name
    patterns = []
    with open(args.registers) as source:
        for line in source:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    words = reference_registers(args.reference) if os.path.exists(args.reference) else []
    flops = netlist_flops(args.candidate) if os.path.exists(args.candidate) else []
    lines.append("Recursion registers. The checker's report counts its compare points and names only")
    lines.append("those that differ, so the registers are found by name in the reference and the")
    lines.append("netlist, and a register group is proven only when the whole check is.")
    lines.append(f"{'register':36} {'words':>5} {'bits':>5} {'flops':>6}  verdict")
    passed = not failures
    total_words = total_bits = total_flops = 0
    for pattern in patterns:
        regex = pattern_regex(pattern)
        group = [word for word in words if regex.match(word[1])]
        bits = sum(word[2] for word in group)
        count = sum(1 for name in flops if regex.match(name))
        named = [difference for difference in differences
                 if any(name_in(name, json.dumps(difference)) for word in group for name in word[:2])]
        if not group or count != bits:
            verdict = "not found" if not group or not count else "flops missing"
            failures.append(f"{pattern}: {len(group)} reference words of {bits} bits, {count} netlist flops")
        elif named:
            verdict = f"differs ({len(named)} differences)"
        elif report is not None and report.get("verdict") == "NOT-EQUIVALENT":
            verdict = "not proven (the check found differences elsewhere)"
        elif passed:
            verdict = "proven, whole check"
        else:
            verdict = "not proven"
        total_words += len(group)
        total_bits += bits
        total_flops += count
        lines.append(f"{pattern:36} {len(group):>5} {bits:>5} {count:>6}  {verdict}")
    lines.append(f"{'total':36} {total_words:>5} {total_bits:>5} {total_flops:>6}  {'proven, whole check' if passed and not failures else 'not proven'}")

    if differences:
        lines.append("")
        lines.append("Differences of the checker")
        for difference in differences:
            lines.append(json.dumps(difference) if not isinstance(difference, str) else difference)
    lines.append("")
    for failure in failures:
        lines.append(f"failed: {failure}")
    lines.append("RECURSION FAIL" if failures else "RECURSION EQUIVALENT")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def name_in(name, text):
    return re.search(r"(?<![\w$.])" + re.escape(name) + r"(?![\w$.])", text) is not None


if __name__ == "__main__":
    sys.exit(main())
