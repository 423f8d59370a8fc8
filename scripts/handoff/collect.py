#!/usr/bin/env python3
# ===========================================================================
# collect.py  Hand-off package of one revision
# ===========================================================================
"""Copy the views and sign-off reports of one revision into its hand-off
folder and write the summary that the repository keeps.

Each item is SOURCE=DEST (DEST relative to the hand-off folder). Every
source must exist, every constraints file must stand alone, and every
sign-off report must hold a verdict, or the package is not written."""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_problem(path):
    """Why a constraints file can't be read outside the project, or None"""
    commands = [line.strip() for line in path.read_text().splitlines()
                if line.strip() and not line.lstrip().startswith("#")]
    for command in commands:
        if command.split()[0] in ("source", "read_sdc", "proc"):
            return f"reads or defines more than constraints ({command.split()[0]})"
    if not any(command.startswith("create_clock") for command in commands):
        return "creates no clock"
    return None


def check_lines(level, report):
    lines = [f"{level}: {report['verdict']}" + (" (release)" if report.get("release") else "")]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"  {check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        if name == "frozen":
            for item in items:
                lines.append(f"        {item['status']:5} {item['name']}: {item.get('text', '')}")
            for note in check.get("notes", []):
                lines.append(f"        note: {note}")
    for name in report.get("not_run", []):
        lines.append(f"  not run: {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--summary", required=True, help="summary file to write")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON")
    parser.add_argument("item", nargs="+", metavar="SOURCE=DEST")
    args = parser.parse_args()

    missing = []
    pairs = []
    for item in args.item:
        source, _, dest = item.partition("=")
        if not dest:
            sys.exit(f"handoff: item '{item}' is not SOURCE=DEST")
        if not pathlib.Path(source).is_file():
            missing.append(source)
        pairs.append((pathlib.Path(source), dest))
    reports = []
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not pathlib.Path(path).is_file():
            missing.append(path)
        reports.append((level, pathlib.Path(path)))
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    for source, dest in pairs:
        problem = sdc_problem(source) if dest.endswith(".sdc") else None
        if problem:
            sys.exit(f"handoff: {source} does not stand alone: {problem}")

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    manifest = []
    for source, dest in pairs:
        target = out / dest
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        manifest.append(f"{sha256(target)}  {dest}")

    summary = [
        f"# Hand-off summary of the {args.revision} revision",
        "# Written by scripts/handoff/collect.py (make handoff); do not edit.",
        "",
    ]
    failed = False
    for level, path in reports:
        report = json.loads(path.read_text())
        if "verdict" not in report or "checks" not in report:
            sys.exit(f"handoff: {path} holds no verdict")
        target = out / level / "signoff" / "report.json"
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        manifest.append(f"{sha256(target)}  {level}/signoff/report.json")
        summary += check_lines(level, report) + [""]
        failed |= report["verdict"] != "PASS"

    summary.append("Files (sha256, path in the hand-off folder):")
    summary += [f"  {line}" for line in manifest]
    (out / "MANIFEST").write_text("\n".join(manifest) + "\n")
    pathlib.Path(args.summary).write_text("\n".join(summary) + "\n")
    print(f"handoff: {len(manifest)} files in {out}, summary in {args.summary}")
    if failed:
        print("handoff: not every level gives SIGNOFF PASS", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
