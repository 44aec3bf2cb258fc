#!/usr/bin/env python3
"""usage: reset_crossings.py DESIGN_JSON WORK_DIR [--patch SED:FILE]

Lists each flop reset by one of the two resets whose output reaches, through gates alone, a flop or an
engine input of the other domain, other than a synchronizer's first stage, and fails if there is one. A
flop belongs to the domain of its reset, or of its clock when it has none.
"""

import json
import os
import re
import subprocess
import sys
from collections import defaultdict

RESETS = {"rst_n": "core", "reg_rst_n": "port"}
CLOCKS = {"clk": "core", "reg_clk": "port"}
ENGINE = "pitta_engine"

# kit cells that the RTL instantiates: clock, reset, data inputs and output
KIT_FLOPS = {"sg13g2_dfrbpq_1": ("CLK", "RESET_B", ["D"], "Q")}
KIT_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}

# yosys flop cells: clock, asynchronous reset, other inputs, output
YOSYS_FLOPS = {
    "$dff": ("CLK", None, ["D"], "Q"),
    "$dffe": ("CLK", None, ["D", "EN"], "Q"),
    "$adff": ("CLK", "ARST", ["D"], "Q"),
    "$adffe": ("CLK", "ARST", ["D", "EN"], "Q"),
    "$aldff": ("CLK", "ALOAD", ["D", "AD"], "Q"),
    "$aldffe": ("CLK", "ALOAD", ["D", "AD", "EN"], "Q"),
    "$sdff": ("CLK", None, ["D", "SRST"], "Q"),
    "$sdffe": ("CLK", None, ["D", "EN", "SRST"], "Q"),
    "$sdffce": ("CLK", None, ["D", "EN", "SRST"], "Q"),
}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"u_stage1$")


def synthesize(design, work, patch):
    files = list(design["files"])
    if patch:
        sed, target = patch.split(":")
        patched = os.path.join(work, os.path.basename(target))
        with open(patched, "w") as handle:
            subprocess.run(["sed", "-f", sed, target], stdout=handle, check=True)
        files = [patched if name == target else name for name in files]
    files = " ".join(files)
    script = os.path.join(work, "reset_crossings.ys")
    netlist = os.path.join(work, "reset_crossings.json")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"] if macro != ENGINE]
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --blackboxed-module {ENGINE} --top {design['top']} {files}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\nflatten\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"reset_crossings: FAIL yosys stopped:\n{result.stderr[-2000:]}")
    with open(netlist) as handle:
        return json.load(handle)


def main():
    arguments = sys.argv[1:]
    patch = None
    if len(arguments) == 4 and arguments[2] == "--patch":
        patch = arguments.pop()
        arguments.pop()
    if len(arguments) != 2:
        sys.exit(__doc__)
    with open(arguments[0]) as handle:
        design = json.load(handle)
    os.makedirs(arguments[1], exist_ok=True)
    netlist = synthesize(design, arguments[1], patch)
    module = netlist["modules"][design["top"]]

    port_of_bit = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                port_of_bit[bit] = name

    drivers = {}
    readers = defaultdict(list)
    flops = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers[bit].append((name, pin))
        if kind in YOSYS_FLOPS or kind in KIT_FLOPS:
            flops[name] = YOSYS_FLOPS.get(kind) or KIT_FLOPS[kind]
        elif kind == ENGINE:
            flops[name] = None
        elif kind.startswith("$") or kind in KIT_GATES:
            continue
        else:
            sys.exit(f"reset_crossings: FAIL unknown cell {kind} ({name})")

    def cone(bits, through_gates):
        """ports and flops behind the bits, through gates (and clock gates when asked)"""
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_of_bit:
                found.add(("port", port_of_bit[bit]))
                continue
            if bit not in drivers:
                continue
            name, pin = drivers[bit]
            cell = module["cells"][name]
            if name in flops:
                found.add(("flop", name))
                continue
            if cell["type"] in KIT_GATES:
                if through_gates:
                    stack.extend(cell["connections"][KIT_GATES[cell["type"]][0]])
                continue
            for other_pin, other_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(other_pin) != "output":
                    stack.extend(other_bits)
        return found

    def domain_of_clock(name):
        clock_pin = flops[name][0]
        ports = {item for kind, item in cone(module["cells"][name]["connections"][clock_pin], True) if kind == "port"}
        domains = {CLOCKS[port] for port in ports if port in CLOCKS}
        if len(domains) != 1:
            sys.exit(f"reset_crossings: FAIL no single clock for {name}: {sorted(ports)}")
        return domains.pop()

    def reset_of(name):
        reset_pin = flops[name][1]
        if reset_pin is None:
            return None
        ports = {item for kind, item in cone(module["cells"][name]["connections"][reset_pin], False) if kind == "port"}
        resets = {RESETS[port] for port in ports if port in RESETS}
        if len(resets) > 1:
            sys.exit(f"reset_crossings: FAIL two resets on {name}")
        return resets.pop() if resets else None

    domain = {}
    reset = {}
    for name, pins in flops.items():
        if pins is None:
            domain[name] = "core"
            reset[name] = "core"
            continue
        reset[name] = reset_of(name)
        domain[name] = reset[name] or domain_of_clock(name)

    # forward through gates from each reset flop to the flops and engine inputs that it reaches
    crossings = []
    for name, pins in flops.items():
        if pins is None or reset[name] is None:
            continue
        seen = set()
        stack = [bit for bit in module["cells"][name]["connections"][pins[3]] if isinstance(bit, int)]
        targets = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader, pin in readers.get(bit, []):
                cell = module["cells"][reader]
                if reader in flops:
                    if flops[reader] is not None and pin == flops[reader][0]:
                        continue
                    if domain[reader] != domain[name] and not SYNCHRONIZER_FIRST_STAGE.search(reader):
                        targets.add(reader)
                    continue
                if cell["type"] in KIT_GATES:
                    continue
                for out_pin, out_bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(out_pin) == "output":
                        stack.extend(bit for bit in out_bits if isinstance(bit, int))
        if targets:
            crossings.append((name, reset[name], sorted(targets)))

    def label(name):
        cell = module["cells"][name]
        width = int(cell["parameters"].get("WIDTH", "1"), 2)
        name = name.removeprefix("$driver$")
        return f"{name} ({width} bits)" if width > 1 else name

    reset_flops = sum(1 for name in flops if reset[name] is not None and flops[name] is not None)
    print(f"reset_crossings: {len(flops) - 4} registers and 4 engines read, {reset_flops} reset registers traced")
    for name, source_reset, targets in sorted(crossings):
        reset_port = [port for port, value in RESETS.items() if value == source_reset][0]
        shown = ", ".join(label(target) for target in targets)
        print(f"reset_crossings: {label(name)}, reset by {reset_port}, reaches {shown}")
    if crossings:
        print(f"reset_crossings: FAIL {len(crossings)} registers cross into the other reset domain")
        sys.exit(1)
    print("reset_crossings: PASS no reset register reaches the other domain other than through a synchronizer")


if __name__ == "__main__":
    main()
