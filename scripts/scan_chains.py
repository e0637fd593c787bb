"""Scan chains of a flat netlist, traced from each scan_in through the SI pins to its scan_out. A flop outside every
chain must have its outputs open, unless it is a reset synchroniser."""

import argparse
import json
import re
import sys

from netlist import Connectivity, Netlist, NetlistError, model_outputs

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
RESET_PORT = re.compile(r"rst_n$")


class ChainError(Exception):
    pass


def single_output(connectivity, instance):
    outputs = [bits[0] for pin, bits in instance.pins.items() if bits and (instance, pin) == connectivity.driver.get(bits[0])]
    if len(outputs) != 1:
        raise ChainError(f"{instance.name} ({instance.cell}) has {len(outputs)} connected outputs")
    return outputs[0]


def scan_targets(connectivity, net):
    """SI pins and output ports that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.readers.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, inverted))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append((instance, pin, inverted))
            elif BUFFER.match(instance.cell):
                pending.append((single_output(connectivity, instance), inverted))
            elif INVERTER.match(instance.cell):
                pending.append((single_output(connectivity, instance), inverted ^ 1))
    return found


def clock_port(connectivity, instance):
    net = instance.pins["CLK"][0]
    for _ in range(200):
        driver, pin = connectivity.driver.get(net, (None, None))
        if driver is None:
            return pin
        if CLOCK_GATE.match(driver.cell):
            net = driver.pins["CLK"][0]
        elif BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
            net = driver.pins["A"][0]
        else:
            raise ChainError(f"clock of {instance.name} comes from {driver.name} ({driver.cell})")
    raise ChainError(f"clock of {instance.name} runs through more than 200 cells")


def behind_buffers(connectivity, net):
    for _ in range(200):
        driver, pin = connectivity.driver.get(net, (None, None))
        if driver is None or not (BUFFER.match(driver.cell) or INVERTER.match(driver.cell)):
            return driver, pin
        net = driver.pins["A"][0]
    raise ChainError(f"{net} is driven through more than 200 buffers")


def reset_synchronisers(netlist, connectivity):
    """Flops without scan whose D comes, through buffers and inverters only, from an input port named *rst_n or from
    the output of another reset synchroniser."""
    candidates = [instance for instance in netlist.instances
                  if SEQUENTIAL.match(instance.cell) and not SCAN_FLOP.match(instance.cell) and instance.pins.get("D")]
    found = set()
    grown = True
    while grown:
        grown = False
        for instance in candidates:
            if instance.name in found:
                continue
            driver, pin = behind_buffers(connectivity, instance.pins["D"][0])
            if (driver is None and pin and RESET_PORT.search(pin)) or (driver is not None and driver.name in found):
                found.add(instance.name)
                grown = True
    return found


def trace(connectivity, index):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in connectivity.driver:
        raise ChainError(f"no port {start}")
    members = []
    # the inversions between scan_in and each member's SI pin
    at_si = []
    inversions = 0
    net = start
    visited = set()
    while True:
        targets = scan_targets(connectivity, net)
        if len(targets) != 1:
            names = ", ".join(pin if instance is None else f"{instance.name}/{pin}" for instance, pin, _ in targets) or "nothing"
            where = members[-1].name if members else start
            raise ChainError(f"chain {index}: {where} reaches {names}")
        instance, pin, inverted = targets[0]
        inversions += inverted
        if instance is None:
            if pin != end:
                raise ChainError(f"chain {index} ends on {pin}")
            break
        if instance.name in visited:
            raise ChainError(f"chain {index} loops at {instance.name}")
        visited.add(instance.name)
        members.append(instance)
        at_si.append(inversions % 2)
        # QN inverts what SI took in
        inversions += 1
        net = instance.pins["QN"][0]
    domains = {clock_port(connectivity, member) for member in members}
    if len(domains) != 1:
        raise ChainError(f"chain {index} spans the clocks {', '.join(sorted(domains))}")
    return {
        "index": index,
        "domain": domains.pop(),
        "length": len(members),
        "invert": inversions % 2,
        "members": [member.name for member in members],
        "si_invert": at_si,
    }


def flow_record(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"scan: chain (\d+) on (\w+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise ChainError(f"{path} holds no record of the stitched chains")
    return lengths


def write_package(chains, path):
    def values(key):
        return ", ".join(str(chain[key]) for chain in chains)

    with open(path, "w") as file:
        file.write("package rxe_scan_chains;\n")
        file.write(f"  localparam int CHAINS = {len(chains)};\n")
        file.write(f"  localparam int LENGTH [CHAINS] = '{{{values('length')}}};\n")
        file.write(f"  localparam bit INVERT [CHAINS] = '{{{values('invert')}}};\n")
        fabric = ", ".join(str(int(chain["domain"] == "fab_clk")) for chain in chains)
        file.write(f"  localparam bit FABRIC [CHAINS] = '{{{fabric}}};\n")
        file.write("endpackage\n")


def write_tables(chains, summary_path, members_path, netlist_name):
    """The chip's chain table: one line a chain, and one line a flop in shift order from scan_in."""
    header = f"# generated by scripts/scan_chains.py --table from {netlist_name}\n"
    with open(summary_path, "w") as file:
        file.write(header)
        file.write("chain,scan_in,scan_out,clock,length,inverts,first_flop,last_flop\n")
        for chain in chains:
            index = chain["index"]
            file.write(f"{index},scan_in[{index}],scan_out[{index}],{chain['domain']},{chain['length']},"
                       f"{'yes' if chain['invert'] else 'no'},{chain['members'][0]},{chain['members'][-1]}\n")
    with open(members_path, "w") as file:
        file.write(header)
        file.write("chain,position,flop,inverted_at_si\n")
        for chain in chains:
            for position, (member, inverted) in enumerate(zip(chain["members"], chain["si_invert"])):
                file.write(f"{chain['index']},{position},{member},{inverted}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--record", help="layout log with the stitching's own chain lengths")
    parser.add_argument("--json", help="chain table with members")
    parser.add_argument("--package", help="chain table as a SystemVerilog package for the testbench")
    parser.add_argument("--table", nargs=2, metavar=("SUMMARY", "MEMBERS"),
                        help="the chip's chain tables: a line a chain, and a line a flop in shift order")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        outputs = model_outputs(args.models)
        connectivity = Connectivity(netlist, outputs)
        chains = [trace(connectivity, index) for index in range(args.chains)]
        synchronisers = reset_synchronisers(netlist, connectivity)
        record = flow_record(args.record) if args.record else None
    except (NetlistError, ChainError, OSError) as error:
        print(f"check-scan: FAIL, {error}")
        return 1

    failed = False
    for chain in chains:
        note = ""
        if record is not None:
            stitched = record.get(chain["index"])
            if stitched != (chain["domain"], chain["length"]):
                note = f", but the stitching logged {stitched}"
                failed = True
        print(f"scan: chain {chain['index']:2d} on {chain['domain']}, {chain['length']} flops{note}")

    chained = sum(chain["length"] for chain in chains)
    scan_flops = sum(1 for instance in netlist.instances if SCAN_FLOP.match(instance.cell))
    print(f"scan: {chained} of {scan_flops} scan flops in {len(chains)} chains")

    # flops outside every chain
    members = {member for chain in chains for member in chain["members"]}
    unused = 0
    for instance in netlist.instances:
        if not SEQUENTIAL.match(instance.cell) or instance.name in members:
            continue
        loads = [(pin, reader) for pin in sorted(outputs[instance.cell]) for bit in instance.pins.get(pin, [])
                 for reader in connectivity.readers.get(bit, [])]
        if not loads:
            unused += 1
        elif instance.name not in synchronisers:
            pin, (reader, reader_pin) = loads[0]
            where = reader_pin if reader is None else f"{reader.name}/{reader_pin}"
            print(f"check-scan: FAIL, {instance.name} ({instance.cell}) is on no chain and its {pin} is read by {where}")
            failed = True
    if unused:
        print(f"scan: {unused} flops on no chain with their outputs open")

    if args.json:
        with open(args.json, "w") as file:
            json.dump(chains, file, indent=1)
    if args.package:
        write_package(chains, args.package)
    if args.table:
        write_tables(chains, args.table[0], args.table[1], args.netlist.rsplit("/", 1)[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
