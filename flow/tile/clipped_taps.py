#!/usr/bin/env python3
"""Find the nets of release 1.1's routed tile that the clipped flag's ECO taps.

Both netlists are simulated on the same random register states, bit-parallel: release 1.1's routed
netlist and the synthesized patched RTL, whose registers carry the same names. A net of the routed
tile is taken as a tap where its values equal (or complement) the reference in every pattern. The
taps are then proved with the rest of the ECO netlist by the equivalence check.

Usage: clipped_taps.py ROUTED.v PATCHED_SYNTH.v OUT.tcl LIB...
"""
import gzip
import random
import re
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEED = 12

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]+)\"", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# LIBERTY FUNCTIONS
def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)\s*'", r"(~\1)", expression)
    return expression


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(CELL.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            outputs = {}
            pins = list(PIN.finditer(body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                match = FUNCTION.search(body[pin.end():pin_end])
                if match and "IQ" not in match.group(1):
                    outputs[pin.group(1)] = to_python(match.group(1))
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


# NETLIST
def read_netlist(path, functions):
    """Gates in evaluation order, register output nets by register name, and register data pins."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    gates = []
    registers = {}
    data_pins = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(CONNECTION.findall(pins))
        if master.startswith(("SDFH", "DFFHQN")):
            if "QN" not in connections:
                continue
            registers[name] = connections["QN"]
            data_pins[name] = connections["D"]
        elif master in functions:
            outputs = {pin: expression for pin, expression in functions[master].items() if pin in connections}
            inputs = {pin: net for pin, net in connections.items() if pin not in outputs}
            gates.append((name, master, inputs, {pin: connections[pin] for pin in outputs}, outputs))
            for pin in outputs:
                drivers[connections[pin]] = len(gates) - 1
    # Order by depth from the registers and ports
    order = []
    state = {}

    def visit(index):
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if state.get(current) == 2:
                continue
            if expanded:
                state[current] = 2
                order.append(current)
                continue
            state[current] = 1
            stack.append((current, True))
            for net in gates[current][2].values():
                source = drivers.get(net)
                if source is not None and state.get(source) is None:
                    stack.append((source, False))

    for index in range(len(gates)):
        if state.get(index) is None:
            visit(index)
    return [gates[index] for index in order], registers, data_pins


def simulate(gates, values):
    for name, master, inputs, output_nets, outputs in gates:
        scope = {pin: values.get(net, 0) for pin, net in inputs.items()}
        for pin, expression in outputs.items():
            values[output_nets[pin]] = eval(expression, {}, scope) & MASK
    return values


def constant(net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    return None


# STIMULUS
def stimulus(register_names, ports, forced, seed):
    generator = random.Random(seed)
    values = {}
    for name in sorted(register_names):
        state = forced.get(name, generator.getrandbits(PATTERNS))
        values[name] = state
    port_values = {port: forced.get(port, generator.getrandbits(PATTERNS)) for port in ports}
    return values, port_values


def net_values(gates, registers, states, port_values):
    values = {"1'b0": 0, "1'b1": MASK}
    values.update(port_values)
    for name, net in registers.items():
        values[net] = ~states[name] & MASK
    return simulate(gates, values)


def main():
    routed_path, patched_path, output_path = sys.argv[1:4]
    functions = read_functions(sys.argv[4:])
    routed, routed_registers, routed_data = read_netlist(routed_path, functions)
    patched, patched_registers, patched_data = read_netlist(patched_path, functions)
    print(f"routed: {len(routed)} gates, {len(routed_registers)} registers; "
          f"patched: {len(patched)} gates, {len(patched_registers)} registers")

    new_registers = sorted(set(patched_registers) - set(routed_registers))
    missing = sorted(set(routed_registers) - set(patched_registers))
    print("registers only in the patched netlist:", " ".join(new_registers))
    if missing:
        sys.exit(f"registers of the routed tile missing from the patched netlist: {' '.join(missing[:10])}")

    ports = ["rst_core_n", "scan_en", "cfg_valid", "cfg_write", "smp_valid"] + \
        [f"cfg_addr[{bit}]" for bit in range(8)] + [f"cfg_wdata[{bit}]" for bit in range(16)] + \
        [f"smp_data[{bit}]" for bit in range(32)] + [f"scan_in[{bit}]" for bit in range(8)]

    def find(name):
        matches = [register for register in routed_registers if register.startswith(name)]
        if len(matches) != 1:
            sys.exit(f"register {name}: {len(matches)} matches")
        return matches[0]

    advance = find("input_valid")
    filled = find("u_output.filled")
    rdata = find("u_registers.cfg_rdata[1]")
    request_valid = find("u_registers.request_valid")
    request_write = find("u_registers.request_write")

    def new_register(prefix):
        matches = [register for register in new_registers if register.startswith(prefix)]
        if len(matches) != 1:
            sys.exit(f"patched register {prefix}: {len(matches)} matches")
        return matches[0]

    seen = [new_register(f"u_registers.saturated_seen[{pair}]") for pair in range(4)]
    lms_edge = new_register("u_registers.lms_edge")
    clipped = new_register("u_registers.clipped")
    if len(new_registers) != 6:
        sys.exit(f"expected six new registers, found {len(new_registers)}")

    # SATURATION TESTS
    # Coefficients near full scale make the estimates saturate often, so that every pattern of the
    # signature counts; half of the states keep uniform coefficients.
    generator = random.Random(SEED)
    forced = {"scan_en": 0}
    coefficient = re.compile(r"u_coefficients\.(isi_coef|fext_coef)\[(\d+)\]")
    signs = {}
    biased = generator.getrandbits(PATTERNS)
    for name in routed_registers:
        match = coefficient.match(name)
        if not match:
            continue
        index = int(match.group(2))
        word, bit = (match.group(1), index // 10), index % 10
        sign = signs.setdefault(word, generator.getrandbits(PATTERNS))
        uniform = generator.getrandbits(PATTERNS)
        if bit == 9:
            value = sign
        elif bit in (8, 7):
            value = ~sign & MASK
        else:
            value = uniform
        forced[name] = (value & biased) | (uniform & ~biased & MASK)
    states, port_values = stimulus(set(routed_registers) | set(patched_registers), ports, forced, SEED)
    reference_values = net_values(patched, patched_registers, states, port_values)
    values = net_values(routed, routed_registers, states, port_values)
    taps = {}
    for pair in range(4):
        reference = reference_values[patched_data[seen[pair]]]
        ones = bin(reference).count("1")
        candidates = [(net, "true") for net, value in values.items() if value == reference] + \
            [(net, "complement") for net, value in values.items() if value == (~reference & MASK)]
        print(f"pair {pair}: saturated in {ones} of {PATTERNS} patterns; nets: {candidates[:6]}")
        if ones < 64 or not candidates:
            sys.exit(f"no net of the routed tile gives pair {pair}'s saturation test")
        taps[f"saturated_{pair}"] = candidates[0]

    # OTHER NEW REGISTERS
    # On fresh uniform states: the LMS edge from the advance, the fill and the reset; the flag from the
    # read of STATUS; read data bit 1 as the old data ORed with the flag on such a read.
    states, port_values = stimulus(set(routed_registers) | set(patched_registers), ports, {"scan_en": 0}, SEED + 9)
    reference_values = net_values(patched, patched_registers, states, port_values)
    values = net_values(routed, routed_registers, states, port_values)
    reset = port_values["rst_core_n"]
    for pair in range(4):
        net, polarity = taps[f"saturated_{pair}"]
        tap_value = values[net] if polarity == "true" else ~values[net] & MASK
        if tap_value != reference_values[patched_data[seen[pair]]]:
            sys.exit(f"pair {pair}'s tap differs from the patched netlist on uniform states")
    if reference_values[patched_data[lms_edge]] != reset & states[advance] & states[filled]:
        sys.exit("the LMS edge register's data is not the function expected")
    print("saturation taps and LMS edge agree with the patched netlist on uniform states")

    read_status = states[request_valid] & ~states[request_write]
    select = MASK
    for bit in range(8):
        name = find(f"u_registers.request_addr[{bit}]")
        select &= states[name] if bit == 0 else ~states[name]
    read_status &= select & MASK
    any_seen = 0
    for pair in range(4):
        any_seen |= states[seen[pair]]
    clipped_next = reset & ((states[clipped] & ~read_status) | (states[lms_edge] & any_seen)) & MASK
    if clipped_next != reference_values[patched_data[clipped]]:
        sys.exit("the clipped register's data is not the function expected")
    select_candidates = [(net, "true") for net, value in values.items() if value == select] + \
        [(net, "complement") for net, value in values.items() if value == (~select & MASK)]
    print(f"address 0x01 selected: nets {select_candidates[:6]}")
    if not select_candidates:
        sys.exit("no net of the routed tile decodes address 0x01")

    old_data = values[routed_data[rdata]]
    new_data = reference_values[patched_data[rdata]]
    added = reset & read_status & states[clipped] & MASK
    if (old_data | added) != new_data:
        sys.exit("read data bit 1 is not the old data ORed with the flag on a read of STATUS")
    print("read data bit 1 equals the old data ORed with the flag on a read of STATUS")

    # RESET
    # The nets of the core reset's buffer tree, traced from the pin through buffers and inverters alone,
    # so that a net that only happens to equal the reset on the random states is never taken.
    reset_nets = []
    polarity_of = {"rst_core_n": "true"}
    depth_of = {"rst_core_n": 0}
    frontier = ["rst_core_n"]
    while frontier:
        net = frontier.pop()
        for name, master, inputs, output_nets, outputs in routed:
            if not master.startswith(("BUF", "INV", "HB")) or list(inputs.values()) != [net]:
                continue
            for output in output_nets.values():
                if output in polarity_of:
                    continue
                flip = master.startswith("INV")
                polarity = {"true": "complement", "complement": "true"}[polarity_of[net]] if flip else polarity_of[net]
                polarity_of[output] = polarity
                depth_of[output] = depth_of[net] + 1
                reset_nets.append((output, polarity))
                frontier.append(output)
    reset = port_values["rst_core_n"]
    for net, polarity in reset_nets:
        expected = reset if polarity == "true" else ~reset & MASK
        if values[net] != expected:
            sys.exit(f"reset tree net {net} does not carry the reset")
    print(f"reset: {len(reset_nets)} nets of the reset tree, "
          f"{sum(polarity == 'complement' for net, polarity in reset_nets)} complemented")
    if not reset_nets:
        sys.exit("no net of the routed tile carries the core reset")

    with open(output_path, "w") as handle:
        handle.write("# Generated by flow/tile/clipped_taps.py from release 1.1's routed netlist\n")
        for pair in range(4):
            net, polarity = taps[f"saturated_{pair}"]
            handle.write(f"set tap(saturated_{pair}) {{{net} {polarity}}}\n")
        handle.write(f"set tap(advance) {{{routed_registers[advance]} complement}}\n")
        handle.write(f"set tap(filled) {{{routed_registers[filled]} complement}}\n")
        handle.write(f"set tap(request_valid) {{{routed_registers[request_valid]} complement}}\n")
        handle.write(f"set tap(request_write) {{{routed_registers[request_write]} complement}}\n")
        net, polarity = select_candidates[0]
        handle.write(f"set tap(select_status) {{{net} {polarity}}}\n")
        handle.write(f"set tap(rdata_data) {{{routed_data[rdata]} true}}\n")
        handle.write("set reset_nets {" + " ".join(f"{{{net} {polarity} {depth_of[net]}}}" for net, polarity in reset_nets) + "}\n")
    print(f"taps written to {output_path}")


if __name__ == "__main__":
    main()
