#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size, SHA-256 and layout run, the commit, and the sign-off runs."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def layout_runs(pairs, levels):
    """LEVEL=NAME for every level, each level once."""
    runs = {}
    for pair in pairs:
        level, _, name = pair.partition("=")
        if level not in levels or not name or level in runs:
            raise SystemExit(f"handoff_manifest: bad --layout-run {pair!r}, levels are {', '.join(levels)}")
        runs[level] = name
    missing = [level for level in levels if level not in runs]
    if missing:
        raise SystemExit(f"handoff_manifest: no --layout-run for {', '.join(missing)}")
    return runs


def level_of(path, handoff, levels):
    """The level of a file under its level's folder, or of a view named after it."""
    for level in levels:
        if (handoff / level) in path.parents:
            return level
    for level in sorted(levels, key=len, reverse=True):
        if path.name.startswith((f"{level}.", f"{level}_")):
            return level
    return None


def signoff_run(path):
    """The whole run's verdict, and whether the files it read are still the ones in the build."""
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    counts = {}
    for check in checks.values():
        counts[check.get("status")] = counts.get(check.get("status"), 0) + 1
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if not Path(name).is_file() or sha256(name) != digest:
            changed.append(name)
    return {
        "report": str(path),
        "report_sha256": sha256(path),
        "written": time.strftime("%Y-%m-%d %H:%M:%S %Z", time.localtime(os.path.getmtime(path))),
        "name": report.get("name"),
        "version": report.get("version"),
        "verdict": report.get("verdict"),
        "release": report.get("release"),
        "partial": bool(report.get("not_run")),
        "checks": counts,
        "inputs": len(report.get("inputs", {})),
        "inputs_changed_since": changed,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="the level folders under --handoff")
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", nargs="+", required=True, help="report.json of each level's whole run")
    parser.add_argument("--layout-run", nargs="+", required=True, metavar="LEVEL=NAME",
                        help="the layout run of runs/ that built each level")
    parser.add_argument("--tools", default="", help="version of the layout tool that wrote the views")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    runs_of_levels = layout_runs(arguments.layout_run, arguments.levels)
    manifest_json = handoff / "manifest.json"
    manifest_text = handoff / "manifest.txt"
    files = []
    for folder in [*(handoff / level for level in arguments.levels), Path(arguments.views)]:
        if not folder.is_dir():
            print(f"handoff_manifest: {folder} is missing")
            return 1
        for path in sorted(folder.rglob("*")):
            if path.is_file():
                level = level_of(path, handoff, arguments.levels)
                files.append({"path": str(path), "level": level, "layout_run": runs_of_levels.get(level),
                              "bytes": path.stat().st_size, "sha256": sha256(path)})

    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    # The tracked files whose content differs from the commit, by name
    changed = sorted(name for name in git("diff", "--name-only", "HEAD").splitlines() if name)
    dirty = bool(changed)
    runs = [signoff_run(path) for path in arguments.signoff]

    problems = [f"{entry['path']}: belongs to none of the levels {', '.join(arguments.levels)}"
                for entry in files if entry["level"] is None]
    for run in runs:
        if run["verdict"] != "PASS" or run["partial"]:
            problems.append(f"{run['report']}: verdict {run['verdict']}{' of a partial run' if run['partial'] else ''}")
        # The views come from the layouts and constraints that the run read; a
        # change there parts them from the run. Other sources are noted.
        layout = [name for name in run["inputs_changed_since"] if name.startswith(("build/", "constraints/"))]
        if layout:
            problems.append(f"{run['report']}: {len(layout)} layout or constraint files it read have changed since: "
                            + ", ".join(layout[:5]))

    manifest = {"commit": commit, "describe": described, "dirty": dirty, "changed_files": changed,
                "layout_runs": runs_of_levels,
                "layout_tool": arguments.tools or None, "signoff_runs": runs, "files": files, "problems": problems}
    manifest_json.write_text(json.dumps(manifest, indent=2) + "\n")

    lines = [
        "# Generated by scripts/handoff_manifest.py (make handoff)",
        f"# commit {commit} ({described}), "
        + (f"the working tree differs from it in {', '.join(changed)}" if dirty
           else "the working tree's tracked files equal it"),
    ]
    lines += [f"# layout run of {level}: {name}" for level, name in runs_of_levels.items()]
    for run in runs:
        lines.append(f"# sign-off run of {run['name']}: {run['verdict']}, version {run['version']}, checks "
                     + ", ".join(f"{count} {status}" for status, count in sorted(run["checks"].items()))
                     + f", report {run['report']} ({run['written']}, sha256 {run['report_sha256'][:16]}), "
                     + ("the files it read are unchanged" if not run["inputs_changed_since"]
                        else "changed since: " + ", ".join(run["inputs_changed_since"])))
    lines.append("# sha256 bytes layout-run path")
    lines += [f"{entry['sha256']}  {entry['bytes']:>11}  {entry['layout_run'] or '-':<10}  {entry['path']}"
              for entry in files]
    manifest_text.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files in {manifest_text}")
    for run in runs:
        if run["inputs_changed_since"]:
            print(f"handoff_manifest: note: {run['report']} read files that have changed since: "
                  + ", ".join(run["inputs_changed_since"]))
    for problem in problems:
        print(f"handoff_manifest: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
