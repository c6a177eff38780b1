"""Clock domains and synchroniser stages of the flat netlist, shared by scan stitching and its check."""


def clean(name):
    return name.replace("\\", "")


def _through(iterm):
    """The input net of a buffer, inverter or clock gate driving through iterm, else None."""
    inst = iterm.getInst()
    name = inst.getMaster().getName()
    if iterm.getMTerm().getName() == "GCLK":
        return inst.findITerm("CLK").getNet()
    if any(kind in name for kind in ("__buf", "__clkbuf", "__inv", "__clkinv")):
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        if len(inputs) == 1:
            return inputs[0].getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(inst):
    """The input port at the root of the flop's clock net, through buffers and clock gates."""
    iterm = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    net = iterm.getNet() if iterm else None
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return clean(bterm.getName())
        source = driver(net)
        net = _through(source) if source else None
    return None


def data_source(inst):
    """The instance whose output reaches the flop's D pin, through buffers."""
    net = inst.findITerm("D").getNet()
    for _ in range(50):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if source.getMTerm().getName() == "Q":
            return source.getInst()
        net = _through(source)
    return None


def sync_groups(block, flops, sync_paths):
    """Runs of flops inside one synchroniser instance, each stage's Q on the next one's D."""
    def owner(inst):
        name = clean(inst.getName())
        found = [path for path in sync_paths if name.startswith(path + ".")]
        return max(found, key=len) if found else None

    members = {inst: owner(inst) for inst in flops}
    members = {inst: path for inst, path in members.items() if path}
    following, has_previous = {}, set()
    for inst, path in members.items():
        source = data_source(inst)
        if source in members and members[source] == path and clock_of(source) == clock_of(inst):
            following[source] = inst
            has_previous.add(inst)
    groups = []
    for inst in members:
        if inst in following and inst not in has_previous:
            group = [inst]
            while group[-1] in following and len(group) < 16:
                group.append(following[group[-1]])
            groups.append(group)
    return groups
