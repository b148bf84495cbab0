import re
import sys

# Instance names that hold brackets but are no bus bits are escaped as OpenROAD keeps them, so
# that names in its extracted SPEF find their instances again. Port bus bits stay as they are.
source, target = sys.argv[1], sys.argv[2]
escape = str.maketrans({"[": "\\[", "]": "\\]"})
reference = re.compile(r"\( (\S+) (\S+) \)")


def escaped(name):
    return name if "\\" in name else name.translate(escape)


def pins(match):
    inst, pin = match.group(1), match.group(2)
    if inst in ("PIN", "*"):
        return match.group(0)
    return f"( {escaped(inst)} {pin} )"


section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            line = line.replace(words[1], escaped(words[1]), 1)
        elif section in ("NETS", "SPECIALNETS") and "(" in line:
            line = reference.sub(pins, line)
        out.write(line)
