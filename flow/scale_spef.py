# ==============================================================================
# scale_spef.py : SPEF of an extraction corner from the nominal one
# ==============================================================================
# The kit's extraction rules are nominal only. The maximum and minimum RC
# corners take every capacitance times a factor, as the sign-off does, and
# keep the resistances.
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
nets = 0
values = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef: capacitance unit {' '.join(fields[1:])}, 1 PF expected")
            if keyword == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            if keyword in ("*D_NET", "*CONN", "*CAP", "*RES", "*END", "*NAME_MAP", "*PORTS"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            values += 1
        out.write(line)

if nets == 0 or values == 0:
    sys.exit(f"scale_spef: no nets or capacitances found in {source}")
print(f"scale_spef: {nets} nets, {values} capacitances times {factor} in {target}")
