"""Helpers shared by the project's own sign-off checks."""
import os
import re
import subprocess
import sys

# cells with no logic function, left out of every cell count and area
PHYSICAL_ONLY = [
    ("fill", re.compile(r"^sky130_(fd|ef)_sc_hd__fill_\d+$")),
    ("decap", re.compile(r"^sky130_(fd|ef)_sc_hd__(decap_\d+(_\d+)?|lpflow_decapkapwr_\d+)$")),
    ("tap", re.compile(r"^sky130_fd_sc_hd__(tap_\d+|tapvgnd2?_1|tapvpwrvgnd_1)$")),
    ("diode", re.compile(r"^sky130_(fd|ef)_sc_hd__(fake)?diode_2$")),
]
EXCLUSION_TEXT = "fill_*, decap_*, lpflow_decapkapwr_*, tap_*, tapvgnd*, tapvpwrvgnd_1, diode_2"


def physical_kind(master_name):
    for kind, pattern in PHYSICAL_ONLY:
        if pattern.match(master_name):
            return kind
    return None


def finish(name, passed, figure):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    sys.stderr.flush()
    os._exit(0 if passed else 1)


def fail(name, reason):
    finish(name, False, reason)


def guarded(name, main):
    """Run main in a child, so that a crash inside OpenDB or Python still ends in a FAIL line."""
    sys.stdout.flush()
    pid = os.fork()
    if pid == 0:
        try:
            main()
        except Exception as error:
            fail(name, f"{type(error).__name__}: {error}")
        fail(name, "check ended without a verdict")
    _, status = os.waitpid(pid, 0)
    if os.WIFSIGNALED(status):
        fail(name, f"check stopped by signal {os.WTERMSIG(status)}")
    os._exit(os.WEXITSTATUS(status) or 0)


def need_file(name, path, what):
    if not path or not os.path.isfile(path):
        fail(name, f"{what} {path or '(none given)'} is missing")
    if os.path.getsize(path) == 0:
        fail(name, f"{what} {path} is empty")


def run_tool(name, command, log, timeout, what):
    """Run a tool with its output in log; a time-out or non-zero exit fails the check."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"{what} took over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        fail(name, f"{what} failed: {(errors or ['exit ' + str(result.returncode)])[0][:160]}")
    return result.stdout


def read_block(name, path):
    import odb
    need_file(name, path, "database")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(name, f"database {path} holds no design")
    return db, chip.getBlock()


def split_instances(block):
    """Standard cells, macros and physical-only cells of a block, by master."""
    cells, macros, physical = [], [], {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = physical_kind(master.getName())
        if kind:
            physical[kind] = physical.get(kind, 0) + 1
        elif master.isBlock():
            macros.append(inst)
        else:
            cells.append(inst)
    return cells, macros, physical


def physical_text(physical):
    counts = ", ".join(f"{kind} {physical.get(kind, 0)}" for kind, _ in PHYSICAL_ONLY)
    return f"left out as physical-only: {counts} ({EXCLUSION_TEXT})"


def write_port_adapter(netlist_text, path, top="cayambe_acq"):
    """Module cayambe_acq_ports with vector ports around the netlist's top, whose ports may be split into bits."""
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", netlist_text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {top} in the netlist")
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(declaration, module.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            bit = re.fullmatch(r"\\([A-Za-z_]\w*)\[(\d+)\]", name)
            if bit:
                ports.setdefault(bit.group(1), (direction, set()))[1].add(int(bit.group(2)))
            elif re.fullmatch(r"[A-Za-z_]\w*", name):
                ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
            else:
                raise ValueError(f"port {name} of {top} can't be parsed")
    if not ports:
        raise ValueError(f"module {top} declares no ports")

    declarations, connections = [], []
    for base, (direction, shape) in ports.items():
        if isinstance(shape, set):
            declarations.append(f"{direction} [{max(shape)}:{min(shape)}] {base}")
            connections += [f".\\{base}[{index}] ({base}[{index}])" for index in sorted(shape)]
        else:
            declarations.append(f"{direction} [{shape[0]}:{shape[1]}] {base}" if shape else f"{direction} {base}")
            connections.append(f".{base}({base})")
    with open(path, "w") as handle:
        handle.write("module cayambe_acq_ports (\n  " + ",\n  ".join(declarations) + ");\n")
        handle.write(f"  {top} netlist (\n    " + ",\n    ".join(connections) + ");\nendmodule\n")
    return path
