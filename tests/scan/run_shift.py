#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [
    KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib"
    for name in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
]
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_[12])\s", re.MULTILINE)


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        sys.exit(f"FAIL {command[0]} stopped with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="shift a pseudo-random stream through every scan chain")
    parser.add_argument("build", type=pathlib.Path, help="flow build folder")
    parser.add_argument("stage", help="database to read, such as 3_place")
    parser.add_argument("--chains", type=pathlib.Path,
                        help="chain list from the stitch stage (default: BUILD/reports/3_2_scan_chains.txt)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    arguments = parser.parse_args()

    work = arguments.build / "scan_shift" / arguments.stage
    work.mkdir(parents=True, exist_ok=True)
    chain_list = arguments.chains or arguments.build / "reports" / "3_2_scan_chains.txt"
    environment = dict(os.environ, TMPDIR="/tmp")

    # expected lengths, counting flops and not the lockup latch
    lengths = collections.Counter()
    for line in chain_list.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"FAIL unreadable line in {chain_list}: {line}")
        if fields[3] != "lockup":
            lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(8)):
        sys.exit(f"FAIL {chain_list} lists chains {sorted(lengths)}, expected 0 to 7")

    # netlist without the cells that have no logic
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(
        f"read_db {arguments.build / (arguments.stage + '.odb')}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set signals 0\n"
        "    foreach mterm [$master getMTerms] {\n"
        "      if {[$mterm getSigType] eq \"SIGNAL\"} { incr signals }\n"
        "    }\n"
        "    if {$signals == 0} { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log", env=environment)

    scan_flops = len(SCAN_FLOP.findall(netlist.read_text()))
    if scan_flops != sum(lengths.values()):
        sys.exit(f"FAIL the netlist has {scan_flops} scan flops, the chain list {sum(lengths.values())}")

    # cell models from the kit's Liberty, and empty macros, whose outputs a shift never reads
    cells = work / "cells.v"
    srams = work / "srams.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
        work / "cells.log", env=environment)
    run(["yosys", "-q", "-p",
         "; ".join(f"read_liberty -lib {path}" for path in SRAM_LIBERTY)
         + f"; write_verilog -noattr -blackboxes {srams}"],
        work / "srams.log", env=environment)

    # model
    model = work / "model"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-j", str(arguments.threads), "--Mdir", str(model),
         "-o", "scan_shift", str(HERE / "scan_shift_tb.sv"), str(HERE / "clock_gate_cell.v"),
         str(cells), str(srams), str(netlist)],
        work / "verilator.log", env=environment)

    # shift
    log = work / "shift.log"
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(8)]
    with open(log, "w") as handle:
        result = subprocess.run([str(model / "scan_shift"), *plusargs], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    print(result.stdout, end="")
    if result.returncode != 0 or "scan shift passed" not in result.stdout:
        sys.exit(f"FAIL scan shift of {arguments.stage}, see {log}")


if __name__ == "__main__":
    main()
