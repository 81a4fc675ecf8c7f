"""Renews the list of removed cells in the [frozen] table of
signoff/spc_top_eco.toml from the edit stage's removed.txt, between the
lines '# removed: begin' and '# removed: end'.
usage: frozen_except.py REMOVED.txt TOML"""
import re
import sys


def main():
    removed = [line.split("\t")[0].replace("\\", "") for line in open(sys.argv[1]) if line.strip()]
    text = open(sys.argv[2]).read()
    lines = []
    for start in range(0, len(removed), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in removed[start:start + 6]) + ",")
    block = "# removed: begin\n" + "\n".join(lines) + "\n  # removed: end"
    new, count = re.subn(r"# removed: begin\n.*?# removed: end", lambda _: block, text, flags=re.S)
    if count != 1:
        sys.exit(f"frozen_except: no removed block in {sys.argv[2]}")
    open(sys.argv[2], "w").write(new)
    print(f"frozen_except: {len(removed)} removed cells listed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
