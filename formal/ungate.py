#!/usr/bin/env python3
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
ONE = "1".rjust(32, "0")


def binary(value):
    return format(value, "b").rjust(32, "0")


def new_bits(module, count):
    if "next_bit" not in module:
        used = [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
        used += [bit for net in module["netnames"].values() for bit in net["bits"]]
        module["next_bit"] = max(bit for bit in used if isinstance(bit, int)) + 1
    first = module["next_bit"]
    module["next_bit"] += count
    return list(range(first, first + count))


# A memory port on a gated clock moves to the gate's clock, with its enable ANDed with the gate's ENA.
def gate_memory(name, cell, gates, module, added):
    pins = cell["connections"]
    parameters = cell["parameters"]
    width = int(parameters["WIDTH"], 2)
    moved = {}
    for kind, enable_width in (("RD", 1), ("WR", width)):
        ports = int(parameters[f"{kind}_PORTS"], 2)
        clocked = parameters[f"{kind}_CLK_ENABLE"][::-1]
        polarity = parameters[f"{kind}_CLK_POLARITY"][::-1]
        for port in range(ports):
            clock = pins[f"{kind}_CLK"][port]
            if clock not in gates:
                continue
            if clocked[port] != "1" or polarity[port] != "1":
                sys.exit(f"{name}: {kind} port {port} takes a gated clock but not on its rising edge")
            gate, source, enable = gates[clock]
            first = port * enable_width
            old = pins[f"{kind}_EN"][first:first + enable_width]
            new = new_bits(module, enable_width)
            added[f"{name}.{kind.lower()}{port}_gate_enable"] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(enable_width), "B_SIGNED": binary(0),
                               "B_WIDTH": binary(enable_width), "Y_WIDTH": binary(enable_width)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": old, "B": [enable] * enable_width, "Y": new},
            }
            pins[f"{kind}_EN"][first:first + enable_width] = new
            pins[f"{kind}_CLK"][port] = source
            moved[gate] = moved.get(gate, 0) + 1
    return moved


def main(source, target, top):
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                sys.exit(f"{name}: SE is not tied low")
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0])

    # The gate's latch holds ENA through the high phase of CLK, so with SE low a register on GCLK takes D at
    # exactly the rising edges of CLK at which ENA is high. It becomes a register on CLK with ENA as its enable.
    moved = {name: 0 for name, _, _ in gates.values()}
    added = {}
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] == "$mem_v2":
            for gate, count in gate_memory(name, cell, gates, module, added).items():
                moved[gate] += count
            continue
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            if cell["parameters"]["CLK_POLARITY"] != ONE:
                sys.exit(f"{name}: takes a gated clock on its falling edge")
            gate, clock, enable = gates[pins["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            moved[gate] += 1
            continue
        # a gated clock that reaches anything else cannot be rewritten
        for pin, bits in pins.items():
            if cell.get("port_directions", {}).get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"{name} ({cell['type']}) takes a gated clock on {pin}")

    cells.update(added)
    for name, _, _ in gates.values():
        del cells[name]

    module.pop("next_bit", None)
    json.dump(design, open(target, "w"))
    for gate in sorted(moved):
        print(f"{gate}: {moved[gate]} register cells or memory ports take its enable")
    print(f"{len(gates)} clock gates removed, {sum(moved.values())} registers and memory ports given an enable")


if __name__ == "__main__":
    main(*sys.argv[1:])
