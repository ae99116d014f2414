#!/usr/bin/env python3
# usage: scripts/lockstep_sources.py --reference COMMIT --out DIR [--fault PATCH]
#        scripts/lockstep_sources.py --eco DESIGN --out DIR [--fault PATCH]
# With --eco the RTL under test is the patched copy that the design description DESIGN names,
# the reference is release 5.2's RTL of the working tree, and the harness is written as
# DIR/colusa_c2c.sv from tests/lockstep/colusa_c2c.sv.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

PREFIX = "release40_"
ECO_PREFIX = "release52_"
CURRENT_PREFIX = "current_"
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MODEL = "tb/sram_model.sv"
SRAM_PACKAGE = "c2c_sram_model_pkg"
GENERATOR = "scripts/lockstep_sources.py"
HARNESS = "tests/lockstep/colusa_c2c.sv"
ECO_ID = 0xC2C00504
REFERENCE_ID = 0xC2C00404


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
    if commit:
        design = json.loads(git_show(commit, "design.json"))
        sources = {name: git_show(commit, name) for name in design["files"]}
        origin = f"git show {commit}:"
    else:
        design = json.loads(working_tree_file("design.json"))
        sources = {name: working_tree_file(name) for name in design["files"]}
        origin = "the working tree's "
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


ECO_COMPARISON = """  // comparison
  // ID reads differ in the revision. A swath start that finds a kept or held count in release
  // 5.2's cascade, which release 5.3 drops there, takes the two chains apart: the east count
  // ports are not compared until both copies keep and hold nothing and show the same east
  // count, and from then on read data may differ in bit 1, STATUS.chain.
  localparam logic [31:0] ID_UNDER_TEST = 32'h%(eco_id)08X;
  localparam logic [31:0] ID_REFERENCE = 32'h%(reference_id)08X;
  localparam logic [31:0] STATUS_CHAIN = 32'h2;

  int id_samples;
  int chain_samples;
  int east_samples;
  int swath_drops;
  int rejoins;
  realtime first_drop_ns;
  bit chain_apart;
  bit status_apart;

  wire swath_start = !u_release52.u_cascade.cfg_chain_head
      && ((u_release52.u_cascade.row_first_beat && u_release52.u_cascade.row_swath_first)
          || (u_release52.u_cascade.armed && u_release52.u_cascade.west_row_sync_port[1:0] == 2'b11));
  wire counts_waiting = u_release52.u_cascade.kept != 2'd0 || u_release52.u_cascade.held_valid;
  wire chains_empty = !counts_waiting && u_current.u_cascade.kept == 2'd0 && !u_current.u_cascade.held_valid;
  wire east_counts_equal = {east_count_valid, east_count_tag, east_count}
      === {release52_east_count_valid, release52_east_count_tag, release52_east_count};

  always @(posedge clk)
    if ($sampled(swath_start) === 1'b1 && $sampled(counts_waiting) === 1'b1) begin
      if (swath_drops == 0) begin
        first_drop_ns = $realtime;
        $display("lockstep: swath start at %%0.3f ns with %%0d kept and %%0d held counts in release 5.2", $realtime,
                 $sampled(u_release52.u_cascade.kept), $sampled(u_release52.u_cascade.held_valid));
      end
      chain_apart = 1'b1;
      status_apart = 1'b1;
      swath_drops++;
    end else if (chain_apart && $sampled(chains_empty) === 1'b1 && $sampled(east_counts_equal) === 1'b1) begin
      chain_apart = 1'b0;
      rejoins++;
    end

  function automatic int port_differs(string port, logic [63:0] current, logic [63:0] reference, string edge_name);
    if (current === reference)
      return 0;
    $error("lockstep: %%s differs before the %%s at %%0.3f ns: %%0h under test, %%0h in release 5.2", port, edge_name,
           $realtime, current, reference);
    return 1;
  endfunction

  function automatic void compare(string edge_name);
    int count;
    logic [31:0] read_under_test;
    logic [31:0] read_reference;
    count = 0;
    count += port_differs("pix_ready", $sampled(pix_ready), $sampled(release52_pix_ready), edge_name);
    count += port_differs("diff_valid", $sampled(diff_valid), $sampled(release52_diff_valid), edge_name);
    count += port_differs("diff_data", $sampled(diff_data), $sampled(release52_diff_data), edge_name);
    count += port_differs("diff_sof", $sampled(diff_sof), $sampled(release52_diff_sof), edge_name);
    count += port_differs("diff_eol", $sampled(diff_eol), $sampled(release52_diff_eol), edge_name);
    count += port_differs("east_row_sync", $sampled(east_row_sync), $sampled(release52_east_row_sync), edge_name);
    if (!chain_apart) begin
      count += port_differs("east_count_valid", $sampled(east_count_valid), $sampled(release52_east_count_valid), edge_name);
      count += port_differs("east_count_tag", $sampled(east_count_tag), $sampled(release52_east_count_tag), edge_name);
      count += port_differs("east_count", $sampled(east_count), $sampled(release52_east_count), edge_name);
    end else if ($sampled(east_counts_equal) !== 1'b1) begin
      east_samples++;
    end
    count += port_differs("ahb_hreadyout", $sampled(ahb_hreadyout), $sampled(release52_ahb_hreadyout), edge_name);
    count += port_differs("ahb_hresp", $sampled(ahb_hresp), $sampled(release52_ahb_hresp), edge_name);
    read_under_test = $sampled(ahb_hrdata);
    read_reference = $sampled(release52_ahb_hrdata);
    if (read_under_test === ID_UNDER_TEST && read_reference === ID_REFERENCE)
      id_samples++;
    else if (status_apart && (read_under_test ^ read_reference) === STATUS_CHAIN)
      chain_samples++;
    else
      count += port_differs("ahb_hrdata", read_under_test, read_reference, edge_name);
    count += port_differs("scan_out", $sampled(scan_out), $sampled(release52_scan_out), edge_name);
    if (count != 0) begin
      differences += count;
      $fatal(1, "lockstep: %%0d ports differ from release 5.2 after %%0d clk and %%0d hclk cycles", count, clk_cycles,
             hclk_cycles);
    end
  endfunction

  initial begin
    clk_cycles = 0;
    hclk_cycles = 0;
    differences = 0;
    id_samples = 0;
    chain_samples = 0;
    east_samples = 0;
    swath_drops = 0;
    rejoins = 0;
    chain_apart = 1'b0;
    status_apart = 1'b0;
  end

  always @(posedge clk) begin
    compare("rising edge of clk");
    clk_cycles++;
  end

  always @(negedge clk)
    compare("falling edge of clk");

  always @(posedge hclk) begin
    compare("rising edge of hclk");
    hclk_cycles++;
  end

  always @(negedge hclk)
    compare("falling edge of hclk");

  final begin
    $display("lockstep: %%0d clk cycles and %%0d hclk cycles compared, %%0d differences", clk_cycles, hclk_cycles,
             differences);
    $display("lockstep: ID %%0d samples, swath starts with counts %%0d, the first at %%0.3f ns, chains rejoined %%0d times, east counts %%0d samples, STATUS.chain %%0d samples",
             id_samples, swath_drops, swath_drops != 0 ? first_drop_ns : 0.0, rejoins, east_samples, chain_samples);
  end

endmodule
"""


