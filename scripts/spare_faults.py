import argparse
import os
import re
import subprocess
import sys

# A middle cluster, away from the strips
CLUSTER = 5
CASES = [
    ("removed", f"spare_c{CLUSTER:02d}_nand2_1", "was removed"),
    ("moved", f"spare_c{CLUSTER:02d}_sdfh_0", "moved from"),
    ("open", f"spare_c{CLUSTER:02d}_ao32_0", "/B2 is open"),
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


# Two rows up and ten sites east
def move_cell(text, name):
    place = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)$", re.M)
    match = place.search(text)
    if not match:
        fail(f"no fixed component {name}")
    x, y = int(match.group(2)) + 540, int(match.group(3)) + 540
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def open_input(text, name):
    pin = "( " + name + " B2 )"
    if pin not in text:
        fail(f"no connection {pin}")
    return text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)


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

    edits = {"removed": remove_cell, "moved": move_cell, "open": open_input}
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
        found = any(name in line and expected in line for line in lines)
        print(f"{case}: {name}, exit {result.returncode}")
        for line in lines:
            print(f"  {line}")
        if result.returncode != 1 or not found:
            print(f"  the check did not fail on '{name} ... {expected}'")
            missed += 1
    if missed:
        fail(f"{missed} of {len(CASES)} bad inputs passed or failed for another reason")
    print(f"spare_faults: the check failed on each of {len(CASES)} bad inputs")


if __name__ == "__main__":
    main()
