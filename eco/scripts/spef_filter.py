"""Copies a SPEF without the nets that an ECO changed, so that the timer keeps
the released extraction for the others and estimates only these.
usage: spef_filter.py IN.spef NETS.txt > OUT.spef (NETS.txt: one name a line)"""
import sys


def main():
    dropped = set()
    for line in open(sys.argv[2]):
        name = line.rstrip("\n")
        if name:
            dropped.add(name)
            dropped.add(name.replace("\\", ""))
    names = {}
    out = sys.stdout
    skipping = False
    count = 0
    with open(sys.argv[1]) as stream:
        section = "head"
        for line in stream:
            if section == "head":
                out.write(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            if section == "map" and line.startswith("*PORTS"):
                section = "ports"
            if section == "ports" and not line.startswith("*D_NET"):
                out.write(line)
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip() and not line.startswith("*D_NET"):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    out.write(line)
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key)
                skipping = name in dropped or name.replace("\\", "") in dropped
                count += skipping
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    sys.stderr.write(f"spef_filter: {count} nets left out\n")


if __name__ == "__main__":
    main()
