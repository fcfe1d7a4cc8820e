#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "ancona_lsq"
CLOCKS = ["clk", "cfg_clk"]
RESETS = {"rst_n": 0, "cfg_rst_n": 0}
SCAN_OUTPUT = "scan_out"


def liberty_files(platform):
    folder = Path(platform).resolve() / "lib" / "NLDM"
    files = []
    for vt in ["LVT", "SLVT", "RVT"]:
        for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
            files += sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    files += [str(folder / "fakeregfile_32x46.lib"), str(folder / "fakeram_256x64.lib")]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing or len(files) != 17:
        sys.exit("eqcheck_job: libraries missing in %s: %s" % (folder, missing or "a Vt group"))
    return files


def drop_output_port(text, port):
    # The port leaves the header and its declaration becomes a wire, so the chain's last net stays connected.
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % TOP, text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job: no module {TOP} in the netlist")
    ports = re.sub(r",\s*\\?%s\b(\s*\[[^\]]*\])?" % port, "", header.group(0))
    ports = re.sub(r"\(\s*\\?%s\b(\s*\[[^\]]*\])?\s*,\s*" % port, "(", ports)
    text = text[: header.start()] + ports + text[header.end():]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % port, re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output {port} declared in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description="Lay out an eqcheck job that proves a netlist of ancona_lsq equal to its RTL.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="job folder, laid anew")
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis run, as hints")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--lq-depth", type=int, default=48)
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--rtl", nargs="+", default=sorted(glob.glob("rtl/*.sv")))
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        sys.exit(f"eqcheck_job: no netlist {arguments.netlist}")
    if not arguments.rtl:
        sys.exit("eqcheck_job: no RTL")

    # eqcheck refuses a path through a link, so the job lives at the folder's real path.
    work = Path(os.path.realpath(arguments.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libraries = liberty_files(arguments.platform)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"LQ_DEPTH={arguments.lq_depth}",
               "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    if arguments.scan:
        command += ["--remove-port", SCAN_OUTPUT]
    command += [os.path.abspath(name) for name in arguments.rtl]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "ref.log").write_text(result.stdout)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        sys.exit(f"eqcheck_job: the reference was not written (exit {result.returncode})")

    # NETLIST
    text = arguments.netlist.read_text()
    if arguments.scan:
        text = drop_output_port(text, SCAN_OUTPUT)
    (inputs / "net.v").write_text(text)

    hints = []
    if arguments.stages is not None:
        if not arguments.stages.is_dir():
            sys.exit(f"eqcheck_job: no stages folder {arguments.stages}")
        shutil.copytree(arguments.stages, inputs / "stages", symlinks=False)
        hints = ["in/stages"]

    # JOB
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [%s]" % ", ".join(f"'{name}'" for name in libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(f"'{name}'" for name in CLOCKS),
        "control_rule: off",
        # Both resets held for a few edges, because each is registered once before it clears its domain.
        "reset: {%s}" % ", ".join(f"{name}: {level}" for name, level in RESETS.items()),
        "reset_cycles: 4",
    ]
    if arguments.scan:
        lines.append("constants: {scan_en: 0}")
    if hints:
        lines.append("hints: [%s]" % ", ".join(f"'{name}'" for name in hints))
    lines += [
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(work)


if __name__ == "__main__":
    main()
