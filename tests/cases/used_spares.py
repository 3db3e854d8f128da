#!/usr/bin/env python3
"""A routed DEF in which a change used two spare cells, and three lists of used spares for the floorplan check.

The copy takes input A of spare_010_nand2_0 off its tie net and drives it from the output of
spare_010_inv_0, on a new net. used.txt names those two cells and must pass. not_spare.txt adds a
register of the design and still_tied.txt adds spare_010_nor2_0, whose inputs are still tied, and
each must fail.
"""
import pathlib
import re
import sys

GROUP = "spare_010"


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = source.read_text()

    # the NAND's input off its tie net, onto the inverter's output
    pin = f" ( {GROUP}_nand2_0 A )"
    tie_net = re.search(rf"^\s*- ({GROUP}_tie_net_\d) [^;]*?{re.escape(pin)}", text, re.M)
    if tie_net is None or f"( {GROUP}_inv_0 Y )" in text:
        sys.exit(f"used_spares: {GROUP} is not as the spare cells leave it")
    text = text[:tie_net.end() - len(pin)] + text[tie_net.end():]
    end = text.index("\nEND NETS")
    text = text[:end] + f"\n    - {GROUP}_used ( {GROUP}_inv_0 Y ) ( {GROUP}_nand2_0 A ) + USE SIGNAL ;" + text[end:]
    text = re.sub(r"\nNETS (\d+) ;", lambda m: f"\nNETS {int(m.group(1)) + 1} ;", text, count=1)
    register = re.search(r"^\s*- (\S+) SDFH", text, re.M).group(1)

    target.mkdir(parents=True, exist_ok=True)
    (target / "6_final.def").write_text(text)
    used = f"# the inverter drives an input of the NAND\n{GROUP}_inv_0\n{GROUP}_nand2_0 input A\n"
    (target / "used.txt").write_text(used)
    (target / "not_spare.txt").write_text(used + f"{register}\n")
    (target / "still_tied.txt").write_text(used + f"{GROUP}_nor2_0\n")
    (target / "register.txt").write_text(register + "\n")
    print(f"used_spares: {GROUP}_nand2_0 A moved from {tie_net.group(1)} to {GROUP}_inv_0 Y, register {register}")


if __name__ == "__main__":
    main()
