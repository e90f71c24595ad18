#!/usr/bin/env python3
import re
import sys

value = sys.argv[1]
failed = False
for log, figure, limit in zip(sys.argv[2::3], sys.argv[3::3], sys.argv[4::3]):
    limit = float(limit)
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"OUTSTANDING {value}: {error}")
        failed = True
        continue
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    found = [float(m.group(1)) for line in lines
             if (m := re.fullmatch(rf"FIGURE {figure} (\S+)", line.strip()))]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        print(f"OUTSTANDING {value}: {log} did not pass")
        failed = True
    if not found:
        print(f"OUTSTANDING {value}: {log} has no {figure}")
        failed = True
    elif max(found) > limit:
        print(f"OUTSTANDING {value}: {figure} {max(found)} over {limit}")
        failed = True
    else:
        print(f"OUTSTANDING {value}: {figure} {max(found)}")
sys.exit(1 if failed else 0)
