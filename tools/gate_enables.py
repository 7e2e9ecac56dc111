#!/usr/bin/env python3
# ============================================================================
# gate_enables.py : netlist copy with clock gates modelled as enables
# ============================================================================
"""Copies a flat ASAP7 netlist with its ICG cells replaced by the enables
they stand for, since eqcheck finds no partner for a clock gate that the
golden lacks when it pairs registers.

usage: gate_enables.py SOURCE TARGET [--keep NETLIST] [--golden GOLDEN GOLDEN_TARGET]

The gate opens on ENA or SE. Each flip-flop on its GCLK takes the ungated
clock, holds its own value through a mux on D while the gate is shut, and is
renamed as an enable flop. Each SRAM macro on it takes the ungated clock with
ce_in ANDed with the open gate, and ce_in of a shut gate comes out on a new
output, gate_miss[k], which the proof holds to 0 (the golden gets the same
output tied low). Gates that NETLIST also instantiates under their own names
are kept."""

import argparse
import re
import sys

ICG = "ICGx1_ASAP7_75t_R"
FLOP = re.compile(r"DFFHQN|SDFH|DFFHQx")
MACRO = re.compile(r"fakeram")
MISS_PORT = "gate_miss"

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_key(net):
    return net.strip()


def escaped(name):
    """A new net or instance name, escaped, ended by a space."""
    return "\\" + name.lstrip("\\") + " "


def enable_name(name):
    """Synthesis names a register with a load enable $_DFFE_PP_, so that the
    modelled register pairs by name with the release's."""
    return re.sub(r"\$_DFF_([PN])_$", r"$_DFFE_\1P_", name)


def gate_names(path):
    text = open(path).read()
    return {net_key(name) for name in re.findall(rf"^\s*{ICG}\s+(\S+)", text, re.M)}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def read_cells(text):
    cells = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        # An escaped net keeps the space that ends it.
        pins = {pin: net.strip() + (" " if net.strip().startswith("\\") else "")
                for pin, net in CONNECTION.findall(body)}
        cells.append({"master": master, "name": name, "pins": pins, "span": match.span(), "text": match.group(0)})
    return cells


def set_pin(statement, pin, net):
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", statement, count=1)
    if count != 1:
        sys.exit(f"gate_enables: no pin {pin} in {statement.split('(')[0].strip()}")
    return statement


