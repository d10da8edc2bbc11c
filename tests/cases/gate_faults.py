#!/usr/bin/env python3
# usage: gate_faults.py scan_link|scan_enable|reset_gate NETLIST SCAN_CHAINS BAD_NETLIST

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from scan_flush import BUFFER, FLOP, INVERTER, plain, read_netlist, read_stitch_record  # noqa: E402


def disconnect(text, instance, pin):
    header = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not header:
        sys.exit("no instance %s in the netlist" % instance)
    end = text.index(";", header.end())
    body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s()" % pin, text[header.end():end])
    if count != 1:
        sys.exit("instance %s has no connection on %s" % (instance, pin))
    print("cut %s of %s" % (pin, plain(instance)))
    return text[:header.end()] + body + text[end:]


def chain_member(netlist, record, chain):
    wanted = plain(record[chain][len(record[chain]) // 2])
    for name in netlist.instances:
        if plain(name) == wanted:
            return name
    sys.exit("%s of the stitch record is not in the netlist" % wanted)


# The register behind cmd_credit is found through the output buffers, and the input of the gate
# in front of it that the reset synchronizer reaches over the fewest gates is cut.
def reset_gate_input(netlist):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    net = "cmd_credit"
    while True:
        name = drivers[net]
        cell, pins = netlist.instances[name]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = pins["A"]
    if not FLOP.match(cell):
        sys.exit("cmd_credit comes from %s, not a register" % cell)
    gate = drivers[pins["D"]]
    while BUFFER.match(netlist.instances[gate][0]) or INVERTER.match(netlist.instances[gate][0]):
        gate = drivers[netlist.instances[gate][1]["A"]]

    def gates_to_synchronizer(net):
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop(0)
            if net in seen or net not in drivers or depth > 3:
                continue
            seen.add(net)
            cell, pins = netlist.instances[drivers[net]]
            if FLOP.match(cell):
                if "u_sync." in plain(drivers[net]):
                    return depth
                continue
            step = 0 if BUFFER.match(cell) or INVERTER.match(cell) else 1
            for pin, source in pins.items():
                if pin not in ("Y", "QN", "Q", "CON", "SN") and source:
                    pending.append((source, depth + step))
        return None

    cell, pins = netlist.instances[gate]
    distances = {}
    for pin, source in pins.items():
        if pin != "Y" and source:
            distance = gates_to_synchronizer(source)
            if distance is not None:
                distances[pin] = distance
    if not distances:
        sys.exit("no input of %s (%s) comes from the reset synchronizer" % (plain(gate), cell))
    return gate, min(distances, key=distances.get)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gate_faults.py scan_link|scan_enable|reset_gate NETLIST SCAN_CHAINS BAD_NETLIST")
    fault, netlist_path, record_path, bad_path = sys.argv[1:]
    netlist = read_netlist(netlist_path)
    text = open(netlist_path).read()
    # the middle flop of chain 5 loses its scan input, the middle flop of chain 9 its scan enable
    if fault == "scan_link":
        text = disconnect(text, chain_member(netlist, read_stitch_record(record_path), 5), "SI")
    elif fault == "scan_enable":
        text = disconnect(text, chain_member(netlist, read_stitch_record(record_path), 9), "SE")
    elif fault == "reset_gate":
        text = disconnect(text, *reset_gate_input(netlist))
    else:
        sys.exit("unknown fault %s" % fault)
    with open(bad_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
