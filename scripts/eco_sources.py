#!/usr/bin/env python3
"""Patched sources of an ECO level"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ("rtl", "tb", "model", "scripts", "tests", "design.json")
MARKER = ".eco_sources"

# The bench patch lets the testbench read its cases from the copy, so every level takes it first.
LEVELS = {
    "pmon_eco1": ["bench_cases", "eco1"],
    "pmon_eco2": ["bench_cases", "eco1", "eco2"],
    "pmon_eco2_alone": ["bench_cases", "eco2"],
    "pmon_eco3": ["bench_cases", "eco1", "eco2", "eco3"],
    # The speed grade synthesizes the shipping function afresh; its list may be given with --patches
    "pmon_fast": ["bench_cases", "eco1", "eco2", "eco3"],
}
# Levels whose patch list --patches may replace
OWN_LIST = {"pmon_fast"}


def fail(message):
    print(f"eco sources: FAILED: {message}", flush=True)
    sys.exit(1)


def run(command, folder):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def fresh_folder(out):
    # Empty only a folder that this script made, so that a wrong --out never costs other work
    if out.exists():
        if not (out / MARKER).exists():
            fail(f"{out} exists and was not made by this script; remove it yourself")
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / MARKER).write_text("made by scripts/eco_sources.py\n")


def copy_sources(out):
    ignore = shutil.ignore_patterns("__pycache__", "*.pyc", ".pytest_cache")
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=ignore)
        else:
            shutil.copy2(source, out / name)


def apply_patch(out, name):
    patch = ROOT / "eco" / f"{name}.patch"
    if not patch.exists():
        fail(f"{patch.relative_to(ROOT)} is missing")

    # Refuse fuzz, so that a patch whose context has moved stops here rather than landing in the wrong place
    status, text = run(["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
                        "-i", str(patch)], out)
    for line in text.splitlines():
        print(f"  {line}", flush=True)
    rejects = sorted(str(p.relative_to(out)) for p in out.rglob("*.rej"))
    if status != 0 or rejects:
        fail(f"{patch.relative_to(ROOT)} does not apply cleanly (exit {status}, rejects {rejects or 'none'})")


def regenerate(out):
    status, text = run([sys.executable, "scripts/gen_cases.py"], out)
    print(text.rstrip(), flush=True)
    if status != 0:
        fail("the case generator failed in the copy")

    # Hold the bench's built-in expected values to the patched model
    status, text = run([sys.executable, "scripts/gen_bench_constants.py", "--check"], out)
    print(text.rstrip(), flush=True)
    if status != 0:
        fail("the bench's constants differ from the patched model; update them in the patch")


def rebase(path, prefix):
    return f"{prefix}/{path}"


def write_design(out, design_path, period_ns=None):
    design = json.loads((out / "design.json").read_text())
    if period_ns is not None:
        # A speed grade times clk_core at its own period
        cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(cores) != 1:
            fail("design.json has no single clk_core clock to set the period of")
        cores[0]["period_ns"] = period_ns
        cores[0]["target_ns"] = period_ns
    # Keep the path as written, since build/ is usually a link out of the project
    prefix = pathlib.Path(os.path.relpath(os.path.abspath(out), ROOT)).as_posix()
    if prefix.startswith(".."):
        fail(f"{out} must lie inside the project, because the sign-off reads paths from the project root")

    # Point the sources, bench, cases and model into the copy, and keep the rest where it is
    design["files"] = [rebase(p, prefix) for p in design["files"]]
    design["inc"] = [rebase(p, prefix) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [rebase(p, prefix) for p in bench["files"]]
    bench["inc"] = [rebase(p, prefix) for p in bench["inc"]]
    bench["data"] = [rebase(p, prefix) for p in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    design["model"] = rebase(design["model"], prefix)

    missing = [p for p in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not (ROOT / p).exists()]
    if missing:
        fail(f"design file names missing paths: {missing}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: wrote {design_path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply the ECO patches of a level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the patched copy")
    parser.add_argument("--design", type=pathlib.Path,
                        help="design file to write (default: design.json beside the --out folder)")
    parser.add_argument("--patches", help="patch names, space-separated, in place of the level's list "
                        f"(only for {', '.join(sorted(OWN_LIST))}); bench_cases must come first")
    parser.add_argument("--period-ns", type=float, help="clk_core period for the design file")
    args = parser.parse_args()

    patches = LEVELS[args.level]
    if args.patches is not None:
        if args.level not in OWN_LIST:
            fail(f"--patches is not allowed for {args.level}, whose list is fixed")
        patches = args.patches.split()
        if not patches or patches[0] != "bench_cases":
            fail("the patch list must start with bench_cases, which lets the bench read the copy's cases")

    out = args.out if args.out.is_absolute() else ROOT / args.out
    design_path = args.design or out.parent / "design.json"

    print(f"eco sources: {args.level} into {out}, patches {' '.join(patches)}", flush=True)
    fresh_folder(out)
    copy_sources(out)
    (out / "patches.txt").write_text(" ".join(patches) + "\n")
    for name in patches:
        print(f"eco sources: applying eco/{name}.patch", flush=True)
        apply_patch(out, name)

    print("eco sources: regenerating the cases", flush=True)
    regenerate(out)
    write_design(out, design_path if design_path.is_absolute() else ROOT / design_path, args.period_ns)
    print(f"eco sources: {args.level} ready", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
