#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py   unknown outputs after reset in the stk netlist
# ============================================================================

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_scan_shift_netlist import (CELL_LIBRARY, CELL_PRIMITIVES, FLOP_CELL, SRAM_LIBRARY, CheckError, Runner,
                                      kit_file, read_cell_outputs, read_netlist, rewrite_pins, trace_back,
                                      write_netlist)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def log(message):
    print(message, flush=True)


def verilog_string(name):
    return name.replace("\\", "\\\\").replace('"', '\\"')


def hierarchical(name):
    return "dut.\\%s " % name


def write_include(netlist, path):
    flops = sorted(name for name, (master, pins) in netlist.instances.items()
                   if FLOP_CELL.search(master) and pins.get("Q"))
    macros = sorted(name for name, (master, pins) in netlist.instances.items() if "sky130_sram" in master)
    with open(path, "w") as out:
        rule = "// " + "=" * 76 + "\n"
        out.write(rule + "// stk_reset_x_flops.vh   unknown-flop count for this netlist\n" + rule + "\n")
        out.write("integer unknown_flops;\n")
        out.write("integer total_flops;\n\n")
        out.write("initial total_flops = %d;\n\n" % len(flops))
        out.write("task count_unknown;\n")
        out.write("    input integer file;\n")
        out.write("    begin\n")
        out.write("        unknown_flops = 0;\n")
        for name in flops:
            out.write("        if (%s.Q !== 1'b0 && %s.Q !== 1'b1) begin\n" % (hierarchical(name), hierarchical(name)))
            out.write("            unknown_flops = unknown_flops + 1;\n")
            out.write("            if (file != 0) $fwrite(file, \"%%s\\n\", \"%s\");\n" % verilog_string(name))
            out.write("        end\n")
        out.write("    end\nendtask\n")
    return len(flops), len(macros)


