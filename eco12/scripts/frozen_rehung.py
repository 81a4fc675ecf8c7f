"""Renews the list of re-hung registers in the [frozen] table of
signoff/spc_top_eco12.toml from the edit stage's rehung.txt, between the
lines '# rehung: begin' and '# rehung: end'. Generated list.
usage: frozen_rehung.py REHUNG.txt TOML"""
import re
import sys


def main():
    moved = []
    for line in open(sys.argv[1]):
        words = line.split()
        if not words or words[0].startswith("#") or words[1] == words[2]:
            continue
        name = words[0].replace("\\", "")
        if name not in moved:
            moved.append(name)
    text = open(sys.argv[2]).read()
    lines = []
    for start in range(0, len(moved), 3):
        lines.append("  " + ", ".join(f'"{name}"' for name in moved[start:start + 3]) + ",")
    block = "# rehung: begin\n" + "\n".join(lines) + "\n  # rehung: end"
    new, count = re.subn(r"# rehung: begin\n.*?# rehung: end", lambda _: block, text, flags=re.S)
    if count != 1:
        sys.exit(f"frozen_rehung: no rehung block in {sys.argv[2]}")
    open(sys.argv[2], "w").write(new)
    print(f"frozen_rehung: {len(moved)} re-hung registers listed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
