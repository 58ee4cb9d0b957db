# ============================================================================
# check_scan_shift_netlist.py   gate netlist reader and scan chain tracer
# ============================================================================

import fnmatch
import os
import re
import resource
import subprocess
import time

CELL_LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
CELL_PRIMITIVES = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
SRAM_LIBRARY = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"

BUFFER_CELL = re.compile(r"__(buf|bufbuf|clkbuf|lpflow_clkbufkapwr|dlygate\w*|dlymetal\w*|clkdlybuf\w*|probe_p|probec_p)_\d+$")
SCAN_GATE_CELL = re.compile(r"__and2_\d+$")
INVERTER_CELL = re.compile(r"__(inv|bufinv|clkinv|clkinvlp|lpflow_clkinvkapwr)_\d+$")
FLOP_CELL = re.compile(r"__(sdf|sedf|edf|df)\w*_\d+$")
LATCH_CELL = re.compile(r"__(dl[xr]\w*|dlrt\w*)_\d+$")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp\w*_\d+$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

class Runner:
    def __init__(self, log):
        self.log = log

    def run(self, name, command, timeout, log_path, cwd=None, env=None):
        start = time.time()
        with open(log_path, "w") as log_file:
            try:
                result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT,
                                        timeout=timeout, cwd=cwd, env=env)
            except subprocess.TimeoutExpired:
                raise CheckError("%s timed out after %d s (log %s)" % (name, timeout, log_path))
            except OSError as error:
                raise CheckError("%s could not start: %s" % (name, error))
        elapsed = time.time() - start
        peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
        self.log("%-12s %7.1f s   peak child RSS so far %7.0f MB" % (name, elapsed, peak_mb))
        if result.returncode != 0:
            raise CheckError("%s exited with status %d (log %s)" % (name, result.returncode, log_path))
        return elapsed


def kit_file(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, relative)
    if not os.path.isfile(path):
        raise CheckError("kit file missing: %s" % path)
    return path


