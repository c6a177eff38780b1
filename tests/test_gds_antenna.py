"""Self-test of the GDS antenna check on small layouts that this script draws.

Each layout holds one gate (poly over diffusion, 0.075 um2) joined by licon, li1 and mcon to a
met1 wire, and the check must judge it as follows:
- bad: a 1,000 um wire with nothing but the gate on it (ratio about 9,300 against 400): FAIL;
- good: a 200 um wire (ratio about 1,900) with a 1 um2 diffusion on the gate's li1, whose
  limit on met1 is then 3,000: PASS;
- late: the same wire and diffusion, but the diffusion joins the wire only through met2, so
  it does not count for met1 (limit 400): FAIL.
Each routing layer up to met4 also gets a small shape of its own, since the check fails on a
GDS that lacks a layer. The layouts are written to a scratch folder, never to the repository.

    test_gds_antenna.py TECH_LEF WORK
"""
import os
import re
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "scripts", "check_gds_antenna.py")
LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
          "via3": (70, 44), "met4": (71, 20)}


def draw(path, wire_um, diode):
    """diode: None, "li1" (on the gate's li1) or "met2" (through its own met1 and a met2 bridge)"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(db.DBox(x1, y1, x2, y2))

    box("diff", 0.0, 0.0, 1.0, 0.5)           # transistor diffusion
    box("poly", 0.425, -0.2, 0.575, 1.2)      # gate 0.15 x 0.5 um
    box("licon", 0.415, 0.9, 0.585, 1.07)     # poly contact
    box("li1", 0.3, 0.85, 6.2 if diode == "li1" else 0.7, 1.12)
    box("mcon", 0.415, 0.9, 0.585, 1.07)
    box("met1", 0.3, 0.85, 0.3 + wire_um, 0.99)
    if diode:
        box("diff", 5.0, 0.5, 6.0, 1.5)       # 1 um2 diffusion
        box("licon", 5.415, 0.9, 5.585, 1.07)
    if diode == "met2":
        # the diffusion's own li1 and met1, 3 um below the wire, bridged to it on met2
        box("li1", 5.3, 0.55, 5.7, 1.12)
        box("mcon", 5.415, -2.0, 5.585, -1.83)
        box("li1", 5.3, -2.1, 5.7, 1.12)
        box("met1", 5.3, -2.1, 5.7, -1.7)
        box("via", 5.425, -2.0, 5.575, -1.85)
        box("met2", 5.3, -2.1, 5.7, 0.99)
        box("via", 5.425, 0.84, 5.575, 0.99)
    # a lone shape on each other layer
    for number, name in enumerate(["via", "met2", "via2", "met3", "via3", "met4"]):
        box(name, -50.0 - 2 * number, -50.0, -49.5 - 2 * number, -49.5)
    layout.write(path)


def run(tech_lef, gds):
    result = subprocess.run([sys.executable, CHECK, gds, tech_lef], capture_output=True, text=True, timeout=300)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    if len(verdicts) != 1:
        sys.exit(f"test_gds_antenna: no verdict from the check on {gds}:\n{result.stdout}{result.stderr}")
    return result.returncode, verdicts[0]


def main():
    tech_lef, work = sys.argv[1:3]
    os.makedirs(work, exist_ok=True)
    cases = [("antenna_bad.gds", 1000.0, None, "FAIL"), ("antenna_good.gds", 200.0, "li1", "PASS"),
             ("antenna_late.gds", 200.0, "met2", "FAIL")]
    for name, wire, diode, _ in cases:
        draw(os.path.join(work, name), wire, diode)
    failures = 0
    for name, _, _, expected in cases:
        gds = os.path.join(work, name)
        code, verdict = run(tech_lef, gds)
        # a crash or an unread input is no verdict on the layout
        if code == 0 and " PASS 0 nets over their antenna limit" in verdict:
            seen = "PASS"
        elif code != 0 and re.search(r" FAIL [1-9]\d* nets over their antenna limit", verdict):
            seen = "FAIL"
        else:
            seen = "no verdict"
        print(f"{os.path.basename(gds)}: {verdict} (expected {expected})")
        failures += seen != expected
    if failures:
        sys.exit(f"test_gds_antenna: {failures} of {len(cases)} layouts judged wrongly")
    print(f"test_gds_antenna: all {len(cases)} layouts judged as expected")


if __name__ == "__main__":
    main()
