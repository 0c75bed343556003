#!/usr/bin/env python3
# =============================================================================
# eco_register_names.py : ECO netlist with spare flops named as registers
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with spare flops renamed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="spare flop and register name, one pair a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = {}
    for number, line in enumerate(Path(args.registers).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"eco_register_names: {args.registers}:{number}: unparsed line '{line}'")
        names[fields[0]] = fields[1]
    if not names:
        sys.exit(f"eco_register_names: {args.registers} names no register")

    text = Path(args.netlist).read_text()
    for spare, register in names.items():
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda found: f"{found.group(1)}\\{register} {found.group(2)}", text)
        if count != 1:
            sys.exit(f"eco_register_names: {spare} is instantiated {count} times in {args.netlist}")
        if re.search(rf"\b{re.escape(spare)}\b", text):
            sys.exit(f"eco_register_names: {spare} still appears in the netlist after renaming")
    Path(args.output).write_text(text)
    print(f"eco_register_names: {len(names)} spare flops renamed in {args.output}")


if __name__ == "__main__":
    main()
