#!/usr/bin/env python3
# ============================================================================
# sram_views.py
# Run-time SRAM Liberty and LEF for the flow
# ============================================================================

import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")
GATE_AREA = "0.06"

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


# Unchanged views keep their dates, so the flow does not rerun for them
def write_view(path, text):
    if os.path.exists(path):
        with open(path) as current:
            if current.read() == text:
                return
    with open(path, "w") as target:
        target.write(text)


# Liberty with the address and mask pin limit of 0.04 ns raised to the
# project's 0.15 ns (constraints, SRAM slew), which repair can meet at ss
PIN_LIMIT = "0.15"
lib_name = f"{MACRO}_TT_1p8V_25C.lib"
with open(os.path.join(KIT, "lib", lib_name)) as source:
    liberty = source.read()
liberty, removed = re.subn(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", rf"\g<1>{PIN_LIMIT}\2", liberty, flags=re.M)
if removed != 3:
    sys.exit(f"{lib_name}: {removed} bus limits of 0.04 ns found, 3 expected")

# The timer reads a slew limit from the pin groups only, not from their bus
liberty, pinned = re.subn(r"^(\s*)(pin\((addr0|addr1|wmask0)\[\d+:0\]\)\s*\{)",
                          rf"\1\2\n\1    max_transition : {PIN_LIMIT};", liberty, flags=re.M)
if pinned != 3:
    sys.exit(f"{lib_name}: {pinned} address and mask pin groups found, 3 expected")
write_view(os.path.join(out_dir, lib_name), liberty)

# LEF with a gate area on every input pin
with open(os.path.join(KIT, "lef", f"{MACRO}.lef")) as source:
    lef = source.read()
lef, added = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", rf"\1\n\2ANTENNAGATEAREA {GATE_AREA} ;", lef)
if added == 0:
    sys.exit(f"{MACRO}.lef: no input pins found")
write_view(os.path.join(out_dir, f"{MACRO}.lef"), lef)

print(f"{out_dir}: {removed} pin limits set to {PIN_LIMIT} ns, {added} input pins given a gate area")