# The harness with the reference renamed, and the comparison that allows the two differences
# of release 5.3 and counts them.
def eco_harness(out):
    text = working_tree_file(HARNESS)
    marker = "  // comparison\n"
    if text.count(marker) != 1 or text.count(PREFIX) < 20:
        fail(f"{HARNESS} lacks the comparison section or the {PREFIX} copy that the ECO's harness replaces")
    text = text[:text.index(marker)].replace(PREFIX, ECO_PREFIX).replace("u_release40", "u_release52")
    text = text.replace("release 4.0", "release 5.2")
    text += ECO_COMPARISON % {"eco_id": ECO_ID, "reference_id": REFERENCE_ID}
    path = out / "colusa_c2c.sv"
    write(path, f"{HARNESS} with the reference as release 5.2 and the comparison of release 5.3", text)
    return path


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--reference")
    source.add_argument("--eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()

    out = Path(args.out)
    for folder in ("release40", "release52", "current", "patched"):
        shutil.rmtree(out / folder, ignore_errors=True)
    (out / "colusa_c2c.sv").unlink(missing_ok=True)
    if args.eco:
        sram_model = str(Path(args.eco).parent / SRAM_MODEL)
        reference_files, reference_top = reference_copy(None, out, ECO_PREFIX, sram_model)
        current_files, current_top = current_copy(args.fault, out, args.eco)
        harness = [eco_harness(out)]
        reference, current = "release 5.2's working tree", args.eco
    else:
        reference_files, reference_top = reference_copy(args.reference, out, PREFIX, SRAM_MODEL)
        current_files, current_top = current_copy(args.fault, out, "design.json")
        harness = []
        reference, current = args.reference, "the working tree"
    if reference_top != current_top:
        fail(f"the top is {current_top} under test and {reference_top} in {reference}")

    with open(out / "sources.f", "w") as listing:
        for path in reference_files + current_files + harness:
            listing.write(f"{path}\n")
    print(f"lockstep_sources: {len(reference_files) - 1} files of {reference} and {len(current_files)} of "
          f"{current}{' with ' + args.fault if args.fault else ''}{' and the harness' if harness else ''} in {out}")


if __name__ == "__main__":
    main()
