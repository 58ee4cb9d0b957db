#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py   scan chain structure and shift simulation
# ============================================================================

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_scan_shift_netlist import (CELL_LIBRARY, CELL_PRIMITIVES, SRAM_LIBRARY, CheckError, Runner,
                                      escaped, kit_file, read_cell_outputs, read_netlist, rewrite_pins,
                                      trace_chains, write_netlist)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
BALANCE_PCT = 5.0
FIRST_STAGE = ["*stage1*"]


def log(message):
    print(message, flush=True)


def measure_delay(record_path, chains):
    with open(record_path) as record:
        lines = [line.split() for line in record if line.strip()]
    outputs = [line[0] for line in lines]
    inputs = [line[1] for line in lines]
    total = len(lines)
    results = []
    for record_chain in chains:
        chain = record_chain["index"]
        column = 7 - chain
        stream_in = [bits[column] for bits in inputs]
        stream_out = [bits[column] for bits in outputs]
        expected = record_chain["flops"]
        found = None
        found_polarity = None
        for delay in range(0, total // 3 + 1):
            for polarity in (record_chain["parity"], record_chain["parity"] ^ 1):
                good = True
                for cycle in range(delay, total):
                    bit = stream_in[cycle - delay]
                    if polarity:
                        bit = "1" if bit == "0" else "0"
                    if stream_out[cycle] != bit:
                        good = False
                        break
                if good:
                    found = delay
                    found_polarity = polarity
                    break
            if found is not None:
                break
        compared = total - found if found is not None else 0
        unknown = sum(1 for bit in stream_out[expected:] if bit not in "01")
        results.append({"delay": found, "polarity": found_polarity, "compared": compared,
                        "unknown": unknown, "expected": expected})
    return results, total


def mutate(netlist, netlist_path, kind, work):
    chains = trace_chains(netlist, CHAINS, BALANCE_PCT, FIRST_STAGE)[0]
    flops = [[name for name in record["elements"] if "SCD" in netlist.instances[name][1]] for record in chains]
    if kind == "cut":
        victim = flops[3][len(flops[3]) // 2]
        changes = {victim: {"SCD": "1'b0"}}
        log("mutant   chain 3 cut: SCD of %s tied low" % victim)
    elif kind == "swap":
        first = flops[0][10]
        second = flops[1][10]
        changes = {first: {"SCD": escaped(netlist.instances[second][1]["SCD"][0])},
                   second: {"SCD": escaped(netlist.instances[first][1]["SCD"][0])}}
        log("mutant   SCD of %s and %s swapped" % (first, second))
    else:
        victim = flops[4][len(flops[4]) // 2]
        changes = {victim: {"CLK": "1'b0"}}
        log("mutant   chain 4: clock of %s tied low" % victim)
    bad_path = os.path.join(work, "stk_bad_%s.v" % kind)
    rewrite_pins(netlist_path, bad_path, changes)
    return bad_path


def main():
    parser = argparse.ArgumentParser(description="trace and shift the scan chains of a laid-out stk database")
    parser.add_argument("database", nargs="?",
                        default=os.environ.get("STK_DB", os.path.join(REPOSITORY, "build/flow/final.odb")))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/own_sim/scan_shift"))
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--unit-delay", default="#1",
                        help="value of UNIT_DELAY for the cell models (empty for zero delay)")
    parser.add_argument("--structure-only", action="store_true")
    parser.add_argument("--mutate", choices=["cut", "swap", "clock"],
                        help="check a damaged copy of the netlist instead, which must fail")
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
    parse_start = time.time()
    netlist = read_netlist(netlist_path, outputs)
    log("parsed   %d instances in %.1f s" % (len(netlist.instances), time.time() - parse_start))

    if arguments.mutate:
        netlist_path = mutate(netlist, netlist_path, arguments.mutate, arguments.work)
        netlist = read_netlist(netlist_path, outputs)

    # ------------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------------

    chains, problems, orphans, stray_latches, sequential = trace_chains(netlist, CHAINS, BALANCE_PCT, FIRST_STAGE)
    flop_total = sum(1 for kind in sequential.values() if kind == "flop")
    log("flops    %d, in chains %d, in no chain %d" %
        (flop_total, sum(record["flops"] for record in chains), len(orphans)))
    if stray_latches:
        log("latches outside the chains (information): %d, first %s" % (len(stray_latches), stray_latches[0]))
    for problem in problems:
        log("  structure: " + problem)
        failures.append(problem)
    for record in chains:
        for problem in record["problems"]:
            log("  chain %d: %s" % (record["index"], problem))
            failures.append("chain %d: %s" % (record["index"], problem))

    # ------------------------------------------------------------------------
    # Shift simulation
    # ------------------------------------------------------------------------

    measured = None
    if arguments.structure_only:
        log("shift simulation not run (--structure-only)")
        failures.append("shift simulation not run")
    elif any(record["status"] != "ok" for record in chains):
        log("shift simulation not run: broken chains")
        failures.append("shift simulation not run")
    else:
        longest = max(record["flops"] for record in chains)
        cycles = 3 * longest + 64
        simulation_netlist = os.path.join(arguments.work, "stk_sim.v")
        rewrite_pins(netlist_path, simulation_netlist, {}, drop_empty=True)
        image = os.path.join(arguments.work, "scan_shift.vvp")
        record_path = os.path.join(arguments.work, "scan_shift.rec")
        for path in (image, record_path):
            if os.path.exists(path):
                os.remove(path)
        runner.run("iverilog", ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=" + arguments.unit_delay,
                                "-s", "stk_scan_shift_tb", "-o", image,
                                os.path.join(REPOSITORY, "tb/stk_scan_shift_tb.v"),
                                os.path.join(REPOSITORY, "tb/stk_scan_sram_stub.v"),
                                simulation_netlist] + cell_models,
                   600, os.path.join(arguments.work, "iverilog.log"))
        runner.run("vvp", ["vvp", "-n", image, "+cycles=%d" % cycles, "+record=%s" % record_path],
                   600, os.path.join(arguments.work, "vvp.log"))
        if not os.path.isfile(record_path):
            raise CheckError("simulation wrote no record")
        measured, total = measure_delay(record_path, chains)
        if total != cycles:
            failures.append("simulation recorded %d of %d cycles" % (total, cycles))
        log("shifted  %d cycles (%s on the cell models)" %
            (total, "zero delay" if not arguments.unit_delay else "UNIT_DELAY=" + arguments.unit_delay))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    log("")
    log("chain  flops  latches  stk/ras flops  expected  measured  compared  result")
    for record in chains:
        result = "PASS"
        delay_text = "-"
        compared = 0
        if record["status"] != "ok":
            result = "FAIL"
        elif measured is None:
            result = "FAIL"
        else:
            entry = measured[record["index"]]
            compared = entry["compared"]
            if entry["delay"] is None:
                delay_text = "none"
                result = "FAIL"
                failures.append("chain %d: scan_out matches no delay of scan_in (%d unknown bits after %d cycles)" %
                                (record["index"], entry["unknown"], entry["expected"]))
            else:
                delay_text = "%d%s" % (entry["delay"], " inv" if entry["polarity"] else "")
                if entry["delay"] != entry["expected"] or entry["polarity"] != record["parity"]:
                    result = "FAIL"
                    failures.append("chain %d: delay %s, expected %d" % (record["index"], delay_text, entry["expected"]))
                elif compared < 2 * entry["expected"]:
                    result = "FAIL"
                    failures.append("chain %d: only %d bits compared" % (record["index"], compared))
        domains = "%d/%d" % (record["domains"].get("stk", 0), record["domains"].get("ras", 0))
        log("%5d  %5d  %7d  %13s  %8d  %8s  %8d  %s" % (record["index"], record["flops"], record["latches"],
                                                        domains, record["flops"], delay_text, compared, result))
    log("")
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
        print("check_scan_shift: FAIL (%d problems)" % len(failures))
        sys.exit(1)
    print("check_scan_shift: PASS")
    sys.exit(0)
