import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from openroad import Design, Tech

CHAIN_LIMIT = 400
CORE_CHAINS = 31
MARGIN = 128                                   # shift cycles beyond the longest chain
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)meta_q\b")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan: {message}")


# Port whose clock reaches the register, through buffers, inverters and clock gates.
def clock_source(instance):
    net = instance.findITerm("CLK").getNet()
    while net is not None:
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        gate = driver.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            inputs = [gate.findITerm("CLK")]
        else:
            inputs = [pin for pin in gate.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Register whose output reaches the net through buffers alone.
def driving_register(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        instance = driver.getInst()
        master = instance.getMaster().getName()
        if master.startswith("SDFH"):
            return instance
        if not master.startswith(("BUF", "HB")):
            return None
        net = instance.findITerm("A").getNet()
    return None


def check_rules(block, chains):
    if [chain.get("index") for chain in chains] != list(range(CORE_CHAINS + 1)):
        fail(f"the chain file lists chains {[chain.get('index') for chain in chains]}, not 0 to {CORE_CHAINS}")
    listed = {}
    for chain in chains:
        index = chain["index"]
        clock = "clk" if index < CORE_CHAINS else "host_clk"
        registers = chain["registers"]
        if chain["clock"] != clock or chain["length"] != len(registers):
            fail(f"chain {index} is listed on {chain['clock']} with length {chain['length']}, "
                 f"not on {clock} with its {len(registers)} registers")
        if not 0 < len(registers) <= CHAIN_LIMIT:
            fail(f"chain {index} holds {len(registers)} registers, limit {CHAIN_LIMIT}")
        for name in registers:
            listed[name] = listed.get(name, 0) + 1
            instance = block.findInst(name)
            if instance is None or not instance.getMaster().getName().startswith("SDFH"):
                fail(f"chain {index} names {name}, which is no scan register")
                continue
            source = clock_source(instance)
            if source != clock:
                fail(f"chain {index} on {clock} holds {name}, clocked from {source}")
        if registers and SYNCHRONIZER_FIRST.search(registers[-1]):
            fail(f"chain {index} ends on the synchronizer first stage {registers[-1]}")
        port = block.findBTerm(f"scan_out[{index}]")
        last = driving_register(port.getNet()) if port is not None else None
        if registers and (last is None or last.getName() != registers[-1]):
            fail(f"scan_out[{index}] is driven by {last.getName() if last else 'no register'}, "
                 f"not by the chain's last register {registers[-1]}")
    scan_registers = [instance.getName() for instance in block.getInsts()
                      if instance.getMaster().getName().startswith("SDFH")]
    missing = [name for name in scan_registers if listed.get(name, 0) != 1]
    if missing or len(listed) != len(scan_registers):
        fail(f"{len(missing)} of {len(scan_registers)} scan registers are not in exactly one chain, "
             f"first {missing[:1]}")
    others = [instance.getName() for instance in block.getInsts()
              if re.match(r"^(DFF|DHL|DLL)", instance.getMaster().getName())]
    if others:
        fail(f"{len(others)} registers are not scan registers, first {others[0]}")


# Cycles after which the input comes out, and whether it comes out inverted, or None.
def arrival(inputs, outputs, longest):
    for delay in range(1, longest + 1):
        pairs = [(inputs[cycle - delay + 1], outputs[cycle]) for cycle in range(delay - 1, len(outputs))]
        if len(pairs) < MARGIN // 2:
            break
        for inverted in (False, True):
            if all(shifted in "01" and (bit != shifted) == inverted for bit, shifted in pairs):
                return delay, inverted
    return None


def simulate(design, chains, cells, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
            return

    # Icarus 12 leaves the delayed clock and data of the models' timing checks undriven, so every register
    # stays unknown.
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.match(r"Icarus Verilog version (\d+)", banner)
    if version is None or int(version.group(1)) < 13:
        fail(f"{shutil.which('iverilog')} is not Icarus Verilog 13 or newer")
        return
    models = sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v")) \
        if os.path.isdir(cells) else []
    if not any(name.endswith("_SL.v") for name in models):
        fail(f"no cell models in {cells}")
        return
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    netlist = os.path.join(work, "scan_netlist.v")
    trace = os.path.join(work, "scan_trace.txt")
    design.evalTclString(f"write_verilog {netlist}")

    lengths = [chain["length"] for chain in chains]
    core_cycles = max(lengths[:CORE_CHAINS]) + MARGIN
    host_cycles = lengths[CORE_CHAINS] + MARGIN
    bench = [os.path.join(root, "tests", "scan", "scan_tb.v")]
    bench += [os.path.join(root, "tb", "models", name) for name in ("fakeram_256x128.v", "fakeram_256x64.v")]
    with open(os.path.join(work, "compile.log"), "w") as log:
        compiled = subprocess.run(["iverilog", "-g2005", "-o", os.path.join(work, "scan.vvp"), "-s", "scan_tb",
                                   *bench, *models, netlist], stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode:
        fail(f"iverilog could not compile {netlist} (log in {work}/compile.log)")
        return
    with open(os.path.join(work, "run.log"), "w") as log:
        run = subprocess.run(["vvp", "-n", os.path.join(work, "scan.vvp"), f"+core_cycles={core_cycles}",
                              f"+host_cycles={host_cycles}", f"+trace={trace}"],
                             stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    with open(os.path.join(work, "run.log")) as log:
        if run.returncode or "SCAN shifted" not in log.read():
            fail(f"the shift simulation stopped (log in {work}/run.log)")
            return

    # ARRIVAL
    samples = {"clk": ([], []), "host_clk": ([], [])}
    with open(trace) as handle:
        for line in handle:
            clock, inputs, outputs = line.split()
            samples[clock][0].append(inputs[::-1])
            samples[clock][1].append(outputs[::-1])
    for chain in chains:
        index = chain["index"]
        clock = "clk" if index < CORE_CHAINS else "host_clk"
        inputs = [word[index] for word in samples[clock][0]]
        outputs = [word[index] for word in samples[clock][1]]
        found = arrival(inputs, outputs, len(outputs))
        expected = (chain["length"], chain["length"] % 2 == 1)
        if found is None:
            fail(f"chain {index} on {clock}: the shifted pattern never comes out of scan_out[{index}] "
                 f"(last outputs {''.join(outputs[-16:])})")
        elif found != expected:
            fail(f"chain {index} on {clock}: arrives after {found[0]} cycles{', inverted' if found[1] else ''}, "
                 f"expected {expected[0]}{', inverted' if expected[1] else ''}")
    print(f"shifted {core_cycles} cycles on clk alone and {host_cycles} on host_clk alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed, clock tree or final database with stitched chains")
    parser.add_argument("chains", help="scan chain file written by the flow")
    parser.add_argument("cells", help="folder of the cell models for simulation")
    parser.add_argument("work", help="folder for the netlist, the bench and the trace")
    parser.add_argument("--damage", help="Tcl script that edits the database in this session first")
    args = parser.parse_args()

    for path in (args.odb, args.chains):
        if not os.path.isfile(path):
            print(f"FAIL scan: {path} does not exist")
            sys.exit(1)
    os.makedirs(args.work, exist_ok=True)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    if args.damage:
        design.evalTclString(f"source {args.damage}")
    block = design.getBlock()
    print(f"check_scan.py: {args.odb} written out as a netlist, chains from {args.chains}; "
          "zero-delay shift with the kit's cell models, no timing corner")

    check_rules(block, chains)
    simulate(design, chains, args.cells, args.work)
    lengths = [chain["length"] for chain in chains]
    if failures:
        sys.exit(1)
    print(f"PASS scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} registers, one clock each, none "
          "ending on a synchronizer, each arriving after exactly its length")


if __name__ == "__main__":
    main()
