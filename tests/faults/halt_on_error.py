#!/usr/bin/env python3
# Deliberate test bugs in the patched copy of the register block, one a call, for the
# sign-off faults check of the change halt_on_error.
import sys

FAULTS = {
    # A CONTROL write wins over the halt, so ENABLE rises for a cycle while halted
    "write_wins": ("""    end else if (halt) begin
      enable_q <= 1'b0;
    end else if (control_write) begin
      enable_q <= reg_wdata[0];
    end""", """    end else if (control_write) begin
      enable_q <= reg_wdata[0];
    end else if (halt) begin
      enable_q <= 1'b0;
    end"""),
    # The halt reads a stale shadow after a core reset
    "stale_halts": ("assign halt = halt_next & fresh_q & error_q;", "assign halt = halt_next & error_q;"),
    # CONTROL bit 1 reads 0
    "read_zero": ("read_value = {30'd0, halt_q, enable_q};", "read_value = {30'd0, 1'b0, enable_q};"),
}

path = "build/halt_on_error/src/rtl/cfu_regs.sv"
if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: halt_on_error.py {'|'.join(FAULTS)}")
old, new = FAULTS[sys.argv[1]]
with open(path) as source:
    text = source.read()
if text.count(old) != 1:
    sys.exit(f"halt_on_error.py: {path} does not hold the text that {sys.argv[1]} changes")
with open(path, "w") as target:
    target.write(text.replace(old, new))
print(f"planted {sys.argv[1]} in {path}")
