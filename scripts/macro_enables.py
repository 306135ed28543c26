#!/usr/bin/env python3
"""ce_in rate of every SRAM macro in the workload, from a sign-off run's activity annotation."""

import re
import sys
from pathlib import Path

PERIOD_NS = 1.0
ENTRY = re.compile(r'^set "::so::activity\((\S+)\.(ce_in|we_in)\)" \{(\S+) (\S+)\}')


def main():
    activity = Path(sys.argv[1])
    window_ns = float(sys.argv[2])
    rates = {}
    for line in activity.open():
        match = ENTRY.match(line)
        if match:
            macro = match.group(1).replace("\\", "").replace(".u_macro.u_macro", "")
            rates.setdefault(macro, {})[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    print("macro\tce_share\tce_cycles\tce_rises\tcycles_per_access_run\twe_share")
    for macro, pins in sorted(rates.items()):
        density, duty = pins["ce_in"]
        rises = density * window_ns * 1e-9 / 2
        cycles = duty * window_ns / PERIOD_NS
        print(f"{macro}\t{duty:.4f}\t{cycles:.0f}\t{rises:.0f}\t{cycles / rises if rises else 0:.1f}\t{pins['we_in'][1]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
