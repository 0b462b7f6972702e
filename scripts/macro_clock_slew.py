#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

MACRO = "fakeram_256x64"
CORNERS = ("TT", "SS")
LIMIT_PS = 60.0                  # at TT, review finding R10; SS is reported only
LIBRARY_STEMS = [
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
]

SESSION = """
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_def {def_path}
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {platform}/setRC.tcl
{parasitics}
set count 0
foreach inst [get_cells -hierarchical *] {{
  if {{[get_property $inst ref_name] ne "{macro}"}} {{
    continue
  }}
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
  puts "SLEW [get_full_name $pin] [get_property $pin slew_max]"
  incr count
}}
puts "MACROS $count"
"""


def routed(path):
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                break
        for line in def_file:
            if "+ ROUTED" in line:
                return True
            if line.startswith("END NETS"):
                return False
    return False


# A routed DEF is timed with its extracted parasitics, by default the SPEF beside it.
# OpenROAD's extraction of the router's DEF gave no wire capacitance, so it is not used.
def parasitics(args):
    spef = args.spef
    if not spef and routed(args.def_file):
        spef = os.path.splitext(args.def_file)[0] + ".spef"
        if not os.path.exists(spef):
            sys.exit(f"macro_clock_slew: {args.def_file} is routed and no SPEF was found ({spef})")
    if spef:
        return f"read_spef {spef}"
    return "estimate_parasitics -placement"


def corner_slews(args, corner):
    folder = os.path.join(args.platform, "lib", "NLDM")
    libs = [os.path.join(folder, "asap7sc7p5t_" + stem.format(vt=vt, corner=corner))
            for vt in ("LVT", "RVT", "SLVT") for stem in LIBRARY_STEMS]
    libs.append(os.path.join(folder, f"{MACRO}.lib"))
    lefs = [os.path.join(args.platform, "lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")]
    script = SESSION.format(lefs=" ".join(lefs), libs=" ".join(libs), def_path=args.def_file,
                            sdc=args.sdc, platform=args.platform, parasitics=parasitics(args),
                            macro=MACRO)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as session:
        session.write(script)
    try:
        result = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", session.name],
                                capture_output=True, text=True, env=dict(os.environ, SCAN_EN_FREE="1"))
    finally:
        os.unlink(session.name)
    slews = {}
    count = None
    for line in result.stdout.splitlines():
        match = re.match(r"^SLEW (\S+) ([-\d.eE+]+)$", line)
        if match:
            slews[match.group(1)] = float(match.group(2))
        match = re.match(r"^MACROS (\d+)$", line)
        if match:
            count = int(match.group(1))
    if result.returncode != 0 or count is None or count != len(slews) or count == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"macro_clock_slew: the {corner} session failed or found no macros")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--sdc", default="constraints/cfu_func.sdc")
    parser.add_argument("--spef", help="parasitics at hand, in place of extraction or estimate")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="TT limit in ps")
    args = parser.parse_args()

    table = {corner: corner_slews(args, corner) for corner in CORNERS}
    failures = 0
    print(f"{'macro clock pin':60s} {'TT (ps)':>8s} {'SS (ps)':>8s}")
    for pin in sorted(table["TT"]):
        typical = table["TT"][pin]
        slow = table["SS"].get(pin, float("nan"))
        mark = ""
        if typical > args.limit:
            mark = f"  over {args.limit:.0f} ps at TT"
            failures += 1
        print(f"{pin:60s} {typical:8.1f} {slow:8.1f}{mark}")
    print(f"worst TT {max(table['TT'].values()):.1f} ps, worst SS {max(table['SS'].values()):.1f} ps, "
          f"limit {args.limit:.0f} ps at TT: {failures} of {len(table['TT'])} pins over")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
