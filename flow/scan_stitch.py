# Stitch the scan flops into chains by their global placement, one clock domain per chain
import fnmatch
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
chain_count = int(os.environ["SCAN_CHAINS"])
first_port = int(os.environ["SCAN_FIRST"])
end_exclude = os.environ["SCAN_END_EXCLUDE"].split()


def root_clock(iterm):
    """The clock port behind a clock pin, through clock gates and buffers."""
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() == "CLK"]
        net = (clock_inputs or inputs)[0].getNet() if (clock_inputs or inputs) else None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_net(flop):
    term = flop.findITerm("QN")
    if term.getNet() is None:
        net = odb.dbNet.create(block, f"scan_{flop.getName()}_QN")
        term.connect(net)
    return term.getNet()


def detach(port):
    """Take an output port off its net. A net that keeps other pins loses the port's name, which would
    otherwise short the port onto that net in a netlist written from the database."""
    net = port.getNet()
    if net is None:
        return
    port.disconnect()
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)
    elif net.getName() == port.getName():
        base = "scan_detached_" + port.getName().replace("[", "_").replace("]", "")
        name = base
        suffix = 0
        while block.findNet(name) is not None:
            suffix += 1
            name = f"{base}_{suffix}"
        net.rename(name)


# Scan flops by clock domain
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        domains.setdefault(root_clock(inst.findITerm("CLK")), []).append(inst)
if None in domains:
    raise SystemExit(f"{len(domains[None])} scan flops have no clock port behind them")

# Chains shared out by flop count, at least one per domain
total = sum(len(flops) for flops in domains.values())
shares = {clock: max(1, round(chain_count * len(flops) / total)) for clock, flops in domains.items()}
while sum(shares.values()) > chain_count:
    shares[max(shares, key=shares.get)] -= 1
while sum(shares.values()) < chain_count:
    shares[max(domains, key=lambda clock: len(domains[clock]) / shares[clock])] += 1

die = block.getDieArea()
report = []
chain = first_port
for clock in sorted(domains, key=lambda name: -len(domains[name])):
    flops = sorted(domains[clock], key=lambda inst: (centre(inst)[1], centre(inst)[0]))
    count = shares[clock]
    for part in range(count):
        band = flops[part * len(flops) // count:(part + 1) * len(flops) // count]
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        pin_x = scan_in.getBBox().xMin()
        from_east = abs(pin_x - die.xMax()) < abs(pin_x - die.xMin())

        # Out along the lower half of the band and back along the upper half, in columns of 2 um
        # that alternate in direction, so that the chain starts and ends at its pins.
        middle = len(band) // 2
        column = block.getDbUnitsPerMicron() * 2
        order = []
        for half, outward in ((band[:middle], True), (band[middle:], False)):
            away = from_east != outward
            def key(inst):
                x, y = centre(inst)
                index = int(x // column)
                index = index if away else -index
                return (index, y if index % 2 else -y)
            order += sorted(half, key=key)

        # A chain never ends on a synchronizer's first stage
        while any(fnmatch.fnmatch(order[-1].getName(), pattern) for pattern in end_exclude):
            order[-1], order[-2] = order[-2], order[-1]

        net = scan_in.getNet()
        for flop in order:
            flop.findITerm("SI").connect(net)
            net = output_net(flop)
        detach(scan_out)
        scan_out.connect(net)
        report.append(f"chain {chain} {clock} {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")
        chain += 1

# Slice chains reach the top's scan outputs
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for term in inst.getITerms():
        name = term.getMTerm().getName()
        if not name.startswith("scan_out[") or not inst.getName().startswith("u_slice"):
            continue
        net = term.getNet()
        if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            continue
        if net is None:
            net = odb.dbNet.create(block, f"{inst.getName()}_{name}".replace("[", "_").replace("]", ""))
            term.connect(net)
        index = 8 * int(inst.getName()[len("u_slice"):]) + int(name[len("scan_out["):-1])
        port = block.findBTerm(f"scan_out[{index}]")
        detach(port)
        port.connect(net)
        report.append(f"chain {index} through {inst.getName()}")

# Tie cells left without a load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        out = next(term for term in inst.getITerms() if term.isOutputSignal())
        if out.getNet() is None or (len(out.getNet().getITerms()) == 1 and not out.getNet().getBTerms()):
            net = out.getNet()
            odb.dbInst.destroy(inst)
            if net is not None:
                odb.dbNet.destroy(net)

# A net that bears a port's name must hold that port
for net in block.getNets():
    port = block.findBTerm(net.getName())
    if port is not None and port.getNet() is None or port is not None and port.getNet().getName() != net.getName():
        raise SystemExit(f"net {net.getName()} bears the name of a port that is not on it")

with open(os.path.join(os.environ["STAGE_DIR"], "scan_chains.txt"), "w") as file:
    file.write("\n".join(report) + "\n")
print("\n".join(report))
odb.write_db(tech.getDB(), os.environ["OUTPUT_DB"])
