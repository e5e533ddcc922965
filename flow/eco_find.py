#!/usr/bin/env python3
"""Find the nets that the revision 0x02 ECO joins, in the final netlist of release 1.0.

Registers are found by name, since flops keep their RTL names. Decodes of the register
address have generated names, so each is found by its function: every net whose cone
reaches only the address and the write strobe is evaluated over all their values, and the
one that gives the wanted function is taken. The result is a Tcl file of role and net
name that the ECO stage reads.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
STOP_CELLS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_tie", "RM_")

ADDRESS = [f"u_core.u_spi_core_side.command_q[{bit}]" for bit in range(7)]
WRITE = "u_core.u_spi_core_side.reg_write"

ADDR_ID = 0x00
ADDR_STATUS = 0x10
ADDR_IRQ_ENABLE = 0x11


def read_functions(liberty):
    text = open(liberty).read()
    functions = defaultdict(dict)
    cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
            functions[match.group(1)][pin.group(1)] = pin.group(2)
    return functions


def python_expression(function):
    # bitwise operators on 0 and 1 keep the value in bit 0, and ~ binds as Liberty's ! does
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"values['\1']", text)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin in pin_pattern.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


class Netlist:
    def __init__(self, path, liberty):
        self.cells, self.drivers, self.loads = read_netlist(path)
        self.functions = read_functions(liberty)
        self.expressions = {}

    def is_leaf(self, net):
        if net not in self.drivers:
            return True
        master = self.cells[self.drivers[net][0]][0]
        return master.startswith(STOP_CELLS)

    def support(self, net, limit=64):
        found, seen, todo = set(), set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_leaf(current):
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            name, output = self.drivers[current]
            todo.extend(other for pin, other in self.cells[name][1].items() if pin != output)
        return found

    def value(self, net, leaves, cache):
        if net in leaves:
            return leaves[net]
        if net in cache:
            return cache[net]
        name, output = self.drivers[net]
        master, pins = self.cells[name]
        function = self.functions[master][output]
        key = (master, output)
        if key not in self.expressions:
            self.expressions[key] = compile(python_expression(function), master, "eval")
        values = {pin: self.value(other, leaves, cache) for pin, other in pins.items()
                  if pin != output and re.search(rf"\b{pin}\b", function)}
        cache[net] = eval(self.expressions[key]) & 1
        return cache[net]

    def register_pin(self, register, pin):
        names = [name for name in self.cells if name.startswith(register + "$") or name == register]
        if len(names) != 1:
            sys.exit(f"eco_find: register {register} matches {len(names)} cells")
        return self.cells[names[0]][1][pin]


def truth_table(netlist, net, inputs):
    table = []
    for word in range(1 << len(inputs)):
        leaves = {name: (word >> bit) & 1 for bit, name in enumerate(inputs)}
        table.append(netlist.value(net, leaves, {}))
    return table


def find_decodes(netlist, wanted):
    inputs = ADDRESS + [WRITE]
    found = {role: [] for role in wanted}
    for net in netlist.drivers:
        if netlist.is_leaf(net):
            continue
        support = netlist.support(net, limit=len(inputs))
        if not support or not support <= set(inputs):
            continue
        table = truth_table(netlist, net, inputs)
        for role, function in wanted.items():
            if table == [function(word & 0x7F, word >> 7) for word in range(1 << len(inputs))]:
                found[role].append(net)
    chosen = {}
    for role, nets in found.items():
        if not nets:
            sys.exit(f"eco_find: no net carries {role}")
        # the decode itself rather than a repair buffer's copy of it
        nets.sort(key=lambda net: (netlist.cells[netlist.drivers[net][0]][0].startswith("sg13g2_buf"), net))
        chosen[role] = nets[0]
        print(f"eco_find: {role}: {', '.join(nets)}; taken {nets[0]}")
    return chosen


def check_read_bit(netlist, net, address, expected):
    support = sorted(netlist.support(net, limit=4096) - set(ADDRESS))
    for seed in range(64):
        leaves = {name: (hash((seed, name)) >> 3) & 1 for name in support}
        leaves.update({ADDRESS[bit]: (address >> bit) & 1 for bit in range(7)})
        if netlist.value(net, leaves, {}) != expected:
            sys.exit(f"eco_find: {net} does not read {expected} at address 0x{address:02x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    print(f"eco_find: {len(netlist.cells)} cells in {args.netlist}")

    nets = {
        "bist_done": netlist.register_pin("u_core.u_mem_bist.done", "Q"),
        "reset_n": netlist.register_pin("u_core.u_reg_bank.irq", "RESET_B"),
        "clock_free": netlist.register_pin("u_core.u_reg_bank.bist_start", "CLK"),
        "irq_next": netlist.register_pin("u_core.u_reg_bank.irq", "D"),
        "wdata_4": netlist.register_pin("u_core.u_spi_core_side.reg_wdata[4]", "Q"),
        "rdata_4": netlist.register_pin("u_core.u_spi_core_side.read_data[4]", "D"),
        "rdata_8": netlist.register_pin("u_core.u_spi_core_side.read_data[8]", "D"),
        "rdata_9": netlist.register_pin("u_core.u_spi_core_side.read_data[9]", "D"),
    }
    nets.update(find_decodes(netlist, {
        "read_id": lambda address, write: int(address == ADDR_ID),
        "read_status": lambda address, write: int(address == ADDR_STATUS),
        "read_irq_enable": lambda address, write: int(address == ADDR_IRQ_ENABLE),
        "write_status_n": lambda address, write: int(not (write and address == ADDR_STATUS)),
        "write_irq_enable_n": lambda address, write: int(not (write and address == ADDR_IRQ_ENABLE)),
    }))

    # read data of revision 0x01: bit 4 is 0 at STATUS and IRQ_ENABLE, the revision field 0x01 at ID
    check_read_bit(netlist, nets["rdata_4"], ADDR_STATUS, 0)
    check_read_bit(netlist, nets["rdata_4"], ADDR_IRQ_ENABLE, 0)
    check_read_bit(netlist, nets["rdata_8"], ADDR_ID, 1)
    check_read_bit(netlist, nets["rdata_9"], ADDR_ID, 0)

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_find.py from {args.netlist}; do not edit\n")
        for role, net in nets.items():
            out.write(f"dict set eco_nets {role} {{{net}}}\n")
    for role, net in nets.items():
        print(f"eco_find: {role:20s} {net}")


if __name__ == "__main__":
    main()
