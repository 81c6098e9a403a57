#!/usr/bin/env python3
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
ONE = "1".rjust(32, "0")


def main(source, target, top):
    design = json.load(open(source))
    cells = design["modules"][top]["cells"]

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE:
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                sys.exit(f"{name}: SE is not tied low")
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0])

    # The gate's latch holds ENA through the high phase of CLK, so with SE low a register on GCLK takes D at
    # exactly the rising edges of CLK at which ENA is high. It becomes a register on CLK with ENA as its enable.
    moved = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] == "$dff" and pins["CLK"][0] in gates:
            _, clock, enable = gates[pins["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = ONE
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            moved += 1
            continue
        # a gated clock that reaches anything else cannot be rewritten
        for pin, bits in pins.items():
            if cell.get("port_directions", {}).get(pin) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"{name} ({cell['type']}) takes a gated clock on {pin}")

    for name, _, _ in gates.values():
        del cells[name]

    json.dump(design, open(target, "w"))
    print(f"{len(gates)} clock gates removed, {moved} registers given an enable")


if __name__ == "__main__":
    main(*sys.argv[1:])
