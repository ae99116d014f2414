#!/usr/bin/env python3
# usage: scripts/lockstep_sources.py --reference COMMIT --out DIR [--fault PATCH]

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

PREFIX = "reference_"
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


def working_tree_file(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


def reference_copy(commit, out, prefix, sram_model):
    design = json.loads(git_show(commit, "design.json"))
    sources = {name: git_show(commit, name) for name in design["files"]}
    origin = f"git show {commit}:"
    modules = {declared_modules(f"{origin}{name}", text) for name, text in sources.items()}
    if design["top"] not in modules:
        fail(f"the top {design['top']} of {origin}design.json is declared in none of its files")

    # the SRAM macro goes to a renamed copy of the bench's model
    folder = out / prefix.rstrip("_")
    renamed = modules | {MACRO}
    files = []
    for name, text in sources.items():
        text = rename(text, renamed, prefix)
        path = folder / Path(name).name
        write(path, f"copy of {origin}{name}, every module renamed with {prefix}", text)
        files.append(path)

    # The copy's model keeps its counts in a package of its own, so that the bench's checks
    # of instances and memory test operations see only the models of the copy on the ports.
    model = working_tree_file(sram_model)
    for name, count in ((rf"^\s*module\s+{MACRO}\b", 1), (rf"^\s*package\s+{SRAM_PACKAGE}\s*;", 1)):
        if len(re.findall(name, model, flags=re.MULTILINE)) != count:
            fail(f"{sram_model} does not declare {name} once")
    model = rename(model, {MACRO, SRAM_PACKAGE}, prefix)
    path = folder / "sram_model.sv"
    write(path, f"copy of {sram_model}, module and package renamed with {prefix}", model)
    return [path] + files, design["top"]


def current_copy(fault, out, design_file):
    design = json.loads(working_tree_file(design_file))
    root = Path(design_file).parent
    names = [str(Path(name).relative_to(root)) if root != Path(".") else name for name in design["files"]]
    tree = root
    if fault:
        tree = out / "patched"
        shutil.rmtree(tree, ignore_errors=True)
        for name in names:
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(root / name, tree / name)
        with open(fault) as patch:
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(tree)], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{fault} does not apply to the RTL: {result.stdout.strip()} {result.stderr.strip()}")

    top = design["top"]
    files = []
    for name in names:
        text = working_tree_file(tree / name)
        declared_modules(name, text)
        text = rename(text, {top}, CURRENT_PREFIX)
        note = f"copy of {name}, top module renamed to {CURRENT_PREFIX}{top}"
        if fault:
            note += f", with the fault {fault}"
        path = out / "current" / Path(name).name
        write(path, note, text)
        files.append(path)
    if not any(re.search(rf"^\s*module\s+{CURRENT_PREFIX}{top}\b", open(path).read(), re.MULTILINE) for path in files):
        fail(f"no file of {design_file} declares the top {top}")
    return files, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()

    out = Path(args.out)
    for folder in ("reference", "current", "patched"):
        shutil.rmtree(out / folder, ignore_errors=True)
    reference_files, reference_top = reference_copy(args.reference, out, PREFIX, SRAM_MODEL)
    current_files, current_top = current_copy(args.fault, out, "design.json")
    if reference_top != current_top:
        fail(f"the top is {current_top} under test and {reference_top} in {args.reference}")

    with open(out / "sources.f", "w") as listing:
        for path in reference_files + current_files:
            listing.write(f"{path}\n")
    print(f"lockstep_sources: {len(reference_files) - 1} files of {args.reference} and {len(current_files)} of "
          f"the working tree{' with ' + args.fault if args.fault else ''} in {out}")


if __name__ == "__main__":
    main()