def mutate(netlist, netlist_path, work):
    # Every reset pin on the reset tree of the flop behind in_ready is tied
    # inactive, as if that tree were left unconnected.
    source, parity, hops = trace_back(netlist, "in_ready")
    kind, driver, pin = source
    if kind != "cell" or "RESET_B" not in netlist.instances[driver][1]:
        raise CheckError("in_ready is not driven by a flop with a reset pin (%s %s)" % (kind, driver))
    root = trace_back(netlist, netlist.instances[driver][1]["RESET_B"][0])[0]
    changes = {}
    for name, (master, pins) in netlist.instances.items():
        if pins.get("RESET_B") and trace_back(netlist, pins["RESET_B"][0])[0] == root:
            changes[name] = {"RESET_B": "1'b1"}
    log("mutant   reset pins of %d flops on the tree of %s (root %s %s) tied high" %
        (len(changes), driver, root[0], root[1]))
    bad_path = os.path.join(work, "stk_bad_reset.v")
    rewrite_pins(netlist_path, bad_path, changes)
    return bad_path


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a laid-out stk database")
    parser.add_argument("database", nargs="?",
                        default=os.environ.get("STK_DB", os.path.join(REPOSITORY, "build/flow/final.odb")))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/own_sim/reset_x"))
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--unit-delay", default="#1",
                        help="value of UNIT_DELAY for the cell models (empty for zero delay)")
    parser.add_argument("--case", default=os.path.join(REPOSITORY, "tests/cases/pathend"),
                        help="input case fed after reset (empty for none)")
    parser.add_argument("--cycles", type=int, default=600, help="stk_clk cycles run after the checks start")
    parser.add_argument("--stk-release", type=float, default=220.0, help="stk_rst_n release time in ns")
    parser.add_argument("--ras-release", type=float, default=221.0, help="ras_rst_n release time in ns")
    parser.add_argument("--mutate", action="store_true",
                        help="check a copy of the netlist with one reset tree cut, which must fail")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    runner = Runner(log)
    start = time.time()
    failures = []

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------

    if arguments.netlist:
        netlist_path = arguments.netlist
        if not os.path.isfile(netlist_path):
            raise CheckError("netlist missing: %s" % netlist_path)
    else:
        log("database %s" % arguments.database)
        netlist_path = write_netlist(runner, arguments.database, arguments.work, arguments.threads)
    log("netlist  %s" % netlist_path)

    cell_models = [kit_file(CELL_LIBRARY), kit_file(CELL_PRIMITIVES)]
    sram_model = kit_file(SRAM_LIBRARY)
    outputs = read_cell_outputs([cell_models[0], sram_model])
    netlist = read_netlist(netlist_path, outputs)
    if arguments.mutate:
        netlist_path = mutate(netlist, netlist_path, arguments.work)
        netlist = read_netlist(netlist_path, outputs)

    include = os.path.join(arguments.work, "stk_reset_x_flops.vh")
    flop_count, macro_count = write_include(netlist, include)
    log("flops    %d, SRAM macros %d" % (flop_count, macro_count))

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    simulation_netlist = os.path.join(arguments.work, "stk_sim.v")
    rewrite_pins(netlist_path, simulation_netlist, {}, drop_empty=True)
    image = os.path.join(arguments.work, "reset_x.vvp")
    unknown_list = os.path.join(arguments.work, "reset_x_unknown.txt")
    for path in (image, unknown_list):
        if os.path.exists(path):
            os.remove(path)
    runner.run("iverilog", ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=" + arguments.unit_delay,
                            "-I", arguments.work, "-s", "stk_reset_x_tb", "-o", image,
                            os.path.join(REPOSITORY, "tb/stk_reset_x_tb.v"),
                            os.path.join(REPOSITORY, "tb/stk_reset_x_sram.v"),
                            simulation_netlist] + cell_models,
               600, os.path.join(arguments.work, "iverilog.log"))
    plusargs = ["+cycles=%d" % arguments.cycles, "+unknown=%s" % unknown_list,
                "+stk_release=%.3f" % arguments.stk_release, "+ras_release=%.3f" % arguments.ras_release]
    if arguments.case:
        for suffix in (".in", ".out", ".cnt"):
            if not os.path.isfile(arguments.case + suffix):
                raise CheckError("case file missing: %s%s" % (arguments.case, suffix))
        plusargs.append("+case=%s" % arguments.case)
    simulation_log = os.path.join(arguments.work, "vvp.log")
    runner.run("vvp", ["vvp", "-n", image] + plusargs, 600, simulation_log)

    with open(simulation_log) as source:
        lines = source.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR ")]
    summary = {}
    for line in lines:
        match = re.match(r"^(RELEASE|CHECKS|UNKNOWN_FLOPS|UNKNOWN_FLOPS_END|BEATS|WORDS|ERRORS)\b(.*)$", line)
        if match:
            summary[match.group(1)] = match.group(2).strip()
    if "ERRORS" not in summary:
        failures.append("simulation did not reach its end (see %s)" % simulation_log)
    for line in errors[:10]:
        log("  " + line)
    if len(errors) > 10:
        log("  ... %d errors in all" % len(errors))
    if errors:
        failures.append("%d unknown or wrong control output samples" % len(errors))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    log("")
    for key in ("RELEASE", "CHECKS", "UNKNOWN_FLOPS", "UNKNOWN_FLOPS_END", "BEATS", "WORDS", "ERRORS"):
        log("%-18s %s" % (key.lower(), summary.get(key, "missing")))
    if os.path.isfile(unknown_list):
        groups = {}
        with open(unknown_list) as source:
            for name in source.read().split():
                group = name.split(".")[0]
                groups[group] = groups.get(group, 0) + 1
        if groups:
            log("unknown flops at the end by unit (information): " +
                ", ".join("%s %d" % item for item in sorted(groups.items(), key=lambda item: -item[1])))
    log("run time %.1f s" % (time.time() - start))
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except CheckError as error:
        failures = [str(error)]
        print("error: %s" % error)
    except Exception as error:
        failures = ["%s: %s" % (type(error).__name__, error)]
        print("error: %s: %s" % (type(error).__name__, error))
    if failures:
        print("check_reset_x: FAIL (%d problems)" % len(failures))
        sys.exit(1)
    print("check_reset_x: PASS")
    sys.exit(0)
