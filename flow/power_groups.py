# -----------------------------------------------------------------------------
# power_groups.py : sign-off power by group, one row a configuration
# -----------------------------------------------------------------------------

import json
import sys

groups = [
    ("macros", "macro_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("total", "power_mw"),
]

print(f"{'configuration':<16}" + "".join(f"{name:>12}" for name, _ in groups) + "   (mW)")
failed = False
for path in sys.argv[1:]:
    report = json.load(open(path))
    figures = report.get("figures", {})
    missing = [key for _, key in groups if key not in figures]
    if missing:
        print(f"{report.get('name', path):<16} missing {', '.join(missing)} in {path}")
        failed = True
        continue
    print(f"{report['name']:<16}" + "".join(f"{figures[key]:>12.2f}" for _, key in groups))
sys.exit(1 if failed else 0)