def write_netlist(runner, database, work, threads):
    if not os.path.isfile(database):
        raise CheckError("database missing: %s" % database)
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "stk.v")
    with open(script, "w") as out:
        out.write("read_db {%s}\n" % os.path.abspath(database))
        out.write("write_verilog {%s}\n" % os.path.abspath(netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    runner.run("write_netlist", ["openroad", "-no_init", "-exit", "-threads", str(threads), script],
               300, os.path.join(work, "write_netlist.log"))
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckError("openroad wrote no netlist")
    return netlist


# ----------------------------------------------------------------------------
# Cell pin directions from the kit models
# ----------------------------------------------------------------------------

def read_cell_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ; ").replace(",", " , ").split()
                if not words:
                    continue
                if words[0] == "module" and len(words) > 1:
                    module = words[1].split("(")[0]
                    outputs.setdefault(module, set())
                elif words[0] == "endmodule":
                    module = None
                elif words[0] == "output" and module is not None:
                    for word in words[1:]:
                        if word in (";", ",", "reg", "wire") or word.startswith("["):
                            continue
                        outputs[module].add(word)
    return outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def expand_range(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_netlist(path, cell_outputs):
    try:
        return parse_netlist(path, cell_outputs)
    except IndexError:
        raise CheckError("netlist %s ends inside a statement" % path)


def parse_netlist(path, cell_outputs):
    with open(path) as source:
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", source.read())
    stream = list(tokens(text))
    netlist = Netlist()
    position = 0
    count = len(stream)

    def net_expression(start):
        # Returns the bits of one connection, MSB first, and the next index
        kind, value = stream[start]
        if kind == "symbol" and value == "{":
            bits = []
            index = start + 1
            while not (stream[index] == ("symbol", "}")):
                if stream[index] == ("symbol", ","):
                    index += 1
                    continue
                part, index = net_expression(index)
                bits.extend(part)
            return bits, index + 1
        if kind == "const":
            width, digits = value.split("'")
            return ["const:" + value] * int(width), start + 1
        if kind == "name":
            if start + 3 < count and stream[start + 1] == ("symbol", "[") and stream[start + 3] == ("symbol", "]"):
                return ["%s[%s]" % (value, stream[start + 2][1])], start + 4
            if value in netlist.ports and netlist.ports[value][1] is not None:
                return list(netlist.ports[value][1]), start + 1
            return [value], start + 1
        raise CheckError("netlist parse error near token %d: %r" % (start, stream[start]))

    while position < count:
        kind, value = stream[position]
        if kind == "name" and value == "module":
            if netlist.module is not None:
                raise CheckError("netlist holds more than one module")
            netlist.module = stream[position + 1][1]
            while stream[position] != ("symbol", ";"):
                position += 1
            position += 1
        elif kind == "name" and value in ("input", "output", "inout", "wire"):
            index = position + 1
            bits_range = None
            if stream[index] == ("symbol", "["):
                bits_range = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                index += 5
            while stream[index] != ("symbol", ";"):
                if stream[index][0] == "name":
                    name = stream[index][1]
                    if value != "wire":
                        bits = expand_range(name, *bits_range) if bits_range else None
                        netlist.ports[name] = (value, bits)
                index += 1
            position = index + 1
        elif kind == "name" and value == "assign":
            left, index = net_expression(position + 1)
            if stream[index] != ("symbol", "="):
                raise CheckError("netlist parse error in assign near token %d" % position)
            right, index = net_expression(index + 1)
            for target, source_net in zip(left, right):
                netlist.aliases[target] = source_net
            position = index + 1
        elif kind == "name" and value == "endmodule":
            position += 1
        elif kind == "name" and stream[position + 1][0] == "name" and stream[position + 2] == ("symbol", "("):
            master = value
            instance = stream[position + 1][1]
            pins = {}
            index = position + 3
            while stream[index] != ("symbol", ")"):
                if stream[index] == ("symbol", ","):
                    index += 1
                    continue
                if stream[index] != ("symbol", ".") or stream[index + 2] != ("symbol", "("):
                    raise CheckError("netlist parse error in instance %s" % instance)
                pin = stream[index + 1][1]
                if stream[index + 3] == ("symbol", ")"):
                    pins[pin] = []
                    index += 4
                    continue
                bits, index = net_expression(index + 3)
                if stream[index] != ("symbol", ")"):
                    raise CheckError("netlist parse error in pin %s.%s" % (instance, pin))
                pins[pin] = bits
                index += 1
            if stream[index + 1] != ("symbol", ";"):
                raise CheckError("netlist parse error after instance %s" % instance)
            if master not in cell_outputs:
                raise CheckError("no model for master %s (instance %s)" % (master, instance))
            netlist.instances[instance] = (master, pins)
            position = index + 2
        else:
            raise CheckError("netlist parse error near token %d: %r" % (position, stream[position]))

    if netlist.module is None:
        raise CheckError("netlist holds no module")

    for instance, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin not in cell_outputs[master]:
                continue
            for net in bits:
                if net in netlist.drivers:
                    raise CheckError("net %s has two drivers" % net)
                netlist.drivers[net] = (instance, pin)
    return netlist


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_back(netlist, net, through_clock_gates=False, through_scan_gates=False):
    # Follows a net back through assigns, buffers and inverters. Returns the
    # source (kind, name, pin), the inversion parity and the path length.
    # With through_scan_gates, an and2 with scan_en on one input is followed
    # through its other input, as the scan_out gates are.
    parity = 0
    hops = 0
    seen = set()
    while True:
        if net in seen or hops > 1000:
            return ("loop", net, None), parity, hops
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net.startswith("const:"):
            return ("constant", net, None), parity, hops
        if net in netlist.drivers:
            instance, pin = netlist.drivers[net]
            master, pins = netlist.instances[instance]
            if BUFFER_CELL.search(master) and pin == "X":
                net = pins["A"][0] if pins.get("A") else "const:open"
                hops += 1
                continue
            if INVERTER_CELL.search(master) and pin == "Y":
                net = pins["A"][0] if pins.get("A") else "const:open"
                parity ^= 1
                hops += 1
                continue
            if through_scan_gates and SCAN_GATE_CELL.search(master) and pin == "X":
                inputs = [pins[name][0] if pins.get(name) else "const:open" for name in ("A", "B")]
                enables = [trace_back(netlist, bit) for bit in inputs]
                if enables[1][0] == ("port", "scan_en", None) and not enables[1][1]:
                    net = inputs[0]
                    hops += 1
                    continue
                if enables[0][0] == ("port", "scan_en", None) and not enables[0][1]:
                    net = inputs[1]
                    hops += 1
                    continue
            if through_clock_gates and CLOCK_GATE_CELL.search(master) and pin == "GCLK":
                net = pins["CLK"][0] if pins.get("CLK") else "const:open"
                hops += 1
                continue
            return ("cell", instance, pin), parity, hops
        port = port_of_bit(netlist, net)
        if port is not None and netlist.ports[port][0] == "input":
            return ("port", net, None), parity, hops
        return ("undriven", net, None), parity, hops


def port_of_bit(netlist, net):
    name = net.split("[")[0]
    if name in netlist.ports:
        bits = netlist.ports[name][1]
        if bits is None and net == name:
            return name
        if bits is not None and net in bits:
            return name
    return None


def scan_input_pin(master, pins):
    if "SCD" in pins:
        return "SCD"
    if LATCH_CELL.search(master):
        return "D"
    return None


def clock_root(netlist, master, pins):
    clock_pin = "CLK" if "CLK" in pins else "GATE_N" if "GATE_N" in pins else "GATE" if "GATE" in pins else "CLK_N"
    bits = pins.get(clock_pin) or ["const:open"]
    source, parity, hops = trace_back(netlist, bits[0], through_clock_gates=True)
    kind, name, pin = source
    if kind == "cell":
        root_master = netlist.instances[name][0]
        if "mux2" in root_master:
            return "ras"
        return "%s/%s" % (name, pin)
    if kind == "port":
        return "stk" if name == "stk_clk" else name
    return kind


def trace_chains(netlist, chain_count, balance_pct, first_stage_patterns):
    problems = []
    sequential = {}
    for instance, (master, pins) in netlist.instances.items():
        if FLOP_CELL.search(master):
            sequential[instance] = "flop"
        elif LATCH_CELL.search(master):
            sequential[instance] = "latch"

    # Predecessor of every element, from its scan input
    predecessor = {}
    for instance, kind in sequential.items():
        master, pins = netlist.instances[instance]
        pin = scan_input_pin(master, pins)
        if kind == "flop" and "CLK_N" in pins:
            problems.append("%s (%s) is a falling-edge flop, which the delay count does not cover" % (instance, master))
        if pin is None or not pins.get(pin):
            continue
        source, parity, hops = trace_back(netlist, pins[pin][0])
        predecessor[instance] = (source, parity)
        if kind == "flop":
            sce = pins.get("SCE") or ["const:open"]
            enable, enable_parity, _ = trace_back(netlist, sce[0])
            if enable != ("port", "scan_en", None) or enable_parity:
                problems.append("%s: SCE is not driven by scan_en (%s %s)" % (instance, enable[0], enable[1]))

    successor = {}
    for instance, (source, parity) in predecessor.items():
        kind, name, pin = source
        if kind == "port" or (kind == "cell" and name in sequential and pin == "Q"):
            key = name
            if key in successor:
                problems.append("scan path forks at %s: %s and %s" % (key, successor[key][0], instance))
                continue
            successor[key] = (instance, parity)

    chains = []
    in_chain = set()
    for chain in range(chain_count):
        record = {"index": chain, "elements": [], "flops": 0, "latches": 0, "parity": 0,
                  "domains": {}, "status": "ok", "problems": []}
        chains.append(record)
        scan_in = "scan_in[%d]" % chain
        scan_out = "scan_out[%d]" % chain
        if port_of_bit(netlist, scan_in) is None or port_of_bit(netlist, scan_out) is None:
            record["problems"].append("port %s or %s missing" % (scan_in, scan_out))
            continue
        end_source, end_parity, _ = trace_back(netlist, scan_out, through_scan_gates=True)
        if end_source[0] == "cell" and end_source[2] != "Q":
            record["problems"].append("%s is driven by %s/%s, not by a scan element" % (scan_out, end_source[1], end_source[2]))
            continue
        if end_source[0] not in ("cell", "port"):
            record["problems"].append("%s is driven by %s %s" % (scan_out, end_source[0], end_source[1]))
            continue
        end_name = end_source[1]

        current = scan_in
        while current != end_name:
            if current not in successor:
                record["problems"].append("chain breaks after %s (no scan element follows it)" % current)
                break
            current, parity = successor[current]
            if current in in_chain:
                record["problems"].append("%s is reached twice" % current)
                break
            in_chain.add(current)
            record["parity"] ^= parity
            record["elements"].append(current)
            master, pins = netlist.instances[current]
            if sequential[current] == "flop":
                record["flops"] += 1
                domain = clock_root(netlist, master, pins)
                record["domains"][domain] = record["domains"].get(domain, 0) + 1
            else:
                record["latches"] += 1
        record["parity"] ^= end_parity

        last_flop = None
        for element in reversed(record["elements"]):
            if sequential[element] == "flop":
                last_flop = element
                break
        if last_flop is not None:
            names = [last_flop]
            q_bits = netlist.instances[last_flop][1].get("Q") or []
            names.extend(q_bits)
            for name in names:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in first_stage_patterns):
                    record["problems"].append("chain ends on synchronizer first stage %s" % last_flop)
                    break
        if record["flops"] == 0:
            record["problems"].append("chain holds no flop")

    # Flops in no chain
    orphans = sorted(name for name, kind in sequential.items() if kind == "flop" and name not in in_chain)
    for name in orphans[:20]:
        problems.append("flop %s (%s) is in no chain" % (name, netlist.instances[name][0]))
    if len(orphans) > 20:
        problems.append("... %d flops in no chain in all" % len(orphans))
    stray_latches = sorted(name for name, kind in sequential.items() if kind == "latch" and name not in in_chain)

    # Balance
    longest = max(record["flops"] for record in chains) if chains else 0
    shortest = min(record["flops"] for record in chains) if chains else 0
    if longest and (longest - shortest) > balance_pct / 100.0 * longest:
        problems.append("chain lengths %d to %d differ by more than %.1f%% of the longest" %
                        (shortest, longest, balance_pct))

    for record in chains:
        if record["problems"]:
            record["status"] = "broken"
    return chains, problems, orphans, stray_latches, sequential


# ----------------------------------------------------------------------------
# Netlist edits for the bad-input runs
# ----------------------------------------------------------------------------

INSTANCE_STATEMENT = re.compile(r"\n (\w+) (\\\S+ |\S+) \((.*?)\);", re.S)


def rewrite_pins(source_path, target_path, changes, drop_empty=False):
    # changes maps an instance name to {pin: new connection text}. Cells
    # without pins (taps, fill) can be dropped, which shortens elaboration.
    with open(source_path) as source:
        text = source.read()
    done = set()

    def edit(match):
        master, name, body = match.groups()
        if drop_empty and not body.strip():
            return ""
        plain = name[1:].strip() if name.startswith("\\") else name
        if plain not in changes:
            return match.group(0)
        connections = []
        for part in body.split(",\n"):
            pin = part.strip()[1:].split("(")[0]
            if pin in changes[plain]:
                part = part.split("(")[0] + "(" + changes[plain][pin] + ")"
            connections.append(part)
        done.add(plain)
        return "\n %s %s (%s);" % (master, name, ",\n".join(connections))

    text = INSTANCE_STATEMENT.sub(edit, text)
    missing = set(changes) - done
    if missing:
        raise CheckError("instances not found for the edit: %s" % ", ".join(sorted(missing)[:5]))
    with open(target_path, "w") as target:
        target.write(text)


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "
