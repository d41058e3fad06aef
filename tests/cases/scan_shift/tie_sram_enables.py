#!/usr/bin/env python3
"""Copies a partition netlist with every SRAM's read and write enable tied high, past test_mode."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text, count = re.subn(r"\.(ren_in|wen_in)\(\s*[^()]*?\s*\)", r".\1(1'b1)", source.read_text())
if count == 0:
    sys.exit(f"no SRAM enable found in {source}")
target.write_text(text)
print(f"{count} SRAM enables tied high in {target}")
