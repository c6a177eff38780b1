"""Flow settings from flow/settings.mk, with the environment taking precedence."""
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def load():
    raw = {}
    for line in (ROOT / "flow" / "settings.mk").read_text().splitlines():
        match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            raw[match.group(1)] = match.group(2)

    def expand(text, depth=0):
        if depth > 10:
            fail(f"settings: recursive value {text}")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(value(m.group(1)), depth + 1), text)

    def value(name):
        if name in os.environ:
            return os.environ[name]
        if name in raw:
            return raw[name]
        fail(f"settings: {name} is not set")

    settings = {name: expand(value(name)) for name in raw}
    for name in ("BUILD", "KIT_BUILD", "SRAM_LEF", "SRAM_LIB", "PIN_ORDER", "MACRO_PLAN", "SDC_FUNC"):
        if not os.path.isabs(settings[name]):
            settings[name] = str(ROOT / settings[name])
    return settings
