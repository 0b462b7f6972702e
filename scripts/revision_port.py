#!/usr/bin/env python3
"""Copy an RTL folder with ID bits 7:4 taken from a new top-level input port, id_revision."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def replace_once(text, pattern, replacement, what, flags=0):
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        sys.exit(f"revision_port: {what}: found {count} times, expected once")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="RTL folder (cfu.sv, cfu_regs.sv, lanes4/)")
    parser.add_argument("output", help="new RTL folder, replaced if present")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    output = pathlib.Path(args.output)
    if not (source / "cfu.sv").is_file() or not (source / "cfu_regs.sv").is_file():
        sys.exit(f"revision_port: {source} holds no cfu.sv and cfu_regs.sv")
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)

    # TOP
    top = (output / "cfu.sv").read_text()
    top = replace_once(top, r"(\n  input  logic         scan_en,\n)",
                       r"\n  input  logic [3:0]   id_revision,\1", "scan_en port of cfu")
    top = replace_once(top, r"(\) u_regs \(\n)", r"\1    .id_revision           (id_revision),\n",
                       "u_regs instance")
    (output / "cfu.sv").write_text(top)

    # REGISTER BLOCK
    regs = (output / "cfu_regs.sv").read_text()
    regs = replace_once(regs, r"(\n  input  logic        cfg_rst,\n)",
                        r"\1  input  logic [3:0]  id_revision,\n", "cfg_rst port of cfu_regs")
    regs = replace_once(regs, r"\n  localparam logic \[3:0\] REVISION +=[^\n]*", "", "REVISION constant")
    if "u_revision" in regs:
        regs = replace_once(regs, r"\n  logic \[3:0\]  revision;", "", "revision wire")
        regs = replace_once(regs, r"\n  cfu_revision #\(.*?\) u_revision \(.*?\);\n", "",
                            "u_revision instance", re.S)
        (output / "cfu_revision.sv").unlink()
        regs = replace_once(regs, r"\{24'h434655, revision, ", "{24'h434655, id_revision, ",
                            "ID read value")
    else:
        regs = replace_once(regs, r"\{24'h434655, REVISION, ", "{24'h434655, id_revision, ",
                            "ID read value")
    (output / "cfu_regs.sv").write_text(regs)

    # FOUR-LANE TOP
    if (output / "lanes4").is_dir():
        subprocess.run([sys.executable, str(HERE / "lanes4_top.py"), str(output / "cfu.sv"),
                        str(output / "lanes4" / "cfu_lanes4.sv")], check=True)


if __name__ == "__main__":
    main()
