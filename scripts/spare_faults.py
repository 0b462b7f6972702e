import argparse
import os
import re
import subprocess
import sys

# A middle cluster, away from the strips
CLUSTER = 5
REVISION_CELL = r"u_regs.u_revision.g_bit\[0\].u_high"
CASES = [
    ("removed", f"spare_c{CLUSTER:02d}_nand2_1", f"spare_c{CLUSTER:02d}_nand2_1 was removed"),
    ("moved", f"spare_c{CLUSTER:02d}_sdfh_0", f"spare_c{CLUSTER:02d}_sdfh_0 moved from"),
    ("open", f"spare_c{CLUSTER:02d}_ao32_0", f"spare_c{CLUSTER:02d}_ao32_0/B2 is open"),
    ("pulled", REVISION_CELL, "revision bit 0 has its tie cells"),
    ("unpowered", f"spare_c{CLUSTER:02d}_nand2_0", f"spare_c{CLUSTER:02d}_nand2_0/VDD is not on a power net"),
]


def fail(text):
    print(f"spare_faults: FAIL: {text}")
    sys.exit(1)


def remove_cell(text, name):
    line = re.compile(r"^\s*- " + re.escape(name) + r" .*;\n", re.M)
    if not line.search(text):
        fail(f"no component {name}")
    text = line.sub("", text, count=1)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
    return re.sub(r"\( " + re.escape(name) + r" \w+ \) ?", "", text)


def move_cell(text, name, dx, dy):
    place = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)$", re.M)
    match = place.search(text)
    if not match:
        fail(f"no fixed component {name}")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


# Two rows up and ten sites east
def move_spare(text, name):
    return move_cell(text, name, 540, 540)


# A hundred sites east of its twin
def pull_apart(text, name):
    return move_cell(text, name, 5400, 0)


def open_pin(text, name, pin_name):
    pin = "( " + name + " " + pin_name + " )"
    if pin not in text:
        fail(f"no connection {pin}")
    return text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)


def open_input(text, name):
    return open_pin(text, name, "B2")


# The placed DEF lists every supply pin, with no wildcard.
def open_supply(text, name):
    return open_pin(text, name, "VDD")


def main():
    parser = argparse.ArgumentParser(description="Other options go to the spare check.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True, help="folder for the edited copies")
    parser.add_argument("--openroad", default="openroad")
    args, check_options = parser.parse_known_args()
    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} does not exist")
    text = open(args.def_file).read()
    os.makedirs(args.work, exist_ok=True)
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")

    edits = {"removed": remove_cell, "moved": move_spare, "open": open_input, "pulled": pull_apart, "unpowered": open_supply}
    missed = 0
    for case, name, expected in CASES:
        copy = os.path.join(args.work, f"{case}.def")
        with open(copy, "w") as out:
            out.write(edits[case](text, name))
        command = [args.openroad, "-exit", "-no_init", "-python", check, "--def", copy] + check_options
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "check_spares"))]
        with open(os.path.join(args.work, f"{case}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        found = any(expected in line for line in lines)
        print(f"{case}: {name}, exit {result.returncode}")
        for line in lines:
            print(f"  {line}")
        if result.returncode != 1 or not found:
            print(f"  the check did not fail with '{expected}'")
            missed += 1
    if missed:
        fail(f"{missed} of {len(CASES)} bad inputs passed or failed for another reason")
    print(f"spare_faults: the check failed on each of {len(CASES)} bad inputs")


if __name__ == "__main__":
    main()
