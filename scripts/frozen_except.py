#!/usr/bin/env python3
import sys
import tomllib

# the cells that the ECO removed must be exactly those excepted from the frozen placement in its sign-off
# configuration; with --write the except list is printed for the configuration instead
arguments = [argument for argument in sys.argv[1:] if argument != "--write"]
if len(arguments) != 2:
    sys.exit("usage: frozen_except.py [--write] CONFIG REMOVED_LIST")
config_path, removed_path = arguments

with open(removed_path) as handle:
    removed = sorted(line.strip() for line in handle if line.strip())
if not removed:
    sys.exit(f"FAIL frozen_except: {removed_path} lists no removed cell")

if "--write" in sys.argv:
    print("except = [")
    for start in range(0, len(removed), 8):
        print("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",")
    print("]")
    sys.exit(0)

with open(config_path, "rb") as handle:
    config = tomllib.load(handle)
excepted = sorted(config.get("frozen", {}).get("except", []))
missing = sorted(set(removed) - set(excepted))
extra = sorted(set(excepted) - set(removed))
if missing or extra:
    print(f"FAIL frozen_except: {len(missing)} removed cells not excepted ({' '.join(missing[:5])}), "
          f"{len(extra)} excepted cells not removed ({' '.join(extra[:5])})")
    sys.exit(1)
print(f"PASS frozen_except: the {len(removed)} removed cells are the {len(excepted)} excepted in {config_path}")
