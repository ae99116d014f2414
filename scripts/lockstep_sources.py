#!/usr/bin/env python3
# usage: scripts/lockstep_sources.py --reference COMMIT --out DIR [--fault PATCH]

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

PREFIX = "release40_"
CURRENT_PREFIX = "current_"
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MODEL = "tb/sram_model.sv"
SRAM_PACKAGE = "c2c_sram_model_pkg"
GENERATOR = "scripts/lockstep_sources.py"


def fail(reason):
    print(f"lockstep_sources: {reason}", file=sys.stderr)
    sys.exit(1)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def declared_modules(name, text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
    if len(modules) != 1:
        fail(f"{name} declares {len(modules)} modules, not one")
    return modules[0]


def rename(text, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def write(path, note, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write(f"// {note}; written by {GENERATOR}\n")
        out.write(text)


def reference_copy(commit, out):
    design = json.loads(git_show(commit, "design.json"))
    sources = {name: git_show(commit, name) for name in design["files"]}
    modules = {declared_modules(f"{commit}:{name}", text) for name, text in sources.items()}
    if design["top"] not in modules:
        fail(f"the top {design['top']} of {commit} is declared in none of its files")

    # the SRAM macro goes to a renamed copy of the bench's model
    renamed = modules | {MACRO}
    files = []
    for name, text in sources.items():
        text = rename(text, renamed, PREFIX)
        path = out / "release40" / Path(name).name
        write(path, f"copy of git show {commit}:{name}, every module renamed with {PREFIX}", text)
        files.append(path)

    # The copy's model keeps its counts in a package of its own, so that the bench's checks
    # of instances and memory test operations see only the models of the copy on the ports.
    model = open(SRAM_MODEL).read()
    for name, count in ((rf"^\s*module\s+{MACRO}\b", 1), (rf"^\s*package\s+{SRAM_PACKAGE}\s*;", 1)):
        if len(re.findall(name, model, flags=re.MULTILINE)) != count:
            fail(f"{SRAM_MODEL} does not declare {name} once")
    model = rename(model, {MACRO, SRAM_PACKAGE}, PREFIX)
    path = out / "release40" / "sram_model.sv"
    write(path, f"copy of {SRAM_MODEL}, module and package renamed with {PREFIX}", model)
    return [path] + files, design["top"]


def current_copy(fault, out):
    design = json.load(open("design.json"))
    tree = Path(".")
    if fault:
        tree = out / "patched"
        shutil.rmtree(tree, ignore_errors=True)
        for name in design["files"]:
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(name, tree / name)
        with open(fault) as patch:
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(tree)], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{fault} does not apply to the RTL: {result.stdout.strip()} {result.stderr.strip()}")

    top = design["top"]
    files = []
    for name in design["files"]:
        text = open(tree / name).read()
        declared_modules(name, text)
        text = rename(text, {top}, CURRENT_PREFIX)
        note = f"copy of {name}, top module renamed to {CURRENT_PREFIX}{top}"
        if fault:
            note += f", with the fault {fault}"
        path = out / "current" / Path(name).name
        write(path, note, text)
        files.append(path)
    if not any(re.search(rf"^\s*module\s+{CURRENT_PREFIX}{top}\b", open(path).read(), re.MULTILINE) for path in files):
        fail(f"no file of design.json declares the top {top}")
    return files, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out / "release40", ignore_errors=True)
    shutil.rmtree(out / "current", ignore_errors=True)
    reference_files, reference_top = reference_copy(args.reference, out)
    current_files, current_top = current_copy(args.fault, out)
    if reference_top != current_top:
        fail(f"the top is {current_top} now and {reference_top} at {args.reference}")

    with open(out / "sources.f", "w") as listing:
        for path in reference_files + current_files:
            listing.write(f"{path}\n")
    print(f"lockstep_sources: {len(reference_files) - 1} files of {args.reference} and {len(current_files)} of the "
          f"working tree{' with ' + args.fault if args.fault else ''} in {out}")


if __name__ == "__main__":
    main()
