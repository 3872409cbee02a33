#!/usr/bin/env python3
# ============================================================================
# mutants.py                      Mutants of the LOCK_LOST register
# ============================================================================

"""Plants each mutant of the changed RTL in its own copy of the patched
project and runs the bench runs that check LOCK_LOST, in four states. A
mutant is caught when a run fails. Exits 1 when a mutant survives that is
not listed below with its reason, or when a mutant's text is not found.

usage: mutants.py PATCHED_COPY WORK"""

import shutil
import subprocess
import sys
from pathlib import Path

RUNS = ["resets", "registers", "testmode"]

# name, file, text in the patched copy, text of the mutant
MUTANTS = [
    ("set_ignored", "rtl/reg_port.sv",
     "end else if (lock_lost_ref) begin\n      lock_lost_q <= 1'b1;",
     "end else if (lock_lost_ref) begin\n      lock_lost_q <= lock_lost_q;"),
    ("clear_ignored", "rtl/reg_port.sv",
     "&& wdata_q[9]) begin\n      lock_lost_q <= 1'b0;",
     "&& wdata_q[9]) begin\n      lock_lost_q <= lock_lost_q;"),
    ("clear_without_bit_9", "rtl/reg_port.sv",
     "address_q == ADDRESS_STATUS && wdata_q[9]) begin",
     "address_q == ADDRESS_STATUS) begin"),
    ("clear_by_bit_8", "rtl/reg_port.sv",
     "address_q == ADDRESS_STATUS && wdata_q[9]) begin",
     "address_q == ADDRESS_STATUS && wdata_q[8]) begin"),
    ("read_at_bit_10", "rtl/reg_port.sv",
     "{22'd0, lock_lost_q, reset_seen, 6'd0,",
     "{21'd0, lock_lost_q, 1'b0, reset_seen, 5'd0,"),
    ("set_not_winning", "rtl/reg_port.sv",
     "end else if (lock_lost_ref) begin\n      lock_lost_q <= 1'b1;\n    end else if (local_write",
     "end else if (lock_lost_ref && !(local_write && address_q == ADDRESS_STATUS && wdata_q[9])) begin\n"
     "      lock_lost_q <= 1'b1;\n    end else if (local_write"),
    ("no_reset_clear", "rtl/reg_port.sv",
     "end else if (reset) begin\n      lock_lost_q <= 1'b0;\n    end else if (lock_lost_ref)",
     "end else if (lock_lost_ref)"),
    ("no_test_mode_clear", "rtl/reg_port.sv",
     "if (test_mode) begin\n      lock_lost_q <= 1'b0;\n    end else if (reset) begin\n      lock_lost_q",
     "if (1'b0) begin\n      lock_lost_q <= 1'b0;\n    end else if (reset) begin\n      lock_lost_q"),
    ("flag_not_driven", "rtl/clock_reset.sv",
     "output logic lock_lost\n",
     "output logic lock_lost_unused\n"),
]

# Mutants that no run of the bench can catch, each with its reason
LISTED = {
    "no_test_mode_clear": "the reference reset that follows every exit from test mode clears "
                          "the bit as well, so the ports never show the missing clear; only a "
                          "scan capture of the read data would, which no bench checks",
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    copy, work = Path(sys.argv[1]), Path(sys.argv[2])
    failed = False
    for name, file, text, mutant in MUTANTS:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(copy, folder, symlinks=True, ignore=shutil.ignore_patterns("build"))
        source = folder / file
        content = source.read_text()
        if content.count(text) != 1:
            print(f"MUTANT {name}: its text is found {content.count(text)} times in {file}")
            failed = True
            continue
        source.write_text(content.replace(text, mutant))
        caught = []
        for run in RUNS:
            result = subprocess.run(["make", "--no-print-directory", "-C", str(folder),
                                     f"build/tb/runs/{run}.log"],
                                    stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            if result.returncode != 0:
                caught.append(run)
        if caught:
            print(f"MUTANT {name}: caught by {', '.join(caught)}")
        elif name in LISTED:
            print(f"MUTANT {name}: survived, listed: {LISTED[name]}")
        else:
            print(f"MUTANT {name}: SURVIVED")
            failed = True
    print(f"MUTANTS {'FAIL' if failed else 'PASS'}: {len(MUTANTS)} mutants of the changed RTL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