# ----------------------------------------------------------------------------
# Modelling
# ----------------------------------------------------------------------------
def model(text, keep):
    cells = read_cells(text)
    loads = {}
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            loads.setdefault(net_key(net), []).append((index, pin))
    assigned = set()
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M):
        assigned.update({net_key(left), net_key(right)})

    gates = [index for index, cell in enumerate(cells)
             if cell["master"] == ICG and net_key(cell["name"]) not in keep]
    if not gates:
        sys.exit("gate_enables: no clock gate to model")

    edits = {}
    wires = []
    added = []
    misses = []
    flops = 0
    for index in gates:
        gate = cells[index]
        name = gate["name"].lstrip("\\")
        clock, enable, test, gated = (gate["pins"].get(pin, "") for pin in ("CLK", "ENA", "SE", "GCLK"))
        if not (clock and enable and test and gated):
            sys.exit(f"gate_enables: {name} has an open pin")
        if net_key(gated) in assigned:
            sys.exit(f"gate_enables: the gated clock of {name} is renamed by an assign")

        # gate enable
        open_net, shut_net = escaped(f"{name}.open"), escaped(f"{name}.shut")
        wires += [open_net, shut_net]
        added.append(f"  OR2x2_ASAP7_75t_R {escaped(name + '.open_or')} (.A({enable}), .B({test}), .Y({open_net}));\n")
        added.append(f"  INVx1_ASAP7_75t_R {escaped(name + '.shut_inv')} (.A({open_net}), .Y({shut_net}));\n")
        edits[index] = ""

        gate_flops, gate_macros = flops, len(misses)
        for load, pin in loads.get(net_key(gated), []):
            if load == index:
                continue
            cell = cells[load]
            load_name = cell["name"].lstrip("\\")
            statement = edits.get(load, cell["text"])
            if FLOP.match(cell["master"]) and pin == "CLK":
                # hold mux: D takes Q while the gate is shut
                held, data = escaped(f"{load_name}.held"), escaped(f"{load_name}.next")
                wires += [held, data]
                if "Q" in cell["pins"] and cell["pins"]["Q"]:
                    added.append(f"  BUFx2_ASAP7_75t_R {escaped(load_name + '.held_buf')} (.A({cell['pins']['Q']}), .Y({held}));\n")
                else:
                    inverted = cell["pins"].get("QN", "")
                    if not inverted:
                        inverted = escaped(f"{load_name}.qn")
                        wires.append(inverted)
                        statement = set_pin(statement, "QN", inverted) if "QN" in cell["pins"] else \
                            statement.replace("(", f"(\n    .QN({inverted}),", 1)
                    added.append(f"  INVx1_ASAP7_75t_R {escaped(load_name + '.held_inv')} (.A({inverted}), .Y({held}));\n")
                added.append(f"  AO22x1_ASAP7_75t_R {escaped(load_name + '.hold_mux')} (.A1({open_net}), "
                             f".A2({cell['pins']['D']}), .B1({shut_net}), .B2({held}), .Y({data}));\n")
                statement = set_pin(statement, "CLK", clock)
                statement = set_pin(statement, "D", data)
                statement = statement.replace(cell["name"], enable_name(cell["name"]), 1)
                flops += 1
            elif MACRO.match(cell["master"]) and pin == "clk":
                # macro enable, and its access while the gate is shut
                select = cell["pins"].get("ce_in", "")
                if not select:
                    sys.exit(f"gate_enables: macro {load_name} has no ce_in")
                gated_select = escaped(f"{load_name}.ce_open")
                miss = f"{MISS_PORT}[{len(misses)}]"
                wires.append(gated_select)
                added.append(f"  AND2x2_ASAP7_75t_R {escaped(load_name + '.ce_and')} (.A({select}), .B({open_net}), .Y({gated_select}));\n")
                added.append(f"  AND2x2_ASAP7_75t_R {escaped(load_name + '.miss_and')} (.A({select}), .B({shut_net}), .Y({miss}));\n")
                statement = set_pin(statement, "clk", clock)
                statement = set_pin(statement, "ce_in", gated_select)
                misses.append(load_name)
            else:
                sys.exit(f"gate_enables: {name} clocks {cell['master']} {load_name} at {pin}, "
                         f"which is neither a flip-flop nor a macro")
            edits[load] = statement
        print(f"gate_enables: {name} modelled as an enable, {flops - gate_flops} flip-flops, "
              f"{len(misses) - gate_macros} macros")

    # rewrite
    pieces = []
    position = 0
    for index in sorted(edits):
        start, end = cells[index]["span"]
        pieces += [text[position:start], edits[index]]
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    text = add_port(text, len(misses))
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    header_end = text.index(");\n") + 3
    text = text[:header_end] + declarations + text[header_end:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]

    print(f"gate_enables: {len(gates)} gates, {flops} flip-flops, {len(misses)} macros")
    for bit, macro in enumerate(misses):
        print(f"gate_enables: {MISS_PORT}[{bit}] {macro}")
    return text, len(misses)


def add_port(text, width, tie=False):
    """Adds gate_miss to the header, tied to 0 in the golden."""
    if width == 0:
        return text
    header_end = text.index(");")
    text = text[:header_end] + f", {MISS_PORT}" + text[header_end:]
    header_end = text.index(");\n") + 3
    declaration = f"  output [{width - 1}:0] {MISS_PORT};\n  wire [{width - 1}:0] {MISS_PORT};\n"
    if tie:
        declaration += f"  assign {MISS_PORT} = {width}'h0;\n"
    return text[:header_end] + declaration + text[header_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--keep", metavar="NETLIST")
    parser.add_argument("--golden", nargs=2, metavar=("GOLDEN", "GOLDEN_TARGET"))
    parser.add_argument("--rename", nargs="*", default=[], metavar="PATTERN=NAME",
                        help="registers renamed in the copy to their reference's names (a regular expression)")
    options = parser.parse_args()

    keep = gate_names(options.keep) if options.keep else set()
    text, width = model(open(options.source).read(), keep)
    for rule in options.rename:
        pattern, _, name = rule.partition("=")
        text, count = re.subn(pattern, name, text)
        if count == 0:
            sys.exit(f"gate_enables: --rename {rule} matches nothing")
        print(f"gate_enables: {count} names renamed by {rule}")
    open(options.target, "w").write(text)
    if options.golden:
        golden = open(options.golden[0]).read()
        open(options.golden[1], "w").write(add_port(golden, width, tie=True))


if __name__ == "__main__":
    main()
